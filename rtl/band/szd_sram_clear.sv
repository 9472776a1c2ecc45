// ============================================================================
// szd_sram_clear.sv
// SRAM clearing sequence after reset
// ============================================================================

module szd_sram_clear
  import szd_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  output logic                              clearing,
  output logic [$clog2(CLEAR_CYCLES)-1:0]   clear_addr
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing   <= 1'b1;
      clear_addr <= '0;
    end else if (clearing) begin
      clearing   <= ~&clear_addr;
      clear_addr <= clear_addr + 1'b1;
    end
  end

endmodule
