# Lane partition settings

set design tpg_lane
set macro_lefs {}
set macro_libs {}

# floorplan
set utilization 0.58
# Release 1.2's outline. Synthesis at 907 ps adds 5 um2, which would round the
# height up to 126.9 um, where an M6 strap pair falls on the north edge and
# the top's router breaks spacing rules over it.
set lane_outline {36.720 126.360}
set pin_layer M5
set tap_distance 25
set place_density 0.65

# routing: M1 carries the cell pins and rails, so signals start on M2
set signal_layers M2-M6
set clock_layers M4-M6
set top_layer M6

# scan
# Each chain shifts its link registers first, then core registers after a
# lockup latch.
set scan_chains 2
set scan_domains {rx_clk {0 1} core_clk {0 1}}
set scan_out_port {scan_out[%d]}
set scan_enable_port scan_en
set sync_first_stage {*_sync?stage1*}

proc scan_source {chain} {
  return [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
}

# spare cells
# 2% of the logic's area, and every cell within 12 um of a group at placement,
# which leaves room for legalization and repair below the 15 um rule
set spare_share 0.02
set spare_reach 12.0

# clock trees: flow/tpg_lane/clock_tree.tcl

# timing repair
# The lane is built at the fast grade's 907 ps. Repair aims 25 ps above zero
# there, because flat timing reads a lane's worst paths about 7 ps below the
# lane alone, and sign-off a little below the flow.
set setup_margin 25

# Hold margins (specification, Hold margins). Sign-off reads the lane 0.9 ps
# below the flow's extraction and flat timing within 0.3 ps of the lane alone,
# so the ECO aims at 7 ps for the 5 ps bar. At 9 ps the placement and
# global-route sessions leave the ECO nothing to repair. Scan inputs are
# repaired in the shift sessions, to the same margin.
set hold_margin 9
set shift_hold_margin 9
set shift_output_hold_margin 5
set shift_input_hold_margin 5
set shift_margin_inputs {}

# routing
set route_adjustment_layers M2-M6
set route_adjustment 0.25
