# Lane clock trees, read by the common tree stage (flow/lib/cts.tcl)
#
# Plan
# - core_clk enters at the north-edge pin, next to the top's core tree, and
#   clocks the reader, the slot pipeline, the processing units, the
#   configuration registers and the core side of every crossing.
# - rx_clk enters at the south-edge pin under the link strip and clocks the
#   aligner, the buffer's write side and the link-side synchronizers.
# - Both trees are built from BUFx4 to BUFx12f in LVT on M4 to M6, on M5 wire
#   values (cts.tcl), and each buffer is then sized down to what its loads
#   need (clock_sizing.tcl).
# - The target skew is 25 ps per tree, a quarter of the chip's 100 ps core
#   budget and of the 80 ps link budget, so that the top's trunk can spend the
#   rest. Bounding it keeps the builder from spending skew on timing.
# - Clock gates: each buffer word (rx_clk), reader bank word, calibration word,
#   state file entry, error counter and the window register (core_clk) has its
#   own gate. Each gate is moved to the centre of its bank before the tree
#   (place_clock_gates), so the gate is the root of its bank's subtree: the
#   gated net, which toggles on every enabled edge, stays a short star, and the
#   builder balances one sink per bank against the free registers.
# - Sink groups: the builder clusters the sinks of each clock by location.
#   The groups below are reported before the tree and their insertion after
#   it, so that a unit that lands on a branch of its own shows.

set tree_options {
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  -root_buf BUFx16f_ASAP7_75t_L
  -max_skew 25
}

# Sizing targets at SS, in ps: slew at register clock pins, slew at tree
# buffer inputs, and the spread of arrivals that sizing may leave.
# Sign-off holds clock pins to 60 ps at TT. We hold them to 55 ps at SS, which
# leaves room for routing and reads about 42 ps at TT. The trunk is held
# tighter because a small trunk buffer shifts a whole branch when its load
# changes. A 10 ps spread keeps the tree inside its 25 ps with the builder's
# reserve for routing.
set clock_sizing {55 40 10}

# clock, the edge its pin must stand on, and its sink groups by instance name
set tree_plan {
  core_clk north {u_reader u_slots u_linear u_timing u_state u_calib u_config u_buffer u_lock_sync
                  u_core_link_reset_sync (top)}
  rx_clk   south {u_align u_buffer u_rx_reset_sync u_rx_core_reset_sync (top)}
}

# Register clock pins of a clock, by sink group (the first level of the
# instance name)
proc sink_group {pin} {
  set instance [get_full_name [get_cells -of_objects $pin]]
  if {[string first . $instance] < 0} {
    return (top)
  }
  return [lindex [split $instance .] 0]
}

proc tree_sink_groups {clock} {
  set groups [dict create]
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    dict incr groups [sink_group $pin]
  }
  return $groups
}

proc before_clock_tree {} {
  global tree_plan
  place_clock_gates
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach {clock edge groups} $tree_plan {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL"} {
      error "clock tree: no port $clock"
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set on_edge [expr {$edge eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
    if {!$on_edge} {
      error "clock tree: $clock pin is not on the $edge edge"
    }
    set sinks [tree_sink_groups $clock]
    set total 0
    foreach {group count} $sinks {
      incr total $count
      if {[lsearch -exact $groups $group] < 0} {
        error "clock tree: $clock clocks $count registers in $group, outside its plan"
      }
    }
    puts [format "clock tree: %s root at %.3f um on the %s edge, %d sinks: %s" \
      $clock [microns $x] $edge $total [join [lmap {g c} $sinks {format "%s %d" $g $c}] ", "]]
  }
}

# Insertion of each sink group after the tree, at the loaded corner with
# placement parasitics
proc after_clock_tree {} {
  global tree_plan
  estimate_parasitics -placement
  foreach {clock edge groups} $tree_plan {
    set arrivals [dict create]
    foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
      set group [sink_group $pin]
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF"} {
        continue
      }
      dict lappend arrivals $group $arrival
    }
    foreach group [lsort [dict keys $arrivals]] {
      set values [lsort -real [dict get $arrivals $group]]
      puts [format "clock tree: %-8s %-24s %4d sinks, arrival %6.1f to %6.1f ps" \
        $clock $group [llength $values] [lindex $values 0] [lindex $values end]]
    }
  }
}
