# The top's netlist under one mode's constraints, in a plain timer
# REFERENCE=1 reads the authored constraints with the sign-off helpers instead,
# at both corners in one session as the flow does, and writes them out resolved
# for a comparison.

set handoff $::env(HANDOFF_DIR)
set mode $::env(MODE)
# file name of the constraints: the mode, or the mode and the speed grade
set name [expr {[info exists ::env(SDC_NAME)] ? $::env(SDC_NAME) : $mode}]
set corners $::env(CORNERS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set reference [expr {[info exists ::env(REFERENCE)] && $::env(REFERENCE)}]

proc read_corner_liberty {file corner} {
  global corners
  if {[llength $corners] > 1} {
    read_liberty -corner $corner $file
  } else {
    read_liberty $file
  }
}

if {[catch {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set tag [dict get {slow SS fast FF} $corner]
    foreach vt {RVT LVT SLVT} {
      foreach file [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA}_${vt}_${tag}_nldm_2*.lib.gz] {
        read_corner_liberty $file $corner
      }
      read_corner_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz $corner
      read_corner_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib $corner
    }
    read_corner_liberty $lib_dir/fakeram7_256x32.lib $corner
    read_corner_liberty $handoff/tpg_lane_$corner.lib $corner
  }
  read_verilog $handoff/coupar_tpg.v
  link_design coupar_tpg
  foreach corner $corners {
    if {[llength $corners] > 1} {
      read_spef -corner $corner $handoff/coupar_tpg_$corner.spef
    } else {
      read_spef $handoff/coupar_tpg_$corner.spef
    }
  }

  if {$reference} {
    set sdc $::env(AUTHORED_SDC)
    set ::clock_tree_built 1
  } else {
    set sdc $handoff/coupar_tpg.$name.sdc
  }
  with_output_to_variable messages [list read_sdc $sdc]
} message]} {
  puts "FAIL: $message"
  exit 1
}

# The timer's capture of output also swallows errors, so the clocks are counted.
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {[llength $clocks] == 0} {
  puts "FAIL: no clocks after reading $sdc"
  exit 1
}
set message_lines [llength [split [string trim $messages] \n]]
puts "sdc: $mode $corners [file tail $sdc], $message_lines lines of messages, clocks $clocks"
if {$message_lines > 0} {
  puts $messages
}

# Each reference pin must be a register's clock pin on the clock that it
# stands for.
if {!$reference} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set pairs [dict create]
  foreach {- clock pin} [regexp -all -inline \
      {\-clock \[get_clocks \{([^\}]+)\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set pairs $clock $pin 1
  }
  set checked 0
  dict for {clock pins} $pairs {
    set sinks [lmap sink [all_registers -clock [get_clocks $clock] -clock_pins] {get_full_name $sink}]
    foreach pin [dict keys $pins] {
      if {$pin ni $sinks} {
        puts "FAIL: reference pin $pin is no register clock pin of $clock"
        exit 1
      }
      incr checked
    }
  }
  puts "reference pins: $checked, each a register clock pin of its clock"
} else {
  write_sdc -no_timestamp $::env(RESOLVED_SDC)
}

# The timer passes no clock edge through a clock gate whose test enable is
# held at 1, so both readings free test_mode in the shift mode before they
# are timed, as the flow does (the integration notes say so).
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}

with_output_to_variable setup_check [list check_setup -verbose]
foreach line [split [string trim $setup_check] \n] {
  puts "check_setup: $line"
}

# worst slack of each path group
foreach corner $corners {
  foreach {side check} {max setup min hold} {
    set command [list report_checks -path_delay $side -format end -group_path_count 1 -digits 2]
    if {[llength $corners] > 1} {
      lappend command -corner $corner
    }
    with_output_to_variable report $command
    set group ""
    foreach line [split $report \n] {
      if {[regexp {^(max|min)_delay/(setup|hold) group (.+)$} $line - - - group]} {
        continue
      }
      if {[regexp {\((MET|VIOLATED)\)\s*$} $line]} {
        set slack [lindex [regexp -all -inline {\S+} $line] end-1]
        if {$group eq "" || ![string is double -strict $slack]} {
          puts "FAIL: unparsed line: $line"
          exit 1
        }
        puts [format "group %-5s %-5s %-12s %10.2f" $corner $check $group $slack]
        set group ""
      }
    }
  }
}
