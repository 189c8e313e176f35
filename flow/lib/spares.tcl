# Spare cell groups
#
# Each group holds a spare mix in one short row, with every input, clock pin
# and scan pin of the group tied low by one tie cell of its own and every
# output open. Full groups follow the logic: a k-means over the placed
# cells, weighted by cell area, places the share of the cell area that the
# block sets aside. Small reach groups are then added at the cell farthest
# from any group until every cell lies within reach of one.

# The mix: a name for each kind, its cell and its count. The kit has no 2:1
# mux, so an AO22 with an inverter from the group stands in for one.
set spare_mix {
  inv   INVx2   2
  buf   BUFx2   1
  nand2 NAND2x1 2
  nor2  NOR2x1  2
  and2  AND2x2  1
  or2   OR2x2   1
  aoi21 AOI21x1 1
  oai21 OAI21x1 1
  ao22  AO22x1  1
  xor2  XOR2x2  1
  flop  SDFHx1  1
  tiehi TIEHIx1 1
  tielo TIELOx1 1
}

# Groups that are added only to bring a thinly placed cell within reach hold
# a universal set alone: an inverter, a NAND2 and a NOR2.
set spare_reach_mix {
  inv   INVx2   1
  nand2 NAND2x1 1
  nor2  NOR2x1  1
}
set spare_flavour R

proc spare_cell_name {group kind index} {
  return [format "spare_%d_%s_%d" $group $kind $index]
}

# masters of a mix as {kind master count}
proc spare_mix_masters {mix} {
  global spare_flavour
  set masters {}
  foreach {kind cell count} $mix {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$spare_flavour]
    if {$master eq "NULL"} {
      error "spares: no master ${cell}_ASAP7_75t_$spare_flavour"
    }
    lappend masters [list $kind $master $count]
  }
  return $masters
}

proc spare_group_width {mix} {
  global spare_flavour
  set width [microns [[[ord::get_db] findMaster TIELOx1_ASAP7_75t_$spare_flavour] getWidth]]
  foreach entry [spare_mix_masters $mix] {
    lassign $entry kind master count
    set width [expr {$width + $count * [microns [$master getWidth]]}]
  }
  return $width
}

proc spare_group_area {mix} {
  set height [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
  return [expr {[spare_group_width $mix] * $height}]
}

# Placed logic cells as {x y area}, taps, fill, macros and spares aside
proc spare_logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isPlaced] == 0} {
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend cells [list \
      [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}] \
      [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}] \
      [expr {[microns [$box getDX]] * [microns [$box getDY]]}]]
  }
  return $cells
}

proc nearest_centre {x y centres} {
  set best -1
  set best_distance 1e30
  set index 0
  foreach centre $centres {
    set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

# Area-weighted k-means, seeded along the cells sorted by position so that a
# run repeats exactly
proc spare_centres {cells count} {
  set sorted [lsort -real -index 1 [lsort -real -index 0 $cells]]
  set step [expr {double([llength $sorted]) / $count}]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    set cell [lindex $sorted [expr {int(($i + 0.5) * $step)}]]
    lappend centres [lrange $cell 0 1]
  }

  for {set iteration 0} {$iteration < 20} {incr iteration} {
    set sums [lrepeat $count {0.0 0.0 0.0}]
    foreach cell $cells {
      lassign $cell x y area
      set index [lindex [nearest_centre $x $y $centres] 0]
      lassign [lindex $sums $index] sum_x sum_y sum_area
      lset sums $index [list [expr {$sum_x + $area * $x}] [expr {$sum_y + $area * $y}] [expr {$sum_area + $area}]]
    }
    set moved 0.0
    set next {}
    foreach centre $centres sum $sums {
      lassign $sum sum_x sum_y sum_area
      if {$sum_area > 0} {
        set centre_next [list [expr {$sum_x / $sum_area}] [expr {$sum_y / $sum_area}]]
        set moved [expr {max($moved, hypot([lindex $centre_next 0] - [lindex $centre 0], [lindex $centre_next 1] - [lindex $centre 1]))}]
        lappend next $centre_next
      } else {
        lappend next $centre
      }
    }
    set centres $next
    if {$moved < 0.1} {
      break
    }
  }

  return $centres
}

# Centres added until every cell is in reach. Each new centre covers the
# farthest cell and sits at the mean of the uncovered cells within reach of
# it, so that it also takes in that cell's neighbours.
proc spare_reach_centres {cells centres reach} {
  set distances {}
  foreach cell $cells {
    lappend distances [lindex [nearest_centre [lindex $cell 0] [lindex $cell 1] $centres] 1]
  }
  set added {}
  while {1} {
    set farthest -1
    set farthest_distance 0.0
    set index 0
    foreach distance $distances {
      if {$distance > $farthest_distance} {
        set farthest_distance $distance
        set farthest $index
      }
      incr index
    }
    if {$farthest_distance <= $reach} {
      break
    }
    lassign [lindex $cells $farthest] x0 y0
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach cell $cells distance $distances {
      lassign $cell x y
      if {$distance > $reach && hypot($x - $x0, $y - $y0) <= $reach} {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    lappend added $centre
    set next {}
    foreach cell $cells distance $distances {
      lappend next [expr {min($distance, hypot([lindex $cell 0] - [lindex $centre 0], [lindex $cell 1] - [lindex $centre 1]))}]
    }
    set distances $next
  }
  return $added
}

# Unflipped rows by the y of their lower edge, each with the x spans that
# macros and fixed cells take in it. Legalization moved fixed cells out of
# flipped rows.
proc spare_rows {} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    if {[$row getOrient] eq "R0"} {
      set box [$row getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$box getDY]]
    }
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    foreach y [dict keys $rows] {
      if {$y < [$box yMax] && $y + [lindex [dict get $rows $y] 0 3] > [$box yMin]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  return [list $rows $taken]
}

# Lower left corner of a free stretch of an unflipped row near (x, y), in
# database units, for a group of the given width
proc spare_spot {x y width} {
  global spare_rows spare_taken
  set best ""
  set best_distance 1e30
  set order [lsort -real -index 1 [lmap row_y [dict keys $spare_rows] {list $row_y [expr {abs($row_y - $y)}]}]]
  foreach entry $order {
    lassign $entry row_y dy
    if {$dy > $best_distance} {
      break
    }
    set spans [expr {[dict exists $spare_taken $row_y] ? [dict get $spare_taken $row_y] : {}}]
    foreach segment [dict get $spare_rows $row_y] {
      lassign $segment x_min x_max site
      if {$x_max - $x_min < $width + 2 * $site} {
        continue
      }
      set start [expr {max($x_min, min($x - $width / 2, $x_max - $width))}]
      set start [expr {$x_min + (($start - $x_min) / $site) * $site}]
      for {set step 0} {$step * $site <= $best_distance && $step < 2000} {incr step} {
        set found 0
        foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
          if {$left < $x_min || $left + $width > $x_max} {
            continue
          }
          set clear 1
          foreach span $spans {
            if {[lindex $span 0] < $left + $width && [lindex $span 1] > $left} {
              set clear 0
              break
            }
          }
          if {$clear} {
            set distance [expr {hypot($left + $width / 2 - $x, $dy)}]
            if {$distance < $best_distance} {
              set best_distance $distance
              set best [list $left $row_y]
            }
            set found 1
            break
          }
        }
        if {$found} {
          break
        }
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free row near [microns $x] [microns $y] um"
  }
  dict lappend spare_taken [lindex $best 1] [list [lindex $best 0] [expr {[lindex $best 0] + $width}]]
  return $best
}

# One group in one row near its centre, the tie cell first. The group takes
# free sites and is fixed there, so that legalization places the logic
# around it.
proc place_spare_group {group mix x y} {
  global spare_flavour
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {round([spare_group_width $mix] * $dbu)}]
  lassign [spare_spot [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $width] left bottom

  set tie_net [odb::dbNet_create $block [format "spare_%d_low" $group]]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_$spare_flavour] \
    [format "spare_%d_tie" $group]]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  foreach entry [spare_mix_masters $mix] {
    lassign $entry kind master count
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master [spare_cell_name $group $kind $index]]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
    }
  }

  set position $left
  foreach inst $cells {
    $inst setLocation $position $bottom
    $inst setPlacementStatus FIRM
    set position [expr {$position + [[$inst getMaster] getWidth]}]
  }

  # Repair must neither buffer the tie net nor remove or resize the gates.
  # Spare flops stay free, because the tree builder stops on a flop that it
  # may not touch.
  $tie_net setDoNotTouch 1
  foreach inst $cells {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  return [llength $cells]
}

# Area-weighted centre of the logic in each of the block's anchor regions
# that holds no full group yet
proc spare_anchor_centres {cells centres} {
  if {[info procs spare_anchor_regions] eq ""} {
    return {}
  }
  set added {}
  foreach region [spare_anchor_regions] {
    lassign $region x0 y0 x1 y1
    set covered 0
    foreach centre $centres {
      lassign $centre x y
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set covered 1
      }
    }
    set sum_x 0.0
    set sum_y 0.0
    set sum_area 0.0
    foreach cell $cells {
      lassign $cell x y area
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set sum_x [expr {$sum_x + $area * $x}]
        set sum_y [expr {$sum_y + $area * $y}]
        set sum_area [expr {$sum_area + $area}]
      }
    }
    if {!$covered && $sum_area > 0} {
      lappend added [list [expr {$sum_x / $sum_area}] [expr {$sum_y / $sum_area}]]
    }
  }
  return $added
}

# Centres of the groups in place, by group number
proc spare_group_centres {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $groups $group]} {
      dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign [dict get $groups $group] x0 y0 x1 y1
      dict set groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  set centres [dict create]
  dict for {group box} $groups {
    lassign $box x0 y0 x1 y1
    dict set centres $group [list [expr {([microns $x0] + [microns $x1]) / 2.0}] [expr {([microns $y0] + [microns $y1]) / 2.0}]]
  }
  return $centres
}

# Reach groups for the cells that repair added beyond reach of every group,
# fixed on free sites like the others. Returns the new cells' names.
proc add_reach_groups {} {
  global spare_reach spare_reach_mix spare_rows spare_taken
  lassign [spare_rows] spare_rows spare_taken
  set centres [spare_group_centres]
  set numbers [dict keys $centres]
  set group [expr {[llength $numbers] > 0 ? [tcl::mathfunc::max {*}$numbers] + 1 : 0}]
  set added [spare_reach_centres [spare_logic_cells] [dict values $centres] $spare_reach]
  set first $group
  foreach centre $added {
    place_spare_group $group $spare_reach_mix {*}$centre
    incr group
  }
  puts "spares: [llength $added] reach groups added after repair"
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> number] && $number >= $first} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc insert_spares {} {
  global spare_share spare_reach spare_mix spare_reach_mix
  set cells [spare_logic_cells]
  set area 0.0
  foreach cell $cells {
    set area [expr {$area + [lindex $cell 2]}]
  }
  set group_area [spare_group_area $spare_mix]
  set count [expr {max(1, round($spare_share * $area / $group_area))}]
  set centres [spare_centres $cells $count]
  set centres [concat $centres [spare_anchor_centres $cells $centres]]
  set full [llength $centres]
  set reach_centres [spare_reach_centres $cells $centres $spare_reach]

  global spare_rows spare_taken
  lassign [spare_rows] spare_rows spare_taken

  set group 0
  set placed 0
  foreach centre $centres {
    incr placed [place_spare_group $group $spare_mix {*}$centre]
    incr group
  }
  foreach centre $reach_centres {
    incr placed [place_spare_group $group $spare_reach_mix {*}$centre]
    incr group
  }
  global_connect

  set spare_area [expr {$full * $group_area + [llength $reach_centres] * [spare_group_area $spare_reach_mix]}]
  puts [format "spares: %d full groups (%d by area), %d reach groups, %d cells, %.1f um2, %.1f%% of %.1f um2 of logic" \
    $full $count [llength $reach_centres] $placed $spare_area [expr {100.0 * $spare_area / $area}] $area]
}

# Largest distance from a logic cell to the nearest group centre
proc report_spare_reach {} {
  set centres [dict values [spare_group_centres]]
  set largest 0.0
  foreach cell [spare_logic_cells] {
    set largest [expr {max($largest, [lindex [nearest_centre [lindex $cell 0] [lindex $cell 1] $centres] 1])}]
  }
  puts [format "spares: %d groups, largest distance from a logic cell to a group %.2f um" [llength $centres] $largest]
}
