Die boundary, open abstract pins and shift hold cells
=====================================================

Three layout faults of the 1.0 release were mended for 1.0.1, each at its
cause, and both levels were laid out again and signed off on the working
build (commit ``0903d92`` holds the flow and the figures recorded from these
runs). The RTL did not change.

Shapes past the die
-------------------

``scripts/gds_boundary`` reads a final GDS against the DEF's die and reports,
per layer, what lies outside. On the 1.0 GDS it failed at both levels:

==========================  ===================  ==================
layer                       lane, south / north  top, south
==========================  ===================  ==================
gate cut (10/0)             22 / 22 nm           22 nm
LIG (16/0), V0 (18/0)       8 and 9 nm           8 and 9 nm
M1, M2 rails, V1, V2        9 nm                 9 nm
M3                          17 nm                17 nm
V3, M4, V4                  12 nm                12 nm
M5 straps                   23 nm                23 nm
==========================  ===================  ==================

Nothing crossed the west or east edges. The rows started on the die edge, and
cells and rails drawn on a row edge reach past it, the M5 straps with their
vias too. The core now starts one row (0.27 um) inside the south and north
edges of both levels. A whole row keeps the lanes' rails on the top's row
grid, and the outlines and die areas stay as they were. The lane keeps 522 of
its 524 rows, and its cells with scan flops fill them to 58.0% at the
floorplan (58.7% with the taps). The check now passes on both levels and runs
in ``make signoff``::

   gds_boundary: PASS, 0 layers with shapes outside the die (1.4 s, 1.3 s of it reading)
   gds_boundary: PASS, 0 layers with shapes outside the die (6.2 s, 6.0 s of it reading)

The top's own floorplan check (``make check-coupar_tpg``, not part of
``make ci``) had failed on the 1.0 placement as well, with 516 row-end cells
reported inside an SRAM halo that they only abut. That was a rounding fault in
the check, which now compares with a tolerance and takes the rows as the core.

Signal pins under obstructions
------------------------------

The abstract writer keeps the block's shapes as drawn within 1 um of the
edge, so M5 wires that leave the pins became obstructions over the pins.
``scripts/lef_pin_access`` fails on any signal pin with an obstruction of its
layer within the layer's clearance, or with no open way to the die edge. The
clearance on M5 is 0.072 um, because the kit's technology LEF reads
obstructions at their real width and asks that spacing of a wide shape.

===================  ========================  ==========================
abstract             1.0                       1.0.1
===================  ========================  ==========================
lane, 223 pins       217 blocked, 217 without  0 and 0, nothing outside
                     approach, 42 obstructions
                     past the die
top, 750 pins        748 blocked, 748 without  0 and 0, nothing outside
                     approach, 225 past the
                     die
===================  ========================  ==========================

``flow/lib/open_pins.py`` cuts each pin's keep-out (the pin grown by the
spacing, and a corridor to the edge as wide as the pin and the clearance)
from its layer and clips every obstruction to the die. On the lane that
removed 3.3 um2 of the 5,579 um2 of M5 obstruction.

The first top layout on the opened lane abstract failed detailed routing with
12 violations, all on M6 at the lanes' north edge (y = 146.82 um), end-of-line
and one short between top nets: the router dropped vias onto neighbouring lane
pins from M6 inside the lane's edge. M6 now stays closed over the keep-outs, so
the pins are reached on M5 from outside, as in 1.0, and the top routes with
zero violations. The same applies to the top's hand-off abstract, and the
hand-off check runs the pin check on both.

Hold cells on the functional fanout
-----------------------------------

Record 014 found four hold buffers (about 160 ps at SS) between
``u_tower0.sum[0]`` and its functional loads, on the top's worst setup path.
The shift-mode repair of stage 4 had placed them for ``u_tower0.sum[1]/SI``,
the next flop of the chain, and the repair buffers a net after its driver and
moves all of its loads behind the buffer. Before that repair, each scan input
under the shift hold margin whose net also has other loads now gets a buffer
of its own (``scan_branch*``), and the shared net is kept from the repair for
its duration. The shift ECO does the same. On the top 991 scan inputs got a
branch, and the shift hold margins were met as before (shift ECO after:
81.0 ps at SS, 33.6 ps at FF).

The buffer on ``sum[0]`` is gone: its QN now drives the three functional loads
and ``scan_branch4011``. The path to ``sum[19]`` reads +224.1 ps at SS in the
layout tool on the flow's parasitics, against +63.8 ps in 1.0 by the same
method, and it is no longer the worst. The top has 402 more hold cells than in
1.0 (3,313 hold buffers and 991 branch buffers against 3,902), 0.5% of its cell
area.

Results
-------

Sign-off runs on the working build, each whole with ``--record``:
``SIGNOFF PASS tpg_lane: 27 passed`` and ``SIGNOFF PASS coupar_tpg: 29 passed``
(``record`` is not applicable in a recording run).

============================  ==========  ==========
figure                        1.0         1.0.1
============================  ==========  ==========
lane setup SS, func           +38.9 ps    +26.8 ps
lane hold FF, func / shift    +8.2 / 7.5  +7.8 / 7.8
top setup SS, func            +72.3 ps    +88.9 ps
top hold FF, func / shift     +19.5 /     +24.8 /
                              32.8        33.2
top output setup SS           +84.2 ps    +128.3 ps
flat setup SS, func           +35.2 ps    +19.8 ps
flat hold FF, func / shift    +8.9 / 8.9  +8.2 / 8.2
core insertion / skew         438.0 /     422.8 /
                              59.8 ps     56.7 ps
link insertion / skew         237.7 /     241.5 /
                              45.4 ps     45.8 ps
Gray read skew SS, worst      23.0 ps     53.9 ps
SLVT share, lane / top        1.3 / 5.7%  5.5 / 5.9%
power, sign-off               87.7 mW     88.2 mW
============================  ==========  ==========

The top's worst setup path is now the ``bc_zero`` input into
``u_bx_align.bc_zero_q``. The lane lost 12 ps of setup, not from the hold
change (the lane's shift repair found nothing to isolate) but from a new
placement on the inset rows: its worst path is now
``u_timing.ratio[6]`` to ``u_timing.product_high[0][19]``, where an INVx1
drives 14 loads (138 ps slew). The global-route repair sizes every cell
together for slack and area. It resized 911 cells, 99 of them down and 810 to
another threshold, and left the lane at +19.3 ps against the stage's 10 ps
margin, which detailed routing kept (+19.8 ps). The same repair raised the
lane's SLVT share to 5.5%.

Not checked in these runs: the timed netlist runs and the hand-off, which the
release run makes (record 016).
