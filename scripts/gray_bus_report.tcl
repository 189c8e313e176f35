# Datapath delay and bit skew of every Gray pointer bus, one corner a session

source [file join [file dirname [info script]] postlayout.tcl]

set corner $::env(CORNER)
set delay_limit 800.0
set skew_limit 150.0

# Pins of a bus by bit, from the flat names of the lane netlist
proc pins_by_bit {pattern bus} {
  set pins {}
  foreach pin [get_pins $pattern] {
    set name [get_property $pin full_name]
    if {![regexp "$bus\\\[(\\d+)\\\]" $name -> bit]} {
      error "no bit index in $name"
    }
    dict set pins $bit $pin
  }
  return $pins
}

# Delay from the launching clock pin to the first synchronizer stage's D pin
proc datapath_delay {from to} {
  global report_file
  report_checks -path_delay max -from $from -to $to -digits 2 > $report_file
  set channel [open $report_file]
  set text [read $channel]
  close $channel
  set from_name [get_property $from full_name]
  set to_name [get_property $to full_name]
  set start ""
  set end ""
  foreach line [split $text \n] {
    set fields [regexp -all -inline {\S+} $line]
    set index [lsearch -exact $fields $from_name]
    if {$index >= 2 && $start eq ""} {
      set start [lindex $fields $index-2]
    }
    set index [lsearch -exact $fields $to_name]
    if {$index >= 2 && $start ne ""} {
      set end [lindex $fields $index-2]
      break
    }
  }
  if {![string is double -strict $start] || ![string is double -strict $end]} {
    error "no path from $from_name to $to_name"
  }
  return [expr {$end - $start}]
}

if {[catch {
  read_flat_design $corner
  read_mode $top_design func
  promote_lane_exceptions func
  file mkdir $root/build/postcheck/gray_bus
  set report_file $root/build/postcheck/gray_bus/$stage.$corner.path.rpt

  set failed 0
  puts [format "%-6s %-6s %-8s %-6s %5s %9s %9s %9s  %s" stage corner lane bus bits "min" "max" "skew" result]
  for {set index 0} {$index < 8} {incr index} {
    foreach bus {write_gray read_gray} {
      set sync [string map {_gray _gray_sync} $bus]
      set launch [pins_by_bit "u_lane$index/u_buffer.$bus*/CLK" $bus]
      set capture [pins_by_bit "u_lane$index/u_buffer.u_$sync.stage1*/D" stage1]
      if {[dict size $launch] == 0 || [lsort -integer [dict keys $launch]] ne [lsort -integer [dict keys $capture]]} {
        error "u_lane$index $bus: launch bits [dict keys $launch] against stage-1 bits [dict keys $capture]"
      }
      set delays {}
      dict for {bit pin} $launch {
        lappend delays [datapath_delay $pin [dict get $capture $bit]]
      }
      set longest [tcl::mathfunc::max {*}$delays]
      set shortest [tcl::mathfunc::min {*}$delays]
      set skew [expr {$longest - $shortest}]
      set result pass
      if {$longest > $delay_limit || $skew > $skew_limit} {
        set result FAIL
        incr failed
      }
      puts [format "%-6s %-6s %-8s %-6s %5d %9s %9s %9s  %s" $stage $corner u_lane$index \
        [lindex [split $bus _] 0] [llength $delays] [ps $shortest] [ps $longest] [ps $skew] $result]
    }
  }
  puts "limits: datapath $delay_limit ps, bit skew $skew_limit ps"
  if {$failed > 0} {
    fail "$failed Gray buses over a limit at the $corner corner"
  }
} message]} {
  fail "Gray buses, $corner corner: $message"
}
