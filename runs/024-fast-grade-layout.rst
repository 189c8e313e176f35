The fast grade's layout at 907 ps
=================================

Release 1.3 closes the 1.2.1 function at 907 ps on new base layers. This
record covers the path classes of the 1.2.1 layouts at 907 ps, the four
layouts built at 907 ps and what changed between them, and the sign-off and
own figures of the last one (commit ``19e2fa9``, figures recorded in
``d5022f0``). The release run is record 025.

Before: the 1.2.1 layouts at 907 ps
-----------------------------------

Sign-off's timing group with ``CORE_PERIOD = 907`` on the release 1.2.1
build, and flat timing of the top with its eight lanes:

=================  =============================================================  ==========
level, mode        worst path at 907 ps (SS setup, FF hold)                       slack
=================  =============================================================  ==========
lane func setup    ``u_reader.active_bank`` to ``u_reader.idle_valid``             -24.0 ps
lane func hold     ``u_state.entry[418]`` to ``u_state.entry[578]``                 +8.8 ps
lane shift setup   ``rx_rst_n`` to its bound                                      +690.5 ps
top func setup     ``bc_zero`` to ``u_bx_align.bc_zero_q``                          +14.0 ps
top func hold      ``u_apb_regs.u_ack_sync.stage1`` to ``data_out``                 +29.4 ps
top shift setup    ``core_rst_n`` to its bound                                    +405.5 ps
flat func setup    ``u_lane0/u_reader.active_bank`` to ``idle_valid``               -31.2 ps
=================  =============================================================  ==========

Flat, 80 endpoints failed (ten in each lane: ``u_timing`` products and
results, ``u_reader.idle_valid`` and ``event_stale_frame``), 1.2 ns in all.
The top's own paths passed. The specification's section Fast speed grade
gives every class, its cause and budget.

Layouts built at 907 ps
-----------------------

=====  ==========================================  ===========================================
run    change                                      result
=====  ==========================================  ===========================================
1      synthesis and every layout stage at 907 ps  lane +41.2 ps in the flow; top route left
       (lane margin 25 ps, top 40 ps)              53 spacing faults on M5 and M6 at the
                                                   lanes' north edge
2      lane keeps release 1.2's outline            top routes clean; ``bc_zero`` -32.6 ps at
                                                   907 ps behind seven hold cells for its
                                                   shift hold
3      ``bc_zero``'s shift checks cut (proved),    sign-off lane +46.5 ps, hold +7.5 ps; top
                                                   hold fails port_hold (a port with hold cut)
                                                   and func hold +13.7 ps at ``bc_zero``
4      both shift checks of ``bc_zero`` cut, its   lane +45.7 / +11.3 ps, top +50.7 /
       functional hold margin 25 ps, lane hold     +30.1 ps at 907 ps; spare check found
       margin 13 ps                                REVISION bit 0's pair unwired
5      revision pair placed at its loaded cell     top +51.2 / +30.0 ps; REVISION reads 1
                                                   from the layout
=====  ==========================================  ===========================================

The netlist synthesized at 907 ps has 2,253.9 um2 of cells in the lane
(2,249.0 um2 at 998 ps). Its height would round up to 126.9 um, where the
lane's M6 strap pair (pitch 5.4 um from 2.7 um) lands on the north edge, and
the top's router left spacing and end-of-line faults over it. The lane keeps
36.720 x 126.360 um, at 58.1% at the start of placement. The lane rebuilt
from the later SDCs, which take ``LINK_PERIOD`` beside ``CORE_PERIOD``, is
byte-identical to run 4's (GDS ``e1c28186...``).

``bc_zero`` reaches only the D input of its register. Its shift hold check
from the scan clock's mean arrival took about 200 ps of hold cells at SS,
which cost 33 ps of functional setup at 907 ps. ``scripts/shift_false_paths``
proves the cut (82 endpoints of 5 paths at the top) and fails on a copy that
names the register's SI pin. The capture cycle of ``bc_zero`` is now untimed
in the block (design review R36, open).

Sign-off's power check refused the grade's first configurations: a workload
at 998 ps for a mode signed off at 907 ps, and at 907 ps the bench runs the
links at 25 core periods over 8, faster than a 3,118 ps SDC allows. The
grade's configurations now run the links at 2,834 ps and take their power on
the workload at 907 ps.

After: sign-off and own figures of run 5
----------------------------------------

===============================  ===================  ===================
item                             998 ps               907 ps
===============================  ===================  ===================
lane setup SS / hold FF          +136.7 / +11.3 ps    +45.7 / +11.3 ps
lane setup at FF                 +173.9 ps            +31.9 ps
top setup SS / hold FF           +142.2 / +30.0 ps    +51.2 / +30.0 ps
flat func setup SS / hold FF     +132.3 / +12.1 ps    +41.3 / +12.1 ps
flat shift hold FF               +12.1 ps             +12.1 ps
lane power (traffic window, TT)  4.136 mW             4.549 mW
top power                        75.17 mW             77.68 mW
===============================  ===================  ===================

The lane's worst setup path at 907 ps and SS runs from ``u_timing.ratio`` to
``u_timing.product_low``.

The whole ``tpg_lane`` run passed: ``SIGNOFF PASS tpg_lane: 27 passed`` (with
``--record``), mutants 28 of 30 and 18 of 20, static drop 0.36%. The other
three configurations were recorded with size, placement, routing, timing,
power, bench and goals, and the top once before with DRC, LVS, IR, gatesim
and the structural checks, all passing.

Own checks (``make postcheck``, all PASS): core tree 447.9 ps of insertion and
63.4 ps of skew through the hierarchy; link trees 329.2 to 330.5 ps and at
most 76.1 ps of skew (lane 5, falling edges), which is 19.5 ps under the
350 ps limit, 0.5 ps short of the 20 ps that release 1.2 kept; inside the
lane, core 191.9 / 33.0 ps and link 208.8 / 36.3 ps (194.2 / 33.2 ps in
1.2.1). Gray buses at most 122.6 ps with 49.0 ps of skew at SS. SLVT 2.5% of
the lane's cells and 6.7% of the top's. Spares: lane 31 full groups and 1
reach group, every logic cell within 10.52 um; top 13 full and 118 reach
groups, within 11.79 um; REVISION reads 1. Scan shift through all 2 + 16
chains.

Not met or not run here: the link tree's 20 ps margin (0.5 ps short); the
top's spare share stays above 2%; the timed netlist runs and the whole runs
of the top and both fast-grade configurations run in the release (record
025).
