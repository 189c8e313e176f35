# Cells, power, insertion, skew and slew of each clock tree of one level

set root [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(CORNER)
set stage $::env(STAGE)
set figures_dir $::env(FIGURES_DIR)
set slew_limit_tt 60.0

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# A figure that the timer leaves empty or infinite is a failure, not a zero.
proc number {value what} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    error "no value for $what (got '$value')"
  }
  return $value
}

# Cells from a clock's source to the register clock pins and macro clock
# pins: buffers, inverters, clock muxes and clock gates. Returns the cells and
# the sink pins.
proc clock_tree {clock} {
  set cells [dict create]
  set sinks {}
  set nets [lmap port [get_property $clock sources] {get_nets [get_full_name $port]}]
  while {[llength $nets] > 0} {
    set next {}
    foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_lib_cells -quiet -of_objects $cell]
      set gate [expr {$master ne "" && [get_property $master is_clock_gate]}]
      if {[get_property $pin is_register_clock] && !$gate} {
        lappend sinks $pin
        continue
      }
      set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
      if {[llength $outputs] == 0 || $master eq "" || [get_property $master is_macro]} {
        lappend sinks $pin
        continue
      }
      set name [get_full_name $cell]
      if {[dict exists $cells $name]} {
        continue
      }
      dict set cells $name $cell
      foreach output $outputs {
        lappend next {*}[get_nets -quiet -of_objects $output]
      }
    }
    set nets $next
  }
  return [list [dict values $cells] $sinks]
}

# Internal, switching and leakage in watts, summed over the cells
proc tree_power {cells file} {
  report_power -instances $cells -digits 6 > $file
  set sum {0.0 0.0 0.0}
  set rows 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 5 && [string is double -strict [lindex $fields 0]]} {
      set sum [lmap a $sum b [lrange $fields 0 2] {expr {$a + $b}}]
      incr rows
    }
  }
  close $channel
  if {$rows != [llength $cells]} {
    error "$rows power rows for [llength $cells] tree cells in $file"
  }
  return $sum
}

# Latest tree delay inside a hardened block from its clock pin, interpolated
# at the pin's slew in the block's timing view. Zero for a cell without one.
proc internal_latency {pin} {
  global macro_libs corner latency_tables
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set port [get_property [get_property $pin liberty_port] name]
  if {![info exists latency_tables($master/$port)]} {
    set latency_tables($master/$port) {}
    set files [expr {[dict exists $macro_libs $corner] ? [dict get $macro_libs $corner] : {}}]
    foreach file $files {
      set channel [open $file]
      set text [read $channel]
      close $channel
      if {![regexp -indices "cell *\\(\"?$master\"?\\)" $text]
          || ![regexp -indices "pin *\\(\"?$port\"?\\)" $text start]} {
        continue
      }
      set arc [string first max_clock_tree_path $text [lindex $start 0]]
      if {$arc < 0} {
        continue
      }
      set found [regexp -start $arc {cell_rise\((\w+)\)\s*.\s*values\("([^"]+)"\)} $text -> template values]
      if {$found} {
        set found [regexp -start [string first "lu_table_template($template)" $text] \
          {index_1\("([^"]+)"\)} $text -> slews]
      }
      if {!$found} {
        error "no tree delay table for $master/$port in $file"
      }
      set latency_tables($master/$port) [list [split $slews ,] [split $values ,]]
    }
  }
  if {$latency_tables($master/$port) eq ""} {
    return 0.0
  }
  lassign $latency_tables($master/$port) slews values
  set slew [number [get_property $pin slew_max_rise] "slew at [get_full_name $pin]"]
  for {set index 1} {$index < [llength $slews] - 1 && $slew > [lindex $slews $index]} {incr index} {}
  set x0 [lindex $slews [expr {$index - 1}]]
  set x1 [lindex $slews $index]
  set y0 [lindex $values [expr {$index - 1}]]
  set y1 [lindex $values $index]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc worst_slew {pins what} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [number [get_property $pin slew_max] "slew at [get_full_name $pin] ($what)"])}]
  }
  return $worst
}

if {[catch {
  # the flow's own libraries, derates and estimates, one corner a session
  set ::env(OUT_DIR) $::env(BUILD_DIR)/$::env(BLOCK)
  set ::env(SDC) $root/constraints/$::env(BLOCK).func.sdc
  set ::clock_tree_built 1
  source $root/flow/lib/setup.tcl
  switch $stage {
    tree { load_stage 4_1_tree $corner }
    cts { load_stage 4_cts $corner }
    final { load_stage final/$design $corner }
    default { error "unknown stage '$stage', expected tree, cts or final" }
  }
  if {$stage eq "final"} {
    read_spef [file join $out_dir final $design.spef]
  } else {
    estimate_parasitics -placement
  }

  set figures [dict create]
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    lassign [clock_tree $clock] cells sinks
    if {[llength $sinks] == 0} {
      error "clock $name reaches no register"
    }
    set tree_pins {}
    set types [dict create]
    foreach cell $cells {
      lappend tree_pins {*}[get_pins -of_objects $cell -filter "direction == input || direction == output"]
      dict incr types [get_property $cell ref_name]
    }

    # A hardened block's registers count with the tree inside it.
    set arrivals [lmap pin $sinks {
      expr {[number [get_property $pin arrival_max_rise] "arrival at [get_full_name $pin]"] + [internal_latency $pin]}
    }]
    set arrivals [lsort -real $arrivals]
    set row [dict create \
      sinks [llength $sinks] \
      types [lsort -stride 2 -index 1 -integer -decreasing $types] \
      slew_tree [worst_slew [concat $tree_pins $sinks] $corner] \
      slew_sinks [worst_slew $sinks $corner] \
      insertion [list [lindex $arrivals 0] [lindex $arrivals end]]]
    if {$corner eq "tt"} {
      if {[llength $cells] == 0} {
        error "clock $name has no tree cells"
      }
      file mkdir $figures_dir
      set power [tree_power $cells $figures_dir/$stage.$block.$name.power.rpt]
      dict set row power [lmap value $power {expr {$value * 1e3}}]
    }
    dict set figures $name $row
  }
  set channel [open $figures_dir/$stage.$block.$corner.figures w]
  puts $channel $figures
  close $channel

  # The typical session runs second and prints both.
  if {$corner eq "tt"} {
    set slow [read [set channel [open $figures_dir/$stage.$block.ss.figures]]]
    close $channel
    set over 0
    puts [format "%-5s %-10s %-7s %5s %8s %15s %6s %8s %8s %8s  %s" \
      stage block clock sinks "mW (TT)" "insertion (SS)" skew "slew SS" "slew TT" "reg TT" cells]
    foreach name [lsort -dictionary [dict keys $figures]] {
      set typical [dict get $figures $name]
      if {![dict exists $slow $name]} {
        error "clock $name missing from the slow session"
      }
      set worst [dict get $slow $name]
      lassign [dict get $worst insertion] early late
      set registers_tt [dict get $typical slew_sinks]
      if {$registers_tt > $slew_limit_tt} {
        incr over
      }
      puts [format "%-5s %-10s %-7s %5d %8.3f %15s %6s %8.1f %8.1f %8.1f  %s" \
        $stage $block $name [dict get $worst sinks] \
        [expr [join [dict get $typical power] +]] [format "%.1f-%.1f" $early $late] [format %.1f [expr {$late - $early}]] \
        [dict get $worst slew_tree] [dict get $typical slew_tree] $registers_tt \
        [join [lmap {type count} [dict get $worst types] {format "%d %s" $count [regsub {_ASAP7_75t_} $type .]}] ", "]]
    }
    if {$over > 0} {
      fail "$over clocks over ${slew_limit_tt} ps at register clock pins at TT"
    }
  }
} message]} {
  fail "clock tree power, $::env(BLOCK) at $corner: $message"
}
