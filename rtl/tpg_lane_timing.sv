// Time assignment of the linearized energy over pipeline edges 5 to 8. At
// edge 5 we read the channel's spill state, subtract the spill due in this
// crossing and decide whether the rising edge lies in the window. The three
// template ratios scale the result over edges 6 and 7, and edge 8 loads the
// credit into the energy port and writes the new spill state back.
module tpg_lane_timing (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [29:0] tpl_frac,
  input  logic [5:0]  window_lo,
  input  logic [5:0]  window_hi,
  input  logic        linear_valid,
  input  logic        linear_frame_valid,
  input  logic        linear_enable,
  input  logic [4:0]  linear_channel,
  input  logic [5:0]  linear_rising,
  input  logic [5:0]  linear_falling,
  input  logic [15:0] linear_energy,
  output logic        state_read_enable,
  output logic [4:0]  state_read_channel,
  input  logic [31:0] state_read_data,
  output logic        state_write_enable,
  output logic [4:0]  state_write_channel,
  output logic [31:0] state_write_data,
  output logic        energy_valid,
  output logic [4:0]  energy_channel,
  output logic [17:0] energy_value,
  output logic        energy_flags
);

  // Ratios, edges 3 and 4
  logic [29:0] template_ratio;
  logic [29:0] delayed_ratio;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      template_ratio <= 30'd0;
    end else begin
      template_ratio <= tpl_frac;
    end
  end

  always_ff @(posedge core_clk) begin
    delayed_ratio <= template_ratio;
  end

  // State read
  logic [15:0] spill_due;
  logic [15:0] spill_next;

  assign state_read_enable = linear_valid;
  assign state_read_channel = linear_channel;
  assign spill_due = state_read_data[15:0];
  assign spill_next = state_read_data[31:16];

  // Spill subtraction
  logic [16:0] energy_difference;

  assign energy_difference = {1'b0, linear_energy} - {1'b0, spill_due};

  // Window decision
  // A rising code of 63 means no edge, so such a hit is never in time, even with
  // window_hi at 63.
  logic in_time;

  assign in_time = linear_valid
                 & linear_frame_valid
                 & linear_enable
                 & (linear_rising != 6'd63)
                 & (linear_rising >= window_lo)
                 & (linear_rising <= window_hi);

  // Edge 5
  // An out-of-time hit clears both multiplier operands. The cleared energy
  // gives the zero credit and spill, and the cleared ratios keep an unwritten
  // template word (the SRAM has no reset) from turning the products unknown in
  // a four-state simulation.
  logic        valid [5:7];
  logic [4:0]  channel [5:7];
  logic        flag [5:7];
  logic [15:0] carried_spill [5:7];
  logic [15:0] net_energy;
  logic [29:0] ratio;

  always_ff @(posedge core_clk) begin
    net_energy <= (in_time & ~energy_difference[16]) ? energy_difference[15:0] : 16'd0;
    ratio <= in_time ? delayed_ratio : 30'd0;
  end

  // Carried fields, edges 5 to 7
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int stage = 5; stage <= 7; stage++) begin
        valid[stage] <= 1'b0;
        flag[stage] <= 1'b0;
      end
    end else begin
      valid[5] <= linear_valid;
      flag[5] <= in_time & (linear_falling == 6'd63);
      for (int stage = 6; stage <= 7; stage++) begin
        valid[stage] <= valid[stage - 1];
        flag[stage] <= flag[stage - 1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    channel[5] <= linear_channel;
    carried_spill[5] <= spill_next;
    for (int stage = 6; stage <= 7; stage++) begin
      channel[stage] <= channel[stage - 1];
      carried_spill[stage] <= carried_spill[stage - 1];
    end
  end

  // Edge 6: 16 x 5 partial products of r0, r1, r2
  // The high product carries the weight 2^5 of r[9:5], so (C x r) >> 5 is
  // exactly high + (low >> 5), and only the shifted low product is kept.
  logic [15:0] product_low [3];
  logic [20:0] product_high [3];

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 3; k++) begin
      product_low[k] <= 16'((21'(net_energy) * 21'(ratio[10*k +: 5])) >> 5);
      product_high[k] <= 21'(net_energy) * 21'(ratio[10*k+5 +: 5]);
    end
  end

  // Edge 7: (C x r) >> 9, at most 130,942
  logic [20:0] scaled [3];
  logic [16:0] result [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      scaled[k] = product_high[k] + 21'(product_low[k]);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 3; k++) begin
      result[k] <= scaled[k][20:4];
    end
  end

  // State write: s1 = min(s2 + spill1, 65535), s2 = min(spill2, 65535)
  logic [17:0] spill_sum;

  assign spill_sum = 18'(carried_spill[7]) + 18'(result[1]);
  assign state_write_enable = valid[7];
  assign state_write_channel = channel[7];
  assign state_write_data[15:0] = (spill_sum[17:16] != 2'd0) ? 16'hFFFF : spill_sum[15:0];
  assign state_write_data[31:16] = result[2][16] ? 16'hFFFF : result[2][15:0];

  // Edge 8: energy port
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      energy_valid <= 1'b0;
      energy_channel <= 5'd0;
      energy_value <= 18'd0;
      energy_flags <= 1'b0;
    end else begin
      energy_valid <= valid[7];
      if (valid[7]) begin
        energy_channel <= channel[7];
        energy_value <= 18'(result[0]);
        energy_flags <= flag[7];
      end
    end
  end

endmodule
