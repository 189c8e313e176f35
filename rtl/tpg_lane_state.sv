// Spill state per channel, {s2, s1}, read at edge 5 and written at edge 8
module tpg_lane_state (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        read_enable,
  input  logic [4:0]  read_channel,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [4:0]  write_channel,
  input  logic [31:0] write_data
);

  logic [31:0] entry [24];

  always_ff @(posedge core_clk) begin
    for (int channel = 0; channel < 24; channel++) begin
      if (!core_rst_n) begin
        entry[channel] <= 32'd0;
      end else if (write_enable && write_channel == 5'(channel)) begin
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
