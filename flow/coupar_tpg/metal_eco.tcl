# Top ECO of release 1.2.1: REVISION reads 1
# Bit 0 of the metal revision field moves from its low tie cell to the high
# tie cell beside it. The high cell's output may hang on a net of its own
# with no other pin. That net passes to the low cell, so that the freed cell
# stays in the netlist as its partner stood before.

proc metal_eco_edits {} {
  set block [ord::get_db_block]
  set low [$block findInst "u_metal_revision.u_bit0_low"]
  set high [$block findInst "u_metal_revision.u_bit0_high"]
  set net [[$low findITerm L] getNet]
  if {$net eq "NULL"} {
    error "eco: revision bit 0 is not wired to its low tie cell"
  }
  set output [$high findITerm H]
  set dangling [$output getNet]
  if {$dangling ne "NULL"} {
    if {[llength [$dangling getITerms]] != 1 || [llength [$dangling getBTerms]] != 0} {
      error "eco: the high tie cell of revision bit 0 already drives [$dangling getName]"
    }
    $output disconnect
  } else {
    set dangling [odb::dbNet_create $block u_metal_revision.bit0_open]
  }
  disconnect_pin [$low findITerm L]
  [$low findITerm L] connect $dangling
  connect_spare $high [list H $net]
}
