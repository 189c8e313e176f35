# Metal-only ECO, second session: the spliced layout, checks and the
# hand-off database

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_libraries {ss ff}
read_physical
read_def $out_dir/eco_spliced.def
read_constraints
free_scan_enable
set_routing_layers -signal $signal_layers -clock $clock_layers

# checks
check_placement -verbose
check_supplies {VDD VSS}
check_macros
set violations [hook_route_violations]
set wiring_faults [hook_check_wiring]
puts "final: $violations routing violations, $wiring_faults wiring faults"
if {$violations > 0 || $wiring_faults > 0} {
  error "final: $violations routing violations, $wiring_faults wiring faults"
}

file mkdir $out_dir/final
save_stage 6_final
write_db $out_dir/final/$design.odb
write_def $out_dir/final/$design.def
write_verilog $out_dir/final/$design.v

# parasitics and final timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final/$design.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/final/$design.spef
}
report_clock_trees 6_final
report_clock_slack 6_final
report_design_area
