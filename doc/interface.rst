=====================
Coupar-TPG interface
=====================

This document gives what is seen at the block's ports and registers, fully
enough to verify from. The algorithm, the pipeline timing and the reset rules
are in the Coupar-TPG specification. Every port is driven by a
``BUFx4_ASAP7_75t_R`` in the constraints, and every output is loaded with
4 fF.

Top ports
=========

South edge, west to east in the PHY row's order (625 pins). Lane i's group
is ``rx_rst_n[i]``, ``rx_clk[i]`` and ``rx_data<i>[63:0]``, for i = 0 to 7,
then the trigger-primitive outputs at the east end.

====================  =====  =====  =============  ==========================================
port                  dir    width  clock          function
====================  =====  =====  =============  ==========================================
``rx_rst_n``          in     8      async          link reset of lane i, active low
``rx_clk``            in     8      (clock)        recovered link clock of lane i, 320.63 MHz
``rx_data0``..``7``   in     64     ``rx_clk[i]``  link word, valid 1,250 ps after the rising
                                                   edge at the pin, may change at the edge
``tp_valid``          out    1      ``core_clk``   tower words valid
``tp_data``           out    96     ``core_clk``   tower word of lane k in bits 12k+11:12k
====================  =====  =====  =============  ==========================================

North edge:

====================  =====  =====  =============  ==========================================
port                  dir    width  clock          function
====================  =====  =====  =============  ==========================================
``core_clk``          in     1      (clock)        core clock, 1.002 GHz
``core_rst_n``        in     1      async          core reset, active low
``bc_zero``           in     1      ``core_clk``   marks crossing 0, one cycle, 550 ps after edge
``apb_clk``           in     1      (clock)        APB clock, 100 MHz
``apb_rst_n``         in     1      async          APB reset, active low
``apb_psel``          in     1      ``apb_clk``    APB select
``apb_penable``       in     1      ``apb_clk``    APB enable
``apb_pwrite``        in     1      ``apb_clk``    APB direction, 1 = write
``apb_paddr``         in     16     ``apb_clk``    byte address, bits [1:0] ignored
``apb_pwdata``        in     32     ``apb_clk``    write data
``apb_prdata``        out    32     ``apb_clk``    read data, valid with ``apb_pready``
``apb_pready``        out    1      ``apb_clk``    transfer ends
``apb_pslverr``       out    1      ``apb_clk``    transfer ends with an error
``scan_clk``          in     1      (clock)        scan shift clock, 100 MHz
``scan_en``           in     1      static         shift enable
``test_mode``         in     1      static         test mode: scan clock and resets held
``scan_in``           in     16     ``scan_clk``   chain inputs
``scan_out``          out    16     ``scan_clk``   chain outputs
====================  =====  =====  =============  ==========================================

In the functional mode ``test_mode`` and ``scan_en`` are 0.

Trigger-primitive output
------------------------

``tp_valid`` is high for one cycle per tower, six times per crossing, every
fourth cycle. In that cycle ``tp_data[12k+11:12k]`` holds lane k's tower word
{feature, code[10:0]} for the tower t given by the cycle's position: tower t
of the crossing released at edge R leaves at edge R + 18 + 4t. When
``tp_valid`` is low, ``tp_data`` holds its last value, and a core reset clears
it to 0. A zero-energy crossing
gives tower words of 0 with ``tp_valid`` high.

Bunch count and release
-----------------------

With ``bc_zero`` sampled high at edge B and the release delay RD, the
crossing with tag 0 is released at edge B + RD + 2, its channel 0 is issued at
edge B + RD + 5, and its tower 0 leaves at edge B + RD + 20. Tag n is
released 25n cycles later. A realigning ``bc_zero`` sampled 0 to 22 - RD cycles after
a running release (RD of 22 or less) begins its count at tag 1, at edge
B + RD + 27 (the specification gives the rule).

APB transfers
-------------

Transfers follow APB with wait states. Every access takes several
``apb_clk`` cycles for the handshake into the core domain (typically 8 to 12).
``apb_pslverr`` is given, with ``apb_prdata`` 0, for a transfer that meets a
core reset before the core has done it, and at once for a transfer that starts
while the core is in reset as the APB side sees it, which lasts until the
fourth ``apb_clk`` edge after ``core_rst_n`` rises (the fifth when the release
meets an edge). Unmapped addresses read as 0, ignore writes and answer without
error.

Register map
============

Byte addresses on ``apb_paddr``. All registers are 32 bits and live in the
core domain. Bits that a table does not name read 0, and writes to them are
ignored.

Top registers
-------------

========  ===========  ======  ==========  ===============================================
address   name         access  reset       fields
========  ===========  ======  ==========  ===============================================
0x0000    ID           RO      0x54504731  block identifier
0x0004    CONTROL      RW      0           [11:0] release delay RD in core cycles
0x0008    STATUS       RO      0           [7:0] lane lock, [15:8] lane error,
                                           [16] aligned: set by the first release after
                                           a core reset, cleared by a core reset
0x000C    REVISION     RO      1           [3:0] metal revision: 0 in release 1.2,
                                           1 in 1.2.1
========  ===========  ======  ==========  ===============================================

Lane registers
--------------

Lane i's registers are at 0x1000 + 0x200 i + 4a, where a is the word address
on its configuration bus (0 to 127).

=======  ==============  ======  ========  ================================================
a        name            access  reset     fields
=======  ==============  ======  ========  ================================================
0..23    CALIB[c]        RW      0         [7:0] pedestal, [19:8] gain,
                                           [21:20] depth class, [31] enable
32       WINDOW          RW      0x3100    [5:0] window_lo, [13:8] window_hi
33       STATUS          RO/W1C  0         [0] lock, [1] error (write 1 to clear),
                                           [2] link in reset: 1 from the fall of
                                           ``rx_rst_n[i]`` until the second ``core_clk``
                                           edge after it rises (the third when the rise
                                           meets an edge), whether or not ``rx_clk[i]``
                                           runs (not cleared by a core reset)
34       CRC_ERRORS      RO/WC   0         [15:0] frames discarded for CRC, saturating
35       PARTIAL_FRAMES  RO/WC   0         [15:0] truncated frames discarded, saturating
36       MISSING_FRAMES  RO/WC   0         [15:0] zero-energy crossings, saturating
37       STALE_FRAMES    RO/WC   0         [15:0] frames discarded as older or equal,
                                           saturating
=======  ==============  ======  ========  ================================================

A write of any value to a counter clears it. The lane error bit is set by
each CRC error, partial frame or missing frame while the lane is locked, even
when its counter is saturated, and is also the lane's ``status_error``
output. While ``rx_clk[i]`` stands after a link reset, the lane's buffer stays
empty until the link side has cleared its write pointer on its first
``rx_clk[i]`` edges, although STATUS [2] has already fallen.

Template SRAMs
--------------

Lane i's template word w is at 0x4000 + 0x400 i + 4w (w = 0 to 255,
w = {depth class, rising code}). Bits [9:0], [19:10] and [29:20] hold the
ratios r0, r1 and r2. Bits [31:30] are stored and read back. The SRAMs are not
reset.

Collisions
==========

=========================================  =============================================
requests that meet                         outcome
=========================================  =============================================
APB template access and a lane read        the lane read wins; the APB access waits for a
                                           cycle without a lane read (at most 25 cycles)
template write and reads of that word      reads issued after the writing edge see the new
                                           word; during the transfer either, per channel
calibration write and the slot read of     the slot read at the writing edge sees the old
that channel                               word; during the transfer either, per crossing
counter clear and a count in one cycle     the clear wins, the count is lost
error clear and a new error in one cycle   the bit stays set
APB transfer and a core reset              ``apb_pslverr``, unless the core had done the
                                           access, when either ending is allowed
APB transfer and an APB reset              no ending on the bus; the core may or may not
                                           do the access
release and a missing or older frame       zero energy for that crossing; an older frame
                                           is discarded, a newer one kept
release and a frame finishing its load     the frame misses that release, and is discarded
on the same edge                           at once if it is now stale
two APB transfers                          in order; one at a time
=========================================  =============================================

Lane partition ports
====================

Every port is registered inside the lane. ``cfg_ready`` comes exactly two
core cycles after ``cfg_valid``, and a new request is accepted every cycle.
Requests are done in order, so a read sees every write sampled before it.
``cfg_rdata`` is 0 for a write. ``energy_*`` and ``tpl_addr`` hold their last
value while their valid bit is low.

==================  =====  =====  =========  =============================================
port                dir    width  edge       function
==================  =====  =====  =========  =============================================
``rx_clk``          in     1      south      link clock (after the top's mux)
``rx_rst_n``        in     1      south      link reset, raw, synchronized in the lane
``rx_data``         in     64     south      link word
``core_clk``        in     1      north      core clock
``core_rst_n``      in     1      north      core reset, already synchronized at the top
``rel_valid``       in     1      north      release pulse
``rel_tag``         in     8      north      released tag
``tpl_valid``       out    1      north      template read request
``tpl_addr``        out    8      north      template address {depth, rising}
``tpl_frac``        in     30     north      template ratios, one cycle after the request
``energy_valid``    out    1      north      credit valid
``energy_channel``  out    5      north      channel number
``energy_value``    out    18     north      credit
``energy_flags``    out    1      north      long-pulse flag
``cfg_valid``       in     1      north      configuration request, one cycle
``cfg_write``       in     1      north      1 = write
``cfg_addr``        in     7      north      word address
``cfg_wdata``       in     32     north      write data
``cfg_ready``       out    1      north      access done, one cycle, with ``cfg_rdata``
``cfg_rdata``       out    32     north      read data
``status_lock``     out    1      north      link locked
``status_error``    out    1      north      lane error bit
``scan_en``         in     1      north      shift enable
``test_mode``       in     1      north      test mode
``scan_in``         in     2      north      chain inputs
``scan_out``        out    2      north      chain outputs
==================  =====  =====  =========  =============================================
