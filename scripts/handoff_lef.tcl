# Read-back of the hand-off abstract against the final DEF and the pin order

set design coupar_tpg
set handoff $::env(HANDOFF_DIR)
set def_file $::env(HANDOFF_DEF)
set supply_layers {M8 M9}
set closed_layers {M1 M2 M3 M4 M5 M6 M7}
# The abstract keeps shapes as drawn within this distance of the edge (um).
set edge_detail 1.0

set faults {}
proc fault {message} {
  global faults
  lappend faults $message
  puts "fault: $message"
}

# Rectangles are lists {layer x0 y0 x1 y1} in nanometres.
proc nm {microns} {
  return [expr {round($microns * 1000.0)}]
}

proc overlap {a b} {
  lassign $a - ax0 ay0 ax1 ay1
  lassign $b - bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx > 0 && $dy > 0 ? wide($dx) * $dy : 0}]
}

proc lef_rect {box units} {
  set layer [[$box getTechLayer] getName]
  return [list $layer {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr {round($value * 1000.0 / $units)}
  }]]
}

# Area of the union of rectangles inside a window, by a sweep over x
proc covered_area {rects window} {
  lassign $window wx0 wy0 wx1 wy1
  set clipped {}
  set xs [list $wx0 $wx1]
  foreach rect $rects {
    lassign $rect - x0 y0 x1 y1
    set x0 [expr {max($x0, $wx0)}]
    set x1 [expr {min($x1, $wx1)}]
    set y0 [expr {max($y0, $wy0)}]
    set y1 [expr {min($y1, $wy1)}]
    if {$x0 < $x1 && $y0 < $y1} {
      lappend clipped [list $x0 $y0 $x1 $y1]
      lappend xs $x0 $x1
    }
  }
  set xs [lsort -integer -unique $xs]
  set area 0
  foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
    set spans {}
    foreach rect $clipped {
      lassign $rect x0 y0 x1 y1
      if {$x0 <= $xa && $x1 >= $xb} {
        lappend spans [list $y0 $y1]
      }
    }
    set length 0
    set top ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$top eq "" || $y0 > $top} {
        incr length [expr {$y1 - $y0}]
        set top $y1
      } elseif {$y1 > $top} {
        incr length [expr {$y1 - $top}]
        set top $y1
      }
    }
    incr area [expr {wide($length) * ($xb - $xa)}]
  }
  return $area
}

if {[catch {
  # final DEF: die, ports and supply straps
  set channel [open $def_file]
  set text [read $channel]
  close $channel
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text - def_units]} {
    error "no units in $def_file"
  }
  set scale [expr {1000.0 / $def_units}]
  if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text - dx0 dy0 dx1 dy1]} {
    error "no die area in $def_file"
  }
  set die [lmap value [list $dx0 $dy0 $dx1 $dy1] {expr {round($value * $scale)}}]

  set start [string first "\nPINS " $text]
  set end [string first "\nEND PINS" $text]
  if {$start < 0 || $end < 0} {
    error "no PINS section in $def_file"
  }
  set def_pins [dict create]
  foreach entry [lrange [split [string range $text $start $end] ";"] 0 end-1] {
    if {![regexp {\- (\S+) \+ NET} $entry - name]} {
      continue
    }
    set name [string map {\\ ""} $name]
    regexp {DIRECTION (\S+)} $entry - direction
    regexp {USE (\S+)} $entry - use
    if {$use in {POWER GROUND}} {
      dict set def_pins $name [list $direction $use {}]
      continue
    }
    set shapes [regexp -all -inline {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry]
    if {[llength $shapes] != 6 ||
        ![regexp {(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $entry - px py orientation]} {
      error "unparsed DEF pin entry: [string trim $entry]"
    }
    if {$orientation ne "N"} {
      error "DEF pin $name has orientation $orientation, which this check does not turn"
    }
    lassign $shapes - layer x0 y0 x1 y1
    set rect [list $layer \
      [expr {round(($px + $x0) * $scale)}] [expr {round(($py + $y0) * $scale)}] \
      [expr {round(($px + $x1) * $scale)}] [expr {round(($py + $y1) * $scale)}]]
    dict set def_pins $name [list $direction $use [list $rect]]
  }

  # Special wires run flush to their end points.
  set start [string first "\nSPECIALNETS " $text]
  set end [string first "\nEND SPECIALNETS" $text]
  if {$start < 0 || $end < 0} {
    error "no SPECIALNETS section in $def_file"
  }
  set def_straps [dict create VDD {} VSS {}]
  foreach entry [split [string range $text $start $end] ";"] {
    if {![regexp {\- (\S+) } $entry - net] || ![dict exists $def_straps $net]} {
      continue
    }
    foreach {- layer width x0 y0 x1 y1} [regexp -all -inline \
        {(?:ROUTED|NEW) (M8|M9) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)} $entry] {
      if {$x1 eq "*"} {
        set x1 $x0
      }
      if {$y1 eq "*"} {
        set y1 $y0
      }
      set half [expr {$width / 2}]
      if {$x0 == $x1} {
        set rect [list $layer [expr {$x0 - $half}] [expr {min($y0, $y1)}] [expr {$x0 + $half}] [expr {max($y0, $y1)}]]
      } else {
        set rect [list $layer [expr {min($x0, $x1)}] [expr {$y0 - $half}] [expr {max($x0, $x1)}] [expr {$y0 + $half}]]
      }
      dict lappend def_straps $net [list $layer {*}[lmap value [lrange $rect 1 end] {
        expr {round($value * $scale)}
      }]]
    }
  }
  unset text

  # abstract as OpenROAD reads it
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
  read_lef $handoff/$design.lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "no macro $design in $handoff/$design.lef"
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]

  # outline
  set size [list 0 0 [expr {round([$master getWidth] * 1000.0 / $units)}] \
    [expr {round([$master getHeight] * 1000.0 / $units)}]]
  if {[$master getType] ne "BLOCK"} {
    fault "class is [$master getType], not BLOCK"
  }
  if {$size ne $die} {
    fault "size $size nm differs from the die $die nm"
  }

  # pins against the DEF's ports
  set lef_pins [dict create]
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [lef_rect $box $units]
      }
    }
    dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] $shapes]
  }
  set missing {}
  foreach name [dict keys $def_pins] {
    if {![dict exists $lef_pins $name]} {
      lappend missing $name
    }
  }
  set extra {}
  foreach name [dict keys $lef_pins] {
    if {![dict exists $def_pins $name]} {
      lappend extra $name
    }
  }
  if {[llength $missing] > 0} {
    fault "[llength $missing] DEF ports have no pin: [lrange $missing 0 4]"
  }
  if {[llength $extra] > 0} {
    fault "[llength $extra] pins are no DEF port: [lrange $extra 0 4]"
  }
  set signal_pins 0
  set signal_shapes {}
  dict for {name def_pin} $def_pins {
    if {![dict exists $lef_pins $name]} {
      continue
    }
    lassign $def_pin direction use rects
    lassign [dict get $lef_pins $name] lef_direction lef_use shapes
    if {$lef_direction ne $direction} {
      fault "$name is $lef_direction, the DEF has $direction"
    }
    if {$lef_use ne $use} {
      fault "$name is $lef_use, the DEF has $use"
    }
    if {$use in {POWER GROUND}} {
      continue
    }
    incr signal_pins
    if {$shapes ne $rects} {
      fault "$name is $shapes, the DEF places it at $rects"
    }
    lappend signal_shapes {*}$shapes
  }

  # supply pins against the DEF's straps
  set supply_shapes {}
  foreach net {VDD VSS} {
    if {![dict exists $lef_pins $net]} {
      continue
    }
    set shapes [lindex [dict get $lef_pins $net] 2]
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    if {$layers ne $supply_layers} {
      fault "$net pins are on $layers, not on $supply_layers"
    }
    set straps [dict get $def_straps $net]
    if {[llength $straps] == 0} {
      fault "the DEF has no $net straps on $supply_layers"
    }
    if {[lsort $shapes] ne [lsort $straps]} {
      fault "$net pins ([llength $shapes] shapes) are not the DEF's [llength $straps] straps on $supply_layers"
    }
    lappend supply_shapes {*}$shapes
    puts [format "supply %-4s %3d pin shapes on %s, %d straps in the DEF" $net [llength $shapes] $layers [llength $straps]]
  }

  # obstructions
  # Within the edge band the abstract keeps the block's shapes as drawn, as the
  # lane's does, but for each signal pin's keep-out on M5. Overlaps with pins
  # and shapes past the die edge are counted here, and lef_pin_access judges
  # the pins' access.
  set obstructions [lmap box [$master getObstructions] {lef_rect $box $units}]
  set outside 0
  foreach rect [concat $obstructions $signal_shapes $supply_shapes] {
    lassign $rect layer x0 y0 x1 y1
    if {$x0 >= [lindex $die 0] && $y0 >= [lindex $die 1] && $x1 <= [lindex $die 2] && $y1 <= [lindex $die 3]} {
      continue
    }
    if {$layer in $supply_layers || $rect in $signal_shapes} {
      fault "$layer shape $x0 $y0 $x1 $y1 lies outside the die"
    } else {
      incr outside
    }
  }
  set inset [nm $edge_detail]
  set inside [list [expr {[lindex $die 0] + $inset}] [expr {[lindex $die 1] + $inset}] \
    [expr {[lindex $die 2] - $inset}] [expr {[lindex $die 3] - $inset}]]
  set inside_area [expr {wide([lindex $inside 2] - [lindex $inside 0]) * ([lindex $inside 3] - [lindex $inside 1])}]
  set die_area [expr {wide([lindex $die 2] - [lindex $die 0]) * ([lindex $die 3] - [lindex $die 1])}]
  set over_signal_pins 0
  foreach layer [concat $closed_layers $supply_layers] {
    set blocked [lsearch -all -inline -index 0 $obstructions $layer]
    set pins [lsearch -all -inline -index 0 [concat $signal_shapes $supply_shapes] $layer]
    set touching 0
    foreach pin $pins {
      foreach rect $blocked {
        if {[overlap $pin $rect] > 0} {
          incr touching
        }
      }
    }
    if {$layer in $closed_layers} {
      incr over_signal_pins $touching
      set covered [covered_area $blocked $inside]
      set share [expr {100.0 * $covered / $inside_area}]
      if {$covered != $inside_area} {
        fault [format "%s is blocked over %.3f%% of the die %.1f um inside the edge, not all of it" $layer $share $edge_detail]
      }
    } else {
      if {$touching > 0} {
        fault "$touching obstructions on $layer overlap a supply pin"
      }
      set covered [covered_area [concat $blocked $pins] $die]
      set share [expr {100.0 * $covered / $die_area}]
      if {$covered != $die_area} {
        fault [format "%s pins and obstructions cover %.3f%% of the die, not all of it" $layer $share]
      }
    }
    puts [format "layer %-3s %5d obstructions %4d pins  covered %.3f%%" $layer [llength $blocked] [llength $pins] $share]
  }
  puts "edge band: $over_signal_pins overlaps of obstructions with signal pins, $outside obstructions reaching past the die edge"

  # pin order
  set channel [open $handoff/${design}_pins.csv]
  set rows 0
  set order_faults 0
  while {[gets $channel line] >= 0} {
    if {[string match #* $line] || [string match edge,* $line]} {
      continue
    }
    lassign [split $line ,] edge x y name layer
    incr rows
    if {![dict exists $lef_pins $name] || [lindex [dict get $lef_pins $name] 2] eq ""} {
      incr order_faults
      continue
    }
    lassign [lindex [dict get $lef_pins $name] 2 0] lef_layer x0 y0 x1 y1
    if {$lef_layer ne $layer || abs(($x0 + $x1) / 2 - [nm $x]) > 1 || abs(($y0 + $y1) / 2 - [nm $y]) > 1} {
      incr order_faults
    }
  }
  close $channel
  if {$rows != $signal_pins || $order_faults > 0} {
    fault "pin order lists $rows pins, $order_faults of them away from the abstract's, for $signal_pins signal pins; make pins rewrites it from the final DEF"
  }
  puts "pins: $signal_pins signal pins and [llength $supply_shapes] supply pin shapes read back"
} message]} {
  fault $message
}

if {[llength $faults] > 0} {
  puts "abstract: FAIL, faults: [llength $faults]"
  exit 1
}
puts "abstract: PASS"
