// ============================================================================
// szd_scorer.sv
// Weighted pair magnitudes, local score and score chain
// ============================================================================

module szd_scorer
  import szd_pkg::*;
#(
  localparam int COUNT_WIDTH = $clog2(LANES + 1),
  localparam int INDEX_WIDTH = $clog2(LANES)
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

  logic signed [21:0]      select_re;
  logic signed [21:0]      select_im;
  logic [20:0]             abs_re;
  logic [20:0]             abs_im;

  logic [19:0]             square_re_high;
  logic [20:0]             square_re_cross;
  logic [21:0]             square_re_low;
  logic [19:0]             square_im_high;
  logic [20:0]             square_im_cross;
  logic [21:0]             square_im_low;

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

  assign select_re = result_re[lane_index];
  assign select_im = result_im[lane_index];

  // A 32-slot sum is at most 2^20 in size, so 21 bits hold its magnitude.
  always_ff @(posedge gated_clk) begin
    abs_re <= select_re[21] ? 21'(-select_re) : 21'(select_re);
    abs_im <= select_im[21] ? 21'(-select_im) : 21'(select_im);
  end

  // ------------------------------------------------------------------------
  // Partial squares
  // ------------------------------------------------------------------------

  // Each square is split at bit 11 into three products of at most 11 x 11
  // bits, which are added in the next stage.
  always_ff @(posedge gated_clk) begin
    square_re_high  <= abs_re[20:11] * abs_re[20:11];
    square_re_cross <= abs_re[20:11] * abs_re[10:0];
    square_re_low   <= abs_re[10:0] * abs_re[10:0];
    square_im_high  <= abs_im[20:11] * abs_im[20:11];
    square_im_cross <= abs_im[20:11] * abs_im[10:0];
    square_im_low   <= abs_im[10:0] * abs_im[10:0];
  end

  // ------------------------------------------------------------------------
  // Squared magnitude and weight
  // ------------------------------------------------------------------------

  assign weight_advance = square_valid;

  // The low 24 bits are summed only for their carry into the kept ones.
  always_ff @(posedge gated_clk) begin
    magnitude_high <= 18'(({square_re_high, 22'd0}
                         + {square_im_high, 22'd0}
                         + {9'd0, square_re_cross, 12'd0}
                         + {9'd0, square_im_cross, 12'd0}
                         + {20'd0, square_re_low}
                         + {20'd0, square_im_low}) >> 24);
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

  always_ff @(posedge clk) begin
    if (score_in_valid & (~have_in | emit)) begin
      held_in <= score_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_out_valid <= 1'b0;
      score_out       <= '0;
    end else begin
      score_out_valid <= emit;
      if (emit) begin
        score_out <= chain_sum[32] ? 32'hFFFF_FFFF : chain_sum[31:0];
      end
    end
  end

endmodule
