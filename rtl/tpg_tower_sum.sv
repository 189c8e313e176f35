// Tower summation and 12-bit compression for one lane.
// The strip register takes the lane's energy port, and the accumulator adds the four
// depth channels of a tower (a channel with number mod 4 = 0 starts the sum, mod 4 = 3
// ends it). The complete sum is compressed in the next stage and put out on the lane's
// tp_data slice one stage later, which is edge 15 counted from the lane's slot issue.

module tpg_tower_sum (
  input  logic        clk,
  input  logic        rst_n,

  // lane energy port
  input  logic        energy_valid,
  input  logic [4:0]  energy_channel,
  input  logic [17:0] energy_value,
  input  logic        energy_flags,

  // tower word
  output logic        tower_valid,
  output logic [11:0] tower_word
);

  // strip register, edge 9
  logic        strip_valid;
  logic [1:0]  strip_depth;
  logic [17:0] strip_value;
  logic        strip_flag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip_valid <= 1'b0;
    end else begin
      strip_valid <= energy_valid;
    end
  end

  always_ff @(posedge clk) begin
    strip_depth <= energy_channel[1:0];
    strip_value <= energy_value;
    strip_flag <= energy_flags;
  end

  // accumulator, edges 10 to 13
  logic        sum_done;
  logic [19:0] sum;
  logic        sum_feature;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= strip_valid & (strip_depth == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (strip_valid) begin
      if (strip_depth == 2'd0) begin
        sum <= 20'(strip_value);
        sum_feature <= strip_flag;
      end else begin
        sum <= sum + 20'(strip_value);
        sum_feature <= sum_feature | strip_flag;
      end
    end
  end

  // compression, edge 14
  logic [3:0]  exponent;
  logic [7:0]  mantissa;
  logic [10:0] code;

  always_comb begin
    exponent = 4'd0;
    for (int position = 8; position < 20; position++) begin
      if (sum[position]) begin
        exponent = 4'(position - 7);
      end
    end
  end

  assign mantissa = 8'(sum >> exponent);
  assign code = {exponent, 7'd0} + 11'(mantissa);

  logic        code_valid;
  logic [10:0] code_q;
  logic        feature_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= sum_done;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_done) begin
      code_q <= code;
      feature_q <= sum_feature;
    end
  end

  // output slice, edge 15
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tower_valid <= 1'b0;
      tower_word <= 12'd0;
    end else begin
      tower_valid <= code_valid;
      if (code_valid) begin
        tower_word <= {feature_q, code_q};
      end
    end
  end

  // Lanes issue channels 0 to 23 only.
  channel_in_range: assert property (@(posedge clk) disable iff (!rst_n) energy_valid |-> energy_channel < 5'd24);

endmodule
