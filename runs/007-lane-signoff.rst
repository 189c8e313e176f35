Lane sign-off
=============

The whole sign-off run of ``tpg_lane`` on the routed lane (``signoff run
signoff/tpg_lane.toml -j 8 --record``) passed every check that applies. The
run took 27 minutes, most of it in netlist simulation (24 runs from three
random starts and from all ones) and the mutant draws. Its figures are in
``runs/signoff.csv``.

Before it, three fixes came out of the first lane runs: port buffers on every
port (electrical), the scan inputs counted from the link clock's mean arrival
(sdc), and the read pointer synchronizer's first stage kept off the end of
the link segment of a scan chain (crossings). The register check could not
pair the reader's bank select by name, so the frame banks rest on random
runs; the equivalence checker proves the final lane equal to the RTL.

==============================  ==========================
figure                          value
==============================  ==========================
setup slack, func SS            +59.8 ps
hold slack, worst (shift FF)    +7.7 ps
clock latency / skew (SS)       127 ps / 5.7 ps
clock-pin slew (TT)             28.1 ps
power, workload                 5.82 mW
static IR drop                  0.31% (limit 1.0%)
placed cells, utilization       21,185, 61.0%
router violations, DRC          0, 0 (13,152 stock markers)
==============================  ==========================

The verdict lines, without their notes::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 28 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  crossings    5 of 5 items passed, 78 s
   PASS  grid         7 of 7 items passed, 85 s
   PASS  lvs          7 of 7 items passed, 87 s
   PASS  parasitics   3 of 3 items passed, 178 s
   PASS  electrical   13 of 13 items passed, 178 s
   PASS  slack        36 of 36 items passed, 180 s
   PASS  corners      11 of 11 items passed, 181 s
   PASS  routing      6 of 6 items passed, 232 s
   PASS  equiv        5 of 5 items passed, 234 s
   PASS  coverage     3 of 3 items passed, 245 s
   PASS  bench        16 of 16 items passed, 246 s
   PASS  constrained  19 of 19 items passed, 442 s
   PASS  clocks       13 of 13 items passed, 442 s
   PASS  sdc          21 of 21 items passed, 442 s
   PASS  exceptions   3 of 3 items passed, 442 s
   PASS  rtl          6 of 6 items passed, 468 s
   PASS  drc          3 of 3 items passed, 592 s
   PASS  power        4 of 4 items passed, 764 s
   PASS  ir           2 of 2 items passed, 901 s
   PASS  gatesim      24 of 24 items passed, 1457 s
   PASS  mutants      2 of 2 items passed, 1669 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        the design's goal.claimed (192) is not judged; this run gives 192; no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tpg_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
