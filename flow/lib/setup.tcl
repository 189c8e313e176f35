# Design and platform set-up shared by every stage

set block $::env(BLOCK)
set out_dir $::env(OUT_DIR)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir/reports

set_thread_count $::env(THREADS)

source $flow_dir/lib/procs.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/$block/setup.tcl
source $::env(PNR_HOOKS)

# Corners
# Stages time at SS alone until the clock tree is built. Later stages pass
# "ss ff" so that hold is repaired at the fast corner. The typical corner
# serves the timing views alone.
proc read_libraries {corners} {
  global lib_dir macro_libs
  set corner_tag [dict create ss SS ff FF tt TT]
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set tag [dict get $corner_tag $corner]
    set files {}
    foreach vt {RVT LVT SLVT} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA}_${vt}_${tag}_nldm_2*.lib.gz]
      lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
      lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    if {[dict exists $macro_libs $corner]} {
      lappend files {*}[dict get $macro_libs $corner]
    }
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

proc read_physical {} {
  global platform macro_lefs
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# Shift sessions free test_mode after the SDC. The timer passes no clock edge
# through a clock gate whose test enable is held at 1, which would leave every
# register behind a gate untimed. Only scan_clk is defined in that mode, so the
# clock muxes that test_mode also selects still see no other clock.
proc free_gate_test_enable {sdc} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  if {[regexp -line {^\s*set_case_analysis 1 \[get_ports test_mode\]} $text]} {
    unset_case_analysis [get_ports test_mode]
    puts "constraints: test_mode left free for the clock gates' test enables"
  }
}

# Timing set-up after the design is loaded
# The 5% OCV derate is set ahead of the SDC, so that a derate in the SDC wins.
# A session reads one mode's SDC only. Both modes in one session would stack
# their clocks and case values on the same ports.
proc read_constraints {{sdc ""}} {
  global platform
  if {$sdc eq ""} {
    set sdc $::env(SDC)
  }
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  read_sdc_checked $sdc
  if {![info exists ::keep_case_values] || !$::keep_case_values} {
    free_gate_test_enable $sdc
  }
  source $platform/setRC.tcl
  hook_extraction_rules $platform/rcx_patterns.rules
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*}
}

# Functional sessions keep the SDC's scan_en of 0, as sign-off times them. The
# scan flops' SI hold checks stand with scan_en at 0 too, so both modes repair
# them. The metal-only ECO of release 1.2.1 still frees scan_en.
proc free_scan_enable {} {
  global scan_enable_port
  unset_case_analysis [get_ports $scan_enable_port]
}

# Sign-off holds slew and load on the scan_en tree too, which the SDC's case
# value leaves untimed, so slew and load repair and their counts run with it
# freed.
proc with_scan_enable_free {body} {
  global scan_enable_port
  set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $scan_enable_port]]]
  free_scan_enable
  uplevel 1 $body
  if {$value in {0 1}} {
    set_case_analysis $value [get_ports $scan_enable_port]
  }
}

proc load_stage {stage corners {sdc ""}} {
  global out_dir
  read_libraries $corners
  read_db $out_dir/$stage.odb
  read_constraints $sdc
  hook_repairs_for_limits
  if {[info procs hold_allowances] ne ""} {
    hold_allowances
  }
}

proc save_stage {stage} {
  global out_dir
  write_db $out_dir/$stage.odb
  write_def $out_dir/$stage.def
  write_verilog $out_dir/$stage.v
}
