include = ["signoff/coupar_tpg_fastgrade.limits.toml", "signoff/coupar_tpg.common.toml"]
design = "design.json"
patience = 4

# The fast speed grade: the same layout and netlist as the functional
# configuration, judged with the core clock at 907 ps and the links faster by
# the same share (a crossing is 25 core cycles and 8 link words), at 2,834 ps.
[[mode]]
name = "func"
sdc = ["constraints/coupar_tpg.func.sdc"]
vars = { CORE_PERIOD = "907", LINK_PERIOD = "2834" }

[[mode]]
name = "shift"
sdc = ["constraints/coupar_tpg.shift.sdc"]
vars = { CORE_PERIOD = "907", LINK_PERIOD = "2834" }

[files]
synth = "build/coupar_tpg/synth/coupar_tpg.v"
def = "build/coupar_tpg/final/coupar_tpg.def"
gds = "build/coupar_tpg/final/coupar_tpg.gds"


# Power while traffic flows, from the workload run at seed 1 at the grade's
# period. It prints "crossing 0 released at edge 44676": core edge n falls at
# 0.4535 + 0.907 (n - 1) ns, so the first release is at 40,520.7 ns. The run
# checks the same 460 crossings as at 998 ps and ends at 50,978 ns.
[power]
workload = "test=workload +period_ns=0.907"
from_ns = 40525
to_ns = 50500

[[macro]]
name = "tpg_lane"
lef = "build/tpg_lane/final/tpg_lane.lef"
gds = "build/tpg_lane/final/tpg_lane.gds"
lib = { slow = "build/tpg_lane/final/tpg_lane_slow.lib", fast = "build/tpg_lane/final/tpg_lane_fast.lib", typical = "build/tpg_lane/final/tpg_lane_typical.lib" }
