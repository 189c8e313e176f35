# Abstract of the final block for chip integration, supplies on the top layers

source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/final/$design.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set supply_layers {M8 M9}

# supply pins
# The chip's grid lands on the M8 and M9 straps, so these become the supply
# pins in place of the stubs at the west edge. The straps and the vias onto
# them also leave the nets, in this session only, because the abstract would
# otherwise block them as well, and the chip's router would read every via onto
# a strap as a short.
set straps [dict create]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getTopLayer] getName] in $supply_layers} {
          odb::dbSBox_destroy $box
        }
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] ni $supply_layers} {
        continue
      }
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      dict lappend straps [$layer getName] $shape
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer {*}$shape
      $bpin setPlacementStatus FIRM
      odb::dbSBox_destroy $box
    }
  }
}

# abstract
hook_abstract_lef $::env(ABSTRACT).new

# blockage between the straps
# The abstract writer closes a layer that obstructions mostly cover, the straps
# included, so the blockage of M8 and M9 between the straps is added to the
# written file instead. Each layer is cut into a grid at the straps' edges, and
# the free cells of each row are joined into one rectangle.
set die [$block getDieArea]
set units [expr {double([$tech getDbUnitsPerMicron])}]
set blockage ""
foreach layer_name $supply_layers {
  set shapes [dict get $straps $layer_name]
  set xs [list [$die xMin] [$die xMax]]
  set ys [list [$die yMin] [$die yMax]]
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  append blockage "    LAYER $layer_name ;\n"
  set count 0
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set start ""
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
      set covered 0
      foreach shape $shapes {
        lassign $shape sx0 sy0 sx1 sy1
        if {$sx0 <= $x0 && $sx1 >= $x1 && $sy0 <= $y0 && $sy1 >= $y1} {
          set covered 1
          break
        }
      }
      if {!$covered && $start eq ""} {
        set start $x0
      }
      if {$start ne "" && ($covered || $x1 == [lindex $xs end])} {
        set end [expr {$covered ? $x0 : $x1}]
        append blockage [format "     RECT  %.3f %.3f %.3f %.3f ;\n" \
          [expr {$start / $units}] [expr {$y0 / $units}] [expr {$end / $units}] [expr {$y1 / $units}]]
        set start ""
        incr count
      }
    }
  }
  puts "abstract: $layer_name [llength $shapes] supply straps, $count obstructions between them"
}

set channel [open $::env(ABSTRACT).new]
set text [read $channel]
close $channel
if {[regexp -line -indices {^  OBS\n} $text range]} {
  set at [expr {[lindex $range 1] + 1}]
} else {
  set at [lindex [regexp -line -inline -indices "^END $design\$" $text] 0 0]
  set blockage "  OBS\n$blockage  END\n"
}
set channel [open $::env(ABSTRACT) w]
puts -nonewline $channel [string range $text 0 $at-1]$blockage[string range $text $at end]
close $channel
file delete $::env(ABSTRACT).new
