// One lane on a random link at matched rates, checked at its ports for every BUFFER_DEPTH

`timescale 1ps / 1fs

// Stimulus goes out with nonblocking assignments from initial blocks, and the link phase and
// skew are delays known only at run time.
/* verilator lint_off INITIALDLY */
/* verilator lint_off ZERODLY */

module lane_link_tb;

  parameter int BUFFER_DEPTH = 24;

  localparam int CROSSINGS = 300;
  localparam int STEADY_FROM = 12;
  localparam int FRAMES_BEFORE_TAG0 = 4;
  localparam int RELEASE_MARGIN = 15;
  localparam int LINK_WORD_FS = 3118750;
  localparam realtime LINK_WORD = 3118.75;
  localparam realtime CROSSING = 24950.0;
  localparam logic [15:0] CRC_ZERO_FRAME = 16'h96BF;

  localparam logic [6:0] REG_WINDOW = 7'd32;
  localparam logic [6:0] REG_STATUS = 7'd33;
  localparam logic [6:0] REG_CRC_ERRORS = 7'd34;
  localparam logic [6:0] REG_PARTIAL = 7'd35;
  localparam logic [6:0] REG_MISSING = 7'd36;
  localparam logic [6:0] REG_STALE = 7'd37;

  // late first release
  localparam int FIRST_RELEASE_LATE = 250;
  localparam int ZERO_RUN_LIMIT = 6;

  // relock after a stand
  localparam realtime RELOCK_DECIDED = 80 * LINK_WORD;
  localparam realtime RELOCK_LIMIT = 40 * LINK_WORD;
  localparam realtime LOCK_KEPT_LIMIT = 64 * LINK_WORD;

  int failures = 0;

  // random numbers
  // A local xorshift keeps the frames and the link phase the same for a seed in every simulator.
  logic [31:0] random_state;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // clocks
  logic  core_clk = 1'b0;
  logic  rx_clk = 1'b0;
  int    seed;
  int    skew_words;
  int    release_late;
  string test_name;
  real   rx_phase;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("skew_words=%d", skew_words)) skew_words = 0;
    if (!$value$plusargs("release_late=%d", release_late)) release_late = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "steady";
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h0123_4567;
    rx_phase = real'(random32() % LINK_WORD_FS) / 1000.0;
  end

  always #499 core_clk = ~core_clk;

  // The link clock stops low after the falling edge that follows word stop_after_word, and
  // starts again with a rising edge when link_restart is set.
  bit      link_restart = 1'b0;
  bit      link_standing = 1'b0;
  bit      link_resumed = 1'b0;
  int      stop_after_word = -1;
  int      word_sent = -1;
  realtime stop_time;
  realtime start_time;

  initial begin
    #1;
    #(rx_phase);
    #1559.375;
    forever begin
      rx_clk = 1'b1;
      #1559.375 rx_clk = 1'b0;
      if (stop_after_word >= 0 && word_sent >= stop_after_word) begin
        stop_after_word = -1;
        stop_time = $realtime;
        link_standing = 1'b1;
        wait (link_restart);
        link_restart = 1'b0;
        link_standing = 1'b0;
        link_resumed = 1'b1;
        start_time = $realtime;
      end else begin
        #1559.375;
      end
    end
  end

  int core_edge = 0;

  always @(posedge core_clk) core_edge <= core_edge + 1;

  // lane
  logic        rx_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [63:0] rx_data = '0;
  logic        rel_valid = 1'b0;
  logic [7:0]  rel_tag = '0;
  logic        tpl_valid;
  logic [7:0]  tpl_addr;
  logic        energy_valid;
  logic [4:0]  energy_channel;
  logic [17:0] energy_value;
  logic        energy_flags;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [6:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ready;
  logic [31:0] cfg_rdata;
  logic        status_lock;
  logic        status_error;
  logic [1:0]  scan_out;

  int core_up = 0;

  always @(posedge core_clk) core_up <= core_rst_n ? core_up + 1 : 0;

  // Every template word reads r0 = 1.0, r1 = r2 = 0, so the credit is the charge after gain.
  tpg_lane #(
    .BUFFER_DEPTH(BUFFER_DEPTH)
  ) dut (
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .rx_data        (rx_data),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rel_valid      (rel_valid),
    .rel_tag        (rel_tag),
    .tpl_valid      (tpl_valid),
    .tpl_addr       (tpl_addr),
    .tpl_frac       (30'd512),
    .energy_valid   (energy_valid),
    .energy_channel (energy_channel),
    .energy_value   (energy_value),
    .energy_flags   (energy_flags),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ready      (cfg_ready),
    .cfg_rdata      (cfg_rdata),
    .status_lock    (status_lock),
    .status_error   (status_error),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out)
  );

  // frames
  function automatic logic [15:0] crc16(logic [511:0] frame);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 511; i >= 16; i--) begin
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ frame[i]) ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  logic [511:0] frames [int];

  // Frame n carries tag n - 4, so the link runs a few frames ahead of crossing 0 and the
  // tags pass 255 twice.
  function automatic logic [511:0] make_frame(int n);
    logic [511:0] frame;
    logic [19:0]  field;
    frame = '0;
    frame[511:504] = 8'hBC;
    frame[503:496] = 8'(n - FRAMES_BEFORE_TAG0);
    for (int c = 0; c < 24; c++) begin
      field = 20'(random32());
      if (random32() % 4 == 0) field[5:0] = 6'd63;
      frame[495 - 20 * c -: 20] = field;
    end
    frame[15:0] = crc16(frame);
    return frame;
  endfunction

  function automatic logic [19:0] frame_field(int n, int c);
    return frames[n][495 - 20 * c -: 20];
  endfunction

  // link stream
  // The PHY changes rx_data at its own rising edge. After a stand the link goes on with the
  // word whose place in real time is nearest the first edge, so the words of the stand are
  // never sent.
  bit      streaming = 1'b0;
  int      rx_word = 0;
  int      frames_made = 0;
  realtime stream_start;
  realtime header_time [int];
  realtime sync_in_data [$];
  realtime tag0_word7_time = -1.0;

  always @(posedge rx_clk) begin
    int word;
    if (streaming) begin
      word = rx_word;
      if (link_resumed) begin
        word = $rtoi(($realtime - stream_start) / LINK_WORD + 0.5);
        link_resumed = 1'b0;
      end
      if (word == 0) stream_start = $realtime;
      while (frames_made <= word / 8) begin
        frames[frames_made] = make_frame(frames_made);
        frames_made++;
      end
      if (word % 8 == 0) header_time[word / 8] = $realtime;
      if (word % 8 != 0 && frames[word / 8][511 - 64 * (word % 8) -: 8] == 8'hBC) sync_in_data.push_back($realtime);
      rx_data <= frames[word / 8][511 - 64 * (word % 8) -: 64];
      if (word == 8 * FRAMES_BEFORE_TAG0 + 7) tag0_word7_time = $realtime;
      word_sent = word;
      rx_word <= word + 1;
    end
  end

  // calibration
  logic [1:0] depth [24];

  function automatic logic [9:0] decode_charge(logic [7:0] code);
    case (code[7:6])
      2'd0: return 10'(code[5:0]);
      2'd1: return 10'(2 * (32'(code[5:0]) + 32));
      2'd2: return 10'(4 * (32'(code[5:0]) + 48));
      default: return 10'(8 * (32'(code[5:0]) + 56));
    endcase
  endfunction

  // releases
  // Tag 0 goes out by the release rule for a lane that is skew_words behind this one, and
  // every 25 core cycles after it. A slot that finds the core in reset, or the first two
  // cycles after it, or release_hold set, goes by without a release.
  int      release_edge [$];
  int      release_crossing [$];
  realtime release_time [int];
  int      releases = 0;
  int      release_next = 0;
  bit      release_hold = 1'b0;
  bit      release_unchecked = 1'b0;
  bit      unchecked [int];

  initial begin
    wait (tag0_word7_time >= 0.0);
    #(real'(skew_words) * 3118.75);
    @(posedge core_clk);
    repeat (RELEASE_MARGIN + release_late) @(posedge core_clk);
    forever begin
      if (!release_hold && core_up >= 2) begin
        rel_valid <= 1'b1;
        rel_tag <= 8'(releases);
        release_next <= releases;
        if (release_unchecked) unchecked[releases] = 1'b1;
      end
      releases++;
      @(posedge core_clk);
      rel_valid <= 1'b0;
      repeat (24) @(posedge core_clk);
    end
  end

  // lock bit history
  realtime lock_rises [$];
  realtime lock_falls [$];

  always @(posedge status_lock) lock_rises.push_back($realtime);
  always @(negedge status_lock) lock_falls.push_back($realtime);

  function automatic realtime first_after(realtime times [$], realtime from);
    foreach (times[i]) begin
      if (times[i] >= from) return times[i];
    end
    return -1.0;
  endfunction

  // stands
  // Each stand is kept as the time the link clock stopped and the header time from which
  // every whole frame must be issued again.
  realtime stand_stop [$];
  realtime stand_issue_from [$];
  bit      stand_open = 1'b0;

  // port monitor
  // Two crossings overlap in the pipeline, so four slots are plenty.
  logic [7:0]  seen_address [4][24];
  logic [17:0] seen_energy [4][24];
  logic        seen_flag [4][24];
  int          tpl_index = 0;
  int          tpl_channel = 0;
  int          energy_index = 0;
  int          crossings_checked = 0;
  int          crossings_issued = 0;
  int          crossings_zero = 0;
  int          checked_through = -1;
  int          steady_from = STEADY_FROM;
  int          missing_from = STEADY_FROM;
  int          zero_since_clear = 0;
  int          first_release = -1;
  bit          issued_since_first = 1'b0;
  int          not_issued [$];

  // A crossing must carry its frame from steady_from on, except one released after a stand
  // began whose frame started before the lane could write again.
  function automatic bit required(int k);
    int n;
    n = k + FRAMES_BEFORE_TAG0;
    if (k < steady_from || unchecked.exists(k)) return 1'b0;
    for (int e = 0; e < stand_stop.size(); e++) begin
      if (release_time[k] >= stand_stop[e] && !(header_time.exists(n) && header_time[n] >= stand_issue_from[e])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void check_crossing(int index);
    bit          issued;
    bit          zero;
    int          k;
    int          n;
    string       detail;
    logic [19:0] field;
    logic [7:0]  address;
    logic [17:0] energy;
    logic        flag;
    k = release_crossing[index];
    n = k + FRAMES_BEFORE_TAG0;
    issued = frames.exists(n);
    zero = 1'b1;
    detail = "";
    for (int c = 0; c < 24; c++) begin
      if (frames.exists(n)) begin
        field = frame_field(n, c);
        address = {depth[c], field[11:6]};
        // A rising code of 63 means no edge, which is never in time.
        if (field[11:6] == 6'd63) begin
          energy = '0;
          flag = 1'b0;
        end else begin
          energy = 18'(decode_charge(field[19:12]));
          flag = field[5:0] == 6'd63;
        end
        if (seen_address[index % 4][c] !== address || seen_energy[index % 4][c] !== energy || seen_flag[index % 4][c] !== flag) begin
          if (issued) begin
            detail = $sformatf("tag %0d channel %0d: address %h energy %0d flag %b, frame gives %h %0d %b", k % 256, c,
                               seen_address[index % 4][c], seen_energy[index % 4][c], seen_flag[index % 4][c], address, energy, flag);
          end
          issued = 1'b0;
        end
      end
      if (seen_address[index % 4][c][7:6] !== depth[c] || seen_energy[index % 4][c] !== 18'd0 || seen_flag[index % 4][c] !== 1'b0) begin
        zero = 1'b0;
      end
    end

    // crossings released while the calibration was being written again
    if (unchecked.exists(k)) begin
      frames.delete(n);
      return;
    end

    if (issued) crossings_issued++;
    else if (zero) crossings_zero++;
    if (!issued && k >= missing_from) zero_since_clear++;

    if (!issued && !zero) begin
      $error("tag %0d: channels match neither the frame nor a zero-energy crossing", k % 256);
      failures++;
    end else if (!issued && k >= steady_from) begin
      if (stand_open) begin
        not_issued.push_back(k);
      end else if (required(k)) begin
        if (detail != "") $error("%s", detail);
        $error("tag %0d: the frame sent with this tag was not issued", k % 256);
        failures++;
      end
    end

    if (first_release >= 0 && k >= first_release) begin
      if (issued) begin
        issued_since_first = 1'b1;
      end else if (issued_since_first) begin
        $error("tag %0d: zero energy after the first issued crossing", k % 256);
        failures++;
      end
    end

    crossings_checked++;
    checked_through = k;
    frames.delete(n);
  endfunction

  // Values sampled at an edge were loaded at the edge before. The lane takes the release at
  // edge R, so channel 0 must reach the template port at R + 3 and the energy port at R + 10.
  // A core reset ends every crossing in flight.
  always @(posedge core_clk) begin
    if (rel_valid) begin
      release_edge.push_back(core_edge);
      release_crossing.push_back(release_next);
      release_time[release_next] = $realtime;
    end

    if (tpl_valid === 1'b1) begin
      if (tpl_channel == 0 && core_edge - 1 != release_edge[tpl_index] + 3) begin
        $error("tag %0d: template address at edge %0d, release at %0d", release_crossing[tpl_index] % 256, core_edge - 1,
               release_edge[tpl_index]);
        failures++;
      end
      seen_address[tpl_index % 4][tpl_channel] = tpl_addr;
      tpl_channel++;
      if (tpl_channel == 24) begin
        tpl_channel = 0;
        tpl_index++;
      end
    end

    if (energy_valid === 1'b1) begin
      if (energy_channel == 5'd0 && core_edge - 1 != release_edge[energy_index] + 10) begin
        $error("tag %0d: energy at edge %0d, release at %0d", release_crossing[energy_index] % 256, core_edge - 1,
               release_edge[energy_index]);
        failures++;
      end
      seen_energy[energy_index % 4][energy_channel] = energy_value;
      seen_flag[energy_index % 4][energy_channel] = energy_flags;
      if (energy_channel == 5'd23) begin
        check_crossing(energy_index);
        energy_index++;
      end
    end

    if (!core_rst_n) begin
      tpl_index = release_edge.size();
      energy_index = release_edge.size();
      tpl_channel = 0;
    end

    if (core_rst_n && $isunknown({tpl_valid, energy_valid, cfg_ready, status_lock, status_error})) begin
      $error("lane control output unknown");
      failures++;
    end
  end

  // configuration bus
  // Requests are driven and answers sampled on the falling edge, away from the lane's own edge.
  task automatic cfg_access(input bit write, input logic [6:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int cycles;
    @(negedge core_clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cycles = 0;
    do begin
      @(negedge core_clk);
      cfg_valid = 1'b0;
      cycles++;
    end while (cfg_ready !== 1'b1 && cycles < 8);
    if (cycles != 2) begin
      $error("cfg_ready came %0d cycles after cfg_valid", cycles);
      failures++;
    end
    read_data = cfg_rdata;
  endtask

  task automatic check_counter(input logic [6:0] address, input string name);
    logic [31:0] value;
    cfg_access(1'b0, address, 32'd0, value);
    $display("%s %0d", name, value);
    if (value !== 32'd0) begin
      $error("%s counted %0d in steady state", name, value);
      failures++;
    end
  endtask

  task automatic read_counter(input logic [6:0] address, input string name, output int count);
    logic [31:0] value;
    cfg_access(1'b0, address, 32'd0, value);
    $display("  %s %0d", name, value);
    count = int'(value);
  endtask

  task automatic write_calibration();
    logic [31:0] value;
    for (int c = 0; c < 24; c++) begin
      cfg_access(1'b1, 7'(c), {1'b1, 9'd0, depth[c], 12'd64, 8'd0}, value);
    end
    cfg_access(1'b1, REG_WINDOW, 32'h0000_3F00, value);
  endtask

  // Counter accesses go a few cycles after a release slot, so that no missing frame is
  // counted in the middle of them.
  task automatic after_release_slot();
    int slot;
    slot = releases;
    wait (releases != slot);
    repeat (4) @(posedge core_clk);
  endtask

  task automatic clear_counters();
    logic [31:0] value;
    after_release_slot();
    for (int k = 0; k < 4; k++) begin
      cfg_access(1'b1, REG_CRC_ERRORS + 7'(k), 32'd0, value);
    end
    cfg_access(1'b1, REG_STATUS, 32'd2, value);
    missing_from = releases;
    zero_since_clear = 0;
  endtask

  // stand parameters, drawn before the link starts
  realtime before_reset [3];
  realtime reset_length [3];
  realtime start_delay [3];
  int      stop_position [3];

  function automatic realtime random_time(realtime low, realtime high);
    return low + real'(random32() % 32'($rtoi(high - low) + 1));
  endfunction

  // Link clock stand with a reset inside it. The link clock stops low in the middle of a
  // frame, the link reset (16 to 30 ns) or the core reset (40 ns) rises while it stands,
  // and the clock starts 0 to 9 ns later. The lane must take up every whole frame from its
  // relock on, count no stale frame and keep its latency.
  task automatic stand(input int number, input bit core_reset);
    realtime reset_time;
    realtime fall;
    realtime rise;
    realtime issue_from;
    int      first_required;
    int      false_headers;
    int      count;
    logic [31:0] value;

    stand_open = 1'b1;
    stop_after_word = 8 * (word_sent / 8 + 2) + stop_position[number];
    wait (link_standing);
    stand_stop.push_back(stop_time);
    stand_issue_from.push_back(1.0e30);

    #(before_reset[number]);
    if (core_reset) begin
      @(posedge core_clk);
      #100;
      reset_time = $realtime;
      release_unchecked = 1'b1;
      core_rst_n = 1'b0;
      #(reset_length[number]);
      @(posedge core_clk);
      #100;
      core_rst_n = 1'b1;
    end else begin
      reset_time = $realtime;
      rx_rst_n = 1'b0;
      #(reset_length[number]);
      rx_rst_n = 1'b1;
    end
    #(start_delay[number]);
    link_restart = 1'b1;
    wait (!link_standing);

    // The core reset cleared the calibration words and the window.
    if (core_reset) begin
      write_calibration();
      after_release_slot();
      cfg_access(1'b1, REG_MISSING, 32'd0, value);
      missing_from = releases;
      zero_since_clear = 0;
      release_unchecked = 1'b0;
    end

    // relock
    // A link reset must drop the lock bit. After a core reset the lane keeps its lock when
    // the restart left its frame position in place, and loses it at the next headers otherwise.
    #(start_time + RELOCK_DECIDED - $realtime);
    if (core_reset) begin
      fall = first_after(lock_falls, start_time);
      issue_from = start_time + 4 * LINK_WORD;
    end else begin
      fall = first_after(lock_falls, reset_time);
      issue_from = start_time + RELOCK_LIMIT;
      if (fall < 0.0) begin
        $error("stand %0d: the lock bit stayed set through the link reset", number);
        failures++;
      end
    end
    if (fall >= 0.0) begin
      rise = first_after(lock_rises, fall);
      if (rise < 0.0 || rise > start_time + (core_reset ? LOCK_KEPT_LIMIT : RELOCK_LIMIT)) begin
        $error("stand %0d: no relock by %.1f ns after the link clock started", number,
               (core_reset ? LOCK_KEPT_LIMIT : RELOCK_LIMIT) / 1000.0);
        failures++;
      end else begin
        issue_from = rise + 2 * LINK_WORD;
      end
    end
    stand_issue_from[stand_issue_from.size() - 1] = issue_from;
    $display("stand %0d: %s reset %.1f ns after the stop, clock started %.3f ns after it ended (stand %.1f ns), frames due from %.1f ns after",
             number, core_reset ? "core" : "link", (reset_time - stop_time) / 1000.0, start_delay[number] / 1000.0,
             (start_time - stop_time) / 1000.0, (issue_from - start_time) / 1000.0);

    // counters once the frames are back
    first_required = -1;
    foreach (header_time[n]) begin
      if (first_required < 0 && header_time[n] >= issue_from) first_required = n - FRAMES_BEFORE_TAG0;
    end
    wait (checked_through >= first_required + 2);
    after_release_slot();
    // A lane that kept its lock across the jump in the stream takes a data word that carries
    // the sync pattern at its header position for a header, and writes a frame that fails
    // the CRC.
    false_headers = 0;
    if (core_reset) begin
      foreach (sync_in_data[i]) begin
        if (sync_in_data[i] >= start_time && sync_in_data[i] < issue_from) false_headers++;
      end
    end
    read_counter(REG_CRC_ERRORS, "CRC_ERRORS", count);
    if (count > false_headers) begin
      $error("stand %0d: CRC_ERRORS counted %0d with %0d data words like a header", number, count, false_headers);
      failures++;
    end
    read_counter(REG_PARTIAL, "PARTIAL_FRAMES", count);
    if (count != 0) begin
      $error("stand %0d: PARTIAL_FRAMES counted %0d", number, count);
      failures++;
    end
    read_counter(REG_STALE, "STALE_FRAMES", count);
    if (count != 0) begin
      $error("stand %0d: STALE_FRAMES counted %0d, but no frame was discarded", number, count);
      failures++;
    end
    read_counter(REG_MISSING, "MISSING_FRAMES", count);
    if (count != zero_since_clear) begin
      $error("stand %0d: MISSING_FRAMES counted %0d for %0d zero-energy crossings", number, count, zero_since_clear);
      failures++;
    end
    clear_counters();
    stand_open = 1'b0;
  endtask

  // sequence
  int end_crossing = CROSSINGS - 1;

  initial begin
    logic [511:0] check;
    logic [31:0]  value;
    int           stands;
    int           count;
    int           written;
    int           held;
    realtime      read_time;

    check = '0;
    check[511:496] = 16'hBC00;
    if (crc16(check) !== CRC_ZERO_FRAME) begin
      $error("testbench CRC of the zero frame is %h", crc16(check));
      failures++;
    end

    #16000;
    rx_rst_n = 1'b1;
    // The core reset changes 100 ps after a core edge, as it would from the reset synchronizer
    // at the top. Changed on the edge itself, it reaches the counters behind their clock gates
    // at that edge in Verilator and not in the simulator.
    #24000;
    @(posedge core_clk);
    #100;
    core_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);

    for (int c = 0; c < 24; c++) begin
      depth[c] = 2'(random32());
      cfg_access(1'b1, 7'(c), {1'b1, 9'd0, depth[c], 12'd64, 8'd0}, value);
    end
    cfg_access(1'b1, REG_WINDOW, 32'h0000_3F00, value);
    $display("depth %0d, skew %0d words, seed %0d, link phase %.3f ps, test %s, release %0d cycles late", BUFFER_DEPTH,
             skew_words, seed, rx_phase, test_name, release_late);

    // stands of the case
    stands = 0;
    case (test_name)
      "steady": ;
      "relock_short": begin
        stands = 3;
        for (int e = 0; e < 3; e++) begin
          stop_position[e] = 1 + int'(random32() % 6);
          reset_length[e] = random_time(16000.0, 30000.0);
          start_delay[e] = random_time(0.0, 9000.0);
        end
        before_reset[0] = random_time(1000.0, 10000.0);
        before_reset[1] = random_time(10000.0, 200000.0);
        before_reset[2] = random_time(200000.0, 32 * CROSSING);
      end
      "relock_long": begin
        stands = 2;
        for (int e = 0; e < 2; e++) begin
          stop_position[e] = 1 + int'(random32() % 6);
          reset_length[e] = random_time(16000.0, 30000.0);
          start_delay[e] = random_time(0.0, 9000.0);
          before_reset[e] = real'(128 + random32() % 128) * CROSSING - reset_length[e] - start_delay[e];
        end
      end
      "core_stand": begin
        stands = 2;
        for (int e = 0; e < 2; e++) begin
          stop_position[e] = 1 + int'(random32() % 6);
          reset_length[e] = 40000.0;
          start_delay[e] = random_time(0.0, 3 * LINK_WORD);
        end
        before_reset[0] = random_time(1000.0, 10000.0);
        before_reset[1] = random_time(10000.0, 190000.0);
      end
      "first_release_late": begin
        release_hold = 1'b1;
      end
      default: begin
        $fatal(1, "unknown test %s", test_name);
      end
    endcase

    @(posedge rx_clk);
    streaming = 1'b1;

    if (test_name == "first_release_late") begin
      // Before the first release the reader keeps only the newest frames, and the write
      // side must neither cut nor drop one.
      wait (releases == FIRST_RELEASE_LATE - 2);
      repeat (4) @(posedge core_clk);
      read_time = $realtime;
      written = 0;
      foreach (header_time[n]) begin
        if (header_time[n] > lock_rises[0] && header_time[n] + 14 * LINK_WORD < read_time) written++;
      end
      $display("before the first release, %0d frames written", written);
      check_counter(REG_CRC_ERRORS, "CRC_ERRORS");
      check_counter(REG_PARTIAL, "PARTIAL_FRAMES");
      check_counter(REG_MISSING, "MISSING_FRAMES");
      cfg_access(1'b0, REG_STATUS, 32'd0, value);
      if (value !== 32'd1) begin
        $error("STATUS reads %h before the first release, expected lock alone", value);
        failures++;
      end
      read_counter(REG_STALE, "STALE_FRAMES", count);
      // The idle bank, a load in progress and the buffer hold the frames not discarded. The
      // frame that completed the lock is written but not counted above, hence the -1.
      held = written - count;
      if (held < -1 || held > 2 + (BUFFER_DEPTH + 7) / 8) begin
        $error("STALE_FRAMES counted %0d of %0d frames written, so %0d were neither discarded nor held", count,
               written, held);
        failures++;
      end

      clear_counters();
      first_release = releases;
      steady_from = first_release + ZERO_RUN_LIMIT;
      release_hold = 1'b0;

      wait (checked_through >= steady_from + 2);
      after_release_slot();
      check_counter(REG_CRC_ERRORS, "CRC_ERRORS");
      check_counter(REG_PARTIAL, "PARTIAL_FRAMES");
      read_counter(REG_MISSING, "MISSING_FRAMES", count);
      if (count != zero_since_clear) begin
        $error("MISSING_FRAMES counted %0d for %0d zero-energy crossings", count, zero_since_clear);
        failures++;
      end
      read_counter(REG_STALE, "STALE_FRAMES", count);
      if (count > 2 + (BUFFER_DEPTH + 7) / 8) begin
        $error("STALE_FRAMES counted %0d after the first release", count);
        failures++;
      end
      $display("first release at tag %0d, %0d zero-energy crossings", first_release % 256, zero_since_clear);
      clear_counters();
      end_crossing = checked_through + 20;
    end else begin
      // steady state from crossing STEADY_FROM on
      wait (releases == STEADY_FROM);
      repeat (4) @(posedge core_clk);
      for (int k = 0; k < 4; k++) begin
        cfg_access(1'b1, REG_CRC_ERRORS + 7'(k), 32'd0, value);
      end
      cfg_access(1'b1, REG_STATUS, 32'd2, value);
      missing_from = STEADY_FROM;

      for (int e = 0; e < stands; e++) begin
        wait (checked_through >= STEADY_FROM + 4);
        stand(e, test_name == "core_stand");
      end
      if (stands > 0) end_crossing = checked_through + 20;
    end

    wait (checked_through >= end_crossing);
    check_counter(REG_CRC_ERRORS, "CRC_ERRORS");
    check_counter(REG_PARTIAL, "PARTIAL_FRAMES");
    check_counter(REG_MISSING, "MISSING_FRAMES");
    check_counter(REG_STALE, "STALE_FRAMES");
    cfg_access(1'b0, REG_STATUS, 32'd0, value);
    if (value !== 32'd1) begin
      $error("STATUS reads %h, expected lock alone", value);
      failures++;
    end

    // crossings whose stand had not been settled when they were checked
    foreach (not_issued[i]) begin
      if (required(not_issued[i])) begin
        $error("tag %0d: the frame sent with this tag was not issued", not_issued[i] % 256);
        failures++;
      end
    end

    $display("crossings %0d: %0d issued, %0d with zero energy", crossings_checked, crossings_issued, crossings_zero);
    if (failures == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $fatal(1, "FAIL: %0d errors", failures);
    end
  end

  initial begin
    #40us;
    $fatal(1, "FAIL: timeout");
  end

endmodule
