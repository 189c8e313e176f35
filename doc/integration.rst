==============================
Coupar-TPG integration notes
==============================

Coupar-TPG is delivered as a hardened block with its lanes inside. The chip
places two copies beside the SerDes row, each taking eight links on its south
edge and sending its trigger primitives east. This note lists what the chip
team receives and what it must provide.

Deliverables
============

All views are rebuilt by ``make gds`` from a clean checkout. None of them is
committed, except the PHY timing view and the pin order.

==========================  ================================================  ===============
view                        file                                              made by
==========================  ================================================  ===============
GDS                         ``build/coupar_tpg/final/coupar_tpg.gds``         ``make gds``
abstract                    ``build/coupar_tpg/final/coupar_tpg.lef``         ``make views``
netlist                     ``build/coupar_tpg/final/coupar_tpg.v`` and       ``make final``
                            ``build/tpg_lane/final/tpg_lane.v``
parasitics                  ``build/<level>/final/<level>.spef``              ``make final``
lane timing views           ``build/tpg_lane/final/tpg_lane_{slow,fast,       ``make views``
                            typical}.lib``
constraints                 ``constraints/coupar_tpg.func.sdc`` and           committed
                            ``constraints/coupar_tpg.shift.sdc``
PHY timing view             ``views/tpg_phy_link_{slow,fast}.lib``            committed
pin order                   ``views/coupar_tpg_pins.csv``                     ``scripts/pin_order.py``
==========================  ================================================  ===============

The template SRAM is the kit's ``fakeram7_256x32``. It has a typical timing
view and no layout, so its cell in the GDS is empty and every timing figure on
its paths is an estimate. The chip must replace it with a real memory of the
same pins and check the template read path again (SRAM clock to ``rd_out``
218 ps typical, into the lane's register at the next core edge).

Outline and pins
================

The block is 397.76 x 198.88 um, long side south. Lane i's group sits on the
south edge inside lane i's column, west to east in the PHY row's order:
``rx_rst_n[i]``, ``rx_clk[i]``, then ``rx_data<i>[63]`` down to
``rx_data<i>[0]``. ``tp_valid`` and ``tp_data[95]`` to ``tp_data[0]`` follow
at the east end. The clock, reset, bunch-count, APB and scan ports are on the
north edge. Every signal pin is on M5. ``views/coupar_tpg_pins.csv`` gives the
position of each pin, and is made from the final DEF.

Signal routing uses M1 to M7. M8 and M9 carry the power mesh, which must meet
the chip's bumps: each rail on a 50 um grid, with the two rails offset by
25 um.

Clocks and resets
=================

The chip drives ``core_clk`` from its cleaned clock at 1.002 GHz, exactly 25
times the bunch clock, and each link's recovered clock on ``rx_clk[i]``. The
two must stay frequency locked (3118.75 ps per link word), or the lane
buffers drift. ``apb_clk`` is 100 MHz and free. ``scan_clk`` is used in the
shift mode only, with ``test_mode`` and ``scan_en`` high.

Each reset input is asynchronous and synchronized inside. The minimum
lengths are 40 ns for ``core_rst_n``, 30 ns for ``apb_rst_n`` and 16 ns for
each ``rx_rst_n[i]``.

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
of the latest lane's frame 0 reaches its pins (the specification derives the
rule). The chip then sends ``bc_zero`` one cycle wide at crossing 0. Tower
words start RD + 20 cycles after ``bc_zero`` is sampled, six per crossing,
with ``tp_valid``. STATUS shows the lanes' lock and error bits and the aligned
bit.

Power
=====

Static drop is shared as 1.0% of the supply inside a lane and 2.0% in the
top's own grid, with 2 mW for each template SRAM.
