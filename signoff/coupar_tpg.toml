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

[[macro]]
name = "tpg_lane"
lef = "build/tpg_lane/final/tpg_lane.lef"
gds = "build/tpg_lane/final/tpg_lane.gds"
lib = { slow = "build/tpg_lane/final/tpg_lane_slow.lib", fast = "build/tpg_lane/final/tpg_lane_fast.lib", typical = "build/tpg_lane/final/tpg_lane_typical.lib" }
