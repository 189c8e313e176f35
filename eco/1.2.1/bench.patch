diff -ruN a/model/coupar_model.py b/model/coupar_model.py
--- a/model/coupar_model.py
+++ b/model/coupar_model.py
@@ -14,6 +14,7 @@
 COUNTER_MAX = 0xFFFF
 SUM_BITS = 20
 WINDOW_RESET = (0, 49)
+NO_EDGE = 63
 
 
 # CRC-16/CCITT
@@ -152,8 +153,11 @@
 
     clean = energy - s1 if energy > s1 else 0
 
+    # A rising code of 63 means no edge: never in time, whatever the window
+    # (release 1.2.1 on).
     window_lo, window_hi = window
-    in_time = bool(frame_valid and cal["enable"] and window_lo <= rising <= window_hi)
+    in_time = bool(frame_valid and cal["enable"] and rising != NO_EDGE
+                   and window_lo <= rising <= window_hi)
 
     if in_time:
         credit = (clean * r0) >> 9
diff -ruN a/tb/coupar_tpg_tb.sv b/tb/coupar_tpg_tb.sv
--- a/tb/coupar_tpg_tb.sv
+++ b/tb/coupar_tpg_tb.sv
@@ -19,8 +19,8 @@
   // the new value at that same edge.
   localparam longint INPUT_DELAY = 100;
   localparam bit [31:0] ID_VALUE = 32'h5450_4731;
-  // REVISION (0x000C): bits [3:0] the metal revision, 0 in release 1.2
-  localparam bit [31:0] REVISION_VALUE = 32'h0000_0000;
+  // REVISION (0x000C): bits [3:0] the metal revision, 1 in release 1.2.1
+  localparam bit [31:0] REVISION_VALUE = 32'h0000_0001;
   localparam bit [31:0] CALIB_MASK = 32'h803F_FFFF;
   localparam bit [31:0] WINDOW_MASK = 32'h0000_3F3F;
   localparam int REG_WINDOW = 32;
@@ -283,6 +283,61 @@
       expect_override[n * LANES + lane] = value;
   endfunction
 
+  // What test=no_edge has met: hits with rising code 63 in frames that are
+  // issued, those with falling code 63, with spill pending in s1 or s2 of their
+  // channel, in-time hits right after one in the same channel with spill still
+  // to subtract, and towers holding both kinds. Counted from the state before
+  // the crossing, where the model holds one known entry.
+  bit no_edge_tally_on;
+  int no_edge_counts[6];
+  bit [5:0] no_edge_last_rising[LANES][CHANNELS];
+  longint no_edge_last_crossing[LANES][CHANNELS];
+
+  function automatic void no_edge_tally(int lane, longint crossing, bit [19:0] fields[CHANNELS]);
+    channel_state_t state;
+    bit [31:0] calib;
+    bit [31:0] window;
+    bit [5:0] rising;
+    bit known;
+    bit tower_no_edge;
+    bit tower_in_time;
+
+    if (frame_expect(lane, crossing) != EXPECT_FRAME)
+      return;
+    window = model.window[lane].current();
+    for (int c = 0; c < CHANNELS; c++) begin
+      if (c % 4 == 0) begin
+        tower_no_edge = 1'b0;
+        tower_in_time = 1'b0;
+      end
+      rising = fields[c][11:6];
+      calib = model.calib[lane][c].current();
+      known = model.states[lane][c].size() == 1 && model.states[lane][c][0].s1_known
+              && model.states[lane][c][0].s2_known;
+      state = known ? model.states[lane][c][0] : '0;
+      if (calib[31] && rising == 6'd63) begin
+        tower_no_edge = 1'b1;
+        no_edge_counts[0]++;
+        if (fields[c][5:0] == 6'd63)
+          no_edge_counts[1]++;
+        if (state.s1 != 0)
+          no_edge_counts[2]++;
+        if (state.s2 != 0)
+          no_edge_counts[3]++;
+      end else if (calib[31] && rising_in_window(rising, window)
+                   && decode_charge(fields[c][19:12]) > int'(calib[7:0])) begin
+        tower_in_time = 1'b1;
+        if (no_edge_last_crossing[lane][c] == crossing - 1 && no_edge_last_rising[lane][c] == 6'd63
+            && state.s1 != 0)
+          no_edge_counts[4]++;
+      end
+      if (c % 4 == 3 && tower_no_edge && tower_in_time)
+        no_edge_counts[5]++;
+      no_edge_last_rising[lane][c] = rising;
+      no_edge_last_crossing[lane][c] = crossing;
+    end
+  endfunction
+
   function automatic void evaluate_crossing(longint index);
     bit [19:0] fields[CHANNELS];
     bit [11:0] words[TOWERS];
@@ -298,6 +353,8 @@
     for (int lane = 0; lane < LANES; lane++) begin
       stream[lane].fields(crossing, fields);
       words = observed[lane];
+      if (no_edge_tally_on)
+        no_edge_tally(lane, crossing, fields);
       if (!model.check_crossing(lane, fields, frame_expect(lane, crossing), release_edge, words,
                                 outcome, why)) begin
         fail($sformatf("lane %0d crossing %0d (tag %0d, released at edge %0d): %s", lane, crossing,
@@ -943,6 +1000,91 @@
       $display("FIGURE latency_cycles %0d", first_valid_edge - (bc_zero_edge + release_delay + 5));
   endtask
 
+  // Release 1.2.1: a rising code of 63 means no edge and is never in time,
+  // even with window_hi at 63 as here in every lane. The crossings that bring
+  // the state file to known values after power-up carry code 63 on every
+  // channel, so window_hi is 62 until they have passed and is then written to
+  // 63: what the run finds comes from the crossings after them. About a third
+  // of the hits carry rising code 63 (others 62, the highest edge), mixed with
+  // in-time hits in the same channels over the crossings and in the channels
+  // of the same towers. Gains and r2 are large, as in the workload, so that
+  // spill is pending in most channels, and the template words of code 63 have
+  // large ratios, so that a no-edge hit taken in time would change the credit,
+  // the spill of the following crossings and the flag. The tower words check
+  // credits and flags, and through the following crossings the state. The run
+  // fails unless it has met each case that no_edge_tally counts.
+  task automatic test_no_edge();
+    longint skew[LANES];
+    longint phase[LANES];
+    bit [5:0] codes[$];
+    int low[LANES];
+    bit [31:0] value;
+    string names[6];
+
+    names = '{"no-edge hits", "no-edge hits with falling code 63", "no-edge hits with s1 pending",
+              "no-edge hits with s2 pending", "in-time hits with spill carried through a no-edge crossing",
+              "towers with a no-edge hit and an in-time hit"};
+    for (int lane = 0; lane < LANES; lane++) begin
+      low[lane] = random_range(0, 20);
+      write_window(lane, 32'(62 << 8 | low[lane]) | (random32() & 32'hFFFF_C0C0));
+      codes.delete();
+      for (int k = 0; k < 4; k++)
+        codes.push_back(6'(random_range(low[lane], 61)));
+      codes.push_back(6'(low[lane]));
+      codes.push_back(6'd62);
+      if (low[lane] > 0)
+        codes.push_back(6'(random_range(0, low[lane] - 1)));
+      for (int k = 0; k < 4; k++)
+        codes.push_back(6'd63);
+      stream[lane].set_codes(codes);
+      for (int c = 0; c < CHANNELS; c++) begin
+        value = 32'(random_range(0, 31));
+        value[19:8] = 12'(random_range(768, 4095));
+        value[21:20] = 2'(random32());
+        value[31] = 1'b1;
+        write_calib(lane, c, value | (random32() & ~CALIB_MASK));
+      end
+      // A data word whose top byte is the sync pattern has one bit flipped (see
+      // TpgLinkStream.build), which here is bit 2 of channel 15's rising code,
+      // so the words of each code with bit 2 flipped are written as well.
+      for (int k = codes.size() - 1; k >= 0; k--)
+        codes.push_back(codes[k] ^ 6'd4);
+      foreach (codes[k])
+        for (int depth = 0; depth < 4; depth++)
+          if (!model.template_word[lane][{depth[1:0], codes[k]}].known_at(cycle + 1)) begin
+            value = {2'(random32()), 10'(random_range(512, 1023)), 10'(random_range(0, 300)),
+                     10'(random_range(128, 1023))};
+            write_template(lane, {depth[1:0], codes[k]}, value);
+          end
+    end
+    for (int lane = 0; lane < LANES; lane++)
+      skew[lane] = random_range(0, 4);
+    random_phases(phase);
+    no_edge_counts = '{default: 0};
+    for (int lane = 0; lane < LANES; lane++)
+      for (int c = 0; c < CHANNELS; c++)
+        no_edge_last_crossing[lane][c] = -10;
+    start_traffic(skew, phase, 4);
+    while (current_release() < 2)
+      @(negedge core_clk);
+    for (int lane = 0; lane < LANES; lane++)
+      write_window(lane, 32'(63 << 8 | low[lane]) | (random32() & 32'hFFFF_C0C0));
+    for (int lane = 0; lane < LANES; lane++)
+      if (model.window[lane].current()[13:8] != 6'd63)
+        fail($sformatf("no_edge: lane %0d window_hi %0d", lane, model.window[lane].current()[13:8]));
+    no_edge_tally_on = 1'b1;
+    wait_crossings(60);
+    no_edge_tally_on = 1'b0;
+    foreach (no_edge_counts[k]) begin
+      $display("no_edge: %0d %s", no_edge_counts[k], names[k]);
+      if (no_edge_counts[k] == 0)
+        fail($sformatf("no_edge: no %s", names[k]));
+    end
+    for (int lane = 0; lane < LANES; lane++)
+      check_counters_zero(lane, 1'b1);
+    check_status(8'hFF, 8'h00, 1'b1);
+  endtask
+
   task automatic test_skew(longint spread);
     longint skew[LANES];
     longint phase[LANES];
@@ -2095,6 +2237,7 @@
     evaluated_release = -1;
     last_tp_data = '0;
     count_delivery = 1'b0;
+    no_edge_tally_on = 1'b0;
     delivered_channels = 0;
     delivered_crossings = 0;
     apb_reset_edges = 0;
@@ -2161,6 +2304,7 @@
       "overflow": test_overflow();
       "core_reset": test_core_reset();
       "saturation": test_saturation();
+      "no_edge": test_no_edge();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
diff -ruN a/tb/tpg_bench_pkg.sv b/tb/tpg_bench_pkg.sv
--- a/tb/tpg_bench_pkg.sv
+++ b/tb/tpg_bench_pkg.sv
@@ -83,6 +83,13 @@
     return 11'(128 * exponent + (sum >> exponent));
   endfunction
 
+  // Window decision, step 7 without the frame and enable bits. A rising code of
+  // 63 means no edge, so such a hit is never in time, even with window_hi at 63
+  // (from release 1.2.1 on).
+  function automatic bit rising_in_window(bit [5:0] rising, bit [31:0] window);
+    return rising != 6'd63 && rising >= window[5:0] && rising <= window[13:8];
+  endfunction
+
   // One channel through steps 2 to 10 of the algorithm. Returns 0 when the
   // outcome rests on a state entry that the bench does not know.
   function automatic bit channel_step(bit [19:0] field, bit frame_valid,
@@ -99,7 +106,7 @@
 
     result = '0;
     rising = field[11:6];
-    in_time = frame_valid && calib[31] && rising >= window[5:0] && rising <= window[13:8];
+    in_time = frame_valid && calib[31] && rising_in_window(rising, window);
 
     result.next.s1_known = state.s2_known;
     result.next.s2_known = 1'b1;
@@ -428,8 +435,7 @@
           foreach (window_options[b]) begin
             address = {calib_options[a][21:20], field[11:6]};
             in_time = frame_valid && calib_options[a][31]
-                      && field[11:6] >= window_options[b][5:0]
-                      && field[11:6] <= window_options[b][13:8];
+                      && rising_in_window(field[11:6], window_options[b]);
             ratio_options.delete();
             if (!in_time) begin
               ratio_options.push_back(32'h0);
diff -ruN a/tests/eco_mutants/run b/tests/eco_mutants/run
--- a/tests/eco_mutants/run
+++ b/tests/eco_mutants/run
@@ -0,0 +1,99 @@
+#!/usr/bin/env bash
+# Mutants of the 1.2.1 window condition (a rising code of 63 is never in time):
+# each is applied alone to a copy of rtl/, and test=no_edge must fail on it.
+# The copy without a mutant must pass first. Exits 0 only if every mutant is
+# caught.
+#
+# usage: bash tests/eco_mutants/run      (from anywhere; the root is found from here)
+# SIM and SIM_RUN name the four-state simulator and its options as in
+# tools/tools.mk (make eco-mutants sets them),
+# KIT_CELL_MODELS the kit's cell models (clock gate and tie cells), WORK the
+# folder for the copies and logs (default build/eco_mutants).
+set -u
+
+root=$(cd "$(dirname "$0")/../.." && pwd)
+cd "$root" || exit 2
+
+SIM=${SIM:?SIM must name the four-state simulator, see tools/README.rst}
+SIM_RUN="${SIM_RUN:-} ${GATESIM_FLAGS:?GATESIM_FLAGS must give the time scale, see tools/gatesim.mk}"
+stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
+KIT_CELL_MODELS=${KIT_CELL_MODELS:-$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v}
+work=${WORK:-$root/build/eco_mutants}
+file=tpg_lane_timing.sv
+original="& (linear_rising != 6'd63)"
+
+line=$(grep -n -F -x -e "                 $original" "rtl/$file" | cut -d: -f1)
+if [ "$(echo "$line" | wc -w)" -ne 1 ]; then
+  echo "eco_mutants: rtl/$file has no single line '$original' (is eco/1.2.1/rtl.patch applied?)" >&2
+  exit 2
+fi
+
+# name and replacement line ("" drops the line)
+names=(reference drop_term code_62 equal_not_unequal inverted)
+replacements=(
+  "$original"
+  ""
+  "& (linear_rising != 6'd62)"
+  "& (linear_rising == 6'd63)"
+  "& !(linear_rising != 6'd63)"
+)
+
+rm -rf "$work"
+mkdir -p "$work"
+caught=0
+survived=0
+status=0
+for index in "${!names[@]}"; do
+  name=${names[$index]}
+  copy=$work/$name
+  mkdir -p "$copy/rtl"
+  cp rtl/*.sv "$copy/rtl/"
+  if [ -z "${replacements[$index]}" ]; then
+    sed -i "${line}d" "$copy/rtl/$file"
+  else
+    text="                 ${replacements[$index]}"
+    sed -i "${line}s/.*/$(printf '%s' "$text" | sed 's/[\/&]/\\&/g')/" "$copy/rtl/$file"
+  fi
+  changed=$(diff "rtl/$file" "$copy/rtl/$file" | grep -c '^[<>]')
+  if { [ "$name" = reference ] && [ "$changed" -ne 0 ]; } \
+     || { [ "$name" = drop_term ] && [ "$changed" -ne 1 ]; } \
+     || { [ "$name" != reference ] && [ "$name" != drop_term ] && [ "$changed" -ne 2 ]; }; then
+    echo "eco_mutants: the copy $name does not differ from rtl/$file by its one line" >&2
+    exit 2
+  fi
+  {
+    ls "$copy"/rtl/*.sv
+    echo tb/models/fakeram7_256x32.sv
+    echo tb/tpg_bench_pkg.sv
+    echo tb/coupar_tpg_tb.sv
+    for model in $KIT_CELL_MODELS; do echo "$model"; done
+  } > "$copy/files.f"
+  # shellcheck disable=SC2086
+  $SIM $SIM_RUN -f "$copy/files.f" --top coupar_tpg_tb +test=no_edge +period_ns=0.998 \
+    > "$copy/no_edge.log" 2>&1
+  rc=$?
+  if [ $rc -eq 0 ] && [ "$(grep '^BENCH' "$copy/no_edge.log" | tail -1)" = "BENCH PASS" ] \
+     && ! grep -q 'BENCH FAIL' "$copy/no_edge.log"; then
+    outcome=pass
+  elif grep -q '^test no_edge' "$copy/no_edge.log" && grep -q 'BENCH FAIL' "$copy/no_edge.log"; then
+    outcome=fail
+  else
+    outcome="no verdict"
+  fi
+  if [ "$name" = reference ]; then
+    echo "reference (patched RTL, no mutant): test=no_edge $outcome"
+    if [ "$outcome" != pass ]; then
+      echo "eco_mutants: test=no_edge must pass on the patched RTL; see $copy/no_edge.log" >&2
+      exit 1
+    fi
+    continue
+  fi
+  detail=$(grep -m1 'BENCH FAIL t=' "$copy/no_edge.log" | cut -c1-160)
+  case $outcome in
+    fail) caught=$((caught + 1)); echo "caught    $name: ${replacements[$index]:-(term dropped)}"; echo "          $detail" ;;
+    pass) survived=$((survived + 1)); status=1; echo "SURVIVED  $name: ${replacements[$index]:-(term dropped)}" ;;
+    *) status=1; echo "NO VERDICT $name: see $copy/no_edge.log" ;;
+  esac
+done
+echo "eco mutants: $caught caught, $survived survived of $(( ${#names[@]} - 1 ))"
+exit $status
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -142,6 +142,65 @@
     assert state == (65535, 65535)
 
 
+# No edge (release 1.2.1): a rising code of 63 is never in time, even with
+# window_hi at 63, so its credit, spill and flag are 0 and the state moves on
+# as for an out-of-time hit: s1 takes the pending s2 and s2 becomes 0.
+
+def test_no_edge_channel_step():
+    template = [model.template_word(512, 512, 512)] * 256
+    calib = model.calib_word(0, 64, 0, 1)
+    # charge 0x80 decodes to 192; in time it would give 192 - 40 = 152
+    for falling in (0, 63):
+        field = model.channel_field(0x80, 63, falling)
+        assert model.channel_step(field, calib, (0, 63), template, (40, 70), True) == (0, 0, (70, 0))
+    # rising 62 is still an edge, and in time with window_hi 63
+    assert model.channel_step(model.channel_field(0x80, 62, 63), calib, (0, 63), template,
+                              (40, 70), True) == (152, 1, (70 + 152, 152))
+
+
+NO_EDGE_CASE = {
+    "note": "Rising code 63 with window 0 to 63, in a channel with spill pending and in its tower neighbour",
+    "kind": "lane",
+    "inputs": {
+        "calib": {"0": {"gain": 64, "enable": 1}, "1": {"gain": 64, "enable": 1}},
+        "window": [0, 63],
+        # address 63 has large ratios, so a no-edge hit taken in time would show
+        "template": {"10": [512, 512, 256], "20": [512, 0, 0], "63": [512, 512, 512]},
+        "crossings": [
+            # ch0: 64 in time, spill (64, 32). ch1: no edge, with falling 63
+            {"channels": {"0": ["0x40", 10, 20], "1": ["0x40", 63, 63]}},
+            # ch0: no edge (charge 192, falling 63): credit and flag 0, s1 = old s2 = 32,
+            # s2 = 0. ch1: 64 in time
+            {"channels": {"0": ["0x80", 63, 63], "1": ["0x40", 20, 0]}},
+            # ch0: 192 - 32 = 160 in time with falling 63, spill (0 + 160, 80)
+            {"channels": {"0": ["0x80", 10, 63]}},
+            # ch0: no edge, s1 = old s2 = 80, s2 = 0
+            {"channels": {"0": ["0x00", 63, 0]}},
+            # ch0: 64 - 80 leaves nothing
+            {"channels": {"0": ["0x40", 10, 1]}},
+        ],
+    },
+    "expected": {
+        "outcomes": ["equal"] * 5,
+        "credits": {"0": [64, 0, 160, 0, 0], "1": [0, 64, 0, 0, 0]},
+        "flags": {"0": [0, 0, 1, 0, 0], "1": [0, 0, 0, 0, 0]},
+        "state": {"0": [[64, 32], [32, 0], [160, 80], [80, 0], [0, 0]],
+                  "1": [[0, 0], [0, 0], [0, 0], [0, 0], [0, 0]]},
+        "towers": [
+            ["0x040", "0x000", "0x000", "0x000", "0x000", "0x000"],
+            ["0x040", "0x000", "0x000", "0x000", "0x000", "0x000"],
+            ["0x8a0", "0x000", "0x000", "0x000", "0x000", "0x000"],
+            ["0x000", "0x000", "0x000", "0x000", "0x000", "0x000"],
+            ["0x000", "0x000", "0x000", "0x000", "0x000", "0x000"],
+        ],
+    },
+}
+
+
+def test_no_edge_lane():
+    check(NO_EDGE_CASE["expected"], model.run_case(NO_EDGE_CASE))
+
+
 # The checker itself
 
 @pytest.mark.parametrize("path", CASE_FILES, ids=[path.stem for path in CASE_FILES])
