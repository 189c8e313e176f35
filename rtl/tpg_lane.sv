// Lane partition: link capture, elastic buffer, frame reader and channel pipeline

module tpg_lane #(
  parameter int BUFFER_DEPTH = 30
) (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [63:0] rx_data,

  input  logic        core_clk,
  // The core reset also feeds the link side's own reset synchronizer.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic        rel_valid,
  input  logic [7:0]  rel_tag,

  output logic        tpl_valid,
  output logic [7:0]  tpl_addr,
  input  logic [29:0] tpl_frac,

  output logic        energy_valid,
  output logic [4:0]  energy_channel,
  output logic [17:0] energy_value,
  output logic        energy_flags,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [6:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ready,
  output logic [31:0] cfg_rdata,

  output logic        status_lock,
  output logic        status_error,

  // Scan chains are stitched in layout, so the RTL leaves scan_en and scan_in open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  assign scan_out = 2'b00;

  // resets
  logic rx_reset_n;
  logic rx_core_reset_n;
  logic core_link_reset_n;

  tpg_reset_sync u_rx_reset_sync (
    .clk       (rx_clk),
    .rst_in_n  (rx_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rx_reset_n)
  );

  tpg_reset_sync u_rx_core_reset_sync (
    .clk       (rx_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rx_core_reset_n)
  );

  tpg_reset_sync u_core_link_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (rx_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_link_reset_n)
  );

  // link side
  logic        write_valid;
  logic [65:0] write_word;
  logic        write_full;
  logic        locked;

  tpg_lane_align u_align (
    .rx_clk      (rx_clk),
    .rx_rst_n    (rx_reset_n),
    .rx_data     (rx_data),
    .write_full  (write_full),
    .write_valid (write_valid),
    .write_word  (write_word),
    .locked      (locked)
  );

  // elastic buffer
  logic        read_valid;
  logic        read_nearly_full;
  logic [65:0] read_word;
  logic        read_enable;

  tpg_lane_buffer #(
    .BUFFER_DEPTH(BUFFER_DEPTH)
  ) u_buffer (
    .rx_clk          (rx_clk),
    .rx_rst_n        (rx_reset_n),
    .rx_core_rst_n   (rx_core_reset_n),
    .test_mode       (test_mode),
    .write_valid     (write_valid),
    .write_word      (write_word),
    .write_full      (write_full),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_link_rst_n (core_link_reset_n),
    .read_enable     (read_enable),
    .read_valid      (read_valid),
    .read_nearly_full (read_nearly_full),
    .read_word       (read_word)
  );

  // reader
  logic         crossing_start;
  logic         crossing_valid;
  logic [479:0] frame_fields;
  logic         event_crc_error;
  logic         event_partial_frame;
  logic         event_missing_frame;
  logic         event_stale_frame;

  tpg_lane_reader u_reader (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .test_mode           (test_mode),
    .core_link_rst_n     (core_link_reset_n),
    .rel_valid           (rel_valid),
    .rel_tag             (rel_tag),
    .read_valid          (read_valid),
    .read_nearly_full    (read_nearly_full),
    .read_word           (read_word),
    .read_enable         (read_enable),
    .crossing_start      (crossing_start),
    .crossing_valid      (crossing_valid),
    .frame_fields        (frame_fields),
    .event_crc_error     (event_crc_error),
    .event_partial_frame (event_partial_frame),
    .event_missing_frame (event_missing_frame),
    .event_stale_frame   (event_stale_frame)
  );

  // slots
  logic [767:0] calib_words;
  logic         issue_valid;
  logic         issue_frame_valid;
  logic [4:0]   issue_channel;
  logic [19:0]  issue_field;
  logic [31:0]  issue_calib;

  tpg_lane_slots u_slots (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .crossing_start    (crossing_start),
    .crossing_valid    (crossing_valid),
    .frame_fields      (frame_fields),
    .calib_words       (calib_words),
    .issue_valid       (issue_valid),
    .issue_frame_valid (issue_frame_valid),
    .issue_channel     (issue_channel),
    .issue_field       (issue_field),
    .issue_calib       (issue_calib)
  );

  // channel pipeline
  logic        linear_valid;
  logic        linear_frame_valid;
  logic        linear_enable;
  logic [4:0]  linear_channel;
  logic [5:0]  linear_rising;
  logic [5:0]  linear_falling;
  logic [15:0] linear_energy;
  logic [5:0]  window_lo;
  logic [5:0]  window_hi;
  logic        state_read_enable;
  logic [4:0]  state_read_channel;
  logic [31:0] state_read_data;
  logic        state_write_enable;
  logic [4:0]  state_write_channel;
  logic [31:0] state_write_data;

  tpg_lane_linear u_linear (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .issue_valid        (issue_valid),
    .issue_frame_valid  (issue_frame_valid),
    .issue_channel      (issue_channel),
    .issue_field        (issue_field),
    .issue_calib        (issue_calib),
    .tpl_valid          (tpl_valid),
    .tpl_addr           (tpl_addr),
    .linear_valid       (linear_valid),
    .linear_frame_valid (linear_frame_valid),
    .linear_enable      (linear_enable),
    .linear_channel     (linear_channel),
    .linear_rising      (linear_rising),
    .linear_falling     (linear_falling),
    .linear_energy      (linear_energy)
  );

  tpg_lane_timing u_timing (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .tpl_frac            (tpl_frac),
    .window_lo           (window_lo),
    .window_hi           (window_hi),
    .linear_valid        (linear_valid),
    .linear_frame_valid  (linear_frame_valid),
    .linear_enable       (linear_enable),
    .linear_channel      (linear_channel),
    .linear_rising       (linear_rising),
    .linear_falling      (linear_falling),
    .linear_energy       (linear_energy),
    .state_read_enable   (state_read_enable),
    .state_read_channel  (state_read_channel),
    .state_read_data     (state_read_data),
    .state_write_enable  (state_write_enable),
    .state_write_channel (state_write_channel),
    .state_write_data    (state_write_data),
    .energy_valid        (energy_valid),
    .energy_channel      (energy_channel),
    .energy_value        (energy_value),
    .energy_flags        (energy_flags)
  );

  tpg_lane_state u_state (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .read_enable   (state_read_enable),
    .read_channel  (state_read_channel),
    .read_data     (state_read_data),
    .write_enable  (state_write_enable),
    .write_channel (state_write_channel),
    .write_data    (state_write_data)
  );

  // calibration and configuration
  logic        calib_write_enable;
  logic [4:0]  calib_write_channel;
  logic [31:0] calib_write_data;
  logic        link_locked;

  tpg_lane_calib u_calib (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .write_enable  (calib_write_enable),
    .write_channel (calib_write_channel),
    .write_data    (calib_write_data),
    .calib_words   (calib_words)
  );

  tpg_sync #(
    .WIDTH(1)
  ) u_lock_sync (
    .clk      (core_clk),
    .data_in  (locked),
    .data_out (link_locked)
  );

  tpg_lane_config u_config (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .test_mode           (test_mode),
    .cfg_valid           (cfg_valid),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_ready           (cfg_ready),
    .cfg_rdata           (cfg_rdata),
    .event_crc_error     (event_crc_error),
    .event_partial_frame (event_partial_frame),
    .event_missing_frame (event_missing_frame),
    .event_stale_frame   (event_stale_frame),
    .link_locked         (link_locked),
    .link_in_reset       (!core_link_reset_n),
    .calib_words         (calib_words),
    .calib_write_enable  (calib_write_enable),
    .calib_write_channel (calib_write_channel),
    .calib_write_data    (calib_write_data),
    .window_lo           (window_lo),
    .window_hi           (window_hi),
    .status_lock         (status_lock),
    .status_error        (status_error)
  );

endmodule
