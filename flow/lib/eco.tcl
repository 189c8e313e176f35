# Stage 5, ECO: repair on extracted parasitics what routing left
# One session for each mode, shift first. A session that finds nothing
# to repair writes the database unchanged and reports zero changes.

source [file join [file dirname [info script]] setup.tcl]

source $flow_dir/lib/spares.tcl

set mode $::env(ECO_MODE)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set sdc [expr {$mode eq "shift" ? $::env(SHIFT_SDC) : $::env(SDC)}]

set ::clock_tree_built 1
load_stage $input {ss ff} $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $out_dir/eco

# margins
# The functional session repairs setup, slew, load and fanout too; the shift
# session repairs hold only, as in stage 4.
set eco_setup_margin $setup_margin
set eco_hold_margin [expr {$mode eq "shift" ? $shift_hold_margin : $hold_margin}]
if {[file exists $flow_dir/$block/eco.tcl]} {
  source $flow_dir/$block/eco.tcl
}
if {$mode eq "shift"} {
  shift_port_margins $eco_hold_margin
} else {
  func_input_margins $eco_hold_margin
}

# Extracted parasitics at both corners, then slack and electrical misses.
# Returns the number of things to repair.
proc eco_report {tag} {
  global out_dir platform design mode eco_setup_margin eco_hold_margin
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out_dir/eco/${mode}_$tag.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $out_dir/eco/${mode}_$tag.spef
  }

  set file [open $out_dir/reports/5_eco_${mode}_$tag.rpt w]
  set misses 0
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set line [format "%-6s %-7s %-10s" $mode $tag $name]
    if {$mode eq "func"} {
      lassign [clock_slack $name max ss] worst total failing
      if {$worst ne ""} {
        append line [format "  setup %7.1f ps  TNS %8.1f ps" $worst $total]
        if {$worst < $eco_setup_margin} {
          incr misses
        }
      }
    }
    foreach corner {ss ff} {
      lassign [clock_slack $name min $corner] worst total failing
      if {$worst ne ""} {
        append line [format "  hold (%s) %6.1f ps" $corner $worst]
        if {$worst < $eco_hold_margin} {
          incr misses
        }
      }
    }
    puts "eco: $line"
    puts $file $line
  }
  if {$mode eq "func"} {
    with_scan_enable_free {
      set electrical [list slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]]
    }
    foreach {limit count} $electrical {
      incr misses $count
    }
    set line "$mode $tag electrical misses: [join [lmap {limit count} $electrical {format "%s %d" $limit $count}] {, }]"
    puts "eco: $line"
    puts $file $line
  }
  close $file
  return $misses
}

# Master and location of every instance
proc eco_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

set misses [eco_report before]
puts "eco: $mode, $misses clocks or limits short of their margins"

set changed {}
if {$misses > 0} {
  set cells_before [eco_snapshot]

  # repair on global-route estimates, with the routed nets' guides kept
  global_route -start_incremental
  estimate_parasitics -global_routing
  if {$mode eq "func"} {
    set kept [keep_hold_buffers]
    with_scan_enable_free {
      repair_design
    }
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_last_gasp
    release_hold_buffers $kept
  }
  set shared {}
  if {$mode eq "shift"} {
    set shared [isolate_scan_inputs $eco_hold_margin]
    estimate_parasitics -global_routing
  }
  hook_repair_hold $eco_hold_margin
  release_scan_inputs $shared
  if {[info procs eco_edits] ne ""} {
    eco_edits
  }

  # Only new and resized cells move: every other cell is locked while the
  # legalizer runs.
  set cells_after [eco_snapshot]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [dict get $cells_after $name]} {
      lappend changed $name
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  lappend changed {*}[add_reach_groups]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved [lmap name $changed {expr {[dict exists $cells_before $name] ? $name : [continue]}}]
  set removed 0
  foreach name [dict keys $cells_before] {
    if {![dict exists $cells_after $name]} {
      incr removed
    }
  }

  # Nets on a changed cell lose their wires and are routed again.
  set nets {}
  foreach name $changed {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -congestion_report_file $out_dir/reports/5_eco_${mode}_congestion.rpt
  global_connect
  check_placement -verbose
  puts "eco: $mode, [expr {[llength $changed] - [llength $moved]}] cells added, [llength $moved] resized or moved, $removed removed, [dict size $nets] routed nets reopened"

  detailed_route -output_drc $out_dir/reports/5_eco_${mode}_drc.rpt -verbose 1
  set violations [hook_route_violations]
  if {$violations > 0} {
    error "eco: $violations routing violations after the $mode ECO"
  }
  set misses [eco_report after]
  puts "eco: $mode after, $misses clocks or limits short of their margins"
} else {
  file copy -force $out_dir/reports/5_eco_${mode}_before.rpt $out_dir/reports/5_eco_${mode}_after.rpt
}
puts "eco: $mode, [llength $changed] changes"

write_db $out_dir/$output.odb
