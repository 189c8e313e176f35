// One link of the PHY row on lane 0 of the block, both as timing views
module tpg_link_check (
  link_clk
);
  input link_clk;

  wire [7:0] rx_clk;
  wire [7:0] rx_rst_n;
  wire [63:0] rx_data;

  tpg_phy_link u_phy (
    .link_clk(link_clk),
    .rx_clk(rx_clk[0]),
    .rx_rst_n(rx_rst_n[0]),
    .rx_data(rx_data)
  );

  coupar_tpg u_block (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .rx_data0(rx_data)
  );
endmodule
