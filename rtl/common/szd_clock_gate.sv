// ============================================================================
// szd_clock_gate.sv
// Latch-based clock gate with scan enable
// ============================================================================

module szd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The library marks this cell dont_use, so it is instantiated here.
  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
