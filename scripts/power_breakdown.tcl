# Workload power of one level at TT in the traffic window, split into its parts

source [file join [file dirname [info script]] postlayout.tcl]

set level $::env(LEVEL)
set build_dir [file join $root $::env(BUILD_DIR)]
set activity_dir [file join $root $::env(ACTIVITY_DIR)]
set power_dir $::env(POWER_DIR)
set sram_cell fakeram7_256x32
set clock_gate_cells ICGx*_ASAP7_75t_*
set lane_units {u_align u_buffer u_reader u_slots u_calib u_linear u_timing u_state u_config}
set scan_pins {SI SE}

source [file join [file dirname [info script]] workload_activity.tcl]

# Cells from the clock sources to the register clock pins and the macros:
# tree buffers and inverters, clock muxes, clock gates and the SRAM clock
# drivers. A clock gate's clock pin counts as a register clock to the timer,
# so the walk goes on through it to the registers behind it.
proc clock_tree_cells {sources macros} {
  set cells [dict create]
  # A port's net carries the port's name, and some timers find no net of a port.
  set nets [lmap port $sources {get_nets [get_full_name $port]}]
  while {[llength $nets] > 0} {
    set next {}
    foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set gate [string match $::clock_gate_cells [get_property $cell ref_name]]
      if {[get_property $pin is_register_clock] && !$gate} {
        continue
      }
      set name [get_full_name $cell]
      if {[dict exists $cells $name] || [get_property $cell ref_name] in $macros} {
        continue
      }
      dict set cells $name $cell
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend next {*}[get_nets -quiet -of_objects $output]
      }
    }
    set nets $next
  }
  return [dict values $cells]
}

# Registers and latches, without the clock gates and macros
proc register_cells {macros} {
  set registers {}
  foreach cell [all_registers -cells] {
    set master [get_property $cell ref_name]
    if {$master ni $macros && ![string match $::clock_gate_cells $master]} {
      lappend registers $cell
    }
  }
  return $registers
}

proc add_rows {rows} {
  set sum {0.0 0.0 0.0}
  foreach row $rows {
    set sum [lmap a $sum b [lrange $row 1 3] {expr {$a + $b}}]
  }
  return $sum
}

# Group totals of the whole level
proc group_power {file} {
  report_power -digits 6 > $file
  set groups [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage]} {
      dict set groups $group [list $internal $switching $leakage]
    }
  }
  close $channel
  if {![dict exists $groups Total]} {
    error "no power total in $file"
  }
  return $groups
}

proc subtract {a args} {
  foreach b $args {
    set a [lmap x $a y $b {expr {$x - $y}}]
  }
  return $a
}

proc scale {power factor} {
  return [lmap value $power {expr {$value * $factor}}]
}

proc power_total {power} {
  return [expr [join $power +]]
}

proc mw_row {label count power} {
  lassign [scale $power 1e3] internal switching leakage
  return [format "%-42s %6s %10.3f %10.3f %10.3f %10.3f" $label $count \
    $internal $switching $leakage [expr {$internal + $switching + $leakage}]]
}

proc mw_header {title} {
  return [format "%-42s %6s %10s %10s %10s %10s" $title cells internal switching leakage "total (mW)"]
}

# Clock pin share of the registers' internal power. Their data, scan and
# output pins are set to zero activity with the recorded duty kept, so what
# is left of their internal power is what the clock edges cost. The activity
# stays changed, so this goes last in a session. The duty comes from the run
# and not from the timer, which would propagate the whole level again after
# every change. Returns each register's row.
proc clock_pin_rows {registers activity file} {
  foreach cell $registers {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock] || [llength [get_nets -quiet -of_objects $pin]] == 0} {
        continue
      }
      set duty 0.5
      if {[dict exists $activity [activity_name $pin]]} {
        set duty [lindex [dict get $activity [activity_name $pin]] 1]
      }
      set_power_activity -pins $pin -density 0 -duty $duty
    }
  }
  return [instance_rows $registers $file]
}

# Internal and switching of the rows, without their leakage
proc clock_pin_power {rows} {
  lassign [add_rows $rows] internal switching
  return [list $internal $switching 0.0]
}

# Cells with a Liberty view, which leaves out fill and tap cells
proc library_cells {} {
  set cells {}
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![info exists known($master)]} {
      set known($master) [expr {[llength [get_lib_cells -quiet */$master]] > 0}]
    }
    if {$known($master)} {
      lappend cells $cell
    }
  }
  return $cells
}

# Each register, latch and clock gate belongs to the unit that begins its
# name. Synthesis flattens the units, so a gate or buffer is charged by its
# connections instead: to the one unit whose registers both feed it and take
# its output, else to the one unit that feeds it, else to the one unit that
# it feeds. Anything else (shared logic, physical cells) stays in "other".
# Scan pins and clock pins carry no data, so they are not followed.
proc unit_of_name {name units} {
  set head [lindex [split [string map {\\ {}} $name] .] 0]
  if {$head in $units} {
    return $head
  }
  return other
}

proc single_unit {mask} {
  return [expr {$mask != 0 && ($mask & ($mask - 1)) == 0}]
}

proc fanin_units {cell} {
  global unit_fanin cell_inputs net_driver cell_owner
  if {[info exists unit_fanin($cell)]} {
    return $unit_fanin($cell)
  }
  set unit_fanin($cell) 0
  set mask 0
  foreach net $cell_inputs($cell) {
    if {![info exists net_driver($net)]} {
      continue
    }
    set source $net_driver($net)
    if {[info exists cell_owner($source)]} {
      set mask [expr {$mask | $cell_owner($source)}]
    } elseif {[info exists cell_inputs($source)]} {
      set mask [expr {$mask | [fanin_units $source]}]
    }
  }
  set unit_fanin($cell) $mask
  return $mask
}

proc fanout_units {cell} {
  global unit_fanout cell_outputs net_loads cell_owner cell_inputs
  if {[info exists unit_fanout($cell)]} {
    return $unit_fanout($cell)
  }
  set unit_fanout($cell) 0
  set mask 0
  foreach net $cell_outputs($cell) {
    if {![info exists net_loads($net)]} {
      continue
    }
    foreach {sink data} $net_loads($net) {
      if {[info exists cell_owner($sink)]} {
        if {$data} {
          set mask [expr {$mask | $cell_owner($sink)}]
        }
      } elseif {[info exists cell_inputs($sink)]} {
        set mask [expr {$mask | [fanout_units $sink]}]
      }
    }
  }
  set unit_fanout($cell) $mask
  return $mask
}

proc cell_units {registers tree units} {
  global unit_fanin unit_fanout cell_inputs cell_outputs net_driver net_loads cell_owner
  array unset unit_fanin
  array unset unit_fanout
  array unset cell_inputs
  array unset cell_outputs
  array unset net_driver
  array unset net_loads
  array unset cell_owner

  set names [concat $units other]
  set bit 1
  foreach unit $names {
    set unit_bit($unit) $bit
    set bit_unit($bit) $unit
    set bit [expr {$bit << 1}]
  }
  set result [dict create]
  foreach cell $tree {
    set clocked([plain_name $cell]) 1
  }
  foreach cell $registers {
    set name [plain_name $cell]
    set cell_owner($name) $unit_bit([unit_of_name $name $units])
    dict set result $name [unit_of_name $name $units]
  }
  foreach cell $tree {
    if {[string match $::clock_gate_cells [get_property $cell ref_name]]} {
      set cell_owner([plain_name $cell]) $unit_bit([unit_of_name [plain_name $cell] $units])
    }
  }

  # connections of every cell that is neither a register nor in the tree
  foreach cell [library_cells] {
    set name [plain_name $cell]
    if {![info exists cell_owner($name)] && ![info exists clocked($name)]} {
      set cell_inputs($name) {}
      set cell_outputs($name) {}
    }
  }
  foreach pin [get_pins *] {
    # The layout tool gives NULL for an output pin that drives no net.
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || $net eq "NULL"} {
      continue
    }
    set net [get_full_name $net]
    set full [plain_name $pin]
    set cell [string range $full 0 [expr {[string last / $full] - 1}]]
    set port [string range $full [expr {[string last / $full] + 1}] end]
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      set net_driver($net) $cell
      if {[info exists cell_outputs($cell)]} {
        lappend cell_outputs($cell) $net
      }
    } elseif {$direction eq "input"} {
      if {[info exists cell_inputs($cell)]} {
        lappend cell_inputs($cell) $net
        lappend net_loads($net) $cell 0
      } elseif {[info exists cell_owner($cell)]} {
        set data [expr {$port ni $::scan_pins && ![get_property $pin is_register_clock]}]
        lappend net_loads($net) $cell $data
      }
    }
  }

  set rules [dict create "both sides" 0 "fan-in" 0 "fan-out" 0 "neither, so other" 0]
  foreach cell [array names cell_inputs] {
    set in [fanin_units $cell]
    set out [fanout_units $cell]
    set both [expr {$in & $out}]
    if {[single_unit $both]} {
      dict set result $cell $bit_unit($both)
      dict incr rules "both sides"
    } elseif {[single_unit $in]} {
      dict set result $cell $bit_unit($in)
      dict incr rules "fan-in"
    } elseif {[single_unit $out]} {
      dict set result $cell $bit_unit($out)
      dict incr rules "fan-out"
    } else {
      dict set result $cell other
      dict incr rules "neither, so other"
    }
  }
  return [list $result $rules]
}

if {[catch {
  file mkdir $power_dir
  set final $build_dir/$level/final
  read_platform_lefs
  foreach vt {RVT LVT SLVT} {
    foreach file [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA}_${vt}_TT_nldm_2*.lib.gz] {
      read_liberty $file
    }
    read_liberty [existing $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz]
    read_liberty [existing $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib]
  }
  read_liberty [existing $lib_dir/$sram_cell.lib]
  if {$level eq $top_design} {
    read_lef [existing $build_dir/$lane_design/final/$lane_design.lef]
    read_liberty [existing $build_dir/$lane_design/final/${lane_design}_typical.lib]
  }
  read_verilog [existing $final/$level.v]
  link_design $level
  # The kit's extraction rules hold one RC corner, so the slow file serves TT.
  read_spef [existing $build_dir/$level/spef/$level.final.slow.spef]
  read_mode $level func

  set macros [list $sram_cell $lane_design]
  set sources {}
  foreach clock [all_clocks] {
    lappend sources {*}[get_property $clock sources]
  }
  set tree [clock_tree_cells $sources $macros]
  set clock_trees [dict create]
  foreach clock [all_clocks] {
    dict set clock_trees [get_full_name $clock] [clock_tree_cells [get_property $clock sources] $macros]
  }
  set gates [lsearch -all -inline -glob [lmap cell $tree {get_property $cell ref_name}] $clock_gate_cells]
  set tree_types [dict create]
  foreach cell $tree {
    dict incr tree_types [get_property $cell ref_name]
  }

  # activity of the traffic window
  set activity_file [existing $activity_dir/$level/activity/activity.tcl]
  set run [activity_basis [file dirname $activity_file]]
  set activity [read_activity $activity_file]
  set from_ns [dict get $run from]
  set to_ns [dict get $run to]
  set basis {}
  lappend basis "activity $activity_file"
  lappend basis "bench run: test [dict get $run test]"
  lappend basis [format "window %s to %s ns (%.2f us), rates counted inside it" $from_ns $to_ns [expr {($to_ns - $from_ns) / 1e3}]]

  lappend basis {*}[window_clocks $activity $run]

  # The timer gives every pin of a clock network its clock's rate, whatever
  # is set on it, which would hide what a clock gate saves. With the clocks
  # deleted every pin takes the rate that the run recorded, and the slews
  # still come from the layout.
  delete_clock [all_clocks]

  lassign [annotate $activity] found missing
  lappend basis "pins annotated: $found, connected pins without a recorded rate: $missing"
  lappend basis "clock gates: [llength [get_cells -quiet * -filter "is_clock_gate == 1"]] in the netlist, [llength $gates] in the clock tree"
  lappend basis "clock tree cells: [join [lmap {type count} [lsort -stride 2 -index 1 -integer -decreasing $tree_types] {list $count $type}] {, }]"

  set groups [group_power $power_dir/$level.groups.rpt]
  set total [dict get $groups Total]
  set everything [instance_rows [get_cells *] $power_dir/$level.instances.rpt]
  set everything_power [add_rows $everything]
  if {abs([power_total $everything_power] - [power_total $total]) > 1e-3 * [power_total $total]} {
    error "the cells' power adds up to [power_total $everything_power] W, the level's total is [power_total $total] W"
  }
  foreach row $everything {
    set cell_power([lindex $row 0]) [lrange $row 1 3]
  }
  set tree_power [add_rows [instance_rows $tree $power_dir/$level.clock_tree.rpt]]

  # each clock's own tree, clock gates and the cells behind them included
  set tree_rows {}
  dict for {clock cells} $clock_trees {
    set power {0.0 0.0 0.0}
    set gate_count 0
    foreach cell $cells {
      set power [lmap a $power b $cell_power([plain_name $cell]) {expr {$a + $b}}]
      if {[string match $clock_gate_cells [get_property $cell ref_name]]} {
        incr gate_count
      }
    }
    lappend tree_rows [list $clock [llength $cells] $gate_count $power]
  }
  set gate_power {0.0 0.0 0.0}
  foreach cell $tree {
    if {[string match $clock_gate_cells [get_property $cell ref_name]]} {
      set gate_power [lmap a $gate_power b $cell_power([plain_name $cell]) {expr {$a + $b}}]
    }
  }
  set registers [register_cells $macros]
  set register_power [add_rows [instance_rows $registers $power_dir/$level.registers.rpt]]

  if {$level eq $lane_design} {
    # units
    lassign [cell_units $registers $tree $lane_units] units rules
    set parts [dict create]
    foreach unit [concat $lane_units other] {
      dict set parts $unit [list 0 0 {0.0 0.0 0.0}]
    }
    foreach cell [library_cells] {
      set name [plain_name $cell]
      if {![dict exists $units $name]} {
        continue
      }
      lassign [dict get $parts [dict get $units $name]] count flops power
      incr count
      set power [lmap a $power b $cell_power($name) {expr {$a + $b}}]
      dict set parts [dict get $units $name] [list $count $flops $power]
    }
    foreach cell $registers {
      set unit [dict get $units [plain_name $cell]]
      lassign [dict get $parts $unit] count flops power
      dict set parts $unit [list $count [incr flops] $power]
    }
    lappend basis "gates and buffers charged by their connections: [join [lmap {rule count} $rules {format "%d by %s" $count $rule}] {, }]"

    # kinds, clock pins last because they change the activity
    set clock_rows [clock_pin_rows $registers $activity $power_dir/$level.registers_clock_only.rpt]
    set clock_pins [clock_pin_power $clock_rows]
    foreach unit [concat $lane_units other] {
      set unit_clock_rows($unit) {}
    }
    foreach row $clock_rows {
      lappend unit_clock_rows([dict get $units [lindex $row 0]]) $row
    }
    lappend basis "register clock pins: the registers' power again with every data, scan and output pin at zero activity"

    set channel [open $power_dir/$level.parts w]
    puts $channel [list lane 1 $total]
    puts $channel [list lane_clock_tree [llength $tree] $tree_power]
    dict for {unit part} $parts {
      puts $channel [list unit $unit {*}$part [clock_pin_power $unit_clock_rows($unit)]]
    }
    puts $channel [list kind clock_pins [llength $registers] $clock_pins]
    puts $channel [list kind registers [llength $registers] [subtract $register_power $clock_pins]]
    puts $channel [list kind tree [llength $tree] $tree_power]
    puts $channel [list kind gates [llength $gates] $gate_power]
    puts $channel [list kind logic [expr {[llength [library_cells]] - [llength $registers] - [llength $tree]}] \
      [subtract $total $register_power $tree_power]]
    foreach row $tree_rows {
      puts $channel [list tree {*}$row]
    }
    foreach line $basis {
      puts $channel [list basis $line]
    }
    close $channel
    puts [mw_row "lane" 1 $total]
    puts [mw_row "  its clock tree" [llength $tree] $tree_power]
    puts [join $basis \n]
    exit 0
  }

  # top: SRAMs and lane copies one by one, then the rest
  set srams [get_cells * -filter "ref_name == $sram_cell"]
  set sram_rows [instance_rows $srams $power_dir/$level.srams.rpt]
  set sram_power [add_rows $sram_rows]
  set lanes [get_cells * -filter "ref_name == $lane_design"]
  set lane_view_power [add_rows [instance_rows $lanes $power_dir/$level.lane_views.rpt]]
  set top_logic [subtract $total $sram_power $lane_view_power $tree_power]
  set masters [dict create]
  foreach cell [get_cells *] {
    dict incr masters [get_property $cell ref_name]
  }
  set top_cells [expr {-[llength $tree]}]
  dict for {master count} $masters {
    if {$master ni $macros && [llength [get_lib_cells -quiet */$master]] > 0} {
      incr top_cells $count
    }
  }
  set clock_pins [clock_pin_power [clock_pin_rows $registers $activity $power_dir/$level.registers_clock_only.rpt]]

  set lane_parts [dict create]
  set lane_units_power [dict create]
  set lane_kinds [dict create]
  set lane_tree_rows {}
  set lane_basis {}
  set channel [open [existing $power_dir/$lane_design.parts]]
  while {[gets $channel line] >= 0} {
    switch [lindex $line 0] {
      basis {lappend lane_basis [lindex $line 1]}
      unit {dict set lane_units_power [lindex $line 1] [lrange $line 2 5]}
      kind {dict set lane_kinds [lindex $line 1] [lrange $line 2 3]}
      tree {lappend lane_tree_rows [lrange $line 1 4]}
      default {dict set lane_parts [lindex $line 0] [lrange $line 1 2]}
    }
  }
  close $channel
  foreach part {lane lane_clock_tree} {
    if {![dict exists $lane_parts $part]} {
      error "no $part figure in $power_dir/$lane_design.parts"
    }
  }
  foreach unit [concat $lane_units other] {
    if {![dict exists $lane_units_power $unit]} {
      error "no figure for unit $unit in $power_dir/$lane_design.parts"
    }
  }
  foreach kind {clock_pins registers tree gates logic} {
    if {![dict exists $lane_kinds $kind]} {
      error "no $kind figure in $power_dir/$lane_design.parts"
    }
  }
  lassign [dict get $lane_parts lane] - lane_power
  lassign [dict get $lane_parts lane_clock_tree] lane_tree_count lane_tree_power
  set copies [llength $lanes]
  set lanes_power [scale $lane_power $copies]
  set sum [lmap a $lanes_power b $sram_power c $top_logic d $tree_power e $lane_view_power \
    {expr {$a + $b + $c + $d + $e}}]

  set lines {}
  lappend lines "Power at TT (0.7 V, 25 C) of build $build_dir,"
  lappend lines "in the traffic window $from_ns to $to_ns ns of the workload run"
  lappend lines ""
  lappend lines [mw_header part]
  lappend lines [mw_row "lane ($lane_design), each" 1 $lane_power]
  lappend lines [mw_row "  of which its clock tree" $lane_tree_count $lane_tree_power]
  lappend lines [mw_row "lanes" $copies $lanes_power]
  lappend lines [mw_row "SRAM ($sram_cell), mean" 1 [scale $sram_power [expr {1.0 / [llength $srams]}]]]
  lappend lines [mw_row "SRAMs, Liberty" [llength $srams] $sram_power]
  lappend lines [mw_row "top registers and gates" $top_cells $top_logic]
  lappend lines [mw_row "top clock tree" [llength $tree] $tree_power]
  # The lane's view has no power tables, so what its copies show at the top is
  # the switching of the top's nets that the lane pins drive.
  lappend lines [mw_row "top nets driven by the lanes" $copies $lane_view_power]
  lappend lines [mw_row "total" "" $sum]

  lappend lines ""
  lappend lines [mw_header "clock trees (gates included)"]
  foreach {prefix rows} [list "lane " $lane_tree_rows "top " $tree_rows] {
    foreach row $rows {
      lassign $row clock count gate_count power
      lappend lines [mw_row "$prefix$clock ($gate_count clock gates)" $count $power]
    }
  }

  lappend lines ""
  # The last column is the part of the total that the registers' clock pins take.
  lappend lines [format "%-42s %6s %6s %10s %10s %10s %10s %10s" "lane by unit" cells flops internal switching leakage "total (mW)" "clock pins"]
  foreach unit [concat $lane_units other] {
    lassign [dict get $lane_units_power $unit] count flops power clock_power
    lassign [scale $power 1e3] internal switching leakage
    set label [expr {$unit eq "other" ? "other (synchronizers, lockups, shared)" : $unit}]
    lappend lines [format "%-42s %6d %6d %10.3f %10.3f %10.3f %10.3f %10.3f" $label $count $flops \
      $internal $switching $leakage [expr {$internal + $switching + $leakage}] [expr {1e3 * [power_total $clock_power]}]]
  }
  lassign [scale $lane_tree_power 1e3] internal switching leakage
  lappend lines [format "%-42s %6d %6s %10.3f %10.3f %10.3f %10.3f" "clock tree" $lane_tree_count "" \
    $internal $switching $leakage [expr {$internal + $switching + $leakage}]]

  lappend lines ""
  lappend lines [mw_header "lane by kind"]
  lappend lines [mw_row "register clock pins" {*}[dict get $lane_kinds clock_pins]]
  lappend lines [mw_row "registers, the rest" {*}[dict get $lane_kinds registers]]
  lappend lines [mw_row "clock tree" {*}[dict get $lane_kinds tree]]
  lappend lines [mw_row "  of which clock gates" {*}[dict get $lane_kinds gates]]
  lappend lines [mw_row "combinational logic" {*}[dict get $lane_kinds logic]]

  lappend lines ""
  lappend lines [mw_header "top's own logic by kind"]
  lappend lines [mw_row "register clock pins" [llength $registers] $clock_pins]
  lappend lines [mw_row "registers, the rest" [llength $registers] [subtract $register_power $clock_pins]]
  lappend lines [mw_row "clock tree" [llength $tree] $tree_power]
  lappend lines [mw_row "  of which clock gates" [llength $gates] $gate_power]
  lappend lines [mw_row "combinational logic" [expr {$top_cells - [llength $registers]}] [subtract $top_logic $register_power]]

  lappend lines ""
  lappend lines [mw_header SRAM]
  foreach row [lsort -index 0 $sram_rows] {
    lappend lines [mw_row [lindex $row 0] 1 [lrange $row 1 3]]
  }
  lappend lines ""
  lappend lines "lane activity"
  foreach line $lane_basis {
    lappend lines "  $line"
  }
  lappend lines "top activity"
  foreach line $basis {
    lappend lines "  $line"
  }
  lappend lines "  register clock pins: the registers' power again with every data, scan and output pin at zero activity"
  set channel [open $power_dir/breakdown.txt w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
} message]} {
  fail "power of $level: $message"
}
