Release 1.2
===========

Release 1.2 puts spare cells and a metal revision field into the base
layers of both levels, so that a logic fix after tape-out needs new metal and
via masks only, and sizes the clock gates from their loads. It also mends the
two testbench weaknesses that release 1.1 listed.

What changed
------------

* Spare groups (specification, Spare cells and metal changes): 31 full
  groups in the lane (527 cells, 53.8 um2, 1.8% of the final logic area) and
  12 full and 125 reach groups at the top (704 cells, 55.4 um2, 4.6%). Every
  logic cell lies within 11.88 um (lane) and 11.88 um (top) of a group on
  the final layouts (``make spare-cells``). The first layouts with spares
  failed the 15 um rule at the top: repair after the tree put 66 buffers up
  to 25.2 um from every group, and legalization spread groups over up to five
  rows. Groups are now fixed in one row before legalization, and the route
  and ECO stages add reach groups after their repair (review row R28).
* REVISION (0x000C) from four tie cell pairs behind ``tpg_metal_revision``,
  reading 0. The pairs abut and are fixed before legalization.
* The lane floorplan counts the spares into its 58%, so the lane is 36.72 x
  126.36 um and the top 367.52 x 183.76 um (die-area goals 5,750 and 79,110
  um2 held).
* Clock gates sized from their loads (``size_clock_gates``): 54 of the
  lane's 99 gates drive their banks without the builder's BUFx16f root, and
  the lane tree is built again above the gates. Link insertion through the
  hierarchy fell from 322.7 to 314.8 ps (worst lane), core from 487.1 to
  456.0 ps.
* Hold margins for sign-off's bars (release 1.1's hold at FF): lane 10 ps
  (8 ps gave 7.4 ps with the spares), the top's APB inputs repaired to 25 ps
  of functional hold, its shift outputs to 85 ps (flat shift hold had missed
  by 4.2 ps) and ``bc_zero`` to 52 ps of shift hold. Sign-off times
  ``bc_zero`` against a gated template register's clock, about 20 ps earlier
  at FF than the flow's reference: with 15, 30, 45 and 70 ps it read 7.1,
  25.1, 25.5 and (no longer the worst path) above 28.6 ps of shift hold, and
  at 70 ps the hold cells took its functional setup to +64.4 ps, below
  release 1.0.1's +88.9 ps. At 52 ps it reads setup +105.0 and hold above
  +29.4 ps.
* The top's grid gained a third VDD strap on M8 in each pitch: without it no
  VDD strap ran north of y = 152.3 um, and sign-off's drop on VDD at
  ``u_template7`` was 2.007% of the top's 2.0%. With it the drop is 1.77%.
* Testbench: every error counter is cleared after it has counted, REVISION is
  read, and one seed path serves both simulators (Verilator had seeded every
  link stream with 0). ``signoff/pending`` is gone.

Working build
-------------

Sign-off on the working build (``--record``). The top's whole run was made on
the build before the last ``bc_zero`` margin change, and its figures were then
renewed on the final build with the checks that give them (bench, size,
placement, slack, power, exceptions, constraints, routing, electrical).

::

   SIGNOFF PASS tpg_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS coupar_tpg: 29 passed (on the build before the last bc_zero change)

   figures (lane): setup_slack_ns=0.067032 hold_slack_ns=0.008812 power_mw=4.083
     die_area_um2=4639.9 core_area_um2=4620.1 cell_area_um2=3007 wire_length_um=77274

Worst slack by mode and corner, from the sign-off reports (ps):

============  ===========  ==========  ==========  ==========
level, mode   setup SS     hold FF     hold SS     setup FF
============  ===========  ==========  ==========  ==========
lane, func    +67.0        +8.8        +28.7       +170.4
lane, shift   +2,536.6     +8.8        +28.9       +2,607.6
top, func     +105.0       +29.4       +73.9       +256.2
top, shift    +638.2       +29.4       +73.9       +788.5
============  ===========  ==========  ==========  ==========

Setup at SS stays above release 1.0.1's (+26.8 and +88.9 ps) and hold at FF
above release 1.1's (+7.9, +18.7 and +26.8 ps). The lane's power in the
traffic window is 4.08 mW against its goal of 6.01 mW (3.85 mW in release
1.1: the larger clock pins of the DC gates and the workload's new link data,
now seeded alike in both simulators).

Mutants: the lane draw caught 28 of 30 and 18 of 20, the top's all 30 and
20. The lane's survivors are the inverted clock of one frame register gate
(reasoned), mutant 28 (explained in the design review) and the two
bad-header count mutants (proved). Mutant 91, the PARTIAL_FRAMES clear, is
now caught.

Own checks on the working build: flat timing (core setup +59.8, hold +9.0,
shift hold +9.0 ps), the clock tree report (core 456.0 / 68.0 ps, link
315.6 / 62.6 ps in the worst lane), Gray buses (121.6 ps, 44.2 ps of skew at
SS), SLVT (3.5% and 4.1%), the spare groups (largest distance 11.88 um at both
levels), scan shift, the shift-mode false paths and the die boundary all
passed.

Release run
-----------

The release run was made from a clean checkout of commit ``0cc21df`` with an
empty build folder linked under ``/var/cache``::

    make signoff SIGNOFF_ARGS=--release     (110 min 21 s)
    make handoff                            (1 min 19 s)

::

   SIGNOFF PASS tpg_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS coupar_tpg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` compared every figure with the working build's at both levels and
passed. The build repeated the working build byte for byte: final DEF and GDS
of the lane ``3ec5ce82...`` and ``cf90b9b8...``, of the top ``94ac2e73...``
and ``4c9e8c20...``. The top's drop is 1.74% on VDD and 1.28% on VSS, the
lane's 0.26% and 0.28%. The mutant draws caught 28 of 30 and 18 of 20 in the
lane and all 30 and 20 at the top. Every own step of ``make signoff`` after
the two sign-off runs passed: flat timing, the clock tree report, the Gray-bus
report, SLVT share, scan shift through 2 + 16 chains, the shift-mode false
paths, the die boundary, the spare groups, the timed netlist runs at SS and FF,
the buffer depth sweep, the four-state reset check, the buffer-full mutant,
the surviving mutants of 1.0, the 20 clock gate mutants and the output reset
check.

The hand-off check passed. The PHY link reads setup +372.5 ps at SS and hold
+1,389.9 ps at FF (the 2.0 ns launch fails by 377.6 ps, as it must), and the
scan chains through the shift views setup +4,780.5 and hold +4,747.7 ps at
``scan_in``, setup +8,620.0 and hold +352.7 ps at ``scan_out``. The chip's
own setup check on the hand-off constraints lists 12 unclocked register pins
(the top's spare flops, whose clock pins are tied) and 1 unconstrained
endpoint in the functional mode and 11 in the shift mode; the hand-off check
prints these and does not judge them, and they were not traced further.

``make ci`` on a clean checkout of ``0cc21df``, with an empty ``HOME``,
passed whole: ``ci: every step passed`` after 2,596 s.

``make pins`` rewrote ``views/coupar_tpg_pins.csv`` in the release checkout:
the committed view still held release 1.1's die and was not regenerated
before the release commit. The hand-off copied the rewritten file. The
regenerated view was committed after release 1.2.1 (``bbf4c8a``).

