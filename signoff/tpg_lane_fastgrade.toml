include = ["signoff/tpg_lane_fastgrade.limits.toml", "signoff/tpg_lane.common.toml"]
design = "designs/tpg_lane.json"

# The fast speed grade: the same layout and netlist as the functional
# configuration, judged with the core clock at 907 ps and the links faster by
# the same share (a crossing is 25 core cycles and 8 link words), at 2,834 ps.
[[mode]]
name = "func"
sdc = ["constraints/tpg_lane.func.sdc"]
vars = { CORE_PERIOD = "907", LINK_PERIOD = "2834" }

[[mode]]
name = "shift"
sdc = ["constraints/tpg_lane.shift.sdc"]
vars = { CORE_PERIOD = "907", LINK_PERIOD = "2834" }

[files]
synth = "build/tpg_lane/synth/tpg_lane.v"
def = "build/tpg_lane/final/tpg_lane.def"
gds = "build/tpg_lane/final/tpg_lane.gds"

# Power while traffic flows, from the workload run at seed 1 at the grade's
# period. It prints "crossing 0 released at edge 44676": core edge n falls at
# 0.4535 + 0.907 (n - 1) ns, so the first release is at 40,520.7 ns. The run
# checks the same 460 crossings as at 998 ps and ends at 50,978 ns.
[power]
workload = "test=workload +period_ns=0.907"
from_ns = 40525
to_ns = 50500

# The lane's power goal (6.01 mW) is judged at the functional clock, in
# signoff/tpg_lane.toml.
