First placement of both levels
==============================

Both levels were placed on the planned floorplan at the specification's
clocks (``make place check``, BUFFER_DEPTH 24, SS with 5% OCV, ideal
clocks). The lane came out at 39.3 x 134.5 um with 60.2% of the free core
used; the top at 383.7 x 191.9 um (2:1). Scan chains were stitched and the
floorplan check passed at both levels.

The only failing endpoints were scan paths through the lockup latches that
join clock domains inside a chain::

   Startpoint: scan_lockup_0_core_clk (negative level-sensitive latch clocked by rx_clk)
   Endpoint: u_buffer.read_address[3]$_SDFFE_PP0P_ (... clocked by core_clk)
   -142.19   slack (VIOLATED)

   Startpoint: scan_lockup_7_u_apb_clock_mux_clk_out (... clocked by core_clk)
   Endpoint: u_apb_regs.u_ack_sync.stage1$_DFF_P_ (... clocked by apb_clk)
   -406.05   slack (VIOLATED)

These paths carry only scan data, and ``scan_en`` is 0 in the functional
mode, so the functional constraints now cut the latches' arcs. The top chain
that ends on the APB segment gets its output delay from ``apb_clk``. A second
miss, the lane's ``core_rst_n`` recovery check against its link clock, came
from the lane view, which cannot carry the lane's own bound; the top now
bounds it to one link period.

=========================  ===========  ===========
level, clock               WNS before   WNS timed paths only
=========================  ===========  ===========
lane, core_clk             -142.2 ps    +42.8 ps
lane, rx_clk               +73.1 ps     +73.1 ps
top, core_clk              -554.3 ps    +2.6 ps
top, apb_clk               -469.9 ps    met
=========================  ===========  ===========

A scratch global route showed no overflow at either level. Hold and the fast
corner were not timed at this stage.
