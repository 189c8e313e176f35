// Configuration bus of the lane. A request is captured in the input
// registers, does its access in the next cycle and answers with a one-cycle
// cfg_ready and the read data, two cycles after cfg_valid. Besides the
// calibration words and the window, the unit keeps the error counters and the
// sticky error bit fed by the reader's event pulses.
module tpg_lane_config (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             test_mode,
  input  logic             cfg_valid,
  input  logic             cfg_write,
  input  logic [6:0]       cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_ready,
  output logic [31:0]      cfg_rdata,
  input  logic             event_crc_error,
  input  logic             event_partial_frame,
  input  logic             event_missing_frame,
  input  logic             event_stale_frame,
  input  logic             link_locked,
  input  logic             link_in_reset,
  input  logic [24*32-1:0] calib_words,
  output logic             calib_write_enable,
  output logic [4:0]       calib_write_channel,
  output logic [31:0]      calib_write_data,
  output logic [5:0]       window_lo,
  output logic [5:0]       window_hi,
  output logic             status_lock,
  output logic             status_error
);

  localparam logic [6:0] WINDOW_ADDRESS = 7'd32;
  localparam logic [6:0] STATUS_ADDRESS = 7'd33;
  localparam logic [6:0] COUNTER_ADDRESS = 7'd34;

  // Input registers
  logic        request_valid;
  logic        request_write;
  logic [6:0]  request_address;
  logic [31:0] request_data;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_address <= 7'd0;
      request_data <= 32'd0;
    end else begin
      request_valid <= cfg_valid;
      request_write <= cfg_write;
      request_address <= cfg_addr;
      request_data <= cfg_wdata;
    end
  end

  // Address decode
  logic write_access;
  logic calib_select;
  logic window_select;
  logic status_select;
  logic [3:0] counter_select;

  assign write_access = request_valid & request_write;
  assign calib_select = request_address < 7'd24;
  assign window_select = request_address == WINDOW_ADDRESS;
  assign status_select = request_address == STATUS_ADDRESS;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      counter_select[k] = request_address == COUNTER_ADDRESS + 7'(k);
    end
  end

  // Calibration write
  assign calib_write_enable = write_access & calib_select;
  assign calib_write_channel = request_address[4:0];
  assign calib_write_data = request_data;

  // Window
  logic window_clk;

  tpg_clock_gate u_window_gate (
    .clk         (core_clk),
    .enable      (!core_rst_n || (write_access && window_select)),
    .test_enable (test_mode),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (!core_rst_n) begin
      window_lo <= 6'd0;
      window_hi <= 6'd49;
    end else begin
      window_lo <= request_data[5:0];
      window_hi <= request_data[13:8];
    end
  end

  // Counters: CRC_ERRORS, PARTIAL_FRAMES, MISSING_FRAMES, STALE_FRAMES
  // A write clears the counter and takes precedence over a count in the same cycle.
  logic [3:0]  count_event;
  logic [3:0]  counter_clear;
  logic [3:0]  counter_step;
  logic [3:0]  counter_clk;
  logic [3:0][15:0] counter;

  assign count_event = {event_stale_frame, event_missing_frame, event_partial_frame, event_crc_error};

  for (genvar k = 0; k < 4; k++) begin : g_counter
    assign counter_clear[k] = write_access && counter_select[k];
    assign counter_step[k] = count_event[k] && counter[k] != 16'hFFFF;

    tpg_clock_gate u_counter_gate (
      .clk         (core_clk),
      .enable      (!core_rst_n || counter_clear[k] || counter_step[k]),
      .test_enable (test_mode),
      .gated_clk   (counter_clk[k])
    );

    always_ff @(posedge counter_clk[k]) begin
      if (!core_rst_n || counter_clear[k]) begin
        counter[k] <= 16'd0;
      end else begin
        counter[k] <= counter[k] + 16'd1;
      end
    end
  end

  // Status
  // A new error in the cycle of a write-1-to-clear keeps the bit set.
  logic error_event;
  logic error_clear;

  assign error_event = link_locked & (event_crc_error | event_partial_frame | event_missing_frame);
  assign error_clear = write_access & status_select & request_data[1];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_lock <= 1'b0;
      status_error <= 1'b0;
    end else begin
      status_lock <= link_locked;
      status_error <= error_event | (status_error & ~error_clear);
    end
  end

  // Read mux
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    for (int channel = 0; channel < 24; channel++) begin
      read_value = read_value | ({32{request_address == 7'(channel)}} & calib_words[32*channel +: 32]);
    end
    read_value = read_value | ({32{window_select}} & {18'd0, window_hi, 2'd0, window_lo});
    read_value = read_value | ({32{status_select}} & {29'd0, link_in_reset, status_error, status_lock});
    for (int k = 0; k < 4; k++) begin
      read_value = read_value | ({32{counter_select[k]}} & {16'd0, counter[k]});
    end
  end

  // Answer
  // A write answers with read data 0.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_ready <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ready <= request_valid;
      cfg_rdata <= (request_valid && !request_write) ? read_value : 32'd0;
    end
  end

endmodule
