// ============================================================================
// szd_band.sv
// One band's history, pair sweep and score
// ============================================================================

module szd_band
  import szd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         chain_in_valid,
  input  logic [ 2:0]  chain_in_kind,
  input  logic [11:0]  chain_in_addr,
  input  logic [63:0]  chain_in_data,
  input  logic         score_in_valid,
  input  logic [31:0]  score_in,
  output logic         chain_out_valid,
  output logic [ 2:0]  chain_out_kind,
  output logic [11:0]  chain_out_addr,
  output logic [63:0]  chain_out_data,
  output logic         score_out_valid,
  output logic [31:0]  score_out,
  input  logic [ 1:0]  band_id,
  input  logic         scan_en,
  input  logic [ 3:0]  scan_in,
  output logic [ 3:0]  scan_out
);

  logic [63:0] hist_read_data [4];
  logic [63:0] pairw_read_data;

  szd_sram_256x64 u_hist0 (
    .clk        (clk),
    .read_clk   (clk),
    .enable     (1'b0),
    .write      (1'b0),
    .addr       (8'd0),
    .write_data (64'd0),
    .write_mask (64'd0),
    .read_data  (hist_read_data[0])
  );

  szd_sram_256x64 u_hist1 (
    .clk        (clk),
    .read_clk   (clk),
    .enable     (1'b0),
    .write      (1'b0),
    .addr       (8'd0),
    .write_data (64'd0),
    .write_mask (64'd0),
    .read_data  (hist_read_data[1])
  );

  szd_sram_256x64 u_hist2 (
    .clk        (clk),
    .read_clk   (clk),
    .enable     (1'b0),
    .write      (1'b0),
    .addr       (8'd0),
    .write_data (64'd0),
    .write_mask (64'd0),
    .read_data  (hist_read_data[2])
  );

  szd_sram_256x64 u_hist3 (
    .clk        (clk),
    .read_clk   (clk),
    .enable     (1'b0),
    .write      (1'b0),
    .addr       (8'd0),
    .write_data (64'd0),
    .write_mask (64'd0),
    .read_data  (hist_read_data[3])
  );

  szd_sram_512x64 u_pairw (
    .clk        (clk),
    .read_clk   (clk),
    .enable     (1'b0),
    .write      (1'b0),
    .addr       (9'd0),
    .write_data (64'd0),
    .write_mask (64'd0),
    .read_data  (pairw_read_data)
  );

  assign chain_out_valid = 1'b0;
  assign chain_out_kind  = '0;
  assign chain_out_addr  = '0;
  assign chain_out_data  = '0;
  assign score_out_valid = 1'b0;
  assign score_out       = '0;
  assign scan_out        = 4'b0;

endmodule
