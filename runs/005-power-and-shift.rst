Top power mesh, shift-mode hold and netlist simulation
======================================================

After the first whole sign-off runs the top was fed at the chip's bumps on
M9 (each rail on a 50 um grid, the two rails 25 um apart), which raised its
static drop from an artificial 38% (four M8 pin shapes) to a real figure:

   fail drop/VDD: 2.4699 % (at most 2), 17.3 mV at u_template0.u_sram.u_memory (6.18, 172.368)

The worst point was the west SRAM, 37 um from the nearest VDD bump, fed
along one M8 strap. The current report showed 4.6 mA on that strap near the
bump. A second M8 and M9 strap of each rail halfway between its bump lines
halves the lateral path; the bumps stay where they were. Widening the straps
was not an option (M8 and M9 allow 2 um at most).

=================  ======  =====
rail               before  after
=================  ======  =====
VDD drop, top      2.47%   1.96%
VSS drop, top      < 2%    < 2%
=================  ======  =====

Flat timing across the hierarchy in the shift mode then found the lane's
crossings: -178 ps of hold at ``u_lane0/u_buffer.u_read_gray_sync.stage1``,
because the top's link clock muxes put the link and core branches of the scan
tree about 180 ps apart. With ``scan_en`` at 1 the scan flop cannot select
D, so the shift constraints cut those hold checks, with the cell's function
as the written reason, at both levels. The flat run then passed in both
modes at both corners.

Netlist simulation (sign-off's gatesim) failed nearly every run from random
starts. The bench started the link clocks only with the traffic, so each
link side kept its random state, and it changed APB inputs on the edge that
the design samples behind its clock mux. After the fix the lane's netlist
simulation passed 96 of 96 runs.

Own checks on the final databases (``make postcheck``):

==========================  ======================  ==================
check                       figure                  limit
==========================  ======================  ==================
flat setup, func SS         +53.7 ps (core_clk)     0
flat hold, func FF          +9.9 ps                 0
flat hold, shift FF         +9.9 ps                 0
core insertion / skew       450.7 / 86.5 ps         600 / 100 ps
rx insertion / skew         242.5 / 45.6 ps         350 / 80 ps
Gray buses, SS              126.4 ps, 37.3 ps skew  800 ps, 150 ps
SLVT share                  1.3% lane, 5.3% top     25%
scan shift                  2 + 16 chains intact    intact
==========================  ======================  ==================
