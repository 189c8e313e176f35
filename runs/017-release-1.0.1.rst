Release 1.0.1
=============

The release run was made from a clean checkout of commit ``0903d92`` with an
empty build folder linked under ``/var/cache``::

    make signoff SIGNOFF_ARGS=--release     (75 min 13 s)
    make handoff                            (1 min 4 s)

Both exited 0, and the checkout was left without changes (``make pins``
rewrote ``views/coupar_tpg_pins.csv`` identical to the committed one). The
build repeated the working build of record 015 byte for byte: final DEF and
GDS of the lane ``d2cf7fc2...`` and ``556b9d16...``, of the top
``d049352d...`` and ``e0bdae89...``. ``record`` compared every figure with
those recorded on that build and passed at both levels.

Verdicts
--------

::

   SIGNOFF PASS tpg_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS coupar_tpg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   figures (lane): setup_slack_ns=0.026767 hold_slack_ns=0.007761 power_mw=5.8518
     die_area_um2=5745.2 core_area_um2=5723.3 cell_area_um2=3466.3 wire_length_um=94686
   figures (top): setup_slack_ns=0.088892 hold_slack_ns=0.024761 power_mw=88.204
     die_area_um2=79107 core_area_um2=78818 cell_area_um2=1381.5 wire_length_um=1.6518e+05

Worst slack by mode and corner, from the sign-off reports (ps):

============  ===========  ==========  ==========  ==========
level, mode   setup SS     hold FF     hold SS     setup FF
============  ===========  ==========  ==========  ==========
lane, func    +26.8        +7.8        +25.7       +152.9
lane, shift   +2,524.5     +7.8        +25.7       +2,604.7
top, func     +88.9        +24.8       +74.7       +239.9
top, shift    +631.5       +33.2       +79.3       +802.1
============  ===========  ==========  ==========  ==========

The top's output setup at SS is +128.3 ps (``tp_data[1]``). The mutant draws
left four survivors, all named in record 016: lane mutants 1, 97 and 112
(the counter's saturation compare, which only ``test=saturation`` kills, and
the two bad-header count mutants that change no port), and top mutant 7 (the
``u_tower1`` strip completion, which changes no port). The five that the new
tests answer were caught.

Own checks in the same run
--------------------------

::

   flat func  slow core_clk  setup 19.8  hold 26.6    fast core_clk  setup 231.5  hold 8.2
   flat shift slow scan_clk  setup 2349.2 hold 26.6   fast scan_clk  setup 2513.0 hold 8.2
   final  flat  core_clk       311.4      422.8     56.7        600/100  pass
   final  flat  rx_clk0        188.6      241.5     45.8         350/80  pass
   final  slow   u_lane0  write      6     118.8     126.8       8.1  pass
   final  slow   u_lane0  read       6      69.3     123.2      53.9  pass
   final  tpg_lane      21295   17245    2879    1171        5.5%  pass
   final  coupar_tpg    12214   10347    1148     719        5.9%  pass
   gds_boundary: PASS, 0 layers with shapes outside the die   (both levels)
   relock  ss/ff, skew8  ss/ff   PASS, 182474/182474 instances annotated, 0 judged violations
   shift_false_paths: PASS, scan_shift: PASS (2 + 16 chains), mutant_survivors: PASS,
   mutant_overflow: PASS, reset_outputs: PASS, reset_xcheck: PASS, buffer_depths: PASS

Hand-off
--------

``make handoff`` wrote the folder with the new shift views
(``coupar_tpg_shift_slow.lib``, ``coupar_tpg_shift_fast.lib``) and the shift
check's netlist and constraints, and its check passed::

   lef_pin_access: PASS                (top 750 pins, lane 223 pins)
   rx_data0 from the PHY view           slack (ps)  result
   setup at SS, PHY launch 1.25 ns          306.83  pass
   hold at FF, PHY launch 0 ns             1420.29  pass
   setup at SS, PHY launch 2.0 ns          -443.17  fails, as it must
   scan chains through the shift view   slack (ps)  result
   scan_in setup at SS                     4723.77  pass
   scan_in hold at FF                      4805.47  pass
   scan_out setup at SS                    8872.62  pass
   scan_out hold at FF                      262.69  pass
   scan_in setup at SS, launch +10 ns     -5276.23  fails, as it must
   handoff_check: PASS

Reports
-------

``make power-breakdown worst-paths REPORT_BUILD=<release build>`` wrote the
reports kept in ``runs/reports/1.0.1/``, next to those of 1.0 in
``runs/reports/1.0/``. The workload power at TT is 72.5 mW (lanes 47.1, SRAMs
22.7, top logic 1.6, top clock tree 1.2), and sign-off's 88.2 mW adds the
2 mW per SRAM of its drop setting on top of each SRAM's Liberty figure (record
014). ``coupar_tpg.func.tower0_sum.rpt`` is the path from ``u_tower0.sum[0]``
to ``sum[19]``, the 1.0 top's worst, now +224.1 ps with no hold buffer on it
(+63.8 ps in 1.0, the same method).

The worst-path scripts read the flow's parasitics in the layout tool, so they
differ from sign-off by a few ps (lane func setup +19.8 against +26.8; top
func hold +14.0 at ``hold_addr[4]`` against +24.8, where the layout tool's
delay calculation speeds up a cell with two inputs on one net, as record 014
describes).

Not run: the standalone ``signoff run --release`` after the hand-off, which
1.0 added, since ``make signoff`` ran the same command on the same build.
