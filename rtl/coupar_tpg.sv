// Coupar-TPG top: lane partitions, bunch-count alignment, registers, template SRAMs and tower sums

module coupar_tpg (
  // south edge, lane 0 at the west
  input  logic [7:0]  rx_rst_n,
  input  logic [7:0]  rx_clk,
  input  logic [63:0] rx_data0,
  input  logic [63:0] rx_data1,
  input  logic [63:0] rx_data2,
  input  logic [63:0] rx_data3,
  input  logic [63:0] rx_data4,
  input  logic [63:0] rx_data5,
  input  logic [63:0] rx_data6,
  input  logic [63:0] rx_data7,
  output logic        tp_valid,
  output logic [95:0] tp_data,

  // north edge
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        bc_zero,
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // clock roots
  logic       core_clock;
  logic       apb_clock;
  logic [7:0] rx_clock;

  tpg_clock_mux u_core_clock_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_clock)
  );

  tpg_clock_mux u_apb_clock_mux (
    .clk0    (apb_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (apb_clock)
  );

  tpg_clock_mux u_rx_clock_mux0 (
    .clk0    (rx_clk[0]),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (rx_clock[0])
  );

  tpg_clock_mux u_rx_clock_mux1 (
    .clk0    (rx_clk[1]),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (rx_clock[1])
  );

  tpg_clock_mux u_rx_clock_mux2 (
    .clk0    (rx_clk[2]),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (rx_clock[2])
  );

  tpg_clock_mux u_rx_clock_mux3 (
    .clk0    (rx_clk[3]),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (rx_clock[3])
  );

  tpg_clock_mux u_rx_clock_mux4 (
    .clk0    (rx_clk[4]),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (rx_clock[4])
  );

  tpg_clock_mux u_rx_clock_mux5 (
    .clk0    (rx_clk[5]),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (rx_clock[5])
  );

  tpg_clock_mux u_rx_clock_mux6 (
    .clk0    (rx_clk[6]),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (rx_clock[6])
  );

  tpg_clock_mux u_rx_clock_mux7 (
    .clk0    (rx_clk[7]),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (rx_clock[7])
  );

  // reset synchronizers
  logic core_reset_n;
  logic apb_reset_n;
  logic core_active_apb_n;

  tpg_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  tpg_reset_sync u_apb_reset_sync (
    .clk       (apb_clock),
    .rst_in_n  (apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_reset_n)
  );

  // The core reset is also brought into the APB domain, where it is asserted at once and
  // so ends a pending transfer before its acknowledge can arrive.
  tpg_reset_sync u_core_reset_apb_sync (
    .clk       (apb_clock),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_active_apb_n)
  );

  // crossing release
  logic        rel_valid;
  logic [7:0]  rel_tag;
  logic        aligned;
  logic [11:0] release_delay;

  tpg_bx_align u_bx_align (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .bc_zero       (bc_zero),
    .release_delay (release_delay),
    .rel_valid     (rel_valid),
    .rel_tag       (rel_tag),
    .aligned       (aligned)
  );

  // registers
  logic [7:0]       cfg_valid;
  logic             cfg_write;
  logic [6:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [7:0]       cfg_ready;
  logic [7:0][31:0] cfg_rdata;
  logic [7:0]       lane_lock;
  logic [7:0]       lane_error;
  logic [7:0]       tpl_access_valid;
  logic             tpl_access_write;
  logic [7:0]       tpl_access_addr;
  logic [31:0]      tpl_access_wdata;
  logic [7:0]       tpl_access_done;
  logic [7:0][31:0] tpl_access_rdata;

  logic [3:0]       metal_revision;

  tpg_metal_revision u_metal_revision (
    .revision (metal_revision)
  );

  tpg_apb_regs u_apb_regs (
    .apb_clk          (apb_clock),
    .apb_rst_n        (apb_reset_n),
    .test_mode        (test_mode),
    .core_active_n    (core_active_apb_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .core_clk         (core_clock),
    .core_rst_n       (core_reset_n),
    .release_delay    (release_delay),
    .lane_lock        (lane_lock),
    .lane_error       (lane_error),
    .aligned          (aligned),
    .metal_revision   (metal_revision),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ready        (cfg_ready),
    .cfg_rdata        (cfg_rdata),
    .tpl_access_valid (tpl_access_valid),
    .tpl_access_write (tpl_access_write),
    .tpl_access_addr  (tpl_access_addr),
    .tpl_access_wdata (tpl_access_wdata),
    .tpl_access_done  (tpl_access_done),
    .tpl_access_rdata (tpl_access_rdata)
  );

  // lane partitions
  logic [7:0]       tpl_valid;
  logic [7:0][7:0]  tpl_addr;
  logic [7:0][29:0] tpl_frac;
  logic [7:0]       energy_valid;
  logic [7:0][4:0]  energy_channel;
  logic [7:0][17:0] energy_value;
  logic [7:0]       energy_flags;

  tpg_lane u_lane0 (
    .rx_clk         (rx_clock[0]),
    .rx_rst_n       (rx_rst_n[0]),
    .rx_data        (rx_data0),
    .core_clk       (core_clock),
    .core_rst_n     (core_reset_n),
    .rel_valid      (rel_valid),
    .rel_tag        (rel_tag),
    .tpl_valid      (tpl_valid[0]),
    .tpl_addr       (tpl_addr[0]),
    .tpl_frac       (tpl_frac[0]),
    .energy_valid   (energy_valid[0]),
    .energy_channel (energy_channel[0]),
    .energy_value   (energy_value[0]),
    .energy_flags   (energy_flags[0]),
    .cfg_valid      (cfg_valid[0]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ready      (cfg_ready[0]),
    .cfg_rdata      (cfg_rdata[0]),
    .status_lock    (lane_lock[0]),
    .status_error   (lane_error[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0])
  );

  tpg_lane u_lane1 (
    .rx_clk         (rx_clock[1]),
    .rx_rst_n       (rx_rst_n[1]),
    .rx_data        (rx_data1),
    .core_clk       (core_clock),
    .core_rst_n     (core_reset_n),
    .rel_valid      (rel_valid),
    .rel_tag        (rel_tag),
    .tpl_valid      (tpl_valid[1]),
    .tpl_addr       (tpl_addr[1]),
    .tpl_frac       (tpl_frac[1]),
    .energy_valid   (energy_valid[1]),
    .energy_channel (energy_channel[1]),
    .energy_value   (energy_value[1]),
    .energy_flags   (energy_flags[1]),
    .cfg_valid      (cfg_valid[1]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ready      (cfg_ready[1]),
    .cfg_rdata      (cfg_rdata[1]),
    .status_lock    (lane_lock[1]),
    .status_error   (lane_error[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2])
  );

  tpg_lane u_lane2 (
    .rx_clk         (rx_clock[2]),
    .rx_rst_n       (rx_rst_n[2]),
    .rx_data        (rx_data2),
    .core_clk       (core_clock),
    .core_rst_n     (core_reset_n),
    .rel_valid      (rel_valid),
    .rel_tag        (rel_tag),
    .tpl_valid      (tpl_valid[2]),
    .tpl_addr       (tpl_addr[2]),
    .tpl_frac       (tpl_frac[2]),
    .energy_valid   (energy_valid[2]),
    .energy_channel (energy_channel[2]),
    .energy_value   (energy_value[2]),
    .energy_flags   (energy_flags[2]),
    .cfg_valid      (cfg_valid[2]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ready      (cfg_ready[2]),
    .cfg_rdata      (cfg_rdata[2]),
    .status_lock    (lane_lock[2]),
    .status_error   (lane_error[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4])
  );

  tpg_lane u_lane3 (
    .rx_clk         (rx_clock[3]),
    .rx_rst_n       (rx_rst_n[3]),
    .rx_data        (rx_data3),
    .core_clk       (core_clock),
    .core_rst_n     (core_reset_n),
    .rel_valid      (rel_valid),
    .rel_tag        (rel_tag),
    .tpl_valid      (tpl_valid[3]),
    .tpl_addr       (tpl_addr[3]),
    .tpl_frac       (tpl_frac[3]),
    .energy_valid   (energy_valid[3]),
    .energy_channel (energy_channel[3]),
    .energy_value   (energy_value[3]),
    .energy_flags   (energy_flags[3]),
    .cfg_valid      (cfg_valid[3]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ready      (cfg_ready[3]),
    .cfg_rdata      (cfg_rdata[3]),
    .status_lock    (lane_lock[3]),
    .status_error   (lane_error[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6])
  );

  tpg_lane u_lane4 (
    .rx_clk         (rx_clock[4]),
    .rx_rst_n       (rx_rst_n[4]),
    .rx_data        (rx_data4),
    .core_clk       (core_clock),
    .core_rst_n     (core_reset_n),
    .rel_valid      (rel_valid),
    .rel_tag        (rel_tag),
    .tpl_valid      (tpl_valid[4]),
    .tpl_addr       (tpl_addr[4]),
    .tpl_frac       (tpl_frac[4]),
    .energy_valid   (energy_valid[4]),
    .energy_channel (energy_channel[4]),
    .energy_value   (energy_value[4]),
    .energy_flags   (energy_flags[4]),
    .cfg_valid      (cfg_valid[4]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ready      (cfg_ready[4]),
    .cfg_rdata      (cfg_rdata[4]),
    .status_lock    (lane_lock[4]),
    .status_error   (lane_error[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8])
  );

  tpg_lane u_lane5 (
    .rx_clk         (rx_clock[5]),
    .rx_rst_n       (rx_rst_n[5]),
    .rx_data        (rx_data5),
    .core_clk       (core_clock),
    .core_rst_n     (core_reset_n),
    .rel_valid      (rel_valid),
    .rel_tag        (rel_tag),
    .tpl_valid      (tpl_valid[5]),
    .tpl_addr       (tpl_addr[5]),
    .tpl_frac       (tpl_frac[5]),
    .energy_valid   (energy_valid[5]),
    .energy_channel (energy_channel[5]),
    .energy_value   (energy_value[5]),
    .energy_flags   (energy_flags[5]),
    .cfg_valid      (cfg_valid[5]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ready      (cfg_ready[5]),
    .cfg_rdata      (cfg_rdata[5]),
    .status_lock    (lane_lock[5]),
    .status_error   (lane_error[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:10]),
    .scan_out       (scan_out[11:10])
  );

  tpg_lane u_lane6 (
    .rx_clk         (rx_clock[6]),
    .rx_rst_n       (rx_rst_n[6]),
    .rx_data        (rx_data6),
    .core_clk       (core_clock),
    .core_rst_n     (core_reset_n),
    .rel_valid      (rel_valid),
    .rel_tag        (rel_tag),
    .tpl_valid      (tpl_valid[6]),
    .tpl_addr       (tpl_addr[6]),
    .tpl_frac       (tpl_frac[6]),
    .energy_valid   (energy_valid[6]),
    .energy_channel (energy_channel[6]),
    .energy_value   (energy_value[6]),
    .energy_flags   (energy_flags[6]),
    .cfg_valid      (cfg_valid[6]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ready      (cfg_ready[6]),
    .cfg_rdata      (cfg_rdata[6]),
    .status_lock    (lane_lock[6]),
    .status_error   (lane_error[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[13:12]),
    .scan_out       (scan_out[13:12])
  );

  tpg_lane u_lane7 (
    .rx_clk         (rx_clock[7]),
    .rx_rst_n       (rx_rst_n[7]),
    .rx_data        (rx_data7),
    .core_clk       (core_clock),
    .core_rst_n     (core_reset_n),
    .rel_valid      (rel_valid),
    .rel_tag        (rel_tag),
    .tpl_valid      (tpl_valid[7]),
    .tpl_addr       (tpl_addr[7]),
    .tpl_frac       (tpl_frac[7]),
    .energy_valid   (energy_valid[7]),
    .energy_channel (energy_channel[7]),
    .energy_value   (energy_value[7]),
    .energy_flags   (energy_flags[7]),
    .cfg_valid      (cfg_valid[7]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ready      (cfg_ready[7]),
    .cfg_rdata      (cfg_rdata[7]),
    .status_lock    (lane_lock[7]),
    .status_error   (lane_error[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:14]),
    .scan_out       (scan_out[15:14])
  );

  // template SRAMs

  tpg_template_port u_template0 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .tpl_valid    (tpl_valid[0]),
    .tpl_addr     (tpl_addr[0]),
    .tpl_frac     (tpl_frac[0]),
    .access_valid (tpl_access_valid[0]),
    .access_write (tpl_access_write),
    .access_addr  (tpl_access_addr),
    .access_wdata (tpl_access_wdata),
    .access_done  (tpl_access_done[0]),
    .access_rdata (tpl_access_rdata[0])
  );

  tpg_template_port u_template1 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .tpl_valid    (tpl_valid[1]),
    .tpl_addr     (tpl_addr[1]),
    .tpl_frac     (tpl_frac[1]),
    .access_valid (tpl_access_valid[1]),
    .access_write (tpl_access_write),
    .access_addr  (tpl_access_addr),
    .access_wdata (tpl_access_wdata),
    .access_done  (tpl_access_done[1]),
    .access_rdata (tpl_access_rdata[1])
  );

  tpg_template_port u_template2 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .tpl_valid    (tpl_valid[2]),
    .tpl_addr     (tpl_addr[2]),
    .tpl_frac     (tpl_frac[2]),
    .access_valid (tpl_access_valid[2]),
    .access_write (tpl_access_write),
    .access_addr  (tpl_access_addr),
    .access_wdata (tpl_access_wdata),
    .access_done  (tpl_access_done[2]),
    .access_rdata (tpl_access_rdata[2])
  );

  tpg_template_port u_template3 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .tpl_valid    (tpl_valid[3]),
    .tpl_addr     (tpl_addr[3]),
    .tpl_frac     (tpl_frac[3]),
    .access_valid (tpl_access_valid[3]),
    .access_write (tpl_access_write),
    .access_addr  (tpl_access_addr),
    .access_wdata (tpl_access_wdata),
    .access_done  (tpl_access_done[3]),
    .access_rdata (tpl_access_rdata[3])
  );

  tpg_template_port u_template4 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .tpl_valid    (tpl_valid[4]),
    .tpl_addr     (tpl_addr[4]),
    .tpl_frac     (tpl_frac[4]),
    .access_valid (tpl_access_valid[4]),
    .access_write (tpl_access_write),
    .access_addr  (tpl_access_addr),
    .access_wdata (tpl_access_wdata),
    .access_done  (tpl_access_done[4]),
    .access_rdata (tpl_access_rdata[4])
  );

  tpg_template_port u_template5 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .tpl_valid    (tpl_valid[5]),
    .tpl_addr     (tpl_addr[5]),
    .tpl_frac     (tpl_frac[5]),
    .access_valid (tpl_access_valid[5]),
    .access_write (tpl_access_write),
    .access_addr  (tpl_access_addr),
    .access_wdata (tpl_access_wdata),
    .access_done  (tpl_access_done[5]),
    .access_rdata (tpl_access_rdata[5])
  );

  tpg_template_port u_template6 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .tpl_valid    (tpl_valid[6]),
    .tpl_addr     (tpl_addr[6]),
    .tpl_frac     (tpl_frac[6]),
    .access_valid (tpl_access_valid[6]),
    .access_write (tpl_access_write),
    .access_addr  (tpl_access_addr),
    .access_wdata (tpl_access_wdata),
    .access_done  (tpl_access_done[6]),
    .access_rdata (tpl_access_rdata[6])
  );

  tpg_template_port u_template7 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .tpl_valid    (tpl_valid[7]),
    .tpl_addr     (tpl_addr[7]),
    .tpl_frac     (tpl_frac[7]),
    .access_valid (tpl_access_valid[7]),
    .access_write (tpl_access_write),
    .access_addr  (tpl_access_addr),
    .access_wdata (tpl_access_wdata),
    .access_done  (tpl_access_done[7]),
    .access_rdata (tpl_access_rdata[7])
  );

  // tower sums
  logic [7:0] tower_valid;

  tpg_tower_sum u_tower0 (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .energy_valid   (energy_valid[0]),
    .energy_channel (energy_channel[0]),
    .energy_value   (energy_value[0]),
    .energy_flags   (energy_flags[0]),
    .tower_valid    (tower_valid[0]),
    .tower_word     (tp_data[11:0])
  );

  tpg_tower_sum u_tower1 (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .energy_valid   (energy_valid[1]),
    .energy_channel (energy_channel[1]),
    .energy_value   (energy_value[1]),
    .energy_flags   (energy_flags[1]),
    .tower_valid    (tower_valid[1]),
    .tower_word     (tp_data[23:12])
  );

  tpg_tower_sum u_tower2 (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .energy_valid   (energy_valid[2]),
    .energy_channel (energy_channel[2]),
    .energy_value   (energy_value[2]),
    .energy_flags   (energy_flags[2]),
    .tower_valid    (tower_valid[2]),
    .tower_word     (tp_data[35:24])
  );

  tpg_tower_sum u_tower3 (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .energy_valid   (energy_valid[3]),
    .energy_channel (energy_channel[3]),
    .energy_value   (energy_value[3]),
    .energy_flags   (energy_flags[3]),
    .tower_valid    (tower_valid[3]),
    .tower_word     (tp_data[47:36])
  );

  tpg_tower_sum u_tower4 (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .energy_valid   (energy_valid[4]),
    .energy_channel (energy_channel[4]),
    .energy_value   (energy_value[4]),
    .energy_flags   (energy_flags[4]),
    .tower_valid    (tower_valid[4]),
    .tower_word     (tp_data[59:48])
  );

  tpg_tower_sum u_tower5 (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .energy_valid   (energy_valid[5]),
    .energy_channel (energy_channel[5]),
    .energy_value   (energy_value[5]),
    .energy_flags   (energy_flags[5]),
    .tower_valid    (tower_valid[5]),
    .tower_word     (tp_data[71:60])
  );

  tpg_tower_sum u_tower6 (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .energy_valid   (energy_valid[6]),
    .energy_channel (energy_channel[6]),
    .energy_value   (energy_value[6]),
    .energy_flags   (energy_flags[6]),
    .tower_valid    (tower_valid[6]),
    .tower_word     (tp_data[83:72])
  );

  tpg_tower_sum u_tower7 (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .energy_valid   (energy_valid[7]),
    .energy_channel (energy_channel[7]),
    .energy_value   (energy_value[7]),
    .energy_flags   (energy_flags[7]),
    .tower_valid    (tower_valid[7]),
    .tower_word     (tp_data[95:84])
  );

  assign tp_valid = tower_valid[0];

  // Every lane is released in the same cycle, so the towers move in step.
  towers_in_step: assert property (@(posedge core_clock) disable iff (!core_reset_n) tower_valid == {8{tower_valid[0]}});

endmodule
