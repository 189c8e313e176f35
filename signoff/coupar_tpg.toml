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

# Supplies come from the chip's bumps on M9, each rail on a 50 um grid and the two
# rails 25 um apart, where the block's M8 and M9 straps of that rail cross. Each bump
# is a 16 um pad over its M9 strap, taken as feed points 4 um apart along the strap,
# where the strap runs (pdngen stops each M9 strap at its last M8 crossing).
#
# Power while traffic flows. The workload run at seed 1 prints
# "crossing 0 released at edge 40618": core edge n falls at 0.499 + 0.998 (n - 1) ns,
# so the first release is at 40,536.3 ns, when all eight links have delivered frame 0.
# Traffic and its checks go on until the run ends at 51,678 ns.
[power]
from_ns = 40540
to_ns = 51670
macro_mw.fakeram7_256x32 = 2.0
sources.VDD = [["M9", 37.5, 37.5], ["M9", 37.5, 41.5], ["M9", 37.5, 45.5], ["M9", 37.5, 79.5], ["M9", 37.5, 83.5], ["M9", 37.5, 87.5], ["M9", 37.5, 91.5], ["M9", 37.5, 95.5], ["M9", 37.5, 129.5], ["M9", 37.5, 133.5], ["M9", 37.5, 137.5], ["M9", 37.5, 141.5], ["M9", 37.5, 145.5], ["M9", 37.5, 179.5], ["M9", 37.5, 183.5], ["M9", 37.5, 187.5], ["M9", 87.5, 37.5], ["M9", 87.5, 41.5], ["M9", 87.5, 45.5], ["M9", 87.5, 79.5], ["M9", 87.5, 83.5], ["M9", 87.5, 87.5], ["M9", 87.5, 91.5], ["M9", 87.5, 95.5], ["M9", 87.5, 129.5], ["M9", 87.5, 133.5], ["M9", 87.5, 137.5], ["M9", 87.5, 141.5], ["M9", 87.5, 145.5], ["M9", 87.5, 179.5], ["M9", 87.5, 183.5], ["M9", 87.5, 187.5], ["M9", 137.5, 37.5], ["M9", 137.5, 41.5], ["M9", 137.5, 45.5], ["M9", 137.5, 79.5], ["M9", 137.5, 83.5], ["M9", 137.5, 87.5], ["M9", 137.5, 91.5], ["M9", 137.5, 95.5], ["M9", 137.5, 129.5], ["M9", 137.5, 133.5], ["M9", 137.5, 137.5], ["M9", 137.5, 141.5], ["M9", 137.5, 145.5], ["M9", 137.5, 179.5], ["M9", 137.5, 183.5], ["M9", 137.5, 187.5], ["M9", 187.5, 37.5], ["M9", 187.5, 41.5], ["M9", 187.5, 45.5], ["M9", 187.5, 79.5], ["M9", 187.5, 83.5], ["M9", 187.5, 87.5], ["M9", 187.5, 91.5], ["M9", 187.5, 95.5], ["M9", 187.5, 129.5], ["M9", 187.5, 133.5], ["M9", 187.5, 137.5], ["M9", 187.5, 141.5], ["M9", 187.5, 145.5], ["M9", 187.5, 179.5], ["M9", 187.5, 183.5], ["M9", 187.5, 187.5], ["M9", 237.5, 37.5], ["M9", 237.5, 41.5], ["M9", 237.5, 45.5], ["M9", 237.5, 79.5], ["M9", 237.5, 83.5], ["M9", 237.5, 87.5], ["M9", 237.5, 91.5], ["M9", 237.5, 95.5], ["M9", 237.5, 129.5], ["M9", 237.5, 133.5], ["M9", 237.5, 137.5], ["M9", 237.5, 141.5], ["M9", 237.5, 145.5], ["M9", 237.5, 179.5], ["M9", 237.5, 183.5], ["M9", 237.5, 187.5], ["M9", 287.5, 37.5], ["M9", 287.5, 41.5], ["M9", 287.5, 45.5], ["M9", 287.5, 79.5], ["M9", 287.5, 83.5], ["M9", 287.5, 87.5], ["M9", 287.5, 91.5], ["M9", 287.5, 95.5], ["M9", 287.5, 129.5], ["M9", 287.5, 133.5], ["M9", 287.5, 137.5], ["M9", 287.5, 141.5], ["M9", 287.5, 145.5], ["M9", 287.5, 179.5], ["M9", 287.5, 183.5], ["M9", 287.5, 187.5], ["M9", 337.5, 37.5], ["M9", 337.5, 41.5], ["M9", 337.5, 45.5], ["M9", 337.5, 79.5], ["M9", 337.5, 83.5], ["M9", 337.5, 87.5], ["M9", 337.5, 91.5], ["M9", 337.5, 95.5], ["M9", 337.5, 129.5], ["M9", 337.5, 133.5], ["M9", 337.5, 137.5], ["M9", 337.5, 141.5], ["M9", 337.5, 145.5], ["M9", 337.5, 179.5], ["M9", 337.5, 183.5], ["M9", 337.5, 187.5], ["M9", 387.5, 37.5], ["M9", 387.5, 41.5], ["M9", 387.5, 45.5], ["M9", 387.5, 79.5], ["M9", 387.5, 83.5], ["M9", 387.5, 87.5], ["M9", 387.5, 91.5], ["M9", 387.5, 95.5], ["M9", 387.5, 129.5], ["M9", 387.5, 133.5], ["M9", 387.5, 137.5], ["M9", 387.5, 141.5], ["M9", 387.5, 145.5], ["M9", 387.5, 179.5], ["M9", 387.5, 183.5], ["M9", 387.5, 187.5]]
sources.VSS = [["M9", 12.5, 12.5], ["M9", 12.5, 16.5], ["M9", 12.5, 20.5], ["M9", 12.5, 54.5], ["M9", 12.5, 58.5], ["M9", 12.5, 62.5], ["M9", 12.5, 66.5], ["M9", 12.5, 70.5], ["M9", 12.5, 104.5], ["M9", 12.5, 108.5], ["M9", 12.5, 112.5], ["M9", 12.5, 116.5], ["M9", 12.5, 120.5], ["M9", 12.5, 154.5], ["M9", 12.5, 158.5], ["M9", 12.5, 162.5], ["M9", 62.5, 12.5], ["M9", 62.5, 16.5], ["M9", 62.5, 20.5], ["M9", 62.5, 54.5], ["M9", 62.5, 58.5], ["M9", 62.5, 62.5], ["M9", 62.5, 66.5], ["M9", 62.5, 70.5], ["M9", 62.5, 104.5], ["M9", 62.5, 108.5], ["M9", 62.5, 112.5], ["M9", 62.5, 116.5], ["M9", 62.5, 120.5], ["M9", 62.5, 154.5], ["M9", 62.5, 158.5], ["M9", 62.5, 162.5], ["M9", 112.5, 12.5], ["M9", 112.5, 16.5], ["M9", 112.5, 20.5], ["M9", 112.5, 54.5], ["M9", 112.5, 58.5], ["M9", 112.5, 62.5], ["M9", 112.5, 66.5], ["M9", 112.5, 70.5], ["M9", 112.5, 104.5], ["M9", 112.5, 108.5], ["M9", 112.5, 112.5], ["M9", 112.5, 116.5], ["M9", 112.5, 120.5], ["M9", 112.5, 154.5], ["M9", 112.5, 158.5], ["M9", 112.5, 162.5], ["M9", 162.5, 12.5], ["M9", 162.5, 16.5], ["M9", 162.5, 20.5], ["M9", 162.5, 54.5], ["M9", 162.5, 58.5], ["M9", 162.5, 62.5], ["M9", 162.5, 66.5], ["M9", 162.5, 70.5], ["M9", 162.5, 104.5], ["M9", 162.5, 108.5], ["M9", 162.5, 112.5], ["M9", 162.5, 116.5], ["M9", 162.5, 120.5], ["M9", 162.5, 154.5], ["M9", 162.5, 158.5], ["M9", 162.5, 162.5], ["M9", 212.5, 12.5], ["M9", 212.5, 16.5], ["M9", 212.5, 20.5], ["M9", 212.5, 54.5], ["M9", 212.5, 58.5], ["M9", 212.5, 62.5], ["M9", 212.5, 66.5], ["M9", 212.5, 70.5], ["M9", 212.5, 104.5], ["M9", 212.5, 108.5], ["M9", 212.5, 112.5], ["M9", 212.5, 116.5], ["M9", 212.5, 120.5], ["M9", 212.5, 154.5], ["M9", 212.5, 158.5], ["M9", 212.5, 162.5], ["M9", 262.5, 12.5], ["M9", 262.5, 16.5], ["M9", 262.5, 20.5], ["M9", 262.5, 54.5], ["M9", 262.5, 58.5], ["M9", 262.5, 62.5], ["M9", 262.5, 66.5], ["M9", 262.5, 70.5], ["M9", 262.5, 104.5], ["M9", 262.5, 108.5], ["M9", 262.5, 112.5], ["M9", 262.5, 116.5], ["M9", 262.5, 120.5], ["M9", 262.5, 154.5], ["M9", 262.5, 158.5], ["M9", 262.5, 162.5], ["M9", 312.5, 12.5], ["M9", 312.5, 16.5], ["M9", 312.5, 20.5], ["M9", 312.5, 54.5], ["M9", 312.5, 58.5], ["M9", 312.5, 62.5], ["M9", 312.5, 66.5], ["M9", 312.5, 70.5], ["M9", 312.5, 104.5], ["M9", 312.5, 108.5], ["M9", 312.5, 112.5], ["M9", 312.5, 116.5], ["M9", 312.5, 120.5], ["M9", 312.5, 154.5], ["M9", 312.5, 158.5], ["M9", 312.5, 162.5], ["M9", 362.5, 12.5], ["M9", 362.5, 16.5], ["M9", 362.5, 20.5], ["M9", 362.5, 54.5], ["M9", 362.5, 58.5], ["M9", 362.5, 62.5], ["M9", 362.5, 66.5], ["M9", 362.5, 70.5], ["M9", 362.5, 104.5], ["M9", 362.5, 108.5], ["M9", 362.5, 112.5], ["M9", 362.5, 116.5], ["M9", 362.5, 120.5], ["M9", 362.5, 154.5], ["M9", 362.5, 158.5], ["M9", 362.5, 162.5]]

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

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch in front of the APB segment of scan chain 7"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are ignored"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.req", "u_apb_regs.ack"]
reason = "four-phase APB handshake, each level through a two-stage tpg_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "apb_rst_n"]
to = ["u_core_reset_sync.stages", "u_core_reset_apb_sync.stages", "u_apb_reset_sync.stages"]
reason = "each reset input reaches only tpg_reset_sync chains; the core reset also sets the core-in-reset flag of the APB domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_addr", "u_apb_regs.hold_wdata", "u_apb_regs.hold_write"]
reason = "address, data and direction are held while req is high, and the core loads them only after it sees req through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.core_rdata"]
reason = "read data is held while ack is high, and the APB side loads it only after it sees ack through its synchronizer and two more stages"

[[crossing]]
scheme = "other"
from = ["rx_rst_n"]
to = ["u_lane*.rx_rst_n"]
reason = "raw link reset into the lane partition, which takes it through its own tpg_reset_sync on each clock (checked at the lane level)"

[[crossing]]
scheme = "other"
from = ["u_core_reset_sync.stages"]
to = ["u_lane*.core_rst_n"]
reason = "synchronized core reset into the lane partition; the lane takes it through a tpg_reset_sync of its link clock (checked at the lane level)"
