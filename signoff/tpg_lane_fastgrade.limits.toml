# Lane partition tpg_lane, fast speed grade: the specification's limits at this level,
# with the core clock closed at 1.1022 GHz (907 ps), 10% above the functional
# 1.002 GHz, on the same layout that is signed off at 998 ps.
# Port budgets of the partition are derived from the top's and stand in the project's own files.
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.907
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 3.118
uncertainty_ns = [0.010, 0.095]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Outline frozen with the RTL: the lane at 58% utilization at the start of
# placement (40.608 x 141.48 um).
[[goal]]
figure = "die_area_um2"
max = 5750
