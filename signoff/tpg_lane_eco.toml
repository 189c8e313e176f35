# Release 1.2.1: the lane after its metal-only ECO on the release 1.2 layout
include = ["signoff/tpg_lane.limits.toml", "signoff/tpg_lane.common.toml"]
design = "build/eco/designs/tpg_lane.json"

[files]
synth = "build/eco/tpg_lane/synth/tpg_lane.v"
def = "build/eco/tpg_lane/final/tpg_lane.def"
gds = "build/eco/tpg_lane/final/tpg_lane.gds"

# The ECO rewires spare cells on M1 to M4 and V1 to V3 alone.
[frozen]
start = "build/tpg_lane/final/tpg_lane.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "metal-only change: the base layers, the upper masks, the pins and the clock tree of release 1.2 stay"

# Power while traffic flows, in the window of release 1.2
[power]
from_ns = 40540
to_ns = 51670

# Own targets of the ECO, not locked limits: no cell added, removed, resized or
# moved, and release 1.1's power target held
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

[[goal]]
figure = "power_mw"
max = 6.01
