// ============================================================================
// szd_operand_crossbar.sv
// Routes the read window's phasors to the lanes
// ============================================================================

module szd_operand_crossbar
  import szd_pkg::*;
#(
  localparam int COUNT_WIDTH = $clog2(LANES + 1)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [63:0]             read_data [4],
  input  logic                    valid,
  input  logic [ 3:0]             rotation,
  input  logic [COUNT_WIDTH-1:0]  lanes,

  output logic [15:0]             window_first,
  input  logic [15:0]             row_operand,

  output logic [LANES-1:0]        lane_valid,
  output logic [15:0]             row_phasor,
  output logic [15:0]             column_phasor [LANES]
);

  logic [15:0]       window [16];
  logic [15:0]       rotate_one [16];
  logic [15:0]       rotate_two [16];
  logic [15:0]       rotate_four [16];
  logic [15:0]       rotate_eight [16];
  logic [LANES-1:0]  lane_load;
  logic [LANES-1:0]  column_clk;

  // ------------------------------------------------------------------------
  // Window rotation
  // ------------------------------------------------------------------------

  // Channel c of the window sits at position c mod 16, so rotating by the
  // first channel puts the window in channel order.
  for (genvar position = 0; position < 16; position++) begin : g_window
    assign window[position] = read_data[position / 4][16 * (position % 4) +: 16];
  end

  for (genvar position = 0; position < 16; position++) begin : g_rotate
    assign rotate_one[position]   = rotation[0] ? window[(position + 1) % 16]      : window[position];
    assign rotate_two[position]   = rotation[1] ? rotate_one[(position + 2) % 16]  : rotate_one[position];
    assign rotate_four[position]  = rotation[2] ? rotate_two[(position + 4) % 16]  : rotate_two[position];
    assign rotate_eight[position] = rotation[3] ? rotate_four[(position + 8) % 16] : rotate_four[position];
  end

  assign window_first = rotate_eight[0];

  // ------------------------------------------------------------------------
  // Operand registers
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    row_phasor <= row_operand;
  end

  // A lane's column operand loads only when the lane takes a pair, so an
  // idle lane's multipliers see no new data.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_column
    assign lane_load[lane] = valid & (COUNT_WIDTH'(lane) < lanes);

    szd_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_load[lane]),
      .test_enable (scan_en),
      .gated_clk   (column_clk[lane])
    );

    always_ff @(posedge column_clk[lane]) begin
      column_phasor[lane] <= rotate_eight[lane + 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= lane_load;
    end
  end

endmodule
