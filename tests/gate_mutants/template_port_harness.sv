// Template port against its copy with the capture gate always open
module harness (
  input logic        clk,
  input logic        rst_n,
  input logic        tpl_valid,
  input logic [7:0]  tpl_addr,
  input logic        access_valid,
  input logic        access_write,
  input logic [7:0]  access_addr,
  input logic [31:0] access_wdata
);

  logic [29:0] reference_frac;
  logic [29:0] mutant_frac;
  logic        reference_done;
  logic        mutant_done;
  logic [31:0] reference_rdata;
  logic [31:0] mutant_rdata;

  tpg_template_port_reference u_reference (
    .clk, .rst_n, .test_mode (1'b0), .tpl_valid, .tpl_addr,
    .access_valid, .access_write, .access_addr, .access_wdata,
    .tpl_frac (reference_frac), .access_done (reference_done), .access_rdata (reference_rdata));
  tpg_template_port u_mutant (
    .clk, .rst_n, .test_mode (1'b0), .tpl_valid, .tpl_addr,
    .access_valid, .access_write, .access_addr, .access_wdata,
    .tpl_frac (mutant_frac), .access_done (mutant_done), .access_rdata (mutant_rdata));

  // The script gives both copies one SRAM read data, which holds only while their SRAM inputs agree.
  always_comb begin
    assert (u_reference.sram_enable == u_mutant.sram_enable);
    assert (u_reference.sram_write == u_mutant.sram_write);
    assert (u_reference.sram_address == u_mutant.sram_address);
  end

  // The register side takes access_rdata only with access_done.
  always_comb begin
    assert (reference_frac == mutant_frac);
    assert (reference_done == mutant_done);
    if (reference_done) begin
      assert (reference_rdata == mutant_rdata);
    end
  end

endmodule
