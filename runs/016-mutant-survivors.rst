Tests for the surviving mutants
===============================

The mutant draws of the 1.0 release runs passed their bars but left nine
mutants alive, six at the lane and three at the top. Each got a test of the
behaviour that the specification gives, or a proof that it changes no port.
``scripts/mutant_survivors`` (in ``make ci``) builds a one-line copy of the
RTL for each, limited to the drawn instance by its hierarchical name, runs the
answering bench test on the RTL and on the copy, and runs the proofs with sby
(abc pdr). An excerpt of its output at commit ``4286617``::

   RTL  +test=saturation   bench pass  7.0 s
   RTL  +test=config       bench pass  ...
   1  tpg_lane_config.sv:102 u_lane0  +test=saturation   PASS      bench fail  lane 0 CRC_ERRORS saturated reads 0x0000fffb, expected 0x0000ffff
   2  tpg_reset_sync.sv:12 u_lane0    +test=config       PASS      bench fail  lane 0 STATUS 0x00000000, link reset seen to end one core edge after it rose
   3  tpg_lane_config.sv:114 u_lane0  +test=link_errors  PASS      bench fail  lane 0 STATUS after writes elsewhere reads 0x00000001, expected 0x00000003
   4  tpg_lane_config.sv:114 u_lane0  +test=link_errors  PASS      bench fail  (the same check)
   5  tpg_lane_align.sv:94 u_lane0    align_parity       explained proof pass
   6  tpg_lane_align.sv:96 u_lane0    align_code         explained proof pass
   7  tpg_tower_sum.sv:51 u_tower1    tower              explained proof pass
   8  tpg_lane_align.sv:133 u_lane6   +test=link_errors  PASS      bench fail  lane 6 crossing 162: tower 0 expected 0x0d1 observed 0x000
   9  tpg_lane_reader.sv:127 u_lane5  +test=recover      PASS      bench fail  lane 5 STALE_FRAMES reads 2, expected 1
   mutant_survivors: PASS

What the tests check that the bench did not check before:

* only a STATUS write with bit 1 set clears a lane's error bit, writes
  elsewhere leave it, and later errors set it again (``test=link_errors``);
* a good header clears the bad-header count, so two bad headers on each side
  of a good one keep the lock (``test=link_errors``);
* no word of a frame with a bad header, of the hunt or of the verify frames
  reaches the buffer while the reader holds a frame (lane 6 in
  ``test=link_errors``);
* STATUS bit 2 is set as ``rx_rst_n`` falls and clears at the second core edge
  after it rises, on every lane (``test=config``);
* with a frame that completes one cycle before its release, the reader keeps
  the older idle frame and counts the newer one stale (``test=recover``);
* an error counter saturates at 0xFFFF and clears (``test=saturation``).

Mutants 5 and 6 change the bad-header count only where it is never read: the
count is compared only at a header in the lock state, and there both copies
hold the RTL's value, so lock is lost at the third bad header and kept
otherwise. Mutant 7 makes ``u_tower1`` complete extra strips, which reload the
same code, because the lane's energy port holds its channel while not valid;
``u_tower1``'s ``tower_valid`` reaches no port. That proof needs the core
reset's two-edge minimum, which the reset synchronizer gives. The same mutant
in ``u_tower0`` would be caught, since that tower drives ``tp_valid``.

What stays open: mutant 1 is killed only by ``test=saturation``, which drives
65,539 CRC errors and would take about 40 s in sign-off's simulator. The
sign-off bench list holds twelve runs, all in use, so the draw still reports
it as a survivor. The kills of mutants 2 and 9 are one cycle wide by design.
The twelve sign-off runs took 23.9 s in all in sign-off's simulator, against
23.0 s before.
