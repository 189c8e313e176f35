====================
Coupar-TPG releases
====================

Each release of Coupar-TPG is one commit of this repository. Both levels of
that commit were signed off by the sign-off command with its release bars,
from a clean checkout and an empty build folder, and the hand-off folder was
built and checked from the same build. Layouts are not committed, but every
stage is keyed on the content of its inputs and the same inputs give the same
DEF and GDS byte for byte, so a release is rebuilt from its commit.

=======  ===========  ==================  ============================================
release  commit       records             what it changed
=======  ===========  ==================  ============================================
1.0      ``00e05ba``  013, 014            first release of both levels
1.0.1    ``0903d92``  015 to 017          shapes inside the die, open abstract pins,
                                          shift-mode views, shift hold cells off the
                                          functional paths
1.1      ``c8a55c2``  018 to 020          clock gates, power while traffic flows,
                                          smaller outline
1.2      ``0cc21df``  021                 spare cells, metal revision field, clock
                                          gates sized from their loads
1.2.1    ``8f1d730``  022, 023            metal-only change on 1.2, rising code 63
                                          never in time, REVISION 1
1.3      ``b735d6e``  024, 025            the 1.2.1 function on new base layers,
                                          signed off at 998 ps and at a fast grade
                                          of 907 ps
=======  ===========  ==================  ============================================

Rebuilding a release
====================

Clone the repository and check out the release commit. Make ``build/`` an
empty folder, or a link to an empty folder outside the checkout, and keep
``THREADS`` at its default of 8, because the stage keys hold it. Then run::

   git checkout <commit>
   make signoff SIGNOFF_ARGS=--release
   make handoff

``make signoff`` builds every level from synthesis to GDS, runs the sign-off
command with ``--release`` on the lane and then on the top, and then runs the
project's own post-layout checks, the timed netlist runs, the own RTL checks
and the pin order. ``make handoff`` writes ``build/handoff/`` and checks it
as the chip would. Both must exit 0, and both verdict lines must read
``SIGNOFF PASS``. The tools are those named in ``tools/README.rst`` of the
same commit. Each release below names what its own run differs in.

Release 1.0
===========

Release 1.0 is the first sign-off of both levels with the release bars on one
commit, ``00e05ba`` (record 013). It delivers the hand-off folder (GDS,
abstract, Liberty at three corners, netlists, SPEF, both modes' resolved SDC,
the PHY view and the pin order, with a manifest) and the check that reads it
as the chip would.
The flow has content-keyed stages from synthesis to GDS, an ECO stage on the
routed database (record 010), a clock file per block (record 011) and a GDS
writer without timestamps. RTL freeze is at ``30bd064``, with one change after
it for a report (record 012).

Verdicts of the release run (record 013)::

   SIGNOFF PASS tpg_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS coupar_tpg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

====================================  ===============  ============================  ======
figure                                lane             top or through the hierarchy  record
====================================  ===============  ============================  ======
setup at SS, func (sign-off)          +38.9 ps         +72.3 ps                      013
hold at FF, func / shift (sign-off)   +8.2 / +7.5 ps   +19.5 / +32.8 ps              013
flat timing, setup SS / hold FF                        +35.2 / +8.9 ps               013
core insertion / skew                                  438.0 / 59.8 ps               013
link insertion / skew                                  237.7 / 45.4 ps (worst lane)  013
static drop, VDD / VSS                0.25 / 0.30%     1.41 / 1.39%                  013
power, whole workload run at TT       5.81 mW          87.7 mW                       013
PHY link, setup SS / hold FF                           +302.9 / +1,424.4 ps          013
die area                              5,745.2 um2      79,107 um2                    013
====================================  ===============  ============================  ======

The release is rebuilt from ``git checkout 00e05ba`` with the commands above.
After its hand-off, ``signoff run --release`` was run again on each level of
the same build and gave the same verdicts.

Open at release 1.0:

* The SRAM is the kit's typical-only ``fakeram7_256x32`` without layout, so
  its cell in the GDS is empty and every SRAM path figure is an estimate.
* The kit's extraction rules hold one RC corner, so the slow, fast and typical
  parasitics are one extraction. The top's Liberty covers the functional mode
  only (closed in 1.0.1).
* The top abstract has M5 obstructions over its signal pins (closed in 1.0.1).
* The buffer-full test runs without lane skew and sees the stuck read pointer
  bit only through the write side's view of a drain. The core reset test
  asserts at two phases only, and no test runs at the smallest release delay.
  The sign-off bench list takes twelve runs, so ``test=core_reset`` runs in
  ``scripts/reset_outputs`` only and the second ``skewmax`` seed left the list.
* The timed netlist runs do not judge a synchronizer's first stage, later reset
  synchronizer stages, scan inputs behind a lockup latch or reset assertions,
  and they use the RVT models' function for LVT and SLVT cells.
* The top's power counts each lane and SRAM from its view. Record 008's
  41.3 mW was later traced to a sum that left the lanes out (record 014).

Release 1.0.1
=============

Release 1.0.1 is commit ``0903d92`` (record 017). The rows start one row
inside the south and north edges, so every shape of every layer lies inside
the die (record 015). Every signal pin of both abstracts is free on its layer
and open to the die edge, with M6 closed over the pins. The hand-off gains
shift-mode Liberty of the top at SS and FF and a check that times all 16 scan
chains through it. Shift hold cells go on the scan-in branch instead of the
functional paths, which gave the top's worst setup path 16.6 ps. Tests were
added for the nine mutants that the 1.0 draws left alive, of which six are
killed by bench checks and three are proved to change no port (record 016).

Verdicts of the release run (record 017)::

   SIGNOFF PASS tpg_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS coupar_tpg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

====================================  ===============  ============================  ======
figure                                lane             top or through the hierarchy  record
====================================  ===============  ============================  ======
setup at SS, func (sign-off)          +26.8 ps         +88.9 ps                      017
hold at FF, func / shift (sign-off)   +7.8 / +7.8 ps   +24.8 / +33.2 ps              017
flat timing, setup SS / hold FF                        +19.8 / +8.2 ps               017
core insertion / skew                                  422.8 / 56.7 ps               017
link insertion / skew                                  241.5 / 45.8 ps (worst lane)  017
static drop, VDD / VSS                0.33 / 0.27%     1.43 / 1.40%                  017
lane power, traffic window at TT      8.02 mW                                        018
PHY link, setup SS / hold FF                           +306.8 / +1,420.3 ps          017
die area                              5,745.2 um2      79,107 um2                    017
====================================  ===============  ============================  ======

The release is rebuilt from ``git checkout 0903d92`` with the commands above.
``make signoff`` took 75 min 13 s and left the checkout unchanged.

Open at release 1.0.1:

* The SRAM and the one RC corner, as in 1.0. The SRAM model charges 2.83 mW
  at the workload, above the 2 mW that the specification budgets for the drop.
* Power while traffic flows was not measured in the release (record 018
  measured it afterwards), lanes 1 to 7 take lane 0's activity, and glitch
  power is not counted.
* Mutant 1 of the 1.0 lane draw is killed only by ``test=saturation``, which
  is outside the twelve-run list. Mutants 5 to 7 change no port.
* The test weaknesses and timed netlist exceptions of 1.0 stay.
* The lane's setup slack fell from +38.9 to +26.8 ps on the new placement,
  because the repair after global routing sized cells for area down to its
  10 ps margin (record 015).
* The hand-off's shift check assumes an ideal chip scan clock, so a chip scan
  tree later than the block's latest registers eats into the 262.7 ps of
  ``scan_out`` hold at FF.

Release 1.1
===========

Release 1.1 is commit ``c8a55c2`` (records 019 and 020). It puts clock gates
behind ``tpg_clock_gate`` on the register banks that load on few edges (99 in
each lane and 11 at the top), with ``test_mode`` as their test enable, places
them at the centres of their banks and sizes the trees from their loads. The
scan clock gets repeaters on its net to the clock muxes. Sign-off now measures
power in the traffic window of the workload run, and ``make power-breakdown``
splits it by part, unit, kind and clock tree (record 018). The lane draws
52% less than in release 1.0.1, well within its own goal of 6.01 mW (25%
less). The outline shrank
to 36.72 x 124.2 um for the lane and 365.04 x 182.52 um for the top. Of 20
clock gate enables stuck at 1 and at 0 (``scripts/gate_mutants``), the bench
catches 17, and 3 are proved to change no port that reads them.

Verdicts of the release run (record 020)::

   SIGNOFF PASS tpg_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS coupar_tpg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

====================================  ===============  ============================  ======
figure                                lane             top or through the hierarchy  record
====================================  ===============  ============================  ======
setup at SS, func (sign-off)          +61.5 ps         +116.4 ps                     020
hold at FF, func / shift (sign-off)   +7.9 / +7.9 ps   +18.7 / +26.8 ps              020
flat timing, setup SS / hold FF                        +57.5 / +8.1 ps               020
core insertion / skew                                  487.1 / 73.5 ps               019
link insertion / skew                                  322.7 / 63.6 ps (worst lane)  019
static drop, VDD / VSS                0.21 / 0.22%     1.63 / 1.30%                  020
lane power, traffic window at TT      3.85 mW          72.8 mW (sign-off)            020
PHY link, setup SS / hold FF                           +376.4 / +1,388.0 ps          020
die area                              4,560.6 um2      66,627 um2                    020
mutant draws caught                   28/30, 17/20     30/30, 20/20                  020
====================================  ===============  ============================  ======

The release is rebuilt from ``git checkout c8a55c2`` with the commands above.
``make signoff`` took 91 min 47 s. Note that ``make ci`` fails on this commit in the
lane's placement checks, because the floorplan chain check read a gated
register's clock as its gate's output. The check was mended in ``f02a610``
without a layout change, and the release run does not include ``make ci``.

Open at release 1.1:

* Top hold is lower than in 1.0.1, though met. Functional hold at FF is
  +18.7 ps against +24.8 ps, because the gated APB hold registers are clocked
  a gate later. Shift hold is +26.8 ps against +33.2 ps at ``bc_zero``, whose
  shift hold cells were cut back for the same path's setup.
* The gated lane's trees are about 60 ps deeper, so link insertion uses
  322.7 ps of its 350 ps (improved in 1.2).
* The top's drop on VDD is 1.63% of its 2.0% share, because the smaller die
  lost the top row of VDD bumps (improved in 1.2).
* The SRAMs take 22.9 of the block's 57.2 mW and have no clock gate. Their
  figure is the kit model's estimate.
* The command gate's mutant proof assumes that no APB setup phase arrives
  while the core side is busy. After an APB reset this holds by about 10 core
  cycles, not by proof, and no test covers it. The testbench reads APB data as
  2-state values.
* Of the lane's draw, the write address constant of ``u_linear.valid`` is not
  explained (explained in 1.2 as mutant 28), and the inverted clock of a frame
  register gate is explained by reasoning only.
* Two testbench weaknesses stood in ``signoff/pending``, the PARTIAL_FRAMES
  clear and ``states_known(lane)`` (both mended in 1.2).
* The SRAM, the RC corner, mutant 1, the test weaknesses, the timed netlist
  exceptions and the ideal chip scan clock of the earlier releases stay.

Release 1.2
===========

Release 1.2 is commit ``0cc21df`` (record 021). It puts spare cells and a
metal revision field into the base layers of both levels, so that a logic fix
after tape-out needs new metal and via masks only.

* Spare groups are placed from the logic's density, fixed in one row each,
  and reach groups are added wherever a cell is more than 12 um from a group
  after placement or repair. Every logic cell lies within 15 um of a group
  (``make spare-cells``). Inputs are tied, outputs open and flops off the
  chains.
* REVISION (0x000C) comes from four tie cell pairs behind
  ``tpg_metal_revision``, each pair abutting and fixed, and reads 0.
* The lane's 58% counts the spares, so the lane is 36.72 x 126.36 um and the
  top 367.52 x 183.76 um.
* Clock gates are sized from their loads (``size_clock_gates``), and the lane
  tree is built again above them.
* Hold margins were raised for sign-off's bars, and the top's grid gained a
  third VDD strap on M8 in each pitch.
* The two testbench weaknesses of 1.1 are mended, and the lane draw's mutant
  91 is now caught. The plan of this release was reviewed before its layout
  work was fixed (design review R28 to R35).

Verdicts of the release run (record 021)::

   SIGNOFF PASS tpg_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS coupar_tpg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

====================================  ===============  ============================  ======
figure                                lane             top or through the hierarchy  record
====================================  ===============  ============================  ======
setup at SS, func (sign-off)          +67.0 ps         +105.0 ps                     021
hold at FF, func / shift (sign-off)   +8.8 / +8.8 ps   +29.4 / +29.4 ps              021
flat timing, setup SS / hold FF                        +59.8 / +9.0 ps               021
core insertion / skew                                  456.0 / 68.0 ps               021
link insertion / skew                                  315.6 / 62.6 ps (worst lane)  021
static drop, VDD / VSS                0.26 / 0.28%     1.74 / 1.28%                  021
lane power, traffic window at TT      4.08 mW                                        021
spare groups                          31 full, 527     12 full and 125 reach, 704    021
                                      cells, 1.8%      cells, 4.6%
largest distance to a spare group     11.88 um         11.88 um                      021
PHY link, setup SS / hold FF                           +372.5 / +1,389.9 ps          021
mutant draws caught                   28/30, 18/20     30/30, 20/20                  021
====================================  ===============  ============================  ======

The release is rebuilt from ``git checkout 0cc21df`` with the commands above.
``make signoff`` took 110 min 21 s, and ``make ci`` passed whole on this commit.
The committed pin view ``views/coupar_tpg_pins.csv`` at this commit still
holds release 1.1's die. ``make signoff`` rewrites it before the hand-off, so
the hand-off carries the right file, but the checkout shows the view as
changed after the run. The regenerated view is committed from ``bbf4c8a`` on.

Open at release 1.2:

* At the top the spares take 4.6% of the logic area, above the plan's 2%,
  because the reach rule needs small groups along the strips and channels where
  the logic is thin.
* The top's core tree through the hierarchy reaches 456.0 ps, against
  428.5 ps on an earlier 1.2 layout and 487.1 ps in release 1.1, before gate
  sizing. The grid and hold changes of the last top runs moved it. It is within
  its 600 ps.
* The lane draws 4.08 mW in the traffic window, against 3.85 mW in release
  1.1, from the larger clock pins of the DC gates and the workload's link data,
  which both simulators now seed alike. The SRAMs stay ungated.
* The command gate's proof assumption and the 2-state APB reads of 1.1 stay.
* Of the lane's draw, the inverted clock of a frame register gate is
  explained by reasoning only, and mutant 28 by hand-made copies and reasoning.
* The SRAM, the RC corner, mutant 1, the test weaknesses, the timed netlist
  exceptions and the ideal chip scan clock of the earlier releases stay.

Release 1.2.1
=============

Release 1.2.1 is a metal-only change of release 1.2, made with spare cells
alone, on commit ``8f1d730`` (records 022 and 023). A rising TDC code of 63
(no edge) is never in time any more, whatever the window, and REVISION reads
1. Only M1 to M4 and V1 to V3 differ from release 1.2. The RTL, bench and
model changes stand as patches in ``eco/1.2.1`` of that commit. The new rule
went into the specification, the interface, the model and the bench first.
``test=no_edge`` and the model's new cases fail on 1.2 and pass on 1.2.1, and
all four mutants of the new condition are caught. Sign-off's ``[frozen]``
table holds the base layers, placement, pins, pin order, outline, clock tree
and every shape on M5 to M9 and V4 to V9 at both levels, and ``equiv``
compares the patched netlists with the new RTL synthesized. Timing closed
without resizing.

The release was first cut on ``dfa6ffe`` (record 022). Its ``make signoff``
signed off both patched levels but exited 2 at the last step, the pin order
comparison, because the committed pin view still held release 1.1's die.
Commit ``8f1d730`` holds the regenerated view (``bbf4c8a``) and differs from
``dfa6ffe`` in no RTL, bench, patch, constraint, flow or sign-off file. Its
release run passed every step with the same layouts byte for byte (record
023).

Verdicts of the release run of ``8f1d730`` (record 023)::

   SIGNOFF PASS tpg_lane_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS coupar_tpg_eco: 31 passed; not applicable: antenna, rebuilt, faults

====================================  ===================  ==========================  ======
figure                                lane                 top                         record
====================================  ===================  ==========================  ======
masks changed against 1.2             M1 to M4, V1 to V3   M1 to M4, V1 to V3          022
cells added, removed, resized, moved  0, 0, 0, 0           0, 0, 0, 0                  023
nets rerouted                         17                   1                           023
spares used                           8 of 496             none, revision bit 0 moved  022
                                                           to its high tie cell
setup SS / hold FF, func              +67.0 / +8.8 ps      +105.0 / +29.4 ps           023
setup SS / hold FF, shift             +2,538.5 / +8.8 ps   +638.2 / +29.4 ps           022
flat timing, setup SS / hold FF                            +59.8 / +9.0 ps             022
core insertion / skew                                      456.0 / 68.0 ps             022
link insertion / skew                                      315.6 / 62.5 ps             022
static drop, worst rail               0.28%                1.74%                       023
power (sign-off)                      4.09 mW              74.6 mW                     023
PHY link, setup SS / hold FF                               +372.5 / +1,389.9 ps        023
mutant draws caught                   28/30, 18/20         30/30, 20/20                023
====================================  ===================  ==========================  ======

The release is rebuilt from ``git checkout 8f1d730`` with the commands above.
On that commit ``make signoff`` rebuilds both release 1.2 layouts from the
committed files, applies the patches to a copy in ``build/eco/src``, runs the
ECO stage and the mask comparison at both levels, and signs off the patched
lane and then the patched top with ``signoff/tpg_lane_eco.toml`` and
``signoff/coupar_tpg_eco.toml``. It then runs the own post-layout checks in
the patched view ``build/eco/view``, the timed netlist runs of ``relock``,
``skew8`` and ``no_edge`` at SS and FF, the own RTL checks, the patched
copy's tests and the pin order. ``make handoff`` hands off the patched
layouts. The run took 121 min 49 s, and ``make ci`` passed whole on this commit.
On the same commit, ``make signoff RELEASE_SIGNOFF="signoff-lane signoff-top
postcheck gatesim-sdf ci-own pins"`` signs off the release 1.2 layouts that
the change starts from.

Open at release 1.2.1, besides those of release 1.2:

* ``test=no_edge`` takes the place of the second workload seed in the patched
  bench's list, because sign-off takes twelve runs at most. The workload at
  seed 1 stays.
* The mutants of the new condition are an own check
  (``tests/eco_mutants/run`` of the patched copy, in ``make ci``), since the
  sign-off draw of the patched RTL need not pick them.

Release 1.3
===========

Release 1.3 is made from commit ``b735d6e`` (records 024 and 025) and is
described in the README while it is current. Its ``make signoff`` runs four
sign-off configurations: ``tpg_lane``, ``coupar_tpg``, ``tpg_lane_fastgrade``
and ``coupar_tpg_fastgrade``.
