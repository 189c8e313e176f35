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

**Status: release 1.4 is prepared on the mainline and not yet released.
Besides the layout cells cut at their causes (record
[runs/026-hold-and-repair-cells.rst](runs/026-hold-and-repair-cells.rst)),
it corrects three functional faults: a realigning `bc_zero` with a short
release delay, resets while a link clock stands, and frames cut before the
first release (design review R45 to R47, record
[runs/027-realignment-and-reset-faults.rst](runs/027-realignment-and-reset-faults.rst)).
Both levels were laid out again with the mended RTL, and on the working
build of commit `108fe6e` the sign-off command passes in all four
configurations, one whole run each in the release order: `SIGNOFF PASS
tpg_lane`, `SIGNOFF PASS coupar_tpg`, `SIGNOFF PASS tpg_lane_fastgrade` and
`SIGNOFF PASS coupar_tpg_fastgrade`, with their figures recorded in
`runs/signoff.csv`. The own post-layout checks, the timed
netlist runs at 998 ps and 907 ps and the hand-off check passed on the same
build, and `make ci` passed on `49224be`, `108fe6e` and `fa159fa`. The release run, one `make signoff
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
record 027 (commit `108fe6e`).

| target | requirement | 998 ps | 907 ps | run |
|---|---|---|---|---|
| setup at SS, func | at most 5 ps below release 1.3 (lane +136.7 / +45.7, top +142.2 / +51.2, flat +132.3 / +41.3 ps) | lane +138.7, top +169.2, flat +134.1 ps | lane +47.7, top +78.2, flat +43.1 ps | sign-off; `make flat-timing` |
| hold at FF, func and shift | 5 ps at sign-off and in flat timing | lane +9.2, top +8.4, flat +9.7 ps | the same | sign-off; `make flat-timing` |
| hold cells, both modes | half of release 1.3's or fewer (lane 2,620, top 2,177) | lane 118, top 816 | the same | `make cell-origins` |
| top placed instances | 14,000 or fewer | 12,298 | the same | `make cell-origins` |
| power in the traffic window, TT | lane 6.01 mW at 998 ps; lane and block below release 1.3 (4.136, 75.17 mW) | lane 3.981 mW, block 73.51 mW | lane 4.379 mW, block 79.16 mW | sign-off power |
| core tree, insertion / skew through the hierarchy | 600 / 100 ps | 472.1 / 68.9 ps | the same tree | `make clock-tree` |
| link trees, insertion / skew | 350 / 80 ps, 20 ps under 350 | 296.6 / 61.8 ps worst lane (53.4 ps under) | the same tree | `make clock-tree` |
| Gray pointer buses | 800 ps, 150 ps skew | 144.7 ps, 26.4 ps skew | the same | `make gray-bus` |
| static IR drop, worst rail | lane 1%, top 2% | lane 0.26%, top 1.48% | lane 0.28%, top 1.56% | sign-off ir |
| mutant draws | 26 of 30, 14 of 20 | lane 28/30, 18/20; top 30/30, 20/20 | the same RTL | sign-off mutants |
| SLVT share | 25% or less | lane 2.4%, top 4.7% | the same cells | `make slvt-share` |
| spare groups | every logic cell within 15 um, about 2% of the logic area | lane 11.94 um, top 11.98 um | the same | `make spare-cells` |
| `bc_zero` path, flat | +50 ps at 907 ps (design review R37) | | +94.5 ps | flat timing |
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
| `make ci` | the landing test: model tests, sign-off's lock, design, bench, coverage and mutant checks, the buffer depth sweep with its standing-clock and late-release cases, the reset X check, the buffer-full mutant, surviving-mutant, clock gate mutant and output-reset checks, the own tests of the spare and mask checks and of the bench model, the mutants of the window condition, the workload at its second seed, the short-delay realignment, first-release and standing-clock bench runs, the lane flow through placement with its checks, a repeated GDS stream, the proof of the lane's shift-mode false paths, equivalence of the placed lane, and early sign-off of both placed levels |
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

Closed on the working build of release 1.4 (records 026 and 027), to be
repeated by the release run:

* A realigning `bc_zero` keeps releases at least 25 cycles apart for every
  release delay, a lane whose link clock stands through a link or core reset
  reads no word from before it, and healthy links cut no frame while the
  lanes wait for the first release (design review R45 to R47). Each fault
  has a test that fails on the RTL of `7c249bc`: `test=relock` (in the
  sign-off list and the timed netlist runs), `test=short_delay`,
  `test=first_release` and `test=core_reset_stand` (`tests/bench_runs/run`),
  and four cases of the lane link test at depths 16 to 30
  (`scripts/buffer_depths`).
* The specification and the interface state the behaviour at the ports that
  they had left open: the edge from which the release delay rule counts, when
  RD is read, the aligned bit, the APB side's view of a core reset, the bits
  that tables do not name, the order of configuration requests and when lane
  STATUS [2] falls.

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
* The nearly-full threshold before the first release (`BUFFER_DEPTH` - 3)
  has less than one link word of margin on each side in simulation: one word
  higher cut frames, one word lower lost frame 0 at the largest skew. A
  pointer synchronizer that resolves a cycle late during a discard could
  still cut a frame while the lanes wait for the first release; this is
  reasoned, not simulated, and depth 30 leaves no room to widen both bounds.
* The tests of R45 to R47 have known gaps: the lane link test gives
  `rel_valid` one edge earlier under Verilator than under the simulator, its
  long stands miss the fault when the write pointer stands at its first code
  (a seed that does so exists; the script's seeds do not), and it covers
  neither stops right after a header word, skewed lanes nor STATUS [2]. The
  top's `test=core_reset_stand` sends idle words until the first release on
  its standing lane, `test=first_release` checks STALE_FRAMES against a range
  of six, and `test=short_delay` accepts either outcome for the first five
  crossings of each new count.
* The twelve runs of the sign-off list take 46 to 55 s together on a loaded
  machine (sign-off's own figure), more than the 40 s it asks for; they took
  68 s before the new relocks on the same kind of load.
* 277 hold cells at the top serve only the shift outputs, because their
  budget counts from the scan clock's mean arrival and `apb_prdata` comes
  from the early APB branch (R43). Changing that is a change of the scan
  clock structure and of the hand-off's shift constraints, not made here.
* The template SRAM paths take 4 ps of extra hold uncertainty in the flow,
  because the ECO's global-route estimates read them about 5 ps better than
  extraction (R44); the ECO repairs on estimates, not on extraction.
* The fast grade's worst setup at FF is the link input capture at the
  falling edge (+23.0 ps, +31.9 ps in release 1.3), since the lane's link
  tree is shorter; the targets count setup at SS, where the lane keeps
  +47.7 ps (+45.7 ps in release 1.3).
* `bc_zero`'s capture cycle is not timed in the block after the shift cut;
  the chip must hold `bc_zero` static through capture or meet the shift
  view's hold at the pin (design review R36, integration notes).
* The SRAM is the kit's typical-only `fakeram7_256x32` without layout, derated
  10% on cell delays only, so every SRAM figure is an estimate (R40); one RC
  corner.
* At the top the spares take more than the plan's 2% of the logic area,
  because the reach rule needs small groups along the strips and channels
  where the logic is thin (4.6% in release 1.2; 12 full and 99 reach groups
  in release 1.4).
* `test=no_edge` takes the twelfth place in sign-off's bench list, and
  `test=workload +seed=2` runs in `make ci` instead. Mutant 1 of the 1.0 draw
  is killed only by `test=saturation`, outside the list. Of the lane's draw,
  the inverted clock of a frame register gate is explained by reasoning only,
  and mutant 28 by hand-made copies and reasoning. The bench is locked for
  this release apart from the tests of R45 to R47, so its known weaknesses
  stay listed: the buffer-full test runs without lane skew, the core reset
  test asserts at two phases only, no test runs at the smallest release
  delay, and APB data is read as 2-state values.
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
