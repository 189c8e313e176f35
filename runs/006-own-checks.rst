The project's own checks against bad inputs
===========================================

Each of the project's own checks was run once on a deliberately broken
input, in a scratch copy, and failed as it should. The repository was not
changed for these runs.

=================================  ==========================================  ===============================
check                              bad input                                   result
=================================  ==========================================  ===============================
model tests (pytest)               a changed expected credit and CRC value     4 failed, with the case named
buffer depth sweep                 pointers in plain Gray code from 0           depths 24, 25, 30 fail the
                                                                               Gray-step assertion
reset X check                      the ``tp_data`` reset removed               ``tp_data`` unknown at 4 ns
reset X check                      the ``apb_pready`` reset removed            ``apb_pready`` unknown at 38 ns
floorplan check                    ``rx_clk`` moved to the north edge          pin side fault
floorplan check                    one SRAM turned N instead of FN              orientation fault
flow checks                        an unconstrained scan input, a cell          the stage stops (unconstrained
                                   with no supply                               endpoints, supply pins)
post-layout checks                 a missing final database                    every script exits 1
parasitics extraction              an unrouted DEF                             refused
scan shift                         a missing scan flop model                   the chain fails to build
flat timing                        stale parasitics of an older netlist        1,986 unmatched entries, fail
=================================  ==========================================  ===============================

One weakness was found this way: the reset X check does not see a missing
reset on the ``tp_valid`` register, because that register is reloaded every
cycle from one that is reset. No port-level simulation can see it, so the
rule that every control register is reset is held by review alone.
