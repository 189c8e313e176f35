# Lane ECO of release 1.2.1: a rising code of 63 is never in time
#
# The window decision ANDs u_linear.enable[4], which feeds nothing else, with
# the frame and window terms. The first gate that the register's inverted
# output reaches is an OR of the inverted terms, and the patch ORs a code-63
# detect into one of its other inputs, one whose net is short and feeds that
# gate alone. The detect takes the six rising bits from inverters that follow
# the u_linear.rising[4] registers, or from the registers through a spare
# inverter where no such inverter's output is wired low:
#   a  = NAND2(r0, r1)
#   b  = NAND2(r2, r3)
#   c  = NAND2(r4, r5)
#   d  = OR2(a, b)             rising[3:0] != 15
#   e  = NOR2(d, c)            rising == 63
#   t' = OR2(t, e)             the chosen term of the decision gate
# The register outputs also carry the scan chain, so their nets keep their
# wiring and only gain a load where they are wired low.

# Instance whose name, without the escapes that the database keeps, starts
# with the given prefix
proc find_register {prefix} {
  set matches {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string equal -length [string length $prefix] $name $prefix]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "eco: $prefix matches [llength $matches] registers"
  }
  return [lindex $matches 0]
}

# Input pins on a net, scan inputs aside
proc functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc single_load {net} {
  set loads [functional_loads $net]
  if {[llength $loads] != 1} {
    error "eco: [$net getName] has [llength $loads] functional loads, expected one"
  }
  return [lindex $loads 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "eco: [$inst getName] has no output"
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc metal_eco_edits {} {
  # decision gate and the term that takes the patch
  set enable [find_register {u_linear.enable[4]$}]
  set enable_n [[$enable findITerm QN] getNet]
  set decision_gate [[single_load $enable_n] getInst]
  if {![string match OR* [[$decision_gate getMaster] getName]]} {
    error "eco: the enable reaches [[$decision_gate getMaster] getName], not an OR gate"
  }
  set term_pin ""
  foreach iterm [$decision_gate getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && $net ne $enable_n
        && [llength [functional_loads $net]] == 1 && [wired_low $net]} {
      set term_pin $iterm
      break
    }
  }
  if {$term_pin eq ""} {
    error "eco: no input of [$decision_gate getName] is short and its own"
  }
  set term [$term_pin getNet]
  puts "eco: decision gate [$decision_gate getName] ([[$decision_gate getMaster] getName]), term [[$term_pin getMTerm] getName] on [$term getName]"

  set box [$decision_gate getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # rising bits, true polarity
  set rising {}
  for {set bit 0} {$bit < 6} {incr bit} {
    set register [find_register "u_linear.rising\[4\]\[$bit\]\$"]
    set register_n [[$register findITerm QN] getNet]
    set bit_net ""
    foreach load [functional_loads $register_n] {
      set inverter [$load getInst]
      if {[string match INV* [[$inverter getMaster] getName]] && [wired_low [output_net $inverter]]} {
        set bit_net [output_net $inverter]
        break
      }
    }
    if {$bit_net eq ""} {
      if {![wired_low $register_n]} {
        error "eco: rising bit $bit is wired above the ECO's layers in both polarities"
      }
      set bit_net [new_net eco_rising_$bit]
      connect_spare [free_spare inv $x $y] [list A $register_n Y $bit_net]
    }
    lappend rising $bit_net
  }

  set low_pair_n [new_net eco_rising_1_0_not_ones]
  set mid_pair_n [new_net eco_rising_3_2_not_ones]
  set high_pair_n [new_net eco_rising_5_4_not_ones]
  set low_four_n [new_net eco_rising_3_0_not_ones]
  set no_edge [new_net eco_rising_no_edge]
  set new_term [new_net eco_window_term]

  connect_spare [free_spare nand2 $x $y] [list A [lindex $rising 0] B [lindex $rising 1] Y $low_pair_n]
  connect_spare [free_spare nand2 $x $y] [list A [lindex $rising 2] B [lindex $rising 3] Y $mid_pair_n]
  connect_spare [free_spare nand2 $x $y] [list A [lindex $rising 4] B [lindex $rising 5] Y $high_pair_n]
  connect_spare [free_spare or2 $x $y] [list A $low_pair_n B $mid_pair_n Y $low_four_n]
  connect_spare [free_spare nor2 $x $y] [list A $low_four_n B $high_pair_n Y $no_edge]
  move_load $term_pin $new_term
  connect_spare [free_spare or2 $x $y] [list A $term B $no_edge Y $new_term]
}
