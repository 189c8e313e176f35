// Clock gate: the kit's integrated latch-and-AND cell
// The test enable opens the gate in scan mode, so that shift clocks every register behind it.

module tpg_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
