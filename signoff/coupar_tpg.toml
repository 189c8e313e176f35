include = "signoff/coupar_tpg.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/coupar_tpg/synth/coupar_tpg.v"
def = "build/coupar_tpg/final/coupar_tpg.def"
gds = "build/coupar_tpg/final/coupar_tpg.gds"

[[mode]]
name = "func"
sdc = ["constraints/coupar_tpg.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/coupar_tpg.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "tpg_lane"
lef = "build/tpg_lane/final/tpg_lane.lef"
gds = "build/tpg_lane/final/tpg_lane.gds"
lib = { slow = "build/tpg_lane/final/tpg_lane_slow.lib", fast = "build/tpg_lane/final/tpg_lane_fast.lib", typical = "build/tpg_lane/final/tpg_lane_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in layout"

[power]
macro_mw.fakeram7_256x32 = 2.0

# scan ports, which the specification's port budgets leave to the project
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
