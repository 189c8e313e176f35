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

**Status: the lane is signed off; the top has passed every check, but not yet in one whole run.** See "What is closed and what is open" below.

## Targets and results

Figures come from the build of the commit named at the end of this file and
from the runs named in the last column (records in [runs/](runs/)). Timing is
at SS, 0.63 V, 100 C with 5% OCV; hold at FF. Figures on SRAM paths are
estimates, because the SRAM has a typical timing view only.

| target | specification | lane | top | run |
|---|---|---|---|---|
| setup, func, SS | 998 ps, 30 ps uncertainty | +59.8 ps | +99.6 ps | sign-off |
| hold, both modes, FF | 10 ps uncertainty | +7.7 ps | +18.8 ps | sign-off |
| flat timing across the hierarchy, func | no negative slack | | setup +53.7 ps, hold +9.9 ps | `make flat-timing` |
| flat timing across the hierarchy, shift | no negative slack | | setup +2,345 ps, hold +4.0 ps | `make flat-timing` |
| core insertion / skew, flat | 600 ps / 100 ps | 142 / 20 ps (own tree) | 425 / 89 ps | `make clock-tree` |
| rx insertion / skew, flat | 350 ps / 80 ps | 140 / 18 ps (own tree) | 242 / 45.6 ps (worst lane) | `make clock-tree` |
| Gray pointer buses, SS | 800 ps, 150 ps bit skew | 126 ps, 37 ps skew | every lane alike | `make gray-bus` |
| SLVT share | 25% or less | 1.3% | 4.4% | `make slvt-share` |
| static IR drop | 1.0% lane, 2.0% top | 0.31% | 1.33% | sign-off |
| throughput | 192 channels per crossing | | 192 | bench, `test=workload` |
| latency, slot issue to `tp_data` | 16 cycles at most | | 15 | bench, `test=workload` |
| lane utilization | 58% at start | 60.2% placed, 61.0% final | | placement, sign-off |
| outline | 2:1, long side south | 40.6 x 141.5 um | 397.8 x 198.9 um | final DEF |
| channels between lanes | 12 um or less | | 4.32 um | floorplan |
| placed instances (estimate) | 26,000 per lane, 14,000 top | 21,185 | 11,338 and 16 macros | final DEF |
| scan shift through every chain | intact | 2 chains | 16 chains | `make scan-shift` |
| DRC, LVS, router | no class beyond a stock block's | 0, pass, 0 | 0, pass, 0 | sign-off |

## Using the repository

The project needs the installed `signoff` command (the project's sign-off),
the ASAP7 platform of the open flow in `$FLOW_HOME`, OpenROAD, KLayout,
Verilator, Python 3 with pytest, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which also
says which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the landing test, run by `.ci/run`: model tests, sign-off's lock, design and bench checks at both levels, the buffer depth sweep and the reset X check, the lane flow through placement with its checks, equivalence of the placed lane against the RTL, and early sign-off of both placed levels |
| `make synth` | synthesis of both levels |
| `make gds` | every level to a routed, filled database with GDS, the lane's views and pictures |
| `make signoff` | `make gds`, then the sign-off command on the lane and the top, the project's own post-layout checks and the pin order |

Make `build/` a link to a folder outside the checkout before a long run.
Every stage is redone when the content of one of its inputs changes.

## What is closed and what is open

Closed:

* RTL, reference model and testbench. The twelve bench runs pass on the RTL
  and on both netlists from random starts; coverage and both mutant draws
  pass. RTL freeze is at commit `30bd064`; after it the RTL changes only for
  a reason from a report, a review or a failing test.
* The lane partition `tpg_lane` is signed off: `SIGNOFF PASS` on every check
  that applies (run record 007).
* The project's own checks pass on the final databases: flat timing in both
  modes at SS and FF, insertion and skew through the hierarchy, the Gray-bus
  report, SLVT share, scan shift through all 2 + 16 chains, the buffer depth
  sweep (16, 24, 25, 30) and the four-state reset check.
* The outline is frozen with the RTL: top 397.76 x 198.88 um, lanes
  40.608 x 141.48 um at 60.2% placed utilization, channels 4.32 um.

Open:

* The top `coupar_tpg` is not signed off by one whole run. Its last whole
  run passed 28 of 29 checks and failed `levels`, because the lane's passing
  run had judged an earlier stream of the lane's GDS (same DEF; the GDS
  carries a timestamp and was streamed again). The lane was then signed off
  again on the current GDS (`SIGNOFF PASS`), and `levels` alone then passed
  at the top (run record 008). A whole top run on this build is the next
  step. The flow still streams a GDS again whenever its DEF is rewritten.
* The SRAM is the kit's `fakeram7_256x32`, typical-only and without layout,
  so the SRAM timing and the drop at its pins are estimates.
* The locked size figures (52,000 cells per lane, 28,000 at the top) are
  twice the specification's estimates; the lane has 21,185 placed instances
  at `BUFFER_DEPTH` 30, the largest accepted depth, against the estimate of
  26,000, and the top's own logic is smaller than planned (a row in
  [signoff/pending](signoff/pending)).
* The reset X check cannot see a missing reset on the `tp_valid` register,
  which is reloaded every cycle from a reset register (run record 006).
* One mutant survives that no short test reaches: the write side's view of
  the read pointer (bit 0 stuck), which only a buffer overflow exercises.

## Open items

Items that sign-off or the project's own checks still fail stand in
[signoff/pending](signoff/pending), each with its figure and cause.

The figures above come from the build of commit `9b9405e`.
