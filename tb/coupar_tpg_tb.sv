// Self-checking top-level testbench of coupar_tpg

`timescale 1ps / 1ps

module coupar_tpg_tb;

  import tpg_bench_pkg::*;

  // Must follow the default of BUFFER_DEPTH in tpg_lane.
  localparam int BUFFER_DEPTH = 30;

  localparam longint APB_PERIOD = 10000;
  localparam longint CORE_RESET_MIN = 40000;
  localparam longint APB_RESET_MIN = 30000;
  localparam longint LINK_RESET_MIN = 16000;
  localparam longint POWER_UP_RESET = 100000;
  // Synchronous inputs change this long after the clock edge that launches
  // them, so that a clock root mux in the netlist cannot let the design see
  // the new value at that same edge.
  localparam longint INPUT_DELAY = 100;
  localparam bit [31:0] ID_VALUE = 32'h5450_4731;
  // REVISION (0x000C): bits [3:0] the metal revision, 1 in release 1.2.1
  localparam bit [31:0] REVISION_VALUE = 32'h0000_0001;
  localparam bit [31:0] CALIB_MASK = 32'h803F_FFFF;
  localparam bit [31:0] WINDOW_MASK = 32'h0000_3F3F;
  localparam int REG_WINDOW = 32;
  localparam int REG_STATUS = 33;
  localparam int REG_CRC_ERRORS = 34;
  localparam int REG_PARTIAL = 35;
  localparam int REG_MISSING = 36;
  localparam int REG_STALE = 37;
  localparam int MAX_MESSAGES = 40;

  // ports
  logic [7:0] rx_rst_n;
  logic [7:0] rx_clk;
  logic [63:0] rx_word[LANES];
  logic tp_valid;
  logic [95:0] tp_data;
  logic core_clk;
  logic core_rst_n;
  logic bc_zero;
  logic apb_clk;
  logic apb_rst_n;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  coupar_tpg dut (
    .rx_rst_n    (rx_rst_n),
    .rx_clk      (rx_clk),
    .rx_data0    (rx_word[0]),
    .rx_data1    (rx_word[1]),
    .rx_data2    (rx_word[2]),
    .rx_data3    (rx_word[3]),
    .rx_data4    (rx_word[4]),
    .rx_data5    (rx_word[5]),
    .rx_data6    (rx_word[6]),
    .rx_data7    (rx_word[7]),
    .tp_valid    (tp_valid),
    .tp_data     (tp_data),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .bc_zero     (bc_zero),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run options
  string test_name;
  longint unsigned seed;
  real period_ns;
  longint core_period;
  longint crossing_ps;
  longint link_word_ps;
  int errors;
  int messages;
  longint unsigned random_state;

  TpgModel model;
  TpgLinkStream stream[LANES];

  function automatic int unsigned random32();
    random_state = random_state + 1;
    return mix64(random_state ^ (seed << 32))[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic longint floor_div(longint value, longint divisor);
    longint quotient;
    quotient = value / divisor;
    if (value % divisor != 0 && ((value < 0) != (divisor < 0)))
      quotient = quotient - 1;
    return quotient;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (messages < MAX_MESSAGES)
      $display("BENCH FAIL t=%0t edge %0d: %s", $time, cycle, message);
    messages++;
  endfunction

  // clocks
  longint cycle;
  longint edge_time;

  initial begin
    core_clk = 1'b0;
    wait (core_period > 0);
    forever begin
      #(core_period - core_period / 2) core_clk = 1'b1;
      #(core_period / 2) core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    edge_time = $time;
  end

  function automatic longint time_of_edge(longint edge_number);
    return edge_time + (edge_number - cycle) * core_period;
  endfunction

  longint apb_rise_time;

  initial begin
    apb_clk = 1'b0;
    #3217;
    forever begin
      #(APB_PERIOD / 2);
      apb_rise_time = $time;
      apb_clk = 1'b1;
      #(APB_PERIOD / 2) apb_clk = 1'b0;
    end
  end

  // Link clocks. Edge h of lane i is at link_origin[i] + floor(h * crossing_ps / 16),
  // so 16 half periods make exactly one crossing at any time step. Word k is
  // driven at rising edge 2k and belongs to crossing floor(k / 8).
  longint link_origin[LANES];
  longint link_skew_words[LANES];
  longint link_phase[LANES];
  longint stream_first[LANES];
  bit link_run[LANES];
  bit link_running[LANES];
  longint excursion_half[LANES];
  longint excursion_step[LANES];
  longint shift_half[LANES];
  longint shift_total[LANES];
  longint jump_half[LANES];
  longint jump_crossings[LANES];

  function automatic longint link_edge_time(int lane, longint half);
    return link_origin[lane] + floor_div(half * crossing_ps, 16);
  endfunction

  function automatic longint link_crossing_at(int lane, longint at);
    return floor_div(at - link_origin[lane], crossing_ps);
  endfunction

  task automatic link_process(int lane);
    longint half;
    longint edge_number;
    longint word_index;
    longint crossing;
    forever begin
      link_running[lane] = 1'b0;
      wait (link_run[lane]);
      link_running[lane] = 1'b1;
      half = floor_div(($time - link_origin[lane]) * 16, crossing_ps) + 1;
      while (link_edge_time(lane, half) <= $time + 100)
        half++;
      if (half % 2 != 0)
        half++;
      while (half % 2 != 0 || link_run[lane]) begin
        // The front end's count jumps ahead at a frame boundary, and the link
        // timing goes on unchanged.
        if (half == jump_half[lane]) begin
          link_origin[lane] -= jump_crossings[lane] * crossing_ps;
          half += 16 * jump_crossings[lane];
          jump_half[lane] = -100;
        end
        // phase excursion: slower for one frame, then faster for the next
        if (half >= excursion_half[lane] && half < excursion_half[lane] + 16)
          link_origin[lane] += excursion_step[lane];
        else if (half >= excursion_half[lane] + 16 && half < excursion_half[lane] + 32)
          link_origin[lane] -= excursion_step[lane];
        // lasting phase shift, spread over one frame
        if (half >= shift_half[lane] && half < shift_half[lane] + 16)
          link_origin[lane] += floor_div(shift_total[lane] * (half - shift_half[lane] + 1), 16)
                               - floor_div(shift_total[lane] * (half - shift_half[lane]), 16);
        edge_number = link_edge_time(lane, half);
        if (edge_number > $time)
          #(edge_number - $time);
        if (half % 2 == 0) begin
          word_index = half / 2;
          crossing = floor_div(word_index, 8);
          rx_clk[lane] = 1'b1;
          if (crossing < stream_first[lane])
            rx_word[lane] = 64'h0;
          else
            rx_word[lane] = stream[lane].word(crossing, int'(word_index - 8 * crossing));
        end else begin
          rx_clk[lane] = 1'b0;
        end
        half++;
      end
    end
  endtask

  for (genvar lane = 0; lane < LANES; lane++) begin : g_link
    initial begin
      rx_clk[lane] = 1'b0;
      rx_word[lane] = 64'h0;
      link_run[lane] = 1'b0;
      excursion_half[lane] = -100;
      excursion_step[lane] = 0;
      shift_half[lane] = -100;
      shift_total[lane] = 0;
      jump_half[lane] = -100;
      jump_crossings[lane] = 0;
      wait (crossing_ps > 0);
      link_process(lane);
    end
  end

  // Release schedule: release index n (crossing align_first + n) at edge
  // align_base + 25 n, with align_base = B + RD + 2. After a realignment the
  // running schedule's releases up to edge prior_last still go out.
  bit aligned;
  longint align_base;
  longint align_first;
  longint prior_base;
  longint prior_first;
  longint prior_last;
  longint bc_zero_edge;
  int release_delay;
  longint tp_ignore_until;
  bit tp_zero_only;
  longint tp_zero_until;
  bit [95:0] last_tp_data;
  bit [11:0] observed[LANES][TOWERS];
  longint observed_release;
  int observed_count;
  longint checked_crossings;
  longint first_valid_edge;
  longint steady_from[LANES];
  frame_expect_t expect_override[longint];

  // tallies per lane: release edges of zero-energy crossings
  longint missing_edges[LANES][$];
  longint ambiguous_edges[LANES][$];
  longint delivered_channels;
  longint delivered_crossings;
  bit count_delivery;
  int large_spill_crossings[LANES][CHANNELS];

  function automatic frame_expect_t frame_expect(int lane, longint crossing);
    longint key;
    key = crossing * LANES + lane;
    if (expect_override.exists(key))
      return expect_override[key];
    if (crossing < steady_from[lane])
      return EXPECT_EITHER;
    return EXPECT_FRAME;
  endfunction

  function automatic void set_expect(int lane, longint first, longint last, frame_expect_t value);
    for (longint n = first; n <= last; n++)
      expect_override[n * LANES + lane] = value;
  endfunction

  // What test=no_edge has met: hits with rising code 63 in frames that are
  // issued, those with falling code 63, with spill pending in s1 or s2 of their
  // channel, in-time hits right after one in the same channel with spill still
  // to subtract, and towers holding both kinds. Counted from the state before
  // the crossing, where the model holds one known entry.
  bit no_edge_tally_on;
  int no_edge_counts[6];
  bit [5:0] no_edge_last_rising[LANES][CHANNELS];
  longint no_edge_last_crossing[LANES][CHANNELS];

  function automatic void no_edge_tally(int lane, longint crossing, bit [19:0] fields[CHANNELS]);
    channel_state_t state;
    bit [31:0] calib;
    bit [31:0] window;
    bit [5:0] rising;
    bit known;
    bit tower_no_edge;
    bit tower_in_time;

    if (frame_expect(lane, crossing) != EXPECT_FRAME)
      return;
    window = model.window[lane].current();
    for (int c = 0; c < CHANNELS; c++) begin
      if (c % 4 == 0) begin
        tower_no_edge = 1'b0;
        tower_in_time = 1'b0;
      end
      rising = fields[c][11:6];
      calib = model.calib[lane][c].current();
      known = model.states[lane][c].size() == 1 && model.states[lane][c][0].s1_known
              && model.states[lane][c][0].s2_known;
      state = known ? model.states[lane][c][0] : '0;
      if (calib[31] && rising == 6'd63) begin
        tower_no_edge = 1'b1;
        no_edge_counts[0]++;
        if (fields[c][5:0] == 6'd63)
          no_edge_counts[1]++;
        if (state.s1 != 0)
          no_edge_counts[2]++;
        if (state.s2 != 0)
          no_edge_counts[3]++;
      end else if (calib[31] && rising_in_window(rising, window)
                   && decode_charge(fields[c][19:12]) > int'(calib[7:0])) begin
        tower_in_time = 1'b1;
        if (no_edge_last_crossing[lane][c] == crossing - 1 && no_edge_last_rising[lane][c] == 6'd63
            && state.s1 != 0)
          no_edge_counts[4]++;
      end
      if (c % 4 == 3 && tower_no_edge && tower_in_time)
        no_edge_counts[5]++;
      no_edge_last_rising[lane][c] = rising;
      no_edge_last_crossing[lane][c] = crossing;
    end
  endfunction

  function automatic void evaluate_crossing(longint crossing, longint release_edge);
    bit [19:0] fields[CHANNELS];
    bit [11:0] words[TOWERS];
    int outcome;
    string why;
    int used;

    used = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      stream[lane].fields(crossing, fields);
      words = observed[lane];
      if (no_edge_tally_on)
        no_edge_tally(lane, crossing, fields);
      if (!model.check_crossing(lane, fields, frame_expect(lane, crossing), release_edge, words,
                                outcome, why)) begin
        fail($sformatf("lane %0d crossing %0d (tag %0d, released at edge %0d): %s", lane, crossing,
                       crossing & 255, release_edge, why));
        continue;
      end
      for (int c = 0; c < CHANNELS; c++)
        if (model.states[lane][c].size() == 1 && model.states[lane][c][0].s2_known
            && model.states[lane][c][0].s2 >= 16'd8192)
          large_spill_crossings[lane][c]++;
      if (outcome == 1)
        missing_edges[lane].push_back(release_edge);
      else if (outcome == 2)
        ambiguous_edges[lane].push_back(release_edge);
      if (outcome != 1)
        used++;
    end
    if (count_delivery) begin
      delivered_channels += used * CHANNELS;
      delivered_crossings++;
    end
    checked_crossings++;
    if (checked_crossings % 64 == 0)
      model.prune(cycle - 2000);
  endfunction

  // Output monitor. It samples output_sample_ps after each core edge, by
  // default at the falling edge. A netlist run with delays samples just ahead
  // of the next edge, because the outputs follow the clock tree.
  longint output_sample_ps;

  always @(posedge core_clk) begin
    longint offset;
    longint index;
    longint base;
    longint first;
    int position;
    bit expected;

    #(output_sample_ps);
    expected = 1'b0;
    index = -1;
    position = 0;
    base = -1;
    first = 0;
    if (aligned && cycle >= align_base + 18) begin
      base = align_base;
      first = align_first;
    end else if (aligned && prior_last >= 0 && cycle >= prior_base + 18 && cycle <= prior_last + 38) begin
      base = prior_base;
      first = prior_first;
    end
    if (base >= 0) begin
      offset = cycle - base - 18;
      index = offset / 25;
      position = int'(offset % 25);
      expected = position % 4 == 0 && position <= 20;
    end

    if (cycle <= tp_ignore_until) begin
      observed_count = 0;
    end else if (tp_zero_only && cycle <= tp_zero_until) begin
      observed_count = 0;
      if (tp_valid === 1'b1 && tp_data !== '0)
        fail($sformatf("tower words 0x%024h while every channel is out of its window", tp_data));
    end else begin
      if (tp_valid !== expected)
        fail($sformatf("tp_valid is %b, expected %b (release %0d, cycle %0d of the crossing)",
                       tp_valid, expected, index, position));
      if (tp_valid === 1'b0 && tp_data !== last_tp_data)
        fail($sformatf("tp_data changed to 0x%024h with tp_valid low", tp_data));
      if (tp_valid === 1'b1 && $isunknown(tp_data))
        fail($sformatf("tp_data unknown: %h", tp_data));
      if (tp_valid === 1'b1 && expected) begin
        if (first_valid_edge < 0)
          first_valid_edge = cycle;
        if (position == 0) begin
          observed_release = base + 25 * index;
          observed_count = 0;
        end
        if (observed_release == base + 25 * index && observed_count == position / 4) begin
          for (int lane = 0; lane < LANES; lane++)
            observed[lane][position / 4] = tp_data[12 * lane +: 12];
          observed_count++;
          if (observed_count == TOWERS)
            evaluate_crossing(first + index, base + 25 * index);
        end
      end
    end
    last_tp_data = tp_data;
  end

  // APB bus checks
  longint apb_reset_edges;

  always @(posedge apb_clk) begin
    if (!apb_rst_n)
      apb_reset_edges++;
    else
      apb_reset_edges = 0;
  end

  always @(negedge apb_clk) begin
    if (apb_reset_edges >= 1 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      fail($sformatf("apb_pready %b apb_pslverr %b during the APB reset", apb_pready, apb_pslverr));
  end

  // APB master
  longint apb_start_edge;
  longint apb_end_edge;
  longint apb_setup_time;
  int apb_last_cycles;

  // outcome: 0 ended, 1 abandoned at an APB reset, 2 no answer. Without at_once
  // the transfer starts after the next rising edge of apb_clk. With at_once the
  // setup phase is driven at once, so the next edge samples it.
  task automatic apb_transfer(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit slave_error, output int outcome,
                              input bit at_once = 1'b0);
    int waited;
    rdata = '0;
    slave_error = 1'b0;
    waited = 0;
    if (!at_once) begin
      @(posedge apb_clk);
      #(INPUT_DELAY);
    end else if (apb_rise_time == $time) begin
      #(INPUT_DELAY);
    end
    apb_start_edge = cycle + 1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge apb_clk);
    apb_setup_time = $time - APB_PERIOD;
    #(INPUT_DELAY);
    apb_penable = 1'b1;
    forever begin
      @(negedge apb_clk);
      waited++;
      if (!apb_rst_n) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        outcome = 1;
        return;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        slave_error = apb_pslverr;
        apb_end_edge = cycle;
        apb_last_cycles = waited + 1;
        @(posedge apb_clk);
        #(INPUT_DELAY);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        outcome = 0;
        return;
      end
      if (waited > 200) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        outcome = 2;
        return;
      end
    end
  endtask

  task automatic apb_write(bit [15:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit slave_error;
    int outcome;
    apb_transfer(1'b1, address, data, unused, slave_error, outcome);
    if (outcome != 0 || slave_error)
      fail($sformatf("APB write 0x%04h: outcome %0d, pslverr %b", address, outcome, slave_error));
  endtask

  task automatic apb_read(bit [15:0] address, output bit [31:0] data);
    bit slave_error;
    int outcome;
    apb_transfer(1'b0, address, 32'h0, data, slave_error, outcome);
    if (outcome != 0 || slave_error)
      fail($sformatf("APB read 0x%04h: outcome %0d, pslverr %b", address, outcome, slave_error));
  endtask

  task automatic apb_expect(bit [15:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s at 0x%04h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  function automatic bit [15:0] lane_address(int lane, int word);
    return 16'h1000 + 16'(lane * 16'h200) + 16'(4 * word);
  endfunction

  function automatic bit [15:0] template_address(int lane, int word);
    return 16'h4000 + 16'(lane * 16'h400) + 16'(4 * word);
  endfunction

  task automatic write_calib(int lane, int channel, bit [31:0] value);
    model.calib[lane][channel].write_begin(value & CALIB_MASK, cycle + 1);
    apb_write(lane_address(lane, channel), value);
    model.calib[lane][channel].write_end(apb_end_edge);
  endtask

  task automatic write_window(int lane, bit [31:0] value);
    model.window[lane].write_begin(value & WINDOW_MASK, cycle + 1);
    apb_write(lane_address(lane, REG_WINDOW), value);
    model.window[lane].write_end(apb_end_edge);
  endtask

  task automatic write_template(int lane, int word, bit [31:0] value);
    model.template_word[lane][word].write_begin(value, cycle + 1);
    apb_write(template_address(lane, word), value);
    model.template_word[lane][word].write_end(apb_end_edge);
  endtask

  // counters against the zero-energy crossings that the model saw
  longint counter_clear_start[LANES];
  longint counter_clear_end[LANES];

  task automatic clear_counters(int lane);
    counter_clear_start[lane] = cycle;
    for (int a = REG_CRC_ERRORS; a <= REG_STALE; a++)
      apb_write(lane_address(lane, a), 32'h0);
    counter_clear_end[lane] = cycle;
  endtask

  function automatic int count_edges(longint edges[$], longint first, longint last);
    int count;
    count = 0;
    foreach (edges[i])
      if (edges[i] >= first && edges[i] <= last)
        count++;
    return count;
  endfunction

  task automatic check_missing(int lane);
    bit [31:0] value;
    longint read_start;
    int low;
    int high;
    read_start = cycle;
    apb_read(lane_address(lane, REG_MISSING), value);
    low = count_edges(missing_edges[lane], counter_clear_end[lane] + 1, read_start - 6);
    high = count_edges(missing_edges[lane], counter_clear_start[lane] - 6, cycle)
           + count_edges(ambiguous_edges[lane], counter_clear_start[lane] - 6, cycle);
    if (int'(value) < low || int'(value) > high)
      fail($sformatf("lane %0d MISSING_FRAMES %0d, model saw %0d to %0d zero-energy crossings",
                     lane, value, low, high));
  endtask

  task automatic check_counters_zero(int lane, bit with_missing);
    apb_expect(lane_address(lane, REG_CRC_ERRORS), 0, $sformatf("lane %0d CRC_ERRORS", lane));
    apb_expect(lane_address(lane, REG_PARTIAL), 0, $sformatf("lane %0d PARTIAL_FRAMES", lane));
    apb_expect(lane_address(lane, REG_STALE), 0, $sformatf("lane %0d STALE_FRAMES", lane));
    if (with_missing)
      apb_expect(lane_address(lane, REG_MISSING), 0, $sformatf("lane %0d MISSING_FRAMES", lane));
  endtask

  // Lane set-up: window, rising codes, calibration and the template words in use.
  // With large_spill, every channel is enabled with a gain of 12 or more and every
  // template word has r2 of 512 or more, so that the spill state s2 of every channel
  // reaches 8192 and more and comes back through s1 in the crossing after next.
  task automatic setup_lanes(bit random_window, bit large_spill = 1'b0);
    bit [5:0] codes[$];
    int low;
    int high;
    bit [31:0] value;
    for (int lane = 0; lane < LANES; lane++) begin
      if (random_window) begin
        low = random_range(2, 20);
        high = random_range(low + 6, low + 30);
        write_window(lane, 32'(high << 8 | low) | (random32() & 32'hFFFF_C0C0));
      end else begin
        low = 0;
        high = 49;
      end
      codes.delete();
      for (int k = 0; k < 4; k++)
        codes.push_back(6'(random_range(low, high)));
      codes.push_back(6'(low));
      codes.push_back(6'(high));
      if (low > 0)
        codes.push_back(6'(random_range(0, low - 1)));
      codes.push_back(6'(random_range(high + 1, 63)));
      codes.push_back(6'd63);
      stream[lane].set_codes(codes);
      for (int c = 0; c < CHANNELS; c++) begin
        value = 32'(random_range(0, 31));
        value[19:8] = random_range(0, 7) == 0 ? 12'(random32()) : 12'(random_range(16, 160));
        if (large_spill)
          value[19:8] = 12'(random_range(768, 4095));
        value[21:20] = 2'(random32());
        value[31] = large_spill || random_range(0, 15) != 0;
        write_calib(lane, c, value | (random32() & ~CALIB_MASK));
      end
      foreach (codes[k])
        if (codes[k] >= low && codes[k] <= high)
          for (int depth = 0; depth < 4; depth++)
            if (!model.template_word[lane][{depth[1:0], codes[k]}].known_at(cycle + 1)) begin
              value = {2'(random32()), 10'(random_range(0, 150)), 10'(random_range(0, 300)),
                       10'(random_range(128, 1023))};
              if (large_spill)
                value[29:20] = 10'(random_range(512, 1023));
              write_template(lane, {depth[1:0], codes[k]}, value);
            end
    end
  endtask

  // Release delay by the specification's rule from the latest frame 0. We take
  // frame 0 as whole at the buffer input one link word after its word 7 has been
  // retimed, i.e. nine words after word 0 is driven at the pin.
  function automatic int rule_release_delay(longint latest_origin, longint bc_zero_time);
    longint arrival;
    longint cycles;
    arrival = latest_origin + 9 * crossing_ps / 8 - bc_zero_time;
    cycles = (arrival + core_period - 1) / core_period;
    return int'(cycles + 15 - 2);
  endfunction

  // Starts all links from crossing -2, so that the third header (crossing 0)
  // is the first frame written, and marks crossing 0 with bc_zero. A nonzero
  // target_delay stretches the link latency until the rule gives that delay.
  // Without mark, bc_zero_edge is where crossing 0 would be marked, and the
  // first bc_zero is left to the test.
  task automatic start_traffic(longint skew_words[LANES], longint phase[LANES], longint latest_words,
                               int target_delay = 0, bit mark = 1'b1);
    longint bc_time;
    longint link_latency;
    longint latest_origin;

    link_latency = 2 * crossing_ps + 60000;
    if (target_delay > 0)
      link_latency = (target_delay - 13) * core_period - core_period / 2
                     - (latest_words * crossing_ps / 8 + crossing_ps / 8 + 9 * crossing_ps / 8);
    release_delay = rule_release_delay(link_latency + latest_words * crossing_ps / 8 + crossing_ps / 8, 0);
    if (target_delay > 0 && release_delay != target_delay)
      fail($sformatf("release delay %0d from the rule, %0d wanted", release_delay, target_delay));
    apb_write(16'h0004, 32'(release_delay));

    bc_zero_edge = cycle + 60;
    bc_time = time_of_edge(bc_zero_edge);
    for (int lane = 0; lane < LANES; lane++) begin
      link_skew_words[lane] = skew_words[lane];
      link_phase[lane] = phase[lane];
      link_origin[lane] = bc_time + link_latency + floor_div(skew_words[lane] * crossing_ps, 8) + phase[lane];
      stream_first[lane] = -2;
      stream[lane].set_quiet(-2, 1);
      steady_from[lane] = 0;
      link_run[lane] = 1'b1;
    end
    if (!mark) begin
      $display("traffic: no bc_zero yet, release delay %0d, crossing 0 at edge %0d", release_delay,
               bc_zero_edge);
      return;
    end
    drive_bc_zero(bc_zero_edge);
    align_first = 0;
    align_base = bc_zero_edge + release_delay + 2;
    aligned = 1'b1;
    $display("traffic: bc_zero at edge %0d, release delay %0d, crossing 0 released at edge %0d",
             bc_zero_edge, release_delay, align_base);
  endtask

  task automatic drive_bc_zero(longint edge_number);
    while (cycle < edge_number - 1)
      @(negedge core_clk);
    bc_zero = 1'b1;
    @(negedge core_clk);
    bc_zero = 1'b0;
  endtask

  // Later bc_zero pulses must agree with the front end, whose crossing 0
  // comes back every 256 crossings (6,400 core cycles).
  function automatic longint next_agreeing_edge(longint after);
    longint edge_number;
    edge_number = bc_zero_edge;
    while (edge_number < after)
      edge_number += 256 * 25;
    return edge_number;
  endfunction

  // bc_zero at edge B with release delay RD. Tag 0 is released at B + RD + 2
  // unless a running release has gone out fewer than 25 cycles before that edge
  // (RD of 22 or less). Then tag 1 comes first, at B + RD + 27. Running releases
  // after B and fewer than 25 cycles before the new one are withheld. By default
  // tag 0 is the front end's crossing that bc_zero_edge predicts.
  task automatic realign(longint edge_number, int delay, longint zero_crossing = -1);
    longint zero_edge;
    longint last_kept;

    drive_bc_zero(edge_number);
    if (zero_crossing < 0)
      zero_crossing = 256 * ((edge_number - bc_zero_edge) / (256 * 25));
    zero_edge = edge_number + delay + 2;
    // a bc_zero that agrees with the running count leaves the schedule alone
    if (aligned && zero_edge >= align_base && (zero_edge - align_base) % 25 == 0
        && align_first + (zero_edge - align_base) / 25 == zero_crossing) begin
      release_delay = delay;
      return;
    end

    prior_last = -1;
    if (aligned) begin
      last_kept = zero_edge - 25 > edge_number ? zero_edge - 25 : edge_number;
      if (last_kept >= align_base) begin
        prior_base = align_base;
        prior_first = align_first;
        prior_last = align_base + 25 * floor_div(last_kept - align_base, 25);
      end
    end
    if (prior_last >= 0 && zero_edge - prior_last < 25) begin
      align_base = zero_edge + 25;
      align_first = zero_crossing + 1;
    end else begin
      align_base = zero_edge;
      align_first = zero_crossing;
    end
    aligned = 1'b1;
    release_delay = delay;
  endtask

  // Counted in released crossings, so a wait that begins before the first
  // release of new traffic starts at that release.
  task automatic wait_crossings(int count);
    longint last_edge;
    last_edge = cycle + 25 * count;
    if (aligned && align_base > cycle)
      last_edge = align_base + 25 * count;
    while (cycle < last_edge)
      @(negedge core_clk);
  endtask

  function automatic longint current_release();
    return (cycle - align_base) / 25;
  endfunction

  function automatic void random_phases(output longint phase[LANES]);
    for (int lane = 0; lane < LANES; lane++)
      phase[lane] = longint'(random32() % 32'(crossing_ps / 8));
  endfunction

  // Relock of one lane: its link clock stops, restarts with a new phase (and
  // a shorter or longer link latency), and a minimum-length reset goes with
  // the restart. Crossings from the stop until the third header after the
  // reset may be zero-energy, and every later one must carry its frame.
  task automatic relock(int lane, longint shift_words, longint gap);
    longint stop_crossing;
    longint restart_crossing;
    longint bc_time;

    link_run[lane] = 1'b0;
    wait (!link_running[lane]);
    stop_crossing = link_crossing_at(lane, $time);
    set_expect(lane, stop_crossing - 1, stop_crossing + gap / crossing_ps + 8, EXPECT_EITHER);
    #(gap);
    bc_time = link_origin[lane] - floor_div(link_skew_words[lane] * crossing_ps, 8) - link_phase[lane];
    link_skew_words[lane] += shift_words;
    link_phase[lane] = longint'(random32() % 32'(crossing_ps / 8));
    link_origin[lane] = bc_time + floor_div(link_skew_words[lane] * crossing_ps, 8) + link_phase[lane];
    rx_rst_n[lane] = 1'b0;
    link_run[lane] = 1'b1;
    #(LINK_RESET_MIN);
    rx_rst_n[lane] = 1'b1;
    restart_crossing = link_crossing_at(lane, $time);
    for (longint n = restart_crossing + 4; n <= stop_crossing + gap / crossing_ps + 8; n++)
      expect_override.delete(n * LANES + lane);
    $display("relock of lane %0d: stopped in crossing %0d, reset released in crossing %0d word %0d",
             lane, stop_crossing, restart_crossing,
             ($time - link_origin[lane] - restart_crossing * crossing_ps) * 8 / crossing_ps);
  endtask

  // Relock in the order that a CDR gives when it loses lock: the link clock
  // stops low and stands, rx_rst_n falls for 16 to 30 ns and rises while the
  // clock still stands, and the clock starts again 0 to 9 ns later with a new
  // phase. The crossings from the stop on are zero-energy until the third
  // header after the restart, and every later one must carry its frame.
  task automatic stand_relock(int lane, longint stand);
    longint stop_crossing;
    longint restart_crossing;
    longint reset_length;
    longint start_delay;
    longint bc_time;

    reset_length = longint'(random_range(int'(LINK_RESET_MIN), 30000));
    // The first edge comes up to 3.3 ns after link_run rises.
    start_delay = longint'(random_range(0, 5700));
    link_run[lane] = 1'b0;
    wait (!link_running[lane]);
    stop_crossing = link_crossing_at(lane, $time);
    bc_time = link_origin[lane] - floor_div(link_skew_words[lane] * crossing_ps, 8) - link_phase[lane];
    link_phase[lane] = longint'(random32() % 32'(crossing_ps / 8));
    link_origin[lane] = bc_time + floor_div(link_skew_words[lane] * crossing_ps, 8) + link_phase[lane];
    restart_crossing = link_crossing_at(lane, $time + stand + reset_length + start_delay);
    set_expect(lane, stop_crossing - 1, stop_crossing, EXPECT_EITHER);
    set_expect(lane, stop_crossing + 1, restart_crossing + 2, EXPECT_MISSING);
    set_expect(lane, restart_crossing + 3, restart_crossing + 3, EXPECT_EITHER);

    #(stand);
    rx_rst_n[lane] = 1'b0;
    #(reset_length);
    rx_rst_n[lane] = 1'b1;
    #(start_delay);
    link_run[lane] = 1'b1;
    $display("lane %0d: clock stopped in crossing %0d, link reset of %0d ps after %0d ps, clock started %0d ps later in crossing %0d",
             lane, stop_crossing, reset_length, stand, start_delay, restart_crossing);
  endtask

  // link reset alone with the link clock running, asserted at a given word
  // of the frame plus a random part of that word
  task automatic link_reset(int lane, int word, longint length);
    longint crossing;
    longint start;
    longint first;
    crossing = link_crossing_at(lane, $time) + 1;
    start = link_edge_time(lane, 16 * crossing + 2 * word) + longint'(random32() % 32'(link_word_ps));
    #(start - $time);
    first = link_crossing_at(lane, $time);
    rx_rst_n[lane] = 1'b0;
    #(length);
    rx_rst_n[lane] = 1'b1;
    expect_relock(lane, first);
  endtask

  // Link reset that ends 200 ps before a header, so that the header is driven
  // in the first link cycle after the reset.
  task automatic link_reset_before_header(int lane, longint length);
    longint header_time;
    longint first;
    header_time = link_edge_time(lane, 16 * (link_crossing_at(lane, $time + length) + 2));
    #(header_time - 200 - length - $time);
    first = link_crossing_at(lane, $time);
    rx_rst_n[lane] = 1'b0;
    #(length);
    rx_rst_n[lane] = 1'b1;
    expect_relock(lane, first);
  endtask

  // Expectations after a link reset that began in crossing first and has just
  // ended. The frame in flight is lost, and the lane locks at the third header
  // after the reset (header, the first one driven after it). Whether that
  // first header counts depends on the reset synchronizer, so the frame of
  // header + 2 may be zero-energy, and every later one must be issued.
  function automatic void expect_relock(int lane, longint first);
    longint header;
    header = link_crossing_at(lane, $time) + 1;
    set_expect(lane, first - 1, first - 1, EXPECT_EITHER);
    set_expect(lane, first, header + 1, EXPECT_MISSING);
    set_expect(lane, header + 2, header + 2, EXPECT_EITHER);
  endfunction

  // core reset and what the bench expects of it
  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    aligned = 1'b0;
    prior_last = -1;
    tp_ignore_until = cycle + 2;
    model.core_reset();
    for (int lane = 0; lane < LANES; lane++)
      counter_clear_start[lane] = cycle;
  endtask

  task automatic core_reset_release();
    core_rst_n = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      counter_clear_end[lane] = cycle + 4;
  endtask

  task automatic core_reset_pulse(longint length);
    core_reset_assert();
    #(length);
    core_reset_release();
  endtask

  // Starts or stops every link at its own time, in time order. A link stops
  // after the falling edge that follows the rising edge before its stop time.
  task automatic set_links_at(bit run, longint at[LANES]);
    bit done[LANES];
    int next;
    done = '{default: 1'b0};
    repeat (LANES) begin
      next = -1;
      for (int lane = 0; lane < LANES; lane++)
        if (!done[lane] && (next < 0 || at[lane] < at[next]))
          next = lane;
      if (at[next] < $time)
        fail($sformatf("link %0d %s %0d ps late", next, run ? "started" : "stopped", $time - at[next]));
      else
        #(at[next] - $time);
      link_run[next] = run;
      done[next] = 1'b1;
    end
    if (!run)
      for (int lane = 0; lane < LANES; lane++)
        wait (!link_running[lane]);
  endtask

  // Core reset alone while the links pause between frames. Every link stops
  // after frame n - 1, sends one whole frame while the core is in reset and
  // stops again, so each aligner keeps its lock and frame position. The link
  // side must hold its write pointer through the reset. One that did not
  // would come out of it 8(n + 1) words into its lap of 2 x BUFFER_DEPTH,
  // counted from the traffic start, and hand old frames to the reader, so n
  // is chosen to put that at two frames or more.
  task automatic core_reset_paused_links();
    longint n;
    longint p;
    longint reset_start;
    longint at[LANES];

    n = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (link_crossing_at(lane, $time) + 2 > n)
        n = link_crossing_at(lane, $time) + 2;
    while ((8 * (n + 1)) % (2 * BUFFER_DEPTH) < 16)
      n++;
    // word 7 of frame n - 1 is never retimed
    for (int lane = 0; lane < LANES; lane++) begin
      set_expect(lane, n - 1, n, EXPECT_MISSING);
      at[lane] = link_edge_time(lane, 16 * n - 2) + 1;
    end
    set_links_at(1'b0, at);

    reset_start = $time + 1000;
    p = n + 1;
    for (int lane = 0; lane < LANES; lane++)
      while (link_edge_time(lane, 16 * p) - 200 <= reset_start)
        p++;
    #(reset_start - $time);
    core_reset_assert();
    for (int lane = 0; lane < LANES; lane++)
      at[lane] = link_edge_time(lane, 16 * p) - 200;
    set_links_at(1'b1, at);
    for (int lane = 0; lane < LANES; lane++)
      at[lane] = link_edge_time(lane, 16 * p + 14) + 1;
    set_links_at(1'b0, at);
    if ($time < reset_start + CORE_RESET_MIN)
      #(reset_start + CORE_RESET_MIN - $time);
    core_reset_release();
    $display("core reset with the links paused after crossing %0d, crossing %0d sent in the reset", n - 1, p);
  endtask

  // After a core reset: release delay, bc_zero in step with the front end,
  // two no-hit crossings to clear the state file, then calibration again
  // while traffic runs.
  // With resume_links, the paused links start again at the header of the first
  // crossing released after the reset.
  task automatic recover_core(bit [31:0] calib_values[LANES][CHANNELS], bit [31:0] windows[LANES],
                              bit resume_links = 1'b0);
    longint edge_number;
    longint at[LANES];
    repeat (10) @(posedge apb_clk);
    apb_expect(16'h0004, 32'h0, "CONTROL after core reset");
    apb_write(16'h0004, 32'(release_delay));
    edge_number = next_agreeing_edge(cycle + 40);
    for (int lane = 0; lane < LANES; lane++)
      steady_from[lane] = 256 * ((edge_number - bc_zero_edge) / (256 * 25)) + 3;
    realign(edge_number, release_delay);
    if (resume_links) begin
      for (int lane = 0; lane < LANES; lane++)
        at[lane] = link_edge_time(lane, 16 * align_first) - 200;
      set_links_at(1'b1, at);
    end
    while (current_release() < 3)
      @(negedge core_clk);
    for (int lane = 0; lane < LANES; lane++)
      if (!model.states_known(lane))
        fail($sformatf("lane %0d state entries still unknown two crossings after the core reset", lane));
    for (int lane = 0; lane < LANES; lane++) begin
      if (windows[lane] != 32'h3100)
        write_window(lane, windows[lane]);
      for (int c = 0; c < CHANNELS; c++)
        write_calib(lane, c, calib_values[lane][c]);
    end
    for (int lane = 0; lane < LANES; lane++)
      apb_expect(lane_address(lane, lane), calib_values[lane][lane] & CALIB_MASK,
                 $sformatf("lane %0d CALIB %0d after the core reset", lane, lane));
  endtask

  function automatic void save_config(output bit [31:0] calib_values[LANES][CHANNELS],
                                      output bit [31:0] windows[LANES]);
    for (int lane = 0; lane < LANES; lane++) begin
      windows[lane] = model.window[lane].current();
      for (int c = 0; c < CHANNELS; c++)
        calib_values[lane][c] = model.calib[lane][c].current();
    end
  endfunction

  task automatic check_status(bit [7:0] lock, bit [7:0] lane_error, bit is_aligned);
    apb_expect(16'h0008, {15'h0, is_aligned, lane_error, lock}, "STATUS");
  endtask

  // tests

  task automatic test_workload();
    longint skew[LANES];
    longint phase[LANES];
    int fewest;
    setup_lanes(1'b1, 1'b1);
    for (int lane = 0; lane < LANES; lane++)
      skew[lane] = random_range(0, 4);
    random_phases(phase);
    start_traffic(skew, phase, 4);
    while (current_release() < 2)
      @(negedge core_clk);
    count_delivery = 1'b1;
    wait_crossings(300);
    count_delivery = 1'b0;
    fewest = large_spill_crossings[0][0];
    foreach (large_spill_crossings[lane, c])
      if (large_spill_crossings[lane][c] < fewest)
        fewest = large_spill_crossings[lane][c];
    $display("every channel held s2 >= 8192 after at least %0d crossings", fewest);
    if (fewest == 0)
      fail("some channel never held a spill state s2 of 8192 or more");
    for (int lane = 0; lane < LANES; lane++)
      check_counters_zero(lane, 1'b1);
    check_status(8'hFF, 8'h00, 1'b1);
    if (delivered_crossings > 0)
      $display("FIGURE channels_per_crossing %0d", delivered_channels / delivered_crossings);
    else
      fail("no crossing was delivered");
    if (first_valid_edge >= 0)
      $display("FIGURE latency_cycles %0d", first_valid_edge - (bc_zero_edge + release_delay + 5));
  endtask

  // Release 1.2.1: a rising code of 63 means no edge and is never in time,
  // even with window_hi at 63 as here in every lane. The crossings that bring
  // the state file to known values after power-up carry code 63 on every
  // channel, so window_hi is 62 until they have passed and is then written to
  // 63: what the run finds comes from the crossings after them. About a third
  // of the hits carry rising code 63 (others 62, the highest edge), mixed with
  // in-time hits in the same channels over the crossings and in the channels
  // of the same towers. Gains and r2 are large, as in the workload, so that
  // spill is pending in most channels, and the template words of code 63 have
  // large ratios, so that a no-edge hit taken in time would change the credit,
  // the spill of the following crossings and the flag. The tower words check
  // credits and flags, and through the following crossings the state. The run
  // fails unless it has met each case that no_edge_tally counts.
  task automatic test_no_edge();
    longint skew[LANES];
    longint phase[LANES];
    bit [5:0] codes[$];
    int low[LANES];
    bit [31:0] value;
    string names[6];

    names = '{"no-edge hits", "no-edge hits with falling code 63", "no-edge hits with s1 pending",
              "no-edge hits with s2 pending", "in-time hits with spill carried through a no-edge crossing",
              "towers with a no-edge hit and an in-time hit"};
    for (int lane = 0; lane < LANES; lane++) begin
      low[lane] = random_range(0, 20);
      write_window(lane, 32'(62 << 8 | low[lane]) | (random32() & 32'hFFFF_C0C0));
      codes.delete();
      for (int k = 0; k < 4; k++)
        codes.push_back(6'(random_range(low[lane], 61)));
      codes.push_back(6'(low[lane]));
      codes.push_back(6'd62);
      if (low[lane] > 0)
        codes.push_back(6'(random_range(0, low[lane] - 1)));
      for (int k = 0; k < 4; k++)
        codes.push_back(6'd63);
      stream[lane].set_codes(codes);
      for (int c = 0; c < CHANNELS; c++) begin
        value = 32'(random_range(0, 31));
        value[19:8] = 12'(random_range(768, 4095));
        value[21:20] = 2'(random32());
        value[31] = 1'b1;
        write_calib(lane, c, value | (random32() & ~CALIB_MASK));
      end
      // A data word whose top byte is the sync pattern has one bit flipped (see
      // TpgLinkStream.build), which here is bit 2 of channel 15's rising code,
      // so the words of each code with bit 2 flipped are written as well.
      for (int k = codes.size() - 1; k >= 0; k--)
        codes.push_back(codes[k] ^ 6'd4);
      foreach (codes[k])
        for (int depth = 0; depth < 4; depth++)
          if (!model.template_word[lane][{depth[1:0], codes[k]}].known_at(cycle + 1)) begin
            value = {2'(random32()), 10'(random_range(512, 1023)), 10'(random_range(0, 300)),
                     10'(random_range(128, 1023))};
            write_template(lane, {depth[1:0], codes[k]}, value);
          end
    end
    for (int lane = 0; lane < LANES; lane++)
      skew[lane] = random_range(0, 4);
    random_phases(phase);
    no_edge_counts = '{default: 0};
    for (int lane = 0; lane < LANES; lane++)
      for (int c = 0; c < CHANNELS; c++)
        no_edge_last_crossing[lane][c] = -10;
    start_traffic(skew, phase, 4);
    while (current_release() < 2)
      @(negedge core_clk);
    for (int lane = 0; lane < LANES; lane++)
      write_window(lane, 32'(63 << 8 | low[lane]) | (random32() & 32'hFFFF_C0C0));
    for (int lane = 0; lane < LANES; lane++)
      if (model.window[lane].current()[13:8] != 6'd63)
        fail($sformatf("no_edge: lane %0d window_hi %0d", lane, model.window[lane].current()[13:8]));
    no_edge_tally_on = 1'b1;
    wait_crossings(60);
    no_edge_tally_on = 1'b0;
    foreach (no_edge_counts[k]) begin
      $display("no_edge: %0d %s", no_edge_counts[k], names[k]);
      if (no_edge_counts[k] == 0)
        fail($sformatf("no_edge: no %s", names[k]));
    end
    for (int lane = 0; lane < LANES; lane++)
      check_counters_zero(lane, 1'b1);
    check_status(8'hFF, 8'h00, 1'b1);
  endtask

  task automatic test_skew(longint spread);
    longint skew[LANES];
    longint phase[LANES];
    int early;
    int late;
    setup_lanes(1'b1);
    random_phases(phase);
    early = random_range(0, LANES - 1);
    late = (early + random_range(1, LANES - 1)) % LANES;
    for (int lane = 0; lane < LANES; lane++)
      skew[lane] = lane == early ? 0 : lane == late ? spread : random_range(0, int'(spread));
    phase[late] = phase[early];
    for (int lane = 0; lane < LANES; lane++)
      if (lane != early && lane != late && skew[lane] == spread)
        phase[lane] = phase[early];
    $display("skew of %0d words: lane %0d earliest, lane %0d latest", spread, early, late);
    start_traffic(skew, phase, spread);
    wait_crossings(80);
    for (int lane = 0; lane < LANES; lane++)
      check_counters_zero(lane, 1'b1);
    check_status(8'hFF, 8'h00, 1'b1);
  endtask

  task automatic test_relock();
    longint skew[LANES];
    longint phase[LANES];
    int lane;
    int leading;
    bit [31:0] data;
    int long_lanes[2];
    int short_lanes[$];
    setup_lanes(1'b1);
    for (int i = 0; i < LANES; i++)
      skew[i] = random_range(4, 8);
    random_phases(phase);
    start_traffic(skew, phase, 8);
    wait_crossings(6);
    leading = random_range(0, LANES - 1);
    for (int i = 0; i < 20; i++) begin
      lane = i < LANES ? i : random_range(0, LANES - 1);
      if (i == 6)
        lane = leading;
      if (i == 15)
        lane = leading;
      relock(lane, i == 6 ? -8 : i == 15 ? 8 : 0, random_range(5000, 200000));
      $display("relock %0d: lane %0d, %0d words of skew, phase %0d ps", i, lane,
               link_skew_words[lane], link_phase[lane]);
      wait_crossings(7);
      if (i == 10) begin
        // lane error bits are set by the relocks, since a stopped link still shows lock
        apb_read(16'h0008, data);
        if (data[7:0] !== 8'hFF || data[16] !== 1'b1)
          fail($sformatf("STATUS 0x%08h after relocks, all lanes locked and aligned expected", data));
      end
    end
    wait_crossings(4);
    for (int i = 0; i < LANES; i++)
      check_missing(i);

    // Link resets while the link clock stands. Two lanes stand for 128 to 255
    // crossings, and meanwhile each other lane stands for 2 to 250 ns. None may
    // count a stale or partial frame.
    long_lanes[0] = random_range(0, LANES - 1);
    long_lanes[1] = (long_lanes[0] + random_range(1, LANES - 1)) % LANES;
    short_lanes.delete();
    for (int i = 0; i < LANES; i++)
      if (i != long_lanes[0] && i != long_lanes[1])
        short_lanes.push_back(i);
    short_lanes.shuffle();
    fork
      stand_relock(long_lanes[0], longint'(random_range(128, 255)) * crossing_ps + longint'(random32() % 32'(crossing_ps)));
      stand_relock(long_lanes[1], longint'(random_range(128, 255)) * crossing_ps + longint'(random32() % 32'(crossing_ps)));
      begin
        for (int i = 0; i < LANES; i++) begin
          apb_write(lane_address(i, REG_PARTIAL), 32'h0);
          apb_write(lane_address(i, REG_STALE), 32'h0);
        end
        foreach (short_lanes[k]) begin
          stand_relock(short_lanes[k], longint'(random_range(2000, 250000)));
          wait_crossings(random_range(1, 3));
        end
        wait_crossings(6);
        foreach (short_lanes[k])
          check_stand_counters(short_lanes[k]);
      end
    join
    wait_crossings(6);
    check_stand_counters(long_lanes[0]);
    check_stand_counters(long_lanes[1]);
    check_status(8'hFF, 8'hFF, 1'b1);
  endtask

  task automatic check_stand_counters(int lane);
    apb_expect(lane_address(lane, REG_STALE), 0, $sformatf("lane %0d STALE_FRAMES after standing", lane));
    apb_expect(lane_address(lane, REG_PARTIAL), 0, $sformatf("lane %0d PARTIAL_FRAMES after standing", lane));
    check_missing(lane);
  endtask

  task automatic test_resets();
    longint skew[LANES];
    longint phase[LANES];
    bit [31:0] calib_values[LANES][CHANNELS];
    bit [31:0] windows[LANES];
    bit [31:0] data;
    bit slave_error;
    int outcome;

    setup_lanes(1'b0);
    for (int lane = 0; lane < LANES; lane++)
      skew[lane] = random_range(0, 4);
    random_phases(phase);
    start_traffic(skew, phase, 4);
    wait_crossings(6);
    save_config(calib_values, windows);

    // Core reset alone with the links paused. The first frame after it is
    // that of the first release or the next one, so nothing is stale.
    core_reset_paused_links();
    recover_core(calib_values, windows, 1'b1);
    wait_crossings(6);
    for (int lane = 0; lane < LANES; lane++) begin
      check_counters_zero(lane, 1'b0);
      check_missing(lane);
    end

    // link resets, one per word of the frame
    for (int word = 0; word < 8; word++) begin
      link_reset(word, word, LINK_RESET_MIN);
      wait_crossings(1);
    end
    wait_crossings(6);

    // link resets that end just before a header
    for (int lane = 0; lane < LANES; lane++)
      link_reset_before_header(lane, LINK_RESET_MIN);
    wait_crossings(6);

    // A link reset loses the frame in flight and nothing else, so the reader
    // counts no stale, partial or CRC frame.
    for (int lane = 0; lane < LANES; lane++) begin
      check_counters_zero(lane, 1'b0);
      check_missing(lane);
    end

    // APB resets during transfers; the datapath must not notice
    for (int i = 0; i < 4; i++) begin
      fork
        apb_transfer(i % 2 == 0, i % 2 == 0 ? lane_address(i, REG_CRC_ERRORS) : 16'h0000,
                     32'h0, data, slave_error, outcome);
        begin
          #(longint'(random_range(0, 1000 * (10 + 10 * i))) * 10);
          apb_rst_n = 1'b0;
          #(APB_RESET_MIN);
          apb_rst_n = 1'b1;
        end
      join
      // access in the first APB cycle after the reset
      apb_transfer(1'b0, 16'h0000, 32'h0, data, slave_error, outcome, 1'b1);
      if (outcome != 0 || slave_error || data != ID_VALUE)
        fail($sformatf("read in the first cycle after an APB reset: outcome %0d pslverr %b data 0x%08h",
                       outcome, slave_error, data));
      wait_crossings(1);
    end

    // core reset alone while a transfer is in flight, then an access in the
    // first APB cycle after it
    fork
      apb_transfer(1'b0, 16'h0000, 32'h0, data, slave_error, outcome);
      begin
        #(longint'(random_range(0, 60000)));
        core_reset_pulse(CORE_RESET_MIN);
      end
    join
    if (outcome != 0)
      fail("APB transfer at a core reset did not end");
    else if (slave_error ? data != 0 : data != ID_VALUE)
      fail($sformatf("APB read at a core reset: pslverr %b data 0x%08h", slave_error, data));
    apb_transfer(1'b0, 16'h0000, 32'h0, data, slave_error, outcome);
    if (outcome != 0 || (!slave_error && data != ID_VALUE) || (slave_error && data != 0))
      fail($sformatf("first APB read after a core reset: outcome %0d pslverr %b data 0x%08h",
                     outcome, slave_error, data));
    check_status(8'hFF, 8'h00, 1'b0);
    recover_core(calib_values, windows);
    wait_crossings(6);

    // all resets together
    fork
      core_reset_pulse(CORE_RESET_MIN);
      begin
        apb_rst_n = 1'b0;
        #(APB_RESET_MIN);
        apb_rst_n = 1'b1;
      end
      begin
        rx_rst_n = 8'h00;
        for (int lane = 0; lane < LANES; lane++)
          set_expect(lane, link_crossing_at(lane, $time) - 1, link_crossing_at(lane, $time) + 6,
                     EXPECT_EITHER);
        #(LINK_RESET_MIN);
        rx_rst_n = 8'hFF;
      end
    join
    apb_transfer(1'b0, 16'h0000, 32'h0, data, slave_error, outcome, 1'b1);
    if (outcome != 0 || (!slave_error && data != ID_VALUE) || (slave_error && data != 0))
      fail($sformatf("read in the first cycle after all resets: outcome %0d pslverr %b data 0x%08h",
                     outcome, slave_error, data));
    recover_core(calib_values, windows);
    wait_crossings(6);
    for (int lane = 0; lane < LANES; lane++) begin
      bit [31:0] counts[4];
      apb_read(lane_address(lane, REG_STATUS), data);
      if (data[0] !== 1'b1 || data[2] !== 1'b0)
        fail($sformatf("lane %0d STATUS 0x%08h, lock expected", lane, data));
      for (int a = 0; a < 4; a++)
        apb_read(lane_address(lane, REG_CRC_ERRORS + a), counts[a]);
      $display("lane %0d counters: CRC %0d, partial %0d, missing %0d, stale %0d", lane, counts[0],
               counts[1], counts[2], counts[3]);
      check_missing(lane);
    end
  endtask

  // A core or APB reset at every APB cycle of a transfer, reads and writes.
  task automatic test_apb_reset();
    bit [31:0] data;
    bit [31:0] value;
    bit slave_error;
    int outcome;
    int length;
    longint reset_time;
    bit must_fail;

    apb_expect(16'h0000, ID_VALUE, "ID");
    apb_write(16'h0004, 32'h123);
    length = apb_last_cycles;
    $display("an APB write takes %0d cycles of apb_clk", length);

    for (int kind = 0; kind < 2; kind++)
      for (int offset = -1; offset <= length + 3; offset++)
        for (int write = 0; write < 2; write++) begin
          value = random32() & 32'hFFF;
          // the transfer drives psel after the second edge, so offset 0 is its setup cycle
          fork
            begin
              @(posedge apb_clk);
              apb_transfer(write[0], write ? 16'h0004 : 16'h0000, value, data, slave_error, outcome);
            end
            begin
              @(posedge apb_clk);
              #((offset + 1) * APB_PERIOD + longint'(random32() % 32'(APB_PERIOD)));
              reset_time = $time;
              if (kind == 0) begin
                core_reset_pulse(CORE_RESET_MIN);
              end else begin
                apb_rst_n = 1'b0;
                #(APB_RESET_MIN);
                apb_rst_n = 1'b1;
              end
            end
          join
          // the core cannot have seen the request before one core cycle past the setup edge
          must_fail = reset_time < apb_setup_time + APB_PERIOD + core_period;
          if (kind == 0) begin
            if (outcome != 0)
              fail($sformatf("core reset at offset %0d: %s transfer did not end", offset,
                             write ? "write" : "read"));
            else if (must_fail && !slave_error && reset_time <= $time)
              fail($sformatf("core reset at offset %0d: %s ended without pslverr", offset,
                             write ? "write" : "read"));
            else if (!write && (slave_error ? data != 0 : data != ID_VALUE))
              fail($sformatf("core reset at offset %0d: read gave pslverr %b data 0x%08h", offset,
                             slave_error, data));
            repeat (10) @(posedge apb_clk);
            apb_expect(16'h0004, 32'h0, $sformatf("CONTROL after a core reset at offset %0d", offset));
          end else begin
            if (outcome == 2)
              fail($sformatf("APB reset at offset %0d: transfer hung", offset));
            else if (outcome == 0 && !write && data != ID_VALUE && !slave_error)
              fail($sformatf("APB reset at offset %0d: read data 0x%08h", offset, data));
          end
          value = random32() & 32'hFFF;
          apb_write(16'h0004, value);
          apb_expect(16'h0004, value, "CONTROL after the reset");
          apb_expect(16'h0000, ID_VALUE, "ID after the reset");
        end

    // transfers that start while the core is in reset
    fork
      core_reset_pulse(10 * APB_PERIOD);
      begin
        repeat (4) @(posedge apb_clk);
        apb_transfer(1'b0, 16'h0000, 32'h0, data, slave_error, outcome);
        if (outcome != 0 || !slave_error || data != 0)
          fail($sformatf("read during a core reset: outcome %0d pslverr %b data 0x%08h", outcome,
                         slave_error, data));
      end
    join
    repeat (10) @(posedge apb_clk);
    apb_expect(16'h0000, ID_VALUE, "ID after the reset");

    // A CONTROL write whose setup phase is sampled by the first apb_clk edge
    // after a core reset, an APB reset or both end. A write that meets the
    // core in reset must end with pslverr and leave CONTROL at 0.
    for (int kind = 0; kind < 3; kind++)
      repeat (6) begin
        repeat (random_range(1, 4)) @(posedge apb_clk);
        #(longint'(random32() % 32'(APB_PERIOD)));
        fork
          if (kind != 1)
            core_reset_pulse(CORE_RESET_MIN);
          if (kind != 0) begin
            apb_rst_n = 1'b0;
            #(kind == 2 ? CORE_RESET_MIN : APB_RESET_MIN);
            apb_rst_n = 1'b1;
          end
        join
        value = 32'(random_range(1, 4095));
        apb_transfer(1'b1, 16'h0004, value, data, slave_error, outcome, 1'b1);
        if (outcome != 0 || (kind == 1 && slave_error))
          fail($sformatf("write in the first cycle after reset %0d: outcome %0d pslverr %b", kind,
                         outcome, slave_error));
        apb_expect(16'h0004, slave_error ? 32'h0 : value,
                   $sformatf("CONTROL written in the first cycle after reset %0d", kind));
        if (kind == 0)
          $display("write in the first cycle after a core reset: pslverr %b", slave_error);
      end
  endtask

  // Read of lane STATUS with a link reset edge inside it. The read starts once
  // the handshake of the last transfer is over, at an APB edge 100 to 900 ps
  // ahead of a core edge, so that the core edges after each of its next APB
  // edges keep their count. The reset moves to level in the middle of the core
  // cycle that ends at edge offset, counted from the first core edge after the
  // setup phase.
  task automatic status_read_with_reset(int lane, int offset, bit level, output bit [31:0] data);
    longint setup_edge_time;
    longint reference;
    bit slave_error;
    int outcome;

    repeat (8) @(posedge apb_clk);
    forever begin
      @(posedge apb_clk);
      #(INPUT_DELAY);
      setup_edge_time = apb_rise_time + APB_PERIOD;
      reference = cycle;
      while (time_of_edge(reference) <= setup_edge_time)
        reference++;
      if (time_of_edge(reference) - setup_edge_time >= 100 && time_of_edge(reference) - setup_edge_time <= 900)
        break;
    end
    fork
      apb_transfer(1'b0, lane_address(lane, REG_STATUS), 32'h0, data, slave_error, outcome, 1'b1);
      begin
        #(time_of_edge(reference + offset) - core_period / 2 - $time);
        rx_rst_n[lane] = level;
      end
    join
    if (outcome != 0 || slave_error)
      fail($sformatf("lane %0d STATUS read: outcome %0d, pslverr %b", lane, outcome, slave_error));
  endtask

  // Bit 2 of lane STATUS is the link reset as the lane's core side sees it. It
  // is set as the reset falls and cleared at the second core edge after the
  // reset rises. The edge at which a read takes its data is found first on
  // lane 0, as the last one that still sees a reset falling just ahead of it.
  // The links run no clock here, which the core side does not need.
  task automatic check_link_reset_status();
    bit [31:0] data;
    int low;
    int high;
    int sample;

    rx_rst_n = 8'hFF;
    low = 0;
    high = 64;
    while (high - low > 1) begin
      sample = (low + high) / 2;
      status_read_with_reset(0, sample, 1'b0, data);
      #(LINK_RESET_MIN);
      rx_rst_n[0] = 1'b1;
      if (data[2])
        low = sample;
      else
        high = sample;
    end
    sample = low;
    $display("a lane STATUS read takes its data at core edge %0d after the APB setup phase", sample);

    for (int lane = 0; lane < LANES; lane++) begin
      status_read_with_reset(lane, sample, 1'b0, data);
      if (data[2] !== 1'b1)
        fail($sformatf("lane %0d STATUS 0x%08h, link reset falling before the read edge not seen", lane, data));
      status_read_with_reset(lane, sample - 1, 1'b1, data);
      if (data[2] !== 1'b1)
        fail($sformatf("lane %0d STATUS 0x%08h, link reset seen to end one core edge after it rose", lane, data));
      status_read_with_reset(lane, sample + 1, 1'b0, data);
      if (data[2] !== 1'b0)
        fail($sformatf("lane %0d STATUS 0x%08h, link reset falling after the read edge seen", lane, data));
      status_read_with_reset(lane, sample - 2, 1'b1, data);
      if (data[2] !== 1'b0)
        fail($sformatf("lane %0d STATUS 0x%08h, link reset not seen to end two core edges after it rose", lane, data));
    end
    rx_rst_n = 8'h00;
  endtask

  task automatic test_config();
    longint skew[LANES];
    longint phase[LANES];
    bit [31:0] value;
    bit [31:0] data;
    int word;
    int used[$];

    // reset values and masks
    apb_expect(16'h0000, ID_VALUE, "ID");
    apb_expect(16'h0002, ID_VALUE, "ID with address bits [1:0] set");
    apb_expect(16'h0004, 32'h0, "CONTROL");
    apb_expect(16'h0008, 32'h0, "STATUS");
    apb_write(16'h0004, 32'hFFFF_FFFF);
    apb_expect(16'h0004, 32'h0000_0FFF, "CONTROL");
    apb_write(16'h0000, 32'h0);
    apb_expect(16'h0000, ID_VALUE, "ID after a write");
    apb_write(16'h0008, 32'hFFFF_FFFF);
    apb_expect(16'h0008, 32'h0, "STATUS after a write");
    // REVISION is read-only, its bits [31:4] read 0, and writes leave it
    apb_read(16'h000C, data);
    if (data[31:4] !== 28'h0)
      fail($sformatf("REVISION reads 0x%08h, bits [31:4] not 0", data));
    if (data !== REVISION_VALUE)
      fail($sformatf("REVISION reads 0x%08h, expected 0x%08h", data, REVISION_VALUE));
    apb_write(16'h000C, 32'hFFFF_FFFF);
    apb_expect(16'h000C, REVISION_VALUE, "REVISION after a write of all ones");
    apb_write(16'h000C, ~REVISION_VALUE & 32'h0000_000F);
    apb_expect(16'h000E, REVISION_VALUE, "REVISION with address bits [1:0] set, after a write of its complement");
    for (int lane = 0; lane < LANES; lane++) begin
      apb_expect(lane_address(lane, REG_WINDOW), 32'h3100, $sformatf("lane %0d WINDOW", lane));
      apb_expect(lane_address(lane, REG_STATUS), 32'h4, $sformatf("lane %0d STATUS in link reset", lane));
      apb_expect(lane_address(lane, random_range(0, 23)), 32'h0, $sformatf("lane %0d CALIB", lane));
      for (int a = REG_CRC_ERRORS; a <= REG_STALE; a++)
        apb_expect(lane_address(lane, a), 32'h0, $sformatf("lane %0d counter %0d", lane, a));
    end
    check_link_reset_status();
    write_calib(3, 5, 32'hFFFF_FFFF);
    apb_expect(lane_address(3, 5), CALIB_MASK, "CALIB mask");
    write_window(6, 32'hFFFF_FFFF);
    apb_expect(lane_address(6, REG_WINDOW), WINDOW_MASK, "WINDOW mask");
    write_window(6, 32'h3100);

    // unmapped addresses read 0 and ignore writes
    for (int i = 0; i < 12; i++) begin
      case (i % 4)
        0: word = 4 * random_range(4, 1023);
        1: word = int'(lane_address(random_range(0, 7), random_range(24, 31)));
        2: word = int'(lane_address(random_range(0, 7), random_range(38, 127)));
        default: word = 16'h6000 + 4 * random_range(0, 10239);
      endcase
      apb_write(16'(word), 32'hFFFF_FFFF);
      apb_expect(16'(word), 32'h0, "unmapped address");
    end
    apb_expect(16'h0004, 32'h0000_0FFF, "CONTROL after unmapped writes");
    for (int lane = 0; lane < LANES; lane++)
      apb_expect(lane_address(lane, REG_STALE), 32'h0, "counter after unmapped writes");

    // template words, all 32 bits, in lanes 0 and 7 and a sample of the others
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < (lane == 0 || lane == 7 ? 24 : 4); k++) begin
        word = random_range(0, 255);
        value = random32();
        write_template(lane, word, value);
        apb_expect(template_address(lane, word), value, $sformatf("lane %0d template %0d", lane, word));
      end
    // and every calibration word of lane 2
    for (int c = 0; c < CHANNELS; c++) begin
      value = random32();
      write_calib(2, c, value);
    end
    for (int c = 0; c < CHANNELS; c++)
      apb_expect(lane_address(2, c), model.calib[2][c].current(), $sformatf("lane 2 CALIB %0d", c));

    // traffic, then writes that race it
    rx_rst_n = 8'hFF;
    setup_lanes(1'b1);
    for (int lane = 0; lane < LANES; lane++)
      skew[lane] = random_range(0, 3);
    random_phases(phase);
    start_traffic(skew, phase, 3, 4095);
    wait_crossings(4);
    check_status(8'hFF, 8'h00, 1'b1);
    for (int lane = 0; lane < LANES; lane++)
      apb_expect(lane_address(lane, REG_STATUS), 32'h1, $sformatf("lane %0d STATUS", lane));

    for (int i = 0; i < 24; i++) begin
      int lane;
      lane = i % LANES;
      used.delete();
      for (int k = 0; k < stream[lane].rising_codes.size(); k++)
        if (model.window[lane].current()[5:0] <= stream[lane].rising_codes[k]
            && stream[lane].rising_codes[k] <= model.window[lane].current()[13:8])
          used.push_back(int'(stream[lane].rising_codes[k]));
      word = {2'(random32()), 6'(used[random_range(0, used.size() - 1)])};
      value = {2'(random32()), 10'(random_range(0, 150)), 10'(random_range(0, 300)), 10'(random_range(128, 1023))};
      write_template(lane, word, value);
      write_calib(lane, random_range(0, 23), {1'b1, 10'h0, 2'(random32()), 12'(random_range(16, 160)), 8'(random_range(0, 31))});
    end
    wait_crossings(4);
    $display("most state hypotheses held for one channel: %0d", model.max_hypotheses);
    for (int lane = 0; lane < LANES; lane++) begin
      check_counters_zero(lane, 1'b1);
      apb_write(lane_address(lane, REG_MISSING), 32'h0);
      apb_expect(lane_address(lane, REG_MISSING), 32'h0, "MISSING_FRAMES after its clear");
    end
  endtask

  task automatic test_link_errors();
    longint skew[LANES];
    longint phase[LANES];
    longint now_crossing;
    longint first;
    longint latest_words;
    longint shift;
    bit [31:0] data;

    setup_lanes(1'b1);
    for (int lane = 0; lane < LANES; lane++)
      skew[lane] = random_range(0, 3);
    random_phases(phase);
    skew[6] = 3;
    start_traffic(skew, phase, 3);
    wait_crossings(3);
    for (int lane = 0; lane < LANES; lane++)
      clear_counters(lane);

    now_crossing = link_crossing_at(0, $time) + 6;
    // CRC errors
    stream[1].inject[now_crossing] = INJECT_CRC;
    stream[2].inject[now_crossing + 1] = INJECT_CRC;
    stream[2].inject[now_crossing + 2] = INJECT_CRC;
    set_expect(1, now_crossing, now_crossing, EXPECT_MISSING);
    set_expect(2, now_crossing + 1, now_crossing + 2, EXPECT_MISSING);
    // one bad header, lock kept
    stream[3].inject[now_crossing + 3] = INJECT_HEADER;
    set_expect(3, now_crossing + 3, now_crossing + 3, EXPECT_MISSING);
    // eight bad headers: lock lost at the third, regained at the third good one
    for (int k = 0; k < 8; k++)
      stream[4].inject[now_crossing + k] = INJECT_HEADER;
    set_expect(4, now_crossing, now_crossing + 9, EXPECT_MISSING);
    // an old frame in the place of a new one
    stream[5].inject[now_crossing + 2] = INJECT_STALE;
    set_expect(5, now_crossing + 2, now_crossing + 2, EXPECT_MISSING);
    // Lane 6 loses its lock like lane 4 while its reader holds a frame with the
    // tag of the first frame written after the relock. No word of the frames
    // with bad headers, of the hunt or of the verify frames may reach the
    // buffer, or it would fill up while the reader waits and the frames after
    // the relock would be lost. The held frame is issued at its release, and the
    // frame of the same crossing behind it is discarded as stale.
    stream[6].send_ahead(now_crossing - 1, 11);
    for (int k = 0; k < 8; k++)
      stream[6].inject[now_crossing + k] = INJECT_HEADER;
    set_expect(6, now_crossing - 1, now_crossing + 9, EXPECT_MISSING);
    // On every lane, three bad headers lose the lock and two do not. A good
    // header clears the bad count, so two bad ones on each side of it keep the
    // lock as well, and the frames of that header and the next one are issued.
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 12; k <= 14; k++)
        stream[lane].inject[now_crossing + k] = INJECT_HEADER;
      set_expect(lane, now_crossing + 12, now_crossing + 16, EXPECT_MISSING);
      stream[lane].inject[now_crossing + 20] = INJECT_HEADER;
      stream[lane].inject[now_crossing + 21] = INJECT_HEADER;
      set_expect(lane, now_crossing + 20, now_crossing + 21, EXPECT_MISSING);
      for (int k = 23; k <= 27; k++)
        if (k != 25) begin
          stream[lane].inject[now_crossing + k] = INJECT_HEADER;
          set_expect(lane, now_crossing + k, now_crossing + k, EXPECT_MISSING);
        end
    end

    first = now_crossing;
    while (link_crossing_at(4, $time) < first + 4)
      @(negedge core_clk);
    apb_read(lane_address(4, REG_STATUS), data);
    if (data[0] !== 1'b0)
      fail($sformatf("lane 4 STATUS 0x%08h, lock expected low after three bad headers", data));
    wait_crossings(12);
    apb_read(lane_address(4, REG_STATUS), data);
    if (data[0] !== 1'b1)
      fail($sformatf("lane 4 STATUS 0x%08h, lock expected back", data));
    while (current_release() < now_crossing + 30 - align_first)
      @(negedge core_clk);

    apb_expect(lane_address(1, REG_CRC_ERRORS), 1, "lane 1 CRC_ERRORS");
    apb_expect(lane_address(2, REG_CRC_ERRORS), 2, "lane 2 CRC_ERRORS");
    apb_expect(lane_address(5, REG_STALE), 1, "lane 5 STALE_FRAMES");
    apb_expect(lane_address(6, REG_STALE), 1, "lane 6 STALE_FRAMES");
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane != 1 && lane != 2)
        apb_expect(lane_address(lane, REG_CRC_ERRORS), 0, $sformatf("lane %0d CRC_ERRORS", lane));
      if (lane != 5 && lane != 6)
        apb_expect(lane_address(lane, REG_STALE), 0, $sformatf("lane %0d STALE_FRAMES", lane));
      apb_expect(lane_address(lane, REG_PARTIAL), 0, $sformatf("lane %0d PARTIAL_FRAMES", lane));
      check_missing(lane);
    end
    check_status(8'hFF, 8'hFF, 1'b1);

    // Only a write of 1 to bit 1 of lane STATUS clears the error bit. A write
    // with every other bit set, and writes of ones elsewhere in the lane, leave it.
    for (int lane = 0; lane < LANES; lane++) begin
      apb_write(lane_address(lane, REG_STATUS), 32'hFFFF_FFFD);
      apb_write(lane_address(lane, random_range(24, 31)), 32'hFFFF_FFFF);
      apb_write(lane_address(lane, random_range(38, 127)), 32'hFFFF_FFFF);
      apb_expect(lane_address(lane, REG_STATUS), 32'h3, $sformatf("lane %0d STATUS after writes elsewhere", lane));
    end
    check_status(8'hFF, 8'hFF, 1'b1);
    for (int lane = 0; lane < LANES; lane++) begin
      apb_write(lane_address(lane, REG_STATUS), 32'h2);
      apb_expect(lane_address(lane, REG_STATUS), 32'h1, $sformatf("lane %0d STATUS after the clear", lane));
    end
    check_status(8'hFF, 8'h00, 1'b1);

    // Each lane in turn, lane 6 first, leads the latest lane by four words
    // more than the buffer absorbs, so the peak occupancy (skew plus 5.6
    // words) passes the depth in the middle of a frame.
    for (int k = 0; k < LANES; k++) begin
      int lane;
      lane = (6 + k) % LANES;
      latest_words = 0;
      for (int other = 0; other < LANES; other++)
        if (other != lane && link_skew_words[other] > latest_words)
          latest_words = link_skew_words[other];
      shift = latest_words - (BUFFER_DEPTH - 8) - 4 - link_skew_words[lane];
      relock(lane, shift, 20000);
      set_expect(lane, link_crossing_at(lane, $time) - 4, link_crossing_at(lane, $time) + 40, EXPECT_EITHER);
      wait_crossings(12);
      apb_read(lane_address(lane, REG_PARTIAL), data);
      if (data == 0)
        fail($sformatf("lane %0d PARTIAL_FRAMES did not count with too much skew", lane));
      apb_read(lane_address(lane, REG_MISSING), data);
      if (data == 0)
        fail($sformatf("lane %0d MISSING_FRAMES did not count with too much skew", lane));
      apb_read(lane_address(lane, REG_STATUS), data);
      if (data[1] !== 1'b1)
        fail($sformatf("lane %0d STATUS 0x%08h, error bit not set again after its clear", lane, data));
      relock(lane, -shift, 20000);
      wait_crossings(8);
      check_missing(lane);
    end
    for (int lane = 0; lane < LANES; lane++)
      apb_expect(lane_address(lane, REG_CRC_ERRORS), lane == 1 ? 1 : lane == 2 ? 2 : 0,
                 $sformatf("lane %0d CRC_ERRORS after the overflows", lane));

    // Every error counter clears on a write after it has counted, in every
    // lane. Each lane gets a frame that fails its CRC and, two crossings later,
    // an old frame in the place of a new one. PARTIAL_FRAMES and MISSING_FRAMES
    // have counted in the overflows above. Each counter must have counted
    // before its clear and read 0 after it (MISSING_FRAMES within the model's
    // count of zero-energy crossings since the clear).
    clear_after_count();

    // Counter clear against a count. Lane 7's link stops, so every release
    // counts a missing frame, and clears of MISSING_FRAMES start in every
    // cycle of the crossing. A count that beat the clear would leave the old
    // value plus one, well above the model's range.
    link_run[7] = 1'b0;
    wait (!link_running[7]);
    first = link_crossing_at(7, $time);
    set_expect(7, first - 1, first, EXPECT_EITHER);
    set_expect(7, first + 1, first + 2000, EXPECT_MISSING);
    wait_crossings(4);
    clear_sweep(7);
  endtask

  task automatic clear_after_count();
    string names[4];
    bit [31:0] counts[4];
    bit [31:0] lane0_counts[4];
    longint crossing;

    names = '{"CRC_ERRORS", "PARTIAL_FRAMES", "MISSING_FRAMES", "STALE_FRAMES"};
    crossing = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (link_crossing_at(lane, $time) + 3 > crossing)
        crossing = link_crossing_at(lane, $time) + 3;
    for (int lane = 0; lane < LANES; lane++) begin
      stream[lane].inject[crossing] = INJECT_CRC;
      stream[lane].inject[crossing + 2] = INJECT_STALE;
      set_expect(lane, crossing, crossing, EXPECT_MISSING);
      set_expect(lane, crossing + 2, crossing + 2, EXPECT_MISSING);
    end
    while (current_release() < crossing + 4 - align_first)
      @(negedge core_clk);
    for (int lane = 0; lane < LANES; lane++) begin
      // PARTIAL_FRAMES and MISSING_FRAMES were read nonzero in the overflows,
      // and nothing has cleared them since.
      apb_read(lane_address(lane, REG_CRC_ERRORS), counts[0]);
      apb_read(lane_address(lane, REG_STALE), counts[3]);
      if (counts[0] != (lane == 1 ? 2 : lane == 2 ? 3 : 1))
        fail($sformatf("lane %0d CRC_ERRORS %0d before its clear, %0d expected", lane, counts[0],
                       lane == 1 ? 2 : lane == 2 ? 3 : 1));
      if (counts[3] == 0)
        fail($sformatf("lane %0d STALE_FRAMES 0 before its clear, a count expected", lane));
      clear_counters(lane);
      for (int a = 0; a < 4; a++)
        if (a != 2)
          apb_expect(lane_address(lane, REG_CRC_ERRORS + a), 32'h0,
                     $sformatf("lane %0d %s after its clear", lane, names[a]));
      check_missing(lane);
      if (lane == 0)
        lane0_counts = counts;
    end
    $display("every lane's error counters cleared after counting (lane 0: CRC_ERRORS %0d, STALE_FRAMES %0d before)",
             lane0_counts[0], lane0_counts[3]);
  endtask

  task automatic clear_sweep(int lane);
    bit [24:0] phases;
    longint offset;
    int tries;
    phases = '0;
    tries = 0;
    while (phases != '1 && tries < 150) begin
      repeat (random_range(0, 3)) @(posedge apb_clk);
      counter_clear_start[lane] = cycle;
      apb_write(lane_address(lane, REG_MISSING), 32'h0);
      counter_clear_end[lane] = cycle;
      offset = apb_start_edge - align_base;
      phases[offset - 25 * floor_div(offset, 25)] = 1'b1;
      check_missing(lane);
      tries++;
    end
    if (phases != '1)
      fail($sformatf("MISSING_FRAMES clears cover crossing cycles %b only", phases));
    $display("lane %0d: %0d clears of MISSING_FRAMES over every cycle of the crossing", lane, tries);
  endtask

  task automatic check_realign_counters(int stale, int missing, int crc, string what);
    for (int lane = 0; lane < LANES; lane++) begin
      apb_expect(lane_address(lane, REG_STALE), stale, $sformatf("lane %0d STALE_FRAMES after %s", lane, what));
      apb_expect(lane_address(lane, REG_MISSING), missing, $sformatf("lane %0d MISSING_FRAMES after %s", lane, what));
      apb_expect(lane_address(lane, REG_PARTIAL), 0, $sformatf("lane %0d PARTIAL_FRAMES after %s", lane, what));
      apb_expect(lane_address(lane, REG_CRC_ERRORS), crc, $sformatf("lane %0d CRC_ERRORS after %s", lane, what));
    end
  endtask

  task automatic test_recover();
    longint skew[LANES];
    longint phase[LANES];
    int latest;
    longint crossing;
    longint edge_number;
    int delays[6];
    bit [31:0] data;

    setup_lanes(1'b1);
    random_phases(phase);
    for (int lane = 0; lane < LANES; lane++)
      skew[lane] = random_range(0, 2);
    latest = random_range(0, LANES - 1);
    skew[latest] = 3;
    phase[latest] = crossing_ps / 8 - 1;
    start_traffic(skew, phase, 3);
    wait_crossings(4);
    for (int lane = 0; lane < LANES; lane++)
      clear_counters(lane);

    // The latest lane slows down by six words during one frame and catches
    // up during the next, so that frame is late for its release. Fewer words
    // are not enough, because the reader takes each word as it arrives.
    crossing = link_crossing_at(latest, $time) + 2;
    excursion_step[latest] = 6 * crossing_ps / 8 / 16;
    excursion_half[latest] = 16 * crossing;
    set_expect(latest, crossing, crossing, EXPECT_MISSING);
    $display("lane %0d: frame of crossing %0d six words late", latest, crossing);
    wait_crossings(8);
    apb_expect(lane_address(latest, REG_STALE), 1, "STALE_FRAMES of the late lane");
    for (int lane = 0; lane < LANES; lane++)
      check_missing(lane);

    // bc_zero that agrees with the running count
    edge_number = next_agreeing_edge(cycle + 50);
    realign(edge_number, release_delay);
    wait_crossings(4);

    // Other release delays, each realigned by bc_zero. The crossings around
    // each change carry no rising edge, so the towers are zero and the state
    // file is empty whichever crossings the lanes release in between.
    //
    // The fourth delay is 20 cycles shorter than the third. The running
    // release of tag 255 would come 5 cycles before the realigning release of
    // tag 0 and is withheld, so every lane still holds frame 255 at that
    // release, finds it older and discards it. Frame 0 then follows and is
    // discarded as not newer than the last released tag, and frame 1 is in time
    // for its release. Each lane must count exactly two stale frames and one
    // missing frame.
    //
    // The sixth delay is again 20 cycles shorter than the fifth, and frame 255
    // is discarded in the same way. This time the frames of crossings 0 and 1
    // fail their CRC and the frame of crossing 2 carries tag 1. All 24 words are
    // in the buffer at the release of tag 0, and the reader takes one per cycle
    // from the cycle after that release, so the frame with tag 1 is whole one
    // cycle before its own release and must be issued. A reader that kept frame
    // 255 for one cycle more would miss that release.
    delays = '{release_delay + 1, release_delay + 13, release_delay + 40, release_delay + 20,
               release_delay + 46, release_delay + 26};
    foreach (delays[i]) begin
      longint quiet_first;
      longint tag_zero;
      if (i == 3 || i == 5)
        for (int lane = 0; lane < LANES; lane++)
          clear_counters(lane);
      quiet_first = 0;
      for (int lane = 0; lane < LANES; lane++)
        if (link_crossing_at(lane, $time) + 2 > quiet_first)
          quiet_first = link_crossing_at(lane, $time) + 2;
      edge_number = next_agreeing_edge(cycle + 50);
      tag_zero = 256 * ((edge_number - bc_zero_edge) / (256 * 25));
      for (int lane = 0; lane < LANES; lane++)
        stream[lane].set_quiet(quiet_first, tag_zero + 3);
      if (i == 5)
        for (int lane = 0; lane < LANES; lane++) begin
          stream[lane].inject[tag_zero] = INJECT_CRC;
          stream[lane].inject[tag_zero + 1] = INJECT_CRC;
          stream[lane].send_ahead(tag_zero + 2, -1);
        end
      while (current_release() < quiet_first - align_first + 2)
        @(negedge core_clk);
      apb_write(16'h0004, 32'(delays[i]));
      tp_zero_only = 1'b1;
      tp_zero_until = edge_number + delays[i] + 2 + 20;
      tp_ignore_until = cycle;
      release_delay = -1;
      realign(edge_number, delays[i]);
      while (cycle < tp_zero_until + 1)
        @(negedge core_clk);
      tp_zero_only = 1'b0;
      wait_crossings(6);
      $display("release delay %0d: tower 0 of crossing %0d at edge %0d", delays[i], align_first,
               align_base + 18);
      if (i == 3)
        check_realign_counters(2, 1, 0, "the shorter delay");
      if (i == 5)
        check_realign_counters(1, 2, 2, "the shorter delay with the reader kept busy");
    end
    apb_read(16'h0008, data);
    if (data[16] !== 1'b1)
      fail("STATUS aligned bit low after realignment");
  endtask

  // Realignment with release delays below 23. Each bc_zero comes offset cycles
  // after a running release R, and the front end's count jumps to 0 at the frame
  // after R's, so the realigned count finds its frames. Where R is fewer than 25
  // cycles before B + RD + 2 the realigning release is withheld and tag 1 comes
  // first, so every lane's releases stay 25 cycles apart or more and crossing R
  // gives all six towers. Offsets past 22 - RD, and RD of 23, release tag 0 at
  // R + 25 or later. A withheld case moves the releases 23 - RD - offset
  // cycles earlier against the frames, so the links start with 12 words of
  // margin and one case with a late tag 0 (RD 22, offset 24) gives 23 back.
  task automatic test_short_delay();
    longint skew[LANES];
    longint phase[LANES];
    int delays[9];
    int offsets[9];
    longint crossing;
    longint zero_crossing;

    delays = '{1, 22, 1, 12, 0, 12, 1, 23, 22};
    offsets = '{7, 24, 0, 0, 22, 10, 22, 0, 0};
    setup_lanes(1'b1);
    for (int lane = 0; lane < LANES; lane++)
      skew[lane] = 0;
    random_phases(phase);
    start_traffic(skew, phase, 12);
    wait_crossings(4);

    foreach (delays[i]) begin
      apb_write(16'h0004, 32'(delays[i]));
      crossing = 0;
      for (int lane = 0; lane < LANES; lane++)
        if (link_crossing_at(lane, $time) + 2 > crossing)
          crossing = link_crossing_at(lane, $time) + 2;
      zero_crossing = 256 * (crossing / 256 + 1);
      for (int lane = 0; lane < LANES; lane++) begin
        jump_crossings[lane] = zero_crossing - crossing - 1;
        jump_half[lane] = 16 * (crossing + 1);
        // frames before the new count's first release may be dropped as older
        set_expect(lane, zero_crossing, zero_crossing + 4, EXPECT_EITHER);
      end
      if (release_edge_of(crossing) + offsets[i] < cycle + 2)
        fail($sformatf("short_delay: the release of crossing %0d has passed", crossing));
      realign(release_edge_of(crossing) + offsets[i], delays[i], zero_crossing);
      $display("release delay %0d, bc_zero %0d cycles after the release of crossing %0d: tag %0d released first, at edge %0d",
               delays[i], offsets[i], crossing, align_first - zero_crossing, align_base);
      while (cycle < align_base + 25 * 8)
        @(negedge core_clk);
    end

    for (int lane = 0; lane < LANES; lane++) begin
      apb_expect(lane_address(lane, REG_PARTIAL), 0, $sformatf("lane %0d PARTIAL_FRAMES", lane));
      check_missing(lane);
    end
  endtask

  // Buffer full. A frame with a later crossing's tag holds the reader, so the
  // buffer of every lane fills from a frame boundary while the releases go on.
  // All lanes run on the same link timing and get the same frames.
  localparam longint OVERFLOW_LEAD = 4;
  localparam longint OVERFLOW_GUARD = 1000;

  longint overflow_shift;
  longint overflow_counts[4];

  function automatic longint release_edge_of(longint crossing);
    return align_base + 25 * (crossing - align_first);
  endfunction

  // The reader takes its first word at edge R + 3 after the release at edge R
  // (input register, bank swap, read). The write side samples the read pointer
  // through two stages, the first at the link edge that retimes a word, and
  // writes that word two link edges later. A word that finds the buffer full
  // before the drain is therefore written when this margin is positive.
  function automatic longint drain_margin(int lane, longint frame, int word, longint drained);
    return link_edge_time(lane, 16 * frame + 2 * word + 2) - time_of_edge(release_edge_of(drained) + 3);
  endfunction

  function automatic longint first_after_drain(int lane, longint drained);
    longint frame;
    frame = drained + 1;
    while (drain_margin(lane, frame, 0, drained) <= 0)
      frame++;
    return frame;
  endfunction

  // The margin of a word of frame drained + ahead. It is the same for every
  // drained crossing, since a crossing is exactly 25 core cycles.
  function automatic longint margin_ahead(longint ahead, int word);
    longint now_crossing;
    now_crossing = link_crossing_at(0, $time);
    return drain_margin(0, now_crossing + ahead, word, now_crossing);
  endfunction

  // Whether a shift that gives the word this margin keeps the links 2 to 18
  // words ahead of the release, counted from the start of the test.
  function automatic bit shift_fits(longint ahead, int word, longint target);
    longint offset;
    offset = target - margin_ahead(ahead, word) + overflow_shift;
    return offset <= (OVERFLOW_LEAD - 2) * link_word_ps && offset >= (OVERFLOW_LEAD - 18) * link_word_ps;
  endfunction

  // Every link moves later by the same amount, spread over the frame after next.
  task automatic shift_to_margin(longint ahead, int word, longint target);
    longint offset;
    offset = target - margin_ahead(ahead, word);
    for (int lane = 0; lane < LANES; lane++) begin
      shift_total[lane] = offset;
      shift_half[lane] = 16 * (link_crossing_at(lane, $time) + 2);
    end
    overflow_shift += offset;
    wait_crossings(4);
  endtask

  function automatic void overflow_guard(string what, longint margin, bit after);
    if (after ? margin < OVERFLOW_GUARD : margin > -OVERFLOW_GUARD)
      fail($sformatf("overflow set-up: %s is %0d ps from the drain", what, margin));
  endfunction

  // Stall past the depth. The frame of crossing start carries tag
  // start + whole + 1, so the buffer takes frames start + 1 .. start + whole and
  // the first head words of the next one, BUFFER_DEPTH words in all. The next
  // word finds the buffer full, so that frame is truncated, and later frames are
  // dropped whole until the drain. The drain discards the whole frames as stale
  // and the head as partial at the next first word. With twice, the frame of
  // start + whole carries a later tag and holds the reader again after the
  // drain, so the second fill starts with the head and ends exactly at the depth
  // on the last word of a frame, and the next header is dropped.
  task automatic overflow_stall(longint start, bit twice, bit guarded, output longint resumed);
    int whole;
    int head;
    longint drained;
    longint refill;
    longint second;
    longint last;

    whole = BUFFER_DEPTH / 8;
    head = BUFFER_DEPTH % 8;
    drained = start + whole + 1;
    refill = first_after_drain(0, drained);
    second = refill + whole;
    last = twice ? second : drained;
    resumed = first_after_drain(0, last);
    overflow_guard("the word past the depth", drain_margin(0, start + whole + 1, head, drained), 1'b0);
    if (twice) begin
      overflow_guard("the last header dropped", drain_margin(0, refill - 1, 0, drained), 1'b0);
      overflow_guard("the first header written", drain_margin(0, refill, 0, drained), 1'b1);
      overflow_guard("the header past the exact fill", drain_margin(0, second, 0, second), 1'b0);
    end
    if (guarded) begin
      overflow_guard("the last header dropped", drain_margin(0, resumed - 1, 0, last), 1'b0);
      overflow_guard("the first header written", drain_margin(0, resumed, 0, last), 1'b1);
    end

    for (int lane = 0; lane < LANES; lane++) begin
      stream[lane].send_ahead(start, drained - start);
      set_expect(lane, start, drained - 1, EXPECT_MISSING);
      if (twice) begin
        stream[lane].send_ahead(start + whole, second - start - whole);
        set_expect(lane, drained + 1, second - 1, EXPECT_MISSING);
      end
      set_expect(lane, last + 1, resumed - 1, EXPECT_MISSING);
    end
    $display("stall from crossing %0d: drained at %0d%s; header %0d dropped %0d ps and header %0d written %0d ps from the drain",
             start, drained, twice ? $sformatf(", again at %0d", second) : "", resumed - 1,
             drain_margin(0, resumed - 1, 0, last), resumed, drain_margin(0, resumed, 0, last));

    overflow_counts[1] += head > 0 ? 1 : 0;
    overflow_counts[2] += resumed - start - (twice ? 2 : 1);
    overflow_counts[3] += twice ? 2 * whole - 1 : whole;
    while (current_release() < resumed + 3 - align_first)
      @(negedge core_clk);
  endtask

  // Stall up to the depth. The frame of crossing start carries tag start + 1,
  // and the write side sees the drain between the last word that fits and the
  // next one, so nothing is lost. Frame start + 1 is stale, and the reader has
  // a whole crossing to load start + 2 after it.
  task automatic last_word_stall(longint start);
    for (int lane = 0; lane < LANES; lane++) begin
      stream[lane].send_ahead(start, 1);
      set_expect(lane, start, start, EXPECT_MISSING);
    end
    $display("stall from crossing %0d: drained at %0d, word %0d of the fill %0d ps and word %0d %0d ps from the drain",
             start, start + 1, BUFFER_DEPTH,
             drain_margin(0, start + 1 + (BUFFER_DEPTH - 1) / 8, (BUFFER_DEPTH - 1) % 8, start + 1),
             BUFFER_DEPTH + 1, drain_margin(0, start + 1 + BUFFER_DEPTH / 8, BUFFER_DEPTH % 8, start + 1));
    overflow_counts[2] += 1;
    overflow_counts[3] += 1;
    while (current_release() < start + BUFFER_DEPTH / 8 + 4 - align_first)
      @(negedge core_clk);
  endtask

  task automatic check_overflow_counters();
    string names[4];
    names = '{"CRC_ERRORS", "PARTIAL_FRAMES", "MISSING_FRAMES", "STALE_FRAMES"};
    for (int lane = 0; lane < LANES; lane++)
      for (int a = 0; a < 4; a++)
        apb_expect(lane_address(lane, REG_CRC_ERRORS + a), 32'(overflow_counts[a]),
                   $sformatf("lane %0d %s", lane, names[a]));
  endtask

  task automatic test_overflow();
    longint skew[LANES];
    longint phase[LANES];
    longint resumed;
    longint header_targets[4];
    longint word_targets[2];
    longint ahead;

    setup_lanes(1'b0);
    phase[0] = longint'(random32() % 32'(link_word_ps));
    for (int lane = 0; lane < LANES; lane++) begin
      skew[lane] = 0;
      phase[lane] = phase[0];
    end
    start_traffic(skew, phase, OVERFLOW_LEAD);
    overflow_shift = 0;
    overflow_counts = '{default: 0};
    wait_crossings(4);

    // past the depth from a frame boundary, then exactly to the depth
    overflow_stall(link_crossing_at(0, $time) + 3, 1'b1, 1'b1, resumed);
    check_overflow_counters();

    // The write side sees the drain from full just before or just after a
    // header, which is written only in the second case. A header two crossings
    // or more after the drained one leaves its frame time to load.
    header_targets = '{-1300, 300, 700, 1700};
    foreach (header_targets[i]) begin
      ahead = 2;
      while (!shift_fits(ahead, 0, header_targets[i]) && ahead < 8)
        ahead++;
      if (!shift_fits(ahead, 0, header_targets[i]))
        fail($sformatf("overflow set-up: no header can take a margin of %0d ps", header_targets[i]));
      shift_to_margin(ahead, 0, header_targets[i]);
      overflow_stall(link_crossing_at(0, $time) + 3, 1'b0, 1'b0, resumed);
    end

    // The last word that fits comes before the drain and the next one after it.
    // With -2500 ps the next one comes while the write side has seen exactly one
    // read.
    word_targets = '{-2500, -600};
    foreach (word_targets[i]) begin
      if (!shift_fits((BUFFER_DEPTH - 1) / 8, (BUFFER_DEPTH - 1) % 8, word_targets[i]))
        fail($sformatf("overflow set-up: the last word cannot come %0d ps from the drain", word_targets[i]));
      shift_to_margin((BUFFER_DEPTH - 1) / 8, (BUFFER_DEPTH - 1) % 8, word_targets[i]);
      last_word_stall(link_crossing_at(0, $time) + 3);
    end
    check_overflow_counters();
  endtask

  // Core reset alone at its minimum length, in mid-traffic. tp_valid and tp_data
  // are checked after every core edge from the first one in the reset to the
  // first cycle after it: the reset clears both, and nothing is released before
  // the next bc_zero. The reset starts in a cycle with tp_valid high, or with
  // ahead set, in the cycle before a tower.
  task automatic core_reset_in_traffic(bit ahead);
    longint tower_edge;
    longint reset_end;
    int checked;
    bit after;

    tower_edge = release_edge_of(align_first + current_release() + 2) + 18 + 4 * random_range(0, 5);
    while (cycle < tower_edge - ahead)
      @(negedge core_clk);
    if (tp_valid !== !ahead || tp_data === '0)
      fail($sformatf("core reset set-up: tp_valid %b tp_data 0x%024h before the reset", tp_valid, tp_data));
    core_reset_assert();
    reset_end = $time + CORE_RESET_MIN;
    fork
      begin
        #(CORE_RESET_MIN);
        core_reset_release();
      end
    join_none
    checked = 0;
    after = 1'b0;
    while (!after) begin
      @(negedge core_clk);
      checked++;
      after = $time - core_period / 2 > reset_end;
      if (tp_valid !== 1'b0 || tp_data !== '0)
        fail($sformatf("%s: tp_valid %b tp_data 0x%024h, expected 0 and 0",
                       after ? "first core cycle after the reset" : $sformatf("core cycle %0d of the reset", checked),
                       tp_valid, tp_data));
    end
    $display("core reset from %s edge %0d: outputs checked in %0d core cycles of the reset and the one after",
             ahead ? "the cycle before tower" : "tower", tower_edge, checked - 1);
  endtask

  task automatic test_core_reset();
    longint skew[LANES];
    longint phase[LANES];
    bit [31:0] calib_values[LANES][CHANNELS];
    bit [31:0] windows[LANES];

    setup_lanes(1'b0);
    for (int lane = 0; lane < LANES; lane++)
      skew[lane] = random_range(0, 4);
    random_phases(phase);
    start_traffic(skew, phase, 4);
    wait_crossings(6);
    save_config(calib_values, windows);
    for (int k = 0; k < 2; k++) begin
      core_reset_in_traffic(k[0]);
      recover_core(calib_values, windows);
      wait_crossings(4);
      for (int lane = 0; lane < LANES; lane++)
        check_missing(lane);
    end
  endtask

  // The first crossings released after power-up or a core reset, from first on:
  // a run of zero-energy crossings in each lane, which only issued ones may
  // follow. A crossing that fits both outcomes ends no run.
  function automatic void check_zero_run(longint first, int count, output int runs[LANES]);
    longint edge_number;
    bit issued;
    for (int lane = 0; lane < LANES; lane++) begin
      runs[lane] = 0;
      issued = 1'b0;
      for (int n = 0; n < count; n++) begin
        edge_number = release_edge_of(first + n);
        if (count_edges(missing_edges[lane], edge_number, edge_number) != 0) begin
          if (issued)
            fail($sformatf("lane %0d: crossing %0d zero-energy after an issued one", lane, first + n));
          else
            runs[lane]++;
        end else if (count_edges(ambiguous_edges[lane], edge_number, edge_number) == 0) begin
          issued = 1'b1;
        end
      end
    end
  endfunction

  // Power-up with every link locked and sending good frames for 256 crossings
  // before the first bc_zero. The readers drop their idle frame whenever the
  // buffer is nearly full, and no frame may be cut, so no lane counts a partial
  // frame or sets its error bit. The power-up reset clears the state file, so
  // the model knows every entry from the first release on.
  task automatic test_first_release();
    longint skew[LANES];
    longint phase[LANES];
    longint mark_edge;
    longint written_low;
    longint written_high;
    bit [31:0] stale;
    bit [7:0] lane_error;
    int runs[LANES];

    setup_lanes(1'b1);
    for (int lane = 0; lane < LANES; lane++)
      skew[lane] = random_range(0, 4);
    random_phases(phase);
    start_traffic(skew, phase, 4, 0, 1'b0);
    model.cleared_states();
    mark_edge = bc_zero_edge + 256 * 25;

    // before the first release
    while (cycle < mark_edge - 25 * 110)
      @(negedge core_clk);
    check_status(8'hFF, 8'h00, 1'b0);
    for (int lane = 0; lane < LANES; lane++) begin
      apb_expect(lane_address(lane, REG_STATUS), 32'h1, $sformatf("lane %0d STATUS before the first release", lane));
      // Frames 0 on are written, and the idle bank, the buffer and the frame
      // on its way hold six of them at most, so the rest have been dropped.
      written_low = link_crossing_at(lane, $time) - 1;
      apb_read(lane_address(lane, REG_STALE), stale);
      written_high = link_crossing_at(lane, $time);
      $display("lane %0d: STALE_FRAMES %0d before the first release, %0d to %0d frames written", lane, stale,
               written_low, written_high);
      if (longint'(stale) < written_low - 6 || longint'(stale) > written_high)
        fail($sformatf("lane %0d STALE_FRAMES %0d before the first release, %0d to %0d expected", lane, stale,
                       written_low - 6, written_high));
    end
    if (cycle > mark_edge - 30)
      fail("first_release: the reads ran into the first bc_zero");

    // first release, crossing 256
    for (int lane = 0; lane < LANES; lane++)
      steady_from[lane] = 256 + 8;
    realign(mark_edge, release_delay);
    while (current_release() < 12)
      @(negedge core_clk);
    check_zero_run(256, 8, runs);
    lane_error = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d: %0d zero-energy crossings after the first release", lane, runs[lane]);
      lane_error[lane] = missing_edges[lane].size() != 0;
      apb_expect(lane_address(lane, REG_PARTIAL), 0, $sformatf("lane %0d PARTIAL_FRAMES", lane));
      apb_expect(lane_address(lane, REG_CRC_ERRORS), 0, $sformatf("lane %0d CRC_ERRORS", lane));
      check_missing(lane);
    end
    check_status(8'hFF, lane_error, 1'b1);
  endtask

  // Core reset at its minimum length while one link clock stands for 50 to
  // 200 ns. The clock starts again within three link cycles after the reset
  // ends, and the link sends idle words until the header of the first crossing
  // released after the reset. The lane's buffer must start empty. An old frame
  // read from it would carry a tag newer than 0 and hold the reader until the
  // count came round to it, so the first crossing is chosen to leave a whole
  // frame or more between the write pointer and its first code. The lane
  // locks at the third header and must then issue every crossing, with no stale
  // frame counted.
  task automatic test_core_reset_stand();
    longint skew[LANES];
    longint phase[LANES];
    bit [31:0] calib_values[LANES][CHANNELS];
    bit [31:0] windows[LANES];
    int lane;
    int partner;
    int runs[LANES];
    longint first;
    longint stop_time;
    longint restart;
    longint reset_end;
    longint edge_number;
    longint zero_crossing;

    setup_lanes(1'b0);
    for (int i = 0; i < LANES; i++)
      skew[i] = random_range(0, 4);
    random_phases(phase);
    start_traffic(skew, phase, 4);
    wait_crossings(4);
    save_config(calib_values, windows);
    edge_number = next_agreeing_edge(cycle + 40);
    zero_crossing = 256 * ((edge_number - bc_zero_edge) / (256 * 25));

    // stand and core reset
    lane = random_range(0, LANES - 1);
    partner = (lane + random_range(1, LANES - 1)) % LANES;
    first = link_crossing_at(lane, $time) + 2;
    while ((8 * first) % (2 * BUFFER_DEPTH) < 8 || (8 * first) % (2 * BUFFER_DEPTH) > 2 * BUFFER_DEPTH - 16)
      first++;
    stop_time = link_edge_time(lane, 16 * first + 2 * random_range(3, 7)) + 1;
    restart = stop_time + longint'(random_range(50000, 200000));
    // The first edge comes up to one link cycle after link_run rises.
    reset_end = restart - longint'(random_range(0, int'(2 * link_word_ps)));
    set_expect(lane, first, first + 10, EXPECT_MISSING);
    #(stop_time - $time);
    link_run[lane] = 1'b0;
    stream_first[lane] = zero_crossing;
    #(reset_end - CORE_RESET_MIN - $time);
    core_reset_pulse(CORE_RESET_MIN);
    model.cleared_states();
    #(restart - $time);
    link_run[lane] = 1'b1;
    $display("lane %0d: clock stopped in crossing %0d for %0d ps, core reset ended %0d ps before the restart",
             lane, first, restart - stop_time, restart - reset_end);

    // first release after the reset, with two lanes calibrated again
    repeat (10) @(posedge apb_clk);
    apb_write(16'h0004, 32'(release_delay));
    if (next_agreeing_edge(cycle + 40) != edge_number)
      fail("core_reset_stand: the first bc_zero after the reset is late");
    for (int i = 0; i < LANES; i++)
      steady_from[i] = zero_crossing + 8;
    steady_from[lane] = zero_crossing + 2;
    set_expect(lane, zero_crossing, zero_crossing + 1, EXPECT_MISSING);
    fork
      realign(edge_number, release_delay);
      for (int c = 0; c < CHANNELS; c++) begin
        write_calib(lane, c, calib_values[lane][c]);
        write_calib(partner, c, calib_values[partner][c]);
      end
    join
    while (current_release() < 12)
      @(negedge core_clk);
    check_zero_run(zero_crossing, 8, runs);
    $display("lane %0d: %0d zero-energy crossings after the first release, lane %0d (standing): %0d", partner,
             runs[partner], lane, runs[lane]);

    apb_expect(lane_address(lane, REG_STALE), 0, $sformatf("lane %0d STALE_FRAMES", lane));
    apb_expect(lane_address(lane, REG_PARTIAL), 0, $sformatf("lane %0d PARTIAL_FRAMES", lane));
    apb_expect(lane_address(lane, REG_CRC_ERRORS), 0, $sformatf("lane %0d CRC_ERRORS", lane));
    check_missing(lane);
    check_missing(partner);
  endtask

  // CRC_ERRORS past its range. Every link sends frames that fail the CRC and
  // no bc_zero comes, so the readers load and drop frames without releases.
  // The run is far longer than the sign-off list allows (65,539 crossings,
  // about 1.6 ms), so it stays out of that list.
  task automatic test_saturation();
    longint frames;
    longint start;
    longint at[LANES];

    frames = 65540;
    start = time_of_edge(cycle + 20) + 3 * crossing_ps;
    for (int lane = 0; lane < LANES; lane++) begin
      link_origin[lane] = start + floor_div(longint'(lane) * crossing_ps, 64);
      stream_first[lane] = -2;
      stream[lane].set_crc_errors(0, frames - 1);
      link_run[lane] = 1'b1;
    end
    wait_crossings(8);
    for (int lane = 0; lane < LANES; lane++)
      apb_expect(lane_address(lane, REG_STATUS), 32'h3, $sformatf("lane %0d STATUS with CRC errors", lane));

    // Word 7 of the last frame is never retimed, so frames 0 to frames - 2 count.
    for (int lane = 0; lane < LANES; lane++)
      at[lane] = link_edge_time(lane, 16 * frames - 2) + 1;
    set_links_at(1'b0, at);
    wait_crossings(2);
    $display("%0d frames with a CRC error sent on every link", frames - 1);
    for (int lane = 0; lane < LANES; lane++) begin
      apb_expect(lane_address(lane, REG_CRC_ERRORS), 32'hFFFF, $sformatf("lane %0d CRC_ERRORS saturated", lane));
      apb_expect(lane_address(lane, REG_STATUS), 32'h3, $sformatf("lane %0d STATUS", lane));
      for (int a = REG_PARTIAL; a <= REG_STALE; a++)
        apb_expect(lane_address(lane, a), 32'h0, $sformatf("lane %0d counter %0d", lane, a));
      apb_write(lane_address(lane, REG_CRC_ERRORS), 32'h0);
      apb_expect(lane_address(lane, REG_CRC_ERRORS), 32'h0, $sformatf("lane %0d CRC_ERRORS after its clear", lane));
    end
  endtask

  // Power-up. Every clock runs while its reset is asserted, the link clocks
  // with idle words, because a domain whose clock has not run through its
  // reset keeps its start state. The resets fall at 1 ps so that each reset
  // synchronizer sees an edge whatever its start state. The link clocks stop
  // once the lanes are out of reset and start again with the traffic.
  task automatic power_up();
    // The outputs are judged only once the core reset has acted, since the
    // registers start from any value.
    tp_ignore_until = 64'h0000_00FF_FFFF_FFFF;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    rx_rst_n = 8'hFF;
    for (int lane = 0; lane < LANES; lane++) begin
      link_origin[lane] = lane * link_word_ps / LANES;
      stream_first[lane] = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    #1;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    rx_rst_n = 8'h00;
    for (int lane = 0; lane < LANES; lane++)
      link_run[lane] = 1'b1;
    #(POWER_UP_RESET);
    core_rst_n = 1'b1;
    tp_ignore_until = cycle + 2;
    apb_rst_n = 1'b1;
    if (test_name != "config")
      rx_rst_n = 8'hFF;
    repeat (8) @(posedge apb_clk);
    for (int lane = 0; lane < LANES; lane++)
      link_run[lane] = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      wait (!link_running[lane]);
  endtask

  // run control
  initial begin
    longint limit;
    longint unsigned stream_seed;
    errors = 0;
    messages = 0;
    cycle = 0;
    edge_time = 0;
    aligned = 1'b0;
    tp_ignore_until = 0;
    tp_zero_only = 1'b0;
    first_valid_edge = -1;
    observed_count = 0;
    observed_release = -1;
    checked_crossings = 0;
    prior_last = -1;
    last_tp_data = '0;
    count_delivery = 1'b0;
    no_edge_tally_on = 1'b0;
    delivered_channels = 0;
    delivered_crossings = 0;
    apb_reset_edges = 0;
    core_period = 0;
    crossing_ps = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.998;
    random_state = seed * 64'd1000003;
    core_period = longint'($rtoi(period_ns * 1000.0 + 0.5));
    if (!$value$plusargs("output_sample_ps=%d", output_sample_ps))
      output_sample_ps = core_period / 2;
    crossing_ps = 25 * core_period;
    link_word_ps = crossing_ps / 8;
    $display("test %s, seed %0d, core period %0d ps, link word %0d.%02d ps", test_name, seed,
             core_period, crossing_ps / 8, (crossing_ps % 8) * 100 / 8);

    model = new();
    for (int lane = 0; lane < LANES; lane++) begin
      // Through a variable: Verilator passes 0 for a function call given as an
      // argument of a class constructor, which left every link seeded with 0.
      stream_seed = mix64(seed + 64'(lane) * 64'd7919);
      stream[lane] = new(lane, stream_seed);
      stream_first[lane] = 0;
      steady_from[lane] = 0;
    end

    limit = 3_000_000_000;
    fork
      begin
        #(limit);
        fail("watchdog: the run did not finish");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    bc_zero = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    power_up();

    case (test_name)
      "workload": test_workload();
      "skew8": test_skew(8);
      "skewmax": test_skew(BUFFER_DEPTH - 8);
      "relock": test_relock();
      "resets": test_resets();
      "apb_reset": test_apb_reset();
      "config": test_config();
      "link_errors": test_link_errors();
      "recover": test_recover();
      "overflow": test_overflow();
      "core_reset": test_core_reset();
      "saturation": test_saturation();
      "no_edge": test_no_edge();
      "short_delay": test_short_delay();
      "first_release": test_first_release();
      "core_reset_stand": test_core_reset_stand();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%0d crossings checked, %0d errors", checked_crossings, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
