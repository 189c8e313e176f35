Power while traffic flows, release 1.0.1
========================================

Release 1.0.1 handed over 72.5 mW, a mean over the whole workload run. The
bench configures the block for about 40 us with the link clocks stopped and
then sends traffic for 11.1 us, so that figure says little about the power the
chip's supply plan needs. We gave sign-off's power check a window on the
traffic and measured the 1.0.1 layouts again, unchanged.

Window
------

The workload run at seed 1 prints ``crossing 0 released at edge 40618``. Core
edge n falls at 0.499 + 0.998 (n - 1) ns, so the first release comes at
40,536.3 ns, when all eight links have delivered frame 0. Traffic and its
checks go on until the run ends at 51,678 ns. Both levels' configurations
count activity from 40,540 to 51,670 ns. Inside the window every clock runs at
its bench period, which the breakdown script checks from the activity.

Figures
-------

Sign-off's power check (``--only power``) on a copy of the 1.0.1 build:

=====================  ===============  ================
level                  whole run (mW)   window (mW)
=====================  ===============  ================
lane                   5.852            8.025
=====================  ===============  ================

``make power-breakdown`` on the same layouts and activity, at TT::

    part                                        cells   internal  switching    leakage total (mW)
    lane (tpg_lane), each                           1      5.784      2.289      0.018      8.090
      of which its clock tree                     132      0.557      1.311      0.001      1.868
    lanes                                           8     46.271     18.309      0.143     64.723
    SRAMs, Liberty                                  8     21.572      0.302      1.031     22.905
    top registers and gates                     12074      1.975      0.786      0.012      2.773
    top clock tree                                140      0.538      0.705      0.001      1.244
    total                                                 70.356     20.159      1.187     91.703

    lane by kind                                cells   internal  switching    leakage total (mW)
    register clock pins                          5342      4.362      0.000      0.000      4.362
    registers, the rest                          5342      0.382      0.178      0.003      0.562
    clock tree                                    132      0.557      1.311      0.001      1.868
    combinational logic                         15821      0.483      0.800      0.015      1.298

Register clock pins and the clock tree take 6.23 of the lane's 8.09 mW. The
banks that load seldom carry most of it: the buffer words (0.75 mW of clock
pins) load on 1 in 30 link edges, the frame register (1.12 mW) on 1 in 50 core
edges, the state file (0.88 mW) on 1 in 25, and the calibration words
(0.67 mW) never while traffic flows. The full tables, by unit and by bank, are
in ``runs/reports/1.1/power_baseline.txt``.

Notes
-----

The breakdown's lane is 0.066 mW above sign-off's, all switching, because it
reads the flow's slow SPEF where sign-off extracts its own. Sign-off's top
figure from this run (42.9 mW) holds no lane: sign-off counts each lane with
the figure of the lane's last whole sign-off run, and the copy held only the
lane's ``--only power`` run. The breakdown's block total stands in for it.

Left out: glitch power (the run has no cell delays), the own activity of
lanes 1 to 7 (lane 0 counts eight times), leakage at a hot corner, and the
2 mW for each SRAM that the drop budget adds. The SRAM rows rest on the kit's
typical-only model.
