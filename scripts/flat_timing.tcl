# Flat timing of the top with every lane copy, one corner and mode a session

source [file join [file dirname [info script]] postlayout.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
set period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 998}]
set report_dir $root/build/postcheck/flat_timing
# release 1.4's hold bar at FF, in ps; hold at SS must not be negative
set hold_bar [expr {[info exists ::env(HOLD_BAR_PS)] ? $::env(HOLD_BAR_PS) : 5.0}]
if {$corner ne "fast"} {
  set hold_bar 0.0
}

# Worst slack of each path group, and with sum 1 the total of the negative
# slacks, from a report of endpoints
proc group_slacks {report_file sum} {
  set slacks {}
  set group ""
  set channel [open $report_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(max|min)_delay/(setup|hold) group (.+)$} $line -> - - group]} {
      dict set slacks $group [expr {$sum ? 0.0 : 1e30}]
      continue
    }
    if {![regexp {\((MET|VIOLATED)\)\s*$} $line]} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    set slack [lindex $fields end-1]
    if {$group eq "" || ![string is double -strict $slack]} {
      close $channel
      error "unparsed line in $report_file: $line"
    }
    if {$sum} {
      dict set slacks $group [expr {[dict get $slacks $group] + min(0.0, $slack)}]
    } else {
      dict set slacks $group [expr {min([dict get $slacks $group], $slack)}]
    }
  }
  close $channel
  return $slacks
}

if {[catch {
  read_flat_design $corner
  read_mode $top_design $mode
  puts "lane exceptions: [promote_lane_exceptions $mode] applied over eight copies"

  file mkdir $report_dir
  set base $report_dir/$stage.$mode.$period.$corner
  report_checks -path_delay max -format end -group_path_count 1 > $base.setup_worst.rpt
  report_checks -path_delay max -format end -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0 > $base.setup_failing.rpt
  report_checks -path_delay min -format end -group_path_count 1 > $base.hold_worst.rpt
  report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} > $base.setup_paths.rpt
  report_checks -path_delay min -group_path_count 1 -fields {slew capacitance fanout} > $base.hold_paths.rpt

  set setup [group_slacks $base.setup_worst.rpt 0]
  set total [group_slacks $base.setup_failing.rpt 1]
  set hold [group_slacks $base.hold_worst.rpt 0]
  if {[dict size $setup] == 0 || [dict size $hold] == 0} {
    error "no timed paths in $mode mode at the $corner corner"
  }

  set expected [dict get {func {core_clk apb_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 rx_clk4 rx_clk5 rx_clk6 rx_clk7} shift {scan_clk}} $mode]
  foreach clock $expected {
    if {![dict exists $setup $clock]} {
      error "clock $clock has no timed setup path in $mode mode"
    }
  }

  set groups [lsort -unique [concat [dict keys $setup] [dict keys $hold]]]
  set failed 0
  puts [format "%-6s %-6s %-6s %-6s %-14s %10s %12s %10s  %s" stage mode period corner group "setup" "setup TNS" "hold" result]
  foreach group $groups {
    set row {}
    set result pass
    foreach {slacks kind bar} [list $setup worst 0.0 $total sum 0.0 $hold worst $hold_bar] {
      if {[dict exists $slacks $group]} {
        set value [dict get $slacks $group]
        if {$kind eq "worst" && $value < $bar} {
          set result FAIL
        }
        lappend row [ps $value]
      } elseif {$kind eq "sum" && [dict exists $setup $group]} {
        lappend row 0.0
      } else {
        lappend row -
      }
    }
    if {$result eq "FAIL"} {
      incr failed
    }
    puts [format "%-6s %-6s %-6s %-6s %-14s %10s %12s %10s  %s" $stage $mode $period $corner $group {*}$row $result]
  }
  puts "worst setup slack [ps [tcl::mathfunc::min {*}[dict values $setup]]] ps, worst hold slack [ps [tcl::mathfunc::min {*}[dict values $hold]]] ps"
  if {$failed > 0} {
    fail "$failed path groups with negative setup slack or hold slack under $hold_bar ps in $mode mode at $period ps, $corner corner"
  }
} message]} {
  fail "flat timing, $mode mode at $period ps, $corner corner: $message"
}
