Hold and repair cells cut at their causes
=========================================

Release 1.4 keeps the function, the floorplan and both grades of release 1.3
and takes out the layout cells that the earlier hold bars and the router's
own habits had put in. This record gives the breakdown of the 1.3 layouts,
the causes, the margins derived from measured gaps, the layouts built with
them, and the sign-off and own figures of the working build of commit
``600c6bb`` (flow as in ``b99063a``; figures recorded in the commit that adds
this record). The release run is a record of its own.

Where the cells came from
-------------------------

``make cell-origins`` (``scripts/cell_origins``) on the release 1.3 build
classes every final cell by purpose and by the stage database that first
holds it, with workload power at TT in the traffic window at 998 ps. The
classes above 5% of a level's placed instances, with their causes from the
paths they sit on:

==============================  =====  ======  ======================================================
class (release 1.3)             cells  share   cause
==============================  =====  ======  ======================================================
lane, hold cells on scan        2,506  15.1%   2,333 added by the functional session before routing.
inputs                                         Stitching by location left 957 of 5,330 links on one
                                               leaf; across two leaves OCV takes the capture late and
                                               the launch early (median 16.8 ps, 3.5 ps of
                                               reconvergence credit), against the 13 ps margin kept
                                               from release 1.1's +7.9 ps. Example: ``hold2600``,
                                               ``u_state.entry[678]`` to ``entry[744]``, capture
                                               clock 17.8 ps later.
top, setup and long-wire        2,682  16.5%   Not setup: sampled paths keep 200 to 430 ps at SS.
repair                                         1,314 ``load_slew`` buffers from the router's
                                               crosstalk cures at global route, on 1,274 nets into
                                               or over the lanes, 983 from
                                               timed placement and 321 for long wires. 1,588 sit on
                                               nets to or from a lane, an SRAM or a template
                                               register, between the north strip and the lanes.
top, functional hold cells      972    6.0%    APB hold registers from the APB inputs (25 ps
                                               margin), tower registers fed by the lanes, SRAM
                                               inputs (50 ps library hold). 903 of them would keep
                                               over 30 ps without themselves: the hold repair pads
                                               paths that meet its margin narrowly: at the top's
                                               global route it found two endpoints under the margin
                                               and inserted 641 hold buffers.
top, taps and end caps          5,228  32.2%   An end cap pair on each of 2,054 row segments that
                                               the lanes and SRAMs cut, and 1,120 taps. 152 um2, no
                                               path.
lane, taps and end caps         1,166  7.0%    466 rows and 234 taps.
==============================  =====  ======  ======================================================

The top's setup and long-wire class follows the floorplan: the SRAMs and the
APB registers sit in the north strip and the lanes along the south edge, and
template data runs far: template 0's ``rd_out`` (x about 30 um) reaches its
port register's ``access_rdata`` (x about 124 um) through five repeaters, with
431.5 ps of setup slack left. Moving the template port registers into the
strip above each lane column, or the SRAMs nearer the lanes, would shorten
those nets; the strip's height and the channel rules fix where the SRAMs
stand, and no path missed its target, so the floorplan stays. Without the
crosstalk cures the class falls from 2,682 to 1,017 cells at the top (8.3% of
its instances) and from 690 to 525 in a lane.

Below 5%: the top's output hold cells (671, 556 of them on ``apb_prdata``,
driven from the early APB branch of the scan clock while the shift budget
counts from its mean arrival) and scan branch buffers (669, from the 30 ps
shift margin), and the lane's placement repair (612 ``rebuffer`` fanout trees).

Gaps measured
-------------

``scripts/hold_correlation`` timed every hold endpoint of the 1.3 layouts at
FF, each level alone and the flat design (``runs/reports/1.4/``):

==========================  ===========  ===========  ===========
class (1.3, FF)             worst alone  worst flat   gap, least
==========================  ===========  ===========  ===========
lane SI                     12.1 ps      12.1 ps      -0.3 ps
lane D                      17.0 ps      16.9 ps      -0.3 ps
top SI from lanes           51.1 ps      50.2 ps      -0.9 ps
top into SRAM pins          51.2 ps      51.2 ps      -0.7 ps
top outputs, shift          105.9 ps     27.5 ps      -85.3 ps
==========================  ===========  ===========  ===========

On the working build the same script reads the top's shift outputs at most
42.3 ps below the top alone, and the flow's last reports 0.2 ps (lane) and
1.4 ps (top) below sign-off (``runs/reports/1.4/hold_correlation_1.4.txt``).

Inside a lane the flat design reads hold within 0.3 ps of the lane alone, so
the 4 to 6 ps that the lane's margin had kept for flat timing is gone.
Sign-off read the lane 0.8 ps and the top 1.4 ps below the flow's last
report, and single paths up to 2.4 ps (top SI) lower.

Layouts
-------

=====  ==============================================  ===========================================
run    change                                          result
=====  ==============================================  ===========================================
1      scan chains ordered along the tree after the    only 2 of 4 lane segments and 1 of 17 top
       tree is built; functional sessions keep         segments found (design review R42);
       ``scan_en`` at 0; margins lane 9/7 ps, top      stopped
       9/7 ps; crosstalk cures off
2      chain ends found from the scan output ports     lane 16,650 -> 14,284, top 16,234 ->
                                                       14,603; one top path under 9 ps at global
                                                       route took 997 hold buffers, the shift ECO
                                                       870
3      hold repair stops at its margin                 lane 14,176, top 12,420; top shift ECO
                                                       left 6.7 ps
4      top margins 10/9 ps, outputs 95 ps              sign-off top hold +3.1 ps at template 0's
                                                       ``wd_in`` (flow 6.4 ps): under the bar
5      top margins 12/12 ps                            top ECO saw nothing to repair on global-route
                                                       estimates, extraction 7.0 ps
6      SRAM clock pins 4 ps of extra hold              sign-off top hold +7.5 ps; top hold cells
       uncertainty, top ECO 9 ps                       1,100, just over half of release 1.3's 2,177
7      outputs 50 ps from the gap on these trees       top hold cells 840, placed 12,319; working
       (42.3 ps, not 85.3)                             build
=====  ==============================================  ===========================================

Each run rebuilt both levels, since the scan order and the hooks sit in the
common flow; the lane's GDS was the same from run 5 on. A rebuild of the last
commit gave both levels' GDS byte for byte again.

The lane's crosstalk cures also shaped its tree. With them the lane's tree
has the 1.3 form (199 core buffers, 410 in all) and the lane 4.139 mW in the
traffic window. Without them the tree has 328 core buffers (524 in all), a
link tree 12.4 ps shorter and a core tree 6.3 ps longer than release 1.3's,
and the lane 4.011 mW (sign-off's power check, both on the 1.4 flow
otherwise). The cures stay off in both levels.

Cells by class, before and after
--------------------------------

Placed instances, area and workload power at TT, 998 ps, of each level's own
cells (``make cell-origins``; the top without its lanes and SRAMs):

===============================  =================  =================  =================  =================
class                            lane 1.3           lane 1.4           top 1.3            top 1.4
===============================  =================  =================  =================  =================
netlist logic                    11,008, 2911 uW    11,058, 2977 uW    3,850, 1391 uW     3,672, 1544 uW
port buffers                     212, 31 uW         212, 31 uW         738, 75 uW         738, 86 uW
setup and long-wire repair       690, 127 uW        525, 93 uW         2,682, 489 uW      1,017, 177 uW
hold cells, functional           114, 21 uW         94, 20 uW          972, 133 uW        533, 4 uW
hold cells, outputs (shift)      0                  0                  671, 12 uW         277, 0 uW
hold cells, scan inputs          2,506, 28 uW       53, 2 uW           534, 38 uW         30, 3 uW
scan branch buffers              0                  0                  669, 57 uW         1, 0 uW
clock tree                       410, 1054 uW       524, 927 uW        177, 1023 uW       157, 874 uW
spares, taps, lockups, ties      1,710              1,710              5,925              5,878
placed                           16,650             14,176             16,234             12,319
cell area, macros left out       3,126 um2          2,954 um2          1,420 um2          1,105 um2
power of own cells               4.172 mW           4.050 mW           3.218 mW           2.687 mW
===============================  =================  =================  =================  =================

Sign-off's figures (working build)
----------------------------------

::

   SIGNOFF PASS tpg_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS coupar_tpg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

(The record check is not applicable in a recording run.) Lane: setup +143.8
ps, hold +7.8 ps both modes, 4.011 mW, IR 0.34%, mutants 28/30 and 18/20.
Top: setup +176.7 ps, hold +10.3 ps both modes, 73.69 mW, IR 1.48%, mutants
30/30 and 20/20.

At the fast grade (same layouts, 907 ps, links at 2,834 ps)::

   SIGNOFF PASS tpg_lane_fastgrade: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS coupar_tpg_fastgrade: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Lane: setup +52.8 ps at SS (+45.7 ps in release 1.3), +26.2 ps at FF, where
the link inputs' falling-edge capture lost 5.7 ps with the shorter link tree;
hold +7.8 ps; 4.412 mW (4.549); IR 0.37%. Top: setup +85.7 ps
(+51.2 ps), hold +10.3 ps, 79.36 mW (80.99), IR 1.56%.

Own checks on the working build
-------------------------------

==========================================  ==========================================
check                                       result
==========================================  ==========================================
flat timing, setup at SS, 998 / 907 ps      +137.9 / +46.9 ps (release 1.3: +132.3 / +41.3)
flat timing, hold at FF, func / shift       +7.9 / +7.9 ps; at SS the shift outputs +4.9 ps
``bc_zero`` flat at 907 ps                  +67.0 ps (+43.7 ps in release 1.3)
core tree through the hierarchy, SS         442.4 ps insertion, 65.2 ps skew
link trees, worst lane                      319.1 ps, 65.1 ps skew (30.9 ps under 350)
trees inside the lane                       core 198.2 / 43.1 ps, link 196.4 / 39.8 ps
Gray pointer buses                          129.7 ps, 24.9 ps skew
SLVT share                                  lane 3.3%, top 5.7%
spare groups                                lane 31 full and 1 reach group, 10.76 um;
                                            top 12 full and 110 reach groups, 11.94 um;
                                            REVISION reads 1
scan shift, final netlists                  16 chains, PASS
shift-mode false paths                      82 endpoints at the top, PASS
shapes inside the die                       both levels, PASS
timed netlist runs (relock, skew8,          PASS at 998 ps and at 907 ps
no_edge at SS and FF)
hand-off check (``make handoff``)           PASS; ``scan_out`` hold at FF 268.8 ps
pin order view                              unchanged
==========================================  ==========================================

``scripts/flat_timing`` now fails a hold under 5 ps at FF: with
``HOLD_BAR_PS=10`` it failed nine path groups at 998 ps as it must ("9 path
groups with negative setup slack or hold slack under 10 ps"). Its first
version applied the bar at SS too and failed the shift outputs at +4.9 ps;
the bar is specified at FF, and hold at SS must not be negative.
``scripts/hold_correlation`` and ``scripts/cell_origins`` fail on a missing
input (a missing SPEF, a missing stage database, a missing sign-off report).

``make ci`` passed whole on ``600c6bb`` (42 min 41 s) and on ``8cb88aa``
(39 min 46 s), each from a clean clone with an empty ``HOME`` (``ci: every
step passed``).

What failed or was not checked
------------------------------

* Flat hold at SS reads +4.9 ps on ``scan_out[15]``; the bar is at FF.
* The ECO repairs hold on global-route estimates, which read the SRAM
  inputs about 5 ps better than extraction; the SRAM clock pins carry an
  extra 4 ps instead (R44). Repair on extracted parasitics is not tried.
* The release run has not been made. These figures are the working build's,
  and the release must repeat them.
* The message of commit ``5d6cd89`` gives 256 lane and 812 top hold cells
  for its layouts. Those were not counted from them: the layouts of that
  commit (run 6) hold 147 and 1,100.
* The lane's wire length grew from 78,163 to 93,877 um (sign-off's figure).
  The new chain order is the likely cause, but the wire was not split by
  net class; power still fell.
