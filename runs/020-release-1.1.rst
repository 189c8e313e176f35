Release 1.1
===========

The release run was made from a clean checkout of commit ``c8a55c2`` with an
empty build folder linked under ``/var/cache``::

    make signoff SIGNOFF_ARGS=--release     (91 min 47 s)
    make handoff                            (1 min 0 s)

Both exited 0, and the checkout was left without changes (``make pins``
rewrote ``views/coupar_tpg_pins.csv`` identical to the committed one). The
build repeated the working build of record 019 byte for byte: final DEF and
GDS of the lane ``2fc2ed8d...`` and ``b9eb813e...``, of the top ``9faf40d4...``
and ``dda42565...``. ``record`` compared every figure with those recorded on
that build and passed at both levels. The testbench is the locked copy, and
the lock check passed.

Verdicts
--------

::

   SIGNOFF PASS tpg_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS coupar_tpg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   figures (lane): setup_slack_ns=0.061481 hold_slack_ns=0.007851 power_mw=3.8457
     die_area_um2=4560.6 core_area_um2=4540.8 cell_area_um2=2943.6 wire_length_um=77192
   figures (top): setup_slack_ns=0.11641 hold_slack_ns=0.018729 power_mw=72.769
     die_area_um2=66627 core_area_um2=66430 cell_area_um2=1211.1 wire_length_um=1.5397e+05

Worst slack by mode and corner, from the sign-off reports (ps):

============  ===========  ==========  ==========  ==========
level, mode   setup SS     hold FF     hold SS     setup FF
============  ===========  ==========  ==========  ==========
lane, func    +61.5        +7.9        +26.0       +180.7
lane, shift   +2,552.0     +7.9        +26.0       +2,613.4
top, func     +116.4       +18.7       +63.4       +266.9
top, shift    +645.3       +26.8       +77.3       +798.4
============  ===========  ==========  ==========  ==========

Against release 1.0.1 the functional setup slack rose from +26.8 to +61.5 ps
in the lane and from +88.9 to +116.4 ps at the top. The lane's hold is
unchanged. The top's functional hold at FF fell from +24.8 to +18.7 ps (APB
inputs into the gated APB hold registers) and its shift hold at FF from
+33.2 to +26.8 ps (``bc_zero``), as record 019 explains.

The lane's power in the traffic window is 3.85 mW, against its goal of
6.01 mW and 8.02 mW for release 1.0.1. The top's 72.8 mW holds the lanes at
that figure, the SRAMs' Liberty power and 2 mW more for each SRAM.

Own checks
----------

Every step of ``make signoff`` after the two sign-off runs passed on the
release build: flat timing, the clock tree report, the Gray-bus report, SLVT
share, scan shift through 2 + 16 chains, the shift-mode false paths, the die
boundary, the timed netlist runs at SS and FF, the buffer depth sweep, the
four-state reset check, the buffer-full mutant, the nine surviving mutants of
1.0, the 20 clock gate mutants and the output reset check.

The hand-off check passed. The PHY link from the PHY view into the top's view
and the scan chains through the shift views read:

==========================================  ==========  ==========
check                                       1.0.1 (ps)  1.1 (ps)
==========================================  ==========  ==========
``rx_data0`` setup at SS, launch 1.25 ns    306.8       376.4
``rx_data0`` hold at FF, launch 0 ns        1,420.3     1,388.0
``rx_data0`` setup at SS, launch 2.0 ns     -443.2      -373.7
``scan_in`` setup at SS                     4,723.8     4,794.3
``scan_in`` hold at FF                      4,805.5     4,766.2
``scan_out`` setup at SS                    8,872.6     8,766.8
``scan_out`` hold at FF                     262.7       309.1
``scan_in`` setup at SS, launch 10 ns late  -5,276.2    -5,205.7
==========================================  ==========  ==========

Both deliberate misses fail as they must, by 750 ps and 10,000 ps less than
the passing cases.

Mutants
-------

The release draws caught 28 of 30 and 17 of 20 in the lane, and all 30 and
20 at the top. The lane's survivors are listed in the design review: the
clock of one frame register gate inverted (no port changes, by reasoning), a
write address constant of ``u_linear.valid`` (not explained), the clear of
PARTIAL_FRAMES stuck off (a testbench weakness, now in ``signoff/pending``)
and the two bad-header count mutants of 1.0, which stay proved.

Not checked
-----------

No second standalone ``signoff run --release`` was made after the hand-off;
``make signoff`` ran the same command on the same build.

``make ci`` is not part of the release run. On a clean checkout it stopped in
the lane's placement checks: ``scripts/check_floorplan.py`` compared the
flops' clock nets at placement, where a gated register's net is its gate's
output, and failed both lane chains. The check was mended after the release
commit (``f02a610``), and the steps of ``make ci`` from the placement checks
on passed on that commit; the steps before them had passed on the release
commit.
