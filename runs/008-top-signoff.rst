Top sign-off
============

The whole sign-off run of ``coupar_tpg`` on the final top (with the eight
lanes as hardened macros and the eight SRAMs) passed 28 checks and failed
one, ``levels``: the lane's own passing run had judged an earlier stream of
the lane's GDS. The lane's DEF was unchanged (same hash), but a later
``make gds`` streamed the lane's GDS again from its rewritten DEF, and the
GDS carries a timestamp, so its content differed. The lane's sign-off was
run again on the current GDS and passed (26 checks), and ``--only levels``
at the top then passed. A whole top run on this build has not been made
yet.

Three earlier whole top runs decided the last changes:

==================================  =====================  ====================================
run finding                         figure                 fix
==================================  =====================  ====================================
static drop on VDD at lane 0's      2.17% (limit 2%)       SRAMs over the east part of their
SRAM, in the die's corner                                  lanes, under a VDD bump line
clock-pin slew at the template      88.9 ps at TT          a BUFx12f drives each SRAM's
ports' registers                    (limit 60)             25 fF clock pin on its own net
netlist simulation from all ones    tp_data judged at the  the bench judges outputs once the
                                    first edge             power-up reset has acted
flat shift output hold              -4.7 ps SS,            shift hold repair margin 5, then
(own check)                         -16.9 ps FF            30, then 70 ps at the top
==================================  =====================  ====================================

=============================  ===========================
figure                         value
=============================  ===========================
setup slack, func SS           +99.6 ps
hold slack, worst (FF)         +18.8 ps
shift setup / hold             +519 ps / +25.9 ps
clock-pin slew (TT)            23.5 ps
power, workload                41.3 mW
static IR drop                 1.33% (limit 2.0%)
placed cells, utilization      11,338 and 16 macros, 63.5%
router violations, DRC         0, 0 (88,435 stock markers)
=============================  ===========================

The verdict lines, without their notes::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  equiv        6 of 6 items passed, 38 s
   PASS  rtl          6 of 6 items passed, 48 s
   PASS  crossings    8 of 8 items passed, 52 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        25 of 25 items passed, 57 s
   PASS  parasitics   3 of 3 items passed, 176 s
   PASS  placement    4 of 4 items passed, 179 s
   PASS  electrical   13 of 13 items passed, 179 s
   PASS  slack        42 of 42 items passed, 179 s
   PASS  corners      11 of 11 items passed, 180 s
   PASS  coverage     3 of 3 items passed, 210 s
   PASS  grid         7 of 7 items passed, 220 s
   PASS  power        12 of 12 items passed, 283 s
   PASS  clocks       13 of 13 items passed, 287 s
   PASS  constrained  19 of 19 items passed, 287 s
   PASS  exceptions   3 of 3 items passed, 288 s
   PASS  sdc          30 of 30 items passed, 288 s
   PASS  lvs          7 of 7 items passed, 314 s
   PASS  routing      5 of 5 items passed, 345 s
   PASS  macros       11 of 11 items passed, 381 s
   PASS  gatesim      24 of 24 items passed, 384 s
   PASS  ir           2 of 2 items passed, 462 s
   PASS  drc          3 of 3 items passed, 1208 s
   PASS  mutants      2 of 2 items passed, 1420 s
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL coupar_tpg (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
