// Charge linearization over pipeline edges 1 to 4. We decode the charge code
// and send out the template address at edge 1, take off the pedestal at
// edge 2, and split the gain multiply into two 10 x 6 partial products at
// edge 3 that are summed at edge 4. The channel's number, TDC codes and
// qualifiers travel alongside for the timing stages.
module tpg_lane_linear (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        issue_valid,
  input  logic        issue_frame_valid,
  input  logic [4:0]  issue_channel,
  input  logic [19:0] issue_field,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] issue_calib,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        tpl_valid,
  output logic [7:0]  tpl_addr,
  output logic        linear_valid,
  output logic        linear_frame_valid,
  output logic        linear_enable,
  output logic [4:0]  linear_channel,
  output logic [5:0]  linear_rising,
  output logic [5:0]  linear_falling,
  output logic [15:0] linear_energy
);

  logic [7:0]  charge_code;
  logic [5:0]  rising_code;
  logic [5:0]  falling_code;

  assign charge_code = issue_field[19:12];
  assign rising_code = issue_field[11:6];
  assign falling_code = issue_field[5:0];

  // Charge decode
  logic [6:0] mantissa;
  logic [9:0] decoded_charge;

  always_comb begin
    case (charge_code[7:6])
      2'd0: mantissa = {1'b0, charge_code[5:0]};
      2'd1: mantissa = {1'b0, charge_code[5:0]} + 7'd32;
      2'd2: mantissa = {1'b0, charge_code[5:0]} + 7'd48;
      default: mantissa = {1'b0, charge_code[5:0]} + 7'd56;
    endcase
    decoded_charge = {3'b000, mantissa} << charge_code[7:6];
  end

  // Template address
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tpl_valid <= 1'b0;
      tpl_addr <= 8'd0;
    end else begin
      tpl_valid <= issue_valid;
      if (issue_valid) begin
        tpl_addr <= {issue_calib[21:20], rising_code};
      end
    end
  end

  // Qualifiers
  logic valid [1:4];
  logic frame_valid [1:4];
  logic enable [1:4];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int stage = 1; stage <= 4; stage++) begin
        valid[stage] <= 1'b0;
        frame_valid[stage] <= 1'b0;
        enable[stage] <= 1'b0;
      end
    end else begin
      valid[1] <= issue_valid;
      frame_valid[1] <= issue_frame_valid;
      enable[1] <= issue_calib[31];
      for (int stage = 2; stage <= 4; stage++) begin
        valid[stage] <= valid[stage - 1];
        frame_valid[stage] <= frame_valid[stage - 1];
        enable[stage] <= enable[stage - 1];
      end
    end
  end

  // Channel number and TDC codes
  logic [4:0] channel [1:4];
  logic [5:0] rising [1:4];
  logic [5:0] falling [1:4];

  always_ff @(posedge core_clk) begin
    channel[1] <= issue_channel;
    rising[1] <= rising_code;
    falling[1] <= falling_code;
    for (int stage = 2; stage <= 4; stage++) begin
      channel[stage] <= channel[stage - 1];
      rising[stage] <= rising[stage - 1];
      falling[stage] <= falling[stage - 1];
    end
  end

  // Edge 1: decoded charge
  logic [9:0]  charge;
  logic [7:0]  pedestal;
  logic [11:0] gain;

  always_ff @(posedge core_clk) begin
    charge <= decoded_charge;
    pedestal <= issue_calib[7:0];
    gain <= issue_calib[19:8];
  end

  // Edge 2: pedestal subtracted, clipped at 0
  logic [10:0] charge_difference;
  logic [9:0]  net_charge;
  logic [11:0] delayed_gain;

  assign charge_difference = {1'b0, charge} - {3'b000, pedestal};

  always_ff @(posedge core_clk) begin
    net_charge <= charge_difference[10] ? 10'd0 : charge_difference[9:0];
    delayed_gain <= gain;
  end

  // Edge 3: gain partial products
  // The high product carries the weight 2^6 of gain[11:6], so (P x gain) >> 6
  // is exactly high + (low >> 6), and only the shifted low product is kept.
  logic [9:0]  gain_product_low;
  logic [15:0] gain_product_high;

  always_ff @(posedge core_clk) begin
    gain_product_low <= 10'((16'(net_charge) * 16'(delayed_gain[5:0])) >> 6);
    gain_product_high <= 16'(net_charge) * 16'(delayed_gain[11:6]);
  end

  // Edge 4: gain sum, at most 60,913
  logic [15:0] energy;

  always_ff @(posedge core_clk) begin
    energy <= gain_product_high + 16'(gain_product_low);
  end

  assign linear_valid = valid[4];
  assign linear_frame_valid = frame_valid[4];
  assign linear_enable = enable[4];
  assign linear_channel = channel[4];
  assign linear_rising = rising[4];
  assign linear_falling = falling[4];
  assign linear_energy = energy;

endmodule
