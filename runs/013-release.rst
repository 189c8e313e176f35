Release 1.0
===========

The release run was made from a clean checkout of commit ``00e05ba`` with an
empty build folder linked under ``/var/cache``::

    make signoff SIGNOFF_ARGS=--release
    make handoff

After the hand-off, ``signoff run --release`` was run again on each level of
the same build, each whole and with its own output folder, and passed with
the same verdicts (``SIGNOFF PASS tpg_lane: 28 passed``,
``SIGNOFF PASS coupar_tpg: 30 passed``).

``make signoff`` built both levels from synthesis to GDS, ran the sign-off
command with ``--release`` on the lane and then on the top (the release bars,
with the locked limits compared and nothing pending), and then the project's
own post-layout checks, the timed netlist runs, the own RTL checks and the pin
order. The build repeated the working build byte for byte: the final DEF and
GDS of both levels had the same hashes (lane DEF ``237fcb97...``, GDS
``bec15445...``; top DEF ``5da2df0d...``, GDS ``24e300ac...``).

An earlier whole run of the lane from a clean checkout, without ``--release``,
failed only ``record``: the committed figures still held the lane's setup
slack from before the frame banks were renumbered (+59.8 against +38.9 ps,
outside the 20 ps tolerance). The figures were recorded again with
``--record`` on the same layouts before the release commit.

Verdicts
--------

Lane::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  placement    4 of 4 items passed, 37 s
   PASS  lvs          7 of 7 items passed, 83 s
   PASS  routing      6 of 6 items passed, 108 s
   PASS  grid         7 of 7 items passed, 152 s
   PASS  crossings    5 of 5 items passed, 181 s
   PASS  coverage     3 of 3 items passed, 197 s
   PASS  bench        16 of 16 items passed, 197 s
   PASS  parasitics   3 of 3 items passed, 233 s
   PASS  electrical   13 of 13 items passed, 233 s
   PASS  slack        36 of 36 items passed, 234 s
   PASS  corners      11 of 11 items passed, 234 s
   PASS  rtl          6 of 6 items passed, 264 s
   PASS  equiv        5 of 5 items passed, 307 s
   PASS  clocks       13 of 13 items passed, 565 s
   PASS  constrained  19 of 19 items passed, 565 s
   PASS  exceptions   3 of 3 items passed, 566 s
   PASS  sdc          21 of 21 items passed, 566 s
   PASS  drc          3 of 3 items passed, 924 s
   PASS  power        4 of 4 items passed, 1348 s
   PASS  ir           2 of 2 items passed, 1427 s
   PASS  gatesim      24 of 24 items passed, 1460 s
   PASS  mutants      2 of 2 items passed, 1763 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_channels_per_crossing=192 bench_latency_cycles=15 synth_cells=19821 die_area_um2=5745.2 core_area_um2=5745.2 cell_area_um2=3456.8 wire_length_um=95382 power_mw=5.8089 period_ns=0.998 setup_slack_ns=0.038881 hold_slack_ns=0.00746 timed_endpoints=21480 exceptions=25 excepted_endpoints=3012 max_delays_ns=6.912
   SIGNOFF PASS tpg_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  equiv        6 of 6 items passed, 53 s
   PASS  crossings    8 of 8 items passed, 58 s
   N/A   antenna      the kit has no antenna rules
   PASS  rtl          6 of 6 items passed, 98 s
   PASS  coverage     3 of 3 items passed, 108 s
   PASS  bench        25 of 25 items passed, 189 s
   PASS  parasitics   3 of 3 items passed, 202 s
   PASS  electrical   13 of 13 items passed, 203 s
   PASS  slack        42 of 42 items passed, 203 s
   PASS  corners      11 of 11 items passed, 203 s
   PASS  grid         7 of 7 items passed, 229 s
   PASS  placement    4 of 4 items passed, 236 s
   PASS  power        12 of 12 items passed, 291 s
   PASS  gatesim      24 of 24 items passed, 295 s
   PASS  macros       11 of 11 items passed, 296 s
   PASS  clocks       13 of 13 items passed, 328 s
   PASS  constrained  19 of 19 items passed, 328 s
   PASS  exceptions   3 of 3 items passed, 329 s
   PASS  sdc          30 of 30 items passed, 330 s
   PASS  lvs          7 of 7 items passed, 339 s
   PASS  routing      5 of 5 items passed, 360 s
   PASS  ir           2 of 2 items passed, 513 s
   PASS  drc          3 of 3 items passed, 1295 s
   PASS  mutants      2 of 2 items passed, 1540 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_channels_per_crossing=192 bench_latency_cycles=15 synth_cells=4589 die_area_um2=79107 core_area_um2=79033 cell_area_um2=1335.3 wire_length_um=1.6516e+05 power_mw=87.732 period_ns=0.998 setup_slack_ns=0.072302 hold_slack_ns=0.019451 timed_endpoints=7476 exceptions=33 excepted_endpoints=315 max_delays_ns=16.112
   SIGNOFF PASS coupar_tpg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Timing per level and mode
-------------------------

Worst slack of each kind of check from the release runs. Every check had a
total negative slack of 0.

=====================  ==============  ==============  ==============  ==============
check                  lane, func      lane, shift     top, func       top, shift
=====================  ==============  ==============  ==============  ==============
setup, SS              +38.9 ps        +2,486.8 ps     +72.3 ps        +559.3 ps
setup, FF              +150.5 ps       +2,589.9 ps     +237.9 ps       +759.0 ps
recovery, SS           +935.3 ps       +795.5 ps       +933.6 ps       +494.7 ps
output setup, SS       +254.2 ps       +7,403.1 ps     +84.2 ps        +7,251.4 ps
hold, SS               +26.9 ps        +26.9 ps        +58.6 ps        +76.0 ps
hold, FF               +8.2 ps         +7.5 ps         +19.5 ps        +32.8 ps
output hold, FF        +51.1 ps        +51.9 ps        +61.6 ps        +67.1 ps
=====================  ==============  ==============  ==============  ==============

Own checks on the same build
----------------------------

==================================  ====================================================
check                               result
==================================  ====================================================
flat timing, func                   setup SS +35.2 ps (core), hold FF +8.9 ps, TNS 0
flat timing, shift                  setup SS +2,294.3 ps, hold FF +8.9 ps, TNS 0
core insertion / skew (flat, SS)    438.0 / 59.8 ps (limits 600 / 100)
link insertion / skew (flat, SS)    237.7 / 45.4 ps worst lane (limits 350 / 80)
Gray buses, SS                      write 117.0 to 125.8 ps, skew 8.7 ps; read 75.7 to
                                    98.7 ps, skew 23.0 ps (every lane alike)
Gray buses, FF                      write 54.6 to 58.2 ps, skew 3.6 ps; read 38.6 to
                                    46.3 ps, skew 7.7 ps
SLVT share                          lane 1.3%, top 5.7%
scan shift                          2 lane chains of 2,667 flops, 16 top chains, intact
shift false paths                   1,019 lane and 81 top endpoints proved
buffer depths, reset X check        pass (16, 24, 25, 30; seeds 1 to 3)
buffer-full mutants                 RTL passes, stuck-at-0 and stuck-at-1 copies fail
output reset check                  RTL passes, both copies without the reset fail
IR drop, per rail                   lane VDD 0.25%, VSS 0.30%; top VDD 1.41%, VSS 1.39%
DRC, LVS                            0 violations both levels (13,282 and 88,422 stock
                                    markers not judged), LVS pass
==================================  ====================================================

Timed netlist runs
------------------

``test=relock`` and ``test=skew8`` on the final netlists, with SDF written
from the final parasitics and annotated by the simulator, 180,205 instances
annotated of 180,205. A synchronizer's first stage resolves a timing
violation to a random level (133 flops, 5,208 checks); every other check is
judged once power-up is over.

======  ======  ====  ======  =========  ==========  ================  ==========
test    corner  seed  result  simulated  wall        judged violations metastable
======  ======  ====  ======  =========  ==========  ================  ==========
relock  SS      1     pass    48.0 us    161 s       0                 1,272
relock  FF      1     pass    48.0 us    162 s       0                 499
skew8   SS      1     pass    47.0 us    134 s       0                 882
skew8   FF      1     pass    47.0 us    125 s       0                 257
relock  SS      2     pass    49.0 us    195 s       0                 1,152
relock  FF      2     pass    49.0 us    174 s       0                 860
skew8   SS      2     pass    47.0 us    136 s       0                 35
skew8   FF      2     pass    47.0 us    129 s       0                 14
======  ======  ====  ======  =========  ==========  ================  ==========

Seed 1 ran inside ``make signoff``; seed 2 ran after it on the same build with
``make gatesim-sdf GATESIM_OPTIONS="--seed 2"``. At seed 2 relock ran its 20
relocks (numbered 0 to 19) with 304 crossings checked and 0 errors, and skew8
checked 223 crossings with 0 errors.

A run with lane 0's core clock made 300 ps late in its SDF fails with 1,305
judged violations, so the annotation acts.

Hand-off
--------

``make handoff`` built ``build/handoff/`` in 61 s and its check passed: the
abstract read back against the final DEF and the pin order, both modes' SDC
read in plain STA, and ``rx_data0`` from the PHY view into the top's view at
setup SS +302.9 ps and hold FF +1,424.4 ps, while a copy of the PHY view
launching at 2.0 ns failed by 447.1 ps. The manifest lists 26 files: GDS of
both levels, the top's abstract, Liberty of both levels at slow, fast and
typical, netlists with and without supply pins, SPEF of each level per corner
name (one extraction), both modes' SDC, the PHY views, the pin order and the
link check's netlist and constraints.

Left out or unchecked
---------------------

The SRAM is typical-only and empty in the GDS, so its path figures are
estimates. The top's power of 87.7 mW on the workload counts each lane and
SRAM from its view and was not compared with a flat power run.
