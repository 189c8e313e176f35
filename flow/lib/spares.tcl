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

# One group in the row nearest its centre, the tie cell first
proc place_spare_group {group mix x y} {
  global spare_flavour
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core [$block getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  set width [expr {round([spare_group_width $mix] * $dbu)}]
  set left [expr {round($x * $dbu) - $width / 2}]
  set left [expr {max([$core xMin], min($left, [$core xMax] - $width))}]
  set row [expr {round((round($y * $dbu) - [$core yMin]) / double($row_height))}]
  set bottom [expr {[$core yMin] + $row * $row_height}]
  set bottom [expr {max([$core yMin], min($bottom, [$core yMax] - $row_height))}]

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
    $inst setPlacementStatus PLACED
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
  set reach_centres [spare_reach_centres $cells $centres $spare_reach]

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

  set spare_area [expr {$count * $group_area + [llength $reach_centres] * [spare_group_area $spare_reach_mix]}]
  puts [format "spares: %d full groups, %d reach groups, %d cells, %.1f um2, %.1f%% of %.1f um2 of logic" \
    $count [llength $reach_centres] $placed $spare_area [expr {100.0 * $spare_area / $area}] $area]
}

# Largest distance from a logic cell to the nearest group centre
proc report_spare_reach {} {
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
  set centres {}
  dict for {group box} $groups {
    lassign $box x0 y0 x1 y1
    lappend centres [list [expr {([microns $x0] + [microns $x1]) / 2.0}] [expr {([microns $y0] + [microns $y1]) / 2.0}]]
  }
  set largest 0.0
  foreach cell [spare_logic_cells] {
    set largest [expr {max($largest, [lindex [nearest_centre [lindex $cell 0] [lindex $cell 1] $centres] 1])}]
  }
  puts [format "spares: %d groups, largest distance from a logic cell to a group %.2f um" [dict size $groups] $largest]
}
