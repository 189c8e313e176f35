include = "signoff/tpg_lane.limits.toml"
design = "designs/tpg_lane.json"

[files]
synth = "build/tpg_lane/synth/tpg_lane.v"
def = "build/tpg_lane/final/tpg_lane.def"
gds = "build/tpg_lane/final/tpg_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/tpg_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpg_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in layout"
