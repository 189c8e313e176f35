// Metal revision field. Each bit has a low and a high tie cell placed side by side, and
// the bit's value is the one that is wired, so that a bit changes with the metal and via
// masks alone. Release 1.2 reads 0, and releases 1.2.1 and 1.3, which carry the same
// function, read 1.

module tpg_metal_revision (
  output logic [3:0] revision
);

  // bit 0
  TIELOx1_ASAP7_75t_R u_bit0_low (
    .L ()
  );

  TIEHIx1_ASAP7_75t_R u_bit0_high (
    .H (revision[0])
  );

  // bit 1
  TIELOx1_ASAP7_75t_R u_bit1_low (
    .L (revision[1])
  );

  TIEHIx1_ASAP7_75t_R u_bit1_high (
    .H ()
  );

  // bit 2
  TIELOx1_ASAP7_75t_R u_bit2_low (
    .L (revision[2])
  );

  TIEHIx1_ASAP7_75t_R u_bit2_high (
    .H ()
  );

  // bit 3
  TIELOx1_ASAP7_75t_R u_bit3_low (
    .L (revision[3])
  );

  TIEHIx1_ASAP7_75t_R u_bit3_high (
    .H ()
  );

endmodule
