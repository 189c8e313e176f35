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

**Status: release 1.3 on commit `b735d6e` (records
[runs/024-fast-grade-layout.rst](runs/024-fast-grade-layout.rst) and
[runs/025-release-1.3.rst](runs/025-release-1.3.rst)). From a clean checkout
with an empty build folder, the sign-off command passes with its release bars
in all four configurations on one layout per level: `SIGNOFF PASS tpg_lane`,
`SIGNOFF PASS coupar_tpg`, `SIGNOFF PASS tpg_lane_fastgrade` and
`SIGNOFF PASS coupar_tpg_fastgrade`. The first three ran in `make signoff` of
`46b6c7f`, whose fourth run failed only its record check on the fast-grade
top's power; `b735d6e` corrects that recorded figure, and the fourth sign-off,
the own checks, the timed netlist runs and the hand-off then passed on the same
build. `make ci` passed whole on both commits. Releases 1.2.1 (`8f1d730`) and
1.2 (`0cc21df`) stay buildable from their commits. What is open is listed
below.**

## Targets and results

Timing is at SS with 5% OCV, hold at FF. Both grades are judged on the same
layout and netlists: `signoff/tpg_lane.toml` and `signoff/coupar_tpg.toml` at
998 ps, `signoff/tpg_lane_fastgrade.toml` and
`signoff/coupar_tpg_fastgrade.toml` with the core clock at 907 ps and the
links faster by the same share (2,834 ps). SRAM figures are estimates, because
the SRAM has a typical timing view only. Figures are from the release build (record 025), which repeats the layouts of record 024 byte for byte.

| target | requirement | 998 ps | 907 ps | run |
|---|---|---|---|---|
| setup at SS, func | positive; 998 ps not below release 1.2.1 (lane +67.0, top +105.0, flat +59.8 ps) | lane +136.7, top +142.2, flat +132.3 ps | lane +45.7, top +51.2, flat +41.3 ps | sign-off; `make flat-timing` |
| hold at FF, func and shift | not below release 1.1 (lane +7.9, top +18.7 / +26.8 ps) | lane +11.3, top +30.0 / +30.0, flat +12.1 ps | the same | sign-off; `make flat-timing` |
| core tree, insertion / skew through the hierarchy | 600 / 100 ps | 447.9 / 63.4 ps | the same tree | `make clock-tree` |
| link trees, insertion / skew | 350 / 80 ps, 20 ps under 350 | 330.5 / 76.1 ps worst lane (19.5 ps under) | the same tree | `make clock-tree` |
| Gray pointer buses | 800 ps, 150 ps skew | 122.6 ps, 49.0 ps skew | the same | `make gray-bus` |
| lane power in the traffic window, TT | 6.01 mW at 998 ps | 4.136 mW | 4.549 mW | sign-off power |
| static IR drop, worst rail | lane 1%, top 2% | lane 0.36%, top 1.48% | lane 0.40%, top 1.57% | sign-off ir |
| mutant draws | 26 of 30, 14 of 20 | lane 28/30, 18/20; top 30/30, 20/20 | the same RTL | sign-off mutants |
| SLVT share | 25% or less | lane 2.5%, top 6.7% | the same cells | `make slvt-share` |
| spare groups | every logic cell within 15 um, about 2% of the logic area | lane 10.52 um, top 11.79 um | the same | `make spare-cells` |
| latency, slot issue to `tp_data` | 16 cycles at most | 15 cycles | 15 cycles | bench, `test=workload` |
| lane outline, utilization at the start of placement | 58%, spares counted | 36.720 x 126.360 um, 58.1% | the same | floorplan |
| REVISION | 1, the function of 1.2.1 | reads 1 from the layout | the same | `make spare-cells` |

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
| `make signoff` | `make gds`, the sign-off command on the lane, the top, the fast-grade lane and the fast-grade top, one at a time, then the own post-layout checks (flat timing at 998 and 907 ps, clock trees, Gray buses, SLVT share, scan shift, shift-mode false paths, shapes inside the die, spare groups), the timed netlist runs, the own RTL checks and the pin order |
| `make handoff` | the hand-off folder `build/handoff/` with its manifest, and the check that reads it as the chip would (abstract, pin access, both modes' and the grade's constraints, one PHY link, the scan chains through the shift views) |
| `make gatesim-sdf`, `make gatesim-sdf-fastgrade` | `test=relock`, `test=skew8` and `test=no_edge` on the final netlists with SDF delays at SS and FF, at 998 ps and at 907 ps |
| `make power-breakdown`, `make worst-paths`, `make register-enables` | power in the traffic window at TT by part, unit, kind and clock tree; the worst setup, hold and clock-gating check of each level and mode; each register bank's share of loading edges on the RTL bench. From the build in `REPORT_BUILD` (default `build`) into `build/postcheck/` |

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

Closed in release 1.3 (records 024 and 025):

* The mainline carries the 1.2.1 function: `rtl/`, `tb/` (equal to its
  locked copy), `model/`, `tests/` and the bench lists hold what 1.2.1 shipped
  as patches, and the patch set is history, rebuilt from `8f1d730`. The RTL
  equals the 1.2.1 patched RTL but for one comment, so no equivalence beyond
  sign-off's own (`equiv`, RTL against each netlist) is needed.
* One SDC per mode with the core period as a variable (`CORE_PERIOD`, and
  `LINK_PERIOD` for the grade's links), and four sign-off configurations on one
  layout per level.
* The layout built at 907 ps: no RTL change, synthesis and repair at 907 ps,
  the lane's 1.2 outline kept, `bc_zero`'s shift checks cut with a proof. Every
  path class of the specification's table meets 907 ps at sign-off and flat.
* The review of the grade's plan (design review R36 to R40).

Open:

* `bc_zero`'s capture cycle is not timed in the block after the shift cut;
  the chip must hold `bc_zero` static through capture or meet the shift
  view's hold at the pin (design review R36, integration notes).
* `bc_zero` keeps +43.7 ps flat at 907 ps, under the plan's own budget of
  +50 ps (R37).
* The link trees are 19.5 ps under their 350 ps limit, 0.5 ps short of the
  20 ps margin that release 1.2 kept (330.5 ps in lane 5 against 315.6 ps in
  1.2.1): the lane's own link tree is 14.6 ps deeper on the 907 ps layout.
* The SRAM is the kit's typical-only `fakeram7_256x32` without layout, derated
  10% on cell delays only, so every SRAM figure is an estimate (R40); one RC
  corner.
* At the top the spares take more than the plan's 2% of the logic area,
  because the reach rule needs small groups along the strips and channels
  where the logic is thin (4.6% in release 1.2; 13 full and 118 reach groups
  now).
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
