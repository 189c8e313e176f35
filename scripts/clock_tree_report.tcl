# Clock insertion and skew at SS with the derates, flat or for one level

source [file join [file dirname [info script]] postlayout.tcl]

set part $::env(PART)
set report_base $root/build/postcheck/clock_tree/$stage.$part

# Latest and earliest latency of each clock, over both edges
proc clock_latencies {report_file} {
  set latencies {}
  set channel [open $report_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
      dict set latencies $clock [list 1e30 -1e30]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} {
      lassign [dict get $latencies $clock] lowest highest
      dict set latencies $clock [list [expr {min($lowest, $early)}] [expr {max($highest, $late)}]]
    }
  }
  close $channel
  return $latencies
}

# Skew of each clock between registers joined by a path, CRPR included and
# the clock uncertainty taken out again
proc clock_skews {report_file} {
  set skews {}
  set channel [open $report_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
      set uncertainty 0.0
    } elseif {[regexp {^\s*(-?[0-9.]+) clock uncertainty} $line -> value]} {
      set uncertainty $value
    } elseif {[regexp {^\s*(-?[0-9.]+) setup skew} $line -> value]} {
      dict set skews $clock [expr {$value - $uncertainty}]
    }
  }
  close $channel
  return $skews
}

if {[catch {
  switch $part {
    flat {
      read_flat_design slow
      read_mode $top_design func
      promote_lane_exceptions func
    }
    lane {
      read_level $lane_design slow
      read_mode $lane_design func
    }
    top {
      read_platform_lefs
      read_lef [stage_file $top_design lane_lef]
      read_cell_libraries slow
      read_liberty [stage_file $top_design lane_lib_slow]
      read_verilog [stage_file $top_design netlist]
      link_design $top_design
      read_spef [existing [spef_file $top_design slow]]
      read_mode $top_design func
    }
  }
  set_propagated_clock [all_clocks]

  # A clock gate sits at the root of its bank's subtree, ahead of its
  # registers by that subtree, and its enable check is a path check, timed as
  # such. Skew counts between registers, so the gates' enable checks are left
  # out of this session.
  set clock_gates [get_cells -quiet -hierarchical * -filter "ref_name =~ ICG*"]
  if {[llength $clock_gates] > 0} {
    set_disable_timing -from CLK -to ENA $clock_gates
    set_disable_timing -from CLK -to SE $clock_gates
  }
  puts "clock gates left out of the skew: [llength $clock_gates]"

  file mkdir [file dirname $report_base]
  report_clock_latency -digits 2 > $report_base.latency.rpt
  report_clock_skew -setup -digits 2 > $report_base.skew.rpt
  set latencies [clock_latencies $report_base.latency.rpt]
  set skews [clock_skews $report_base.skew.rpt]
  if {[dict size $latencies] == 0} {
    error "no clock latency reported"
  }

  # Limits hold through the hierarchy. The parts are for the record.
  set failed 0
  puts [format "%-6s %-5s %-9s %10s %10s %8s %14s  %s" stage part clock "min" "insertion" skew limits result]
  foreach clock [lsort [dict keys $latencies]] {
    lassign [dict get $latencies $clock] lowest highest
    if {$lowest > $highest} {
      puts [format "%-6s %-5s %-9s %10s %10s %8s %14s  %s" $stage $part $clock - - - - "no register"]
      continue
    }
    set skew [expr {[dict exists $skews $clock] ? [ps [dict get $skews $clock]] : "-"}]
    set limits -
    set result record
    if {$part eq "flat" && [regexp {^(core|rx)_clk} $clock]} {
      set limits [expr {$clock eq "core_clk" ? {600 100} : {350 80}}]
      set result pass
      if {$highest > [lindex $limits 0] || ($skew ne "-" && $skew > [lindex $limits 1])} {
        set result FAIL
        incr failed
      }
      set limits [join $limits /]
    }
    puts [format "%-6s %-5s %-9s %10s %10s %8s %14s  %s" $stage $part $clock [ps $lowest] [ps $highest] $skew $limits $result]
  }
  if {$failed > 0} {
    fail "$failed clocks over their insertion or skew limit"
  }
} message]} {
  fail "clock tree, $part: $message"
}
