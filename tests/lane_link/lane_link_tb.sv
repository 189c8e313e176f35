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
  localparam logic [15:0] CRC_ZERO_FRAME = 16'h96BF;

  localparam logic [6:0] REG_WINDOW = 7'd32;
  localparam logic [6:0] REG_STATUS = 7'd33;
  localparam logic [6:0] REG_CRC_ERRORS = 7'd34;
  localparam logic [6:0] REG_PARTIAL = 7'd35;
  localparam logic [6:0] REG_MISSING = 7'd36;
  localparam logic [6:0] REG_STALE = 7'd37;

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
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  int   seed;
  int   skew_words;
  real  rx_phase;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("skew_words=%d", skew_words)) skew_words = 0;
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h0123_4567;
    rx_phase = real'(random32() % LINK_WORD_FS) / 1000.0;
  end

  always #499 core_clk = ~core_clk;

  initial begin
    #1;
    #(rx_phase);
    forever #1559.375 rx_clk = ~rx_clk;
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
  // The PHY changes rx_data at its own rising edge.
  bit      streaming = 1'b0;
  int      rx_word = 0;
  realtime tag0_word7_time = -1.0;

  always @(posedge rx_clk) begin
    if (streaming) begin
      if (rx_word % 8 == 0) frames[rx_word / 8] = make_frame(rx_word / 8);
      rx_data <= frames[rx_word / 8][511 - 64 * (rx_word % 8) -: 64];
      if (rx_word == 8 * FRAMES_BEFORE_TAG0 + 7) tag0_word7_time = $realtime;
      rx_word <= rx_word + 1;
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
  // every 25 core cycles after it.
  int  release_edge [$];
  int  releases = 0;

  always @(posedge core_clk) begin
    if (rel_valid) release_edge.push_back(core_edge);
  end

  initial begin
    wait (tag0_word7_time >= 0.0);
    #(real'(skew_words) * 3118.75);
    @(posedge core_clk);
    repeat (RELEASE_MARGIN) @(posedge core_clk);
    forever begin
      rel_valid <= 1'b1;
      rel_tag <= 8'(releases);
      releases++;
      @(posedge core_clk);
      rel_valid <= 1'b0;
      repeat (24) @(posedge core_clk);
    end
  end

  // port monitor
  // Two crossings overlap in the pipeline, so four slots are plenty.
  logic [7:0]  seen_address [4][24];
  logic [17:0] seen_energy [4][24];
  logic        seen_flag [4][24];
  int          tpl_crossing = 0;
  int          tpl_channel = 0;
  int          energy_crossing = 0;
  int          crossings_checked = 0;
  int          crossings_issued = 0;
  int          crossings_zero = 0;

  function automatic void check_crossing(int k);
    bit          issued;
    bit          zero;
    int          n;
    logic [19:0] field;
    logic [7:0]  address;
    logic [17:0] energy;
    logic        flag;
    n = k + FRAMES_BEFORE_TAG0;
    issued = 1'b1;
    zero = 1'b1;
    for (int c = 0; c < 24; c++) begin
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
      if (seen_address[k % 4][c] !== address || seen_energy[k % 4][c] !== energy || seen_flag[k % 4][c] !== flag) begin
        if (issued && k >= STEADY_FROM) begin
          $error("tag %0d channel %0d: address %h energy %0d flag %b, frame gives %h %0d %b", 8'(k), c,
                 seen_address[k % 4][c], seen_energy[k % 4][c], seen_flag[k % 4][c], address, energy, flag);
        end
        issued = 1'b0;
      end
      if (seen_address[k % 4][c][7:6] !== depth[c] || seen_energy[k % 4][c] !== 18'd0 || seen_flag[k % 4][c] !== 1'b0) begin
        zero = 1'b0;
      end
    end
    if (issued) crossings_issued++;
    else if (zero) crossings_zero++;
    if (k >= STEADY_FROM && !issued) begin
      $error("tag %0d: the frame sent with this tag was not issued", 8'(k));
      failures++;
    end else if (!issued && !zero) begin
      $error("tag %0d: channels match neither the frame nor a zero-energy crossing", 8'(k));
      failures++;
    end
    crossings_checked++;
    frames.delete(n);
  endfunction

  // Values sampled at an edge were loaded at the edge before. The lane takes the release at
  // edge R, so channel 0 must reach the template port at R + 3 and the energy port at R + 10.
  always @(posedge core_clk) begin
    if (tpl_valid === 1'b1) begin
      if (tpl_channel == 0 && core_edge - 1 != release_edge[tpl_crossing] + 3) begin
        $error("tag %0d: template address at edge %0d, release at %0d", 8'(tpl_crossing), core_edge - 1,
               release_edge[tpl_crossing]);
        failures++;
      end
      seen_address[tpl_crossing % 4][tpl_channel] = tpl_addr;
      tpl_channel++;
      if (tpl_channel == 24) begin
        tpl_channel = 0;
        tpl_crossing++;
      end
    end

    if (energy_valid === 1'b1) begin
      if (energy_channel == 5'd0 && core_edge - 1 != release_edge[energy_crossing] + 10) begin
        $error("tag %0d: energy at edge %0d, release at %0d", 8'(energy_crossing), core_edge - 1,
               release_edge[energy_crossing]);
        failures++;
      end
      seen_energy[energy_crossing % 4][energy_channel] = energy_value;
      seen_flag[energy_crossing % 4][energy_channel] = energy_flags;
      if (energy_channel == 5'd23) begin
        check_crossing(energy_crossing);
        energy_crossing++;
      end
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

  // sequence
  initial begin
    logic [511:0] check;
    logic [31:0]  value;

    check = '0;
    check[511:496] = 16'hBC00;
    if (crc16(check) !== CRC_ZERO_FRAME) begin
      $error("testbench CRC of the zero frame is %h", crc16(check));
      failures++;
    end

    #16000;
    rx_rst_n = 1'b1;
    #24000;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (3) @(posedge core_clk);

    for (int c = 0; c < 24; c++) begin
      depth[c] = 2'(random32());
      cfg_access(1'b1, 7'(c), {1'b1, 9'd0, depth[c], 12'd64, 8'd0}, value);
    end
    cfg_access(1'b1, REG_WINDOW, 32'h0000_3F00, value);
    $display("depth %0d, skew %0d words, seed %0d, link phase %.3f ps", BUFFER_DEPTH, skew_words, seed, rx_phase);

    @(posedge rx_clk);
    streaming = 1'b1;

    // steady state from crossing STEADY_FROM on
    wait (releases == STEADY_FROM);
    repeat (4) @(posedge core_clk);
    for (int k = 0; k < 4; k++) begin
      cfg_access(1'b1, REG_CRC_ERRORS + 7'(k), 32'd0, value);
    end
    cfg_access(1'b1, REG_STATUS, 32'd2, value);

    wait (energy_crossing == CROSSINGS);
    check_counter(REG_CRC_ERRORS, "CRC_ERRORS");
    check_counter(REG_PARTIAL, "PARTIAL_FRAMES");
    check_counter(REG_MISSING, "MISSING_FRAMES");
    check_counter(REG_STALE, "STALE_FRAMES");
    cfg_access(1'b0, REG_STATUS, 32'd0, value);
    if (value !== 32'd1) begin
      $error("STATUS reads %h, expected lock alone", value);
      failures++;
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
    #20us;
    $fatal(1, "FAIL: timeout");
  end

endmodule
