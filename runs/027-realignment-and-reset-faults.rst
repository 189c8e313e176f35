Realignment, resets while a link clock stands, and the nearly-full threshold
============================================================================

Three faults were seen in simulation of the release 1.4 RTL (``7c249bc``) at
the ports of the block and of a lane, each with inputs that the specification
allows. This record gives their causes, the mends of commit ``0a22d42``, the
threshold trial that chose the third one, the tests that now fail on the old
RTL, and the new layouts of both levels with their sign-off in all four
configurations (working build of commit ``49224be``, figures recorded with
this record).

Realignment with a short release delay
--------------------------------------

``tpg_bx_align`` withheld a running release only at edges B + 1 to
B + RD + 1, after ``bc_zero`` had been captured. With RD of 22 or less a
running release at B + RD - 22 to B had already gone out, and the realigning
release at B + RD + 2 followed it by fewer than 25 cycles. With RD = 1 and
``bc_zero`` 7 cycles after a release R, tag 0 came at R + 10, every lane
restarted its slots there, and towers 2 to 5 of crossing R were lost on all
eight lanes. With ``bc_zero`` on R's own edge the releases were 3 cycles
apart and ``reread_distance`` fired in every lane.

The mend counts the cycles since the last release (five bits, held at 23) and
withholds the realigning release when a release went out fewer than 25
cycles before it. The realigned count keeps its phase and begins with tag 1
at B + RD + 27, so every crossing that is released gives its six towers.

Resets while a link clock stands
--------------------------------

A recovered clock that loses lock stops, the link reset falls and rises while
it stands, and the clock starts again. The core side left its view of the
link reset two core edges after ``rx_rst_n`` rose, with its read pointer at
the first code, while the write pointer, cleared only on ``rx_clk`` edges,
held its value from before the stop. The reader read the words between the
two as new, and once the clock ran and the write pointer went back to its
first code, a lap of old words. A depth-16 lane that stood 129 crossings kept
the frame with tag 73 from before the stop, which looked newer than the
released tag 203, and gave zero energy until the count came round to it.
Shorter stands counted STALE_FRAMES for frames that never arrived. A core
reset while one link clock stood did the same, because the link side's copy
of the core reset also needs ``rx_clk`` edges.

The mend holds the read side after either reset until it sees the write
pointer at its first code (one flop), and shuts a word's clock gate while the
link side is held in reset, because a ``write_valid`` frozen by the stopped
clock opened it on the first edge after the restart. Lane STATUS [2] still
falls two core edges after ``rx_rst_n`` rises, whether or not the clock runs.

Nearly full before the first release
------------------------------------

Before the first release the reader drops its idle frame when the buffer is
nearly full and loads the next one. At ``BUFFER_DEPTH`` - 1 words the write
side saw the freed words too late: the read side sees the write pointer two
core cycles late, drops the frame a cycle after, and the write side sees the
read pointer move two link cycles later. Healthy links that ran before the
first ``bc_zero`` cut about one frame in eight at depth 30 (PARTIAL_FRAMES
416 to 429 after set-up, error bits set, top STATUS ``0x0000FFFF``) and
dropped about every second frame whole at depth 16.

The threshold has two bounds. The write side needs about three words in hand
when the reader starts to free words, and the earliest lane at the largest
skew (22 words at depth 30) holds about ``BUFFER_DEPTH`` - 4 words at a
correct first release, as the read side sees it, which it must not discard.
Trial on the top bench (Verilator, threshold ``BUFFER_DEPTH`` - N; "300
crossings" is ``test=skew8`` with the links started 300 crossings before
``bc_zero``, a scratch copy of the bench):

===  ==============================================  ======================================
N    ``test=skewmax`` (22 words of skew)             300 crossings before ``bc_zero``
===  ==============================================  ======================================
1    4 of 4 seeds pass (the old threshold)           38 frames cut per lane
2    6 of 6 seeds pass                               38 frames cut per lane
3    12 seeds at 998 ps and 12 at 907 ps pass        none cut (3 seeds, both periods)
4    2 of 4 seeds lose frame 0 on the earliest lane  none cut
5    4 of 4 seeds lose it                            not run
6    4 of 4 seeds lose it                            none cut
===  ==============================================  ======================================

N = 3 was taken. The same scratch bench placed the release above the
smallest RD of the specification's rule (A counted from the launching edge
plus 1,250 ps) and found the first lost frame, six seeds per skew:

=============  ==================  ===============================
skew (words)   N = 1, first loss   N = 3, last pass / first loss
=============  ==================  ===============================
0              beyond 78           76 / 77
8              not run             53 / 53 (by phase)
16             not run             28 / 29
22             12                  10 / 10 (by phase)
=============  ==================  ===============================

The specification's rule, up to 75 - 3S cycles above the smallest RD (9 at
22 words), holds at every phase tried. The lane link test, which shifts every
release rather than the first, finds 81 cycles without skew and 12 at 22 words
at depth 30, the same before and after the mend.

Tests
-----

================================  ==============================================  =========================================
test                              what it does                                    on the RTL of ``7c249bc``
================================  ==============================================  =========================================
``test=relock`` (sign-off list,   after its 20 relocks, every lane relocks with   lane 3 STALE_FRAMES 5 and PARTIAL_FRAMES
seeds 1 and 3; timed netlist      its clock standing through the reset, two       3; after the long stand lane 5 gives zero
runs)                             lanes for 128 to 255 crossings                  energy for every later crossing
``test=short_delay``              nine realignments, RD 0 to 23, ``bc_zero`` 0    towers 2 to 5 lost; ``reread_distance``
                                  to 24 cycles after a running release            fires in all eight lanes
``test=first_release``            256 crossings of good frames before the first   STATUS 3 in every lane, top STATUS
                                  ``bc_zero``, counters and STATUS read before    ``0x0000FFFF``, PARTIAL_FRAMES 32
                                  and after it
``test=core_reset_stand``         40 ns core reset while one link clock stands    old frames issued as current data
lane link test ``relock_short``,  the same cases at depths 16, 24, 25 and 30,     all 32 runs fail (for example depth 16:
``relock_long``, ``core_stand``,  in the simulator and in Verilator               STALE_FRAMES 124 of 248 frames, the rest
``first_release_late``                                                            dropped whole)
================================  ==============================================  =========================================

Each test was also run on copies of the RTL that keep one fault only, and
fails only on its own fault's copy. With the mends every run passes, the
twelve runs of the sign-off list included. The three new top runs do not fit
the twelve-run list and run from ``tests/bench_runs/run`` in ``make ci``; the
lane cases run from ``scripts/buffer_depths``. The first release after power-up
or a core reset is now followed by two zero-energy crossings in every lane
tried.

Layouts
-------

Both levels were laid out again from the mended RTL (``make gds``; the flow
of release 1.4 otherwise, 2 min 12 s for both levels on this machine). The
lane then passed sign-off at 998 ps, but the top failed its electrical
check::

   FAIL  electrical   11 of 13 items passed, 134 s
           fail slew/func/SS: 17 pins over; worst rebuffer17/A 0.3421 ns (at most 0.32), rebuffer9/A 0.3421 ns (at most 0.32)
   SIGNOFF FAIL coupar_tpg (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

All 17 pins sit on one net of the ``scan_en`` tree: a BUFx2 from the
placement session driving 16 loads over 112 um (44 fF). Since release 1.4 the
functional sessions keep the SDC's ``scan_en`` of 0, so the routed-stage slew
repair and the ECO's electrical count never timed that tree (the flow read a
slew of 0 at the driver), while sign-off holds every net to the limit.
Commit ``108fe6e`` runs routing's ``repair_design`` and the ECO's electrical
count and repair with ``scan_en`` freed. The lane's GDS and DEF came out byte
for byte the same, and the top's worst slew with ``scan_en`` free is 241 ps.

Sign-off and own checks (working build of ``108fe6e``)
------------------------------------------------------

::

   SIGNOFF PASS tpg_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS coupar_tpg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tpg_lane_fastgrade: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS coupar_tpg_fastgrade: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

One whole run each, in the release order, with ``--record`` (the record check
is not applicable in a recording run); the lane's 998 ps run was made on the
first layout, whose lane files are those of ``108fe6e``. Status lines of all
four runs are in ``runs/reports/1.4/signoff_027.txt``, the cell classes in
``cell_origins_027.txt`` and the hold gaps in ``hold_correlation_027.txt``.

==========================================  ======================  ======================
figure                                      record 026              this build
==========================================  ======================  ======================
setup at SS, 998 ps: lane / top / flat      +143.8 / +176.7 /       +138.7 / +169.2 /
                                            +137.9 ps               +134.1 ps
setup at SS, 907 ps: lane / top / flat      +52.8 / +85.7 /         +47.7 / +78.2 /
                                            +46.9 ps                +43.1 ps
lane setup at FF, 907 ps (link capture)     +26.2 ps (1.3: +31.9)   +23.0 ps
hold at FF, both modes: lane / top / flat   +7.8 / +10.3 / +7.9 ps  +9.2 / +8.4 / +9.7 ps
``bc_zero`` flat at 907 ps                  +67.0 ps                +94.5 ps
placed instances, lane / top                14,176 / 12,319         14,004 / 12,298
hold cells, lane / top                      147 / 840               118 / 816
power at TT, 998 ps: lane / block           4.011 / 73.69 mW        3.981 / 73.51 mW
power at TT, 907 ps: lane / block           4.412 / 79.36 mW        4.379 / 79.16 mW
IR drop, lane / top                         0.34 / 1.48%            0.26 / 1.48%
core tree, insertion / skew                 442.4 / 65.2 ps         472.1 / 68.9 ps
link trees, worst lane                      319.1 / 65.1 ps         296.6 / 61.8 ps
Gray pointer buses                          129.7 ps, 24.9 skew     144.7 ps, 26.4 skew
SLVT share, lane / top                      3.3 / 5.7%              2.4 / 4.7%
spare groups, largest distance              lane 10.76, top 11.94   lane 11.94, top 11.98
                                            um                      um (12 full, 99 reach)
mutants, lane / top                         28/30, 18/20 /          the same
                                            30/30, 20/20
==========================================  ======================  ======================

Every own post-layout check passed: flat timing at both periods with the
5 ps hold bar, hold correlation, clock trees, Gray buses, SLVT share, scan
shift through all 16 chains, shift-mode false paths, shapes inside the die,
and spare groups with REVISION reading 1. The timed netlist runs
(``test=relock`` with its standing relocks, ``test=skew8`` and
``test=no_edge``, SDF at SS and FF) passed at 998 ps and at 907 ps, and
``make handoff`` passed its check (``scan_out`` hold at FF 256.1 ps; the
pin order view is unchanged). ``make ci`` passed
whole from a clean clone with an empty ``HOME`` on ``49224be`` (33 min 54 s)
on ``108fe6e`` (33 min 6 s) and on ``fa159fa``, the commit that adds this
record (35 min 18 s).

The lane's survivors are those of record 026: the inverted clock of a frame
register gate (7), mutant 29 (the constant of ``u_linear.valid``'s write
index), and the two bad-header mutants 99 and 112.

What failed or was not checked
------------------------------

* The first top layout failed sign-off on slew, as above; the flow fix came
  before the runs recorded here.
* The nearly-full threshold sits less than one link word from each bound in
  simulation. A pointer synchronizer that resolves a cycle late at a discard
  could still cut a frame before the first release. This is reasoned, not
  simulated.
* The threshold trial and the release margin sweep ran on a scratch copy of
  the bench, which is not kept; the lane link test's figures come from its
  committed ``+release_late`` option.
* The tests' own gaps are listed in the README. The release run from a
  clean checkout, with ``make handoff`` and ``make ci`` on its commit, has not
  been made.
