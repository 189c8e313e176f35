Release 1.2.1
=============

Release 1.2.1 is the first metal-only change on the base layers of release
1.2. A rising TDC code of 63 (no edge) is never in time any more, whatever
the window, and REVISION reads 1. The RTL, testbench and model changes stand
as patches in ``eco/1.2.1`` (``rtl.patch``, ``bench.patch``,
``designs.patch``), which make applies to a copy in ``build/eco/src``. The
ECO stage (``flow/lib/metal_eco.tcl`` with ``flow/tpg_lane/metal_eco.tcl``
and ``flow/coupar_tpg/metal_eco.tcl``) starts from the release 1.2 databases,
which make rebuilds from the committed files, and ``make signoff`` signs off
the patched layouts with ``signoff/tpg_lane_eco.toml`` and
``signoff/coupar_tpg_eco.toml``.

Verification first
------------------

On the 1.2 RTL with only the bench patch, ``test=no_edge`` fails
(``BENCH FAIL (1778 errors)``, first at crossing 2: tower 5 expected 0x3dd,
observed 0x3f4) and ``test=config`` fails on REVISION (``reads 0x00000000,
expected 0x00000001``). With both patches every run passes, and
``tests/eco_mutants/run`` catches all four mutants of the new condition
(term dropped, 63 changed to 62, != changed to ==, inverted). The model's two
new cases fail on the 1.2 model and pass on the new one. ``test=no_edge``
takes the place of the second workload seed in the twelve-run list, since
sign-off allows twelve runs: it runs 60 crossings of random traffic at seed
2 with a third of the hits at rising code 63, and checks credits, spills,
state and flags through the tower words.

The patch
---------

The lane's window decision is an OR5 of its inverted terms, one of them the
inverted output of ``u_linear.enable[4]``. That output, and four of the six
``rising[4]`` outputs, also carry the scan chain on M5 and M6, so the first
plan, which tapped them, would have changed the upper masks (review row R29).
The patch ORs the code-63 detect into the gate's input A, a net of its own
on M1 to M3, and takes the rising bits where they run on M1 to M4:

::

   eco: decision gate _15019_ (OR5x2_ASAP7_75t_R), term A on _09062_
   eco: spare_20_inv_0 (INVx2_ASAP7_75t_R) A=_05215_, Y=eco_rising_2
   eco: spare_20_inv_1 (INVx2_ASAP7_75t_R) A=_05216_, Y=eco_rising_3
   eco: spare_20_nand2_0 (NAND2x1_ASAP7_75t_R) A=_09056_, B=_09054_, Y=eco_rising_1_0_not_ones
   eco: spare_20_nand2_1 (NAND2x1_ASAP7_75t_R) A=eco_rising_2, B=eco_rising_3, Y=eco_rising_3_2_not_ones
   eco: spare_16_nand2_1 (NAND2x1_ASAP7_75t_R) A=_09052_, B=_09051_, Y=eco_rising_5_4_not_ones
   eco: spare_20_or2_0 (OR2x2_ASAP7_75t_R) A=eco_rising_1_0_not_ones, B=eco_rising_3_2_not_ones, Y=eco_rising_3_0_not_ones
   eco: spare_20_nor2_0 (NOR2x1_ASAP7_75t_R) A=eco_rising_3_0_not_ones, B=eco_rising_5_4_not_ones, Y=eco_rising_no_edge
   eco: _15019_/A moved from _09062_ to eco_window_term
   eco: spare_16_or2_0 (OR2x2_ASAP7_75t_R) A=_09062_, B=eco_rising_no_edge, Y=eco_window_term
   eco: 17 nets touched, cells unchanged

At the top, bit 0 of the revision field moves from ``u_bit0_low`` to
``u_bit0_high``. The high cell's output hung on a net of its own with no
other pin, which the stage removes first (R30).

Routing held every other net as fixed special wiring and routed the changed
nets on M1 to M4 with no capacity left above; the new wiring was spliced into
the edited layout. On the first top run the global router refused the lanes'
M5 pins once the layer range stopped at M4 (GRT-0029), so the range stays and
the upper layers get no capacity instead. The written lane abstract holds the
same macro as release 1.2's, pin for pin, but lists the pins in another
order, so ``flow/lib/lef_equal.py`` compares the macros and the base file
stands for the patched lane.

Masks and frozen layers
-----------------------

=======  ==========================================  ==========================
level    masks changed (``scripts/mask_diff``)        ``[frozen]`` (sign-off)
=======  ==========================================  ==========================
lane     M1, M2, M3, M4, V1, V2, V3                  cells added, removed,
                                                     resized, moved: 0; nets
                                                     rerouted 17; base layers,
                                                     placement, pins, pin order,
                                                     outline, clock tree and
                                                     M5 to M9, V4 to V9: no
                                                     change
top      M1, M2, M3, M4, V1, V2, V3 (the eight       cells added, removed,
                                                     resized, moved: 0; nets
                                                     rerouted 1; all kept items
                                                     and layers unchanged
         patched lanes and the revision net)
=======  ==========================================  ==========================

Timing before and after
-----------------------

Sign-off worst slack (ps), release 1.2 against the patched layouts:

============  ==================  ==================
level, mode   1.2 setup / hold    1.2.1 setup / hold
============  ==================  ==================
lane, func    +67.0 / +8.8        +67.0 / +8.8
lane, shift   +2,536.6 / +8.8     +2,538.5 / +8.8
top, func     +105.0 / +29.4      +105.0 / +29.4
top, shift    +638.2 / +29.4      +638.2 / +29.4
============  ==================  ==================

No cell was resized. The patch adds four gate levels on the window decision,
whose worst endpoint had about 300 ps of slack at SS, so the lane's worst
paths are unchanged.

Working build
-------------

::

   SIGNOFF PASS tpg_lane_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL coupar_tpg_eco: 29 passed; failed: goals

The top's first run failed its own goal of no removed cell: the freed low tie
cell of revision bit 0 was left with no net, and the netlist comparison
counts such a cell as removed (placement and base layers did not change).
The ECO now passes the high cell's one-pin net to the low cell, as the pair
stood before, and ``--only frozen,goals`` then gave no cell added, removed,
resized or moved. Everything else passed in that run: frozen (17 items),
equiv, rtl, levels (on the lane's run), drop (VDD 1.74%, VSS 1.28%), the
mutant draws (all 30 and 20) and DRC and LVS. The lane's power in the
traffic window is 4.09 mW, and the draw caught 28 of 30 and 18 of 20, as on
release 1.2.

Own checks in the patched view (``make postcheck-eco``): flat timing (core
setup +59.8, hold +9.0, shift hold +9.0 ps), clock trees (core 456.0 / 68.0,
link 315.6 / 62.5 ps), Gray buses, SLVT, scan shift through 2 + 16 chains,
the shift-mode false paths and the die boundary pass, and the spare check
lists the eight taken spares and reads REVISION 1 from the layout. ``make
gatesim-eco`` passed ``test=relock``, ``test=skew8`` and ``test=no_edge`` on
the patched netlists with SDF at SS and FF.

Release run
-----------

The release run was made from a clean checkout of commit ``dfa6ffe`` with an
empty build folder linked under ``/var/cache``. ``make signoff`` there
rebuilds both release 1.2 layouts from the committed files, applies the
patches, runs the ECO stage and signs off the patched layouts::

    make signoff SIGNOFF_ARGS=--release     (105 min 15 s, exit 2 at its last step)
    make handoff                            (1 min 25 s, exit 0)

::

   SIGNOFF PASS tpg_lane_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS coupar_tpg_eco: 31 passed; not applicable: antenna, rebuilt, faults

``frozen`` held all 17 items at both levels (cells added, removed, resized,
moved: 0; nets rerouted 17 in the lane and 1 at the top), ``equiv`` compared
the patched netlists with the new RTL synthesized, ``levels`` took the
patched lane's run, and ``record`` compared every figure with the working
build's and passed. The patched DEF and GDS equal the working build's byte
for byte (lane ``3cfdd086...`` and ``deeb6aba...``, top ``11cd66da...`` and
``37e2097a...``; DEF first). Drop: lane 0.26% and 0.28%, top 1.74% and 1.28%. Mutant
draws: lane 28 of 30 and 18 of 20, top all 30 and 20. Every own step after the two sign-off runs passed: flat timing, clock
trees, Gray buses, SLVT, scan shift through 2 + 16 chains, the shift-mode
false paths, the die boundary, the spare check (the eight taken spares listed,
REVISION read as 1 from the layout), the timed netlist runs of ``relock``,
``skew8`` and ``no_edge`` at SS and FF, the own RTL checks and the patched
copy's checks (model cases, the four mutants, sign-off's bench at both
levels). The last step, ``pins-eco``, failed: it compares the patched top's
pin order with the committed ``views/coupar_tpg_pins.csv``, which still held
release 1.1's die, because the view had not been regenerated at release 1.2.
The regenerated file equals the one from release 1.2's build, and was
committed after the release (``bbf4c8a``); ``make pins-eco`` on the release
build then passed. No layout changed. The hand-off check passed, with the
PHY link and scan chain figures of release 1.2.

``make ci`` on a clean checkout of ``dfa6ffe``, with an empty ``HOME``, passed
whole after 2,304 s: its own part now also runs the patched copy's model
cases, the four mutants of the new condition and sign-off's bench on both
patched levels.

