========================
Coupar-TPG design review
========================

The plan was reviewed against the requirements before design work began. The
reviewers had no part in the plan and worked concrete cases through it: area
and pins against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the design's own hazards. Only faults that
could be shown with a failing case were kept. R1 to R11 come from the first
review and R12 to R15 from a second review of the revised plan. R16 to R18
were found later by the testbench and by netlist simulation, and the
specification carries their fixes too. R19 to R23 and R25 were raised against
the clock gating plan of release 1.1 before its RTL was written, and R24, R26
and R27 were found in the first synthesis and layout of the gated design.
R28 to R35 come from the review of the spare cell and metal change plan of
releases 1.2 and 1.2.1, held on the plan and its first layouts. R36 to R40
come from the review of the fast speed grade of release 1.3, held on its plan,
on the 1.2.1 layouts timed at 907 ps and on the first two layouts built at
907 ps; a figure is from the layout of commit ``061af07`` unless the row says
otherwise, and each row says whether its case was shown by a timing run or
reasoned. R41 to R44 come from the review of release 1.4's scan order and
hold margins, held on the change and the first layouts built with it. R45 to
R47 were found in simulation of the release 1.4 RTL at the ports of the block
and of a lane, at depths 16 and 30.
Every fix is
now part of the Coupar-TPG specification, and each row names the bench run
(``test=NAME``) or flow check that covers it. Rows marked open stand as
listed in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A lane that relocks one crossing ahead reads the oldest frame at each
       release, so it stays a crossing early and its latency drops by 25
       cycles.
     - high
     - Each release compares the idle frame's tag with ``rel_tag`` modulo 256.
       An older frame is dropped, an equal one is issued and a newer one is
       kept while the lane issues zero energy.
     - ``test=relock`` (20 relocks, a leading lane among them, all lanes on
       the same crossing)
   * - R2
     - The first latency table counted 17 register edges from slot issue to
       ``tp_data``, over the budget of 16.
     - high
     - Edges are counted from the slot-issue register, and the pipeline uses
       15 of them.
     - ``FIGURE latency_cycles`` in ``test=workload``, held to 16 by the
       sign-off limits
   * - R3
     - If a frame is read only at its release, a lane at the full skew of
       ``BUFFER_DEPTH`` minus 8 words overflows every crossing (1 to 3 words
       lost at depth 24).
     - high
     - The reader prefetches the next whole frame into the idle bank, which
       adds eight words of storage.
     - ``test=skew8`` and ``test=skewmax``, with an assertion that no word is
       dropped
   * - R4
     - Plain binary-to-Gray over 48 states wraps from 111000 to 000000, so a
       synchronized pointer can be off by up to 16 words. No depth from 17 to
       30 works with the plain code.
     - high
     - Pointers run through the middle 2 x ``BUFFER_DEPTH`` codes of the
       6-bit reflected Gray code, so every step changes one bit.
     - Gray pointer assertion in ``tpg_lane_buffer``, run at depths 16, 24, 25
       and 30 by ``scripts/buffer_depths``, and the Gray-bus timing report
   * - R5
     - A core reset during an APB transfer could end it with ``apb_pready``
       and zero data, and a request pending across a short core reset could
       still execute after the master saw ``apb_pslverr``.
     - high
     - A pending transfer ends with ``apb_pslverr``, the core's request edge
       resets to "request seen", the APB side waits for the acknowledge low
       after its own reset, and the minimum core reset covers the handshake.
     - ``test=apb_reset`` (a reset in each cycle of the handshake) and
       ``test=resets``
   * - R6
     - After a core reset alone the link side resumed mid-frame, so every
       group of eight words read later straddled two frames and the lane never
       recovered. A link reset during a load could clear words that were then
       issued.
     - high
     - Buffer words carry a first-word bit, the link side holds its pointer
       at zero and restarts at a good header, storage has no reset, and the
       reader drops a load that overlapped a link reset.
     - ``test=resets`` (each reset alone and together, in mid-traffic, at
       minimum length) and ``test=core_reset`` (``tp_valid`` and ``tp_data``
       at 0 in every cycle of a core reset and the first cycle after it,
       run by ``scripts/reset_outputs``)
   * - R7
     - In shift mode the APB registers had no scan clock, so they stalled or
       left their chain.
     - medium
     - A ``tpg_clock_mux`` is placed at the ``apb_clk`` root and a lockup
       latch ahead of the APB segment.
     - Scan shift simulation through every chain, and sign-off timing in mode
       ``shift``
   * - R8
     - With 5% OCV on about 490 ps of unshared core tree, derated skew alone
       takes about 49 ps of the 100 ps limit.
     - medium
     - The core tree aims at 450 ps (200 ps top, 250 ps lane) with 25 ps of
       skew per level, and each lane's port registers, template port and SRAM
       hang on that lane's own trunk branch. Each SRAM's clock buffer hangs
       beside the leaf buffer of its port's nearest register.
     - The insertion and skew script on the flat netlists at SS with derates
       (run records 011 and 013), and sign-off timing
   * - R9
     - The top grid had no rails or straps in the top's own rows and nothing
       over the SRAM pins on M4, so placement found unconnected supplies.
     - medium
     - M1 and M2 rails with M5 and M6 straps are added in the top rows, and
       M5 straps over each SRAM are tied up to M6 and M7.
     - The flow check in CI for unconnected supplies, and the sign-off grid
       and IR checks
   * - R10
     - Timing ``rx_data`` against the pin with a PHY that may change data at
       its clock edge turns 350 ps of link tree insertion into a hold deficit
       on 512 inputs, or about 2,600 delay cells.
     - medium
     - ``rx_data`` is captured on the falling edge of ``rx_clk`` and retimed
       on the rising edge.
     - Sign-off timing (hold at FF on the ``rx_data*`` ports) and the
       insertion and skew script for the link trees
   * - R11
     - At 1 ps resolution the testbench rounds the 3118.75 ps link period, so
       the buffer drifts a word every 520 crossings or the late lanes miss
       their release.
     - medium
     - The testbench runs at 1 fs, or repeats ten 1559 ps and six 1560 ps
       half periods every eight words.
     - ``test=workload``, run long enough to show no drift
   * - R12
     - A lane that falls one frame behind, for example when a frame finishes
       loading a cycle too late, keeps a stale frame in the idle bank and
       never recovers.
     - high
     - Between releases the reader discards at once a frame whose tag is not
       newer than the last released tag, and loads the next one.
     - ``test=recover``
   * - R13
     - The core reset flag changed asynchronously inside running APB logic
       and could upset its state machine.
     - high
     - The flag passes through the reset synchronizer and two plain
       ``apb_clk`` registers, and the acknowledge gets two more stages after
       its synchronizer, so the flag always arrives first.
     - ``test=apb_reset``
   * - R14
     - The eight-words-free rule drops good frames within the specified skew
       at depths that are not a multiple of eight (depth 30 with 22 words of
       skew).
     - high
     - Each word is written if the buffer has room for it, and the reader
       discards a truncated frame at the next first-word bit.
     - ``test=skewmax``, ``test=link_errors`` and ``test=overflow`` (the
       buffer filled past its depth and exactly to its last word, every
       crossing and counter checked)
   * - R15
     - Nothing set the release time relative to ``bc_zero`` and frame
       arrival, so the slowest lane could miss every release.
     - high
     - A 12-bit release delay register sets the release edge, with a written
       rule for choosing its value from the latest frame's arrival.
     - ``test=recover`` and ``test=workload``
   * - R16
     - After a core reset alone, a lane held the first frame it loaded until
       the next ``bc_zero``, up to 256 crossings later, where its tag looked
       newer than the released one modulo 256. The lane gave zero energy for
       76 crossings and then issued frames 256 crossings old.
     - high
     - Before the first release the reader drops its held frame whenever the
       buffer is nearly full, so the first release meets one of the newest
       frames.
     - ``test=resets``
   * - R17
     - A ``bc_zero`` that disagrees with the running count released tag 0
       2 to 24 cycles after a running release, so a lane issued channels 0
       to 2 twice within a crossing and could read its state file stale.
     - medium
     - A running release that would come fewer than 25 cycles before the
       realigning one is withheld.
     - ``test=recover`` and the state file's read-distance assertion
   * - R18
     - Registers are reset synchronously, so a domain whose clock does not
       run during its reset keeps a random state, and the core side reported
       lock for links that had never been clocked.
     - medium
     - The specification requires every clock to run through its reset at
       power-up, and states that a domain is undefined until then.
     - sign-off's netlist simulation from random starts (gatesim)
   * - R19
     - A register behind a clock gate whose enable is low misses the scan
       clock's edges, so the chain through it loses its bits in the shift
       mode.
     - high
     - Every gate is the kit's integrated clock gate behind
       ``tpg_clock_gate``, with ``test_mode`` on its test enable. The tester
       holds ``test_mode`` at 1 through shift and capture, so every gate
       passes every scan clock edge.
     - ``scripts/scan_shift`` (every chain flushed on the final netlists) and
       sign-off's shift-mode timing
   * - R20
     - The timer passes no clock edge through an integrated gate whose test
       enable is held at 1. With the shift SDC's ``test_mode`` of 1, every
       register behind a gate was untimed in the layout flow's shift sessions
       (no path to ``u_buffer.storage`` on the synthesized lane), so their
       shift hold would not be repaired.
     - high
     - The flow's shift sessions and the project's own shift-mode reports
       free ``test_mode`` again after the SDC. Only ``scan_clk`` is defined in
       that mode, so the clock muxes that ``test_mode`` also selects see no
       other clock. Sign-off times these registers itself.
     - shift hold in the flow's reports and in sign-off's slack check
   * - R21
     - The state file, the calibration words, the window and the error
       counters reset synchronously. Gated on their write enables alone, a
       core reset would not reach them, and a lane would leave reset with the
       spill state of the previous run.
     - high
     - Each of these gates also opens while ``core_rst_n`` is low.
     - ``test=resets``, ``scripts/reset_xcheck`` (four-state) and sign-off's
       netlist simulation from random starts
   * - R22
     - The enable of each reader word gate comes from the store decision,
       which the buffer's first-word bit reaches from the link clock. Without
       an exception, synthesis timed that bit into the gate at the closest
       pair of core and link edges (-282 ps).
     - medium
     - The buffer-word exception of two core periods also covers the reader
       gates' enable pins, for the same reason as the reader's D inputs: a
       word is read only two core edges after its pointer has crossed.
     - sign-off's crossings and exceptions checks, ``test=skewmax`` and
       ``test=relock``
   * - R23
     - A gate at the root of its bank sees the clock one subtree earlier than
       the bank's registers, so its enable has that much less setup time than
       a D input, and an enable that changed while the clock is high would
       cut the gated pulse.
     - medium
     - Enables come from registers through at most a 5-bit compare and an
       AND, and the integrated cell's latch holds the enable while the clock
       is high. Clock-gating setup and hold are timed at SS and FF in both
       modes.
     - sign-off's slack check (clock-gating checks)
   * - R24
     - The placer left each gate beside its enable logic, up to 25 um from
       its bank, so the gated net, which toggles on every enabled edge, ran
       that far and the tree builder balanced the banks coarsely (22.6 ps of
       core skew in the lane at the tree stage).
     - low
     - Each gate is moved to the centre of its bank before the tree is built
       (12.2 ps).
     - ``scripts/clock_tree_report``
   * - R25
     - An error counter saturates at 0xFFFF. A counter gate that opened on
       every event would let a saturated counter wrap to 0 on its next error.
     - medium
     - The counter gate's enable keeps the saturation compare.
     - ``test=saturation`` (outside the sign-off list, see the mutant table
       below)
   * - R26
     - The top's tree step hangs each template SRAM on the leaf of the
       nearest register of its port. With the capture register gated, that
       register could sit behind the gate, and the SRAM of ``u_template3``
       was clocked only when a register read was captured.
     - high
     - The hook-up takes only registers that no gate serves.
     - sign-off's netlist simulation (template reads in every run) and the
       tree log
   * - R27
     - The synthesis reader turned each array written by several gated
       processes into a memory with a write port per clock, which sign-off's
       register check could not map to registers.
     - medium
     - The gated banks are packed vectors, so every word is a register of its
       own.
     - sign-off's rtl check

   * - R28
     - The reach of 15 um was measured at placement (13.1 um at the top),
       but repair later put 66 hold and slew buffers of the top more than
       15 um from every group (25.2 um at worst), and legalization spread
       groups over up to five rows, so a group's centre could hold no spare.
     - high
     - Groups are fixed on free sites of one row before legalization. The
       route and ECO stages add reach groups for what their repair placed
       beyond 12 um. The rule is measured on the final layout.
     - ``make spare-cells`` (``scripts/spare_cells`` on both final DEFs:
       largest distance, one row per group, ties), with its own failing cases
       in ``tests/spare_cells/run``
   * - R29
     - The planned 1.2.1 patch tapped the inverted output of
       ``u_linear.enable[4]`` and ``rising[4][0]``, whose nets carry the scan
       chain on M5 and M6. Rerouting them on M1 to M4 would have changed the
       M5, M6, V4 and V5 masks.
     - high
     - The patch ORs the code-63 detect into another input of the decision
       gate, a short net of its own, and takes the rising bits where they are
       wired on M1 to M4 (through a spare inverter where needed). The stage
       stops on any changed net that is wired above M4.
     - the ``[frozen]`` layers of the 1.2.1 sign-off configurations and
       ``scripts/mask_diff`` in ``make eco``
   * - R30
     - The top ECO stopped on its own guard: the unused high tie cell of
       revision bit 0 sits on a net with no other pin, which the guard read as
       already wired.
     - high
     - That net is removed before the bit is moved.
     - ``make eco`` (the top's ECO log)
   * - R31
     - REVISION was missing from the interface, and the testbench's random
       unmapped top address could draw 0x000C, which reads 1 in release
       1.2.1.
     - medium
     - REVISION is in the interface, the unmapped addresses start at 0x0010,
       and ``test=config`` reads REVISION.
     - ``test=config`` on both releases
   * - R32
     - No run set ``window_hi`` to 63 with hits of rising code 63, so the
       1.2.1 rule and its mutants would pass unseen (window 40 to 63, E =
       1000, s1 = 100: 1.2 gives credit 450 and flag 1, 1.2.1 credit 0 and
       flag 0).
     - medium
     - The 1.2.1 bench patch adds ``test=no_edge`` and the model's cases.
     - ``test=no_edge``, ``tests/no_edge_mutants/run``, ``tests/test_model.py``
   * - R33
     - A spare flop taken by a patch must be clocked from a leaf of its
       domain, but 4,353 of the lane's 5,342 registers sit behind gates, so
       the nearest leaf is often gated, and 14 of the 47 free core leaf nets
       run on M5 or M6.
     - medium
     - The plan names the rule: a free (ungated) leaf net wired on M1 to M4,
       with the added sink listed under the configuration's ``[frozen]``
       except for the clock tree.
     - no patch of release 1.2.1 takes a flop; the rule stands for the next
   * - R34
     - At the top most groups hold three gates, and a fix at the west end of
       the south strip had its nearest spare flop, XOR or mux 144 um away.
     - medium
     - A full group stands in each lane pair's stretch of the south strip
       and in the east column, besides those that the logic's density places.
     - ``make spare-cells`` (the group list)
   * - R35
     - The planned size table left the spares out, the top's logic area was
       quoted at placement, and moving revision bit 0 was said to touch M1
       and M2 only, while its net runs on M3.
     - low
     - The figures come from the final layouts, and the masks from
       ``scripts/mask_diff``.
     - ``make eco`` in release 1.2.1 (``build/eco/*/masks.txt``, record 022)
   * - R36
     - The shift constraints cut both checks from ``bc_zero`` to the D input
       of ``u_bx_align.bc_zero_q``, and ``scripts/shift_false_paths`` proves
       only that ``scan_en`` deselects that pin while it is 1. In a capture
       cycle ``scan_en`` is 0 and the scan clock loads D from the pin, and no
       mode times that cycle, so the cut removes every scan clock check of
       the port. Timed without the cut (tester minimum 0 ps, top alone),
       hold at FF reads +9.7 ps on the 907 ps top of ``061af07``, below the
       shift target of +26.8 ps. The shift timing view still asks 135 to
       195 ps of hold at the pin, while the hand-off shift SDC carries the
       cut (shown).
     - medium
     - Open. A positive minimum input delay in the shift mode is not
       allowed by the port budget (0 to 2 ns), and hold cells for the
       capture cycle take about twice their FF gain from the functional
       setup at SS, which would put the top's setup at 998 ps under release
       1.2.1's +105 ps. The cut stays, and the integration notes ask the
       chip to hold ``bc_zero`` static through each capture cycle or to meet
       the shift view's hold requirement at the pin.
     - ``scripts/shift_false_paths`` (the shift cut), integration notes
       (Release 1.3 and the fast grade)
   * - R37
     - The ``bc_zero`` class keeps +43.7 ps at 907 ps in flat timing, below
       the plan's budget of +50 ps (sign-off +50.7 ps). Its 25 ps functional
       hold margin put four hold buffers on the path (135.5 ps at SS) and
       left +33.7 ps of hold at FF, more than release 1.1's 18.7 ps needs
       (shown).
     - low
     - Closed in release 1.4. ``bc_zero`` takes the top's hold margin of
       12 ps and no margin of its own, and keeps +67.0 ps at 907 ps in flat
       timing. In release 1.3 the path met 907 ps at sign-off and flat with
       the 25 ps margin and was listed under its budget.
     - ``scripts/flat_timing`` at 907 ps, ``coupar_tpg_fastgrade``
   * - R38
     - The first 907 ps lane, repaired with a 10 ps hold margin, read +7.5 ps
       of hold at FF at sign-off, below release 1.1's +7.9 ps, while the flow
       reported 7.7 ps (shown).
     - low
     - The lane's hold margin is 13 ps, which gives +11.3 ps at sign-off and
       +12.1 ps flat.
     - ``tpg_lane`` and ``tpg_lane_fastgrade`` (``hold/*/FF``),
       ``scripts/flat_timing``
   * - R39
     - The bench derives the link word from the core period (a crossing is
       25 core cycles and 8 link words), so a netlist run at 907 ps moves
       the links to 2,834 ps, which no SDC times (the lane's ``rx_data``
       setup at SS falls from +213.8 to +71.8 ps). With the links kept at
       3,118.75 ps, releases come every 22,675 ps and frames every
       24,950 ps, so after a few crossings every frame arrives after its
       release and is dropped (reasoned, with one timing run).
     - medium
     - The grade's constraints run the links faster by the same share, at
       2,834 ps (``LINK_PERIOD`` beside ``CORE_PERIOD``), with the link-period
       bounds following, so that the grade's sign-off, its power workload at
       907 ps and the timed netlist runs at 907 ps all time what the bench
       runs. Sign-off's power check asked for it too: it refuses a workload at
       998 ps for a mode signed off at 907 ps, and a bench clock faster than
       its SDC's.
     - ``tpg_lane_fastgrade`` and ``coupar_tpg_fastgrade`` (timing and power
       at 907 ps and 2,834 ps); ``make gatesim-sdf-fastgrade``
   * - R40
     - The SDC derates the template SRAM's cell delays by 10%, while the
       kit's own cells take 1.57 times their typical delay at SS and 0.68
       times at FF, and the SRAM's setup and hold checks get no derate. The
       tightest SRAM path at 907 ps is ``rd_out`` into the template port's
       ``access_rdata`` (+168.5 ps flat), which would keep about +66 ps with
       a clock-to-output time of 1.57 x 218 ps. Hold into the SRAM at FF is
       +50.3 ps against a 50 ps check without derate (shown for the paths,
       reasoned for the model).
     - low
     - Open, with the typical-only SRAM view. Every SRAM figure is an
       estimate, and the template port's capture path is the tightest one.
     - ``scripts/flat_timing`` at 907 ps; listed in the README
   * - R41
     - Ordering the chains along the tree after the tree is built moves the
       last flop of a segment, while the lockup latch behind it keeps the
       leaf of the flop that ended the segment at stitching. A latch on
       another leaf than the flop that feeds it opens on a clock skewed
       against its data (reasoned).
     - medium
     - A segment that feeds a lockup latch ends on the latch's own leaf.
       Negative-edge flops still lead their segment, and no segment ends on
       a synchronizer's first stage.
     - ``scripts/scan_shift`` on the final netlists of both levels;
       ``crossings`` in sign-off
   * - R42
     - The first version of the new order found the chain ends only at
       lockup latches and at the stitching's scan output buffers, which
       placement removes behind the port buffers, so two of a lane's four
       segments and 16 of the top's 17 kept the old order (shown: "1
       segments ordered" at the top).
     - low
     - Each chain's end is found from its scan output port back through the
       buffers to the last flop, and a run that finds no segment stops.
     - ``scan:`` lines of the tree stage's log (4 segments in a lane, 17 at
       the top)
   * - R43
     - The shift outputs' port budget counts from the scan clock's mean
       arrival, which the lanes' registers move 85.3 ps later in the flat
       design, and ``apb_prdata`` is driven from the early APB branch. About
       600 hold cells at the top serve only these outputs in the shift mode
       (shown).
     - low
     - Open. A budget taken from the driving registers' arrival, or the read
       data registers clocked from the core branch in the shift mode, would
       save most of them, but changes the scan clock structure and the
       hand-off's shift constraints. Release 1.4 keeps the structure and
       repairs the outputs to 95 ps.
     - ``scripts/flat_timing`` (shift, FF); specification, Hold margins
   * - R44
     - With one hold margin for every top path, sign-off read hold into
       template 0's ``wd_in`` 3.3 ps below the flow and left +3.1 ps, under
       the 5 ps bar, while the ECO's global-route estimates saw nothing to
       repair (shown, first 1.4 layouts).
     - medium
     - The SRAM clock pins take 4 ps of hold uncertainty beyond the SDC's in
       every layout session, so the sessions before routing leave these
       paths enough for the ECO's blind spot and sign-off's lower reading.
     - ``coupar_tpg`` and ``coupar_tpg_fastgrade`` (hold at FF), the hold
       goal of 5 ps
   * - R45
     - A realigning ``bc_zero`` sampled 0 to 22 - RD cycles after a running
       release, with RD of 22 or less, released tag 0 fewer than 25 cycles
       after it. Towers 2 to 5 of the running crossing were lost on every
       lane, and with the two releases 3 cycles apart every lane read
       channels 0 to 2 of its state file again before their write-back.
     - high
     - Where a running release went out fewer than 25 cycles before
       B + RD + 2, the realigning release is withheld and the realigned count
       begins with tag 1 at B + RD + 27.
     - ``test=short_delay`` and the state file's read-distance assertion
   * - R46
     - A link or core reset while the link clock stood let the core side
       leave reset with its read pointer cleared and the write pointer from
       before the stop, so the reader took old words as new. After a stand of
       129 crossings a lane at depth 16 kept an old frame whose tag looked
       newer than the release and gave zero energy for 126 crossings, and
       shorter stands counted STALE_FRAMES for frames that never arrived.
     - high
     - After either reset the read side waits until it sees the write pointer
       at its first code, and a word's clock gate stays shut while the link
       side is held in reset.
     - ``test=relock`` (relocks with the clock standing through the reset,
       up to 255 crossings), ``test=core_reset_stand``, and the lane link
       test's ``relock_short``, ``relock_long`` and ``core_stand`` at depths
       16, 24, 25 and 30 (``scripts/buffer_depths``)
   * - R47
     - Before the first release the reader dropped its idle frame at
       ``BUFFER_DEPTH`` - 1 words, too late for the write side to see the
       freed words. Healthy links cut about one frame in eight at depth 30,
       which set PARTIAL_FRAMES and the lane error bits during set-up, and
       dropped about every second frame whole at depth 16.
     - medium
     - Nearly full begins at ``BUFFER_DEPTH`` - 3 words. The earliest lane at
       the largest skew holds less at a correct first release, and the three
       words that arrive before the write side sees a freed word still fit.
     - ``test=first_release``, ``test=skewmax`` and the lane link test's
       ``first_release_late`` (``scripts/buffer_depths``)

Mutants that the sign-off draws leave alive
-------------------------------------------

The release draws of sign-off's mutant check left nine mutants alive. Each is
now killed by a bench run or shown to change no port of the block, by
``scripts/mutant_survivors``, which builds a one-line copy of the RTL for each
and runs its test on the RTL and on the copy, or proves the copy equal to the
RTL at its ports.

====  ===================================================  ===========================================
      mutant                                               answer
====  ===================================================  ===========================================
1     ``tpg_lane_config.sv:102``, bit 2 of an error        ``test=saturation`` (65,539 CRC errors,
      counter inverted in its saturation compare           counter must read 0xFFFF). The run is too
                                                           long for the sign-off list of twelve, so
                                                           this mutant still survives the draw.
2     ``tpg_reset_sync.sv:12``, first stage of the lane's  ``test=config``: STATUS bit 2 must clear at
      core-side link reset synchronizer stuck at 1         the second core edge after ``rx_rst_n``
                                                           rises
3, 4  ``tpg_lane_config.sv:114``, error clear inverted     ``test=link_errors``: only a STATUS write
      or stuck at 1                                        with bit 1 set clears the error bit
5, 6  ``tpg_lane_align.sv:94`` and ``:96``, bad-header     no port changes: the count is read only at a
      count bit 1 inverted, or stuck at 1 after HUNT       header in lock, where it equals the RTL's
                                                           (proof)
7     ``tpg_tower_sum.sv:51``, ``strip_valid`` stuck at 1  no port changes in ``u_tower1``: extra
      in ``u_tower1``                                      completions reload the same code (proof,
                                                           with the core reset's two-edge minimum)
8     ``tpg_lane_align.sv:133``, ``frame_open`` stuck at   ``test=link_errors``: no word of a bad or
      1 in ``u_lane6``                                     hunting frame may reach the buffer
9     ``tpg_lane_reader.sv:127``, older idle tag choice    ``test=recover``: STALE_FRAMES of lane 5
      stuck at 0 in ``u_lane5``                            after a frame completes one cycle before
                                                           its release
====  ===================================================  ===========================================

Clock gate enables stuck open or closed
---------------------------------------

A gated register has no enable in its data path, so a gate stuck open
usually overwrites its bank on every edge and a bench run sees it. Not
always: a register can reload the value it already holds, and then the gate
changes power only. ``scripts/gate_mutants`` sticks the enable of one
instance of each gate at 1 and at 0 in one-line copies of the RTL, runs the
sign-off bench list until a run fails, and proves the survivors with SBY
(``abc pdr``, both clocks, a latch-and-AND model of the gate cell).

==================================  =========  =============================================
gate                                stuck      answer
==================================  =========  =============================================
buffer word, reader word, state     1 and 0    ``test=relock``
file entry, calibration word,
window
error counter                       1, 0       ``test=skewmax``, ``test=recover``
APB hold registers                  0          ``test=apb_reset``
APB hold registers                  1          proof: every port of ``tpg_apb_regs`` agrees,
                                               as long as the APB master holds its fields
                                               through a transfer and an APB clock period
                                               spans four core edges or more
command registers                   0          ``test=apb_reset``
command registers                   1          proof: the command fields agree whenever a
                                               lane or a template port takes them, assuming
                                               no setup phase arrives while the core side is
                                               busy
read data                           1 and 0    ``test=apb_reset``
template capture                    0          ``test=config``
template capture                    1          proof: the SRAM's inputs, ``tpl_frac`` and
                                               ``access_done`` agree, and the read data
                                               whenever ``access_done`` is high
==================================  =========  =============================================

The command proof's assumption holds in the design by a margin, not by a
proof: after an APB reset (30 ns, at least 40 core cycles) a transfer that the
core side took ends within about 30 core cycles. No test covers that margin.
The testbench reads APB data as 2-state values, so a register that was never
clocked reads as 0 and not as unknown.

Release 1.1 draws
-----------------

The release draws of sign-off's mutant check on the gated RTL caught 28 of 30
and 17 of 20 in the lane, and 30 of 30 and 20 of 20 at the top. Five lane
mutants stayed alive:

=====  ==========================================  ===============================================
draw   mutant                                      answer
=====  ==========================================  ===============================================
7      ``tpg_clock_gate.sv:11``, the clock of the  no port changes, by reasoning only: the gate then
       frame register's word 5 gate (bank 0)       opens in the high phase and the word loads at the
       inverted                                    falling edge of the cycle whose rising edge would
                                                   have loaded it, with the same buffer word on its
                                                   inputs. A timer would see the half-cycle path.
28     a write address constant of                 no port of the block changes, by hand-made
       ``u_linear.valid`` inverted                 copies and reasoning (below)
91     ``tpg_lane_config.sv:110``, the clear of    since release 1.2, ``test=link_errors`` clears
       PARTIAL_FRAMES stuck off                    every error counter after it has counted and
                                                   fails on this mutant in all eight lanes
100,   ``tpg_lane_align.sv:94`` and ``:96``,       mutants 5 and 6 above (proofs)
112    bad-header count
=====  ==========================================  ===============================================

At the top, ``u_tower1``'s ``strip_valid`` (mutant 7 above) and an APB decode
condition were set aside by the check.

Mutant 28 inverts the stage index of one of the four reset writes of the
``valid`` pipeline in ``tpg_lane_linear`` (stage 1 to 0, 2 to 3, 3 to 2 or 4
to 5), so a core reset leaves one stage of ``valid`` uncleared. The same bit
in a functional write would stop every credit, which every run sees. If that
stage held a channel when the reset came, one extra valid leaves the linear
stage after the reset ends. By then ``frame_valid`` and ``enable`` are reset,
and the channel number has shifted in the slot register's reset value 0, so
the extra pass is channel 0 and not in time: credit 0, flag 0, and a state
write of zeros to an entry that the reset has just cleared. The lane's energy
port shows one extra ``energy_valid``, which is why the draw's proof at the
lane's ports cannot set it aside. The tower sum takes it as the start of a
tower and completes none, since only a depth-3 channel completes one and each
crossing's channel 0 reloads the sum first. Hand-made copies for each of the
four stages pass all twelve runs and ``test=core_reset``, and their
``tp_valid`` and ``tp_data`` equal the RTL's cycle for cycle in
``test=resets`` and ``test=core_reset``. No bench run can kill it, because the
bench may not look inside the block.

Testbench weaknesses mended in release 1.2
------------------------------------------

Release 1.1 kept its locked testbench with two weaknesses listed. Both are
mended. The second one also explained an open question of release 1.1.

* ``states_known(lane)`` looped ``foreach (states[lane][c])``. Both simulators
  read ``lane`` as the argument, as ``tests/bench_pkg/run`` shows in each
  (and it fails on a copy that checks every lane). The two simulators
  disagreed on the workload for another reason: Verilator passes 0 when a
  function call is given as a class constructor's argument, so every link
  stream there was seeded with 0. The seed now goes through a variable, the
  loops are explicit, and both simulators give the same data.
* No run cleared PARTIAL_FRAMES after it had counted. ``test=link_errors``
  now clears all four error counters in every lane after each has counted,
  which kills mutant 91.

