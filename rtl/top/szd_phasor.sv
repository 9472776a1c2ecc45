// ============================================================================
// szd_phasor.sv
// Unit phasor by normalization and CORDIC
// ============================================================================

module szd_phasor (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_s,
  input  logic [31:0] in_t,
  input  logic [ 6:0] in_channel,
  input  logic [ 1:0] in_band,
  input  logic        in_last,
  output logic        busy,
  output logic        out_valid,
  output logic [15:0] out_phasor,
  output logic [ 6:0] out_channel,
  output logic [ 1:0] out_band,
  output logic        out_last
);

  localparam int STAGES = 8;

  localparam logic [11:0] ANGLE_STEP [10] = '{
    12'd512, 12'd302, 12'd160, 12'd81, 12'd41, 12'd20, 12'd10, 12'd5, 12'd3, 12'd1
  };

  localparam logic [11:0] HALF_TURN   = 12'd2048;
  localparam logic [11:0] INDEX_ROUND = 12'd8;
  localparam logic [11:0] ROUND_UP    = INDEX_ROUND + ANGLE_STEP[9];
  localparam logic [11:0] ROUND_DOWN  = INDEX_ROUND - ANGLE_STEP[9];
  localparam logic [ 7:0] QUARTER     = 8'd64;

  typedef struct packed {
    logic               last;
    logic        [1:0]  band;
    logic        [6:0]  channel;
  } tag_t;

  typedef struct packed {
    logic signed [16:0] x;
    logic signed [16:0] y;
  } point_t;

  logic [STAGES-1:0]  valid;
  tag_t               tag [STAGES];
  logic [STAGES-2:0]  zero;

  logic        [31:0] magnitude_s;
  logic        [31:0] magnitude_t;
  logic        [31:0] magnitude;
  logic        [ 4:0] lead_next;
  logic        [ 4:0] lead;

  logic signed [13:0] normal_s;
  logic signed [13:0] normal_t;
  logic               folded;
  logic        [13:0] folded_x;
  logic signed [14:0] folded_y;

  logic               fold;
  logic        [13:0] fold_x;
  logic signed [14:0] fold_y;
  point_t             start;
  point_t             start_next;
  point_t             start_rotated;
  logic        [ 2:0] turn;
  logic        [11:0] turn_angle;

  point_t             point [3:5];
  point_t             half_step [3:5];
  point_t             last_point;
  logic        [11:0] angle [4:5];
  logic signed [ 8:0] last_x;
  logic signed [16:0] last_y;
  logic        [11:0] last_angle;
  logic        [ 7:0] index;

  // ------------------------------------------------------------------------
  // Helpers
  // ------------------------------------------------------------------------

  function automatic point_t rotate(input point_t value, input int step);
    logic signed [16:0] x;
    logic signed [16:0] y;
    point_t             result;
    x = value.x;
    y = value.y;
    if (!y[16]) begin
      result.x = x + (y >>> step);
      result.y = y - (x >>> step);
    end else begin
      result.x = x - (y >>> step);
      result.y = y + (x >>> step);
    end
    return result;
  endfunction

  // Iteration 8 and the angle of iteration 9, whose step joins the rounding
  // constant, then the top 8 bits of the angle. X >>> 8 comes in.
  function automatic logic [7:0] phase_index(
    input logic signed [ 8:0] x_high,
    input logic signed [16:0] y,
    input logic        [11:0] turned
  );
    logic below;
    if (!y[16]) begin
      below = (y - 17'(x_high)) < 17'sd0;
    end else begin
      below = (y + 17'(x_high)) < 17'sd0;
    end
    return 8'((turned + step_angle(y[16], 8) + (below ? ROUND_DOWN : ROUND_UP)) >> 4);
  endfunction

  // Angle step of an iteration whose Y has the given sign
  function automatic logic [11:0] step_angle(input logic negative, input logic [3:0] step);
    return negative ? 12'd0 - ANGLE_STEP[step] : ANGLE_STEP[step];
  endfunction

  function automatic logic [6:0] sine_quarter(input logic [6:0] position);
    case (position)
      7'd0:    return 7'd0;
      7'd1:    return 7'd3;
      7'd2:    return 7'd6;
      7'd3:    return 7'd9;
      7'd4:    return 7'd12;
      7'd5:    return 7'd16;
      7'd6:    return 7'd19;
      7'd7:    return 7'd22;
      7'd8:    return 7'd25;
      7'd9:    return 7'd28;
      7'd10:   return 7'd31;
      7'd11:   return 7'd34;
      7'd12:   return 7'd37;
      7'd13:   return 7'd40;
      7'd14:   return 7'd43;
      7'd15:   return 7'd46;
      7'd16:   return 7'd49;
      7'd17:   return 7'd51;
      7'd18:   return 7'd54;
      7'd19:   return 7'd57;
      7'd20:   return 7'd60;
      7'd21:   return 7'd63;
      7'd22:   return 7'd65;
      7'd23:   return 7'd68;
      7'd24:   return 7'd71;
      7'd25:   return 7'd73;
      7'd26:   return 7'd76;
      7'd27:   return 7'd78;
      7'd28:   return 7'd81;
      7'd29:   return 7'd83;
      7'd30:   return 7'd85;
      7'd31:   return 7'd88;
      7'd32:   return 7'd90;
      7'd33:   return 7'd92;
      7'd34:   return 7'd94;
      7'd35:   return 7'd96;
      7'd36:   return 7'd98;
      7'd37:   return 7'd100;
      7'd38:   return 7'd102;
      7'd39:   return 7'd104;
      7'd40:   return 7'd106;
      7'd41:   return 7'd107;
      7'd42:   return 7'd109;
      7'd43:   return 7'd111;
      7'd44:   return 7'd112;
      7'd45:   return 7'd113;
      7'd46:   return 7'd115;
      7'd47:   return 7'd116;
      7'd48:   return 7'd117;
      7'd49:   return 7'd118;
      7'd50:   return 7'd120;
      7'd51:   return 7'd121;
      7'd52:   return 7'd122;
      7'd53:   return 7'd122;
      7'd54:   return 7'd123;
      7'd55:   return 7'd124;
      7'd56:   return 7'd125;
      7'd57:   return 7'd125;
      7'd58:   return 7'd126;
      7'd59:   return 7'd126;
      7'd60:   return 7'd126;
      default: return 7'd127;
    endcase
  endfunction

  // S(k) from its first quarter, S(k) = S(128 - k) and S(k) = -S(k - 128)
  function automatic logic [7:0] sine(input logic [7:0] position);
    logic [6:0] half;
    logic [6:0] value;
    half  = position[6:0];
    value = sine_quarter((half > 7'd64) ? 7'd0 - half : half);
    return position[7] ? 8'd0 - {1'b0, value} : {1'b0, value};
  endfunction

  // ------------------------------------------------------------------------
  // Valid and tag pipeline
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    tag[0]  <= '{last: in_last, band: in_band, channel: in_channel};
    zero[0] <= magnitude == '0;
    for (int stage = 1; stage < STAGES; stage++) begin
      tag[stage] <= tag[stage - 1];
    end
    for (int stage = 1; stage < STAGES - 1; stage++) begin
      zero[stage] <= zero[stage - 1];
    end
  end

  assign busy = in_valid | (|valid);

  // ------------------------------------------------------------------------
  // Leading one
  // ------------------------------------------------------------------------

  // The leading one of the larger magnitude is the leading one of the OR of
  // both, and |-2^31| = 2^31 still fits the 32-bit unsigned magnitude.
  assign magnitude_s = in_s[31] ? 32'd0 - in_s : in_s;
  assign magnitude_t = in_t[31] ? 32'd0 - in_t : in_t;
  assign magnitude   = magnitude_s | magnitude_t;

  always_comb begin
    lead_next = '0;
    for (int position = 0; position < 32; position++) begin
      if (magnitude[position]) begin
        lead_next = 5'(position);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    lead <= lead_next;
  end

  // ------------------------------------------------------------------------
  // Normalization
  // ------------------------------------------------------------------------

  // in_s and in_t are still held in this cycle. Shifting {s', 12 zeros}
  // right by n gives both the left and the right shift of the rule, and the
  // result fits 14 bits. After the fold X lies in 0 to 8192.
  assign normal_s = 14'(signed'({in_s, 12'd0}) >>> lead);
  assign normal_t = 14'(signed'({in_t, 12'd0}) >>> lead);
  assign folded   = normal_s[13];
  assign folded_x = folded ? 14'd0 - normal_s : normal_s;
  assign folded_y = folded ? 15'sd0 - 15'(normal_t) : 15'(normal_t);

  always_ff @(posedge gated_clk) begin
    fold   <= folded;
    fold_x <= folded_x;
    fold_y <= folded_y;
  end

  // ------------------------------------------------------------------------
  // Rotations
  // ------------------------------------------------------------------------

  // The first two iterations keep only their directions, and the angle is
  // built from them and the fold a stage later. The last stage keeps only
  // the bits of X that iteration 8 reads, and iteration 9 only moves the
  // angle, so its step joins the rounding constant.
  assign start         = '{x: 17'(fold_x), y: 17'(fold_y)};
  assign start_rotated = rotate(start, 0);
  assign start_next    = rotate(start_rotated, 1);
  assign turn_angle    = (turn[2] ? HALF_TURN : 12'd0) + step_angle(turn[1], 0) + step_angle(turn[0], 1);

  for (genvar stage = 3; stage <= 5; stage++) begin : g_rotation
    assign half_step[stage] = rotate(point[stage], 2 * stage - 4);
  end

  assign last_point = rotate(half_step[5], 7);

  always_ff @(posedge gated_clk) begin
    point[3] <= start_next;
    turn     <= {fold, start.y[16], start_rotated.y[16]};
    point[4] <= rotate(half_step[3], 3);
    angle[4] <= turn_angle + step_angle(point[3].y[16], 2) + step_angle(half_step[3].y[16], 3);
    point[5] <= rotate(half_step[4], 5);
    angle[5] <= angle[4] + step_angle(point[4].y[16], 4) + step_angle(half_step[4].y[16], 5);
    last_x     <= last_point.x[16:8];
    last_y     <= last_point.y;
    last_angle <= angle[5] + step_angle(point[5].y[16], 6) + step_angle(half_step[5].y[16], 7);
    index      <= phase_index(last_x, last_y, last_angle);
  end

  // ------------------------------------------------------------------------
  // Sine table
  // ------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (zero[STAGES-2]) begin
      out_phasor <= '0;
    end else begin
      out_phasor <= {sine(index + QUARTER), sine(index)};
    end
  end

  assign out_valid   = valid[STAGES-1];
  assign out_channel = tag[STAGES-1].channel;
  assign out_band    = tag[STAGES-1].band;
  assign out_last    = tag[STAGES-1].last;

endmodule
