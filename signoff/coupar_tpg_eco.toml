# Release 1.2.1: the top after its metal-only ECO on the release 1.2 layout,
# with the patched lane
include = ["signoff/coupar_tpg.limits.toml", "signoff/coupar_tpg.common.toml"]
design = "build/eco/designs/coupar_tpg.json"
patience = 4

[files]
synth = "build/eco/coupar_tpg/synth/coupar_tpg.v"
def = "build/eco/coupar_tpg/final/coupar_tpg.def"
gds = "build/eco/coupar_tpg/final/coupar_tpg.gds"

[[macro]]
name = "tpg_lane"
lef = "build/eco/tpg_lane/final/tpg_lane.lef"
gds = "build/eco/tpg_lane/final/tpg_lane.gds"
lib = { slow = "build/eco/tpg_lane/final/tpg_lane_slow.lib", fast = "build/eco/tpg_lane/final/tpg_lane_fast.lib", typical = "build/eco/tpg_lane/final/tpg_lane_typical.lib" }
report = "build/signoff/tpg_lane_eco/report.json"

# The ECO rewires one revision bit on M1 to M4 and V1 to V3 alone.
[frozen]
start = "build/coupar_tpg/final/coupar_tpg.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "metal-only change: the base layers, the upper masks, the pins and the clock tree of release 1.2 stay"

# Own targets of the ECO, not locked limits
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
