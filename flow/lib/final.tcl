# Stage 6: fill, final checks and the hand-off database

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 5_eco {ss ff}
set_routing_layers -signal $signal_layers -clock $clock_layers

# fill
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires above them.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

# checks
check_placement -verbose
check_supplies {VDD VSS}
check_macros
set violations [hook_route_violations]
if {$violations > 0} {
  error "final: $violations routing violations"
}
puts "final: $violations routing violations"
set wiring_faults [hook_check_wiring]
if {$wiring_faults > 0} {
  error "final: $wiring_faults wiring faults"
}
check_port_buffers

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
file mkdir $out_dir/final
save_stage 6_final
write_db $out_dir/final/$design.odb
write_def $out_dir/final/$design.def
write_verilog $out_dir/final/$design.v

# parasitics and final timing, each corner from the same extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final/$design.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/final/$design.spef
}
report_clock_trees 6_final
report_clock_slack 6_final
report_design_area
