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

**Status: release 1.2.1 on commit `8f1d730` (records [runs/023-release-1.2.1-rerun.rst](runs/023-release-1.2.1-rerun.rst) and [runs/022-release-1.2.1.rst](runs/022-release-1.2.1.rst)), release 1.2 on commit `0cc21df` (record [runs/021-release-1.2.rst](runs/021-release-1.2.rst)). Release 1.2 puts spare cell groups and a metal revision field (REVISION at 0x000C) into the base layers of both levels and sizes each clock gate from its load. Release 1.2.1 is a metal-only change on it, made with spare cells alone: a rising TDC code of 63 (no edge) is never in time any more, and REVISION reads 1. Only M1 to M4 and V1 to V3 differ from release 1.2. Both releases are signed off by the sign-off command with its release bars at both levels from clean checkouts and empty build folders (`SIGNOFF PASS tpg_lane`, `SIGNOFF PASS coupar_tpg`; `SIGNOFF PASS tpg_lane_eco`, `SIGNOFF PASS coupar_tpg_eco`), and `make ci` passed whole on both release commits. Release 1.2.1 was first cut on `dfa6ffe`, whose `make signoff` failed at its last step, the pin-order comparison, because the committed pin view still held release 1.1's die; with the view regenerated (`bbf4c8a`, no layout change) the release run of `8f1d730` passed every step, with the same layouts byte for byte. Release 1.1 stays buildable from commit `c8a55c2`, 1.0.1 from `0903d92` and 1.0 from `00e05ba`. What is open is listed below.**

## Targets and results

Figures come from sign-off and the own reports on the working build of the
release 1.2 commit `0cc21df`, which its release build repeats byte for byte
(record [runs/021-release-1.2.rst](runs/021-release-1.2.rst)).
Release 1.2.1 changes none of them beyond what its own table below gives.
"sign-off" and the make targets in the last column name the steps. Timing is
at SS, 0.63 V, 100 C with 5% OCV, hold at FF. Figures on SRAM paths are
estimates, because the SRAM has a typical timing view only. The 1.1 column
is that release's record 020.

| target | requirement | lane | top or through the hierarchy | 1.1 (lane; top) | run |
|---|---|---|---|---|---|
| core clock, setup at SS, func | 998 ps, 30 ps uncertainty; not below 1.0.1 (+26.8; +88.9) | +67.0 ps, TNS 0 | +105.0 ps, TNS 0; flat +59.8 ps | +61.5; +116.4 | sign-off; `make flat-timing` |
| hold at FF, func | 10 ps uncertainty; not below 1.1 | +8.8 ps | +29.4 ps; flat +9.0 ps | +7.9; +18.7 | sign-off; `make flat-timing` |
| hold at FF, shift (scan clock 100 MHz) | 10 ps uncertainty; not below 1.1 | +8.8 ps | +29.4 ps; flat +9.0 ps | +7.9; +26.8 | sign-off; `make flat-timing` |
| core insertion / skew through the hierarchy | 600 ps / 100 ps | 194.1 / 41.7 ps inside the lane | 456.0 / 68.0 ps | 487.1 / 73.5 | `make clock-tree` |
| link insertion / skew | 350 ps / 80 ps; the release's own bar 330 ps | 194.2 / 33.2 ps inside the lane | 315.6 / 62.6 ps (worst lane) | 322.7 / 63.6 | `make clock-tree` |
| spare groups: every logic cell within 15 um of one | 15 um; about 2% of the cell area | 31 full groups, 11.88 um, 1.8% | 12 full and 125 reach groups, 11.88 um, 4.6% | none | `make spare-cells` |
| static IR drop, per rail | 3% in all, shared 1% lane and 2% top | VDD 0.26%, VSS 0.28% | VDD 1.74%, VSS 1.28% (patched top of 1.2.1) | 0.21/0.22%; 1.63/1.30% | sign-off |
| lane power in the traffic window, TT | 6.01 mW, release 1.1's own goal | 4.08 mW | | 3.85 | sign-off goal |
| SLVT share | 25% or less | 3.5% | 4.1% | 2.3%; 5.5% | `make slvt-share` |
| Gray pointer buses, both corners | 800 ps, 150 ps bit skew | | 121.6 ps, 44.2 ps skew at SS (every lane alike) | 124.3, 23.0 | `make gray-bus` |
| throughput | 192 channels per crossing | | 192 | 192 | bench, `test=workload` |
| latency, slot issue to `tp_data` | 16 cycles at most | | 15 | 15 | bench, `test=workload` |
| eight lanes release each crossing in one core cycle with 8 words of skew | every crossing | | pass on RTL and on the final netlists with SDF at SS and FF | pass | bench `test=skew8`; `make gatesim-sdf` |
| same latency over 20 relocks with random clock phase | every relock | | pass on RTL and on the final netlists with SDF at SS and FF | pass | bench `test=relock`; `make gatesim-sdf` |
| outline | 2:1, long side south | 36.72 x 126.36 um | 367.52 x 183.76 um | 36.72 x 124.2; 365.04 x 182.52 | final DEF; sign-off goals |
| lane utilization at the start of placement | 58%, spares counted | 58.2% of the rows, 60.5% placed with taps | | 58.1% | floorplan |
| plain channels between partitions | 12 um or less | | 4.32 um | 4.32 | floorplan |
| layers | lanes M1 to M6, top M7, M8 and M9 power | M1 to M6 | M1 to M7, power on M8 and M9 | same | sign-off routing |
| placed instances (estimate) | 26,000 per lane, 14,000 top | 15,519 (527 spares) | 16,171 (704 spares) and 16 macros; 140,323 in all against 222,000 | 15,256; 15,485 | `scripts/cell_counts.py` |
| scan shift through every chain | intact | 2 chains | 16 chains | same | `make scan-shift` |
| DRC, LVS, router | no class beyond a stock block's | 0, pass, 0 | 0, pass, 0 | same | sign-off |

## Release 1.2.1, the metal-only change

Figures from the release run of commit `8f1d730`, whose patched layouts equal
those of the first release run of `dfa6ffe` and of the working build byte for
byte (records [runs/023-release-1.2.1-rerun.rst](runs/023-release-1.2.1-rerun.rst)
and [runs/022-release-1.2.1.rst](runs/022-release-1.2.1.rst)). Worst paths of
both releases are in [runs/reports/1.2](runs/reports/1.2) and
[runs/reports/1.2.1](runs/reports/1.2.1).

| item | lane | top |
|---|---|---|
| masks changed against release 1.2 (`scripts/mask_diff`) | M1, M2, M3, M4, V1, V2, V3 | M1, M2, M3, M4, V1, V2, V3 |
| cells added, removed, resized, moved (sign-off `[frozen]`) | 0, 0, 0, 0 | 0, 0, 0, 0 |
| nets rerouted | 17 | 1 |
| base layers, placement, pins, pin order, outline, clock tree, M5 to M9, V4 to V9 | unchanged | unchanged |
| lane abstract | the same macro as release 1.2 | |
| spares used | 8 of 496 (2 INVx2, 3 NAND2x1, 2 OR2x2, 1 NOR2x1) | none; revision bit 0 moved to its TIEHI cell |
| setup SS / hold FF, func | +67.0 / +8.8 ps (1.2: same) | +105.0 / +29.4 ps (1.2: same) |
| setup SS / hold FF, shift | +2,538.5 / +8.8 ps | +638.2 / +29.4 ps |
| `test=no_edge` | fails on 1.2, passes on 1.2.1 RTL and netlists | same |
| mutants of the new condition (`tests/eco_mutants/run`) | 4 of 4 caught | |

## Using the repository

The project needs the installed `signoff` command (the project's sign-off;
only its `SIGNOFF PASS` counts as signed off), the ASAP7 platform of the open
flow in `$FLOW_HOME`, OpenROAD, KLayout, Verilator, SBY, Python 3 with
pytest, and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step.

| command | what it does |
|---|---|
| `make ci` | the landing test, run by `.ci/run`: model tests, sign-off's lock, design, bench, coverage and mutant checks, the buffer depth sweep, the reset X check, the buffer-full mutant, surviving-mutant, clock gate mutant and output-reset checks, the lane flow through placement with its checks, a repeated GDS stream, the proof of the lane's shift-mode false paths, equivalence of the placed lane, and early sign-off of both placed levels, the own tests of the spare and mask checks and of the bench model, and the patched copy's model cases, mutants and sign-off bench at both levels |
| `make synth` | synthesis of both levels |
| `make gds` | every level through floorplan, placement, clock trees, routing, ECO and the final stage to GDS, with the lane's views and pictures |
| `make eco` | release 1.2.1: the patched copy of the RTL, bench and model in `build/eco/src` (from the patches in `eco/1.2.1`), its synthesis, the ECO stage on both release 1.2 databases, the GDS files, the lane's views and the mask comparison |
| `make signoff` | release 1.2.1: `make eco`, the sign-off command on the patched lane and then the patched top, the own post-layout checks in the patched view `build/eco/view` (flat timing, clock trees, Gray buses, SLVT share, scan shift, shift-mode false paths, shapes inside the die, spare groups), the timed netlist runs with `test=no_edge`, the own RTL checks, the patched copy's tests and the pin order |
| `make signoff RELEASE_SIGNOFF="signoff-lane signoff-top postcheck gatesim-sdf ci-own pins"` | the same for the release 1.2 layouts |
| `make handoff` | the hand-off folder `build/handoff/` of release 1.2.1 with its manifest, and the check that reads it as the chip would (abstract, pin access, constraints, one PHY link, the scan chains through the shift views) |
| `make gatesim-sdf` | `test=relock` and `test=skew8` on the final netlists with SDF delays at SS and FF |
| `make power-breakdown`, `make worst-paths`, `make register-enables` | power in the traffic window at TT by part, unit, kind and clock tree; the worst setup, hold and clock-gating check of each level and mode; each register bank's share of loading edges on the RTL bench. From the build in `REPORT_BUILD` (default `build`) into `build/postcheck/` |

Each release is made with `make signoff SIGNOFF_ARGS=--release` and then
`make handoff`, from a clean checkout of its commit with an empty build
folder: release 1.2.1 from `8f1d730`, release 1.2 from `0cc21df` and release
1.1 from `c8a55c2`. Make
`build/` a link to a folder outside the checkout before a long run, and keep
`THREADS` at its default of 8: the stage keys hold it, so another value
rebuilds every stage (with the same result). Every stage is redone when the
content of one of its inputs changes, and the same inputs give the same
databases and GDS byte for byte.

## What is closed and what is open

Closed in release 1.2 (record 021):

* Spare cell groups at both levels, placed from the logic's density by a
  k-means, fixed in one row each, with reach groups wherever a cell is more
  than 12 um from a group after placement or repair. Every logic cell lies
  within 15 um of a group on the final layouts; inputs are tied, outputs
  open, flops off the chains (`make spare-cells`, whose small cases show it
  failing). The mix and count are justified in the specification.
* REVISION at 0x000C from four tie cell pairs behind `tpg_metal_revision`,
  each pair abutting and fixed, reading 0.
* Clock gates sized from their loads: link insertion 315.6 ps through the
  hierarchy (worst lane), 34 ps under its 350 ps.
* Setup at SS above release 1.0.1 and hold at FF not below release 1.1 at
  both levels and in both modes; the lane's power goal of 6.01 mW met with
  4.08 mW.
* The two testbench weaknesses of release 1.1 are mended, the lane draw's
  mutant 91 is caught, and mutant 28 is explained (design review).
* The plan was reviewed before the layout work was fixed (design review R28
  to R35), with a test or run for each row.

Closed in release 1.2.1 (record 022):

* The new window rule in the specification, the interface, the model and the
  bench first: `test=no_edge` and the model's new cases fail on release 1.2
  and pass on 1.2.1, and all four mutants of the new condition are caught.
* A scripted metal-only ECO from the release 1.2 databases rebuilt from the
  committed files, with spare cells alone, found by name queries, and only the
  changed nets routed, on M1 to M4. Sign-off's `[frozen]` table holds the base
  layers, placement, pins, pin order, outline, clock tree and every shape on
  M5 to M9 and V4 to V9 at both levels, `equiv` compares the patched netlists
  with the new RTL synthesized, `scripts/mask_diff` lists M1 to M4 and V1 to
  V3 as the only changed masks, and the lane's abstract is unchanged.
* Timing closed without resizing; hand-off views of the patched layouts.

Open, and what 1.2 and 1.2.1 do not meet:

* `test=no_edge` takes the place of the second workload seed
  (`test=workload +seed=2`) in the patched bench's list, because sign-off
  takes twelve runs at most; the workload at seed 1 stays.
* `views/coupar_tpg_pins.csv` is stale (release 1.1's die) at release 1.2's
  commit `0cc21df`. Its `make signoff` rewrites the view before the hand-off,
  so release 1.2's hand-off carried the right file, but the committed copy
  there is wrong; it is regenerated from `bbf4c8a` on.
* The mutants of the new condition are an own check
  (`tests/eco_mutants/run`, in `make ci`); the sign-off draw of the patched
  RTL need not pick them.

* At the top the spares take 4.6% of the logic area, above the plan's 2%,
  because the reach rule needs small groups along the strips and channels
  where the logic is thin (specification, Spare cells and metal changes).
* The top's core tree through the hierarchy is deeper than in release 1.1
  (456.0 ps against 487.1 before gate sizing, 428.5 ps on an earlier 1.2
  layout): the grid and hold changes of the last top runs moved it. It is
  within its 600 ps.
* Power: the lane draws 4.08 mW in the traffic window, against 3.85 mW in
  release 1.1, from the DC gates' larger clock pins and the workload's link
  data, which the simulators now seed alike. The SRAMs stay ungated and their
  figure is the kit model's estimate.
* The clock gate mutants: the command gate's proof assumes that no APB setup
  phase arrives while the core side is busy; after an APB reset this holds by
  about 10 core cycles, not by proof, and no test covers it. The testbench
  reads APB data as 2-state values.
* Of the lane's release draw, the inverted clock of a frame register gate is
  explained by reasoning only, and mutant 28 by hand-made copies and
  reasoning (design review).
* From earlier releases: the SRAM is the kit's typical-only
  `fakeram7_256x32` without layout; one RC corner; mutant 1 of the 1.0 draw is
  killed only by `test=saturation`, outside the twelve-run list; the buffer-full
  test runs without lane skew, the core reset test asserts at two phases only,
  and no test runs at the smallest release delay; the timed netlist runs judge
  no violation at a synchronizer's first stage, later reset synchronizer
  stages, scan inputs behind a lockup latch or reset assertions, and use the
  RVT models' function for LVT and SLVT cells; the hand-off's shift check
  assumes an ideal chip scan clock.

Nothing is listed as pending: `signoff/pending` is gone. Run records are in
[runs/](runs/) with their table in [runs/runs.rst](runs/runs.rst).
