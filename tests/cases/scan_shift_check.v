// Scan shift across the block, with a chip scan flop before and after each chain
module tpg_shift_check (
  scan_clk,
  scan_en,
  test_mode,
  chain_in
);
  input scan_clk;
  input scan_en;
  input test_mode;
  input chain_in;

  wire [15:0] scan_in;
  wire [15:0] scan_out;

  SDFHx1_ASAP7_75t_R u_launch0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(chain_in), .QN(scan_in[0]));
  SDFHx1_ASAP7_75t_R u_launch1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(chain_in), .QN(scan_in[1]));
  SDFHx1_ASAP7_75t_R u_launch2 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(chain_in), .QN(scan_in[2]));
  SDFHx1_ASAP7_75t_R u_launch3 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(chain_in), .QN(scan_in[3]));
  SDFHx1_ASAP7_75t_R u_launch4 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(chain_in), .QN(scan_in[4]));
  SDFHx1_ASAP7_75t_R u_launch5 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(chain_in), .QN(scan_in[5]));
  SDFHx1_ASAP7_75t_R u_launch6 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(chain_in), .QN(scan_in[6]));
  SDFHx1_ASAP7_75t_R u_launch7 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(chain_in), .QN(scan_in[7]));
  SDFHx1_ASAP7_75t_R u_launch8 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(chain_in), .QN(scan_in[8]));
  SDFHx1_ASAP7_75t_R u_launch9 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(chain_in), .QN(scan_in[9]));
  SDFHx1_ASAP7_75t_R u_launch10 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(chain_in), .QN(scan_in[10]));
  SDFHx1_ASAP7_75t_R u_launch11 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(chain_in), .QN(scan_in[11]));
  SDFHx1_ASAP7_75t_R u_launch12 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(chain_in), .QN(scan_in[12]));
  SDFHx1_ASAP7_75t_R u_launch13 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(chain_in), .QN(scan_in[13]));
  SDFHx1_ASAP7_75t_R u_launch14 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(chain_in), .QN(scan_in[14]));
  SDFHx1_ASAP7_75t_R u_launch15 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(chain_in), .QN(scan_in[15]));

  coupar_tpg u_block (
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  SDFHx1_ASAP7_75t_R u_capture0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_out[0]), .QN());
  SDFHx1_ASAP7_75t_R u_capture1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_out[1]), .QN());
  SDFHx1_ASAP7_75t_R u_capture2 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_out[2]), .QN());
  SDFHx1_ASAP7_75t_R u_capture3 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_out[3]), .QN());
  SDFHx1_ASAP7_75t_R u_capture4 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_out[4]), .QN());
  SDFHx1_ASAP7_75t_R u_capture5 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_out[5]), .QN());
  SDFHx1_ASAP7_75t_R u_capture6 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_out[6]), .QN());
  SDFHx1_ASAP7_75t_R u_capture7 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_out[7]), .QN());
  SDFHx1_ASAP7_75t_R u_capture8 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_out[8]), .QN());
  SDFHx1_ASAP7_75t_R u_capture9 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_out[9]), .QN());
  SDFHx1_ASAP7_75t_R u_capture10 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_out[10]), .QN());
  SDFHx1_ASAP7_75t_R u_capture11 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_out[11]), .QN());
  SDFHx1_ASAP7_75t_R u_capture12 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_out[12]), .QN());
  SDFHx1_ASAP7_75t_R u_capture13 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_out[13]), .QN());
  SDFHx1_ASAP7_75t_R u_capture14 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_out[14]), .QN());
  SDFHx1_ASAP7_75t_R u_capture15 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_out[15]), .QN());
endmodule
