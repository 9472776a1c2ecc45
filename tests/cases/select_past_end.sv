// ============================================================================
// select_past_end.sv
// Lane select that reads past the last of ten lanes
// ============================================================================

module select_past_end (
  input  logic               clk,
  input  logic [ 3:0]        lane_index,
  input  logic signed [21:0] result [10],
  output logic signed [21:0] select
);

  // Index values 10 to 15 have no lane.
  always_ff @(posedge clk) begin
    select <= result[lane_index];
  end

endmodule
