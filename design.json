{
 "top": "coupar_tpg",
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
  "rtl/tpg_lane.sv",
  "rtl/tpg_clock_mux.sv",
  "rtl/tpg_sram_template.sv",
  "rtl/tpg_template_port.sv",
  "rtl/tpg_bx_align.sv",
  "rtl/tpg_metal_revision.sv",
  "rtl/tpg_apb_regs.sv",
  "rtl/tpg_tower_sum.sv",
  "rtl/coupar_tpg.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.998,
   "target_ns": 0.998
  },
  {
   "port": "rx_clk[0]",
   "period_ns": 3.11875,
   "target_ns": 3.11875
  },
  {
   "port": "rx_clk[1]",
   "period_ns": 3.11875,
   "target_ns": 3.11875
  },
  {
   "port": "rx_clk[2]",
   "period_ns": 3.11875,
   "target_ns": 3.11875
  },
  {
   "port": "rx_clk[3]",
   "period_ns": 3.11875,
   "target_ns": 3.11875
  },
  {
   "port": "rx_clk[4]",
   "period_ns": 3.11875,
   "target_ns": 3.11875
  },
  {
   "port": "rx_clk[5]",
   "period_ns": 3.11875,
   "target_ns": 3.11875
  },
  {
   "port": "rx_clk[6]",
   "period_ns": 3.11875,
   "target_ns": 3.11875
  },
  {
   "port": "rx_clk[7]",
   "period_ns": 3.11875,
   "target_ns": 3.11875
  },
  {
   "port": "apb_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "scan_clk",
   "period_ns": null,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "apb_rst_n",
   "active": "low"
  },
  {
   "port": "rx_rst_n[0]",
   "active": "low"
  },
  {
   "port": "rx_rst_n[1]",
   "active": "low"
  },
  {
   "port": "rx_rst_n[2]",
   "active": "low"
  },
  {
   "port": "rx_rst_n[3]",
   "active": "low"
  },
  {
   "port": "rx_rst_n[4]",
   "active": "low"
  },
  {
   "port": "rx_rst_n[5]",
   "active": "low"
  },
  {
   "port": "rx_rst_n[6]",
   "active": "low"
  },
  {
   "port": "rx_rst_n[7]",
   "active": "low"
  }
 ],
 "bench": {
  "top": "coupar_tpg_tb",
  "files": [
   "tb/models/fakeram7_256x32.sv",
   "tb/tpg_bench_pkg.sv",
   "tb/coupar_tpg_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 18,
  "timescale": "1ps/1ps",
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
 "macros": [
  "fakeram7_256x32",
  "tpg_lane"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/coupar_tpg.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_latency_cycles",
  "claimed": 15
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
