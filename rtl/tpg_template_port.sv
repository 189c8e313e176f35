// Template SRAM port of one lane: lane reads first, APB access in a free cycle

module tpg_template_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // lane side
  input  logic        tpl_valid,
  input  logic [7:0]  tpl_addr,
  output logic [29:0] tpl_frac,

  // register side
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata
);

  logic        access_pending;
  logic        access_slot;
  logic        access_capture;
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [31:0] sram_read_data;

  // arbitration
  assign access_slot = access_pending & ~tpl_valid;
  assign sram_enable = tpl_valid | access_slot;
  assign sram_write = access_slot & access_write;
  assign sram_address = tpl_valid ? tpl_addr : access_addr;

  tpg_sram_template u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (access_wdata),
    .read_data  (sram_read_data)
  );

  assign tpl_frac = sram_read_data[29:0];

  // register access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_capture <= 1'b0;
      access_done <= 1'b0;
    end else begin
      if (access_valid) begin
        access_pending <= 1'b1;
      end else if (access_slot) begin
        access_pending <= 1'b0;
      end
      access_capture <= access_slot;
      access_done <= access_capture;
    end
  end

  // The capture register keeps the SRAM output lightly loaded for the lane's read path.
  logic capture_clk;

  tpg_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (access_capture),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_rdata <= sram_read_data;
  end

endmodule
