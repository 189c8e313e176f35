Core clock skew through the hierarchy
=====================================

The flat clock report (``make clock-tree``) gave a core skew of 89.1 ps
against the 100 ps limit, where the plan aimed at 25 ps inside each level.
The worst register pair with a path between them was the template SRAM of
lane 5 launching into lane 5's template register::

    407.96 source latency u_template5.u_sram.u_memory/clk ^
   -287.45 target latency u_lane5/u_timing.template_ratio[14]$_SDFF_PP0_/CLK ^
    -31.37 CRPR
    119.14 setup skew (30.00 of it clock uncertainty)

The clock path showed where the difference arose. The SRAM hung below a top
leaf buffer (347 ps) through its own BUFx12f and a 25 fF pin at the end of a
60 um wire, so it was clocked about 60 ps after the top registers of its
template port. The rest was OCV on the unshared length: the two paths part
after the second buffer of the core tree, and 5% late against 5% early on
some 450 ps of unshared latency gives about 23 ps. In the new build the lane pins
are balanced: with extracted parasitics lane 5's pin sees 270 ps and its
view adds 113 ps, against 390 ps at the top registers.

The top clock file now hangs each SRAM's buffer on the net above the leaf
of its port's nearest register, beside that leaf buffer. It also checks each
lane pin against the top registers' mean arrival after the tree, and would
add delay buffers where a lane comes out 30 ps or more ahead; none were
needed.

==============================  ==========  ==========
flat, SS with OCV               before      after
==============================  ==========  ==========
core insertion                  424.7 ps    438.0 ps
core skew                       89.1 ps     59.8 ps
worst pair, launch              407.96 ps   415.72 ps
worst pair, capture             287.45 ps   329.80 ps
CRPR                            31.37 ps    26.07 ps
rx insertion / skew (lane 0)    241.4 / 45.4 ps   237.1 / 45.4 ps
==============================  ==========  ==========

The worst pair is still the SRAM into its lane. What is left is the SRAM's
own buffer and pin wire (64 ps after its tap) and OCV on the unshared
length. The SRAM launches its read data early in the cycle (read path slack
+499 ps at SS), so we leave it there.
