// ============================================================================
// szd_filter_datapath.sv
// Complex one-pole updates of both filter stages
// ============================================================================

module szd_filter_datapath (
  input  logic         clk,
`ifdef SZD_GRADE_150
  input  logic [  1:0] slot,
`else
  input  logic         phase,
`endif
  input  logic         clear,
  input  logic [  1:0] band,
  input  logic [127:0] coefficients,
  input  logic [ 15:0] sample,
  input  logic [ 63:0] stage1_read,
  input  logic [ 63:0] stage2_read,
  output logic [ 63:0] stage1_state,
  output logic [ 63:0] stage2_state
);

  logic signed [15:0] coef_re;
  logic signed [15:0] coef_im;

  logic        [63:0] operand;
  logic signed [15:0] re_high;
  logic signed [16:0] re_low;
  logic signed [15:0] im_high;
  logic signed [16:0] im_low;

  logic signed [31:0] cr_re_high;
  logic signed [31:0] ci_im_high;
  logic signed [31:0] cr_im_high;
  logic signed [31:0] ci_re_high;
  logic signed [32:0] cr_re_low;
  logic signed [32:0] ci_im_low;
  logic signed [32:0] cr_im_low;
  logic signed [32:0] ci_re_low;

  logic signed [32:0] real_high;
  logic signed [18:0] real_low;
  logic signed [32:0] imag_high;
  logic signed [18:0] imag_low;

  logic signed [25:0] real_addend;
  logic signed [25:0] imag_addend;
  logic        [31:0] real_next;
  logic        [31:0] imag_next;

  // ------------------------------------------------------------------------
  // Coefficients
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
`ifdef SZD_GRADE_150
    if (slot == 2'd0) begin
`else
    if (!phase) begin
`endif
      coef_re <= coefficients[32 * band +: 16];
      coef_im <= coefficients[32 * band + 16 +: 16];
    end
  end

  // ------------------------------------------------------------------------
  // Products
  // ------------------------------------------------------------------------

  // The SRAMs take turns on the multipliers, stage 1 operands in phase 1 and
  // stage 2 operands in phase 0. A 16x32 product does not fit one cycle, so
  // each state word is split into a signed high half and an unsigned low
  // half, and the halves are joined in the sum stage a cycle later.
`ifdef SZD_GRADE_150
  // Stage 1 operands come in slot 1 and stage 2 operands in slots 2 and 0.
  // The products of slot 0 repeat those of slot 2, so the multipliers do
  // not toggle in the idle cycle.
  assign operand = (slot == 2'd1) ? stage1_read : stage2_read;
`else
  assign operand = phase ? stage1_read : stage2_read;
`endif
  assign re_high = operand[31:16];
  assign re_low  = {1'b0, operand[15:0]};
  assign im_high = operand[63:48];
  assign im_low  = {1'b0, operand[47:32]};

  assign cr_re_high = coef_re * re_high;
  assign ci_im_high = coef_im * im_high;
  assign cr_im_high = coef_re * im_high;
  assign ci_re_high = coef_im * re_high;
  assign cr_re_low  = coef_re * re_low;
  assign ci_im_low  = coef_im * im_low;
  assign cr_im_low  = coef_re * im_low;
  assign ci_re_low  = coef_im * re_low;

  always_ff @(posedge clk) begin
    real_high <= 33'(cr_re_high) - 33'(ci_im_high);
    imag_high <= 33'(cr_im_high) + 33'(ci_re_high);
    real_low  <= 19'((cr_re_low - ci_im_low) >>> 14);
    imag_low  <= 19'((cr_im_low + ci_re_low) >>> 14);
  end

  // ------------------------------------------------------------------------
  // Sums
  // ------------------------------------------------------------------------

  // (high * 2^16 + low) >>> 14 equals high * 4 + (low >>> 14) exactly, so
  // only the top 19 bits of the low sum are kept.
  function automatic logic [31:0] accumulate(
    input logic signed [32:0] high,
    input logic signed [18:0] low,
    input logic signed [25:0] addend
  );
    logic signed [35:0] total;
    total = (36'(high) <<< 2) + 36'(low) + 36'(addend);
    if (total[35] & ~(&total[34:31])) begin
      return 32'h8000_0000;
    end
    if (~total[35] & (|total[34:31])) begin
      return 32'h7FFF_FFFF;
    end
    return total[31:0];
  endfunction

  always_comb begin
`ifdef SZD_GRADE_150
    if (slot == 2'd0) begin
`else
    if (phase) begin
`endif
      real_addend = 26'(signed'(stage1_state[31:6]));
      imag_addend = 26'(signed'(stage1_state[63:38]));
    end else begin
      real_addend = 26'(signed'(sample)) <<< 6;
      imag_addend = '0;
    end
  end

  assign real_next = accumulate(real_high, real_low, real_addend);
  assign imag_next = accumulate(imag_high, imag_low, imag_addend);

  // Stage 1 is summed in phase 0 and stage 2, which adds u' and v', in phase
  // 1. Both results are the SRAM write data and hold for two cycles.
  // In the 150 MHz grade stage 1 is summed in slot 2 and stage 2 in slot 0,
  // and both results hold for three cycles.
  always_ff @(posedge clk) begin
    if (clear) begin
      stage1_state <= '0;
      stage2_state <= '0;
`ifdef SZD_GRADE_150
    end else if (slot == 2'd0) begin
      stage2_state <= {imag_next, real_next};
    end else if (slot == 2'd2) begin
      stage1_state <= {imag_next, real_next};
    end
`else
    end else if (phase) begin
      stage2_state <= {imag_next, real_next};
    end else begin
      stage1_state <= {imag_next, real_next};
    end
`endif
  end

endmodule
