// ==============================================================================
// clock_gate_model.v
// Zero-delay model of the scan clock gate cell
// ==============================================================================

// The cell models written from the Liberty leave out integrated clock gates.
// The latch is open while the clock is low, as the cell's statetable says.
module sg13g2_slgcp_1 (
  output GCLK,
  input  CLK,
  input  GATE,
  input  SCE
);

  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
