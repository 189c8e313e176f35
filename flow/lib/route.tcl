# Stage 5: global route, repair on routed estimates, detailed route

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 4_cts {ss ff}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_adjustment_layers $route_adjustment

# global route
# It stops here on any overflow, so that detailed routing starts only on a
# clean global route. The congestion report is kept for the image.
global_route -congestion_report_file $out_dir/reports/5_global_route_congestion.rpt \
  -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_clock_slack 5_1_global_route

# repair on global-route estimates
# Setup repair takes out no buffer and leaves the hold buffers alone: the
# functional session can't see the shift mode that many of them serve. It
# changes no clock tree either, which aiming at the top's 95 ps it did, moving
# a tower register's clock 150 ps past the skew budget.
set kept [keep_hold_buffers]
with_scan_enable_free {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_last_gasp
release_hold_buffers $kept
func_input_margins $hold_margin
hook_repair_hold $hold_margin

# spare groups for what repair put beyond their reach
source $flow_dir/lib/spares.tcl
add_reach_groups
detailed_placement
global_connect
check_placement -verbose
global_route -congestion_iterations 100
estimate_parasitics -global_routing
report_clock_trees 5_1_global_route
report_clock_slack 5_1_global_route
write_db $out_dir/5_1_global_route.odb

# antennas
# The kit's LEF has no antenna rules, so this only confirms that none apply.
set antennas [check_antennas -report_file $out_dir/reports/5_antennas.rpt]
if {$antennas > 0} {
  error "route: $antennas antenna violations after global route"
}

# detailed route
detailed_route -output_drc $out_dir/reports/5_route_drc.rpt -verbose 1
set violations [hook_route_violations]
puts "route: $violations violations after detailed route"
if {$violations > 0} {
  error "route: $violations violations left (see $out_dir/reports/5_route_drc.rpt)"
}

report_design_area
save_stage 5_route
