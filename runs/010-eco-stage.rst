ECO stage
=========

The flow now has an ECO stage between routing and the final stage
(``flow/lib/eco.tcl`` with ``flow/<block>/eco.tcl``). It extracts the routed
block at both corners, reports slack per clock and the electrical misses,
repairs what is short of the block's margins with only new and resized cells
moved, reroutes their nets, extracts again and reports after. The shift
session runs first and the functional one second, so that setup on paths
that the shift hold buffers lengthen is looked at again.

The first use on the top was with the shift margin of stage 4 (70 ps), which
stands for placement estimates. It added 2,144 hold buffers and took
functional setup from +89.8 to +36.2 ps. On extracted parasitics the flat
design reads shift hold about 22 ps below the top alone (record 006), so the
top's ECO now holds 30 ps in shift. The lane holds its functional margin of
8 ps in both modes, since hold inside a lane reads 4 to 6 ps worse in flat
timing.

A forced trial on the routed lane at an 11 ps hold margin added 10 hold
buffers, resized 4 cells, reopened 8 routed nets and routed clean, with hold
at FF from +8.7 to +10.3 ps.

==============================  ===============  ===============
figure (extracted, this build)  before the ECO   after the ECO
==============================  ===============  ===============
top, shift hold FF              -0.1 ps          +33.6 ps
top, shift hold SS              +64.2 ps         +73.2 ps
top, func setup SS              +63.8 ps         +63.8 ps
top, cells added / resized      -                377 / 38
top, routed nets reopened       -                60
lane, func setup SS             +35.2 ps         0 changes
lane, hold FF (func / shift)    +8.9 / +8.9 ps   0 changes
router violations               0                0
==============================  ===============  ===============

The reports are ``build/<block>/reports/5_eco_{shift,func}_{before,after}.rpt``
and the stage's lines in ``build/<block>/logs/eco_*.log``.
