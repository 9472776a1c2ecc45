// ============================================================================
// szd_row_register.sv
// Row channel phasors for the groups after the first
// ============================================================================

module szd_row_register (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         valid,
  input  logic         first_group,
  input  logic [15:0]  window_first,
  output logic [15:0]  row_operand
);

  logic        gated_clk;
  logic [ 1:0] phase;
  logic [ 3:0] bank_clk;
  logic [15:0] bank_last [4];

  // Slot s of a group is kept in bank s mod 4, and each bank shifts only on
  // its own slots. A group is exactly 32 slots and groups follow without a
  // gap, so a bank's last entry is its slot's phasor of the group before.
  assign row_operand = first_group ? window_first : bank_last[phase];

  // Phase is cleared between sweeps, and a sweep starts at slot 0.
  szd_clock_gate u_gate (
    .clk         (clk),
    .enable      (valid | (phase != 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (valid) begin
      phase <= phase + 1'b1;
    end else begin
      phase <= '0;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    szd_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid & (phase == 2'(bank))),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[bank])
    );

    logic [15:0] stored [8];

    always_ff @(posedge bank_clk[bank]) begin
      stored[0] <= row_operand;
      for (int entry = 1; entry < 8; entry++) begin
        stored[entry] <= stored[entry-1];
      end
    end

    assign bank_last[bank] = stored[7];
  end

endmodule
