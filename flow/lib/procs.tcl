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
