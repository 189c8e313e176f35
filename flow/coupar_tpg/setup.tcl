# Top-level settings

set design coupar_tpg
set lane_views [file join [file dirname $out_dir] tpg_lane final]
set sram_lib $platform/lib/NLDM/fakeram7_256x32.lib
set macro_lefs [list $platform/lef/fakeram7_256x32.lef $lane_views/tpg_lane.lef]
set macro_libs [dict create \
  ss [list $sram_lib $lane_views/tpg_lane_slow.lib] \
  ff [list $sram_lib $lane_views/tpg_lane_fast.lib] \
  tt [list $sram_lib $lane_views/tpg_lane_typical.lib]]

# floorplan
set pin_layer M5
set tap_distance 25
set place_density 0.6
set sram_margin 2.0

# routing: M7 is the top's own, over the lanes
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7

# scan
# Top chain j continues lane j/2's chain j mod 2 through top registers near
# that lane. The APB registers form one segment of chain 7, next to the
# middle of the north strip, behind a lockup latch of their own.
set scan_chains 16
set scan_domains [dict create \
  u_core_clock_mux.clk_out {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} \
  u_apb_clock_mux.clk_out {7}]
set scan_out_port {scan_out[%d]}
set scan_enable_port scan_en
set sync_first_stage {*_sync?stage1*}

proc scan_source {chain} {
  set lane [[ord::get_db_block] findInst u_lane[expr {$chain / 2}]]
  return [[$lane findITerm "scan_out\[[expr {$chain % 2}]\]"] getNet]
}

# clock trees: flow/coupar_tpg/clock_tree.tcl

# timing repair
# Repair aims at the sign-off setup slack of release 1.0.1 (+88.9 ps), so that
# no later recovery of area gives it away.
set setup_margin 95
set hold_margin 4
# The shift outputs count from the scan clock's mean arrival, which over the
# flat design (lane registers included) is later than over the top's own
# registers; flat timing missed output hold by 4.7 ps with a 5 ps margin and
# by 16.9 ps at FF with 30 ps. The outputs keep 70 ps. Register inputs get the
# ECO's 30 ps (flow/coupar_tpg/eco.tcl) from the start. Inputs that reach only
# the top's own registers need no allowance for the flat design, where the later
# mean arrival only eases their hold, and keep 10 ps: at 70 ps the hold buffers
# on bc_zero took the same path's functional setup down to +24 ps.
set shift_hold_margin 30
set shift_output_hold_margin 70
set shift_input_hold_margin 10
set shift_margin_inputs {bc_zero apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}

# routing
set route_adjustment_layers M2-M7
set route_adjustment 0.25
