// ============================================================================
// szd_scorer.sv
// Weighted pair magnitudes, local score and score chain
// ============================================================================

module szd_scorer
  import szd_pkg::*;
#(
  localparam int COUNT_WIDTH  = $clog2(LANES + 1),
  localparam int INDEX_WIDTH  = $clog2(LANES),
  localparam int PADDED_LANES = 2 ** INDEX_WIDTH
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    clearing,

  input  logic                    sweep_start,
  input  logic                    group_done,
  input  logic [COUNT_WIDTH-1:0]  group_lanes,
  input  logic                    sweep_done,
  input  logic signed [21:0]      result_re [LANES],
  input  logic signed [21:0]      result_im [LANES],

  output logic                    weight_advance,
  input  logic [ 3:0]             weight,

  input  logic                    score_in_valid,
  input  logic [31:0]             score_in,
  output logic                    score_out_valid,
  output logic [31:0]             score_out
);

  logic                    gated_clk;
  logic                    out_clk;

  logic                    busy;
  logic [INDEX_WIDTH-1:0]  lane_index;
  logic [INDEX_WIDTH-1:0]  lane_final;
  logic                    final_group;
  logic                    select_last;

  logic                    abs_valid;
  logic                    abs_last;
  logic                    square_valid;
  logic                    square_last;
  logic                    sum_valid;
  logic                    sum_last;
  logic                    scaled_valid;
  logic                    scaled_last;
  logic                    local_ready;

  logic signed [21:0]      padded_re [PADDED_LANES];
  logic signed [21:0]      padded_im [PADDED_LANES];
  logic signed [21:0]      select [2];
  logic [20:0]             absolute [2];
  logic [ 4:0]             high [2];
  logic [ 7:0]             middle [2];
  logic [ 7:0]             low [2];

  logic [ 9:0]             part_high_high [2];
  logic [12:0]             part_high_middle [2];
  logic [12:0]             part_high_low [2];
  logic [15:0]             part_middle_middle [2];
  logic [15:0]             part_middle_low [2];
  logic [15:0]             part_low_low [2];

  logic [17:0]             magnitude_high;
  logic [ 3:0]             pair_weight;
  logic [15:0]             magnitude;
  logic [19:0]             scaled;
  logic [32:0]             local_sum;
  logic [31:0]             local_score;

  logic                    have_in;
  logic [31:0]             held_in;
  logic                    emit;
  logic [32:0]             chain_sum;

  // ------------------------------------------------------------------------
  // Lane order
  // ------------------------------------------------------------------------

  // Lanes of a group are scored one a cycle, lane 0 first, starting in the
  // cycle after their results are captured. Idle lanes are skipped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (group_done) begin
      busy <= 1'b1;
    end else if (lane_index == lane_final) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (group_done) begin
      lane_index  <= '0;
      lane_final  <= INDEX_WIDTH'(group_lanes - 1'b1);
      final_group <= sweep_done;
    end else if (busy) begin
      lane_index  <= lane_index + 1'b1;
    end
  end

  assign select_last = final_group & (lane_index == lane_final);

  // ------------------------------------------------------------------------
  // Stage valids
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abs_valid    <= 1'b0;
      abs_last     <= 1'b0;
      square_valid <= 1'b0;
      square_last  <= 1'b0;
      sum_valid    <= 1'b0;
      sum_last     <= 1'b0;
      scaled_valid <= 1'b0;
      scaled_last  <= 1'b0;
    end else begin
      abs_valid    <= busy;
      abs_last     <= busy & select_last;
      square_valid <= abs_valid;
      square_last  <= abs_last;
      sum_valid    <= square_valid;
      sum_last     <= square_last;
      scaled_valid <= sum_valid;
      scaled_last  <= sum_last;
    end
  end

  szd_clock_gate u_gate (
    .clk         (clk),
    .enable      (sweep_start | busy | abs_valid | square_valid | sum_valid | scaled_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ------------------------------------------------------------------------
  // Select and absolute value
  // ------------------------------------------------------------------------

  // After a full group the index rests one past the last lane, so the
  // results are padded with zeros to 2^INDEX_WIDTH entries.
  for (genvar lane = 0; lane < PADDED_LANES; lane++) begin : g_pad
    if (lane < LANES) begin : g_result
      assign padded_re[lane] = result_re[lane];
      assign padded_im[lane] = result_im[lane];
    end else begin : g_zero
      assign padded_re[lane] = '0;
      assign padded_im[lane] = '0;
    end
  end

  assign select[0] = padded_re[lane_index];
  assign select[1] = padded_im[lane_index];

  // A 32-slot sum is at most 2^20 in size, so 21 bits hold its magnitude.
  always_ff @(posedge gated_clk) begin
    for (int part = 0; part < 2; part++) begin
      absolute[part] <= select[part][21] ? 21'(-select[part]) : 21'(select[part]);
    end
  end

  // ------------------------------------------------------------------------
  // Partial squares
  // ------------------------------------------------------------------------

  // Each magnitude is cut into 5, 8 and 8 bits, so that no product is wider
  // than 8 x 8. The six products of each square are added in the next stage.
  for (genvar part = 0; part < 2; part++) begin : g_cut
    assign high[part]   = absolute[part][20:16];
    assign middle[part] = absolute[part][15:8];
    assign low[part]    = absolute[part][7:0];
  end

  always_ff @(posedge gated_clk) begin
    for (int part = 0; part < 2; part++) begin
      part_high_high[part]     <= high[part] * high[part];
      part_high_middle[part]   <= high[part] * middle[part];
      part_high_low[part]      <= high[part] * low[part];
      part_middle_middle[part] <= middle[part] * middle[part];
      part_middle_low[part]    <= middle[part] * low[part];
      part_low_low[part]       <= low[part] * low[part];
    end
  end

  // ------------------------------------------------------------------------
  // Squared magnitude and weight
  // ------------------------------------------------------------------------

  assign weight_advance = square_valid;

  // The low 24 bits are summed only for their carry into the kept ones.
  always_ff @(posedge gated_clk) begin
    magnitude_high <= 18'(({part_high_high[0], 32'd0}
                         + {part_high_high[1], 32'd0}
                         + {4'd0, part_high_middle[0], 25'd0}
                         + {4'd0, part_high_middle[1], 25'd0}
                         + {12'd0, part_high_low[0], 17'd0}
                         + {12'd0, part_high_low[1], 17'd0}
                         + {10'd0, part_middle_middle[0], 16'd0}
                         + {10'd0, part_middle_middle[1], 16'd0}
                         + {17'd0, part_middle_low[0], 9'd0}
                         + {17'd0, part_middle_low[1], 9'd0}
                         + {26'd0, part_low_low[0]}
                         + {26'd0, part_low_low[1]}) >> 24);
    pair_weight    <= weight;
  end

  // ------------------------------------------------------------------------
  // Weighted magnitude
  // ------------------------------------------------------------------------

  assign magnitude = |magnitude_high[17:16] ? 16'hFFFF : magnitude_high[15:0];

  // An empty stage loads zero, so the local score holds while the gate is
  // open for other stages.
  always_ff @(posedge gated_clk) begin
    scaled <= sum_valid ? magnitude * pair_weight : 20'd0;
  end

  // ------------------------------------------------------------------------
  // Local score
  // ------------------------------------------------------------------------

  assign local_sum = {1'b0, local_score} + {13'd0, scaled};

  always_ff @(posedge gated_clk) begin
    if (sweep_start) begin
      local_score <= '0;
    end else begin
      local_score <= local_sum[32] ? 32'hFFFF_FFFF : local_sum[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_ready <= 1'b0;
    end else if (sweep_start | emit) begin
      local_ready <= 1'b0;
    end else if (scaled_last) begin
      local_ready <= 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Score chain
  // ------------------------------------------------------------------------

  // A partial score that arrives before the local score waits here. With
  // the valid held high, the next one is taken as the held one leaves.
  assign emit      = have_in & local_ready;
  assign chain_sum = {1'b0, held_in} + {1'b0, local_score};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have_in <= 1'b0;
    end else if (score_in_valid & ~clearing & (~have_in | emit)) begin
      have_in <= 1'b1;
    end else if (emit) begin
      have_in <= 1'b0;
    end
  end

  // The held score stays on the free clock. A gate here would end the hop
  // at its clock pin, which the tree clocks about 0.7 ns ahead of the
  // upstream port registers.
  always_ff @(posedge clk) begin
    if (score_in_valid & (~have_in | emit)) begin
      held_in <= score_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_out_valid <= 1'b0;
    end else begin
      score_out_valid <= emit;
    end
  end

  // The output score holds between scores, and its gate opens only for
  // reset and a score that leaves.
  szd_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (~rst_n | emit),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      score_out <= '0;
    end else begin
      score_out <= chain_sum[32] ? 32'hFFFF_FFFF : chain_sum[31:0];
    end
  end

endmodule
