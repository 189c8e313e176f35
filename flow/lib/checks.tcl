# Checks that stop the flow: constraints, supplies and macros

# Read the SDC and stop on any command that matched nothing
proc read_sdc_checked {file} {
  utl::teeStringBegin
  read_sdc $file
  set text [utl::teeStringEnd]
  set misses [regexp -all -line -inline {^.*(not found|does nothing).*$} $text]
  if {[llength $misses] > 0} {
    error "constraints: [llength $misses] commands in $file match nothing"
  }
}

# Every endpoint timed, every register clocked, no loops
proc check_constraints {report} {
  utl::teeStringBegin
  check_setup -verbose
  set text [utl::teeStringEnd]
  set file [open $report w]
  puts $file $text
  close $file
  # Spare flops have their clock pins tied and are left out, each one named.
  set warnings {}
  set spares 0
  set warning ""
  set others 0
  foreach line [concat [split $text "\n"] {{Warning: end}}] {
    if {[string match "Warning: *" $line]} {
      if {$warning ne "" && $others > 0} {
        lappend warnings $warning
      }
      set warning $line
      set others 0
      if {![regexp {^Warning: There are [0-9]+ } $line]} {
        set others 1
      }
    } elseif {[regexp {^\s+(\S+)} $line -> pin]} {
      if {[string match spare_* $pin]} {
        incr spares
      } else {
        incr others
      }
    }
  }
  if {[llength $warnings] > 0} {
    error "constraints: [join $warnings {; }] (see $report)"
  }
  puts "constraints: every endpoint timed and every register clocked, $spares spare flop pins aside"
}

# Every supply pin on its net, and each supply net one connected grid
proc check_supplies {nets} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    error "supplies: $open supply pins are on no net"
  }
  foreach net $nets {
    check_power_grid -net $net
  }
}

# Macros fixed, inside the core, on the manufacturing grid and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults] > 0} {
    error "macros: [join $faults {; }]"
  }
  puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}

# Every signal port that reaches logic does so through exactly one buffer or
# inverter, which nothing else shares. Clock ports are left to the trees, and
# unused inputs reach nothing.
proc check_port_buffers {} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set buffered 0
  set faults {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    set iterms [$net getITerms]
    if {$name in $clock_ports || ([llength $iterms] == 0 && [$bterm getIoType] eq "INPUT")} {
      continue
    }
    set master [expr {[llength $iterms] == 1 ? [[[lindex $iterms 0] getInst] getMaster] : "NULL"}]
    if {[llength [$net getBTerms]] == 1 && $master ne "NULL" &&
        [regexp {^(BUF|INV|HB)} [$master getName]]} {
      incr buffered
    } else {
      lappend faults "$name ([llength $iterms] pins)"
    }
  }
  if {[llength $faults] > 0} {
    error "ports: [llength $faults] without a buffer of their own: [join [lrange $faults 0 9] {, }]"
  }
  puts "ports: $buffered behind a buffer of their own"
}

# Worst slack, total negative slack and failing endpoints of one clock, on
# the late (max) or early (min) side, at one corner or at all loaded ones
proc clock_slack {clock side corner} {
  set options [list -path_delay $side -path_group $clock -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {$corner ne ""} {
    lappend options -scenes $corner
  }
  set worst ""
  set total 0.0
  set failing 0
  foreach path_end [find_timing_paths {*}$options] {
    set slack [get_property $path_end slack]
    if {$worst eq ""} {
      set worst $slack
    }
    if {$slack >= 0} {
      break
    }
    set total [expr {$total + $slack}]
    incr failing
  }
  return [list $worst $total $failing]
}

# Setup slack per clock at the slow corner and, once the fast corner is
# loaded, hold slack there, with the worst paths of each
proc report_clock_slack {stage} {
  global out_dir
  set corners [lmap scene [sta::scenes] {$scene name}]
  set setup_corner [expr {[llength $corners] > 1 ? "ss" : ""}]
  set file [open $out_dir/reports/${stage}_slack.rpt w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [clock_slack $name max $setup_corner] worst total failing
    if {$worst eq ""} {
      set line [format "%-10s no timed paths" $name]
    } else {
      set line [format "%-10s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $name $worst $total $failing]
    }
    foreach corner [expr {"ff" in $corners ? {ss ff} : {}}] {
      lassign [clock_slack $name min $corner] worst total failing
      if {$worst ne ""} {
        append line [format "  hold (%s) %7.1f ps  failing %d" $corner $worst $failing]
      }
    }
    puts "timing: $line"
    puts $file $line
  }
  close $file
  set paths $out_dir/reports/${stage}_paths.rpt
  file delete $paths
  foreach clock [all_clocks] {
    report_checks -path_delay max -path_group [get_name $clock] -group_path_count 3 \
      -fields {slew cap fanout} -format full_clock_expanded >> $paths
    if {"ff" in $corners} {
      report_checks -path_delay min -scenes ff -path_group [get_name $clock] -group_path_count 3 \
        -fields {slew cap fanout} -format full_clock_expanded >> $paths
    }
  }
}

# Insertion and skew of each clock at the register clock pins, at the slow
# corner with the derates in. Macro pins are left out here, as in sign-off,
# and hardened blocks count with the latency inside them.
proc report_clock_trees {stage} {
  global out_dir
  set corners [lmap scene [sta::scenes] {$scene name}]
  set corner [expr {"ss" in $corners ? "ss" : [lindex $corners 0]}]
  set file [open $out_dir/reports/${stage}_clocks.rpt w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    utl::teeStringBegin
    report_clock_latency -clocks $name -scenes $corner -include_internal_latency -digits 1
    report_clock_skew -clocks $name -scenes $corner -include_internal_latency -digits 1
    set text [utl::teeStringEnd]
    puts $file $text
  }
  close $file
}

# Hold slack of every clock at each loaded corner, for a mode that is only
# repaired for hold. Paths to output ports are listed apart, since their
# budgets count from the mean clock arrival and not from a register.
proc report_hold_slack {stage} {
  global out_dir
  set corners [lmap scene [sta::scenes] {$scene name}]
  set file [open $out_dir/reports/${stage}_hold.rpt w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach corner $corners {
      lassign [clock_slack $name min $corner] worst total failing
      if {$worst eq ""} {
        set line [format "%-10s %-3s no timed paths" $name $corner]
      } else {
        set line [format "%-10s %-3s hold WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" \
          $name $corner $worst $total $failing]
      }
      puts "hold: $line"
      puts $file $line
    }
  }
  close $file
  set paths $out_dir/reports/${stage}_hold_paths.rpt
  file delete $paths
  foreach corner $corners {
    report_checks -path_delay min -scenes $corner -group_path_count 3 \
      -fields {slew cap fanout} -format full_clock_expanded >> $paths
    report_checks -path_delay min -scenes $corner -to [all_outputs] -group_path_count 3 \
      -fields {slew cap fanout} -format full_clock_expanded >> $paths
  }
}

# Supplies, macros, clock trees and functional slack of a stage-4 database
proc clock_tree_checks {stage} {
  check_supplies {VDD VSS}
  check_macros
  estimate_parasitics -placement
  report_clock_trees $stage
  report_clock_slack $stage
  report_design_area
}
