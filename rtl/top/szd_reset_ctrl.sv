// ============================================================================
// szd_reset_ctrl.sv
// SRAM clearing count and partition reset copies
// ============================================================================

module szd_reset_ctrl
  import szd_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  output logic       clear_active,
  output logic [8:0] clear_addr,
  output logic       clear_done,
  output logic       acq_enable,
  output logic [3:0] band_rst_n
);

  localparam int         READY_DELAY = 8;
  localparam logic [9:0] CLEAR_END   = 10'(CLEAR_CYCLES);
  localparam logic [9:0] READY_COUNT = 10'(CLEAR_CYCLES + READY_DELAY);

  logic [9:0] count;
  logic       count_clk;

  // ------------------------------------------------------------------------
  // Clearing and ready delay
  // ------------------------------------------------------------------------

  szd_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (~rst_n | (count != READY_COUNT)),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 10'd1;
    end
  end

  assign clear_active = count < CLEAR_END;
  assign clear_addr   = count[8:0];
  assign clear_done   = ~clear_active;
  assign acq_enable   = count == READY_COUNT;

  // ------------------------------------------------------------------------
  // Partition resets
  // ------------------------------------------------------------------------

  // Bit k drives u_band<k>. Every copy enters reset one cycle after the top
  // and leaves it k + 1 cycles after the top.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_rst_n <= '0;
    end else begin
      band_rst_n <= {band_rst_n[2:0], 1'b1};
    end
  end

endmodule
