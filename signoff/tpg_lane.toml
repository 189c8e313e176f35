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

# port budgets of the partition, from the specification's lane port budgets
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.0, 1.35]
against = "pin"

[[timing.port]]
name = "tpl_frac*"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "tpl_*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "rel_*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "energy_*"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "status_*"
modes = ["func"]
output_ns = [0.0, 0.4]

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
