// Reference model and link stimulus for the coupar_tpg testbench

package tpg_bench_pkg;

  localparam int LANES = 8;
  localparam int CHANNELS = 24;
  localparam int TOWERS = 6;
  localparam int TEMPLATE_WORDS = 256;
  localparam bit [7:0] SYNC_PATTERN = 8'hBC;
  localparam bit [7:0] BAD_SYNC_PATTERN = 8'hB4;

  // A lane's crossing can be required to carry its frame, to be a zero-energy
  // crossing, or be allowed either outcome while the link recovers.
  typedef enum int {
    EXPECT_FRAME,
    EXPECT_MISSING,
    EXPECT_EITHER
  } frame_expect_t;

  typedef enum int {
    INJECT_NONE,
    INJECT_CRC,
    INJECT_HEADER,
    INJECT_STALE,
    INJECT_AHEAD
  } inject_t;

  typedef bit [31:0] word_queue_t[$];

  typedef struct packed {
    bit s1_known;
    bit [15:0] s1;
    bit s2_known;
    bit [15:0] s2;
  } channel_state_t;

  typedef struct packed {
    bit [17:0] credit;
    bit flag;
    channel_state_t next;
  } channel_result_t;

  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  // CRC-16/CCITT over F[511:16], F[511] first
  function automatic bit [15:0] crc16(bit [495:0] body);
    bit [15:0] crc;
    bit feedback;
    crc = 16'hFFFF;
    for (int i = 495; i >= 0; i--) begin
      feedback = crc[15] ^ body[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic int decode_charge(bit [7:0] code);
    int mantissa;
    mantissa = int'(code[5:0]);
    case (code[7:6])
      2'd0: return mantissa;
      2'd1: return 2 * (mantissa + 32);
      2'd2: return 4 * (mantissa + 48);
      default: return 8 * (mantissa + 56);
    endcase
  endfunction

  function automatic bit [10:0] compress(int sum);
    int exponent;
    if (sum < 256)
      return 11'(sum);
    exponent = 0;
    while ((sum >> (exponent + 8)) != 0)
      exponent++;
    return 11'(128 * exponent + (sum >> exponent));
  endfunction

  // Window decision, step 7 without the frame and enable bits. A rising code of
  // 63 means no edge, so such a hit is never in time, even with window_hi at 63
  // (from release 1.2.1 on).
  function automatic bit rising_in_window(bit [5:0] rising, bit [31:0] window);
    return rising != 6'd63 && rising >= window[5:0] && rising <= window[13:8];
  endfunction

  // One channel through steps 2 to 10 of the algorithm. Returns 0 when the
  // outcome rests on a state entry that the bench does not know.
  function automatic bit channel_step(bit [19:0] field, bit frame_valid,
                                      bit [31:0] calib, bit [31:0] window,
                                      bit [31:0] ratios, channel_state_t state,
                                      output channel_result_t result);
    int energy;
    int corrected;
    int spill1;
    int spill2;
    int s1_next;
    bit [5:0] rising;
    bit in_time;

    result = '0;
    rising = field[11:6];
    in_time = frame_valid && calib[31] && rising_in_window(rising, window);

    result.next.s1_known = state.s2_known;
    result.next.s2_known = 1'b1;
    if (!in_time) begin
      result.next.s1 = state.s2;
      return 1'b1;
    end
    if (!state.s1_known)
      return 1'b0;

    energy = decode_charge(field[19:12]);
    energy = energy > int'(calib[7:0]) ? energy - int'(calib[7:0]) : 0;
    energy = (energy * int'(calib[19:8])) >> 6;
    corrected = energy > int'(state.s1) ? energy - int'(state.s1) : 0;

    result.credit = 18'((corrected * int'(ratios[9:0])) >> 9);
    spill1 = (corrected * int'(ratios[19:10])) >> 9;
    spill2 = (corrected * int'(ratios[29:20])) >> 9;
    s1_next = int'(state.s2) + spill1;
    result.next.s1 = s1_next > 65535 ? 16'hFFFF : 16'(s1_next);
    result.next.s2 = spill2 > 65535 ? 16'hFFFF : 16'(spill2);
    result.flag = field[5:0] == 6'd63;
    return 1'b1;
  endfunction

  // Shadow of one core register or template word. A write is recorded from
  // the core edge after its APB transfer starts until the edge at which the
  // transfer ends. An access inside that span may see either value.
  class TpgRegister;
    bit [31:0] base;
    bit known;
    bit [31:0] event_value[$];
    longint event_start[$];
    longint event_end[$];

    function new(bit [31:0] value, bit is_known);
      base = value;
      known = is_known;
    endfunction

    function void force_value(bit [31:0] value);
      base = value;
      known = 1'b1;
      event_value.delete();
      event_start.delete();
      event_end.delete();
    endfunction

    function void write_begin(bit [31:0] value, longint start_edge);
      event_value.push_back(value);
      event_start.push_back(start_edge);
      event_end.push_back(64'h7FFF_FFFF_FFFF_FFFF);
    endfunction

    function void write_end(longint end_edge);
      if (event_end.size() != 0)
        event_end[event_end.size() - 1] = end_edge;
    endfunction

    function bit [31:0] current();
      if (event_value.size() != 0)
        return event_value[event_value.size() - 1];
      return base;
    endfunction

    function bit known_at(longint at_edge);
      if (known)
        return 1'b1;
      return event_value.size() != 0 && at_edge > event_end[0];
    endfunction

    function word_queue_t options(longint at_edge);
      word_queue_t result;
      bit [31:0] value;
      value = base;
      foreach (event_value[i]) begin
        if (at_edge > event_end[i]) begin
          value = event_value[i];
        end else if (at_edge >= event_start[i]) begin
          result.push_back(value);
          if (event_value[i] != value)
            result.push_back(event_value[i]);
          return result;
        end else begin
          break;
        end
      end
      result.push_back(value);
      return result;
    endfunction

    function void prune(longint at_edge);
      while (event_value.size() != 0 && event_end[0] < at_edge) begin
        base = event_value.pop_front();
        known = 1'b1;
        void'(event_start.pop_front());
        void'(event_end.pop_front());
      end
    endfunction
  endclass

  // Front-end data of one link. Every crossing's channel fields follow from
  // the seed, the lane and the crossing number, so nothing is stored.
  class TpgLinkStream;
    int lane;
    longint unsigned seed;
    bit [5:0] rising_codes[$];
    inject_t inject[longint];
    longint ahead_by[longint];
    longint quiet_first;
    longint quiet_last;
    longint crc_first;
    longint crc_last;
    longint cached_crossing;
    bit cache_valid;
    bit [63:0] cached_words[8];
    bit [19:0] cached_fields[CHANNELS];

    function new(int lane_index, longint unsigned stream_seed);
      lane = lane_index;
      seed = stream_seed;
      cache_valid = 1'b0;
      quiet_first = 1;
      quiet_last = 0;
      crc_first = 1;
      crc_last = 0;
    endfunction

    // Crossings without any rising edge, used to bring the state file to a
    // known value after power-up.
    function void set_quiet(longint first, longint last);
      quiet_first = first;
      quiet_last = last;
      cache_valid = 1'b0;
    endfunction

    // A long run of frames that all fail the CRC, kept as a range rather than
    // one entry per crossing
    function void set_crc_errors(longint first, longint last);
      crc_first = first;
      crc_last = last;
      cache_valid = 1'b0;
    endfunction

    // The frame of a later crossing, with its tag and fields, in the place of this one
    function void send_ahead(longint crossing, longint offset);
      inject[crossing] = INJECT_AHEAD;
      ahead_by[crossing] = offset;
      cache_valid = 1'b0;
    endfunction

    function void set_codes(bit [5:0] codes[$]);
      rising_codes = codes;
      cache_valid = 1'b0;
    endfunction

    function bit [19:0] raw_field(longint crossing, int channel);
      longint unsigned hash;
      bit [7:0] charge;
      bit [5:0] rising;
      bit [5:0] falling;
      int choice;
      hash = mix64(seed ^ (longint'(lane) << 56) ^ (longint'(crossing) * 64'd97) ^ longint'(channel) << 40);
      charge = hash[7:0];
      if (hash[9:8] == 2'd0)
        charge[7:6] = 2'd0;
      choice = int'(hash[31:16]) % rising_codes.size();
      rising = rising_codes[choice];
      if (crossing >= quiet_first && crossing <= quiet_last)
        rising = 6'd63;
      falling = hash[35:34] == 2'd0 ? 6'd63 : 6'(hash[47:40] % 63);
      return {charge, rising, falling};
    endfunction

    // A data word whose top byte is the sync pattern would give the aligner
    // a false candidate in hunt, so one bit of that channel field is flipped.
    function void build(longint crossing, bit [7:0] sync, bit [7:0] tag,
                        output bit [19:0] fields[CHANNELS], output bit [511:0] frame);
      for (int c = 0; c < CHANNELS; c++)
        fields[c] = raw_field(crossing, c);
      frame = '0;
      frame[511:504] = sync;
      frame[503:496] = tag;
      for (int c = 0; c < CHANNELS; c++)
        frame[495 - 20 * c -: 20] = fields[c];
      for (int w = 1; w < 8; w++)
        if (frame[511 - 64 * w -: 8] == SYNC_PATTERN)
          frame[504 - 64 * w] = ~frame[504 - 64 * w];
      for (int c = 0; c < CHANNELS; c++)
        fields[c] = frame[495 - 20 * c -: 20];
      frame[15:0] = crc16(frame[511:16]);
    endfunction

    function void fields(longint crossing, output bit [19:0] result[CHANNELS]);
      bit [511:0] frame;
      build(crossing, SYNC_PATTERN, 8'(crossing), result, frame);
    endfunction

    function bit [63:0] word(longint crossing, int index);
      bit [511:0] frame;
      bit [19:0] unused[CHANNELS];
      inject_t kind;
      if (!cache_valid || cached_crossing != crossing) begin
        kind = inject.exists(crossing) ? inject[crossing] : INJECT_NONE;
        if (kind == INJECT_NONE && crossing >= crc_first && crossing <= crc_last)
          kind = INJECT_CRC;
        case (kind)
          INJECT_HEADER: build(crossing, BAD_SYNC_PATTERN, 8'(crossing), unused, frame);
          INJECT_STALE: build(crossing - 8, SYNC_PATTERN, 8'(crossing - 8), unused, frame);
          INJECT_AHEAD: build(crossing + ahead_by[crossing], SYNC_PATTERN, 8'(crossing + ahead_by[crossing]), unused, frame);
          default: build(crossing, SYNC_PATTERN, 8'(crossing), unused, frame);
        endcase
        if (kind == INJECT_CRC)
          frame[0] = ~frame[0];
        for (int w = 0; w < 8; w++)
          cached_words[w] = frame[511 - 64 * w -: 64];
        cached_crossing = crossing;
        cache_valid = 1'b1;
      end
      return cached_words[index];
    endfunction
  endclass

  // Channel algorithm, tower sums and the state file of all lanes. The model
  // keeps, per channel, the set of state entries that the observed tower
  // words allow. The set has one entry except while a write races traffic.
  class TpgModel;
    TpgRegister calib[LANES][CHANNELS];
    TpgRegister window[LANES];
    TpgRegister template_word[LANES][TEMPLATE_WORDS];
    channel_state_t states[LANES][CHANNELS][$];
    channel_state_t candidate[CHANNELS][$];
    channel_state_t merged[CHANNELS][$];
    channel_result_t results[4][$];
    int max_hypotheses;

    function new();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int c = 0; c < CHANNELS; c++)
          calib[lane][c] = new(32'h0, 1'b1);
        window[lane] = new(32'h3100, 1'b1);
        for (int w = 0; w < TEMPLATE_WORDS; w++)
          template_word[lane][w] = new(32'h0, 1'b0);
      end
      max_hypotheses = 1;
      unknown_states();
    endfunction

    function void unknown_states();
      for (int lane = 0; lane < LANES; lane++)
        for (int c = 0; c < CHANNELS; c++) begin
          states[lane][c].delete();
          states[lane][c] = {states[lane][c], '0};
        end
    endfunction

    // Most runs do not rely on the core reset's clear of the state file, and
    // take its entries as unknown until two no-hit crossings pass.
    function void core_reset();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int c = 0; c < CHANNELS; c++)
          calib[lane][c].force_value(32'h0);
        window[lane].force_value(32'h3100);
      end
      unknown_states();
    endfunction

    // A core reset with the core clock running clears every state entry to 0. Only
    // the runs that need known entries at their first release rely on this.
    function void cleared_states();
      channel_state_t cleared;
      cleared = '0;
      cleared.s1_known = 1'b1;
      cleared.s2_known = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        for (int c = 0; c < CHANNELS; c++) begin
          states[lane][c].delete();
          states[lane][c] = {states[lane][c], cleared};
        end
    endfunction

    function void prune(longint at_edge);
      for (int lane = 0; lane < LANES; lane++) begin
        for (int c = 0; c < CHANNELS; c++)
          calib[lane][c].prune(at_edge);
        window[lane].prune(at_edge);
        for (int w = 0; w < TEMPLATE_WORDS; w++)
          template_word[lane][w].prune(at_edge);
      end
    endfunction

    // A foreach with an index fixed in front of its loop variables, such as
    // foreach (states[lane][c]), lies outside the standard's syntax, whose
    // reading makes lane a loop variable of its own that runs over every lane.
    // The loops over a part of an array therefore count their indices
    // explicitly, so that every simulator checks the lane asked for.
    function bit states_known(int lane);
      for (int c = 0; c < CHANNELS; c++)
        for (int s = 0; s < states[lane][c].size(); s++)
          if (!states[lane][c][s].s1_known || !states[lane][c][s].s2_known)
            return 1'b0;
      return 1'b1;
    endfunction

    function void push_candidate(int channel, channel_state_t value);
      for (int i = 0; i < candidate[channel].size(); i++)
        if (candidate[channel][i] == value)
          return;
      // Appended by concatenation: Verilator empties a queue of an unpacked array on
      // push_back through a variable index.
      candidate[channel] = {candidate[channel], value};
    endfunction

    function void push_merged(int channel, channel_state_t value);
      for (int i = 0; i < merged[channel].size(); i++)
        if (merged[channel][i] == value)
          return;
      merged[channel] = {merged[channel], value};
    endfunction

    // Every outcome of one channel over its state, calibration, window and
    // template options. Slot issue is at issue_edge, the SRAM read two edges
    // later and the window decision five edges later.
    function bit channel_outcomes(int lane, int channel, bit [19:0] field, bit frame_valid,
                                  longint issue_edge, int slot, output string why);
      word_queue_t calib_options;
      word_queue_t window_options;
      word_queue_t ratio_options;
      channel_result_t result;
      bit [7:0] address;
      bit in_time;
      bit duplicate;

      why = "";
      results[slot].delete();
      calib_options = calib[lane][channel].options(issue_edge);
      window_options = window[lane].options(issue_edge + 5);
      for (int s = 0; s < states[lane][channel].size(); s++)
        foreach (calib_options[a])
          foreach (window_options[b]) begin
            address = {calib_options[a][21:20], field[11:6]};
            in_time = frame_valid && calib_options[a][31]
                      && rising_in_window(field[11:6], window_options[b]);
            ratio_options.delete();
            if (!in_time) begin
              ratio_options.push_back(32'h0);
            end else begin
              if (!template_word[lane][address].known_at(issue_edge + 2)) begin
                why = $sformatf("template word 0x%02h of lane %0d used before it was written", address, lane);
                return 1'b0;
              end
              ratio_options = template_word[lane][address].options(issue_edge + 2);
            end
            foreach (ratio_options[r]) begin
              if (!channel_step(field, frame_valid, calib_options[a], window_options[b],
                                ratio_options[r], states[lane][channel][s], result)) begin
                why = $sformatf("lane %0d channel %0d hit in time with an unknown state entry", lane, channel);
                return 1'b0;
              end
              duplicate = 1'b0;
              for (int i = 0; i < results[slot].size(); i++)
                if (results[slot][i] == result)
                  duplicate = 1'b1;
              if (!duplicate)
                results[slot].push_back(result);
            end
          end
      return 1'b1;
    endfunction

    function bit try_frame(int lane, bit [19:0] fields[CHANNELS], bit frame_valid,
                           longint release_edge, bit [11:0] observed[TOWERS], output string why);
      int sum;
      bit flag;
      bit [11:0] word;
      bit [11:0] expected;
      bit matched;

      for (int c = 0; c < CHANNELS; c++)
        candidate[c].delete();
      for (int tower = 0; tower < TOWERS; tower++) begin
        for (int k = 0; k < 4; k++)
          if (!channel_outcomes(lane, 4 * tower + k, fields[4 * tower + k], frame_valid,
                                release_edge + 3 + 4 * tower + k, k, why))
            return 1'b0;
        matched = 1'b0;
        expected = '0;
        for (int i0 = 0; i0 < results[0].size(); i0++)
          for (int i1 = 0; i1 < results[1].size(); i1++)
            for (int i2 = 0; i2 < results[2].size(); i2++)
              for (int i3 = 0; i3 < results[3].size(); i3++) begin
                sum = int'(results[0][i0].credit) + int'(results[1][i1].credit)
                      + int'(results[2][i2].credit) + int'(results[3][i3].credit);
                flag = results[0][i0].flag | results[1][i1].flag | results[2][i2].flag | results[3][i3].flag;
                word = {flag, compress(sum)};
                if (i0 == 0 && i1 == 0 && i2 == 0 && i3 == 0)
                  expected = word;
                if (word == observed[tower]) begin
                  matched = 1'b1;
                  push_candidate(4 * tower, results[0][i0].next);
                  push_candidate(4 * tower + 1, results[1][i1].next);
                  push_candidate(4 * tower + 2, results[2][i2].next);
                  push_candidate(4 * tower + 3, results[3][i3].next);
                end
              end
        if (!matched) begin
          why = $sformatf("tower %0d expected 0x%03h observed 0x%03h (frame %s)", tower, expected,
                          observed[tower], frame_valid ? "valid" : "missing");
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Checks the six tower words of one lane for one crossing released at
    // release_edge. outcome: 0 frame used, 1 zero-energy crossing, 2 both fit.
    function bit check_crossing(int lane, bit [19:0] fields[CHANNELS], frame_expect_t expectation,
                                longint release_edge, bit [11:0] observed[TOWERS],
                                output int outcome, output string why);
      bit fits[2];
      string reason;

      why = "";
      outcome = 0;
      for (int c = 0; c < CHANNELS; c++)
        merged[c].delete();
      for (int option = 0; option < 2; option++) begin
        fits[option] = 1'b0;
        if (option == 0 && expectation == EXPECT_MISSING)
          continue;
        if (option == 1 && expectation == EXPECT_FRAME)
          continue;
        if (try_frame(lane, fields, option == 0, release_edge, observed, reason)) begin
          fits[option] = 1'b1;
          for (int c = 0; c < CHANNELS; c++)
            for (int s = 0; s < candidate[c].size(); s++)
              push_merged(c, candidate[c][s]);
        end else if (why == "") begin
          why = reason;
        end
      end
      if (!fits[0] && !fits[1]) begin
        if (expectation != EXPECT_MISSING && !try_frame(lane, fields, 1'b0, release_edge, observed, reason))
          why = {why, ", no zero-energy crossing either"};
        else if (expectation == EXPECT_MISSING && try_frame(lane, fields, 1'b1, release_edge, observed, reason))
          why = {why, ", but the frame fits"};
        return 1'b0;
      end
      outcome = fits[0] && fits[1] ? 2 : fits[0] ? 0 : 1;
      for (int c = 0; c < CHANNELS; c++) begin
        states[lane][c] = merged[c];
        if (merged[c].size() > max_hypotheses)
          max_hypotheses = merged[c].size();
      end
      return 1'b1;
    endfunction
  endclass

endpackage
