Release 1.3 on commit b735d6e
=============================

Release 1.3 is the 1.2.1 function on new base layers, signed off at the
functional 998 ps and at the fast grade's 907 ps on one layout per level
(record 024 gives the layout work). Its commit is ``b735d6e``.

A first release run on ``70d8275`` was stopped in its top sign-off, because
the own lane link test that ``scripts/buffer_depths`` runs in ``ci-own``, the
step after the sign-off runs, still expected the 1.2 rule for a rising code
of 63; ``make ci`` had failed there on the same commit. The test was mended
in ``46b6c7f`` (test only), and the release was started again from a clean
checkout.

Release run
-----------

A clean checkout of ``46b6c7f`` with an empty build folder linked under
``/var/cache``, ``make signoff SIGNOFF_ARGS=--release`` (2 h 22 min, exit 2).
It built both levels and signed off the lane, the top and the fast-grade lane,
and the fast-grade top failed its record check alone::

   SIGNOFF PASS tpg_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS coupar_tpg: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS tpg_lane_fastgrade: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL coupar_tpg_fastgrade (not signed off): 29 passed; failed: record; ...
           fail power_mw: 80.985, recorded as 77.68 (within 1.55)

The top's power counts each lane with the power of the lane's own run. In the
release run the fast-grade lane run (4.549 mW) exists when the fast-grade top
runs, while the working build had recorded the fast-grade top with only the
functional lane run (4.136 mW); 8 x 0.413 mW is the difference. Commit
``b735d6e`` records 80.985 mW, and changes nothing else. The checkout was moved
to it, and on the same build::

   signoff run signoff/coupar_tpg_fastgrade.toml -j 8 --release      (34 min 48 s, exit 0)
   make postcheck gatesim-sdf ci-own pins                            (37 min 23 s, exit 0)
   make handoff                                                      (exit 0)

::

   SIGNOFF PASS coupar_tpg_fastgrade: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The remaining steps are those that ``make signoff`` runs after the four
sign-off runs. The first ``make handoff``, chained after the failed ``make
signoff`` on ``46b6c7f``, had also passed on this build; the one above ran
after every other step.

The own post-layout checks (flat timing at 998 and 907 ps, clock trees, Gray
buses, SLVT share, scan shift, shift-mode false paths, shapes inside the die,
spare groups), the timed netlist runs of ``relock``, ``skew8`` and
``no_edge`` at SS and FF, the own RTL checks and the pin order, which equals
the committed view, all passed. The status
line of every sign-off check is in ``runs/reports/1.3/signoff.txt``. The
final DEF and GDS of both levels equal those of the working build of record
024 byte for byte (lane GDS ``e1c28186...``, top GDS ``79c1c050...``, top
DEF ``1d36c0d6...``). ``make ci`` passed whole on ``46b6c7f`` from a clean
checkout with an empty ``HOME`` (40 min 15 s, ``ci: every step passed``),
and again on ``b735d6e`` (43 min 39 s, ``ci: every step passed``).

Figures
-------

=================================  ==================  ==================
item                               998 ps              907 ps
=================================  ==================  ==================
lane setup SS / hold FF            +136.7 / +11.3 ps   +45.7 / +11.3 ps
lane setup FF                      +173.9 ps           +31.9 ps
top setup SS / hold FF             +142.2 / +30.0 ps   +51.2 / +30.0 ps
flat setup SS / hold FF (func)     +132.3 / +12.1 ps   +41.3 / +12.1 ps
flat hold FF (shift)               +12.1 ps            +12.1 ps
lane power, traffic window         4.136 mW            4.549 mW
top power                          75.17 mW            80.99 mW
static drop, lane / top            0.36% / 1.48%       0.40% / 1.57%
mutant draws, lane                 28/30, 18/20        28/30, 18/20
mutant draws, top                  30/30, 20/20        30/30, 20/20
=================================  ==================  ==================

Timed netlist runs with SDF: at 998 ps in the release run (``make
gatesim-sdf``, all six pass with no violation after power-up, ``runs/reports/1.3/gatesim.txt``), and at 907 ps, with the links at 2,834 ps as
the bench derives them, on the working build (``make gatesim-sdf-fastgrade``,
same layouts): all six runs pass with no violation after power-up
(``runs/reports/1.3/fastgrade/gatesim.txt``).

::

   test    corner seed  result    simulated     wall  instances         left out   violations metastable   resets
   relock  ss     1     PASS        47.6 us    159 s  133845/133845     0                   0       1202       19
       2274 violations during power-up, not judged
   relock  ff     1     PASS        47.6 us    156 s  133845/133845     0                   0        157        9
       148 violations during power-up, not judged
   skew8   ss     1     PASS        46.8 us    156 s  133845/133845     0                   0       1658        0
       2274 violations during power-up, not judged
   skew8   ff     1     PASS        46.8 us    148 s  133845/133845     0                   0        467        0
       148 violations during power-up, not judged
   no_edge ss     1     PASS        79.4 us    185 s  133845/133845     0                   0        347        0
       2274 violations during power-up, not judged
   no_edge ff     1     PASS        79.4 us    181 s  133845/133845     0                   0        722        0
       148 violations during power-up, not judged
   first_stage flops: 133
   reset_stage flops: 27

The hand-off check passed, with the grade's constraints read alone at SS and
FF and compared with the authored ones at 907 and 2,834 ps.

Not met or open: the link trees' 20 ps margin under 350 ps (19.5 ps), the
capture cycle of ``bc_zero`` (design review R36), ``bc_zero``'s own flat
budget (R37), the SRAM's typical-only view (R40) and the top's spare share
(4.6%), as the README lists.
