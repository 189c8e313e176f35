# Metal-only ECO on a released final database, first session: edits and
# routing
#
# The block's ECO file (flow/BLOCK/metal_eco.tcl) rewires spare cells and tie
# cells by name, and every net whose pins change is noted. Those nets lose
# their wires, and the edited layout is written out. Every other net is then
# held as fixed special wiring, so that the router can neither move a
# neighbour nor reach the upper masks, and the changed nets are routed on M1
# to M4. flow/lib/splice_nets.py puts their new wiring into the edited layout,
# and flow/lib/metal_eco_final.tcl reads the result. No cell is added,
# removed, resized or moved.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/spares.tcl

set base_dir $::env(BASE_DIR)
set eco_layers {M2 M4}

set ::clock_tree_built 1
read_libraries {ss ff}
read_db $base_dir/6_final.odb
read_constraints
free_scan_enable
set db_block [ord::get_db_block]

# cell snapshot
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set cells_before [cell_snapshot]

# Spare cells by kind, nearest group first
proc free_spare {kind x y} {
  set best ""
  set best_distance 1e30
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^spare_\[0-9\]+_${kind}_\[0-9\]+\$" [$inst getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![string match spare_*_low [$net getName]]
          && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        set used 1
      }
    }
    if {$used} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare of kind $kind"
  }
  return $best
}

# Pin edits, each net touched noted
# Spares and their tie nets are dont_touch, which is lifted for an edit and
# set again after it.
proc disconnect_pin {iterm} {
  global touched
  set inst [$iterm getInst]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  dict set touched [$net getName] 1
  set inst_kept [$inst isDoNotTouch]
  set net_kept [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $inst setDoNotTouch $inst_kept
  $net setDoNotTouch $net_kept
}

proc connect_pin {iterm net} {
  global touched
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm connect $net
  $inst setDoNotTouch $kept
  dict set touched [$net getName] 1
}

# Connect a spare's pins to nets, pin by pin
proc connect_spare {inst pins} {
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    disconnect_pin $iterm
    connect_pin $iterm $net
  }
  puts "eco: [$inst getName] ([[$inst getMaster] getName]) [join [lmap {pin net} $pins {string cat $pin = [$net getName]}] {, }]"
}

# Whether a net's wiring stays on the layers that the ECO may change, so
# that the net can be routed again
proc wired_low {net} {
  global eco_layers
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 1
  }
  set top [[[ord::get_db_tech] findLayer [lindex $eco_layers end]] getRoutingLevel]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
    if {[$layer getRoutingLevel] > $top} {
      return 0
    }
  }
  return 1
}

proc move_load {iterm net} {
  set old [$iterm getNet]
  disconnect_pin $iterm
  connect_pin $iterm $net
  puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from [$old getName] to [$net getName]"
}

# edits
set touched [dict create]
source $flow_dir/$block/metal_eco.tcl
metal_eco_edits

# No cell may differ from the base.
set cells_after [cell_snapshot]
if {$cells_after ne $cells_before} {
  error "eco: the cells differ from the base database"
}
puts "eco: [dict size $touched] nets touched, cells unchanged"

# edited layout, changed nets unrouted
write_def $out_dir/eco_edit.def
set names [open $out_dir/eco_nets.txt w]
puts $names [join [lsort [dict keys $touched]] "\n"]
close $names

# Hold every other net as special wiring
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
foreach net [$db_block getNets] {
  set wire [$net getWire]
  if {[dict exists $touched [$net getName]] || [$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_box [$via getBBox]
      odb::dbSBox_create $swire $via \
        [expr {[$shape xMin] - [$via_box xMin]}] [expr {[$shape yMin] - [$via_box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held as special wiring"

# route the changed nets
# The block's layer range stays, so that the global router accepts pins on
# the upper layers, but those layers have no capacity left for it.
set_routing_layers -signal $signal_layers -clock $clock_layers
set top_level [[[ord::get_db_tech] findLayer [lindex $eco_layers end]] getRoutingLevel]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
    set_global_routing_layer_adjustment [$layer getName] 1.0
  }
}
global_route -verbose
detailed_route -output_drc $out_dir/reports/eco_route_drc.rpt \
  -bottom_routing_layer M1 -top_routing_layer [lindex $eco_layers end] -verbose 1
set violations [hook_route_violations]
puts "eco: $violations violations after detailed route"
if {$violations > 0} {
  error "eco: $violations routing violations (see $out_dir/reports/eco_route_drc.rpt)"
}
foreach name [dict keys $touched] {
  set net [$db_block findNet $name]
  if {[$net getWire] eq "NULL"} {
    error "eco: $name was not routed"
  }
  if {![wired_low $net]} {
    error "eco: $name was routed above [lindex $eco_layers end]"
  }
}
write_def $out_dir/eco_routed.def
