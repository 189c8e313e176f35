// Shift a random stream through every scan chain of one level
`timescale 1ns / 1ps

module scan_shift_tb;
  `include "chains.svh"

  function automatic int longest();
    int result = 0;
    foreach (LATENCY[chain]) result = LATENCY[chain] > result ? LATENCY[chain] : result;
    return result;
  endfunction

  localparam int CYCLES = longest() + 256;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef TOP_LEVEL
  // Shift mode: test controls high, functional clocks low, resets released
  coupar_tpg dut (
    .apb_clk(1'b0), .apb_penable(1'b0), .apb_psel(1'b0), .apb_pwrite(1'b0),
    .apb_rst_n(1'b1), .bc_zero(1'b0), .core_clk(1'b0), .core_rst_n(1'b1),
    .scan_clk(scan_clk), .scan_en(1'b1), .test_mode(1'b1),
    .apb_paddr(16'h0), .apb_pwdata(32'h0), .rx_clk(8'h0),
    .rx_data0(64'h0), .rx_data1(64'h0), .rx_data2(64'h0), .rx_data3(64'h0),
    .rx_data4(64'h0), .rx_data5(64'h0), .rx_data6(64'h0), .rx_data7(64'h0),
    .rx_rst_n(8'hff), .scan_in(scan_in), .scan_out(scan_out),
    .apb_pready(), .apb_pslverr(), .apb_prdata(), .tp_valid(), .tp_data());
`else
  // The top's clock muxes give the lane scan_clk on both clock ports.
  tpg_lane dut (
    .cfg_valid(1'b0), .cfg_write(1'b0), .core_clk(scan_clk), .core_rst_n(1'b1),
    .rel_valid(1'b0), .rx_clk(scan_clk), .rx_rst_n(1'b1), .scan_en(1'b1),
    .test_mode(1'b1), .cfg_addr(7'h0), .cfg_wdata(32'h0), .rel_tag(8'h0),
    .rx_data(64'h0), .scan_in(scan_in), .scan_out(scan_out), .tpl_frac(30'h0),
    .cfg_ready(), .energy_flags(), .energy_valid(), .status_error(), .status_lock(),
    .tpl_valid(), .cfg_rdata(), .energy_channel(), .energy_value(), .tpl_addr());
`endif

  bit stream [CHAINS][CYCLES];
  bit observed [CHAINS][CYCLES];

  // Smallest shift at which the output repeats the input, or -1
  function automatic int measured_latency(int chain, bit inverted);
    int result = -1;
    for (int shift = CYCLES - 64; shift >= 0; shift--) begin
      int mismatches = 0;
      for (int cycle = shift; cycle < CYCLES; cycle++) begin
        mismatches += int'(observed[chain][cycle] != (stream[chain][cycle - shift] ^ inverted));
      end
      if (mismatches == 0) result = shift;
    end
    return result;
  endfunction

  initial begin
    int failures = 0;
    int seed = 1;
    int latency;
    bit pass;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (stream[chain, cycle]) stream[chain][cycle] = 1'($urandom);

    // Sample just before each rising edge, and drive the next bit just after it.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #4;
      foreach (observed[chain]) observed[chain][cycle] = scan_out[chain];
      #1 scan_clk = 1'b1;
      #1 foreach (scan_in[chain]) scan_in[chain] = stream[chain][cycle];
      #4 scan_clk = 1'b0;
    end

    $display("chain  flops  expected  measured  output    result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      latency = measured_latency(chain, INVERTED[chain]);
      pass = latency == LATENCY[chain];
      if (latency < 0 && measured_latency(chain, !INVERTED[chain]) >= 0) begin
        $display("chain %0d: stream arrives with the wrong polarity", chain);
      end
      $display("%5d  %5d  %8d  %8d  %-8s  %s", chain, FLOPS[chain], LATENCY[chain], latency,
               INVERTED[chain] ? "inverted" : "true", pass ? "pass" : "FAIL");
      if (!pass) failures++;
    end
    if (failures > 0) $display("FAIL: %0d of %0d chains", failures, CHAINS);
    else $display("PASS: %0d chains", CHAINS);
    $finish;
  end
endmodule
