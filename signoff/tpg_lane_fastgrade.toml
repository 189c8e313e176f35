include = ["signoff/tpg_lane_fastgrade.limits.toml", "signoff/tpg_lane.common.toml"]
design = "designs/tpg_lane.json"

# The fast speed grade: the same layout and netlist as the functional
# configuration, judged with the core clock at 907 ps. The SDC derives every
# bound that follows the core period from CORE_PERIOD.
[[mode]]
name = "func"
sdc = ["constraints/tpg_lane.func.sdc"]
vars = { CORE_PERIOD = "907" }

[[mode]]
name = "shift"
sdc = ["constraints/tpg_lane.shift.sdc"]
vars = { CORE_PERIOD = "907" }

[files]
synth = "build/tpg_lane/synth/tpg_lane.v"
def = "build/tpg_lane/final/tpg_lane.def"
gds = "build/tpg_lane/final/tpg_lane.gds"

# Power while traffic flows, from the same bench run at the functional clock. The
# workload run at seed 1 prints
# "crossing 0 released at edge 40618": core edge n falls at 0.499 + 0.998 (n - 1) ns,
# so the first release is at 40,536.3 ns, when all eight links have delivered frame 0.
# Traffic and its checks go on until the run ends at 51,678 ns.
[power]
from_ns = 40540
to_ns = 51670

# The lane's power goal (6.01 mW) is judged at the functional clock, in
# signoff/tpg_lane.toml: the bench runs at 998 ps in both configurations.
