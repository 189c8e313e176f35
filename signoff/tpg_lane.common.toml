# Lane partition: port budgets, structure and crossings, common to the functional
# and the fast-grade configuration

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

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between the link and core segments of each scan chain"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]"]
reason = "no lane register has a field in bits 22 to 30; the configuration bus is 32 bits wide for the template and top registers"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_align.locked", "u_buffer.write_gray", "u_buffer.read_gray"]
reason = "lock status level and the two Gray pointers, each through a two-stage tpg_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "rx_rst_n"]
to = ["u_rx_core_reset_sync.stages", "u_core_link_reset_sync.stages", "u_rx_reset_sync.stages"]
reason = "each reset reaches the other domain only through a tpg_reset_sync of that domain"

[[crossing]]
scheme = "qualified"
from = ["u_buffer.storage"]
reason = "buffer words are read only once the synchronized write pointer covers them, and are not written again before the synchronized read pointer has passed them"

# Release 1.4's hold bar, at every level and in both modes: at least 5 ps at
# FF. It replaces the figures that earlier releases kept from release 1.1.
[[goal]]
figure = "hold_slack_ns"
min = 0.005
