{
 "top": "tpg_lane",
 "files": [
  "rtl/tpg_sync.sv",
  "rtl/tpg_reset_sync.sv",
  "rtl/tpg_clock_gate.sv",
  "rtl/tpg_lane_align.sv",
  "rtl/tpg_lane_buffer.sv",
  "rtl/tpg_lane_reader.sv",
  "rtl/tpg_lane_slots.sv",
  "rtl/tpg_lane_calib.sv",
  "rtl/tpg_lane_linear.sv",
  "rtl/tpg_lane_timing.sv",
  "rtl/tpg_lane_state.sv",
  "rtl/tpg_lane_config.sv",
  "rtl/tpg_lane.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.998,
   "target_ns": 0.998
  },
  {
   "port": "rx_clk",
   "period_ns": 3.11875,
   "target_ns": 3.11875
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "rx_rst_n",
   "active": "low"
  }
 ],
 "bench": {
  "top": "coupar_tpg_tb",
  "files": [
   "rtl/tpg_clock_mux.sv",
   "rtl/tpg_sram_template.sv",
   "rtl/tpg_template_port.sv",
   "rtl/tpg_bx_align.sv",
   "rtl/tpg_metal_revision.sv",
   "rtl/tpg_apb_regs.sv",
   "rtl/tpg_tower_sum.sv",
   "rtl/coupar_tpg.sv",
   "tb/models/fakeram7_256x32.sv",
   "tb/tpg_bench_pkg.sv",
   "tb/coupar_tpg_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 18,
  "timescale": "1ps/1ps",
  "instance": "dut.u_lane0",
  "plusargs": [
   "+test=workload",
   "+test=skew8",
   "+test=skewmax",
   "+test=relock",
   "+test=resets",
   "+test=apb_reset",
   "+test=config",
   "+test=link_errors",
   "+test=recover",
   "+test=no_edge +seed=2",
   "+test=relock +seed=3",
   "+test=overflow"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/coupar_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/tpg_lane.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_channels_per_crossing",
  "claimed": 192
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
