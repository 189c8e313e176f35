include = ["signoff/tpg_lane.limits.toml", "signoff/tpg_lane.common.toml"]
design = "designs/tpg_lane.json"

# The functional grade: the core clock at 998 ps, the SDC's default
[[mode]]
name = "func"
sdc = ["constraints/tpg_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpg_lane.shift.sdc"]

[files]
synth = "build/tpg_lane/synth/tpg_lane.v"
def = "build/tpg_lane/final/tpg_lane.def"
gds = "build/tpg_lane/final/tpg_lane.gds"

# Power while traffic flows. The workload run at seed 1 prints
# "crossing 0 released at edge 40618": core edge n falls at 0.499 + 0.998 (n - 1) ns,
# so the first release is at 40,536.3 ns, when all eight links have delivered frame 0.
# Traffic and its checks go on until the run ends at 51,678 ns.
[power]
from_ns = 40540
to_ns = 51670

# Release 1.1's own target, not a locked limit: lane power in the traffic window
# at least 25% below the 8.025 mW that this check gives the 1.0.1 layout.
[[goal]]
figure = "power_mw"
max = 6.01
