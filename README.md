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

**Status: release 1.1, on commit `c8a55c2`. Release 1.1 puts clock gates on the register banks that load on few edges, sizes the clock trees from their loads and measures power while traffic flows: the lane draws 3.85 mW in the traffic window against 8.02 mW for release 1.0.1 (52% less). Both levels are signed off by the sign-off command with its release bars (`SIGNOFF PASS tpg_lane`, `SIGNOFF PASS coupar_tpg`) from a clean checkout and an empty build folder, see record [runs/020-release-1.1.rst](runs/020-release-1.1.rst). Release 1.0.1 stays buildable from commit `0903d92` and release 1.0 from `00e05ba`. What 1.1 leaves open is listed below.**

## Targets and results

Figures come from the release run of commit `c8a55c2` (record
[runs/020-release-1.1.rst](runs/020-release-1.1.rst)), made from a clean
checkout and an empty build folder, and from the own reports on the working
build of the same commit, which the release build repeats byte for byte.
"sign-off" and the make targets in the last column name the steps. Timing is
at SS, 0.63 V, 100 C with 5% OCV, hold at FF. Figures on SRAM paths are
estimates, because the SRAM has a typical timing view only. The 1.0.1 column
is that release's record 017.

| target | requirement | lane | top or through the hierarchy | 1.0.1 (lane; top) | run |
|---|---|---|---|---|---|
| core clock, setup at SS, func | 998 ps, 30 ps uncertainty; not below 1.0.1 | +61.5 ps, TNS 0 | +116.4 ps, TNS 0; flat +57.5 ps | +26.8; +88.9 | sign-off; `make flat-timing` |
| link clocks, setup at SS | 3,118 ps, 95 ps uncertainty | in the above | flat +376.2 ps (worst lane) | | `make flat-timing` |
| APB clock, setup at SS | 10 ns, 300 ps uncertainty | | flat +3,912.1 ps | | `make flat-timing` |
| hold at FF, func | 10 ps uncertainty; not below 1.0.1 | +7.9 ps | +18.7 ps; flat +8.4 ps | +7.8; +24.8 | sign-off; `make flat-timing` |
| hold at FF, shift (scan clock 100 MHz) | 10 ps uncertainty; not below 1.0.1 | +7.9 ps | +26.8 ps; flat +8.1 ps | +7.8; +33.2 | sign-off; `make flat-timing` |
| setup at SS, shift | 10 ns | +2,552.0 ps | +645.3 ps; flat +2,393.6 ps | +2,524.5; +631.5 | sign-off; `make flat-timing` |
| clock-gating checks (enable of each gate), SS and FF, both modes | no negative slack | setup +158.2, hold +90.5 ps | setup +468.3, hold +61.2 ps | no gates | `make worst-paths` |
| trigger-primitive output, 450 ps output delay | no negative slack | | +175.6 ps at SS | ; +128.3 | sign-off |
| core insertion / skew through the hierarchy | 600 ps / 100 ps | 211.0 / 44.8 ps inside the lane | 487.1 / 73.5 ps | 422.8 / 56.7 | `make clock-tree` |
| link insertion / skew | 350 ps / 80 ps | 225.3 / 44.1 ps inside the lane | 322.7 / 63.6 ps (worst lane) | 241.5 / 45.8 | `make clock-tree` |
| Gray pointer buses, both corners | 800 ps, 150 ps bit skew | | 124.3 ps, 23.0 ps skew at SS (every lane alike) | 126.8, 53.9 | `make gray-bus` |
| SLVT share | 25% or less | 2.3% | 5.5% | 5.5%; 5.9% | `make slvt-share` |
| static IR drop, per rail | 3% in all, shared 1% lane and 2% top | VDD 0.21%, VSS 0.22% | VDD 1.63%, VSS 1.30% | 0.33/0.27%; 1.43/1.40% | sign-off |
| lane power in the traffic window, TT | 25% below 1.0.1 (6.01 mW), the release's own goal | 3.85 mW (52% below) | | 8.02 | sign-off goal |
| block power in the traffic window, TT | | | 57.2 mW: lanes 8 x 3.88, SRAMs 22.9 (estimate), top logic 2.2, top clock tree 0.9 | 91.7 | `make power-breakdown` |
| throughput | 192 channels per crossing | | 192 | 192 | bench, `test=workload` |
| latency, slot issue to `tp_data` | 16 cycles at most | | 15 | 15 | bench, `test=workload` |
| eight lanes release each crossing in one core cycle with 8 words of skew | every crossing | | pass on RTL and on the final netlists with SDF at SS and FF | pass | bench `test=skew8`; `make gatesim-sdf` |
| same latency over 20 relocks with random clock phase | every relock | | pass on RTL and on the final netlists with SDF at SS and FF | pass | bench `test=relock`; `make gatesim-sdf` |
| outline | 2:1, long side south | 36.72 x 124.2 um | 365.04 x 182.52 um | 40.608 x 141.48; 397.76 x 198.88 | final DEF; sign-off goals |
| every shape inside the die | | pass | pass | pass | `make gds-boundary` |
| lane utilization at the start of placement | 58% | 58.1% of the rows (58.8% with taps), 60.4% placed | | 58.0% | floorplan |
| plain channels between partitions | 12 um or less | | 4.32 um | 4.32 | floorplan |
| layers | lanes M1 to M6, top M7, M8 and M9 power | M1 to M6 | M1 to M7, power on M8 and M9 | same | sign-off routing |
| placed instances (estimate) | 26,000 per lane, 14,000 top | 15,256 | 15,485 and 16 macros; 137,533 in all against 222,000 | 22,601; 17,682 | `scripts/cell_counts.py` |
| scan shift through every chain | intact | 2 chains | 16 chains | same | `make scan-shift` |
| DRC, LVS, router | no class beyond a stock block's | 0, pass, 0 | 0, pass, 0 | same | sign-off |
| abstract pin access | every signal pin free on its layer, open to the edge | 223 of 223 | 750 of 750 | same | `scripts/lef_pin_access` in the flow and `make handoff` |

## Using the repository

The project needs the installed `signoff` command (the project's sign-off;
only its `SIGNOFF PASS` counts as signed off), the ASAP7 platform of the open
flow in `$FLOW_HOME`, OpenROAD, KLayout, Verilator, SBY, Python 3 with
pytest, and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step.

| command | what it does |
|---|---|
| `make ci` | the landing test, run by `.ci/run`: model tests, sign-off's lock, design, bench, coverage and mutant checks, the buffer depth sweep, the reset X check, the buffer-full mutant, surviving-mutant, clock gate mutant and output-reset checks, the lane flow through placement with its checks, a repeated GDS stream, the proof of the lane's shift-mode false paths, equivalence of the placed lane, and early sign-off of both placed levels |
| `make synth` | synthesis of both levels |
| `make gds` | every level through floorplan, placement, clock trees, routing, ECO and the final stage to GDS, with the lane's views and pictures |
| `make signoff` | `make gds`, the sign-off command on the lane and then the top, the own post-layout checks (flat timing, clock trees, Gray buses, SLVT share, scan shift, shift-mode false paths, shapes inside the die), the timed netlist runs, the own RTL checks and the pin order |
| `make handoff` | the hand-off folder `build/handoff/` with its manifest, and the check that reads it as the chip would (abstract, pin access, constraints, one PHY link, the scan chains through the shift views) |
| `make gatesim-sdf` | `test=relock` and `test=skew8` on the final netlists with SDF delays at SS and FF |
| `make power-breakdown`, `make worst-paths`, `make register-enables` | power in the traffic window at TT by part, unit, kind and clock tree; the worst setup, hold and clock-gating check of each level and mode; each register bank's share of loading edges on the RTL bench. From the build in `REPORT_BUILD` (default `build`) into `build/postcheck/` |

The release was made with `make signoff SIGNOFF_ARGS=--release` and then
`make handoff`, from a clean checkout with an empty build folder. Make
`build/` a link to a folder outside the checkout before a long run, and keep
`THREADS` at its default of 8: the stage keys hold it, so another value
rebuilds every stage (with the same result). Every stage is redone when the
content of one of its inputs changes, and the same inputs give the same
databases and GDS byte for byte.

## What is closed and what is open

Closed in release 1.1 (commit `c8a55c2`, records 018 to 020):

* Sign-off of both levels with the release bars on one commit from a clean
  checkout, on the gated design with the testbench unchanged (its locked copy
  compares equal).
* Power while traffic flows: sign-off's power check counts the workload run
  from the first release to the end of traffic (40,540 to 51,670 ns), and
  `make power-breakdown` splits it by part, lane unit, kind and clock tree
  (records 018 and 019, `runs/reports/1.1/`). The lane's goal of 6.01 mW is
  met with 3.85 mW.
* 110 clock gates behind `tpg_clock_gate` on the buffer words, frame register
  words, state file entries, calibration words, error counters and window of
  each lane and the APB hold, command, read data and template capture
  registers of the top, with `test_mode` as their test enable. The gated
  banks and their share of enabled edges are in the specification's clocking
  section, and the review rows R19 to R27 in the design review.
* Clock gates at the centres of their banks, trees sized from their loads
  where sizing keeps them within their spread, repeaters on the scan clock's
  net to the clock muxes, and shift hold cells placed so that the top's
  functional setup ends above release 1.0.1's (record 019).
* Every own check on the gated netlists: flat timing, clock trees, Gray
  buses, SLVT share, scan shift through all 2 + 16 chains (which fails with a
  gate model that ignores its test enable), the shift-mode false paths, the
  four-state reset check, equivalence, the timed netlist runs and the
  hand-off check.
* Mutants: the release draws caught 28 of 30 and 17 of 20 in the lane and
  all 30 and 20 at the top; the nine 1.0 survivors are caught or proved again
  (`scripts/mutant_survivors`); and of 20 clock gate enables stuck at 1 and at 0
  (`scripts/gate_mutants`) the bench catches 17 and 3 are proved to change no
  port that reads them.

Open, and what 1.1 does not meet:

* Hold at the top is lower than in release 1.0.1, though met: functional
  hold at FF +18.7 ps against +24.8 (APB inputs into the gated APB hold
  registers, whose clock now comes a gate later), and shift hold at FF
  +26.8 ps against +33.2 (`bc_zero`, whose shift hold cells were cut back
  to bring the same path's functional setup to +116.4 ps). The lane's hold is
  not lower (+7.9 ps against +7.8).
* Clock trees: the gated lane's trees are about 60 ps deeper, so link
  insertion is 322.7 ps of its 350 ps budget. Sizing keeps the builder's
  sizes on the lane's core tree, where it would spread the arrivals, and the
  tree builder gives each gated net a BUFx16f root driven by an ICGx1, whose
  edge reaches 112 ps at SS inside the tree (the register clock pins stay at
  29 to 39 ps at TT, sign-off's limit 60 ps).
* Top static drop on VDD is 1.63% of its 2.0% share (1.43% in 1.0.1): the
  smaller die lost the top row of VDD bumps.
* Power: the SRAMs are 22.9 of the block's 57.2 mW and get no clock gate; the
  figure is the kit model's 1.345 pJ per edge, an estimate. A gated register's
  D input now follows its bus on every edge, which costs 0.33 mW per lane in
  the registers' other power. Glitch power, lanes 1 to 7's own activity and
  hot leakage are not counted.
* The clock gate mutants: the command gate's proof assumes that no APB setup
  phase arrives while the core side is busy; after an APB reset this holds by
  about 10 core cycles, not by proof, and no test covers it. The testbench
  reads APB data as 2-state values.
* Of the lane's release draw, one mutant (a write address constant of
  `u_linear.valid`) is not explained, and one (the inverted clock of a frame
  register gate) is explained by reasoning only (design review).
* Two testbench weaknesses, listed in [signoff/pending](signoff/pending): no
  run clears the PARTIAL_FRAMES counter after it has counted, so the lane
  draw's mutant of that clear survives; and `states_known(lane)` checks every
  lane, on which the two simulators disagree. The testbench is locked for this
  release, so neither is mended.
* From earlier releases: the SRAM is the kit's typical-only
  `fakeram7_256x32` without layout; one RC corner; mutant 1 of the 1.0 draw is
  killed only by `test=saturation`, outside the twelve-run list; the buffer-full
  test runs without lane skew, the core reset test asserts at two phases only,
  and no test runs at the smallest release delay; the timed netlist runs judge
  no violation at a synchronizer's first stage, later reset synchronizer
  stages, scan inputs behind a lockup latch or reset assertions, and use the
  RVT models' function for LVT and SLVT cells; the hand-off's shift check
  assumes an ideal chip scan clock.

* `make ci` on the release commit `c8a55c2` fails in its placement checks:
  the floorplan chain check read a gated register's clock as its gate's
  output. It was mended after the release (commit `f02a610`), which changes
  no layout. On a clean checkout the steps of `make ci` up to those checks
  passed at `600557e`, and the rest at `f02a610`; no single run of the whole
  target was made on the final commit.

[signoff/pending](signoff/pending) lists what sign-off or the project's own
checks still fail, each with its figure and cause. At release 1.1 it holds
only the two testbench rows, whose name no sign-off configuration takes. Run
records are in [runs/](runs/) with their table in
[runs/runs.rst](runs/runs.rst).
