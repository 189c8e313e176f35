Clock gating and sized clock trees
==================================

Record 018 showed where the lane's 8.09 mW go while traffic flows: 4.36 mW
into the registers' clock pins and 1.87 mW into the clock trees, most of it
on banks that load on 1 edge in 25 or fewer. Release 1.1 gives those banks
clock gates, sizes the trees from their loads, and keeps the 1.0.1 timing.

RTL
---

``tpg_clock_gate`` wraps the kit's ICGx1 with ``test_mode`` on its test
enable. 110 gates carry the enables that the banks already had: per lane the
30 buffer words, 16 frame register words, 24 state file entries, 24
calibration words, 4 error counters and the window register, and at the top
the APB hold, command, read data and template capture registers. The design
review holds the rows R19 to R27 that the plan and the first layouts raised.
The first synthesis turned the gated arrays into multi-clock memories that
sign-off's register check could not map (R27), so the banks are packed
vectors. The locked testbench passes unchanged, and so do equivalence,
crossings and the four-state reset check.

=====================  ===========  ===========
lane, synthesis        1.0.1        1.1
=====================  ===========  ===========
cells                  19,821       11,078
registers              5,340        5,340
cell area (um2)        2,932        2,248
=====================  ===========  ===========

Removing the enable multiplexers shrank the lane's cells by a quarter. Sized
at 58% as before, the lane is now 36.72 x 124.2 um and the top
365.04 x 182.52 um. The top's bump feed points were generated again for the
smaller die (``scripts/bump_sources.py``).

Layout
------

Three things needed changing once gates were in the netlist:

* Scan stitching and the project's reports found a flop's clock root through
  gates, and every shift-mode session frees ``test_mode`` again after the
  SDC. Held at 1, it made the timer pass no edge through the gates, so on the
  synthesized lane ``u_buffer.storage`` had no timed path at all (R20).
* The top's SRAM clock hook-up took the nearest register of its port, which
  could sit behind the capture gate. ``u_template3``'s SRAM was clocked only
  on captured reads until the hook-up skipped gated registers (R26).
* The gates sat where the placer left them, up to 25 um from their banks.
  Moving each to its bank's centre took lane core skew at the tree stage from
  22.6 to 12.2 ps (R24).

The tree sizing (``clock_sizing.tcl``) was first tried on the 1.0.1 lane,
where it cut tree power 12 to 14% and passed sign-off's clocks check. On the
gated lane it spread the core tree's arrivals from 19.8 to 57 ps, because the
builder gives each gated net a BUFx16f root that an ICGx1 drives. Buffers
behind a gate now keep their sizes, since they switch only on enabled edges,
and a tree that sizing would spread beyond its limit keeps the builder's
sizes as a whole: the lane's core tree keeps them, its rx tree and the top's
trees are sized.

The top's setup slack was the hard part. Its worst path is ``bc_zero``
(input budget 550 ps) into ``u_bx_align.bc_zero_q``, whose hold in the shift
mode needs delay on the same path. The gated lanes' trees are 60 ps deeper,
the top's tree follows them, and the shift mode's mean clock arrival moved
less than that register's clock, so the shift hold cells grew and the path
came out at +49 ps in the first gated layout. Runs that decided the fix:

====================================================  ===========  ==============
top, flow figures at the final stage                  setup (ps)   bc_zero shift
                                                                   hold FF (ps)
====================================================  ===========  ==============
first gated layout, shift hold margin 70 ps for all   +49.1        n/a
gates at their banks, SRAM hook-up mended             +64.7        n/a
outputs 70 ps, the rest 10 ps                         +41.6        n/a
scan clock pin buffer a BUFx16f                       +18.9        +56.8
register inputs 30 ps, bc_zero and APB inputs 10 ps   +76.0        n/a
setup repair aiming at 95 ps                          +96.5        +13.6
scan clock repeaters on its own nets, hold buffers    +73.5        +33.9
kept through setup repair
inputs' hold cells in the ECO only                    +106.5       +18.4
====================================================  ===========  ==============

Two of those steps fixed faults of their own. The scan clock's net from its
pin to the ten clock muxes is held at 0 in the functional mode, so neither the
tree builder nor the repair had seen it: the rx muxes took 376 ps at FF in
the shift mode, and the core reset's hold into each lane's link side needed a
chain of hold buffers. It now gets repeaters, and only its own nets do. A
first version let them onto the core tree behind the muxes and put a tower
register 150 ps late, which the flat skew report caught (116.8 ps). And the
functional setup repair had resized the shift hold buffers that it cannot
see, so hold buffers are now kept through it, and it may change no clock
tree.

The own clock tree report first read 141.5 ps of flat core skew and 117.2 ps
of link skew, because the timer counts a gate's enable check as a register
pair and each gate stands a subtree ahead of its bank. The report now leaves
those checks out, since they are path checks; between registers the skew is
73.5 ps core and 63.6 ps link.

Sign-off
--------

Whole sign-off runs with ``--record`` on the working build of commit
``c8a55c2``::

   SIGNOFF PASS tpg_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS coupar_tpg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ==========  ==========  ==========  ==========
worst slack (ps)                       lane 1.0.1  lane 1.1    top 1.0.1   top 1.1
=====================================  ==========  ==========  ==========  ==========
func setup SS                          +26.8       +61.5       +88.9       +116.4
func hold FF                           +7.8        +7.9        +24.8       +18.7
shift setup SS                         +2,524.5    +2,552.0    +631.5      +645.3
shift hold FF                          +7.8        +7.9        +33.2       +26.8
clock-gating setup SS / hold FF        none        +158 / +91  none        +468 / +61
=====================================  ==========  ==========  ==========  ==========

The clock-gating line comes from ``make worst-paths``, the rest from
sign-off. At the top the hold figures are lower than in 1.0.1, though met:
the APB hold registers are now clocked a gate later than the APB inputs'
reference, and ``bc_zero``'s shift hold cells were cut back for the same
path's setup.

Power in the traffic window at TT:

=================================  ==========  ==========
part (mW)                          1.0.1       1.1
=================================  ==========  ==========
lane, sign-off                     8.025       3.846
lane, breakdown                    8.090       3.882
lane register clock pins           4.362       1.020
lane registers, the rest           0.562       0.894
lane core clock tree               1.514       0.733
lane link clock tree               0.354       0.096
lane combinational logic           1.298       1.140
top registers and gates            2.773       2.178
top clock tree                     1.244       0.947
SRAMs (Liberty)                    22.905      22.924
block, breakdown                   91.703      57.160
=================================  ==========  ==========

The lane's goal, 25% below 1.0.1 in the same window (6.01 mW), is met with
52% less in one attempt. The registers' other power rose because a gated
register's D input now follows its bus on every edge: the link word reaches
all 30 buffer words, where the enable multiplexer used to hold it.

The flat clock report reads 487.1 ps and 73.5 ps for the core tree through
the hierarchy (limits 600 and 100) and 322.7 ps and 63.6 ps for the worst link
tree (350 and 80). The per-tree figures before and after are in
``runs/reports/1.1/clock_trees.txt``.
