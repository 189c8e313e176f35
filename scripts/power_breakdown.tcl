# Workload power of one level at TT, split into its parts

source [file join [file dirname [info script]] postlayout.tcl]

set level $::env(LEVEL)
set build_dir [file join $root $::env(BUILD_DIR)]
set activity_dir [file join $root $::env(ACTIVITY_DIR)]
set power_dir $::env(POWER_DIR)
set sram_cell fakeram7_256x32

# The sign-off activity step writes one line a pin or port,
#   set "::so::activity(NAME)" {RATE DUTY}
# with the hierarchy joined by dots and RATE in toggles per second.
proc read_activity {file} {
  set activity [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
      dict set activity [subst -nocommands -novariables $name] [list $rate $duty]
    }
  }
  close $channel
  if {[dict size $activity] == 0} {
    error "no pin activity in $file"
  }
  return $activity
}

proc activity_name {object} {
  return [string map {\\ {} / .} [get_full_name $object]]
}

# Every input port and cell pin that the run recorded gets its rate and duty.
# Returns the pins set and the connected pins that the run did not record.
proc annotate {activity} {
  # rates per second, densities per ns
  set_cmd_units -time ns
  set found 0
  set missing 0
  foreach port [all_inputs -no_clocks] {
    set name [activity_name $port]
    if {[dict exists $activity $name]} {
      lassign [dict get $activity $name] rate duty
      set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
    }
  }
  foreach pin [get_pins *] {
    set name [activity_name $pin]
    if {[dict exists $activity $name]} {
      lassign [dict get $activity $name] rate duty
      set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
      incr found
    } elseif {[llength [get_nets -quiet -of_objects $pin]] > 0} {
      incr missing
    }
  }
  return [list $found $missing]
}

# Bench run, clocks and their cycle counts from the log of the activity run
proc activity_basis {log} {
  set test unknown
  set clocks {}
  set channel [open $log]
  while {[gets $channel line] >= 0} {
    if {[regexp {^test (.+)$} $line -> words]} {
      set test $words
    } elseif {[regexp {^SIGNOFF clock (\S+) (\S+) (\d+)$} $line -> clock period cycles]} {
      if {$cycles > 0} {
        dict set clocks $clock [list $period $cycles]
      }
    }
  }
  close $channel
  return [list $test $clocks]
}

# Cells from the clock sources to the register clock pins and the macros:
# tree buffers and inverters, clock muxes and the SRAM clock drivers
proc clock_tree_cells {sources macros} {
  set cells [dict create]
  # A port's net carries the port's name, and some timers find no net of a port.
  set nets [lmap port $sources {get_nets [get_full_name $port]}]
  while {[llength $nets] > 0} {
    set next {}
    foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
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

# Internal, switching and leakage in watts of each cell, from the timer's table
proc instance_rows {cells file} {
  set rows {}
  if {[llength $cells] == 0} {
    return $rows
  }
  report_power -instances $cells -digits 6 > $file
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 5 && [string is double -strict [lindex $fields 0]]} {
      lassign $fields internal switching leakage total name
      lappend rows [list $name $internal $switching $leakage]
    }
  }
  close $channel
  if {[llength $rows] != [llength $cells]} {
    error "[llength $rows] rows for [llength $cells] cells in $file"
  }
  return $rows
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

proc mw_row {label count power} {
  lassign [scale $power 1e3] internal switching leakage
  return [format "%-36s %6s %10.3f %10.3f %10.3f %10.3f" $label $count \
    $internal $switching $leakage [expr {$internal + $switching + $leakage}]]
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

  set sources {}
  foreach clock [all_clocks] {
    lappend sources {*}[get_property $clock sources]
  }
  set tree [clock_tree_cells $sources [list $sram_cell $lane_design]]
  set clock_gates [llength [get_cells -quiet * -filter "is_clock_gate == 1"]]
  set tree_types [dict create]
  foreach cell $tree {
    dict incr tree_types [get_property $cell ref_name]
  }

  # activity
  set activity_file $activity_dir/$level/activity/activity.tcl
  set basis {}
  if {[file isfile $activity_file]} {
    lassign [activity_basis [existing [file dirname $activity_file]/run.log]] test clocks
    set window 0.0
    dict for {port timing} $clocks {
      lassign $timing period cycles
      set window [expr {max($window, $period * $cycles)}]
    }

    # Clock pins keep the rate of their clock whatever is set on them, and the
    # bench stops the link clocks while it configures the block. Each clock is
    # therefore made again with the mean period that it had over the run.
    foreach clock [all_clocks] {
      set port [get_full_name [lindex [get_property $clock sources] 0]]
      if {![dict exists $clocks $port]} {
        error "clock [get_full_name $clock] did not run in the workload"
      }
      set cycles [lindex [dict get $clocks $port] 1]
      create_clock -name [get_full_name $clock] -period [expr {$window * 1e3 / $cycles}] \
        [get_property $clock sources]
    }
    set_propagated_clock [all_clocks]

    lassign [annotate [read_activity $activity_file]] found missing
    lappend basis "activity $activity_file"
    lappend basis "bench run: test $test"
    dict for {port timing} $clocks {
      lassign $timing period cycles
      set running [expr {$period * $cycles}]
      lappend basis [format "clock %s: %d cycles of %.4f ns, running %.2f us of the %.2f us run (%.0f%%)" \
        $port $cycles $period [expr {$running / 1e3}] [expr {$window / 1e3}] [expr {100.0 * $running / $window}]]
    }
    lappend basis "pins annotated: $found, connected pins without a recorded rate: $missing"
  } else {
    set_power_activity -input -activity 0.1 -duty 0.5
    lappend basis "no workload activity at $activity_file"
    lappend basis "default activity: 0.1 toggles per core period at every input, propagated; clocks at their SDC rate"
  }
  lappend basis "clock gates in the netlist: $clock_gates"
  lappend basis "clock tree cells: [join [lmap {type count} [lsort -stride 2 -index 1 -integer -decreasing $tree_types] {list $count $type}] {, }]"

  set groups [group_power $power_dir/$level.groups.rpt]
  set tree_power [add_rows [instance_rows $tree $power_dir/$level.clock_tree.rpt]]
  set total [dict get $groups Total]

  if {$level eq $lane_design} {
    set channel [open $power_dir/$level.parts w]
    puts $channel [list lane 1 $total]
    puts $channel [list lane_clock_tree [llength $tree] $tree_power]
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
    if {$master ni [list $sram_cell $lane_design] && [llength [get_lib_cells -quiet */$master]] > 0} {
      incr top_cells $count
    }
  }

  set lane_parts [dict create]
  set lane_basis {}
  set channel [open [existing $power_dir/$lane_design.parts]]
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "basis"} {
      lappend lane_basis [lindex $line 1]
    } else {
      dict set lane_parts [lindex $line 0] [lrange $line 1 2]
    }
  }
  close $channel
  lassign [dict get $lane_parts lane] - lane_power
  lassign [dict get $lane_parts lane_clock_tree] lane_tree_count lane_tree_power
  set copies [llength $lanes]
  set lanes_power [scale $lane_power $copies]
  set sum [lmap a $lanes_power b $sram_power c $top_logic d $tree_power e $lane_view_power \
    {expr {$a + $b + $c + $d + $e}}]

  set lines {}
  lappend lines "Power at TT (0.7 V, 25 C) of build $build_dir, on the activity listed below"
  lappend lines ""
  lappend lines [format "%-36s %6s %10s %10s %10s %10s" part count internal switching leakage "total (mW)"]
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
  lappend lines [format "%-36s %6s %10s %10s %10s %10s" SRAM "" internal switching leakage "total (mW)"]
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
  set channel [open $power_dir/breakdown.txt w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
} message]} {
  fail "power of $level: $message"
}
