First clock trees, routing and GDS
==================================

Both levels went from placement to a routed, filled database with GDS
(``make gds``). The lane's views (LEF and one Liberty file per corner, each
written in its own session from the SDC without driving cells) were made from
the final lane, and the top was built on them.

Two layout faults had to be cleared before the top routed clean:

* Lanes 1 to 7 had their M5 pins off the top's tracks, giving 1,100 "no
  access point" errors. The column pitch is now a multiple of 0.432 um, which
  makes the plain channels 4.32 um instead of 4 um.
* With the M6 straps at an offset of 0.513 um a strap pair straddled each
  lane's north edge, and the two grids' via arrays collided (12 cut
  violations and shorts; 312 when only the top's offset moved). Both levels
  now put their M6 straps at 2.7 um.

A fully blocked lane abstract made every via onto a lane pin read as a short
(2,892 violations), so the abstract now carries the real obstructions.

=================================  ==========================  ==========================
figure (SS setup, FF hold)         lane                        top
=================================  ==========================  ==========================
core_clk WNS / hold                +37.9 / +9.0 ps             +46.6 / +12.1 ps
rx_clk WNS / hold                  +200.8 / +10.9 ps           +375.9 / +1394 ps
apb_clk WNS / hold                 n/a                         +4224.9 / +11.9 ps
core insertion, skew (own tree)    115 to 143 ps, 27.7 ps      lane pins 197 to 243 ps
global-route overflow              0                           0
router violations                  0                           0
cells without fill and taps        21,189                      8,851
=================================  ==========================  ==========================

The top needed 1,271 hold buffers, most of them on the SRAM inputs, whose
pins all sit on the macro's west edge. Top skew read about 100 ps in the
layout tool's own report, which counts the SRAM clock pins.
