# Scan shift through the block's shift view between two chip scan flops, one corner a session

set handoff $::env(HANDOFF_DIR)
set corner $::env(CORNER)
set check_sdc $handoff/scan_shift_check.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set check_sdc $::env(CHECK_SDC)
}
set cell_corner [dict get {slow SS fast FF} $corner]

if {[catch {
  # The block's view comes first, so that the session counts in its ps.
  read_liberty $handoff/coupar_tpg_shift_$corner.lib
  read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_${cell_corner}_nldm_220123.lib
  read_verilog $handoff/scan_shift_check.v
  link_design tpg_shift_check
  read_sdc $check_sdc
} message]} {
  puts "FAIL: $message"
  exit 1
}

puts "shift: $corner corner, block view coupar_tpg_shift_$corner.lib, constraints [file tail $check_sdc]"
set faults 0
set endpoint_groups [dict create in [get_pins u_block/scan_in*] out [get_pins u_capture*/SI]]
dict for {direction endpoints} $endpoint_groups {
  foreach {side check} {max setup min hold} {
    report_checks -path_delay $side -to $endpoints -format full_clock_expanded -digits 2

    # An untimed endpoint reads INF and is left out of the count.
    set slacks {}
    foreach pin $endpoints {
      set slack [get_property $pin slack_$side]
      if {[string is double -strict $slack] && abs($slack) < 1e20} {
        lappend slacks $slack
      }
    }
    set worst [tcl::mathfunc::min {*}[concat 1e30 $slacks]]
    puts [format "shift %-5s %-3s %-5s endpoints %2d of %2d  worst slack %.2f ps" \
      $corner $direction $check [llength $slacks] [llength $endpoints] $worst]
    if {$worst < 0 || [llength $slacks] < [llength $endpoints]} {
      incr faults
    }
  }
}

if {$faults > 0} {
  puts "shift: $faults checks with negative slack or untimed endpoints"
  exit 1
}
puts "shift: every chain meets setup and hold"
