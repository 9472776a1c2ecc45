// ============================================================================
// szd_row_register.sv
// Row channel phasors for the groups after the first
// ============================================================================

module szd_row_register (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         shift,
  input  logic         first_group,
  input  logic [15:0]  window_first,
  output logic [15:0]  row_operand
);

  logic        gated_clk;
  logic [15:0] stored [32];

  // A group is exactly 32 slots and groups follow without a gap, so a
  // circular shift brings every slot's phasor back when it is needed.
  assign row_operand = first_group ? window_first : stored[31];

  szd_clock_gate u_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    stored[0] <= row_operand;
    for (int slot = 1; slot < 32; slot++) begin
      stored[slot] <= stored[slot-1];
    end
  end

endmodule
