// Per-channel calibration words, defined fields only
module tpg_lane_calib (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             test_mode,
  input  logic             write_enable,
  input  logic [4:0]       write_channel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [24*32-1:0] calib_words
);

  // {enable, depth, gain, pedestal}
  logic [23:0][22:0] stored;

  // One clock gate a channel, open for its write and during reset
  logic [23:0] channel_clk;

  for (genvar channel = 0; channel < 24; channel++) begin : g_channel
    tpg_clock_gate u_channel_gate (
      .clk         (core_clk),
      .enable      (!core_rst_n || (write_enable && write_channel == 5'(channel))),
      .test_enable (test_mode),
      .gated_clk   (channel_clk[channel])
    );

    always_ff @(posedge channel_clk[channel]) begin
      if (!core_rst_n) begin
        stored[channel] <= 23'd0;
      end else begin
        stored[channel] <= {write_data[31], write_data[21:0]};
      end
    end
  end

  // Undefined bits read 0
  for (genvar channel = 0; channel < 24; channel++) begin : g_word
    assign calib_words[32*channel +: 32] = {stored[channel][22], 9'd0, stored[channel][21:0]};
  end

endmodule
