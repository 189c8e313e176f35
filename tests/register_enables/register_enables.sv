// Clock edges and loads of the register banks in the power window, bound into the bench

module register_bank_count #(
  parameter string NAME = "",
  parameter int INDEX = -1,
  parameter string CLOCK = "",
  parameter int WIDTH = 0,
  parameter string ENABLE = ""
) (
  input logic clock,
  input logic load
);

  timeunit 1ps;
  timeprecision 1ps;

  longint from_ps;
  longint to_ps;
  longint edges;
  longint loads;
  longint unknown;
  string  bank;

  initial begin
    longint from_ns;
    longint to_ns;
    edges = 0;
    loads = 0;
    unknown = 0;
    if (!$value$plusargs("power_from_ns=%d", from_ns) || !$value$plusargs("power_to_ns=%d", to_ns)) begin
      $fatal(1, "register_bank_count: +power_from_ns and +power_to_ns must be given");
    end
    from_ps = from_ns * 1000;
    to_ps = to_ns * 1000;
    bank = INDEX < 0 ? NAME : $sformatf("%s[%0d]", NAME, INDEX);

    // An edge at the window's last picosecond still counts.
    #(to_ps + 1);
    $display("BANK %m %s clock=%s width=%0d edges=%0d loads=%0d unknown=%0d enable=%s",
             bank, CLOCK, WIDTH, edges, loads, unknown, ENABLE);
  end

  // The load is sampled at the edge, before the registers take their new values.
  always @(posedge clock) begin
    if ($time >= from_ps && $time <= to_ps) begin
      edges++;
      if (load === 1'b1) begin
        loads++;
      end else if (load !== 1'b0) begin
        unknown++;
      end
    end
  end

endmodule

// lane units

module buffer_bank_counts #(
  parameter int DEPTH = 30,
  parameter int ADDRESS_BITS = 5
) (
  input logic                    rx_clk,
  input logic                    core_clk,
  input logic                    write_hold,
  input logic                    write_valid,
  input logic [ADDRESS_BITS-1:0] write_address,
  input logic                    read_hold,
  input logic                    read_fire
);

  for (genvar word = 0; word < DEPTH; word++) begin : g_word
    register_bank_count #(
      .NAME("storage"), .INDEX(word), .CLOCK("rx_clk"), .WIDTH(66),
      .ENABLE($sformatf("write_valid && write_address == %0d", word))
    ) count (
      .clock (rx_clk),
      .load  (write_valid && write_address == ADDRESS_BITS'(word))
    );
  end

  register_bank_count #(
    .NAME("write_pointer, write_address, write_gray"), .CLOCK("rx_clk"), .WIDTH(12 + ADDRESS_BITS),
    .ENABLE("write_hold || write_valid")
  ) write_count (
    .clock (rx_clk),
    .load  (write_hold || write_valid)
  );

  register_bank_count #(
    .NAME("read_pointer, read_address, read_gray"), .CLOCK("core_clk"), .WIDTH(12 + ADDRESS_BITS),
    .ENABLE("read_hold || read_fire")
  ) read_count (
    .clock (core_clk),
    .load  (read_hold || read_fire)
  );

endmodule

module reader_bank_counts (
  input logic       core_clk,
  input logic       core_rst_n,
  input logic       store,
  input logic       active_bank,
  input logic [2:0] store_position,
  input logic       release_valid
);

  // Word 0 keeps the tag and no sync pattern, word 7 no CRC.
  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar word = 0; word < 8; word++) begin : g_word
      register_bank_count #(
        .NAME($sformatf("bank_frame[%0d].word", half)), .INDEX(word), .CLOCK("core_clk"),
        .WIDTH(word == 0 ? 56 : word == 7 ? 48 : 64),
        .ENABLE($sformatf("store && active_bank != %0d && store_position == %0d", half, word))
      ) count (
        .clock (core_clk),
        .load  (store && active_bank != 1'(half) && store_position == 3'(word))
      );
    end
  end

  register_bank_count #(
    .NAME("last_tag"), .CLOCK("core_clk"), .WIDTH(8),
    .ENABLE("!core_rst_n || release_valid")
  ) last_tag_count (
    .clock (core_clk),
    .load  (!core_rst_n || release_valid)
  );

endmodule

module word_file_counts #(
  parameter string NAME = "",
  parameter int WORDS = 24,
  parameter int WIDTH = 32
) (
  input logic       core_clk,
  input logic       core_rst_n,
  input logic       write_enable,
  input logic [4:0] write_channel
);

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    register_bank_count #(
      .NAME(NAME), .INDEX(word), .CLOCK("core_clk"), .WIDTH(WIDTH),
      .ENABLE($sformatf("!core_rst_n || write_enable && write_channel == %0d", word))
    ) count (
      .clock (core_clk),
      .load  (!core_rst_n || (write_enable && write_channel == 5'(word)))
    );
  end

endmodule

module config_bank_counts (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        write_access,
  input logic        window_select,
  input logic [3:0]  counter_select,
  input logic [3:0]  count_event,
  input logic [63:0] counters
);

  register_bank_count #(
    .NAME("window_lo, window_hi"), .CLOCK("core_clk"), .WIDTH(12),
    .ENABLE("!core_rst_n || write_access && window_select")
  ) window_count (
    .clock (core_clk),
    .load  (!core_rst_n || (write_access && window_select))
  );

  for (genvar k = 0; k < 4; k++) begin : g_counter
    register_bank_count #(
      .NAME("counter"), .INDEX(k), .CLOCK("core_clk"), .WIDTH(16),
      .ENABLE($sformatf("!core_rst_n || write_access && counter_select[%0d] || count_event[%0d] && counter[%0d] != 16'hFFFF", k, k, k))
    ) count (
      .clock (core_clk),
      .load  (!core_rst_n || (write_access && counter_select[k]) || (count_event[k] && counters[16 * k +: 16] != 16'hFFFF))
    );
  end

endmodule

// top units

module apb_bank_counts (
  input logic apb_clk,
  input logic core_clk,
  input logic core_rst_n,
  input logic hold_load,
  input logic command_load,
  input logic delay_load,
  input logic read_load
);

  register_bank_count #(
    .NAME("hold_addr, hold_wdata, hold_write"), .CLOCK("apb_clk"), .WIDTH(47),
    .ENABLE("apb_psel && !apb_penable")
  ) hold_count (
    .clock (apb_clk),
    .load  (hold_load)
  );

  register_bank_count #(
    .NAME("command_addr, command_wdata, command_write"), .CLOCK("core_clk"), .WIDTH(47),
    .ENABLE("command_load")
  ) command_count (
    .clock (core_clk),
    .load  (command_load)
  );

  register_bank_count #(
    .NAME("release_delay"), .CLOCK("core_clk"), .WIDTH(12),
    .ENABLE("!core_rst_n || core_state == CORE_DECODE && select_top && command_write && command_addr[11:2] == 1")
  ) delay_count (
    .clock (core_clk),
    .load  (!core_rst_n || delay_load)
  );

  register_bank_count #(
    .NAME("core_rdata"), .CLOCK("core_clk"), .WIDTH(32),
    .ENABLE("core_state == CORE_DECODE || core_state == CORE_LANE || core_state == CORE_TEMPLATE")
  ) read_count (
    .clock (core_clk),
    .load  (read_load)
  );

endmodule

module tower_bank_counts (
  input logic clk,
  input logic rst_n,
  input logic strip_valid,
  input logic sum_done,
  input logic code_valid
);

  register_bank_count #(
    .NAME("sum, sum_feature"), .CLOCK("core_clk"), .WIDTH(21),
    .ENABLE("strip_valid")
  ) sum_count (
    .clock (clk),
    .load  (strip_valid)
  );

  register_bank_count #(
    .NAME("code_q, feature_q"), .CLOCK("core_clk"), .WIDTH(12),
    .ENABLE("sum_done")
  ) code_count (
    .clock (clk),
    .load  (sum_done)
  );

  register_bank_count #(
    .NAME("tower_word"), .CLOCK("core_clk"), .WIDTH(12),
    .ENABLE("!rst_n || code_valid")
  ) word_count (
    .clock (clk),
    .load  (!rst_n || code_valid)
  );

endmodule

module bx_align_bank_counts (
  input logic clk,
  input logic rst_n,
  input logic bc_zero_q,
  input logic countdown_armed,
  input logic countdown_done,
  input logic crossing_end
);

  register_bank_count #(
    .NAME("countdown"), .CLOCK("core_clk"), .WIDTH(12),
    .ENABLE("!rst_n || bc_zero_q || countdown_armed && !countdown_done")
  ) countdown_count (
    .clock (clk),
    .load  (!rst_n || bc_zero_q || (countdown_armed && !countdown_done))
  );

  register_bank_count #(
    .NAME("rel_tag"), .CLOCK("core_clk"), .WIDTH(8),
    .ENABLE("!rst_n || countdown_done || crossing_end")
  ) tag_count (
    .clock (clk),
    .load  (!rst_n || countdown_done || crossing_end)
  );

endmodule

// Lane 0 stands for every lane. The top's units are bound by module, so
// each template port and tower sum gets its own lines.

bind coupar_tpg_tb.dut.u_lane0.u_buffer buffer_bank_counts #(
  .DEPTH(BUFFER_DEPTH), .ADDRESS_BITS(ADDRESS_BITS)
) register_enables (
  .rx_clk        (rx_clk),
  .core_clk      (core_clk),
  .write_hold    (write_hold),
  .write_valid   (write_valid),
  .write_address (write_address),
  .read_hold     (read_hold),
  .read_fire     (read_fire)
);

bind coupar_tpg_tb.dut.u_lane0.u_reader reader_bank_counts register_enables (
  .core_clk       (core_clk),
  .core_rst_n     (core_rst_n),
  .store          (store),
  .active_bank    (active_bank),
  .store_position (store_position),
  .release_valid  (release_valid)
);

bind coupar_tpg_tb.dut.u_lane0.u_slots register_bank_count #(
  .NAME("issue_frame_valid, issue_channel, issue_field, issue_calib"), .CLOCK("core_clk"), .WIDTH(58),
  .ENABLE("!core_rst_n || slot_load")
) register_enables (
  .clock (core_clk),
  .load  (!core_rst_n || slot_load)
);

bind coupar_tpg_tb.dut.u_lane0.u_linear register_bank_count #(
  .NAME("tpl_addr"), .CLOCK("core_clk"), .WIDTH(8), .ENABLE("!core_rst_n || issue_valid")
) register_enables (
  .clock (core_clk),
  .load  (!core_rst_n || issue_valid)
);

bind coupar_tpg_tb.dut.u_lane0.u_timing register_bank_count #(
  .NAME("energy_channel, energy_value, energy_flags"), .CLOCK("core_clk"), .WIDTH(24),
  .ENABLE("!core_rst_n || valid[7]")
) register_enables (
  .clock (core_clk),
  .load  (!core_rst_n || valid[7])
);

bind coupar_tpg_tb.dut.u_lane0.u_calib word_file_counts #(
  .NAME("stored"), .WIDTH(23)
) register_enables (
  .core_clk      (core_clk),
  .core_rst_n    (core_rst_n),
  .write_enable  (write_enable),
  .write_channel (write_channel)
);

bind coupar_tpg_tb.dut.u_lane0.u_state word_file_counts #(
  .NAME("entry"), .WIDTH(32)
) register_enables (
  .core_clk      (core_clk),
  .core_rst_n    (core_rst_n),
  .write_enable  (write_enable),
  .write_channel (write_channel)
);

bind coupar_tpg_tb.dut.u_lane0.u_config config_bank_counts register_enables (
  .core_clk       (core_clk),
  .core_rst_n     (core_rst_n),
  .write_access   (write_access),
  .window_select  (window_select),
  .counter_select (counter_select),
  .count_event    (count_event),
  .counters       ({counter[3], counter[2], counter[1], counter[0]})
);

bind tpg_apb_regs apb_bank_counts register_enables (
  .apb_clk      (apb_clk),
  .core_clk     (core_clk),
  .core_rst_n   (core_rst_n),
  .hold_load    (apb_psel && !apb_penable),
  .command_load (command_load),
  .delay_load   (core_state == CORE_DECODE && select_top && command_write && command_addr[11:2] == 10'd1),
  .read_load    (core_state == CORE_DECODE || core_state == CORE_LANE || core_state == CORE_TEMPLATE)
);

bind tpg_template_port register_bank_count #(
  .NAME("access_rdata"), .CLOCK("core_clk"), .WIDTH(32), .ENABLE("access_capture")
) register_enables (
  .clock (clk),
  .load  (access_capture)
);

bind tpg_tower_sum tower_bank_counts register_enables (
  .clk         (clk),
  .rst_n       (rst_n),
  .strip_valid (strip_valid),
  .sum_done    (sum_done),
  .code_valid  (code_valid)
);

bind tpg_bx_align bx_align_bank_counts register_enables (
  .clk             (clk),
  .rst_n           (rst_n),
  .bc_zero_q       (bc_zero_q),
  .countdown_armed (countdown_armed),
  .countdown_done  (countdown_done),
  .crossing_end    (crossing_end)
);
