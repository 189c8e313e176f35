# Clock buffer sizing after the tree

# Every tree buffer is sized to the smallest cell that keeps the slew at each
# of its loads within the target at SS. Leaves go first, so that each level
# is sized on the input capacitance of the level below it. Later passes
# upsize a buffer whose loads went over the target once its driver shrank,
# and buffers on the way to the latest sinks until the spread of arrivals is
# back within the skew target. Clock gates and muxes are walked through to
# find the sinks, and the buffers behind a gate keep their sizes.

set clock_buffer_sizes {BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}

# Delay inside a sink beyond its pin, such as a hardened block's own tree.
# A block that has such sinks defines its own.
if {[info procs clock_sink_latency] eq ""} {
  proc clock_sink_latency {pin} {
    return 0.0
  }
}

proc clock_buffer_size {cell} {
  global clock_buffer_sizes
  set master [get_property $cell ref_name]
  if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $master -> size suffix]
      || [lsearch -exact $clock_buffer_sizes $size] < 0} {
    return {}
  }
  return [list $size $suffix]
}

# Sizable buffers of a clock tree, deepest first, and the tree's sinks.
# Buffers behind a clock gate keep the builder's sizes: they switch only on
# the bank's enabled edges, so their size costs little power, and their x1
# gate drives them, so a change in their load moves the whole bank.
proc clock_tree_buffers {clock} {
  set depth_of [dict create]
  set gated [dict create]
  set sinks {}
  set depth 0
  set nets [lmap port [get_property $clock sources] {get_nets [get_full_name $port]}]
  while {[llength $nets] > 0} {
    incr depth
    set next {}
    foreach net $nets {
      set behind_gate [dict exists $gated [get_full_name $net]]
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_lib_cells -quiet -of_objects $cell]
        set gate [expr {$master ne "" && [get_property $master is_clock_gate]}]
        set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
        if {([get_property $pin is_register_clock] && !$gate) || [llength $outputs] == 0
            || $master eq "" || [get_property $master is_macro]} {
          lappend sinks $pin
          continue
        }
        set name [get_full_name $cell]
        if {[dict exists $depth_of $name]} {
          continue
        }
        dict set depth_of $name $depth
        foreach output $outputs {
          foreach output_net [get_nets -quiet -of_objects $output] {
            lappend next $output_net
            if {$gate || $behind_gate} {
              dict set gated [get_full_name $output_net] 1
            }
          }
        }
        if {$behind_gate} {
          dict set depth_of $name -1
        }
      }
    }
    set nets $next
  }
  set buffers {}
  foreach name [lsort -command [list apply {{depths a b} {
    expr {[dict get $depths $b] - [dict get $depths $a]}
  }} $depth_of] [dict keys $depth_of]] {
    # Delay buffers placed on purpose keep their size.
    if {[string match *_clock_delay* $name] || [dict get $depth_of $name] < 0} {
      continue
    }
    set cell [get_cells $name]
    if {[clock_buffer_size $cell] ne ""} {
      lappend buffers $cell
    }
  }
  return [list $buffers $sinks]
}

# Worst slew at a buffer's loads as a share of the target for each load:
# register and macro clock pins take the sink target, tree cells the trunk one.
proc clock_load_ratio {cell sink_target trunk_target} {
  set worst 0.0
  set output [get_pins -of_objects $cell -filter "direction == output"]
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set load [get_cells -of_objects $pin]
    set target [expr {[clock_buffer_size $load] eq "" ? $sink_target : $trunk_target}]
    set worst [expr {max($worst, [get_property $pin slew_max] / $target)}]
  }
  return $worst
}

proc clock_arrival_bounds {sinks} {
  set early 1e30
  set late -1e30
  foreach pin $sinks {
    set arrival [expr {[get_property $pin arrival_max_rise] + [clock_sink_latency $pin]}]
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
  }
  return [list $early $late]
}

# Cells that drive the way from a clock source to a pin, nearest first
proc clock_path_cells {pin} {
  set cells {}
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      return $cells
    }
    set cell [get_cells -of_objects $driver]
    lappend cells [get_full_name $cell]
    # A clock gate is followed through its clock pin, not its enable.
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$pin eq ""} {
      set pin [lindex [get_pins -quiet -of_objects $cell -filter "direction == input"] 0]
    }
    if {$pin eq "" || [llength $cells] > 64} {
      return $cells
    }
  }
}

# One size up within the flavour, if there is one
proc upsize_clock_buffer {cell} {
  global clock_buffer_sizes
  lassign [clock_buffer_size $cell] size suffix
  set index [lsearch -exact $clock_buffer_sizes $size]
  if {$index < 0 || $index == [llength $clock_buffer_sizes] - 1} {
    return 0
  }
  replace_cell [get_full_name $cell] [lindex $clock_buffer_sizes [expr {$index + 1}]]_$suffix
  return 1
}

# Upsizing of each buffer whose loads see more than the target, until none do
proc clock_slew_passes {buffers sink_target trunk_target} {
  for {set pass 0} {$pass < 8} {incr pass} {
    set changed 0
    foreach cell $buffers {
      if {[clock_load_ratio $cell $sink_target $trunk_target] > 1.0} {
        incr changed [upsize_clock_buffer $cell]
      }
    }
    if {$changed == 0} {
      return
    }
  }
}

proc size_clock_buffers {sink_target trunk_target skew_target} {
  global clock_buffer_sizes
  estimate_parasitics -placement
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    lassign [clock_tree_buffers $clock] buffers sinks
    if {[llength $buffers] == 0} {
      continue
    }
    lassign [clock_arrival_bounds $sinks] early late
    set skew_limit [expr {max($skew_target, $late - $early)}]
    set before [dict create]
    set original [dict create]
    foreach cell $buffers {
      dict incr before [get_property $cell ref_name]
      dict set original [get_full_name $cell] [get_property $cell ref_name]
    }

    # smallest size that meets the slew target, leaves first
    foreach cell $buffers {
      lassign [clock_buffer_size $cell] size suffix
      foreach candidate $clock_buffer_sizes {
        replace_cell [get_full_name $cell] ${candidate}_$suffix
        if {[clock_load_ratio $cell $sink_target $trunk_target] <= 1.0} {
          break
        }
      }
    }

    clock_slew_passes $buffers $sink_target $trunk_target

    # The earliest sink after the slew passes is the reference. For each sink
    # later than it by more than the limit, the nearest buffer that can grow
    # is upsized, leaving out the branch that it shares with the reference.
    # A shrunk driver higher up is reached in a later pass. Upsizing the
    # shared trunk would ratchet the whole tree back up.
    lassign [clock_arrival_bounds $sinks] reference late
    set reference_pin ""
    foreach pin $sinks {
      if {[get_property $pin arrival_max_rise] + [clock_sink_latency $pin] <= $reference} {
        set reference_pin $pin
        break
      }
    }
    set shared [clock_path_cells $reference_pin]
    for {set pass 0} {$pass < 6 && $late - $reference > $skew_limit} {incr pass} {
      set upsize [dict create]
      foreach pin $sinks {
        set arrival [expr {[get_property $pin arrival_max_rise] + [clock_sink_latency $pin]}]
        if {$arrival <= $reference + $skew_limit} {
          continue
        }
        foreach path_cell [clock_path_cells $pin] {
          if {$path_cell in $shared} {
            break
          }
          set cell [get_cells $path_cell]
          lassign [clock_buffer_size $cell] size
          if {$size ne "" && $size ne [lindex $clock_buffer_sizes end] && ![string match *_clock_delay* $path_cell]} {
            dict set upsize $path_cell 1
            break
          }
        }
      }
      set changed 0
      foreach path_cell [dict keys $upsize] {
        incr changed [upsize_clock_buffer [get_cells $path_cell]]
      }
      if {$changed == 0} {
        break
      }
      clock_slew_passes $buffers $sink_target $trunk_target
      lassign [clock_arrival_bounds $sinks] early late
    }

    # A tree whose arrivals could not be brought back within the limit keeps
    # the builder's sizes.
    estimate_parasitics -placement
    lassign [clock_arrival_bounds $sinks] early late
    if {$late - $early > $skew_limit + 1.0} {
      puts [format "clock sizing: %s arrivals spread %.1f ps after sizing, over %.1f: builder's sizes kept" \
        $name [expr {$late - $early}] $skew_limit]
      dict for {cell master} $original {
        replace_cell $cell $master
      }
      estimate_parasitics -placement
    }
    set after [dict create]
    set short 0
    foreach cell $buffers {
      dict incr after [get_property $cell ref_name]
      if {[clock_load_ratio $cell $sink_target $trunk_target] > 1.0} {
        incr short
      }
    }
    lassign [clock_arrival_bounds $sinks] early late
    puts [format "clock sizing: %s %d buffers for %.0f ps at sinks and %.0f ps in the trunk, %d short of it at the largest size, arrivals %.1f to %.1f ps (spread limit %.1f)" \
      $name [llength $buffers] $sink_target $trunk_target $short $early $late $skew_limit]
    puts "clock sizing: $name before: [cell_counts $before]"
    puts "clock sizing: $name after:  [cell_counts $after]"
  }
}

proc cell_counts {counts} {
  return [join [lmap {type count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {format "%d %s" $count $type}] ", "]
}
