Power breakdown and worst paths
===============================

We split the workload power of the release build (commit ``00e05ba``,
record 013) into its parts, traced the 41.3 mW of record 008, and listed the
worst setup and hold path of each level and mode. Both scripts read the final
netlists, the flow's parasitics of each corner and the activity of the last
sign-off run, and write only their own folder::

    make power-breakdown REPORT_BUILD=<release build folder>
    make worst-paths REPORT_BUILD=<release build folder>

On two cores the power took 10 s and the paths 20 s in the layout tool,
which ``make`` uses. The same scripts in OpenROAD took 2.5 and 4.5 minutes.

The reports that the two scripts wrote are kept in ``runs/reports/1.0/``.

Power
-----

The lane is analysed alone, on its final netlist and parasitics, with the
activity that the sign-off run recorded for lane 0 during ``test=workload``
(seed 1, 51.68 us). That one lane is counted eight times. The top is analysed
with the lanes as their typical view and the SRAMs as the kit's Liberty, with
the top's own recorded activity. A clock pin takes its clock's rate whatever
is set on it, so each clock is made again with the mean period that it had over
the run (13.96 ns for a link clock, which ran 22% of the time). The clock tree
is every cell between a clock
port and the register clock pins and macro pins, which comes out equal to the
timer's own clock group at both levels.

=================================  =======  ========  =========  =======  =====
part (mW, TT)                      count    internal  switching  leakage  total
=================================  =======  ========  =========  =======  =====
lane, each                         1        4.519     1.319      0.007    5.846
of which its clock tree            133      0.474     1.113      0.001    1.588
lanes                              8        36.154    10.554     0.058    46.766
SRAM, each (Liberty)               1        2.696     0.008      0.129    2.832
SRAMs                              8        21.565    0.061      1.031    22.657
top registers and gates            11,727   1.375     0.179      0.012    1.566
top clock tree                     146      0.407     0.651      0.000    1.058
top nets driven by the lanes       8        0.000     0.013      0.000    0.013
total                                       59.501    11.459     1.102    72.061
=================================  =======  ========  =========  =======  =====

The lane agrees with its sign-off run (5.809 mW) within 0.7%. The difference
is all switching power, because sign-off extracts its own parasitics. The
top's own cells agree within 0.02 mW, and the SRAMs exactly. Run in OpenROAD
the script gives 71.9 mW, because OpenROAD counts no switching on the nets
that macro outputs drive (0.06 mW of SRAM read data, 0.01 mW of lane outputs).

Sign-off reports 87.7 mW for the same build. That figure holds the lanes
(8 x 5.809 = 46.47 mW), the SRAMs' Liberty power (22.65 mW), the top's cells
(2.61 mW) and 16.00 mW more. The extra comes from ``power.macro_mw`` in the
top's sign-off configuration, which the command adds to each instance of the
macro on top of what its Liberty states. Each SRAM therefore counts 4.83 mW
(2.83 + 2.0), in the power figure and in the static drop, whose input lists
0.00483 W for every SRAM. The drop check thus ran at 2.4 times the 2 mW per
SRAM that the specification assumes, and its 1.41% is on the safe side.
Whether to drop ``power.macro_mw`` is left open, because without it the drop
check would run at the Liberty's 2.83 mW per SRAM.

The Liberty of ``fakeram7_256x32`` charges 1.345 pJ on each clock edge,
whether or not the memory is accessed, and 128.9 uW of leakage. The SRAM clocks
run every core cycle, so each SRAM reads 2.83 mW whatever the traffic. That is
42% above the 2 mW budget, and it is an estimate.

The link clocks ran 3,701 cycles (11.54 us) of the 51.68 us run, while the core
and APB clocks ran throughout. The bench configures the block over APB with the
links stopped for the first 40 us, so the figures above are the mean over the
run and not the power while traffic flows. The netlists hold no clock gate.

Record 008
----------

The 41.3 mW of record 008 left the lanes out. We found the output folder of
that top run beside the working build. Its figures equal those committed to
``runs/signoff.csv`` in ``a1c3d37`` (power 41.2797 mW, setup 0.099647 ns, hold
0.018795 ns, cell area 1293.73 um2, wire length 167,484 um). In that report:

* ``levels`` failed with "no run of its own has judged this GDS", so no lane
  run stood for the lanes;
* the power check's note reads "the power of tpg_lane, fakeram7_256x32 is only
  what Liberty and power.macro_mw state";
* every ``u_lane*`` row of its instance table is 0.0 W, because the lane's
  typical view has no power tables, only the unit line;
* ``macro_power_mw`` is 38.65, the eight SRAMs' Liberty 22.65 plus 16.00.

So 41.28 = 22.65 + 16.00 + 2.63 (the top's cells). The release run passed
``levels``, took each lane at its own 5.809 mW and reached 41.26 + 46.47 =
87.73 mW. The two top-only figures differ by 0.02 mW, as the top's cell area
went from 1,293.7 to 1,335.3 um2.

The lane run that the record 008 top run consulted could not be recovered,
because the lane's folder was emptied by its second run, 24 minutes after the
top run ended. That second run names the same lane GDS hash
(``e31c139a...``) and reports 5.816 mW.

Worst paths
-----------

Each level and mode is read in a session of its own at each corner, with the
flow's parasitics and the mode's constraints. The endpoints are register and
macro data pins, without the asynchronous set and reset pins, which sign-off
counts apart as recovery and removal.

============  =====  =========  ==========  ========  =====  ================================
level, mode   check  here (ps)  sign-off    OpenROAD  cells  path
============  =====  =========  ==========  ========  =====  ================================
lane, func    SS     +35.2      +38.9       +35.2     30     ``u_timing.product_low[0][1]``
setup                                                        to ``u_timing.result[0][16]``
lane, func    FF     +8.5       +8.2        +8.6      2      ``cfg_wdata[0]`` to
hold                                                         ``u_config.request_data[0]``
lane, shift   SS     +2,485.8   +2,486.8    +2,485.6  2      ``scan_in[0]`` to
setup                                                        ``u_align.capture_word[63]`` SI
lane, shift   FF     +7.6       +7.5        +7.6      2      as func hold
hold
top, func     SS     +63.8      +72.3       +64.1     24     ``u_tower0.sum[0]`` to
setup                                                        ``u_tower0.sum[19]``
top, func     FF     +15.8      +19.5       +19.8     4      ``apb_paddr[10]`` to
hold                                                         ``u_apb_regs.hold_addr[10]``
top, shift    SS     +554.6     +559.3      +567.8    1      ``rx_rst_n[7]`` to ``u_lane7``
setup
top, shift    FF     +33.6      +32.8       +33.6     0      ``u_tower2.strip_depth[0]`` to
hold                                                         ``u_tower0.code_valid`` SI
============  =====  =========  ==========  ========  =====  ================================

"here" is the scripts in the layout tool, which ``make`` uses, and "OpenROAD"
the same scripts run there. Three figures differ from sign-off by more than
5 ps:

* Top func setup, -8.5 ps. The path is the same. Our parasitics come from the
  flow's extraction, which the functional ECO also read (its log shows
  "core_clk setup 63.8 ps"), and sign-off extracts its own. On this path ours
  give a data path 9.4 ps longer and a capture clock 6.3 ps earlier, against a
  launch clock 5.4 ps earlier and 1.7 ps more from pessimism removal and setup
  time. OpenROAD on our parasitics agrees with us (+64.1 ps).
* Top func hold in the layout tool, -3.7 ps at another endpoint. Its delay
  calculation makes a cell faster when two inputs on one net switch together.
  ``_06905_`` (OA222x2) has ``apb_paddr[10]``'s buffered net on A2 and C1 and
  comes out at 8.3 ps where OpenSTA gives 16.3 ps, so ``hold_addr[10]`` reads
  +15.8 ps here and +26.3 ps in sign-off. OpenROAD finds sign-off's endpoint
  ``u_apb_regs.apb_pready`` at +19.8 ps.
* Top shift setup in OpenROAD, +8.5 ps. ``rx_rst_n[7]`` counts from the scan
  clock's mean arrival (the clock pin of ``u_tower0.tower_valid``), which
  passes the slow scan-clock input buffer (126 ps slew). That arrival is
  430.1 ps in OpenROAD, 438.9 ps in sign-off and 444.5 ps in the layout tool.

The lane's setup path starts on ``product_low[0][1]`` here and on
``product_high[0][1]`` in sign-off. Both enter the same AO221.

Lane setup path
~~~~~~~~~~~~~~~

From the register's output to ``result[0][16]`` the path takes 792 ps.
Most of it is a ripple carry through 12 full adders, each carry out (CON)
followed by an inverter except the last (12 FAx1 at 398.6 ps and 11 INVx1 at
174.1 ps). Three gates precede the chain (AO221, AO332, OA21, 109.0 ps) and
four follow it (NAND2, OR3, NOR2, XNOR2, 109.9 ps). The clock does not help:
the launch register is clocked at 136.8 ps (``clkbuf_leaf_29``) and the capture
register at 113.8 ps after its edge (``clkbuf_leaf_27``), 23.0 ps earlier, of
which reconvergence pessimism removal returns 14.6 ps. Sign-off's listing shows
the same (136.5 and 113.3 ps, 14.5 ps).

Top setup path
~~~~~~~~~~~~~~

``u_tower0.sum[0]`` drives four hold buffers in series before anything else
(``hold3486`` to ``hold3488`` BUFx4, ``hold3489`` BUFx2), 163.7 ps at SS, then
20 gates into ``sum[19]``, among them 11 full adders (435.8 ps). The clock
costs 7.8 ps net: capture 58.3 ps earlier than launch, 50.5 ps returned.
Without the hold buffers on this branch the path would gain up to about
160 ps.

================  ===================  ==========================================
net               driver               loads
================  ===================  ==========================================
``_00628_``       ``sum[0]`` QN        ``hold3486/A``
``net3387``       ``hold3486/Y``       ``hold3487/A``
``net3388``       ``hold3487/Y``       ``hold3488/A``
``net3389``       ``hold3488/Y``       ``hold3489/A``
``net3390``       ``hold3489/Y``       ``u_tower0.sum[1]/SI`` (scan input, the next
                                       flop of the chain); ``_07825_/B`` (NOR2,
                                       on this path), ``_07820_/B`` (OR2),
                                       ``_07143_/A`` (INV), all functional
================  ===================  ==========================================

The buffers were added by the shift-mode hold repair of stage 4
(``cts_shift``, 70 ps margin). We opened each stage database of the top:

======================  ============  ====================================
database                hold buffers  ``hold3486`` to ``hold3489``
======================  ============  ====================================
``4_1_tree``            0             absent; ``_00628_`` drives the four
                                      loads above
``4_2_timing``          277           absent, same loads
``4_3_shift``           2,847         present, ``_00628_`` drives
                                      ``hold3486/A`` alone
``5_1_global_route``,   3,525         present, unchanged
``5_route``
``5_eco_shift``,        3,902         present, unchanged
``5_eco``, ``6_final``
======================  ============  ====================================

The counts match the logs: 277 hold buffers in ``cts_timing`` and 2,570 in
``cts_shift``, where the repair also stopped at its buffer limit of 2,570.
Timing ``4_2_timing`` in shift mode as ``cts_shift`` does (both corners,
placement parasitics), the worst hold endpoint through ``_00628_`` is
``u_tower0.sum[1]/SI`` at +13.2 ps (FF), with ``sum[0]/D`` at +46.4 ps and
``sum[1]/D`` at +51.3 ps also under the margin. In ``4_3_shift`` the SI pin reads
+72.7 ps, just over the 70 ps margin, so the scan input set the chain's length.
The repair placed it on the driver's net, ahead of every load, and not on the
scan input's branch alone, so the three functional loads carry the 164 ps as
well.

Left out or unchecked
---------------------

* Glitch power. The activity comes from a run without cell delays.
* Lanes 1 to 7 take lane 0's activity. The top's record of each lane's 223
  pins shows toggle totals within 4% of lane 0 (lane 6 lowest).
* The SRAM figure rests on the kit's typical-only model, and a real memory will
  differ.
* Leakage is at TT and 25 C only, and the power is the functional mode's.
* Power while traffic flows, without the configuration phase, was not
  measured.
* A lane's input nets inside the lane are counted at neither level, because
  the lane's analysis drives its ports from the SDC's driving cell. Its output
  ports carry the SDC's 4 fF at the lane and the real wires at the top.
* This record reads the release 1.0 build only. Record 015 moves the hold
  buffers to the scan input's branch and gives the setup slack before and
  after.
