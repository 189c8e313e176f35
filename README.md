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

**Status: release 1.0. Both levels are signed off by the sign-off command with its release bars (`SIGNOFF PASS tpg_lane: 28 passed`, `SIGNOFF PASS coupar_tpg: 30 passed`) on one commit, from a clean checkout and an empty build folder, and every own post-layout check, the timed netlist runs and the hand-off check pass on the same build. What 1.0 leaves open is listed below.**

## Targets and results

Figures come from the release run of commit `00e05ba` (record
[runs/013-release.rst](runs/013-release.rst)), made from a clean checkout
and an empty build folder. "sign-off" and the make targets in the last
column name that run's steps. Timing is at SS, 0.63 V, 100 C with 5% OCV, hold
at FF. Figures on SRAM paths are estimates, because the SRAM has a typical
timing view only.

| target | requirement | lane | top or through the hierarchy | run |
|---|---|---|---|---|
| core clock, setup at SS, func | 998 ps, 30 ps uncertainty | +38.9 ps, TNS 0 | +72.3 ps, TNS 0; flat +35.2 ps | sign-off; `make flat-timing` |
| link clocks, setup at SS | 3,118 ps, 95 ps uncertainty | in the above | flat +306.4 ps (worst lane) | `make flat-timing` |
| APB clock, setup at SS | 10 ns, 300 ps uncertainty | | flat +4,037.6 ps | `make flat-timing` |
| hold at FF, func | 10 ps uncertainty | +8.2 ps | +19.5 ps; flat +8.9 ps | sign-off; `make flat-timing` |
| hold at FF, shift (scan clock 100 MHz) | 10 ps uncertainty | +7.5 ps | +32.8 ps; flat +8.9 ps | sign-off; `make flat-timing` |
| setup at SS, shift | 10 ns | +2,486.8 ps | +559.3 ps; flat +2,294.3 ps | sign-off; `make flat-timing` |
| lane data valid 1,250 ps after `rx_clk` | no negative slack | timed at the pin, in setup and hold above | PHY view into the top view: setup SS +302.9 ps, hold FF +1,424.4 ps | sign-off; `make handoff` |
| trigger-primitive output, 450 ps output delay | no negative slack | | +84.2 ps at SS | sign-off |
| core insertion / skew through the hierarchy | 600 ps / 100 ps | 140.5 / 19.8 ps inside the lane | 438.0 / 59.8 ps | `make clock-tree` |
| link insertion / skew | 350 ps / 80 ps | 135.6 / 17.3 ps inside the lane | 237.7 / 45.4 ps (worst lane) | `make clock-tree` |
| Gray pointer buses, both corners | 800 ps, 150 ps bit skew | | 125.8 ps, 23.0 ps skew at SS (every lane alike) | `make gray-bus` |
| SLVT share | 25% or less | 1.3% | 5.7% | `make slvt-share` |
| static IR drop, per rail | 3% in all, shared 1% lane and 2% top | VDD 0.25%, VSS 0.30% | VDD 1.41%, VSS 1.39% | sign-off |
| throughput | 192 channels per crossing | | 192 | bench, `test=workload` |
| latency, slot issue to `tp_data` | 16 cycles at most | | 15 | bench, `test=workload` |
| eight lanes release each crossing in one core cycle with 8 words of skew | every crossing | | pass on RTL and on the final netlists with SDF at SS and FF (seeds 1 and 2) | bench `test=skew8`; `make gatesim-sdf` |
| same latency over 20 relocks with random clock phase | every relock | | pass on RTL and on the final netlists with SDF at SS and FF (seeds 1 and 2) | bench `test=relock`; `make gatesim-sdf` |
| outline | 2:1, long side south | 40.608 x 141.48 um | 397.76 x 198.88 um | final DEF; sign-off goals |
| lane utilization at the start of placement | 58% | 58% at the floorplan, 60% placed, 61% final | | placement |
| plain channels between partitions | 12 um or less | | 4.32 um | floorplan |
| layers | lanes M1 to M6, top M7, M8 and M9 power | M1 to M6 | M1 to M7, power on M8 and M9 | sign-off routing |
| placed instances (estimate) | 26,000 per lane, 14,000 top | 22,365 | 17,351 and 16 macros; 196,271 in all against 222,000 | `scripts/cell_counts.py` |
| scan shift through every chain | intact | 2 chains | 16 chains | `make scan-shift` |
| DRC, LVS, router | no class beyond a stock block's | 0, pass, 0 | 0, pass, 0 | sign-off |
| power, workload at TT | | 5.81 mW | 87.7 mW with the lanes' and SRAMs' views | sign-off |

## Using the repository

The project needs the installed `signoff` command (the project's sign-off;
only its `SIGNOFF PASS` counts as signed off), the ASAP7 platform of the open
flow in `$FLOW_HOME`, OpenROAD, KLayout, Verilator, Python 3 with pytest, and
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step.

| command | what it does |
|---|---|
| `make ci` | the landing test, run by `.ci/run`: model tests, sign-off's lock, design, bench, coverage and mutant checks, the buffer depth sweep, the reset X check, the buffer-full mutant and output-reset checks, the lane flow through placement with its checks, a repeated GDS stream, the proof of the lane's shift-mode false paths, equivalence of the placed lane, and early sign-off of both placed levels |
| `make synth` | synthesis of both levels |
| `make gds` | every level through floorplan, placement, clock trees, routing, ECO and the final stage to GDS, with the lane's views and pictures |
| `make signoff` | `make gds`, the sign-off command on the lane and then the top, the own post-layout checks (flat timing, clock trees, Gray buses, SLVT share, scan shift), the timed netlist runs, the own RTL checks and the pin order |
| `make handoff` | the hand-off folder `build/handoff/` with its manifest, and the check that reads it as the chip would |
| `make gatesim-sdf` | `test=relock` and `test=skew8` on the final netlists with SDF delays at SS and FF |

The release was made with `make signoff SIGNOFF_ARGS=--release` and then
`make handoff`, from a clean checkout with an empty build folder. Make
`build/` a link to a folder outside the checkout before a long run.
Every stage is redone when the content of one of its inputs changes, and the
same inputs give the same databases and GDS byte for byte.

## What is closed and what is open

Closed in release 1.0 (commit `00e05ba`, record 013):

* Sign-off of both levels with the release bars on one commit from a clean
  checkout: `SIGNOFF PASS tpg_lane: 28 passed` and
  `SIGNOFF PASS coupar_tpg: 30 passed`. The not-applicable checks are the
  frozen list, rebuilt views, antennas (the kit has no rules), faults, and at
  the lane macros and levels.
* The own checks on the final databases: flat timing in both modes at SS and
  FF, insertion and skew through the hierarchy, the Gray-bus report at both
  corners, SLVT share, scan shift through all 2 + 16 chains, the proof of the
  shift-mode hold false paths, the buffer depth sweep (16, 24, 25, 30), the
  four-state reset check, the buffer-full mutant check and the output reset
  check.
* `test=relock` and `test=skew8` on the final netlists with SDF delays at SS
  and FF (`make gatesim-sdf`, seeds 1 and 2).
* The hand-off folder (`make handoff`): GDS, abstract, Liberty at three
  corners, netlists, SPEF, resolved SDC of both modes, the PHY view and the
  pin order, with a manifest, and the link check that reads it as the chip
  would. Its contents and limits are in the integration notes.
* The flow: content-keyed stages from synthesis to GDS, an ECO stage on the
  routed database (record 010), a clock file per block (record 011), a GDS
  writer without timestamps, so that the same inputs give the same DEF and
  GDS byte for byte. RTL freeze is at `30bd064`, with one change after it for
  a report (record 012).

Open, and what 1.0 does not meet:

* The SRAM is the kit's `fakeram7_256x32`, typical-only and without layout.
  Its cell in the GDS is empty and every SRAM path figure is an estimate.
* The kit's extraction rules hold one RC corner, so the slow, fast and typical
  parasitics of the hand-off are one extraction, and the top's Liberty views
  cover the functional mode only.
* The top abstract has M5 obstructions over its signal pins, as the lane's
  has; a chip router that reads a blockage over a pin as a short needs the
  pins cut free (integration notes, Hand-off check).
* Test weaknesses. The buffer-full test sees the stuck-at-0 read pointer bit
  only through the write side's one-cycle-later view of a drain, which rests
  on the write latency that the specification states. It runs without lane
  skew. The core reset test asserts the reset at two phases only. No test
  runs at the smallest release delay that the specification allows, since the
  bench sets its release delay 6 to 10 cycles above it. The sign-off bench
  list holds twelve runs at most, so `test=core_reset` runs in
  `scripts/reset_outputs` only and the second `skewmax` seed left the list.
* Timed netlist runs: violations at a synchronizer's first stage resolve to a
  random level, later reset synchronizer stages, scan inputs behind a lockup
  latch and reset assertions are reported but not judged, and LVT and SLVT
  cells use the RVT models' function under their own names (tools/README.rst).
* The top's power (87.7 mW on the workload at TT) counts each lane and SRAM
  from its view; the earlier record of 41.3 mW (record 008) came from an
  earlier build and was not traced further.

[signoff/pending](signoff/pending) lists what sign-off or the project's own
checks still fail, each with its figure and cause. It is empty at release 1.0.
Run records are in [runs/](runs/) with their table in
[runs/runs.rst](runs/runs.rst).
