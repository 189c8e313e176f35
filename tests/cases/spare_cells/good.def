VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_good ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 24300 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 540 FS DO 555 BY 1 STEP 54 0 ;
COMPONENTS 25 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 270 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 540 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2700 270 ) N ;
    - DECAP_0 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 9000 540 ) FS ;
    - spare_1_tie TIELOx1_ASAP7_75t_R + PLACED ( 3000 270 ) N ;
    - spare_1_nand2_0 NAND2xp33_ASAP7_75t_R + PLACED ( 3240 270 ) N ;
    - spare_1_inv_0 INVx1_ASAP7_75t_R + PLACED ( 3564 270 ) N ;
    - spare_1_tiehi_0 TIEHIx1_ASAP7_75t_R + PLACED ( 3780 270 ) N ;
    - spare_1_tielo_0 TIELOx1_ASAP7_75t_R + PLACED ( 3996 270 ) N ;
    - spare_1_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 4212 270 ) N ;
    - spare_2_tie TIELOx1_ASAP7_75t_R + PLACED ( 25000 270 ) N ;
    - spare_2_nand2_0 NAND2xp33_ASAP7_75t_R + PLACED ( 25240 270 ) N ;
    - spare_2_inv_0 INVx1_ASAP7_75t_R + PLACED ( 25564 270 ) N ;
    - spare_2_tiehi_0 TIEHIx1_ASAP7_75t_R + PLACED ( 25780 270 ) N ;
    - spare_2_tielo_0 TIELOx1_ASAP7_75t_R + PLACED ( 25996 270 ) N ;
    - spare_2_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 26212 270 ) N ;
    - u_logic_0 NAND2xp33_ASAP7_75t_R + PLACED ( 8000 270 ) N ;
    - u_logic_1 INVx1_ASAP7_75t_R + PLACED ( 10000 270 ) N ;
    - u_reg_0 SDFHx1_ASAP7_75t_R + PLACED ( 12000 540 ) FS ;
    - u_reg_1 SDFHx1_ASAP7_75t_R + PLACED ( 16000 540 ) FS ;
    - u_metal_revision.u_bit0_low TIELOx1_ASAP7_75t_R + PLACED ( 14000 270 ) N ;
    - u_metal_revision.u_bit0_high TIEHIx1_ASAP7_75t_R + PLACED ( 14162 270 ) N ;
    - u_metal_revision.u_bit1_low TIELOx1_ASAP7_75t_R + PLACED ( 14500 270 ) N ;
    - u_metal_revision.u_bit1_high TIEHIx1_ASAP7_75t_R + PLACED ( 14662 270 ) N ;
    - u_revision_buffer BUFx2_ASAP7_75t_R + PLACED ( 15000 270 ) N ;
END COMPONENTS
PINS 7 ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_out + NET q_1 + DIRECTION OUTPUT + USE SIGNAL ;
    - revision[0] + NET revision[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - revision[1] + NET revision[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 14 ;
    - spare_1_low ( spare_1_tie L ) ( spare_1_nand2_0 A ) ( spare_1_nand2_0 B ) ( spare_1_inv_0 A )
      ( spare_1_flop_0 CLK ) ( spare_1_flop_0 D ) ( spare_1_flop_0 SE ) ( spare_1_flop_0 SI ) + USE SIGNAL ;
    - spare_2_low ( spare_2_tie L ) ( spare_2_nand2_0 A ) ( spare_2_nand2_0 B ) ( spare_2_inv_0 A )
      ( spare_2_flop_0 CLK ) ( spare_2_flop_0 D ) ( spare_2_flop_0 SE ) ( spare_2_flop_0 SI ) + USE SIGNAL ;
    - spare_2_unused ( spare_2_nand2_0 Y ) + USE SIGNAL ;
    - in_a ( PIN in_a ) ( u_logic_0 A ) + USE SIGNAL ;
    - n_0 ( u_logic_0 Y ) ( u_logic_1 A ) + USE SIGNAL ;
    - n_1 ( u_logic_1 Y ) ( u_reg_0 D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_reg_0 CLK ) ( u_reg_1 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_reg_0 SE ) ( u_reg_1 SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_reg_0 SI ) + USE SIGNAL ;
    - q_0 ( u_reg_0 QN ) ( u_reg_1 SI ) ( u_reg_1 D ) ( u_logic_0 B ) + USE SIGNAL ;
    - q_1 ( u_reg_1 QN ) ( PIN scan_out ) + USE SIGNAL
      + ROUTED M2 ( 17000 675 ) ( 18000 * )
      NEW M2 ( 18000 675 ) VIA23 ;
    - revision[0] ( u_metal_revision.u_bit0_low L ) ( PIN revision[0] ) + USE SIGNAL ;
    - rev_1 ( u_metal_revision.u_bit1_high H ) ( u_revision_buffer A ) + USE SIGNAL ;
    - revision[1] ( u_revision_buffer Y ) ( PIN revision[1] ) + USE SIGNAL ;
END NETS
SCANCHAINS 1 ;
    - chain_0
      + START PIN scan_in
      + FLOATING u_reg_0 ( IN SI ) ( OUT QN ) u_reg_1 ( IN SI ) ( OUT QN )
      + STOP PIN scan_out ;
END SCANCHAINS
END DESIGN
