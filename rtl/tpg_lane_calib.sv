// Per-channel calibration words, defined fields only
module tpg_lane_calib (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             write_enable,
  input  logic [4:0]       write_channel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [24*32-1:0] calib_words
);

  // {enable, depth, gain, pedestal}
  logic [22:0] stored [24];

  always_ff @(posedge core_clk) begin
    for (int channel = 0; channel < 24; channel++) begin
      if (!core_rst_n) begin
        stored[channel] <= 23'd0;
      end else if (write_enable && write_channel == 5'(channel)) begin
        stored[channel] <= {write_data[31], write_data[21:0]};
      end
    end
  end

  // Undefined bits read 0
  for (genvar channel = 0; channel < 24; channel++) begin : g_word
    assign calib_words[32*channel +: 32] = {stored[channel][22], 9'd0, stored[channel][21:0]};
  end

endmodule
