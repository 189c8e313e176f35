# Coupar-TPG

Coupar-TPG is the charge-and-TDC pulse combiner of a hadron calorimeter
trigger-primitive ASIC, in ASAP7 at a 1.002 GHz core clock. Eight lane
partitions (`tpg_lane`, hardened once and placed eight times) each take one
64-bit front-end link, check and buffer its frames, and process one channel
per core cycle. The top (`coupar_tpg`) aligns the bunch count, holds the APB
registers and one 256 x 32 template SRAM per lane, and sums and compresses
the towers into 8 x 12-bit trigger primitives. Release 1.3 carries the
function of release 1.2.1 on new base layers, and its one layout is signed
off at the functional core period of 998 ps and at a fast speed grade of
907 ps (1.1022 GHz), which keeps about 10% of the period in hand for slow
silicon, dose or aging.

The design is described in [doc/specification.rst](doc/specification.rst)
(the grade in its section Fast speed grade), its ports and registers in
[doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), the hand-off in
[doc/integration.rst](doc/integration.rst) and the earlier releases in
[doc/releases.rst](doc/releases.rst).

![Routed top level: eight lane columns on the south edge, SRAMs in the north strip](runs/coupar_tpg.png)

**Status: release 1.4 is prepared on the mainline and not yet released. Its
layouts cut the hold and repair cells at their causes (record [runs/026-hold-
and-repair-cells.rst](runs/026-hold-and-repair-cells.rst)): a lane places
14,176 instances (16,650 in release 1.3) and the top 12,319 (16,234, estimate
14,000), with hold cells down from 2,620 to 147 in a lane and from 2,177 to
840 at the top. On the working build of that flow the sign-off command passes
in all four configurations, one whole run each in the release order: `SIGNOFF
PASS tpg_lane`, `SIGNOFF PASS coupar_tpg`, `SIGNOFF PASS tpg_lane_fastgrade`
and `SIGNOFF PASS coupar_tpg_fastgrade`, and their figures are recorded in
`runs/signoff.csv`. The own post-layout checks, the timed netlist runs at both
periods and the hand-off check passed on the same build, and `make ci` passed
on `600c6bb` and `8cb88aa`. The release run, one `make signoff
SIGNOFF_ARGS=--release` from a clean checkout, has not been run yet. Release
1.3 (`b735d6e`) is the released state, and releases 1.3, 1.2.1 (`8f1d730`) and
1.2 (`0cc21df`) stay buildable from their commits. What is open is listed
below.**

## Targets and results

Timing is at SS with 5% OCV, hold at FF. Both grades are judged on the same
layout and netlists: `signoff/tpg_lane.toml` and `signoff/coupar_tpg.toml` at
998 ps, `signoff/tpg_lane_fastgrade.toml` and
`signoff/coupar_tpg_fastgrade.toml` with the core clock at 907 ps and the
links faster by the same share (2,834 ps). SRAM figures are estimates, because
the SRAM has a typical timing view only. Figures are from the working build of
record 026 (flow of `b99063a`).

| target | requirement | 998 ps | 907 ps | run |
|---|---|---|---|---|
| setup at SS, func | at most 5 ps below release 1.3 (lane +136.7 / +45.7, top +142.2 / +51.2, flat +132.3 / +41.3 ps) | lane +143.8, top +176.7, flat +137.9 ps | lane +52.8, top +85.7, flat +46.9 ps | sign-off; `make flat-timing` |
| hold at FF, func and shift | 5 ps at sign-off and in flat timing | lane +7.8, top +10.3, flat +7.9 ps | the same | sign-off; `make flat-timing` |
| hold cells, both modes | half of release 1.3's or fewer (lane 2,620, top 2,177) | lane 147, top 840 | the same | `make cell-origins` |
| top placed instances | 14,000 or fewer | 12,319 | the same | `make cell-origins` |
| power in the traffic window, TT | lane 6.01 mW at 998 ps; lane and block below release 1.3 (4.136, 75.17 mW) | lane 4.011 mW, block 73.69 mW | lane 4.412 mW, block 79.36 mW | sign-off power |
| core tree, insertion / skew through the hierarchy | 600 / 100 ps | 442.4 / 65.2 ps | the same tree | `make clock-tree` |
| link trees, insertion / skew | 350 / 80 ps, 20 ps under 350 | 319.1 / 65.1 ps worst lane (30.9 ps under) | the same tree | `make clock-tree` |
| Gray pointer buses | 800 ps, 150 ps skew | 129.7 ps, 24.9 ps skew | the same | `make gray-bus` |
| static IR drop, worst rail | lane 1%, top 2% | lane 0.34%, top 1.48% | lane 0.37%, top 1.56% | sign-off ir |
| mutant draws | 26 of 30, 14 of 20 | lane 28/30, 18/20; top 30/30, 20/20 | the same RTL | sign-off mutants |
| SLVT share | 25% or less | lane 3.3%, top 5.7% | the same cells | `make slvt-share` |
| spare groups | every logic cell within 15 um, about 2% of the logic area | lane 10.76 um, top 11.94 um | the same | `make spare-cells` |
| `bc_zero` path, flat | +50 ps at 907 ps (design review R37) | | +67.0 ps | flat timing |
| REVISION | 1, the function of 1.2.1 | reads 1 from the layout | the same | `make spare-cells` |
| latency, slot issue to `tp_data` | 16 cycles at most | 15 cycles | 15 cycles | bench, `test=workload` |
| lane outline, utilization at the start of placement | 58%, spares counted | 36.720 x 126.360 um, 58.1% | the same | floorplan |

## Releases

Each release is one commit, rebuilt from a clean checkout of that commit
with an empty build folder by `make signoff SIGNOFF_ARGS=--release` and then
`make handoff`. [doc/releases.rst](doc/releases.rst) gives each earlier
release's verdicts, figures and open items, and what its run differs in.

| release | commit | what it changed |
|---|---|---|
| 1.0 | `00e05ba` | first release, both levels signed off, hand-off folder and its check |
| 1.0.1 | `0903d92` | every shape inside the die, open abstract pins, shift-mode views of the top, shift hold cells off the functional paths |
| 1.1 | `c8a55c2` | clock gates on the seldom-loaded register banks, power while traffic flows, a smaller outline |
| 1.2 | `0cc21df` | spare cell groups and the REVISION field in the base layers, clock gates sized from their loads |
| 1.2.1 | `8f1d730` | metal-only change on 1.2: a rising code of 63 is never in time, REVISION reads 1 (signs off the patched layout on the 1.2 base) |
| 1.3 | `b735d6e` | the 1.2.1 function on new base layers, closed at 998 ps and at the fast grade's 907 ps |

## Using the repository

The project needs the installed `signoff` command, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off. It also needs the
ASAP7 platform of the open flow in `$FLOW_HOME`, OpenROAD, KLayout,
Verilator, SBY, Python 3 with pytest, and the synthesis, layout, simulation
and equivalence tools. [tools/](tools/) holds those tools' commands, and
[tools/README.rst](tools/README.rst) gives their versions and which tool runs
each step. The test command is `make ci`, which `.ci/run` runs.

| command | what it does |
|---|---|
| `make ci` | the landing test: model tests, sign-off's lock, design, bench, coverage and mutant checks, the buffer depth sweep, the reset X check, the buffer-full mutant, surviving-mutant, clock gate mutant and output-reset checks, the own tests of the spare and mask checks and of the bench model, the mutants of the window condition, the workload at its second seed, the lane flow through placement with its checks, a repeated GDS stream, the proof of the lane's shift-mode false paths, equivalence of the placed lane, and early sign-off of both placed levels |
| `make synth` | synthesis of both levels, to the fast grade's 907 ps |
| `make gds` | every level through floorplan, placement, clock trees, routing, ECO and the final stage to GDS, built at 907 ps, with the lane's views (written at 998 ps) and pictures |
| `make signoff` | `make gds`, the sign-off command on the lane, the top, the fast-grade lane and the fast-grade top, one at a time, then the own post-layout checks (flat timing at 998 and 907 ps with the 5 ps hold bar, hold of each level against the flat design, clock trees, Gray buses, SLVT share, scan shift, shift-mode false paths, shapes inside the die, spare groups), the timed netlist runs, the own RTL checks and the pin order |
| `make handoff` | the hand-off folder `build/handoff/` with its manifest, and the check that reads it as the chip would (abstract, pin access, both modes' and the grade's constraints, one PHY link, the scan chains through the shift views) |
| `make gatesim-sdf`, `make gatesim-sdf-fastgrade` | `test=relock`, `test=skew8` and `test=no_edge` on the final netlists with SDF delays at SS and FF, at 998 ps and at 907 ps |
| `make power-breakdown`, `make worst-paths`, `make register-enables`, `make cell-origins` | power in the traffic window at TT by part, unit, kind and clock tree; the worst setup, hold and clock-gating check of each level and mode; each register bank's share of loading edges on the RTL bench; the layout cells of each level by purpose and by the stage that added them, with area and power. From the build in `REPORT_BUILD` (default `build`) into `build/postcheck/` |

Make `build/` a link to a folder outside the checkout before a long run, and
keep `THREADS` at its default of 8, because the stage keys hold it and another
value rebuilds every stage (with the same result). Every stage is redone when
the content of one of its inputs changes, and the same inputs give the same
databases and GDS byte for byte.

A later metal-only change on this release is made with
`make ECO_RELEASE=x.y.z`, which adds the rules of `eco.mk`: the change brings
its patches in `eco/x.y.z/`, its spare cell edits in
`flow/<block>/metal_eco.tcl` and its sign-off configurations
`signoff/<block>_eco.toml`, and `make signoff` then signs off the patched
layout on this release's base layers.

## What is closed and what is open

Closed on the working build of release 1.4 (record 026), to be repeated by
the release run:

* Hold has one bar of 5 ps at FF at every level and in flat timing (a goal
  in every sign-off configuration, and `scripts/flat_timing`), and each
  repair margin is derived in the specification (Hold margins) from gaps
  measured by `scripts/hold_correlation`.
* The scan chains are ordered along the clock tree once it is built, the
  hold repair stops at its margin, and the router's crosstalk cures are off
  (design review R41 to R44). Hold cells and the top's instance count meet
  their targets, and lane and block power fall (4.136 to 4.011 mW,
  75.17 to 73.69 mW at 998 ps).
* The link trees are 30.9 ps under their 350 ps limit again, and `bc_zero`
  keeps +67.0 ps flat at 907 ps (R37 closed).

Closed in release 1.3 (records 024 and 025): the 1.2.1 function on the
mainline, one SDC per mode with the core period as a variable, the layout
built at 907 ps with four sign-off configurations on one layout per level,
and the review of the grade's plan (R36 to R40).

Open:

* Release 1.4 has not been run as a release: one uninterrupted
  `make signoff SIGNOFF_ARGS=--release` and `make handoff` from a clean
  checkout of its commit, and `make ci` on that commit, are still to come.
* About 280 hold cells at the top serve only the shift outputs, because their
  budget counts from the scan clock's mean arrival and `apb_prdata` comes
  from the early APB branch (R43). Changing that is a change of the scan
  clock structure and of the hand-off's shift constraints, not made here.
  At SS the flat design reads these outputs at +4.9 ps (the bar is at FF).
* The template SRAM paths take 4 ps of extra hold uncertainty in the flow,
  because the ECO's global-route estimates read them about 5 ps better than
  extraction (R44); the ECO repairs on estimates, not on extraction.
* The fast grade's worst setup at FF is the link input capture at the
  falling edge (+26.2 ps, +31.9 ps in release 1.3), since the lane's link
  tree is 12.4 ps shorter; the targets count setup at SS, where the lane
  gains 7.1 ps.
* `bc_zero`'s capture cycle is not timed in the block after the shift cut;
  the chip must hold `bc_zero` static through capture or meet the shift
  view's hold at the pin (design review R36, integration notes).
* The SRAM is the kit's typical-only `fakeram7_256x32` without layout, derated
  10% on cell delays only, so every SRAM figure is an estimate (R40); one RC
  corner.
* At the top the spares take more than the plan's 2% of the logic area,
  because the reach rule needs small groups along the strips and channels
  where the logic is thin (4.6% in release 1.2; 12 full and 110 reach groups
  in release 1.4).
* `test=no_edge` takes the twelfth place in sign-off's bench list, and
  `test=workload +seed=2` runs in `make ci` instead. Mutant 1 of the 1.0 draw
  is killed only by `test=saturation`, outside the list. Of the lane's draw,
  the inverted clock of a frame register gate is explained by reasoning only,
  and mutant 28 by hand-made copies and reasoning. The bench is locked for
  this release, so its known weaknesses stay listed: the buffer-full test
  runs without lane skew, the core reset test asserts at two phases only, no
  test runs at the smallest release delay, and APB data is read as 2-state
  values.
* The command gate's proof assumes that no APB setup phase arrives while the
  core side is busy. After an APB reset this holds by about 10 core cycles,
  not by proof.
* The timed netlist runs judge no violation at a synchronizer's first stage,
  later reset synchronizer stages, scan inputs behind a lockup latch or reset
  assertions, and use the RVT models' function for LVT and SLVT cells. The
  hand-off's shift check assumes an ideal chip scan clock.
* Release 1.2's commit `0cc21df` carries a stale committed pin view; its
  `make signoff` rewrites the view before the hand-off.

Run records are in [runs/](runs/) with their table in
[runs/runs.rst](runs/runs.rst).
