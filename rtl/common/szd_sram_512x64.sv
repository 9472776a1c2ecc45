// ============================================================================
// szd_sram_512x64.sv
// 512x64 single-port SRAM with registered read data
// ============================================================================

module szd_sram_512x64 (
  input  logic         clk,
  input  logic         read_clk,
  input  logic         enable,
  input  logic         write,
  input  logic [ 8:0]  addr,
  input  logic [63:0]  write_data,
  input  logic [63:0]  write_mask,
  output logic [63:0]  read_data
);

  logic [63:0] macro_dout;

  // Read data is registered at the macro pins with no logic in between,
  // so the register loads every cycle and read_clk may be gated.
  always_ff @(posedge read_clk) begin
    read_data <= macro_dout;
  end

  // A_DLY is tied high as the datasheet requires, and BIST is off.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

endmodule
