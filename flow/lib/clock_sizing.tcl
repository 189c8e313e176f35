# Clock buffer sizing after the tree

# Every tree buffer is sized to the smallest cell that keeps the slew at each
# of its loads within the target at SS. Leaves go first, so that each level
# is sized on the input capacitance of the level below it. Later passes
# upsize a buffer whose loads went over the target once its driver shrank,
# and buffers on the way to the latest sinks until the spread of arrivals is
# back within the skew target. Clock gates and muxes are walked through to
# find the sinks, and the buffers behind a gate keep their sizes. Before
# that, each clock gate gets its drive from its load (size_clock_gates, at
# the end of this file).

set clock_buffer_sizes {BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}

# Delay inside a sink beyond its pin, such as a hardened block's own tree.
# A block that has such sinks defines its own.
if {[info procs clock_sink_latency] eq ""} {
  proc clock_sink_latency {pin} {
    return 0.0
  }
}

proc clock_buffer_size {cell} {
  global clock_buffer_sizes
  set master [get_property $cell ref_name]
  if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $master -> size suffix]
      || [lsearch -exact $clock_buffer_sizes $size] < 0} {
    return {}
  }
  return [list $size $suffix]
}

# Sizable buffers of a clock tree, deepest first, and the tree's sinks.
# Buffers behind a clock gate keep the builder's sizes: they switch only on
# the bank's enabled edges, so their size costs little power, and their gate
# was sized for their load (size_clock_gates), so a change in their load
# moves the whole bank.
proc clock_tree_buffers {clock} {
  set depth_of [dict create]
  set gated [dict create]
  set sinks {}
  set depth 0
  set nets [lmap port [get_property $clock sources] {get_nets [get_full_name $port]}]
  while {[llength $nets] > 0} {
    incr depth
    set next {}
    foreach net $nets {
      set behind_gate [dict exists $gated [get_full_name $net]]
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_lib_cells -quiet -of_objects $cell]
        set gate [expr {$master ne "" && [get_property $master is_clock_gate]}]
        set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
        if {([get_property $pin is_register_clock] && !$gate) || [llength $outputs] == 0
            || $master eq "" || [get_property $master is_macro]} {
          lappend sinks $pin
          continue
        }
        set name [get_full_name $cell]
        if {[dict exists $depth_of $name]} {
          continue
        }
        dict set depth_of $name $depth
        foreach output $outputs {
          foreach output_net [get_nets -quiet -of_objects $output] {
            lappend next $output_net
            if {$gate || $behind_gate} {
              dict set gated [get_full_name $output_net] 1
            }
          }
        }
        if {$behind_gate} {
          dict set depth_of $name -1
        }
      }
    }
    set nets $next
  }
  set buffers {}
  foreach name [lsort -command [list apply {{depths a b} {
    expr {[dict get $depths $b] - [dict get $depths $a]}
  }} $depth_of] [dict keys $depth_of]] {
    # Delay buffers placed on purpose keep their size.
    if {[string match *_clock_delay* $name] || [dict get $depth_of $name] < 0} {
      continue
    }
    set cell [get_cells $name]
    if {[clock_buffer_size $cell] ne ""} {
      lappend buffers $cell
    }
  }
  return [list $buffers $sinks]
}

# Worst slew at a buffer's loads as a share of the target for each load:
# register and macro clock pins take the sink target, tree cells the trunk one.
proc clock_load_ratio {cell sink_target trunk_target} {
  set worst 0.0
  set output [get_pins -of_objects $cell -filter "direction == output"]
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set load [get_cells -of_objects $pin]
    set target [expr {[clock_buffer_size $load] eq "" ? $sink_target : $trunk_target}]
    set worst [expr {max($worst, [get_property $pin slew_max] / $target)}]
  }
  return $worst
}

proc clock_arrival_bounds {sinks} {
  set early 1e30
  set late -1e30
  foreach pin $sinks {
    set arrival [expr {[get_property $pin arrival_max_rise] + [clock_sink_latency $pin]}]
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
  }
  return [list $early $late]
}

# Cells that drive the way from a clock source to a pin, nearest first
proc clock_path_cells {pin} {
  set cells {}
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      return $cells
    }
    set cell [get_cells -of_objects $driver]
    lappend cells [get_full_name $cell]
    # A clock gate is followed through its clock pin, not its enable.
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$pin eq ""} {
      set pin [lindex [get_pins -quiet -of_objects $cell -filter "direction == input"] 0]
    }
    if {$pin eq "" || [llength $cells] > 64} {
      return $cells
    }
  }
}

# One size up within the flavour, if there is one
proc upsize_clock_buffer {cell} {
  global clock_buffer_sizes
  lassign [clock_buffer_size $cell] size suffix
  set index [lsearch -exact $clock_buffer_sizes $size]
  if {$index < 0 || $index == [llength $clock_buffer_sizes] - 1} {
    return 0
  }
  replace_cell [get_full_name $cell] [lindex $clock_buffer_sizes [expr {$index + 1}]]_$suffix
  return 1
}

# Upsizing of each buffer whose loads see more than the target, until none do
proc clock_slew_passes {buffers sink_target trunk_target} {
  for {set pass 0} {$pass < 8} {incr pass} {
    set changed 0
    foreach cell $buffers {
      if {[clock_load_ratio $cell $sink_target $trunk_target] > 1.0} {
        incr changed [upsize_clock_buffer $cell]
      }
    }
    if {$changed == 0} {
      return
    }
  }
}

proc size_clock_buffers {sink_target trunk_target skew_target} {
  global clock_buffer_sizes
  estimate_parasitics -placement
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    lassign [clock_tree_buffers $clock] buffers sinks
    if {[llength $buffers] == 0} {
      continue
    }
    lassign [clock_arrival_bounds $sinks] early late
    set skew_limit [expr {max($skew_target, $late - $early)}]
    set before [dict create]
    set original [dict create]
    foreach cell $buffers {
      dict incr before [get_property $cell ref_name]
      dict set original [get_full_name $cell] [get_property $cell ref_name]
    }

    # smallest size that meets the slew target, leaves first
    foreach cell $buffers {
      lassign [clock_buffer_size $cell] size suffix
      foreach candidate $clock_buffer_sizes {
        replace_cell [get_full_name $cell] ${candidate}_$suffix
        if {[clock_load_ratio $cell $sink_target $trunk_target] <= 1.0} {
          break
        }
      }
    }

    clock_slew_passes $buffers $sink_target $trunk_target

    # The earliest sink after the slew passes is the reference. For each sink
    # later than it by more than the limit, the nearest buffer that can grow
    # is upsized, leaving out the branch that it shares with the reference.
    # A shrunk driver higher up is reached in a later pass. Upsizing the
    # shared trunk would ratchet the whole tree back up.
    lassign [clock_arrival_bounds $sinks] reference late
    set reference_pin ""
    foreach pin $sinks {
      if {[get_property $pin arrival_max_rise] + [clock_sink_latency $pin] <= $reference} {
        set reference_pin $pin
        break
      }
    }
    set shared [clock_path_cells $reference_pin]
    for {set pass 0} {$pass < 6 && $late - $reference > $skew_limit} {incr pass} {
      set upsize [dict create]
      foreach pin $sinks {
        set arrival [expr {[get_property $pin arrival_max_rise] + [clock_sink_latency $pin]}]
        if {$arrival <= $reference + $skew_limit} {
          continue
        }
        foreach path_cell [clock_path_cells $pin] {
          if {$path_cell in $shared} {
            break
          }
          set cell [get_cells $path_cell]
          lassign [clock_buffer_size $cell] size
          if {$size ne "" && $size ne [lindex $clock_buffer_sizes end] && ![string match *_clock_delay* $path_cell]} {
            dict set upsize $path_cell 1
            break
          }
        }
      }
      set changed 0
      foreach path_cell [dict keys $upsize] {
        incr changed [upsize_clock_buffer [get_cells $path_cell]]
      }
      if {$changed == 0} {
        break
      }
      clock_slew_passes $buffers $sink_target $trunk_target
      lassign [clock_arrival_bounds $sinks] early late
    }

    # A tree whose arrivals could not be brought back within the limit keeps
    # the builder's sizes.
    estimate_parasitics -placement
    lassign [clock_arrival_bounds $sinks] early late
    if {$late - $early > $skew_limit + 1.0} {
      puts [format "clock sizing: %s arrivals spread %.1f ps after sizing, over %.1f: builder's sizes kept" \
        $name [expr {$late - $early}] $skew_limit]
      dict for {cell master} $original {
        replace_cell $cell $master
      }
      estimate_parasitics -placement
    }
    set after [dict create]
    set short 0
    foreach cell $buffers {
      dict incr after [get_property $cell ref_name]
      if {[clock_load_ratio $cell $sink_target $trunk_target] > 1.0} {
        incr short
      }
    }
    lassign [clock_arrival_bounds $sinks] early late
    puts [format "clock sizing: %s %d buffers for %.0f ps at sinks and %.0f ps in the trunk, %d short of it at the largest size, arrivals %.1f to %.1f ps (spread limit %.1f)" \
      $name [llength $buffers] $sink_target $trunk_target $short $early $late $skew_limit]
    puts "clock sizing: $name before: [cell_counts $before]"
    puts "clock sizing: $name after:  [cell_counts $after]"
  }
}

proc cell_counts {counts} {
  return [join [lmap {type count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {format "%d %s" $count $type}] ", "]
}

# Clock gate drive, chosen from each gate's load after the tree
#
# Synthesis puts an ICGx1 in every tpg_clock_gate, and the tree builder gives
# each gated net a BUFx16f root that the ICGx1 drives: two cell delays (about
# 40 and 35 ps at SS) before the bank's leaf buffers or registers, which made
# the gated branches the deepest of each lane tree and the rest of the tree was
# balanced to them. Here each gate instead drives its bank's leaf buffers, or
# its registers, itself, and gets the smallest master whose edge there meets
# the sizing targets (register pins: the sink target; leaf buffers: the trunk
# target). The masters go from ICGx1 to ICGx5, which have the ICGx1's 2 fF
# clock pin, and then the DC gates, whose stronger output stage costs a 5.6 fF
# clock pin and 2.6 um of row. A bank that even the strongest gate can't drive
# within its target keeps the builder's root, and its gate is sized for the
# root's input in the same way. The tree is then built again above the gates,
# so that the rest of it is balanced against the shorter gated branches.
# The netlist keeps ICGx1: a master of the same function and pins is a layout
# choice, like a buffer's size.

set clock_gate_masters {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx4DC ICGx5p33DC ICGx6p67DC ICGx8DC}

proc clock_gate_insts {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_clock_gate $inst]} {
      lappend gates $inst
    }
  }
  return $gates
}

# The builder's root behind a gate: the one buffer on the gated net
proc clock_gate_root {gate} {
  set net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set load [lindex $loads 0]
  if {![string match BUF* [[$load getMaster] getName]]} {
    return ""
  }
  return $load
}

# Worst slew at a gate's loads as a share of each load's target: tree
# buffers take the trunk target, register clock pins the sink target.
proc clock_gate_load_ratio {name sink_target trunk_target} {
  set worst 0.0
  set net [get_nets -of_objects [get_pins $name/GCLK]]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set target [expr {[string match BUF* $master] ? $trunk_target : $sink_target}]
    set worst [expr {max($worst, [get_property $pin slew_max] / $target)}]
  }
  return $worst
}

# Smallest master that meets the targets, or "" (the gate is left at the
# strongest) if none does
proc size_clock_gate {name sink_target trunk_target} {
  global clock_gate_masters
  set suffix [lindex [regexp -inline {_ASAP7_75t_[A-Z]+$} [get_property [get_cells $name] ref_name]] 0]
  foreach master $clock_gate_masters {
    replace_cell $name $master$suffix
    if {[clock_gate_load_ratio $name $sink_target $trunk_target] <= 1.0} {
      return $master
    }
  }
  return ""
}

# A block that sets clock_gate_roots to "keep" keeps every builder's root and
# only sizes its gates for them.
proc size_clock_gates {sink_target trunk_target} {
  set gates [clock_gate_insts]
  if {[llength $gates] == 0} {
    return 0
  }
  set keep_roots [expr {[info exists ::clock_gate_roots] && $::clock_gate_roots eq "keep"}]

  # First without any root: which gates can drive their banks themselves
  set roots [dict create]
  foreach gate $gates {
    set root [clock_gate_root $gate]
    if {$root ne ""} {
      dict set roots [$gate getName] [$root getName]
    }
  }
  set direct {}
  if {!$keep_roots && [dict size $roots] > 0} {
    hook_begin_trial
    remove_buffers [get_cells [dict values $roots]]
    estimate_parasitics -placement
    dict for {name root} $roots {
      if {[size_clock_gate $name $sink_target $trunk_target] ne ""} {
        lappend direct $name
      }
    }
    hook_undo_trial
  }

  # Then for real: the roots of those gates go, the others stay
  set removed [lmap name $direct {dict get $roots $name}]
  if {[llength $removed] > 0} {
    remove_buffers [get_cells $removed]
  }
  estimate_parasitics -placement
  set counts [dict create]
  set short 0
  foreach gate $gates {
    set name [$gate getName]
    set master [size_clock_gate $name $sink_target $trunk_target]
    if {$master eq ""} {
      incr short
      set master [lindex $::clock_gate_masters end]
    }
    set kind [expr {$name in $direct ? "bank" : [dict exists $roots $name] ? "root" : "net"}]
    dict incr counts "$master $kind"
  }
  puts [format "clock gates: %d gates, %d drive their banks without the builder's root, %d short of the targets at the strongest gate" \
    [llength $gates] [llength $direct] $short]
  foreach key [lsort [dict keys $counts]] {
    lassign $key master kind
    puts [format "clock gates: %3d %-12s driving %s" [dict get $counts $key] $master \
      [dict get {bank "its bank" root "the builder's root" net "its net as built"} $kind]]
  }
  return [llength $direct]
}

# Cells and nets from each gate down to its registers
proc clock_gate_subtrees {} {
  set cells {}
  set nets {}
  foreach gate [clock_gate_insts] {
    lappend cells [$gate getName]
    set stack [list [[$gate findITerm GCLK] getNet]]
    while {[llength $stack] > 0} {
      set stack [lassign $stack net]
      lappend nets [$net getName]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        lappend cells [$inst getName]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend stack [$output getNet]
          }
        }
      }
    }
  }
  return [list $cells $nets]
}

# The tree above the gates built again on the clock sources, with the gates
# and their subtrees held as they are, so that the free registers and the
# other branches are balanced against the gated branches as they now stand.
proc rebuild_above_clock_gates {options} {
  set sources {}
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      lappend sources [get_full_name [get_nets -of_objects $port]]
    }
  }
  lassign [clock_gate_subtrees] cells nets
  set_dont_touch [get_cells $cells]
  set_dont_touch [get_nets $nets]
  clock_tree_synthesis {*}$options -clk_nets [lsort -unique $sources]
  unset_dont_touch [get_cells $cells]
  unset_dont_touch [get_nets $nets]
  puts "clock gates: tree built again above the gates on [join [lsort -unique $sources] {, }], [llength $cells] gate and subtree cells held"
}
