# One PHY link into lane 0 of the block's timing view, one corner a session

set handoff $::env(HANDOFF_DIR)
set corner $::env(CORNER)
set phy_view $handoff/tpg_phy_link_$corner.lib
if {[info exists ::env(PHY_VIEW)]} {
  set phy_view $::env(PHY_VIEW)
}

# Worst slack of each endpoint in a report of endpoints
proc endpoint_slacks {report} {
  set slacks [dict create]
  foreach line [split $report \n] {
    if {![regexp {\((MET|VIOLATED)\)\s*$} $line]} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    set slack [lindex $fields end-1]
    if {![string is double -strict $slack]} {
      puts "FAIL: unparsed line: $line"
      exit 1
    }
    dict set slacks [lindex $fields 0] $slack
  }
  return $slacks
}

if {[catch {
  # The block's view comes first, so that the session counts in its ps.
  read_liberty $handoff/coupar_tpg_$corner.lib
  read_liberty $phy_view
  read_verilog $handoff/phy_link_check.v
  link_design tpg_link_check
  read_sdc $handoff/phy_link_check.sdc
} message]} {
  puts "FAIL: $message"
  exit 1
}

set endpoints [get_pins u_block/rx_data0*]
puts "link: $corner corner, block view coupar_tpg_$corner.lib, PHY view [file tail $phy_view]"
foreach {side check} {max setup min hold} {
  report_checks -path_delay $side -to $endpoints -format full_clock_expanded -digits 2
  with_output_to_variable report [list report_checks -path_delay $side -to $endpoints \
    -format end -digits 2 -group_path_count 1000 -endpoint_path_count 1]
  set slacks [endpoint_slacks $report]
  set worst [tcl::mathfunc::min {*}[concat 1e30 [dict values $slacks]]]
  puts [format "link %-5s %-5s endpoints %2d of %2d  worst slack %.2f ps" \
    $corner $check [dict size $slacks] [llength $endpoints] $worst]
}
