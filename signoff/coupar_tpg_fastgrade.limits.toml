# Top level coupar_tpg, fast speed grade: the specification's limits at this level,
# with the core clock closed at 1.1022 GHz (907 ps), 10% above the functional
# 1.002 GHz, on the same layout that is signed off at 998 ps.
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x32 = 2.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.907
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 3.118
uncertainty_ns = [0.010, 0.095]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.0, 1.25]
against = "pin"

[[timing.port]]
name = "tp_*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "bc_zero"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_channels_per_crossing"
min = 192

[[goal]]
figure = "bench_latency_cycles"
max = 16

# Outline frozen with the RTL: 2:1, long side south, from the lanes at 58%
# utilization at the start of placement (397.76 x 198.88 um).
[[goal]]
figure = "die_area_um2"
max = 79110
