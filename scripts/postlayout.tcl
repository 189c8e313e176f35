# Shared set-up of the post-layout checks: stage files, libraries, parasitics

set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lane_design tpg_lane
set top_design coupar_tpg

# stage: "final" (default) or "place", the placed and stitched database
set stage final
if {[info exists ::env(LAYOUT_STAGE)] && $::env(LAYOUT_STAGE) ne ""} {
  set stage $::env(LAYOUT_STAGE)
}
if {$stage ni {final place}} {
  error "unknown layout stage '$stage', expected final or place"
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc existing {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing or empty: $path"
  }
  return $path
}

# Layout files of one level at the chosen stage
proc stage_file {block kind} {
  global root stage lane_design
  set build $root/build/$block
  if {$stage eq "final"} {
    set files [dict create \
      def $build/final/$block.def \
      netlist $build/final/$block.v \
      lane_lef $root/build/$lane_design/final/$lane_design.lef \
      lane_lib_slow $root/build/$lane_design/final/${lane_design}_slow.lib \
      lane_lib_fast $root/build/$lane_design/final/${lane_design}_fast.lib]
  } else {
    set files [dict create \
      def $build/3_place.def \
      netlist $build/3_place.v \
      lane_lef $root/build/$lane_design/views/$lane_design.lef \
      lane_lib_slow $root/build/$lane_design/views/${lane_design}_ss.lib \
      lane_lib_fast $root/build/$lane_design/views/${lane_design}_ff.lib]
  }
  return [existing [dict get $files $kind]]
}

proc spef_file {block corner} {
  global root stage
  return $root/build/$block/spef/$block.$stage.$corner.spef
}

# Standard cells of every flavour and the template SRAM at one corner
proc read_cell_libraries {corner} {
  global lib_dir
  set tag [dict get {slow SS fast FF typical TT} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach file [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA}_${vt}_${tag}_nldm_2*.lib.gz] {
      read_liberty $file
    }
    read_liberty [existing $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz]
    read_liberty [existing $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
  }
  read_liberty [existing $lib_dir/fakeram7_256x32.lib]
}

proc read_platform_lefs {} {
  global platform
  read_lef [existing $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    read_lef [existing $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  read_lef [existing $platform/lef/fakeram7_256x32.lef]
}

# Every level's netlist, the top linked with the lane netlist in each lane
# copy, and every copy's parasitics under its own path
proc read_flat_design {corner} {
  global lane_design top_design
  read_cell_libraries $corner
  read_verilog [stage_file $lane_design netlist]
  read_verilog [stage_file $top_design netlist]
  link_design $top_design
  read_spef [existing [spef_file $top_design $corner]]
  for {set index 0} {$index < 8} {incr index} {
    read_spef -path u_lane$index [existing [spef_file $lane_design $corner]]
  }
}

# One level alone, with its own parasitics
proc read_level {block corner} {
  read_cell_libraries $corner
  read_verilog [stage_file $block netlist]
  link_design $block
  read_spef [existing [spef_file $block $corner]]
}

# Mode constraints. The placed stage has no clock tree, so its clocks stay
# ideal there.
# In the shift mode test_mode is freed again after the SDC, as the layout
# flow does, since the timer passes no clock edge through a clock gate whose
# test enable is held at 1.
proc read_mode {block mode} {
  global root stage
  set ::clock_tree_built [expr {$stage eq "final"}]
  read_sdc [existing $root/constraints/$block.$mode.sdc]
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports test_mode]
  }
}

# The lane's own timing exceptions for every lane copy of a flat session.
# The top's constraints time the lane as a macro and so hold none of them.
# Statements that name lane ports or clocks are left out, because the top's
# constraints cover those paths from the top's own ports.
proc promote_lane_exceptions {mode} {
  global root lane_design
  set channel [open [existing $root/constraints/$lane_design.$mode.sdc]]
  set text [read $channel]
  close $channel

  set statements {}
  set statement ""
  foreach line [split $text \n] {
    append statement $line \n
    if {![info complete $statement]} {
      continue
    }
    set command [lindex [regexp -inline {^\s*(\S+)} $statement] 1]
    set constraints [lsort -unique [regexp -all -inline {\mset_[a-z_]+} $statement]]
    set exception [expr {[llength $constraints] > 0}]
    foreach word $constraints {
      if {$word ni {set_max_delay set_min_delay set_false_path set_disable_timing set_multicycle_path}} {
        set exception 0
      }
    }
    set query [expr {$command eq "set" && [regexp {get_(pins|cells)} $statement]}]
    set port_or_clock [regexp {get_(ports|clocks)|all_(inputs|outputs|clocks)} $statement]
    if {($exception || $query) && !$port_or_clock} {
      lappend statements [string trim $statement]
    }
    set statement ""
  }

  set exceptions 0
  for {set index 0} {$index < 8} {incr index} {
    foreach statement $statements {
      uplevel #0 [regsub -all {get_(pins|cells)( -quiet)? } $statement "get_\\1\\2 u_lane$index/"]
      if {![string match set\ * $statement]} {
        incr exceptions
      }
    }
  }
  return $exceptions
}

proc ps {value} {
  return [format %.1f $value]
}
