// ============================================================================
// szd_chain_hop.sv
// Chain bus registers, beat decode and read-data insertion
// ============================================================================

module szd_chain_hop
  import szd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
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

  logic        west_valid;
  logic [ 2:0] west_kind;
  logic        own_config;
  logic        pass;

  // ------------------------------------------------------------------------
  // West registers
  // ------------------------------------------------------------------------

  // Beats that arrive during reset or clearing are dropped here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
    end else begin
      west_valid <= chain_in_valid & ~clearing;
    end
  end

  always_ff @(posedge clk) begin
    west_kind <= chain_in_kind;
    beat_addr <= chain_in_addr;
    beat_data <= chain_in_data;
  end

  // ------------------------------------------------------------------------
  // Kind decode
  // ------------------------------------------------------------------------

  assign own_config = beat_addr[11:10] == band_id;

  assign phasor_write = west_valid & (west_kind == KIND_PHASOR);
  assign frame_end    = west_valid & (west_kind == KIND_FRAME_END);
  assign config_write = west_valid & (west_kind == KIND_CFG_WRITE) & own_config;
  assign config_read  = west_valid & (west_kind == KIND_CFG_READ) & own_config;

  assign pass           = west_valid & ~config_write & ~config_read;
  assign response_taken = response_valid & ~pass;

  // ------------------------------------------------------------------------
  // East registers
  // ------------------------------------------------------------------------

  // Outputs hold between beats, so they stay known whatever the west pins
  // carry while their valid is low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_out_valid <= 1'b0;
      chain_out_kind  <= '0;
      chain_out_addr  <= '0;
      chain_out_data  <= '0;
    end else begin
      chain_out_valid <= pass | response_taken;
      if (pass) begin
        chain_out_kind <= west_kind;
        chain_out_addr <= beat_addr;
        chain_out_data <= beat_data;
      end else if (response_taken) begin
        chain_out_kind <= KIND_READ_DATA;
        chain_out_addr <= '0;
        chain_out_data <= {18'd0, response_address, response_data};
      end
    end
  end

endmodule
