First whole sign-off runs
=========================

The sign-off command ran whole on the routed lane (35 minutes) and then on
the top (20 minutes). Both failed. The figures worth keeping:

=====================  ==========================  ==========================
check                  lane                        top
=====================  ==========================  ==========================
slack                  pass (+48.1 / +8.4 ps)      fail in shift: hold -125 ps
drc, lvs, routing      pass                        pass
power                  5.77 mW                     41.1 mW
ir                     pass                        38% on VDD at u_template7
bench                  did not build (edited)      11 of 12 runs
gatesim                0 of 24                     0 of 24
=====================  ==========================  ==========================

Causes and fixes:

* The lane's ports met logic without a buffer (123 ports, electrical). The
  flow now buffers every non-clock port and checks it twice.
* Scan inputs were timed from rx_clk at the pin, not from its mean arrival
  (sdc). They now use the mean arrival.
* Crossings, lockup latches and unread configuration bits were not listed
  (crossings, structure). Both configurations now list them with reasons.
* The top was fed over four M8 pin shapes, not at the chip's bumps, which
  gave the 38% drop. The configuration now names the M9 bump sites.
* In shift mode, hold failed on the D inputs behind the APB handshake
  (-125 ps), which the scan flop cannot select while shifting, and on
  functional outputs. Those checks are cut with the cell's function as the
  reason, and the functional outputs get 200 ps of early margin.
* Netlist simulation failed everywhere. From random starts the bench read
  lock bits before the link clocks had run through a reset, and it drove
  inputs at the same edge the design samples, which a netlist resolves
  differently. The bench is being reworked, and the specification now
  requires clocks to run through their resets.
* The resets run failed on a bench model fault: Verilator empties a queue in
  an unpacked array of 24 on ``push_back`` through a variable index. The
  model now appends by concatenation, and all twelve runs pass on the RTL.
