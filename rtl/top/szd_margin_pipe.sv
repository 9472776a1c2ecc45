// ============================================================================
// szd_margin_pipe.sv
// Flag pipeline along the south margin
// ============================================================================

module szd_margin_pipe #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] flags_in,
  output logic [WIDTH-1:0] flags_out
);

  logic [WIDTH-1:0] stage [STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < STAGES; index++) begin
        stage[index] <= '0;
      end
    end else begin
      stage[0] <= flags_in;
      for (int index = 1; index < STAGES; index++) begin
        stage[index] <= stage[index - 1];
      end
    end
  end

  assign flags_out = stage[STAGES - 1];

endmodule
