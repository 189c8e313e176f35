// Slot issue: one channel per core cycle, channels 0 to 23 in cycles 0 to 23 of a crossing

module tpg_lane_slots (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         crossing_start,
  input  logic         crossing_valid,
  input  logic [479:0] frame_fields,
  input  logic [767:0] calib_words,

  output logic         issue_valid,
  output logic         issue_frame_valid,
  output logic [4:0]   issue_channel,
  output logic [19:0]  issue_field,
  output logic [31:0]  issue_calib
);

  localparam logic [4:0] LAST_CHANNEL = 5'd23;

  // slot counter
  logic       slot_running;
  logic [4:0] slot_channel;
  logic       slot_load;
  logic [4:0] load_channel;

  assign slot_load = crossing_start | slot_running;
  assign load_channel = crossing_start ? 5'd0 : slot_channel;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slot_running <= 1'b0;
      slot_channel <= 5'd0;
    end else if (slot_load) begin
      slot_running <= load_channel != LAST_CHANNEL;
      slot_channel <= load_channel + 5'd1;
    end
  end

  // channel select
  logic [19:0] load_field;
  logic [31:0] load_calib;

  always_comb begin
    load_field = '0;
    load_calib = '0;
    for (int c = 0; c < 24; c++) begin
      if (load_channel == 5'(c)) begin
        load_field = frame_fields[20 * c +: 20];
        load_calib = calib_words[32 * c +: 32];
      end
    end
  end

  // slot-issue register
  // The field is cleared in a crossing without a frame, so the pipeline never sees bank
  // contents that were not loaded since the reset.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      issue_valid <= 1'b0;
      issue_frame_valid <= 1'b0;
      issue_channel <= 5'd0;
      issue_field <= 20'd0;
      issue_calib <= 32'd0;
    end else begin
      issue_valid <= slot_load;
      if (slot_load) begin
        issue_frame_valid <= crossing_valid;
        issue_channel <= load_channel;
        issue_field <= crossing_valid ? load_field : 20'd0;
        issue_calib <= load_calib;
      end
    end
  end

endmodule
