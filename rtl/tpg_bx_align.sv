// Crossing count and release for all lanes.
// A bc_zero captured at edge B loads the release delay RD into a countdown, and the
// crossing with tag 0 is released at edge B + RD + 2. From then on the phase counter
// releases the next tag every 25 cycles. A later bc_zero reloads the countdown, and its
// release overrides the running count, so one that agrees with the count changes nothing.
// Releases stay at least 25 cycles apart, because the lanes must never issue a channel
// twice within one crossing. A running release that would come less than 25 cycles before
// a realigning one is withheld. Where a running release has already gone out less than
// 25 cycles before it, the realigning release is withheld instead, and the new count
// starts with tag 1 one crossing later.

module tpg_bx_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bc_zero,
  input  logic [11:0] release_delay,
  output logic        rel_valid,
  output logic [7:0]  rel_tag,
  output logic        aligned
);

  // bc_zero input register, edge B
  logic bc_zero_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_zero_q <= 1'b0;
    end else begin
      bc_zero_q <= bc_zero;
    end
  end

  // release countdown
  logic        countdown_armed;
  logic [11:0] countdown;
  logic        countdown_done;

  assign countdown_done = countdown_armed & (countdown == 12'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      countdown_armed <= 1'b0;
      countdown <= 12'd0;
    end else if (bc_zero_q) begin
      countdown_armed <= 1'b1;
      countdown <= release_delay;
    end else if (countdown_done) begin
      countdown_armed <= 1'b0;
    end else if (countdown_armed) begin
      countdown <= countdown - 12'd1;
    end
  end

  // running release too close to a realign
  logic withhold;

  assign withhold = (countdown_armed & ~countdown_done & (countdown <= 12'd24)) | (bc_zero_q & (release_delay <= 12'd23));

  // Spacing from the last release. release_age reaches 23 at the 24th edge after a release,
  // so a release at the next edge is 25 cycles after it.
  logic [4:0] release_age;
  logic       release_recent;

  assign release_recent = rel_valid | (release_age != 5'd23);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_age <= 5'd23;
    end else if (rel_valid) begin
      release_age <= 5'd0;
    end else if (release_age != 5'd23) begin
      release_age <= release_age + 5'd1;
    end
  end

  // crossing phase and tag
  logic [4:0] phase;
  logic       crossing_end;

  assign crossing_end = aligned & (phase == 5'd24);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      phase <= 5'd0;
      rel_valid <= 1'b0;
      rel_tag <= 8'd0;
    end else begin
      rel_valid <= (countdown_done & ~release_recent) | (crossing_end & ~withhold);
      if (countdown_done) begin
        aligned <= 1'b1;
        phase <= 5'd0;
        rel_tag <= 8'd0;
      end else if (crossing_end) begin
        phase <= 5'd0;
        rel_tag <= rel_tag + 8'd1;
      end else if (aligned) begin
        phase <= phase + 5'd1;
      end
    end
  end

endmodule
