==========================
Coupar-TPG specification
==========================

Coupar-TPG is the charge-and-TDC pulse combiner of the hadron calorimeter
trigger-primitive ASIC. It takes eight front-end links, one per lane
partition, and turns the 192 channels that they carry in every bunch
crossing into eight 12-bit tower words per core cycle slot. The ASIC holds
two copies of the block. This document is the plan that the RTL, the
reference model (``model/coupar_model.py``) and the testbench are written
from. Ports and registers are listed in the interface document
(Coupar-TPG interface), and the review findings are kept in the design review
document.

.. contents::
   :local:
   :depth: 1

Overview
========

The block has two levels. The lane is hardened once and placed eight times,
with no parameter override, so every lane has the same layout. Its one
parameter is ``BUFFER_DEPTH``, the elastic buffer depth in 64-bit words
(accepted range 16 to 30). The plan started at 24. The first synthesis gave
15,477 lane cells at depth 16, 17,537 at 24 and 19,094 at 30, all below the
estimate of 26,000 placed instances, so the depth is 30, the setting nearest
to it. At 30 the buffer absorbs 22 words (2.75 crossings) of lane-to-lane
skew.

Planned size
------------

The first estimate was 26,000 placed instances per lane and 14,000 at the
top, 222,000 in all. The routed block places fewer. The counts below are
placed instances of the final layouts by purpose (``make cell-origins``),
with filler cells left out. Netlist logic is what synthesis put in, scan
flops and clock gates included, as the repair left it. A hold cell counts as
a scan-input one when its chain of hold cells ends on scan inputs alone, and
as an output one when it ends on output ports.

================================  =========  =========  =========  =========
purpose                           lane 1.3   lane 1.4   top 1.3    top 1.4
================================  =========  =========  =========  =========
netlist logic                     11,008     11,058     3,850      3,672
port buffers                      212        212        738        738
setup and long-wire repair        690        525        2,682      1,017
hold cells, functional            114        94         972        533
hold cells, outputs (shift)       0          0          671        277
hold cells, scan inputs           2,506      53         534        30
scan branch buffers               0          0          669        1
clock tree                        410        524        177        157
spare cells                       531        531        693        644
taps and end caps                 1,166      1,166      5,228      5,228
lockup latches and tie cells      13         13         4          6
macros                            0          0          16         16
placed                            16,650     14,176     16,234     12,319
estimate                          26,000                14,000
================================  =========  =========  =========  =========

The block placed 149,434 instances in release 1.3 and places 125,727 in
release 1.4 (eight lanes and the top), against the estimate of 222,000.
Hold cells fell from 2,620 to 147 in a lane and from 2,177 to 840 at the top
(Hold margins, and the chain order in Scan). The top's repair cells fell with
the router's crosstalk cures, which no limit asks for: in release 1.3 they
put 1,314 buffers on nets into and over the lanes at global route. The top's
taps are mostly end caps, a pair on every row segment that the lanes and
SRAMs cut, and cost 152 um2.

Release 1.0.1 placed 22,601 instances per lane and 198,490 in all. The clock
gates of release 1.1 replaced the enable multiplexers in front of 4,352 of a
lane's flops, so the lane is now 45% under its estimate with every unit
complete and the buffer at the largest accepted depth. The spare groups of
release 1.2 are counted apart (see Spare cells and metal changes). The gap lies in the
estimate and not in the function, and nothing is left to add without padding
the design. Logic includes the 110 clock gates (99 in each lane and 11 at the
top), which the RTL instantiates. The top was 16% over its estimate in
release 1.3 because of layout cells, not logic, and is 12% under it in
release 1.4.

Each lane receives a link on its own recovered clock ``rx_clk[i]``
(320.63 MHz), finds and checks frames, and writes them into a dual-clock
buffer. On the core side (``core_clk``, 1.002 GHz, 25 times the bunch clock)
it loads whole frames into a double-buffered frame register and, when the top
releases a crossing, issues one channel per core cycle into the channel
pipeline. The top aligns the crossing count to ``bc_zero``, holds the APB
registers and one template SRAM per lane, and sums and compresses the towers.

Clocks and modes
================

=================  ===============  =============  ================  ======
SDC clock          port             period (SDC)   uncertainty       mode
                                                   setup / hold
=================  ===============  =============  ================  ======
``core_clk``       ``core_clk``     998 ps         30 / 10 ps        func
``rx_clk0``..7     ``rx_clk[7:0]``  3118 ps        95 / 10 ps        func
``apb_clk``        ``apb_clk``      10 ns          300 / 10 ps       func
``scan_clk``       ``scan_clk``     10 ns          300 / 10 ps       shift
=================  ===============  =============  ================  ======

The core and link clocks are frequency locked with unknown phase. A crossing
lasts 24,950 ps, which is 25 core cycles of 998 ps or 8 link words of
3118.75 ps. The SDC uses 3118 ps for the link clock, 0.75 ps short of the true
period. The testbench must keep the two rates matched exactly, or the buffer
drifts by one word every few hundred crossings. It runs at 1 fs precision, or
repeats a pattern of ten 1559 ps and six 1560 ps half periods every eight
words.

Every ``rx_clk[i]`` is asynchronous to ``core_clk``, to ``apb_clk`` and to the
other link clocks. ``apb_clk`` (100 MHz) is asynchronous to all others.

In the ``shift`` mode ``test_mode`` and ``scan_en`` are 1 and every register
is clocked by ``scan_clk``. A ``tpg_clock_mux`` at each clock root selects it:
the core and APB muxes sit at the top beside their pins, and each link mux sits
at the top between the ``rx_clk[i]`` pin and lane i. Inside a lane, the shift
SDC defines ``scan_clk`` on both lane clock ports.

Clock gating
------------

A register bank that loads on few of its clock's edges has a clock gate of
its own. Every gate is a ``tpg_clock_gate``, which wraps the kit's integrated
clock gate (ICGx1): a latch, open while the clock is low, holds the enable
through the high phase, and an AND passes the edge. A gated register has no
enable in its data path, because its gate carries the enable that the bank
had. Banks with a synchronous reset also open their gates while
``core_rst_n`` is low. The test enable of every gate is ``test_mode``, so in
the ``shift`` mode, and in capture, every gate passes every ``scan_clk`` edge.

Layout then chooses each gate's drive from its load (see Clock trees).

The share of edges enabled below was counted by ``scripts/register_enables``
on the workload run at seed 1, in the traffic window from 40,540 to 51,670 ns.

===========================  =======  ==============================================  ==========  =====  ==========
bank                         clock    enable                                          flops       gates  share of
                                                                                                         edges
===========================  =======  ==============================================  ==========  =====  ==========
buffer word                  rx       ``write_valid``, ``write_address`` = word and   66 x 30     30     1 in 30
                                      link side not held in reset
frame register word          core     store into the idle bank at that position       64 x 14,    16     1 in 50
                                                                                      56, 48
state file entry             core     write of that channel, or core reset            32 x 24     24     1 in 25
calibration word             core     write of that channel, or core reset            23 x 24     24     0
error counter                core     event below 0xFFFF, clear, or core reset        16 x 4      4      0
window register              core     window write, or core reset                     12          1      0
APB hold registers (top)     apb      setup phase (``apb_psel`` and not enable)       47          1      1 in 34
command registers (top)      core     ``command_load``                                47          1      1 in 338
read data (top)              core     core side in decode, lane or template state     32          1      1 in 86
template capture (top)       core     ``access_capture``                              32 x 8      8      0
===========================  =======  ==============================================  ==========  =====  ==========

In a lane the gates serve 4,352 of 5,340 registers. Registers that load on
most edges (pointers, the slot, pipeline and tower registers) stay free, and so
do banks of fewer than about eight flops, where a gate rarely pays. Each gate
stands at the centre of its bank, at the root of the bank's subtree, and its
enable comes from a register through at most a 5-bit compare and an AND. The
clock-gating setup and hold checks are timed at SS and FF in both modes.

Frame format
============

A frame is eight 64-bit words, sent in order word 0 to word 7, one word per
``rx_clk`` rising edge. Numbering the frame's 512 bits F[511:0] with word w in
F[511-64w : 448-64w], the fields are:

====================  ============================  =====================
field                 bits of F                     notes
====================  ============================  =====================
sync pattern          F[511:504] (word 0 [63:56])   always ``8'hBC``
crossing tag          F[503:496] (word 0 [55:48])   crossing count mod 256
channel c, c = 0..23  F[495-20c : 476-20c]          20 bits each
CRC-16                F[15:0] (word 7 [15:0])       over F[511:16]
====================  ============================  =====================

Each channel field holds, from its most significant bit:

=============  =======  ================================================
part           bits     meaning
=============  =======  ================================================
charge code    [19:12]  nonlinear charge code (below)
rising TDC     [11:6]   rising-edge time in 0.5 ns steps; 63 means no edge
falling TDC    [5:0]    falling-edge time; 63 means the pulse had not ended
=============  =======  ================================================

The CRC is CRC-16/CCITT: polynomial ``0x1021``, initial value ``0xFFFF``, no
reflection and no final XOR, taken over the 496 bits F[511:16] with F[511]
first. For example the 496 bits of an all-zero frame body after a header of
``0xBC00`` give the check value of the case ``tests/cases/crc_zero.json``.

Link side of a lane
===================

Capture
-------

The PHY may change ``rx_data`` at its own clock edge. The lane therefore
captures ``rx_data`` on the falling edge of ``rx_clk`` and retimes it on the
next rising edge. At the pin this leaves about 400 ps of setup and over 1 ns of
hold, and the receive strip needs no delay cells.

Frame lock
----------

``tpg_lane_align`` looks for the sync pattern in bits [63:56] of the retimed
word and keeps a word position (0 to 7) once it has a candidate.

==========  ==================================================  ==============
state       on a word at position 0                             next
==========  ==================================================  ==============
hunt        sync pattern: position counting starts at 1         verify (1 good)
verify      sync pattern: one more good header                  lock at 3 good
verify      anything else                                       hunt
lock        sync pattern: bad count cleared, frame written      lock
lock        anything else: bad count + 1, frame not written     hunt at 3 bad
==========  ==================================================  ==============

In hunt every word is a candidate. The third consecutive good header is the
first frame written. ``status_lock`` is the lock state, passed to the core
through ``tpg_sync``.

CRC and status bits
-------------------

The CRC runs over each frame as it arrives. Each word is written into the
buffer with two status bits: ``first`` (set on word 0) and ``error`` (set on
word 7 when the received CRC differs from the computed one). A buffer word is
therefore 66 bits.

Write rule
----------

A frame starts only at a good header in the lock state. Each word of it is
written if the buffer has room for that word, as the write side sees the read
pointer. Once a word finds the buffer full, the rest of that frame is not
written, and writing resumes at the next good header. A frame that finds the
buffer full at its header is dropped whole. The reader discards the truncated
head at the next ``first`` bit (see below). This per-word rule replaces the
planned "eight words free at the header" rule, which dropped good frames at
depths that are not a multiple of eight.

A word is staged at the link edge after the one that retimes it and written
at the edge after that, two link edges after it is retimed. Whether it has
room is decided in the cycle before its write edge, from the read pointer as
the write side sees it at that time. A truncated frame counts one partial
frame when the reader discards its head. A frame dropped whole has no counter
of its own: its crossing finds no frame, releases zero energy and counts one
missing frame.

Elastic buffer
==============

``tpg_lane_buffer`` is a dual-clock FIFO of ``BUFFER_DEPTH`` words of 66 bits.
The storage is plain registers without reset. The write pointer lives in the
link domain and the read pointer in the core domain. Each pointer counts
modulo 2 x ``BUFFER_DEPTH`` through the middle of the 6-bit reflected Gray
code: the binary value runs from 32 - D to 31 + D (D = ``BUFFER_DEPTH``) and
wraps back to 32 - D. Codes for binary 32 - k and 31 + k differ only in bit 5,
so every step, the wrap included, changes exactly one bit, for every depth from
16 to 30. At D = 24 the binary value runs 8 to 55, and the wrap from 55
(Gray ``101100``) to 8 (Gray ``001100``) changes bit 5 only.

The word address is (binary - (32 - D)) mod D. The buffer is empty when the
two binary values are equal and full when they differ by D modulo 2D. Each
pointer crosses in Gray code through a two-stage ``tpg_sync`` and is turned
back to binary on the far side. The Gray buses are bounded at 800 ps of
datapath delay with at most 150 ps of bit-to-bit skew at both corners.

The link side clears the write pointer only on ``rx_clk`` edges. After a link
reset or a core reset the core side holds its read pointer at the first code
(binary 32 - D) and reads nothing until it sees the write pointer at its first
code too. A link clock that stands through a reset (a recovered clock that
stops while its PHY relocks, for example) therefore leaves the buffer empty,
and no word written before the reset is read. A word's clock gate also stays
shut while the link side is held in reset.

Occupancy and skew
------------------

Time is counted in link words here. Say lane A is the earliest lane and the
latest lane B receives the same frame S words later. Lane B's frame T is
whole in its buffer at S + 8, is seen by the core side about one word later,
and is loaded into the idle half of the frame register during the following
eight core cycles (2.6 words). The release of T therefore comes no earlier
than about S + 11.6, and the release delay register (below) sets it there
with a margin of a word or so.

Lane A loaded T into its idle half long before and can load frame T + 1 only
after T is released. Until then its buffer collects everything from T + 1 on,
which started at word 8. At the release, about S + 12.6, it holds S + 4.6
words, and the write side sees the read pointer move about one word later. The
peak occupancy is therefore about S + 5.6 words. With S = D - 8 that is
D - 2.4, so the buffer absorbs ``BUFFER_DEPTH`` minus 8 words of lane skew
with about two words to spare. The eight words of the idle half are what make
this possible, and the depth does not change the throughput.

Core side of a lane
===================

Reader
------

``tpg_lane_reader`` keeps two frame banks of 24 channel fields and a tag. One
is active and feeds the slots, and the other is idle and is loaded from the
buffer. The reader reads a word in every core cycle in which the buffer is not
empty and the idle bank is not yet full. It stores word w of a frame into the
idle bank.

* A word with ``first`` set always starts a frame at w = 0. If a load was in
  progress, its partial frame is discarded and counted as a partial frame.
* A word without ``first`` at w = 0 is discarded.
* When word 7 is stored, the frame is complete. With ``error`` set it is
  discarded and counted as a CRC error. Otherwise the idle bank becomes valid
  with the frame's tag.
* While the core side sees its link side in reset, no word is read, a load in
  progress is discarded without being counted, and the pointers are held at
  zero.

On each release with tag R (``rel_valid`` and ``rel_tag``) the reader
compares the idle bank's tag I with R modulo 256. I is older than R when
(R - I) mod 256 lies in 1 to 127, and newer when (I - R) mod 256 lies in
1 to 128.

==============================  =============================================
idle bank at the release        outcome for the crossing
==============================  =============================================
valid, I = R                    banks swap, the crossing issues that frame
valid, I older                  idle bank discarded (stale frame), zero energy
valid, I newer                  idle bank kept, zero energy
not valid (empty or loading)    zero energy
==============================  =============================================

Every zero-energy crossing counts one missing frame. The release sets the
last released tag L. From the first release after a core reset, the reader
also discards at once, between releases, a valid idle frame whose tag is not
newer than L (older or equal), counts it as stale, and loads the next one. A lane that
falls one frame behind (for example after a frame that finished loading one
cycle too late) therefore recovers at the next crossing.

Before the first release after a core reset there is no last released tag,
and the first release may come up to 256 crossings later, at the next
``bc_zero``. A frame held that long would look newer than the released tag
modulo 256. The reader therefore discards the idle frame, counted as stale,
whenever the buffer is nearly full (``BUFFER_DEPTH`` - 3 words or more as the
read side sees it) before the first release, and loads the next one. The idle
bank then holds one of the newest frames when the first release comes. The
threshold lies between two bounds. Up to three more words arrive before the
link side sees a word that the reader frees, so a higher threshold lets the
write side find the buffer full and cut a frame. The earliest lane at the
largest skew holds about ``BUFFER_DEPTH`` - 4 words at a correct first release
as the read side sees it (see Occupancy and skew), so a lower one discards the
frame that the release needs. While a lane waits for its first release no
frame is cut or dropped, and PARTIAL_FRAMES stays 0 on a healthy link. The
frames that the reader discards are counted in STALE_FRAMES. When the links
have run before it, the first one or two crossings released after power-up or
a core reset give zero energy (two at depth 30 near the smallest release
delay, fewer for a larger one), and every later crossing is issued.

Slots
-----

``tpg_lane_slots`` runs a cycle counter 0 to 24 from each release. Channel c
is loaded into the slot-issue register in cycle c of the crossing, cycles 0 to
23, together with its calibration word, its number and a frame-valid bit.
Cycle 24 is idle. In a zero-energy crossing every channel is issued with the
frame-valid bit low. Before the first release after a core reset nothing is
issued.

Calibration
-----------

``tpg_lane_calib`` holds one 32-bit word per channel.

========  =========  ===========================================
bits      field      use
========  =========  ===========================================
[7:0]     pedestal   subtracted from the decoded charge
[19:8]    gain       unsigned, 6 fraction bits (64 is a gain of 1)
[21:20]   depth      depth class, high bits of the template address
[31]      enable     0 issues the channel as a no-hit channel
========  =========  ===========================================

The time window (``window_lo``, ``window_hi``, six bits each) is per lane.

Channel algorithm
=================

All arithmetic is on unsigned integers, and ``>>`` truncates.

1. Charge decode. With e = q[7:6] and m = q[5:0], the decoded charge is
   Q = m for e = 0, 2(m + 32) for e = 1, 4(m + 48) for e = 2 and
   8(m + 56) for e = 3. Q runs from 0 to 952 with no gaps in its ranges.
2. Pedestal: P = Q - pedestal if Q > pedestal, else 0.
3. Gain: E = (P x gain) >> 6. E fits 16 bits (at most 60,913).
4. Template read at address {depth, rising}. The word holds three 10-bit
   ratios with 9 fraction bits: r0 in [9:0], r1 in [19:10], r2 in [29:20].
   r0 scales the in-time sample to the pulse's energy, and r1 and r2 give the
   part of the pulse that falls into the next two crossings, both relative to
   the in-time sample.
5. State read. The per-channel state holds s1 (spill due in this crossing)
   and s2 (spill due in the next one), 16 bits each.
6. Spill subtraction: C = E - s1 if E > s1, else 0.
7. Window decision: the hit is in time when the frame is valid, enable is 1,
   the rising code is not 63 (no edge) and window_lo <= rising <= window_hi.
   Up to release 1.2 a rising code of 63 counted as in time whenever
   window_hi was 63 (see Release 1.2.1 change).
8. In time: credit = (C x r0) >> 9, spill1 = (C x r1) >> 9,
   spill2 = (C x r2) >> 9. Not in time: credit, spill1 and spill2 are 0
   (an out-of-time hit is rejected).
9. State write: s1 = min(s2 + spill1, 65535) and s2 = min(spill2, 65535).
10. Flag: set when the hit is in time and the falling code is 63 (the pulse
    runs into the next crossing).

C is at most 60,913, so the credit is at most 121,707 and a tower sum stays
below 2^19. The credit goes out on ``energy_value[17:0]`` with the flag on
``energy_flags``. Note that an in-time hit whose spill subtraction leaves
nothing still sets the flag, which gives a tower word of ``0x800``.

The state entry of a channel is read at edge 5 of its pipeline and written at
edge 8. A channel comes back every 25 cycles, so no read can see an entry
whose write is still pending. An assertion in ``tpg_lane_state`` holds that a
channel is never read again within three cycles of its read.

Tower summation and compression
===============================

Channel 4t + d of a lane is depth d of the lane's tower t (t = 0 to 5). The
top sums the four credits of each tower into S (20 bits) and compresses it:
the code is S for S < 256, and otherwise 128e + (S >> e) with
e = floor(log2 S) - 7. The code is continuous and at most 1791. The tower
word is {feature, code[10:0]}, where the feature bit is the OR of the four
flags. Lane k's tower word goes out on ``tp_data[12k+11:12k]``, and all eight
lanes put out tower t of the same crossing in the same cycle with ``tp_valid``
high. Each crossing gives six tower words per lane.

Bunch-count alignment and release
=================================

``tpg_bx_align`` keeps the crossing phase (0 to 24) and the crossing tag
(8 bits). Call B the core edge at which the ``bc_zero`` input register
captures a 1 and RD the release delay register (12 bits, in core cycles). RD is
read at edge B + 1, so a write to CONTROL acts from the next ``bc_zero``. The
count and its releases then follow these rules:

* The crossing with tag 0 is released to all lanes at edge B + RD + 2, except
  in the one realignment case below, and the tag then counts up by one every
  25 cycles, modulo 256.
* A later ``bc_zero`` realigns the count in the same way, and one that agrees
  with the running count changes nothing. A running release that would come
  fewer than 25 cycles before the realigning release is withheld. Where a
  running release has already gone out fewer than 25 cycles before edge
  B + RD + 2, which is possible only for RD of 22 or less, the realigning
  release is withheld instead, and the realigned count begins with tag 1 at
  edge B + RD + 27. Releases are therefore always at least 25 cycles apart,
  and no lane issues a channel twice within a crossing.
* A ``bc_zero`` that arrives while an earlier one is still counting down
  restarts the countdown, so the latest one wins.
* Before the first ``bc_zero`` after a core reset nothing is released and
  ``tp_valid`` stays low.

``bc_zero`` marks crossing 0, the crossing that the front end tags 0. RD must
be set so that the slowest lane has loaded the frame before its release. Let A
be the first core edge more than 1,250 ps after the ``rx_clk`` edge that
launches word 7 of the latest lane's frame 0. RD is the smallest value
with B + RD + 2 >= A + 15 (capture
and staging, one word of pointer synchronization and the load take at least 11
cycles, so 15 leaves 4 cycles of margin). The release may come up to 75 - 3S
cycles later than that at ``BUFFER_DEPTH`` 30, where S is the lane skew in
words (9 cycles at 22 words), before the earliest lane loses a frame. The
integration notes use this rule. The testbench takes A at the first core edge
after the ``rx_clk`` edge that launches word 9, when word 7 has been staged for
the buffer, and allows a whole link word for the lane's clock phase, so its
release delay is 5 to 9 cycles above the smallest value. The rule spans link
latencies (A - B) up to 4,082 cycles.

Pipeline and latency
====================

The lane receives ``rel_valid`` at edge B + RD + 3 (its input register),
swaps banks at B + RD + 4, and loads channel 0 into the slot-issue register at
B + RD + 5. Edges are counted from that edge (edge 0) to the edge that loads
``tp_data`` for the first depth channel of a tower.

=====  ===========  ==========================================================
edge   where        loads
=====  ===========  ==========================================================
0      lane         slot issue: channel field and calibration word
1      lane         decoded charge, template address at the lane port
2      top, lane    SRAM captures the address, pedestal subtracted
3      lane         ratios at the lane port, gain multiply first half
4      lane         gain multiply second half
5      lane         state read, spill subtracted, window decision
6, 7   lane         ratio multiplies
8      lane         credit at the lane energy port, state written
9      top          strip register in the lane's own branch of the north strip
10-13  top          tower accumulator, depth 3 joins at edge 13
14     top          compression
15     top          ``tp_data``
=====  ===========  ==========================================================

The tower word of tower t of the crossing released at edge B + RD + 2 + 25n
therefore leaves at edge B + RD + 20 + 25n + 4t. The latency is 15 cycles
against a budget of 16. A stage added later must be paid for elsewhere.

Throughput: each lane issues 24 channels in every 25 cycles, so the block
handles 192 channels per crossing.

Template SRAM access
====================

Each lane has its own 256 x 32 template SRAM at the top, behind
``tpg_template_port``. The lane's read has priority: in a cycle with
``tpl_valid`` high the SRAM reads the lane's address. An APB access to the
template waits for a cycle with ``tpl_valid`` low (cycle 24 of each crossing,
or any cycle when the lane does not issue) and is done in that cycle. A
template write is seen by every lane read issued after the SRAM edge that
wrote it. During the APB transfer a crossing may use the old or the new word,
channel by channel.

The SRAM model is typical-only, so every timing figure on its paths is an
estimate.

Configuration access
====================

``tpg_apb_regs`` is an APB slave in the ``apb_clk`` domain. Every register
lives in the core domain, so each transfer crosses by a four-phase handshake:

1. the APB side holds address, data and direction and raises ``req``;
2. the core side sees ``req`` through ``tpg_sync``, does the access (a top
   register, a lane's configuration bus, or the template port), holds the read
   data and raises ``ack``;
3. the APB side sees ``ack`` through ``tpg_sync`` and two more register stages,
   ends the transfer with ``apb_pready`` and drops ``req``;
4. the core side sees ``req`` low and drops ``ack``. The APB side starts no new
   request until it sees ``ack`` low.

A core access takes at most 40 core cycles (25 for a template slot and the
lane's configuration latency). A write of a calibration word takes effect from
the first slot issued after the core edge that writes it; during the transfer
a crossing may use the old or the new word.

Resets
======

Each domain has its own reset input and ``tpg_reset_sync``. A reset is
asserted at once and released on its local clock, and clears only its own
domain. Control registers have a synchronous reset from their domain's reset
synchronizer, because the kit's scan flops have no asynchronous reset. The
reset synchronizers are the only asynchronous flops. They stay off the scan
chains, and ``test_mode`` holds their outputs inactive. Buffer words and frame
banks carry no reset.

Minimum lengths
---------------

Every register is reset synchronously, so a domain's clock must run while its
reset is asserted or within the first cycles after it is released: the reset
synchronizer holds its output asserted until two edges of its clock have
passed after the reset input rises, so a domain whose clock is stopped leaves
reset on its first edges when the clock starts. Until a domain's clock has
run through its reset, that domain's state, and anything derived from it in
another domain (such as the lock bit), is undefined. At power-up every clock
must therefore run for the minimum length below while its reset is asserted.

===============  =======  ====================================================
reset            minimum  what it must cover
===============  =======  ====================================================
``core_rst_n``   40 ns    three ``apb_clk`` cycles for the APB side to see it,
                          three core cycles, and two link cycles for the link
                          side to hold its pointer
``apb_rst_n``    30 ns    three ``apb_clk`` cycles
``rx_rst_n[i]``  16 ns    three link cycles, and three core cycles for the core
                          side to see it
===============  =======  ====================================================

Core reset alone
----------------

The core domain clears its pipelines, frame banks' valid bits, counters,
state file (to 0), calibration words (to 0), window (to 0 and 49), release
delay (to 0) and alignment. The link side of each lane sees the core reset through its own
``tpg_reset_sync`` and holds its write pointer at its first code, so the
buffer starts empty on both sides, also when the link clock stands through the
reset (see Elastic buffer). It resumes writing at the next good header after the
core side is out of reset. Nothing is released until the next ``bc_zero``.

An APB transfer pending when the core reset arrives ends with ``apb_pslverr``,
and a transfer that starts while the core is in reset ends at once with
``apb_pslverr``. The APB side learns of the core reset from a
``tpg_reset_sync`` on ``apb_clk`` fed by ``core_rst_n`` followed by two plain
``apb_clk`` registers. The acknowledge passes through two synchronizer stages
and two more register stages, so the reset flag always reaches the APB state
machine first. ``apb_pready`` with ``apb_pslverr`` low is given only for an
access that the core has done. A transfer whose access the core completed
just before its reset may end either way. The core's request handling resets
to "request seen", so the core acts only on a request that rises after its
reset ends.

APB reset alone
---------------

The APB domain clears its state machine and drops ``req``. ``apb_pready`` and
``apb_pslverr`` are low from the first ``apb_clk`` edge of the reset. An access that the core had already
taken is completed in the core, and its answer is not given on the bus. After
its reset the APB side starts no request until it sees ``ack`` low (its
acknowledge stages reset to "acknowledge seen").

Link reset alone
----------------

``rx_rst_n[i]`` clears lane i's link domain: capture, lock (back to hunt) and
write pointer. The core side of the lane sees it through its own
``tpg_reset_sync``, holds its read pointer at its first code, discards a load
in progress and reports no frames while the link side is in reset, and after
it until it sees the cleared write pointer (see Elastic buffer). A frame whose
load overlapped the link reset is discarded. Frames already whole in the idle
bank are kept. After the link relocks, the lane returns to the same latency,
because releases come from the core's crossing count and frames are matched by
tag.

No port completes a transfer while the logic behind it is in reset: the link
writes nothing, the APB answers with ``apb_pslverr`` during a core reset, and
the lane issues nothing before its first release.

Scan
====

There are sixteen top chains. Chain j runs through lane j/2's chain j mod 2 and then
through top registers near that lane. A lane chain shifts its link-domain
registers first and its core registers after a lockup latch. The APB registers
sit on one top segment behind a lockup latch of their own. No chain ends on a
synchronizer's first stage, and the reset synchronizers are off the chains.

Chains are stitched by location after global placement and ordered again
once the clock trees stand. Within each segment between lockup latches, the
flops of one leaf clock net follow each other, the leaves taken in the order
of their flops' mean place along the stitched path. A segment keeps its
source, its sink and its flops, negative-edge flops still lead, and a
segment that feeds a lockup latch ends on the latch's own leaf. Stitching by
location alone left 957 of a lane's 5,330 links on one leaf, and the skew
between two leaves, taken late at capture and early at launch with 5% OCV,
asked for hold cells on most of the others. In the new order 4,705 of the
lane's links and 956 of the top's 1,052 (717 before) stay on one leaf.

Hold cells of the shift mode go on the scan-in branch only. Where a register's
output feeds both the next flop's SI and functional logic, and that SI misses
the shift hold margin, the SI gets a buffer of its own before the repair, and
the shared net is kept from it. Without this the repair buffered the shared
net and put up to 160 ps of hold cells ahead of the tower sum's adder chain.

In the shift mode every scan flop takes SI. The kit's scan flop computes
QN = !(SE ? SI : D), so with ``scan_en`` held at 1 no value on D reaches a
register. The shift constraints therefore cut the hold checks of the
functional crossings' D inputs (Gray pointers, lock status, buffer words,
APB handshake), whose launching and capturing registers sit on branches of
the scan tree that the clock muxes skew apart. The scan shift simulation of
every chain on the final netlists shows the shift itself intact.

Hold margins
------------

Hold has one bar at every level, in both modes at FF: at least 5 ps at
sign-off, and at least 5 ps in the own flat timing (``scripts/flat_timing``
fails under it). Each margin that the layout flow repairs to is that bar plus
the gaps measured for its path class: how much lower sign-off reads a path
than the flow's own extraction, and how much lower the flat design reads it
than the level alone. ``scripts/hold_correlation`` gives the second gap for
every endpoint, and the first comes from the ECO's last report against
sign-off. The gaps below were measured on the release 1.3 layouts and on the
first layouts of release 1.4 (record 026).

===========================  ============  ============  ==================  ==================
path class                   sign-off      flat below    margin at the ECO   margin before it
                             below flow    level alone   (extracted)         (estimates)
===========================  ============  ============  ==================  ==================
lane registers, D and SI     0.9 ps        0.3 ps        7 ps                9 ps
top registers, D and SI      2.4 ps        0.9 ps        9 ps                12 ps
top into the template SRAMs  3.3 ps        0.7 ps        9 ps, and 4 ps of   16 ps
                                                         clock uncertainty
top outputs, shift mode      1.4 ps        42.3 ps       50 ps               50 ps
===========================  ============  ============  ==================  ==================

A margin at the ECO is the bar plus both gaps, rounded up. The sessions
before routing repair on placement and global-route estimates, and aim a
few ps higher so that the ECO, which repairs on extracted parasitics, has
little left to do. Flat timing reads hold inside a lane within 0.3 ps of the
lane alone and the lane's timing view to within 1 ps, so earlier releases'
allowance of 4 to 6 ps for the flat design is gone.

The template SRAMs have a typical view only. Sign-off reads hold into them 3.3
ps below the flow, because it gives the SRAM's long clock branch less
reconvergence credit and a later arrival, and the ECO's global-route estimates
read these paths about 5 ps better than extraction. With 10 ps before routing
and 9 ps at the ECO, sign-off read +3.1 ps on ``wd_in`` of template 0, so
every layout session holds the SRAM clock pins to 4 ps of hold uncertainty
beyond the SDC's 10 ps (``hold_allowances`` in ``flow/coupar_tpg/setup.tcl``).

The shift outputs are set by the mode's clock structure. Their port budget
counts from the scan clock's mean arrival, which the lanes' registers move
later in the flat design than at the top alone (up to 42.3 ps on the 1.4
trees, 85.3 ps on those of release 1.3), and the APB registers that drive
``apb_prdata`` hang on the early APB branch of the scan clock. Taking the
budget from the arrival at the driving registers, or clocking the read data
registers from the core branch in the shift mode, would save most of the
hold cells on these outputs. That is a change of the scan clock structure
and of the hand-off's shift constraints, and this release does not make it
(design review R43).

The hold repair stops at its margin. The router's hold repair otherwise also
pads paths that meet the margin narrowly, which at the top's global route
turned one path under 9 ps into 997 buffers.

Floorplan
=========

The die is 2:1 with the long side south. Lanes stand as columns along the
south edge, lane 0 at the west, with 4.32 um plain channels between them. A
5.4 um strip along the south edge holds the port buffers and the link clock
muxes. A north strip of 52.9 um holds each lane's SRAM right above it, the strip
and template registers, and the APB and bunch-count logic in the middle under
their pins. An east column of 36.7 um holds the ``tp_data`` port buffers next
to their pins. Inside a lane, data flows north from the link logic at the
south edge, through the buffer, to the channel pipeline at the north edge.

The plan's first sizing assumed about 5,300 scan flops (0.36 um2) and 20,700
other cells (0.08 um2) per lane, 3,550 um2 of cells, which at 58% gave
6,100 um2 drawn as 43 x 145 um and a core of about 412 x 206 um.

The first synthesis at ``BUFFER_DEPTH`` 30 gave 5,339 registers and 19,730
cells per lane, and at 58% a lane of 40.608 x 141.48 um. Release 1.1 gates
the seldom-loaded banks (see Clock gating), which removes the enable
multiplexers in front of 4,352 of the lane's flops: synthesis now gives the
5,340 registers in 11,078 cells. With scan flops the lane holds
2,637 um2 of cells, and release 1.2 counts 2% more for its spare groups
(2,689 um2), so at 58% it is 36.72 x 126.36 um. At both levels the rows
start one row (0.27 um) inside the south and north edges, because cells and
rails drawn on a row edge reach up to 23 nm past it. The lane's 466 rows make
a core of 36.72 x 125.82 um, which its cells and spares fill to 58.2% at the
floorplan (60.5% once placed, with the taps).
The top's height is then the lane, the south strip of 5.4 um and the north
strip, and its width is twice that: 367.52 x 183.76 um. Eight lanes and eight
channels take 8 x 36.72 + 8 x 4.32 = 328.32 um of the width, and the east
column takes the remaining 39.2 um. The plain
channels are 4.32 um rather than 4 um, because the lane pitch must be a
multiple of the top's 0.432 um M5 track pitch for the lane pins to sit on
tracks. The south strip is two rows (5.4 um) so that the lanes' rails line up
with the top's. This outline follows release 1.2, with its spares.

Each lane's tower summation sits next to the lane's energy port, in the north
strip above the lane (lane 7's at the west edge of the east column). The
``tp_data`` registers are left to the placer, which puts those of lanes 5 to 7
in the east column and the others along the way to the pins. The one long hop,
from compression (edge 14) to ``tp_data`` (edge 15), crosses at most 360 um of
M7 in a full cycle (330 um since release 1.1).

=================  ===============================  ==================================
layer use          lane                             top
=================  ===============================  ==================================
signal routing     M1 to M6                         M1 to M7, over the lanes on M7
power              rails, M5 and M6 straps,         M1 and M2 rails with M5 and M6
                   pins on M6                       straps in the top's rows, M5 over
                                                    each SRAM, M7 down to lane M6,
                                                    M8 and M9 mesh
=================  ===============================  ==================================

Power comes from the chip's bumps on M9, each rail on a 50 um grid with the two
rails offset by 25 um. Static drop is shared as 1.0% of the supply inside a
lane and 2.0% at the top, assuming 2 mW for each template SRAM.

Clock trees
===========

=======  ===================================================  ===========  =====
tree     path                                                 insertion    skew
=======  ===================================================  ===========  =====
core     north pin, mux, trunk in the north strip, lane pin   600 ps max   100 ps
         at each lane's north edge, lane tree                 (aim 450)    flat
rx i     south pin, mux in the south strip, lane pin, lane    350 ps       80 ps
         link tree
=======  ===================================================  ===========  =====

We aim the core tree at about 450 ps (200 ps top, 250 ps lane) and 25 ps of
skew at each level, because 5% OCV on the unshared branches takes 40 to 50 ps
of the 100 ps at SS. Each lane's strip registers and template port hang on
that lane's own branch of the trunk. Each template SRAM is clocked by a buffer
of its own, hung on the core tree net above the leaf buffer of its template
port's nearest register, so that the SRAM is clocked together with the
registers of its port. SLVT cells stay at or under 25% of cells at each level.

Each clock gate stands at the root of its bank's subtree. Synthesis gives
every gate an ICGx1, and the tree builder then hangs a BUFx16f root behind
each one, two cell delays before the bank. Since release 1.2 layout chooses
each gate's drive from its load (``size_clock_gates`` in
``clock_sizing.tcl``). A lane gate drives its bank's leaf buffers or
registers itself where the strongest gate, ICGx8DC, meets the slew targets
there (55 ps at register pins, 40 ps at leaf buffers, at SS), with the
smallest master that does, and the builder's root goes. A bank that no gate
can drive keeps its root, and its gate is sized for the root. The lane's
tree is then built again above the gates, so that the free registers are
balanced against the shorter gated branches. In release 1.2, 54 of the
lane's 99 gates drive their banks (28 ICGx8DC, 18 ICGx6p67DC, 3 ICGx5p33DC,
3 ICGx3, 2 ICGx4) and 45 keep a root (37 ICGx2, 8 ICGx1). The top's eleven
gates keep their roots (9 ICGx2, 2 ICGx3): its eight template capture banks
are alike, but only some of them could drop their roots, which put 90 ps of
flat skew between them. Timed flat at SS with 5% OCV, the core tree has
428.5 ps of insertion and 61.2 ps of skew between registers through the
hierarchy (487.1 and 73.5 ps in release 1.1). The link trees have 314.5 to
315.6 ps of insertion (322.7 ps before) and at most 62.8 ps of skew. Skew
counts between registers: a gate's enable check is timed as a path, and
``scripts/clock_tree_report`` leaves it out.

Each tree's buffers are sized after the tree is built (``clock_sizing.tcl``):
the smallest size that keeps 55 ps at the clock pins at SS (sign-off holds
them to 60 ps at TT), with 40 ps at tree buffer inputs in a lane and 25 ps at
the top, within the tree's own spread of arrivals. Buffers behind a gate keep
the sizes that the tree builder gave them, since they switch only on enabled
edges, and a tree that sizing would spread beyond its limit keeps the
builder's sizes as a whole. The scan clock's net from its pin to the ten
clock muxes has its own repeaters, since the functional mode holds it at 0
and neither the tree builder nor the repair sees it.

Spare cells and metal changes
=============================

Both levels carry spare cells, so that a logic fix found after tape-out can
be made with the metal and via masks alone. A spare is an unused cell with
every input tied low and its output open. A metal change connects spares and
existing nets by wires on M1 to M4 and vias V1 to V3, and leaves every cell,
the upper layers, the pins and the clock trees as they are.

Spare groups
------------

Spares stand in groups. Each group lies in one row, with its own TIELO cell,
whose output ties every input of the group, the clock, scan-in and scan-enable
pins of its flop included. A full group holds the mix below (RVT, 6.43 um
wide, 1.74 um2). The kit has no 2:1 mux, so an AO22 with an inverter of the
group serves as one.

============  =============  =====  ======================================
kind          cell           count  use in a patch
============  =============  =====  ======================================
inverter      ``INVx2``      2      polarity, mux select
buffer        ``BUFx2``      1      a long new wire, a split load
NAND2         ``NAND2x1``    2      gating, decode
NOR2          ``NOR2x1``     2      gating, decode
AND2, OR2     ``AND2x2``,    1, 1   enables and their inverse
              ``OR2x2``
AOI21, OAI21  ``AOI21x1``,   1, 1   two-level terms in one cell
              ``OAI21x1``
AO22          ``AO22x1``     1      2:1 mux with an inverter
XOR2          ``XOR2x2``     1      parity, compare, a bit flip
scan flop     ``SDFHx1``     1      a pipeline stage or a sticky bit
tie cells     ``TIEHIx1``,   1, 1   a constant for a patch
              ``TIELOx1``
============  =============  =====  ======================================

The drives are x1 and x2, the sizes that synthesis uses most on paths of
this block, so a patch of two or three gate levels fits where a path has
about 80 ps of slack at SS. A spare flop has no reset, because the design's
resets are synchronous: a patch that needs one ANDs the reset into its D
input. It is on no scan chain, so a register built from it is not tested by
scan. Its clock pin moves from the tie net to a free (ungated) leaf net of
its domain that is wired on M1 to M4. Most of the lane's registers sit behind
gates, so that leaf may be a few groups away, and the added sink is listed
as an exception to the clock tree that the change's ``[frozen]`` table
holds.

Count and placement
-------------------

Full groups take 2% of each level's logic area at placement. After global
placement an area-weighted k-means over the placed logic cells sets the group
centres, so the groups follow the logic's density and the data flow that
placed it. Every logic cell (taps and fillers aside) must then lie within
15 um of a group centre, which keeps a patch's new wires short. Where a cell
is farther than 12 um from every centre, a reach group is added at the mean
of the uncovered cells near it. A reach group holds an inverter, a NAND2 and
a NOR2 with its tie cell (1.03 um wide, 0.28 um2), enough for a small fix by
itself. Each group is fixed on free sites of one unflipped row before
legalization, which places the logic around it. Repair after the clock tree
adds buffers where no logic stood at placement, so the route and ECO stages
add reach groups for whatever their repair put more than 12 um from every
group. ``scripts/spare_cells`` measures the largest distance on the final
layout, and checks each group's row, mix and ties and each spare's open
output, with small cases in ``tests/spare_cells/run`` that it must fail.

At the top, a full group also stands in each lane pair's stretch of the south
strip and in the east column, so that the thin logic there has every kind of
spare nearby, not only the three gates of a reach group.

==============  ===========  ===========  ========  ============  =============
level           full groups  reach        area      share of      largest
                             groups       (um2)     logic area    distance (um)
==============  ===========  ===========  ========  ============  =============
``tpg_lane``    31           0            53.8      1.8%          11.88
``coupar_tpg``  12           125          55.4      4.6%          11.88
==============  ===========  ===========  ========  ============  =============

The shares are of the final layout's logic area (2,953 um2 in the lane and
1,209 um2 at the top), where the 2% was set on the 2,708 um2 and 798 um2 at
placement. In the lane the full groups alone meet the reach rule, with a group
among every unit, ``u_timing`` and ``u_linear`` included. The top's logic is
thin: it is spread over the north strip, the south strip under the link pins,
the east column and the channels between lanes. Its nine density groups stand
in the dense logic of the north strip (the APB registers, the bunch-count
alignment, the template ports and the tower summation), and the reach rule
adds the small groups along the strips and channels. At the top the spares
therefore take 4.6% of the logic area, above the 2% plan, because no smaller
set of groups brings every cell within 15 um.

Repair must neither remove nor resize a spare gate, nor buffer a tie net, so
the gates and tie nets are marked ``dont_touch``. The spare flops are left
free, because the tree builder stops on a flop that it may not touch. Their
clock pins are on a tie net, so no tree reaches them, and the flow's
constraint check lists them as the only unclocked registers.

Metal revision field
--------------------

REVISION (0x000C) gives the metal revision in bits [3:0]. Each bit comes from
a ``tpg_metal_revision`` pair of a TIELO and a TIEHI cell that abut in one
row and are fixed before legalization. The bit's net is wired to one of the
two, and the other's output is open. Changing a bit moves that net from one
tie cell's pin to its neighbour's, which reroutes the bit's net on M1 to M4
(at the top it runs up to M3). Release 1.2 reads 0 and release 1.2.1 reads
1.

Making a metal change
---------------------

A metal change is a release of its own, made from the frozen release by
script:

1. The RTL, testbench and model changes stand as patches in ``eco/RELEASE``.
   ``make`` applies them to a copy in ``build/eco/src`` and synthesizes the
   copy, which the equivalence check compares with the patched layout.
2. The base release's database is rebuilt from its committed files, so the
   ECO starts from exactly the layout that was signed off.
3. The ECO file of each level (``flow/BLOCK/metal_eco.tcl``) finds the nets
   and spares by name, takes the nearest free spares of the kinds it needs,
   and moves pins between nets. The stage (``flow/lib/metal_eco.tcl``) checks
   that no cell was added, removed, resized or moved.
4. The nets whose pins changed lose their wires, every other net is held as
   fixed special wiring, and the router routes the changed nets on M1 to M4.
   Their new wiring is spliced into the edited layout
   (``flow/lib/splice_nets.py``), which a second session reads, checks and
   writes out. A changed net that the base wires above M4 stops the stage,
   because rerouting it would change an upper mask, so a patch taps nets that
   run low.
5. Each level's sign-off configuration for the change holds a ``[frozen]``
   table against the base layout: base layers, placement, pins, pin order,
   outline and clock tree, and every shape on M5 to M9 and V4 to V9.
   ``scripts/mask_diff`` compares the two GDS files layer by layer and lists
   the masks that changed, and the lane's abstract must stay byte for byte.

A change inside the lane changes all eight lane instances alike, because the
lane is one hardened block. Its timing views are written again, while its
abstract, and so the top's placement of it, stays. Timing is closed without
resizing: where a patch leaves a path short, the fix is another patch point,
not a larger cell.

Release 1.2.1 change
--------------------

A rising TDC code of 63 means that the channel saw no edge (see Frame
format), but up to release 1.2 the window decision counted such a hit in time
whenever ``window_hi`` was 63. From release 1.2.1 a hit whose rising code is 63
is never in time, whatever the window. Its credit, spill1 and spill2 are 0,
and its flag is 0, because the flag needs an in-time hit. The flag rule is
otherwise unchanged.

In the lane, ``u_linear.enable[4]`` feeds the window decision alone, and
the first gate that its inverted output reaches is an OR of the decision's
inverted terms (an OR5 in release 1.2). The patch ORs a code-63 detect into
another input of that gate, one whose net feeds the gate alone and runs on
M1 to M4, since the register's own output also carries the scan chain on M5.
The detect takes each rising bit from an inverter that already follows its
register, or from the register through a spare inverter where that
inverter's output runs high. It uses eight spares from the two groups
nearest the gate: two inverters, three NAND2, two OR2 and a NOR2. At the
top, bit 0 of the revision field moves to its TIEHI cell.

Lane port budgets
=================

The lane's port budgets come from the top's. Every lane port is registered
inside the lane, so each budget is the share of the 998 ps core period that
the top keeps for its own register, wire and SRAM.

=======================  ===========  ==========================================
lane port                budget       derivation
=======================  ===========  ==========================================
``rel_*``, ``cfg_*`` in  400 ps in    top register clock-to-output and up to
                                      400 um of buffered wire
``tpl_frac`` in          550 ps in    SRAM clock-to-output (218 ps typical,
                                      10% derate) and the wire into the lane
``tpl_valid``,           500 ps out   arbitration mux, wire and the SRAM's
``tpl_addr`` out                      50 ps setup
``energy_*``, ``cfg_*``  400 ps out   wire to the strip register and its setup
out, ``status_*``
``rx_data``              1,350 ps in  1,250 ps at the top pin and 100 ps of
                         after the    wire, less nothing for the clock, since
                         lane pin     the top's link mux and buffers only
                                      make it later
=======================  ===========  ==========================================

Fast speed grade
================

Release 1.3 closes the 1.2.1 function with the core clock 10% faster, at
907 ps (1.1022 GHz), on one layout per level. The same layout is signed off at
the functional 998 ps and at 907 ps, so that a chip whose cells have slowed
(dose, aging) still runs at 1.002 GHz. The functional configuration's clocks
and every port budget stay as they are, and a port budget at 907 ps leaves the
register on the block's side 91 ps less than at 998 ps. The SDCs take the core period from
``CORE_PERIOD`` (998 ps by default), and every bound that derives from it
follows: the reset bounds of one core period, the APB handshake levels, the
lane's lock status and the two core periods of the APB held fields, the APB
read data and the lane's buffer words. Synthesis and layout build to 907 ps.
The sign-off configurations ``tpg_lane_fastgrade`` and
``coupar_tpg_fastgrade`` pass ``CORE_PERIOD = 907`` to the same SDCs and judge
the same netlist and layout as ``tpg_lane`` and ``coupar_tpg``.

A crossing is 25 core cycles and 8 link words, so a core at 907 ps with the
links at 3,118 ps would release each crossing ahead of its frames. The grade's
constraints therefore run the links faster by the same share, at 2,834 ps
(``LINK_PERIOD``), as the testbench does when it runs the core at 907 ps, and
the link-period bounds follow. The grade's power is judged on the workload at
907 ps. The functional configuration keeps the links at 3,118 ps, and layout
builds them there.

Path classes at 907 ps
----------------------

We timed the 1.2.1 layouts at 907 ps before planning the grade: sign-off's
timing group at each level, and flat timing of the top with its eight lanes
(both netlists, SS, 5% OCV). The table gives the worst slack of each class,
flat unless noted, and the change planned for it. Every budget is the slack
that the class must keep at 907 ps at sign-off and flat.

==========================  ===========  ======================================  =============================  ========
class                       1.2.1        cause                                   change                         budget
                            at 907 ps
==========================  ===========  ======================================  =============================  ========
lane reader, bank logic     -31.2 ps     a six-stage full-adder carry behind     synthesis and repair at        +10 ps
(``active_bank`` to         (lane        ``active_bank``, whose output drives    907 ps, LVT and SLVT where
``idle_valid``,             -24.0 ps)    13 loads with a 102 ps edge; RVT        the repair asks
``event_stale_frame``)
lane timing unit, multiply  -20.7 ps     partial products and sum in one         as above                       +10 ps
(``product_*`` to           (lane        cycle, RVT
``result``)                 -15.7 ps)
lane linear, gain product   +20.1 ps     none                                    repair at 907 ps               +10 ps
template request,           +218.8 ps    none at 907 ps                          none                           +50 ps
lane to SRAM
template data,              +393.6 ps    none                                    none                           +50 ps
SRAM to lane
tower sum                   +22.2 ps     20-bit sum, logic depth                 repair at 907 ps               +10 ps
                            (top +26.8)
compression to              +156.2 ps    none                                    none                           +50 ps
``tower_word``
``tp_*`` outputs, 450 ps    +51.6 ps     register, wire and output buffer        none                           +20 ps
budget
``bc_zero``, 550 ps budget  +4.0 ps      about 190 ps of hold cells at SS for a  shift-mode hold check cut      +50 ps
                            (top         shift-mode hold check on a D input      on that D input, proved by
                            +14.0)       that ``scan_en`` deselects              ``scripts/shift_false_paths``
core reset synchronizer     +46.5 ps     none                                    none                           +10 ps
to the lanes                (top +36.2)
CDC bounds (one or two      +642.4 ps    none                                    none                           +100 ps
core periods)
==========================  ===========  ======================================  =============================  ========

Only the lane's own paths fail at 907 ps: 80 endpoints flat, ten in each lane,
with 1.2 ns of negative slack in all. The top sees them as the lane's minimum
period in its timing view (-31.2 ps). No class calls for an RTL change, so the
function and the latency of 1.2.1 stay cycle for cycle. Latency in time falls
with the period.

Layout at the grade
-------------------

Synthesis at 907 ps gives the lane 2,253.9 um2 of cells against 2,249.0 um2 at
998 ps, and the layout then meets 907 ps in the flow from the clock tree on.
That area would round the lane's height up to 126.9 um, where an M6 strap pair of
the lane's grid falls on its north edge and the top's router breaks spacing
rules over it. The lane keeps release 1.2's outline (36.720 x 126.360 um), at
58.1% utilization at the start of placement with spares counted, and the
top's outline stays with it. Repair aims 25 ps above zero at 907 ps in the
lane and 40 ps at the top, which is 131 ps at 998 ps.

The grade keeps the targets of release 1.2: spare groups within 15 um of
every logic cell, the revision tie pairs, clock gates sized from their
loads, the tree limits, Gray bus bounds, IR limits, the lane's traffic-window
power goal of 6.01 mW at the functional clock, and setup at 998 ps not below
release 1.2.1's (lane +67.0 ps, top +105.0 ps, flat +59.8 ps). Release 1.3
also kept hold at FF at release 1.1's figures (lane +7.9 ps, top functional
+18.7 ps, shift +26.8 ps). Since release 1.4 hold has the one bar of 5 ps
(Hold margins), and setup at SS at 998 and 907 ps may fall at most 5 ps
below release 1.3's (lane +136.7 and +45.7 ps, top +142.2 and +51.2 ps, flat
+132.3 and +41.3 ps).
