// Spill state per channel, {s2, s1}, read at edge 5 and written at edge 8
module tpg_lane_state (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [4:0]  read_channel,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [4:0]  write_channel,
  input  logic [31:0] write_data
);

  logic [23:0][31:0] entry;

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
        entry[channel] <= 32'd0;
      end else begin
        entry[channel] <= write_data;
      end
    end
  end

  // Read mux
  always_comb begin
    read_data = 32'd0;
    for (int channel = 0; channel < 24; channel++) begin
      read_data = read_data | ({32{read_channel == 5'(channel)}} & entry[channel]);
    end
  end

  // The entry read at edge 5 is written back at edge 8, and the file has no
  // bypass. A read of the same channel within three cycles would see the old
  // entry, which the 25-cycle channel rotation rules out.
  reread_distance: assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    read_enable |-> !(($past(read_enable, 1) && $past(read_channel, 1) == read_channel)
                   || ($past(read_enable, 2) && $past(read_channel, 2) == read_channel)
                   || ($past(read_enable, 3) && $past(read_channel, 3) == read_channel))
  );

endmodule
