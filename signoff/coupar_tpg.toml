include = ["signoff/coupar_tpg.limits.toml", "signoff/coupar_tpg.common.toml"]
design = "design.json"
patience = 4

# The functional grade: the core clock at 998 ps, the SDC's default
[[mode]]
name = "func"
sdc = ["constraints/coupar_tpg.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/coupar_tpg.shift.sdc"]

[files]
synth = "build/coupar_tpg/synth/coupar_tpg.v"
def = "build/coupar_tpg/final/coupar_tpg.def"
gds = "build/coupar_tpg/final/coupar_tpg.gds"

# Power while traffic flows. The workload run at seed 1 prints
# "crossing 0 released at edge 40618": core edge n falls at 0.499 + 0.998 (n - 1) ns,
# so the first release is at 40,536.3 ns, when all eight links have delivered frame 0.
# Traffic and its checks go on until the run ends at 51,678 ns.
[power]
from_ns = 40540
to_ns = 51670

[[macro]]
name = "tpg_lane"
lef = "build/tpg_lane/final/tpg_lane.lef"
gds = "build/tpg_lane/final/tpg_lane.gds"
lib = { slow = "build/tpg_lane/final/tpg_lane_slow.lib", fast = "build/tpg_lane/final/tpg_lane_fast.lib", typical = "build/tpg_lane/final/tpg_lane_typical.lib" }
