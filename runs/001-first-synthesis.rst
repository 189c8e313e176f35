First synthesis and the buffer depth
====================================

The first synthesis of both levels (``make synth``, slow corner, registers
kept by name) set the buffer depth. Trial runs of the lane at three depths
gave:

=====  ======  =========  ============  =====================
depth  cells   registers  area (um2)    core_clk slack (est.)
=====  ======  =========  ============  =====================
16     15,477  4,394      2,191         +4 ps
24     17,537  4,927      2,454         +2 ps
30     19,730  5,339      2,929         +3 ps
=====  ======  =========  ============  =====================

Every depth is below the estimate of 26,000 placed instances per lane, so the
default became 30, the nearest setting. Taps, the clock tree and repair
buffers add to the placed count, which the placed and routed runs report.
The top's own logic came to 4,589 cells and 1,075 registers, against an
estimate of 14,000. We did not pad either level.

Synthesis estimates the worst core_clk path at the edge-6 ratio multiply
with about 3 ps to spare. With ideal clocks and fan-out wires instead of its
layout estimate, the lane shows -71.5 ps, which placement later recovered.
SLVT cells are 2.4% of the lane and 1.5% of the top.

The equivalence check of both synthesized netlists against the RTL passed.
