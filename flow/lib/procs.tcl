# Small helpers used by several blocks

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Supply shapes on a layer that cross the line y, as x intervals with a
# clearance of two tracks on each side
proc supply_intervals {layer y pitch} {
  set intervals {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        if {[microns [$box yMin]] <= $y && [microns [$box yMax]] >= $y} {
          lappend intervals [list \
            [expr {[microns [$box xMin]] - 2 * $pitch}] \
            [expr {[microns [$box xMax]] + 2 * $pitch}]]
        }
      }
    }
  }
  return $intervals
}

# Spread pins evenly along the north or south edge between x0 and x1, in the
# given order from west to east, on tracks of the layer that no supply strap
# covers.
proc place_edge_pins {edge layer names x0 x1} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set y [expr {$edge eq "south" ? [microns [$die yMin]] : [microns [$die yMax]]}]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set origin [microns [lindex [$grid getGridX] 0]]
  set pitch [expr {[microns [lindex [$grid getGridX] 1]] - $origin}]
  set blocked [supply_intervals $layer $y $pitch]

  set free {}
  for {set x [expr {$origin + ceil(($x0 - $origin) / $pitch) * $pitch}]} {$x <= $x1} {set x [expr {$x + $pitch}]} {
    set open 1
    foreach interval $blocked {
      if {$x >= [lindex $interval 0] && $x <= [lindex $interval 1]} {
        set open 0
        break
      }
    }
    if {$open} {
      lappend free $x
    }
  }
  set count [llength $names]
  if {[llength $free] < 2 * $count} {
    error "$count pins need [expr {2 * $count}] free tracks on $layer between $x0 and $x1 um, found [llength $free]"
  }
  set index 0
  foreach name $names {
    set x [lindex $free [expr {int(($index + 0.5) * [llength $free] / $count)}]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# Bit names of a bus, most significant first
proc bus_bits {name high low} {
  set bits {}
  for {set i $high} {$i >= $low} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Cell area of the netlist once every plain flop is a scan flop
proc area_with_scan {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin ne ""} {
      set master $twin
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Scan-in branches that miss the shift hold margin
# Hold repair buffers a net after its driver and moves every load behind the
# buffer, functional loads too. A register output that feeds the next scan-in
# and functional logic would then carry the hold cells on its functional
# paths. A scan-in that misses hold and shares its net is given a buffer of its
# own, and the shared net is kept from the repair, so that the hold cells go
# on the scan branch alone. Returns the shared nets, to be released after the
# repair.
proc isolate_scan_inputs {margin} {
  set shared {}
  foreach pin [get_pins -quiet */SI] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack == "INF" || $slack >= $margin} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] < 2} {
      continue
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
      -buffer_name scan_branch -net_name scan_branch
    lappend shared [get_full_name $net]
  }
  foreach name $shared {
    set_dont_touch [get_nets $name]
  }
  puts "shift: [llength $shared] scan inputs given a branch of their own"
  return $shared
}

proc release_scan_inputs {shared} {
  foreach name $shared {
    unset_dont_touch [get_nets $name]
  }
}

# Integrated clock gates
proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# A register whose clock comes through a clock gate, found back through the
# tree's buffers and inverters
proc behind_clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[is_clock_gate $driver]} {
      return 1
    }
    set inputs [lmap iterm [$driver getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [lindex $inputs 0]
  }
  return 0
}

# Each clock gate moves to the centre of the registers that it clocks, the
# root of its bank's subtree, and the placement is legalized again. The placer
# leaves a gate beside its enable logic, up to 25 um from its bank, where the
# gated net, which toggles on every enabled edge, would run that far again.
proc place_clock_gates {} {
  set moved 0
  set distance 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_clock_gate $inst]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      error "clock tree: clock gate [$inst getName] drives nothing"
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [$inst getLocation] old_x old_y
    set distance [expr {$distance + abs($x - $old_x) + abs($y - $old_y)}]
    $inst setLocation $x $y
    incr moved
  }
  if {$moved > 0} {
    detailed_placement
    puts [format "clock tree: %d clock gates placed at their banks, %.1f um moved on average" \
      $moved [expr {[microns $distance] / $moved}]]
  }
  return $moved
}

# Shift sessions repair hold to one margin, and ports get margins of their
# own: the outputs' minimum delay is lowered by what their margin exceeds the
# repair margin, and the listed inputs' raised by what theirs falls short of
# it, against the same reference as the SDC's.
proc shift_port_margins {repair_margin {input_margin ""}} {
  global shift_output_hold_margin shift_input_hold_margin shift_margin_inputs
  if {$input_margin eq ""} {
    set input_margin $shift_input_hold_margin
  }
  set reference [at_mean_arrival scan_clk]
  set extra [expr {$shift_output_hold_margin - $repair_margin}]
  if {$extra > 0} {
    set_output_delay {*}$reference -min [expr {-$extra}] [all_outputs]
    puts "shift: outputs held to $shift_output_hold_margin ps against a repair margin of $repair_margin ps"
  }
  set spare [expr {$repair_margin - $input_margin}]
  if {$spare > 0 && [llength $shift_margin_inputs] > 0} {
    set_input_delay {*}$reference -min $spare [get_ports $shift_margin_inputs]
    puts "shift: inputs [join $shift_margin_inputs] held to $input_margin ps"
  }

  # inputs held to more than the repair margin
  global shift_wide_inputs shift_wide_input_margin
  if {[info exists shift_wide_inputs] && [llength $shift_wide_inputs] > 0} {
    set extra [expr {$shift_wide_input_margin - $repair_margin}]
    set_input_delay {*}$reference -min [expr {-$extra}] [get_ports $shift_wide_inputs]
    puts "shift: inputs [join $shift_wide_inputs] held to $shift_wide_input_margin ps"
  }
}

# Hold buffers stay as they are through functional setup repair, which can't
# see the shift mode that many of them serve: resized on a routed top, those
# on bc_zero lost 16 ps of shift hold.
proc keep_hold_buffers {} {
  set buffers [get_cells -quiet hold*]
  if {[llength $buffers] > 0} {
    set_dont_touch $buffers
  }
  return $buffers
}

proc release_hold_buffers {buffers} {
  if {[llength $buffers] > 0} {
    unset_dont_touch $buffers
  }
}

# Functional sessions repair the listed inputs' hold to a margin of their
# own: their minimum delay is lowered by what that margin exceeds the repair
# margin, against the same reference as the SDC's.
proc func_input_margins {repair_margin} {
  global func_input_hold_margins
  if {![info exists func_input_hold_margins]} {
    return
  }
  foreach {clock inputs margin} $func_input_hold_margins {
    set extra [expr {$margin - $repair_margin}]
    if {$extra > 0} {
      set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$extra}] [get_ports $inputs]
      puts "timing: inputs [join $inputs] held to $margin ps"
    }
  }
}
