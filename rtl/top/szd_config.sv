// ============================================================================
// szd_config.sv
// Configuration registers, weight access and read credits
// ============================================================================

module szd_config
  import szd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         command_valid,
  input  logic         command_write,
  input  logic [ 13:0] command_addr,
  input  logic [ 31:0] command_data,
  input  logic         drop_event,
  input  logic         reserved_event,
  input  logic         frame_advance,
  input  logic         credit_return,
  output logic         config_idle,
  output logic         credit_available,
  output logic         enable,
  output logic [ 31:0] thr_on,
  output logic [ 31:0] thr_off,
  output logic [ 13:0] frame,
  output logic [127:0] coefficients,
  output logic         weight_request,
  output logic         weight_write,
  output logic [  8:0] weight_addr,
  output logic [  7:0] weight_data,
  input  logic         weight_grant,
  input  logic         weight_read_valid,
  input  logic [ 15:0] weight_read_data,
  output logic         beat_valid,
  output logic [  2:0] beat_kind,
  output logic [ 11:0] beat_addr,
  output logic [ 46:0] beat_data,
  input  logic         beat_ready
);

  localparam logic [  2:0] CREDITS            = 3'd4;
  localparam logic [ 15:0] COUNT_MAX          = 16'hFFFF;
  localparam logic [127:0] RESET_COEFFICIENTS = {RESET_COEF3, RESET_COEF2, RESET_COEF1, RESET_COEF0};

  logic [31:0] coef [4];
  logic [15:0] drop_count;
  logic [15:0] rsvd_count;
  logic [15:0] addr_count;
  logic [ 2:0] credits;
  logic        weight_wait;
  logic        beat_read;
  logic        beat_response;
  logic [38:0] beat_upper;
  logic [ 7:0] beat_byte;

  logic        write_command;
  logic        read_command;
  logic        pair_space;
  logic        weight_space;
  logic        register_hit;
  logic [31:0] register_value;
  logic [ 7:0] weight_byte;

  logic        register_write;
  logic        write_thr_on;
  logic        write_thr_off;
  logic        write_frame;
  logic [ 3:0] write_coef;
  logic        drop_clear;
  logic        rsvd_clear;
  logic        addr_clear;
  logic        drop_step;
  logic        rsvd_step;
  logic        addr_step;
  logic        beat_load;
  logic        byte_load;

  logic        thr_on_clk;
  logic        thr_off_clk;
  logic        frame_clk;
  logic [ 3:0] coef_clk;
  logic        drop_clk;
  logic        rsvd_clk;
  logic        addr_clk;
  logic        weight_clk;
  logic        beat_clk;
  logic        byte_clk;

  assign write_command = command_valid & command_write;
  assign read_command  = command_valid & ~command_write;
  assign pair_space    = command_addr[13:12] == ADDR_PAIRW_BASE[13:12];
  assign weight_space  = command_addr[13:9] == ADDR_BPW_BASE[13:9];

  assign coefficients     = {coef[3], coef[2], coef[1], coef[0]};
  assign credit_available = credits != '0;
  assign config_idle      = ~beat_valid & ~weight_request & ~weight_wait;

  // ------------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------------

  always_comb begin
    register_hit   = 1'b1;
    register_value = '0;
    case (command_addr)
      ADDR_CTRL: begin
        register_value = {31'd0, enable};
      end
      ADDR_THR_ON: begin
        register_value = thr_on;
      end
      ADDR_THR_OFF: begin
        register_value = thr_off;
      end
      ADDR_FRAME: begin
        register_value = {18'd0, frame};
      end
      ADDR_COEF0: begin
        register_value = coef[0];
      end
      ADDR_COEF0 + 14'd1: begin
        register_value = coef[1];
      end
      ADDR_COEF0 + 14'd2: begin
        register_value = coef[2];
      end
      ADDR_COEF0 + 14'd3: begin
        register_value = coef[3];
      end
      ADDR_DROP_COUNT: begin
        register_value = {16'd0, drop_count};
      end
      ADDR_RSVD_COUNT: begin
        register_value = {16'd0, rsvd_count};
      end
      ADDR_ADDR_COUNT: begin
        register_value = {16'd0, addr_count};
      end
      default: begin
        register_hit = 1'b0;
      end
    endcase
  end

  // ------------------------------------------------------------------------
  // Register writes and counters
  // ------------------------------------------------------------------------

  assign register_write = write_command & ~pair_space & ~weight_space;
  assign write_thr_on   = register_write & (command_addr == ADDR_THR_ON);
  assign write_thr_off  = register_write & (command_addr == ADDR_THR_OFF);
  assign write_frame    = register_write & (command_addr == ADDR_FRAME);
  assign drop_clear     = register_write & (command_addr == ADDR_DROP_COUNT);
  assign rsvd_clear     = register_write & (command_addr == ADDR_RSVD_COUNT);
  assign addr_clear     = register_write & (command_addr == ADDR_ADDR_COUNT);
  assign drop_step      = drop_event & (drop_count != COUNT_MAX);
  assign rsvd_step      = reserved_event & (rsvd_count != COUNT_MAX);
  assign addr_step      = register_write & ~register_hit & (addr_count != COUNT_MAX);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= RESET_CTRL[0];
    end else if (register_write & (command_addr == ADDR_CTRL)) begin
      enable <= command_data[0];
    end
  end

  // Thresholds and frame
  szd_clock_gate u_thr_on_gate (
    .clk         (clk),
    .enable      (~rst_n | write_thr_on),
    .test_enable (scan_en),
    .gated_clk   (thr_on_clk)
  );

  szd_clock_gate u_thr_off_gate (
    .clk         (clk),
    .enable      (~rst_n | write_thr_off),
    .test_enable (scan_en),
    .gated_clk   (thr_off_clk)
  );

  szd_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (~rst_n | write_frame | frame_advance),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge thr_on_clk) begin
    if (!rst_n) begin
      thr_on <= RESET_THR_ON;
    end else begin
      thr_on <= command_data;
    end
  end

  always_ff @(posedge thr_off_clk) begin
    if (!rst_n) begin
      thr_off <= RESET_THR_OFF;
    end else begin
      thr_off <= command_data;
    end
  end

  // A write to FRAME wins over a frame advance in the same cycle.
  always_ff @(posedge frame_clk) begin
    if (!rst_n) begin
      frame <= '0;
    end else if (write_frame) begin
      frame <= command_data[13:0];
    end else begin
      frame <= frame + 14'd1;
    end
  end

  // Coefficients
  for (genvar index = 0; index < 4; index++) begin : g_coef
    logic [31:0] stored;

    assign write_coef[index] = register_write & (command_addr == ADDR_COEF0 + 14'(index));

    szd_clock_gate u_gate (
      .clk         (clk),
      .enable      (~rst_n | write_coef[index]),
      .test_enable (scan_en),
      .gated_clk   (coef_clk[index])
    );

    always_ff @(posedge coef_clk[index]) begin
      if (!rst_n) begin
        stored <= RESET_COEFFICIENTS[32 * index +: 32];
      end else begin
        stored <= command_data;
      end
    end

    assign coef[index] = stored;
  end

  // Event counters
  szd_clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (~rst_n | drop_clear | drop_step),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  szd_clock_gate u_rsvd_gate (
    .clk         (clk),
    .enable      (~rst_n | rsvd_clear | rsvd_step),
    .test_enable (scan_en),
    .gated_clk   (rsvd_clk)
  );

  szd_clock_gate u_addr_gate (
    .clk         (clk),
    .enable      (~rst_n | addr_clear | addr_step),
    .test_enable (scan_en),
    .gated_clk   (addr_clk)
  );

  // A clearing write wins over an event in the same cycle.
  always_ff @(posedge drop_clk) begin
    if (!rst_n | drop_clear) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_count + 16'd1;
    end
  end

  always_ff @(posedge rsvd_clk) begin
    if (!rst_n | rsvd_clear) begin
      rsvd_count <= '0;
    end else begin
      rsvd_count <= rsvd_count + 16'd1;
    end
  end

  always_ff @(posedge addr_clk) begin
    if (!rst_n | addr_clear) begin
      addr_count <= '0;
    end else begin
      addr_count <= addr_count + 16'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Read credits
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDITS;
    end else if (read_command != credit_return) begin
      credits <= read_command ? credits - 3'd1 : credits + 3'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Band-power weight access
  // ------------------------------------------------------------------------

  assign weight_byte = weight_addr[0] ? weight_read_data[15:8] : weight_read_data[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_request <= 1'b0;
      weight_wait    <= 1'b0;
    end else begin
      if (command_valid & weight_space) begin
        weight_request <= 1'b1;
      end else if (weight_grant) begin
        weight_request <= 1'b0;
      end
      if (weight_grant & ~weight_write) begin
        weight_wait <= 1'b1;
      end else if (weight_read_valid) begin
        weight_wait <= 1'b0;
      end
    end
  end

  szd_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (command_valid & weight_space),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight_write <= command_write;
    weight_addr  <= command_addr[8:0];
    weight_data  <= command_data[7:0];
  end

  // ------------------------------------------------------------------------
  // Chain beats
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if ((read_command & ~weight_space) | (write_command & pair_space) | (weight_wait & weight_read_valid)) begin
      beat_valid <= 1'b1;
    end else if (beat_ready) begin
      beat_valid <= 1'b0;
    end
  end

  // A weight read sends its beat only once the data is back, and the
  // address is already in the beat by then, so the low byte of the data has
  // a gate of its own.
  assign beat_load = (command_valid & pair_space) | read_command;
  assign byte_load = beat_load | (weight_wait & weight_read_valid);

  szd_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  szd_clock_gate u_byte_gate (
    .clk         (clk),
    .enable      (byte_load),
    .test_enable (scan_en),
    .gated_clk   (byte_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (write_command & pair_space) begin
      beat_read     <= 1'b0;
      beat_response <= 1'b0;
      beat_addr     <= command_addr[11:0];
      beat_upper    <= {15'd0, command_data[31:8]};
    end else if (read_command & pair_space) begin
      beat_read     <= 1'b1;
      beat_response <= 1'b0;
      beat_addr     <= command_addr[11:0];
      beat_upper    <= {1'b0, command_addr, 24'd0};
    end else begin
      beat_read     <= 1'b1;
      beat_response <= 1'b1;
      beat_addr     <= '0;
      beat_upper    <= {~register_hit & ~weight_space, command_addr, register_value[31:8]};
    end
  end

  always_ff @(posedge byte_clk) begin
    if (write_command & pair_space) begin
      beat_byte <= command_data[7:0];
    end else if (read_command & pair_space) begin
      beat_byte <= '0;
    end else if (read_command) begin
      beat_byte <= register_value[7:0];
    end else begin
      beat_byte <= weight_byte;
    end
  end

  assign beat_data = {beat_upper, beat_byte};

  always_comb begin
    if (beat_response) begin
      beat_kind = KIND_READ_DATA;
    end else if (beat_read) begin
      beat_kind = KIND_CFG_READ;
    end else begin
      beat_kind = KIND_CFG_WRITE;
    end
  end

endmodule
