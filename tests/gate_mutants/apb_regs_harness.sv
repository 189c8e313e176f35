// APB register block against its copy with one gate always open
module harness (
  input logic             core_clk,
  input logic             apb_toggle,
  input logic             apb_rst_n,
  input logic             core_rst_n,
  input logic             core_active_n,
  input logic             next_psel,
  input logic             next_penable,
  input logic             next_pwrite,
  input logic [15:0]      next_paddr,
  input logic [31:0]      next_pwdata,
  input logic [7:0]       lane_lock,
  input logic [7:0]       lane_error,
  input logic             aligned,
  input logic [3:0]       metal_revision,
  input logic [7:0]       cfg_ready,
  input logic [7:0][31:0] cfg_rdata,
  input logic [7:0]       tpl_access_done,
  input logic [7:0][31:0] tpl_access_rdata
);

  // APB clock
  // It toggles on a core falling edge and each phase lasts two core cycles or
  // more, so a period holds at least four core rising edges. The real ratio is ten.
  logic       apb_clk;
  logic [1:0] phase_cycles;

  always_ff @(negedge core_clk) begin
    if (apb_toggle && phase_cycles != 2'd0) begin
      apb_clk <= !apb_clk;
      phase_cycles <= 2'd0;
    end else if (phase_cycles != 2'd3) begin
      phase_cycles <= phase_cycles + 2'd1;
    end
  end

  // APB master
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;

  always_ff @(posedge apb_clk) begin
    apb_psel <= next_psel;
    apb_penable <= next_penable;
    apb_pwrite <= next_pwrite;
    apb_paddr <= next_paddr;
    apb_pwdata <= next_pwdata;
  end

  logic [31:0]       reference_prdata;
  logic [31:0]       mutant_prdata;
  logic              reference_pready;
  logic              mutant_pready;
  logic              reference_pslverr;
  logic              mutant_pslverr;
  logic [11:0]       reference_release_delay;
  logic [11:0]       mutant_release_delay;
  logic [7:0]        reference_cfg_valid;
  logic [7:0]        mutant_cfg_valid;
  logic              reference_cfg_write;
  logic              mutant_cfg_write;
  logic [6:0]        reference_cfg_addr;
  logic [6:0]        mutant_cfg_addr;
  logic [31:0]       reference_cfg_wdata;
  logic [31:0]       mutant_cfg_wdata;
  logic [7:0]        reference_tpl_valid;
  logic [7:0]        mutant_tpl_valid;
  logic              reference_tpl_write;
  logic              mutant_tpl_write;
  logic [7:0]        reference_tpl_addr;
  logic [7:0]        mutant_tpl_addr;
  logic [31:0]       reference_tpl_wdata;
  logic [31:0]       mutant_tpl_wdata;

  tpg_apb_regs_reference u_reference (
    .apb_clk, .apb_rst_n, .test_mode (1'b0), .core_active_n,
    .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata (reference_prdata), .apb_pready (reference_pready), .apb_pslverr (reference_pslverr),
    .core_clk, .core_rst_n, .release_delay (reference_release_delay),
    .lane_lock, .lane_error, .aligned, .metal_revision,
    .cfg_valid (reference_cfg_valid), .cfg_write (reference_cfg_write),
    .cfg_addr (reference_cfg_addr), .cfg_wdata (reference_cfg_wdata), .cfg_ready, .cfg_rdata,
    .tpl_access_valid (reference_tpl_valid), .tpl_access_write (reference_tpl_write),
    .tpl_access_addr (reference_tpl_addr), .tpl_access_wdata (reference_tpl_wdata),
    .tpl_access_done, .tpl_access_rdata);

  tpg_apb_regs u_mutant (
    .apb_clk, .apb_rst_n, .test_mode (1'b0), .core_active_n,
    .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata (mutant_prdata), .apb_pready (mutant_pready), .apb_pslverr (mutant_pslverr),
    .core_clk, .core_rst_n, .release_delay (mutant_release_delay),
    .lane_lock, .lane_error, .aligned, .metal_revision,
    .cfg_valid (mutant_cfg_valid), .cfg_write (mutant_cfg_write),
    .cfg_addr (mutant_cfg_addr), .cfg_wdata (mutant_cfg_wdata), .cfg_ready, .cfg_rdata,
    .tpl_access_valid (mutant_tpl_valid), .tpl_access_write (mutant_tpl_write),
    .tpl_access_addr (mutant_tpl_addr), .tpl_access_wdata (mutant_tpl_wdata),
    .tpl_access_done, .tpl_access_rdata);

  // APB protocol
  // The master holds the transfer from its setup phase until pready, and goes
  // idle while the APB reset is asserted.
  logic same_fields;

  assign same_fields = next_pwrite == apb_pwrite && next_paddr == apb_paddr && next_pwdata == apb_pwdata;

  always_comb begin
    if (!apb_rst_n) begin
      assume (!next_psel && !next_penable);
    end else if (apb_psel && (!apb_penable || !reference_pready)) begin
      assume (next_psel && next_penable && same_fields);
    end else begin
      assume (!next_penable);
    end
  end

  // core side busy with an access: decode, lane or template state
  logic core_busy;

  assign core_busy = u_reference.core_state inside {3'd1, 3'd2, 3'd3};

`ifdef COMMAND_GATE
  // No setup phase while the core side is busy. Without resets the next one
  // follows pready, and pready follows the core's ack. A core reset ends the
  // access at once. After an APB reset the next setup phase is 40 core cycles
  // away or more, while an access taken before it ends within 30.
  always_comb assume (!(apb_psel && !apb_penable && core_busy));
`endif

  // ports
  always_comb begin
    assert (reference_prdata == mutant_prdata);
    assert (reference_pready == mutant_pready);
    assert (reference_pslverr == mutant_pslverr);
    assert (reference_release_delay == mutant_release_delay);
    assert (reference_cfg_valid == mutant_cfg_valid);
    assert (reference_tpl_valid == mutant_tpl_valid);
`ifdef COMMAND_GATE
    // A lane takes the command fields with cfg_valid, and a template port
    // until its access is done, both while the core side is busy.
    if (core_busy) begin
`else
    begin
`endif
      assert (reference_cfg_write == mutant_cfg_write);
      assert (reference_cfg_addr == mutant_cfg_addr);
      assert (reference_cfg_wdata == mutant_cfg_wdata);
      assert (reference_tpl_write == mutant_tpl_write);
      assert (reference_tpl_addr == mutant_tpl_addr);
      assert (reference_tpl_wdata == mutant_tpl_wdata);
    end
  end

endmodule
