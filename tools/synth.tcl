# Synthesis of one level: gatesyn tools/synth.tcl BLOCK [OUT_DIR] [PARAMETER=VALUE ..]

set block [lindex $argv 0]
if {$block ni {tpg_lane coupar_tpg}} {
  error "usage: gatesyn tools/synth.tcl tpg_lane|coupar_tpg \[out_dir\] \[NAME=VALUE ..\]"
}
set root [file normalize [file join [file dirname [info script]] ..]]
set out_dir [file join $root build $block synth]
set overrides {}
foreach word [lrange $argv 1 end] {
  if {[string match *=* $word]} {
    lappend overrides $word
  } else {
    set out_dir [file normalize $word]
  }
}
file mkdir $out_dir
set_thread_count 4

# libraries
# RVT comes first, so it sets the units. The SRAM view comes last.
source [file join $root tools libraries.tcl]
read_liberty [asap7_libraries $block]

# cell choice
# DFFHQx4 and DFFLQx4 have no scan twin with the same output, and the platform bars
# the xp sizes. Scan flops are swapped in during layout, and the design has no clock
# gates. Flops stay RVT so that the scan swap keeps one flavour.
set_dont_use {
  *DFFHQx4_ASAP7_75t_* *DFFLQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*
  *DFF*_ASAP7_75t_L *DFF*_ASAP7_75t_SL
}

# sources
# RTL_DIR names a patched copy of the RTL, such as an ECO's
set rtl_dir [file join $root rtl]
if {[info exists ::env(RTL_DIR)]} {
  set rtl_dir [file normalize $::env(RTL_DIR)]
}
set sources [lsort [glob [file join $rtl_dir *.sv]]]
set read_options [list -top $block]
foreach override $overrides {
  lappend read_options -parameter $override
}
if {$block eq "coupar_tpg"} {
  lappend read_options -blackbox tpg_lane
}
read_rtl {*}$read_options $sources

# registers
# Sign-off's register check pairs registers by name, so none may be merged or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
read_sdc -read_dir /opt/signoff [file join $root constraints $block.func.sdc]

# wrappers
# The clock muxes and reset synchronizers keep their own cells, so that the clock tree
# and the reset crossings see the structure that the RTL draws.
set wrappers [get_cells -quiet {u_*reset*sync u_*clock_mux* u_metal_revision}]
puts "kept wrappers: [lmap instance $wrappers {get_full_name $instance}]"
set_dont_touch $wrappers

synthesize -stages [file join $out_dir stages]

# results
report_results > [file join $out_dir results.txt]
report_cell_usage > [file join $out_dir cells.txt]
report_estimate > [file join $out_dir estimate.txt]
report_checks -path_count 20 > [file join $out_dir paths.txt]
write_register_record [file join $out_dir registers.tsv]
write_netlist [file join $out_dir $block.v]

# threshold share
set cells 0
set registers 0
set area 0.0
set share [dict create R 0 L 0 SL 0]
foreach instance [get_cells *] {
  set cell [get_property $instance ref_name]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavour]} {
    continue
  }
  incr cells
  dict incr share $flavour
  set area [expr {$area + [get_property $instance area]}]
  if {[regexp {^(DFF|SDF)} $cell]} {
    incr registers
  }
}
set summary [open [file join $out_dir summary.txt] w]
puts $summary "block $block"
puts $summary "standard cells $cells"
puts $summary "registers $registers"
puts $summary "standard cell area [format %.1f $area] um2"
dict for {flavour count} $share {
  puts $summary [format "%s cells %d (%.1f%%)" $flavour $count [expr {100.0 * $count / max($cells, 1)}]]
}
set estimate [open [file join $out_dir estimate.txt]]
regexp {slack (-?[0-9.]+)} [read $estimate] -> estimated_slack
close $estimate
puts $summary "worst slack, layout estimate $estimated_slack"
puts $summary "worst slack, ideal clocks [format %.1f [worst_slack -max]]"
close $summary

# constraints for layout
file copy -force [file join $root constraints $block.func.sdc] [file join $out_dir $block.sdc]
