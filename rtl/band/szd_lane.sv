// ============================================================================
// szd_lane.sv
// Complex product and 32-slot accumulation of one pair
// ============================================================================

module szd_lane (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                operand_valid,
  input  logic [15:0]         row_phasor,
  input  logic [15:0]         column_phasor,
  input  logic                first_slot,
  input  logic                last_slot,

  output logic signed [21:0]  result_re,
  output logic signed [21:0]  result_im
);

  logic                gated_clk;
  logic                result_clk;
  logic                product_valid;
  logic                sum_valid;

  logic signed [ 7:0]  row_i;
  logic signed [ 7:0]  row_q;
  logic signed [ 7:0]  column_i;
  logic signed [ 7:0]  column_q;

  logic signed [15:0]  product_ii;
  logic signed [15:0]  product_qq;
  logic signed [15:0]  product_qi;
  logic signed [15:0]  product_iq;
  logic signed [16:0]  sum_re;
  logic signed [16:0]  sum_im;
  logic signed [21:0]  accumulator_re;
  logic signed [21:0]  accumulator_im;
  logic signed [21:0]  next_re;
  logic signed [21:0]  next_im;

  // ------------------------------------------------------------------------
  // Clock gates
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      sum_valid     <= 1'b0;
    end else begin
      product_valid <= operand_valid;
      sum_valid     <= product_valid;
    end
  end

  szd_clock_gate u_gate (
    .clk         (clk),
    .enable      (operand_valid | product_valid | sum_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  szd_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (sum_valid & last_slot),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // ------------------------------------------------------------------------
  // Products
  // ------------------------------------------------------------------------

  assign row_i    = row_phasor[15:8];
  assign row_q    = row_phasor[7:0];
  assign column_i = column_phasor[15:8];
  assign column_q = column_phasor[7:0];

  always_ff @(posedge gated_clk) begin
    product_ii <= row_i * column_i;
    product_qq <= row_q * column_q;
    product_qi <= row_q * column_i;
    product_iq <= row_i * column_q;
  end

  // ------------------------------------------------------------------------
  // Sums
  // ------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    sum_re <= 17'(product_ii) + 17'(product_qq);
    sum_im <= 17'(product_qi) - 17'(product_iq);
  end

  // ------------------------------------------------------------------------
  // Accumulators
  // ------------------------------------------------------------------------

  assign next_re = (first_slot ? 22'sd0 : accumulator_re) + 22'(sum_re);
  assign next_im = (first_slot ? 22'sd0 : accumulator_im) + 22'(sum_im);

  always_ff @(posedge gated_clk) begin
    accumulator_re <= next_re;
    accumulator_im <= next_im;
  end

  always_ff @(posedge result_clk) begin
    result_re <= next_re;
    result_im <= next_im;
  end

endmodule
