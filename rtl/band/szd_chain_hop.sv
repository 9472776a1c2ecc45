// ============================================================================
// szd_chain_hop.sv
// Chain bus registers, beat decode and read-data insertion
// ============================================================================

module szd_chain_hop
  import szd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clearing,
  input  logic [ 1:0]  band_id,

  input  logic         chain_in_valid,
  input  logic [ 2:0]  chain_in_kind,
  input  logic [11:0]  chain_in_addr,
  input  logic [63:0]  chain_in_data,

  output logic         chain_out_valid,
  output logic [ 2:0]  chain_out_kind,
  output logic [11:0]  chain_out_addr,
  output logic [63:0]  chain_out_data,

  output logic         phasor_write,
  output logic         frame_end,
  output logic         config_write,
  output logic         config_read,
  output logic [11:0]  beat_addr,
  output logic [63:0]  beat_data,

  input  logic         response_valid,
  input  logic [13:0]  response_address,
  input  logic [31:0]  response_data,
  output logic         response_taken
);

  logic [ 2:0] west_kind;
  logic        accept;
  logic        own_config;
  logic        own_write;
  logic        own_read;
  logic        pass;
  logic        east_clk;

  // ------------------------------------------------------------------------
  // West registers and kind decode
  // ------------------------------------------------------------------------

  // The kind is decoded from the pins, so band_id and the chain's input
  // budget end at these flags. Beats that arrive during reset or clearing
  // are dropped here.
  assign accept     = chain_in_valid & ~clearing;
  assign own_config = chain_in_addr[11:10] == band_id;
  assign own_write  = own_config & (chain_in_kind == KIND_CFG_WRITE);
  assign own_read   = own_config & (chain_in_kind == KIND_CFG_READ);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass         <= 1'b0;
      phasor_write <= 1'b0;
      frame_end    <= 1'b0;
      config_write <= 1'b0;
      config_read  <= 1'b0;
    end else begin
      pass         <= accept & ~own_write & ~own_read;
      phasor_write <= accept & (chain_in_kind == KIND_PHASOR);
      frame_end    <= accept & (chain_in_kind == KIND_FRAME_END);
      config_write <= accept & own_write;
      config_read  <= accept & own_read;
    end
  end

  // The beat registers stay on the free clock. A gate here would end the hop
  // at its clock pin, which the tree clocks about 0.7 ns ahead of the
  // upstream port registers.
  always_ff @(posedge clk) begin
    west_kind <= chain_in_kind;
    beat_addr <= chain_in_addr;
    beat_data <= chain_in_data;
  end

  assign response_taken = response_valid & ~pass;

  // ------------------------------------------------------------------------
  // East registers
  // ------------------------------------------------------------------------

  // Outputs hold between beats, so they stay known whatever the west pins
  // carry while their valid is low. The gate opens only for reset, a
  // passed beat or a waiting response.
  szd_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (~rst_n | pass | response_valid),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_out_valid <= 1'b0;
    end else begin
      chain_out_valid <= pass | response_taken;
    end
  end

  always_ff @(posedge east_clk) begin
    if (!rst_n) begin
      chain_out_kind <= '0;
      chain_out_addr <= '0;
      chain_out_data <= '0;
    end else if (pass) begin
      chain_out_kind <= west_kind;
      chain_out_addr <= beat_addr;
      chain_out_data <= beat_data;
    end else begin
      chain_out_kind <= KIND_READ_DATA;
      chain_out_addr <= '0;
      chain_out_data <= {18'd0, response_address, response_data};
    end
  end

endmodule
