include = ["signoff/coupar_tpg_fastgrade.limits.toml", "signoff/coupar_tpg.common.toml"]
design = "design.json"
patience = 4

# The fast speed grade: the same layout and netlist as the functional
# configuration, judged with the core clock at 907 ps. The SDC derives every
# bound that follows the core period from CORE_PERIOD.
[[mode]]
name = "func"
sdc = ["constraints/coupar_tpg.func.sdc"]
vars = { CORE_PERIOD = "907" }

[[mode]]
name = "shift"
sdc = ["constraints/coupar_tpg.shift.sdc"]
vars = { CORE_PERIOD = "907" }

[files]
synth = "build/coupar_tpg/synth/coupar_tpg.v"
def = "build/coupar_tpg/final/coupar_tpg.def"
gds = "build/coupar_tpg/final/coupar_tpg.gds"

[[macro]]
name = "tpg_lane"
lef = "build/tpg_lane/final/tpg_lane.lef"
gds = "build/tpg_lane/final/tpg_lane.gds"
lib = { slow = "build/tpg_lane/final/tpg_lane_slow.lib", fast = "build/tpg_lane/final/tpg_lane_fast.lib", typical = "build/tpg_lane/final/tpg_lane_typical.lib" }
