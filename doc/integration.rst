==============================
Coupar-TPG integration notes
==============================

Coupar-TPG is delivered as a hardened block with its lanes inside. The chip
places two copies beside the SerDes row, each taking eight links on its south
edge and sending its trigger primitives east. This note lists what the chip
team receives and what it must provide.

Deliverables
============

``make handoff`` builds the hand-off folder ``build/handoff/`` from the final
databases of both levels, then runs the hand-off check below. The folder is not
committed. The PHY timing view and the pin order are committed in ``views/``,
and the checks' netlists and constraints in ``tests/cases/``, and the folder
holds copies of them. ``manifest.txt`` lists every file with its SHA-256 hash
and its size in bytes.

=========================================  ==================================================
file                                       contents
=========================================  ==================================================
``coupar_tpg.gds``                         the top with the eight lanes inside
``tpg_lane.gds``                           the lane alone
``coupar_tpg.lef``                         abstract of the top
``coupar_tpg_{slow,fast,typical}.lib``     timing model of the top, functional mode, at SS,
                                           FF and TT
``coupar_tpg_shift_{slow,fast}.lib``       timing model of the top, scan shift mode, at SS
                                           and FF
``tpg_lane_{slow,fast,typical}.lib``       the lane's timing models, which the top's netlist
                                           needs for timing at block level
``coupar_tpg.v``, ``tpg_lane.v``           final netlists, the top with each lane as an
                                           instance of ``tpg_lane``
``coupar_tpg_pg.v``, ``tpg_lane_pg.v``     the same netlists with ``VDD`` and ``VSS``
                                           connected
``<level>_{slow,fast,typical}.spef``       parasitics of each level
``coupar_tpg.{func,shift}.sdc``            constraints of each mode as the final database
                                           resolves them
``coupar_tpg.func_fastgrade.sdc``          functional constraints of the fast grade, with
                                           the core clock at 907 ps and the links at
                                           2,834 ps
``tpg_phy_link_{slow,fast}.lib``           timing view of one PHY link, from ``views/``
``coupar_tpg_pins.csv``                    pin order, from ``views/``
``phy_link_check.{v,sdc}``                 one PHY link on lane 0, as the hand-off check
                                           times it
``scan_shift_check.{v,sdc}``               the scan chains between chip scan flops, as the
                                           hand-off check times them
=========================================  ==================================================

The abstract has the 750 signal pins on M5 as they are placed, and ``VDD`` and
``VSS`` as their straps on M8 and M9, where the chip's grid lands. M1 to M7 are
closed inside a band of 1 um along the edge, and in that band the block's
shapes are kept as drawn, as in the lane's abstract, but for the pins. Each
signal pin is free on M5, with no obstruction within 0.072 um of it (the kit's
spacing to a wide shape, because its technology LEF has obstructions read at
their real width) and an open way to the die edge, so a router reaches it on
M5 from outside. M6 stays closed over these keep-outs, so that no via lands on
a pin inside the block's edge. Every obstruction lies inside the die. M8 and M9
are blocked between the straps, so the chip routes nothing over the block.

The timing models are written as the lane's are, one corner a session with the
lanes' models and the SRAM's view of that corner, and without port drivers. The
shift models are written the same way from the shift constraints, and their
libraries are named ``coupar_tpg_shift_slow`` and ``coupar_tpg_shift_fast``, so
a chip session can read them beside the functional ones (``coupar_tpg_slow``
and so on), whose cell has the same name. The models leave out path exceptions
that name ``-through`` or ``-to`` points, so they may be tighter than the
block's own timing.

The parasitics come from the final extraction with the kit's rules file. The
ASAP7 rules hold one RC corner, and an extraction uses one model of the rules,
so each level's three files hold the same extraction under each corner's name,
and their hashes in the manifest are equal. The sign-off command extracts its
own.

The constraints files are written by the layout tool from the final database,
its parasitics and the mode's authored constraints in ``constraints/``, which
stay the source. Port budgets that count from the mean clock arrival at the
registers come out as plain ``set_input_delay`` and ``set_output_delay`` with a
reference pin, the clock pin of a register near that mean, so the files read in
a plain timer without the sign-off helpers. The reference pin is chosen once
for SS and FF together, as the flow chooses it. Sign-off chooses it at each
corner alone, which can move a port path's slack by about 1 ps. The driving
cell is named without its library, so that the files read at either corner.

The template SRAM is the kit's ``fakeram7_256x32``. It has a typical timing
view and no layout, so its cell in the GDS is empty and every timing figure on
its paths is an estimate. The chip must replace it with a real memory of the
same pins and check the template read path again (SRAM clock to ``rd_out``
218 ps typical, into the lane's register at the next core edge).

Hand-off check
==============

``make handoff-check`` checks the folder as it stands, and ``make handoff`` ends
with it. It fails unless every part passes:

#. Every file has the size and hash of the manifest, and no file is unlisted.
#. The abstract is read back in OpenROAD and compared with the final DEF and the
   pin order. The macro is a block of the die's size. Its signal pins are the
   DEF's ports, each with the DEF's direction and its one M5 shape where the DEF
   places it, and the pin order gives the same position for each. ``VDD`` and
   ``VSS`` have exactly the DEF's M8 and M9 straps as pins. M1 to M7 are
   obstructed everywhere inside the edge band. Pins and obstructions cover M8 and
   M9 completely, and no obstruction there overlaps a supply pin. Shapes in the
   edge band are counted but not judged.
#. Every signal pin of the top's abstract and of the lane's has no
   obstruction of its layer within that layer's clearance and an open way to
   the die edge (``scripts/lef_pin_access``, which fails on the 1.0
   abstracts, where M5 obstructions covered 748 of 750 top pins and 217 of 223
   lane pins).
#. Each mode's constraints, and the fast grade's functional ones, are read in
   ``sta`` at SS and at FF alone, with the top's netlist, the lanes' models and
   the parasitics from the folder. Reading
   gives no message, and every reference pin is a register's clock pin on its
   clock. The authored constraints are then read with the helpers at both
   corners in one session, as the flow reads them (with the grade's core and
   link periods for the fast grade), and written out. The two
   files must agree line for line but for the reference pins, and
   ``check_setup`` must report the same. It lists, and the check prints
   without judging:

   - the top's 13 spare flops as unclocked registers in both modes: their
     clock pins are tied until a metal change takes one (specification, Spare
     cells and metal changes);
   - in the functional mode one unconstrained endpoint, the scan input of the
     one top register that a lockup latch drives (``u_apb_regs.apb_prdata[6]``
     in release 1.3, ``apb_prdata[4]`` in releases 1.2 and 1.2.1). The functional constraints disable the
     lockup latches, which pass only scan data, so nothing reaches that pin;
   - in the shift mode eleven unconstrained endpoints, the test enables
     (``SE``) of the top's clock gates (``u_apb_regs`` command, hold and read
     gates and the eight template capture gates), and ``test_mode`` as an
     input without a delay. The shift constraints hold ``test_mode`` at 1;
     both readings free it, as the flow does, because the timer passes no
     clock edge through a gate whose test enable is held at 1. ``test_mode``
     is static in every mode, so it has no input delay.

   The two timers may choose different
   registers that lie equally near the mean, so the worst slack of each path
   group is listed against the authored constraints' but not judged. It agrees
   within about 1 ps.
#. One PHY link is timed from the timing views alone: ``phy_link_check.v`` joins
   the PHY view's ``rx_clk`` and ``rx_data`` to ``rx_clk[0]`` and ``rx_data0`` of
   the top's model, and ``phy_link_check.sdc`` puts a 3,118 ps clock with the
   block's uncertainty on ``link_clk``. Each corner is a session of its own. All
   64 bits must be timed and meet setup and hold at SS and at FF. A copy of the
   slow PHY view that launches ``rx_data`` at 2.0 ns, 750 ps past the budget, must
   then fail setup, with exactly 750 ps less slack.
#. The scan chains are timed from the shift models: ``scan_shift_check.v`` puts
   an ASAP7 scan flop ahead of every ``scan_in`` bit and another after every
   ``scan_out`` bit, and ``scan_shift_check.sdc`` clocks them and the block's
   ``scan_clk`` with one 100 MHz clock with the block's uncertainty, and holds
   ``scan_en`` and ``test_mode`` at 1. All 16 chains must meet setup and hold in both directions at SS and at
   FF. A copy of the constraints that clocks the launching flops 10 ns late
   must then fail setup into ``scan_in``, with exactly 10,000 ps less slack.

On the release 1.1 databases the link reads as follows.

==================================  ==========
``rx_data0`` from the PHY view      slack (ps)
==================================  ==========
setup at SS, launch at 1.25 ns      376.4
hold at FF, launch at 0 ns          1,388.0
setup at SS, launch at 2.0 ns       -373.7
==================================  ==========

Both the check and the block's own constraints count from the same 1.25 ns
budget. Hold has almost half
a link period to spare, because the PHY changes ``rx_data`` at the rising edge
of ``rx_clk`` and the block captures at the falling edge.

The scan chains read as follows, worst of the 16 bits.

===============================================  ==========
scan chains                                      slack (ps)
===============================================  ==========
``scan_in`` setup at SS                          4,794.3
``scan_in`` hold at FF                           4,766.2
``scan_out`` setup at SS                         8,766.8
``scan_out`` hold at FF                          309.1
``scan_in`` setup at SS, launch 10 ns late       -5,205.7
===============================================  ==========

Every chain starts in registers on the falling edge of ``scan_clk``, so
``scan_in`` has half a scan period of margin either way. The check clocks the
chip's flops at the block's ``scan_clk`` pin. Any delay that the chip's tree
adds to the clock of the flop after ``scan_out`` comes off the 309 ps of hold
at FF.

Outline and pins
================

The block is 367.52 x 183.76 um, long side south (365.04 x 182.52 um in
release 1.1, 397.76 x 198.88 um up to release 1.0.1). Release 1.2 grew it to
make room for the spare cells. Lane i's group sits on the
south edge inside lane i's column, west to east in the PHY row's order:
``rx_rst_n[i]``, ``rx_clk[i]``, then ``rx_data<i>[63]`` down to
``rx_data<i>[0]``. ``tp_valid`` and ``tp_data[95]`` to ``tp_data[0]`` follow
at the east end. The clock, reset, bunch-count, APB and scan ports are on the
north edge. Every signal pin is on M5. ``views/coupar_tpg_pins.csv`` gives the
position of each pin, and is made from the final DEF.

Signal routing uses M1 to M7. M8 and M9 carry the power mesh, which must meet
the chip's bumps: each rail on a 50 um grid, with the two rails offset by
25 um. The feed points that sign-off's drop check uses for them are generated
from the final DEF by ``scripts/bump_sources.py``.

Clocks and resets
=================

The chip drives ``core_clk`` from its cleaned clock at 1.002 GHz, exactly 25
times the bunch clock, and each link's recovered clock on ``rx_clk[i]``. The
two must stay frequency locked (3118.75 ps per link word), or the lane
buffers drift. ``apb_clk`` is 100 MHz and free. ``scan_clk`` is used in the
shift mode only, with ``test_mode`` and ``scan_en`` high.

Since release 1.1 the block holds 803 integrated clock gates (99 in each lane
and 11 at the top), each on a bank of registers that loads on few edges.
``test_mode`` is their test enable, so in the shift mode every gate passes
every ``scan_clk`` edge. A static timer passes no clock edge through a gate
whose test enable a case value holds at 1, and then leaves every register
behind the gates untimed. The chip's shift-mode timing must therefore leave
``test_mode`` free after reading ``coupar_tpg.shift.sdc``, as the hand-off
check does. Only ``scan_clk`` is defined in that mode, so the clock muxes
that ``test_mode`` also selects see no other clock.

Each reset input is asynchronous and synchronized inside. The minimum
lengths are 40 ns for ``core_rst_n``, 30 ns for ``apb_rst_n`` and 16 ns for
each ``rx_rst_n[i]``.

Spare cells and the revision register
=====================================

From release 1.2 both levels carry spare cell groups, so that a logic fix
after tape-out needs new metal and via masks only (M1 to M4 and V1 to V3).
In release 1.3 each lane holds 31 full groups and one small group (531 cells)
and the top 13 full and 118 small groups (693 cells), which the chip's
netlists and LVS see as ordinary cells with tied inputs and open outputs. REVISION (0x000C, bits [3:0]) gives the
metal revision. Software should read it to tell functional revisions apart.
It reads 0 in release 1.2 and 1 in releases 1.2.1 and 1.3, and each metal
change sets a new value by moving a tie connection. The specification describes how a metal change is made and which
masks it may touch.

Release 1.3 and the fast grade
------------------------------

Release 1.3 carries the function of release 1.2.1 (a rising TDC code of 63 is
never in time, whatever the window) on new base layers. REVISION reads 1, as in
release 1.2.1, because it counts functional metal revisions, and the two
releases are told apart by their layouts, not by software. The outline, the
pins and their order (``views/coupar_tpg_pins.csv``) are those of releases 1.2
and 1.2.1, so the chip's floorplan does not change. Masks of release 1.2 or
1.2.1 do not combine with release 1.3's, since every layer is new.

The block is signed off at two core periods on the same layout. At the
functional 998 ps it is a drop-in for release 1.2.1. At 907 ps (1.1022 GHz)
it also meets every setup and hold check at SS and FF with 5% OCV, so a chip
running at 1.002 GHz keeps about 10% of the core period in hand for slow
silicon, dose or aging. The APB clock and every port budget are the same in
both grades. The links run faster by the same share in the grade's constraints
(2,834 ps), because a crossing is 25 core cycles and 8 link words. A port
budget leaves the chip's side of each port the same time as before, and the
block's side less.

The timing models are written at the functional period. A model's arcs do
not depend on the period, so the same files serve both grades.
``coupar_tpg.func_fastgrade.sdc`` is the functional mode resolved with the core
clock at 907 ps and the links at 2,834 ps, and every bound that follows those
periods (the reset bounds, the APB handshake and the held fields) follows
them. A chip that wants
to check its own margin times the block with that file in place of
``coupar_tpg.func.sdc``. The shift mode is the same in both grades.

From release 1.3 the shift constraints cut both checks from ``bc_zero`` to its
register's D input, because ``scan_en`` deselects that input while shifting.
A capture cycle loads it, and the block does not time that cycle, so the chip
must hold ``bc_zero`` static through each capture cycle, or meet the hold
requirement that the shift timing view gives at the pin (135 to 195 ps at FF
in release 1.3). Release 1.2.1 met that requirement inside the block with
about 190 ps of hold cells at SS, which the 550 ps functional budget of
``bc_zero`` cannot carry at 907 ps.

Release 1.4
-----------

Release 1.4 carries the function of release 1.3 with three corrections, on
new base layers with fewer layout cells, and the block is signed off at 998 ps
and 907 ps as before. A realigning ``bc_zero`` with RD of 22 or less keeps
releases 25 cycles apart (the specification's Bunch-count alignment and
release gives the rule). A lane whose ``rx_clk`` stands through a link or core
reset starts with its buffer empty. Healthy links no longer cut frames while
the lanes wait for the first release, so PARTIAL_FRAMES and the lane error
bits stay clear during set-up. The outline, the
pins, their order, the port budgets and both grades' constraints are those of
release 1.3, and REVISION still reads 1. Masks of earlier releases do not
combine with release 1.4's.

The scan chains keep their number, their ends, their lengths and their
lockup latches, but the order of the flops within each chain follows the
clock tree now, so test patterns must be generated again from the release
1.4 netlists. Hold at every port and register has one bar of 5 ps at FF, at
the block's sign-off and in flat timing of the block with its lanes.

The PHY
=======

The PHY may change ``rx_data`` at its own clock edge, and it must present each
word within 1.25 ns of the rising edge of ``rx_clk`` at our pin. The block
captures the word on the falling edge. ``views/tpg_phy_link_slow.lib`` and
``_fast.lib`` model one link of the PHY as a cell whose ``link_clk`` input
gives ``rx_clk`` and launches ``rx_data`` at 1.25 ns (slow) and 0 ns (fast),
for the chip's own timing of the interface.

Setting up
==========

After reset, software writes the calibration words, the windows and the
templates, then sets the release delay RD in CONTROL. RD is the smallest value
for which the release of crossing 0 comes at least 15 core cycles after word 7
of the latest lane's frame 0 is valid at its pins, 1,250 ps after its
``rx_clk`` edge (the specification derives the rule). The chip then sends
``bc_zero`` one cycle wide at crossing 0. Tower words start RD + 20 cycles
after ``bc_zero`` is sampled, six per crossing, with ``tp_valid``. STATUS
shows the lanes' lock and error bits and the aligned bit.

Power
=====

While traffic flows the block draws 57.2 mW at TT (0.7 V, 25 C), 38% less
than release 1.0.1's 91.7 mW on the same window. The figures come from
``make power-breakdown`` on the release 1.1 build, with the activity of
sign-off's workload run (``test=workload``, seed 1) counted from the first
release at 40,540 ns to the end of traffic at 51,670 ns, when all eight links
deliver frames and every clock runs at its bench period. The bench spends the
40 us before that window configuring the block with the link clocks stopped.

===============================  ======  ==========  ==========  =====
part (mW)                        count   1.0.1       1.1         less
===============================  ======  ==========  ==========  =====
lanes, each                      8       8.09        3.88        52%
of which its clock trees         8       1.87        0.83        56%
template SRAMs, Liberty          8       22.91       22.92       0%
top registers and gates                  2.77        2.18        21%
top clock tree                           1.24        0.95        24%
top nets driven by the lanes             0.06        0.05
total                                    91.70       57.16       38%
===============================  ======  ==========  ==========  =====

In the lane the registers' clock pins fell from 4.36 to 1.02 mW and the clock
trees from 1.87 to 0.83 mW (core tree 1.51 to 0.73 mW, link tree 0.35 to
0.10 mW). The gated banks load on few edges: a buffer word on 1 in 30 link
edges, a frame register word on 1 in 50 core edges, a state file entry on 1 in
25 and the calibration words never while traffic flows. Sign-off's own power
check gives the lane 3.85 mW on this window, against 8.02 mW for release
1.0.1, and its block figure of 72.8 mW adds 2 mW to each SRAM.

The SRAM figure is an estimate from the kit's typical-only model, which
charges 1.345 pJ on every clock edge whether or not the memory is accessed.
The chip must use the real memory's figure. Each lane is counted with the
activity of lane 0. Glitch power is not counted, because the activity comes
from a simulation without cell delays, and leakage is at 25 C only. The
tables of the traffic window, by lane unit, by kind and by clock tree, are in
``runs/reports/1.1/power_baseline.txt`` (release 1.0.1) and
``power_after.txt`` (release 1.1).

Static drop is shared as 1.0% of the supply inside a lane and 2.0% in the
top's own grid. The specification budgets 2 mW for each template SRAM.
Sign-off adds that 2 mW to each SRAM's Liberty figure, so it computes the drop
with about 4.9 mW for each SRAM, and a memory of up to that much is covered.
The same 16 mW is in the block figure that sign-off reports.
