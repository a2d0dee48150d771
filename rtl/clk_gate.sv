// ===========================================================================
// clk_gate.sv : latch-based clock gate
// ===========================================================================

module clk_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic clk_gated
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_mode),
    .GCLK (clk_gated)
  );

endmodule
