# Stage 3: timing-driven global placement, scan stitching and legalization

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/scan.tcl

load_stage 2_floorplan ss
set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement, by timing at the specification's clock
global_placement -timing_driven -density $place_density

# scan chains by location
if {$scan_chains > 0} {
  scan_stitch $scan_chains $scan_domains $scan_out_port $sync_first_stage
}

# buffer trees for scan_en and long scan wires, then legal sites
# scan_en is held by case analysis in the functional mode, so the port's net
# is buffered only with -case_ports.
estimate_parasitics -placement
repair_design -case_ports
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# checks
check_constraints $out_dir/reports/3_place_setup.rpt
check_supplies {VDD VSS}
check_macros

estimate_parasitics -placement
report_clock_slack 3_place
report_design_area
save_stage 3_place
