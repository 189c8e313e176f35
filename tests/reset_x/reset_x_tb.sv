// Four-state power-on of the whole block: control outputs must be known after each reset

`timescale 1ps / 1fs

module reset_x_tb;

  localparam realtime RESET_START = 100fs;
  localparam realtime CORE_RESET_LENGTH = 40ns;
  localparam realtime APB_RESET_LENGTH = 30ns;
  localparam realtime LINK_RESET_LENGTH = 16ns;
  localparam realtime TRAFFIC_START = 500ns;
  localparam realtime BC_ZERO_TIME = 1500ns;
  localparam realtime RUN_LENGTH = 6us;
  localparam int SETTLE_EDGES = 4;
  localparam int MAX_MESSAGES = 10;

  int failures = 0;

  // random numbers
  logic [31:0] random_state;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Each clock starts at a random point of its first period.
  int  seed;
  real core_phase;
  real apb_phase;
  real scan_phase;
  real rx_phase [8];

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h0123_4567;
    core_phase = real'(random32() % 998000) / 1000.0;
    apb_phase = real'(random32() % 10000000) / 1000.0;
    scan_phase = real'(random32() % 10000000) / 1000.0;
    for (int lane = 0; lane < 8; lane++) begin
      rx_phase[lane] = real'(random32() % 3118750) / 1000.0;
    end
  end

  // clocks
  logic       core_clk = 1'b0;
  logic       apb_clk = 1'b0;
  logic       scan_clk = 1'b0;
  logic [7:0] rx_clk = '0;

  initial begin
    #1;
    #(core_phase);
    forever #499 core_clk = ~core_clk;
  end

  initial begin
    #1;
    #(apb_phase);
    forever #5000 apb_clk = ~apb_clk;
  end

  initial begin
    #1;
    #(scan_phase);
    forever #5000 scan_clk = ~scan_clk;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_rx_clock
    initial begin
      #1;
      #(rx_phase[lane]);
      forever #1559.375 rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // block
  logic [7:0]  rx_rst_n = '1;
  logic [63:0] rx_data [8] = '{default: '0};
  logic        tp_valid;
  logic [95:0] tp_data;
  logic        core_rst_n = 1'b1;
  logic        bc_zero = 1'b0;
  logic        apb_rst_n = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [15:0] scan_out;

  coupar_tpg dut (
    .rx_rst_n    (rx_rst_n),
    .rx_clk      (rx_clk),
    .rx_data0    (rx_data[0]),
    .rx_data1    (rx_data[1]),
    .rx_data2    (rx_data[2]),
    .rx_data3    (rx_data[3]),
    .rx_data4    (rx_data[4]),
    .rx_data5    (rx_data[5]),
    .rx_data6    (rx_data[6]),
    .rx_data7    (rx_data[7]),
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
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // resets
  // Every reset falls before the first clock edge and is held for exactly its minimum length.
  // The falling edge sets the reset synchronizers at once, as at a real reset. A reset that is
  // low from time 0 would leave them unknown at the first edge, and the else branch that the
  // simulator takes for an unknown condition would hide registers without a reset.
  initial begin
    #(RESET_START);
    rx_rst_n = '0;
    #(LINK_RESET_LENGTH);
    rx_rst_n = '1;
  end

  initial begin
    #(RESET_START);
    apb_rst_n = 1'b0;
    #(APB_RESET_LENGTH);
    apb_rst_n = 1'b1;
  end

  initial begin
    #(RESET_START);
    core_rst_n = 1'b0;
    #(CORE_RESET_LENGTH);
    core_rst_n = 1'b1;
  end

  // link traffic
  function automatic logic [15:0] crc16(logic [511:0] frame);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 511; i >= 16; i--) begin
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ frame[i]) ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  function automatic logic [511:0] make_frame(int n);
    logic [511:0] frame;
    frame = '0;
    frame[511:504] = 8'hBC;
    frame[503:496] = 8'(n);
    for (int c = 0; c < 24; c++) begin
      frame[495 - 20 * c -: 20] = 20'(random32());
    end
    frame[15:0] = crc16(frame);
    return frame;
  endfunction

  bit streaming = 1'b0;

  initial begin
    #(TRAFFIC_START);
    streaming = 1'b1;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_link
    int           word = 0;
    logic [511:0] frame;

    always @(posedge rx_clk[lane]) begin
      if (streaming) begin
        if (word % 8 == 0) frame = make_frame(word / 8);
        rx_data[lane] <= frame[511 - 64 * (word % 8) -: 64];
        word <= word + 1;
      end
    end
  end

  // bunch count
  initial begin
    #(BC_ZERO_TIME);
    @(posedge core_clk);
    bc_zero <= 1'b1;
    @(posedge core_clk);
    bc_zero <= 1'b0;
  end

  // checks
  // Each domain's outputs are watched from the fourth edge of its own clock on, which is still
  // inside its reset, so the check covers the rest of the reset as well as the time after it.
  bit core_check = 1'b0;
  bit apb_check = 1'b0;
  int messages = 0;

  initial begin
    repeat (SETTLE_EDGES) @(posedge core_clk);
    core_check = 1'b1;
  end

  initial begin
    repeat (SETTLE_EDGES) @(posedge apb_clk);
    apb_check = 1'b1;
  end

  function automatic void report_unknown(string name, logic [95:0] value);
    failures++;
    if (messages < MAX_MESSAGES) begin
      $error("%s unknown at %.3f ns: %h", name, $realtime / 1000.0, value);
      messages++;
    end
  endfunction

  always @(core_check, tp_valid, tp_data, scan_out) begin
    if (core_check) begin
      if ($isunknown(tp_valid)) report_unknown("tp_valid", 96'(tp_valid));
      if ($isunknown(tp_data)) report_unknown("tp_data", tp_data);
      if ($isunknown(scan_out)) report_unknown("scan_out", 96'(scan_out));
    end
  end

  always @(apb_check, apb_pready, apb_pslverr, apb_prdata) begin
    if (apb_check) begin
      if ($isunknown(apb_pready)) report_unknown("apb_pready", 96'(apb_pready));
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", 96'(apb_pslverr));
      if ($isunknown(apb_prdata)) report_unknown("apb_prdata", 96'(apb_prdata));
    end
  end

  int tower_words = 0;

  always @(posedge core_clk) begin
    if (tp_valid === 1'b1) tower_words++;
  end

  // One read of STATUS at the end shows that the links locked and the crossing count aligned.
  task automatic apb_read(input logic [15:0] address, output logic [31:0] data, output logic error);
    int cycles;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    cycles = 0;
    do begin
      @(negedge apb_clk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < 100);
    data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (cycles >= 100) begin
      $error("APB read of %h got no answer", address);
      failures++;
    end
  endtask

  initial begin
    logic [31:0] status;
    logic        error;

    #(RUN_LENGTH - 200ns);
    apb_read(16'h0008, status, error);
    if (error !== 1'b0 || status[7:0] !== 8'hFF || status[16] !== 1'b1) begin
      $error("STATUS reads %h with pslverr %b, expected every lane locked and aligned", status, error);
      failures++;
    end
    #(RUN_LENGTH - $realtime);

    $display("seed %0d, clock phases: core %.3f ps, apb %.3f ps", seed, core_phase, apb_phase);
    $display("tower words %0d, STATUS %h", tower_words, status);
    if (tower_words == 0) begin
      $error("no tower word came out after bc_zero");
      failures++;
    end
    if (failures == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $fatal(1, "FAIL: %0d errors", failures);
    end
  end

endmodule
