# Coupar-TPG

Coupar-TPG is the charge-and-TDC pulse combiner of a hadron calorimeter
trigger-primitive ASIC, in ASAP7 at a 1.002 GHz core clock. Eight lane
partitions (`tpg_lane`, hardened once and placed eight times) each take one
64-bit front-end link, check and buffer its frames, and process one channel
per core cycle. The top (`coupar_tpg`) aligns the bunch count, holds the APB
registers and one 256 x 32 template SRAM per lane, and sums and compresses
the towers into 8 x 12-bit trigger primitives. The design is described in
[doc/specification.rst](doc/specification.rst), its ports and registers in
[doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the hand-off in
[doc/integration.rst](doc/integration.rst).

![Routed top level: eight lane columns on the south edge, SRAMs in the north strip](runs/coupar_tpg.png)

**Status: release 1.0.1. Both levels are signed off by the sign-off command with its release bars (`SIGNOFF PASS tpg_lane: 28 passed`, `SIGNOFF PASS coupar_tpg: 30 passed`) on one commit, from a clean checkout and an empty build folder, and every own post-layout check, the timed netlist runs and the hand-off check pass on the same build. 1.0.1 keeps every shape inside the die, opens the abstracts' signal pins, adds shift-mode timing views of the top, moves the shift hold cells off the functional paths and adds tests for the mutants that the 1.0 draws left alive. What it leaves open is listed below.**

## Targets and results

Figures come from the release run of commit `0903d92` (record
[runs/017-release-1.0.1.rst](runs/017-release-1.0.1.rst)), made from a clean
checkout and an empty build folder. "sign-off" and the make targets in the
last column name that run's steps. Timing is at SS, 0.63 V, 100 C with 5% OCV,
hold at FF. Figures on SRAM paths are estimates, because the SRAM has a
typical timing view only.

| target | requirement | lane | top or through the hierarchy | run |
|---|---|---|---|---|
| core clock, setup at SS, func | 998 ps, 30 ps uncertainty | +26.8 ps, TNS 0 | +88.9 ps, TNS 0; flat +19.8 ps | sign-off; `make flat-timing` |
| link clocks, setup at SS | 3,118 ps, 95 ps uncertainty | in the above | flat +309.6 ps (worst lane) | `make flat-timing` |
| APB clock, setup at SS | 10 ns, 300 ps uncertainty | | flat +4,039.9 ps | `make flat-timing` |
| hold at FF, func | 10 ps uncertainty | +7.8 ps | +24.8 ps; flat +8.2 ps | sign-off; `make flat-timing` |
| hold at FF, shift (scan clock 100 MHz) | 10 ps uncertainty | +7.8 ps | +33.2 ps; flat +8.2 ps | sign-off; `make flat-timing` |
| setup at SS, shift | 10 ns | +2,524.5 ps | +631.5 ps; flat +2,349.2 ps | sign-off; `make flat-timing` |
| lane data valid 1,250 ps after `rx_clk` | no negative slack | timed at the pin, in setup and hold above | PHY view into the top view: setup SS +306.8 ps, hold FF +1,420.3 ps | sign-off; `make handoff` |
| trigger-primitive output, 450 ps output delay | no negative slack | | +128.3 ps at SS | sign-off |
| core insertion / skew through the hierarchy | 600 ps / 100 ps | 140.7 / 19.9 ps inside the lane | 422.8 / 56.7 ps | `make clock-tree` |
| link insertion / skew | 350 ps / 80 ps | 140.6 / 18.5 ps inside the lane | 241.5 / 45.8 ps (worst lane) | `make clock-tree` |
| Gray pointer buses, both corners | 800 ps, 150 ps bit skew | | 126.8 ps, 53.9 ps skew at SS (every lane alike) | `make gray-bus` |
| SLVT share | 25% or less | 5.5% | 5.9% | `make slvt-share` |
| static IR drop, per rail | 3% in all, shared 1% lane and 2% top | VDD 0.33%, VSS 0.27% | VDD 1.43%, VSS 1.40% | sign-off |
| throughput | 192 channels per crossing | | 192 | bench, `test=workload` |
| latency, slot issue to `tp_data` | 16 cycles at most | | 15 | bench, `test=workload` |
| eight lanes release each crossing in one core cycle with 8 words of skew | every crossing | | pass on RTL and on the final netlists with SDF at SS and FF | bench `test=skew8`; `make gatesim-sdf` |
| same latency over 20 relocks with random clock phase | every relock | | pass on RTL and on the final netlists with SDF at SS and FF | bench `test=relock`; `make gatesim-sdf` |
| outline | 2:1, long side south | 40.608 x 141.48 um | 397.76 x 198.88 um | final DEF; sign-off goals |
| every shape inside the die | | pass | pass | `make gds-boundary` |
| lane utilization at the start of placement | 58% | 58.0% of the rows (58.7% with taps), 60.5% placed | | floorplan |
| plain channels between partitions | 12 um or less | | 4.32 um | floorplan |
| layers | lanes M1 to M6, top M7, M8 and M9 power | M1 to M6 | M1 to M7, power on M8 and M9 | sign-off routing |
| placed instances (estimate) | 26,000 per lane, 14,000 top | 22,601 | 17,682 and 16 macros; 198,490 in all against 222,000 | `scripts/cell_counts.py` |
| scan shift through every chain | intact | 2 chains | 16 chains | `make scan-shift` |
| DRC, LVS, router | no class beyond a stock block's | 0, pass, 0 | 0, pass, 0 | sign-off |
| abstract pin access | every signal pin free on its layer, open to the edge | 223 of 223 | 750 of 750 | `scripts/lef_pin_access` in the flow and `make handoff` |
| power, workload at TT | | 5.89 mW | 72.5 mW: lanes 47.1, SRAMs 22.7 (estimate), top logic 1.6, top clock tree 1.2; sign-off's 88.2 mW adds 2 mW to each SRAM | `make power-breakdown`; sign-off |

## Using the repository

The project needs the installed `signoff` command (the project's sign-off;
only its `SIGNOFF PASS` counts as signed off), the ASAP7 platform of the open
flow in `$FLOW_HOME`, OpenROAD, KLayout, Verilator, Python 3 with pytest, and
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step.

| command | what it does |
|---|---|
| `make ci` | the landing test, run by `.ci/run`: model tests, sign-off's lock, design, bench, coverage and mutant checks, the buffer depth sweep, the reset X check, the buffer-full mutant, surviving-mutant and output-reset checks, the lane flow through placement with its checks, a repeated GDS stream, the proof of the lane's shift-mode false paths, equivalence of the placed lane, and early sign-off of both placed levels |
| `make synth` | synthesis of both levels |
| `make gds` | every level through floorplan, placement, clock trees, routing, ECO and the final stage to GDS, with the lane's views and pictures |
| `make signoff` | `make gds`, the sign-off command on the lane and then the top, the own post-layout checks (flat timing, clock trees, Gray buses, SLVT share, scan shift, shift-mode false paths, shapes inside the die), the timed netlist runs, the own RTL checks and the pin order |
| `make handoff` | the hand-off folder `build/handoff/` with its manifest, and the check that reads it as the chip would (abstract, pin access, constraints, one PHY link, the scan chains through the shift views) |
| `make gatesim-sdf` | `test=relock` and `test=skew8` on the final netlists with SDF delays at SS and FF |
| `make power-breakdown`, `make worst-paths` | workload power at TT by part, and the worst setup and hold path of each level and mode, from the build in `REPORT_BUILD` (default `build`) into `build/postcheck/` |

The release was made with `make signoff SIGNOFF_ARGS=--release` and then
`make handoff`, from a clean checkout with an empty build folder. Make
`build/` a link to a folder outside the checkout before a long run.
Every stage is redone when the content of one of its inputs changes, and the
same inputs give the same databases and GDS byte for byte.

## What is closed and what is open

Closed in release 1.0.1 (commit `0903d92`, record 017):

* Sign-off of both levels with the release bars on one commit from a clean
  checkout: `SIGNOFF PASS tpg_lane: 28 passed` and
  `SIGNOFF PASS coupar_tpg: 30 passed`. The not-applicable checks are the
  frozen list, rebuilt views, antennas (the kit has no rules), faults, and at
  the lane macros and levels.
* Every shape of every layer inside the die at both levels: the rows start one
  row inside the south and north edges (`make gds-boundary`, record 015).
* Abstracts that chip integration can take as delivered: every signal pin of
  the lane's and the top's abstract is free on its layer and open to the die
  edge, M6 stays closed over the pins, and no obstruction lies outside the die
  (`scripts/lef_pin_access`, in the flow before the top reads the lane and in
  the hand-off check).
* Shift-mode Liberty of the top at SS and FF in the hand-off, and a check that
  times all 16 chains through them from chip scan flops at 100 MHz.
* Shift hold cells go on the scan-in branch and no longer on functional paths;
  the top's worst setup path gained 16.6 ps (record 015).
* The workload power by part (record 014 for 1.0 and the integration notes for
  1.0.1), and the worst setup and hold paths of each level and mode in
  `runs/reports/`.
* Tests for the nine mutants that the 1.0 draws left alive: six are killed by
  bench checks and three are proved to change no port (`scripts/mutant_survivors`,
  record 016).
* The own checks on the final databases: flat timing in both modes at SS and
  FF, insertion and skew through the hierarchy, the Gray-bus report at both
  corners, SLVT share, scan shift through all 2 + 16 chains, the proof of the
  shift-mode hold false paths, the buffer depth sweep (16, 24, 25, 30), the
  four-state reset check, the buffer-full mutant check and the output reset
  check.
* `test=relock` and `test=skew8` on the final netlists with SDF delays at SS
  and FF (`make gatesim-sdf`).
* The flow: content-keyed stages from synthesis to GDS, an ECO stage on the
  routed database, a clock file per block and a GDS writer without
  timestamps, so that the same inputs give the same DEF and GDS byte for byte.
  RTL freeze is at `30bd064`, with one change after it for a report (record
  012).

Open, and what 1.0.1 does not meet:

* The SRAM is the kit's `fakeram7_256x32`, typical-only and without layout.
  Its cell in the GDS is empty and every SRAM path figure is an estimate. Its
  model charges 2.83 mW at the workload, above the 2 mW that the
  specification budgets for the drop.
* The kit's extraction rules hold one RC corner, so the slow, fast and typical
  parasitics of the hand-off are one extraction.
* Power. The 72.5 mW is the mean over a run whose first 40 us configure the
  block with the link clocks stopped; the power while traffic flows was not
  measured, lanes 1 to 7 take lane 0's activity, and glitch power is not
  counted. Sign-off's 88.2 mW adds the 2 mW per SRAM of its drop setting to
  each SRAM's Liberty figure, and its drop check runs at 4.83 mW per SRAM.
  Record 008's 41.3 mW left the lanes out (record 014).
* Mutant 1 of the 1.0 lane draw (an error counter's saturation compare) is
  killed only by `test=saturation`, which is too long for the sign-off list of
  twelve runs, so the draw still finds it alive. Mutants 5 to 7 change no port
  and survive every test by their nature.
* Other test weaknesses. The buffer-full test sees the stuck-at-0 read pointer
  bit only through the write side's one-cycle-later view of a drain, which
  rests on the write latency that the specification states. It runs without
  lane skew. The core reset test asserts the reset at two phases only. No test
  runs at the smallest release delay that the specification allows, since the
  bench sets its release delay 6 to 10 cycles above it. The sign-off bench
  list holds twelve runs at most, so `test=core_reset` runs in
  `scripts/reset_outputs` only and the second `skewmax` seed left the list.
  The kills of mutants 2 and 9 are one cycle wide by design.
* Timed netlist runs: violations at a synchronizer's first stage resolve to a
  random level, later reset synchronizer stages, scan inputs behind a lockup
  latch and reset assertions are reported but not judged, and LVT and SLVT
  cells use the RVT models' function under their own names (tools/README.rst).
* The lane's setup slack fell from +38.9 to +26.8 ps on the new placement,
  where the global-route repair sized cells for area down to its 10 ps margin
  (record 015). It is met, with less in hand than in 1.0.
* The hand-off's shift check assumes an ideal chip scan clock; `scan_out` hold
  at FF has 262.7 ps, which a chip scan tree later than the block's latest
  registers would eat.

[signoff/pending](signoff/pending) lists what sign-off or the project's own
checks still fail, each with its figure and cause. It is empty at release
1.0.1. Run records are in [runs/](runs/) with their table in
[runs/runs.rst](runs/runs.rst).
