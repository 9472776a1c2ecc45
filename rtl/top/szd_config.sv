// ============================================================================
// szd_config.sv
// Configuration registers, weight access and read credits
// ============================================================================

module szd_config
  import szd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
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

  localparam logic [2:0]  CREDITS   = 3'd4;
  localparam logic [15:0] COUNT_MAX = 16'hFFFF;

  logic [31:0] coef [4];
  logic [15:0] drop_count;
  logic [15:0] rsvd_count;
  logic [15:0] addr_count;
  logic [ 2:0] credits;
  logic        weight_wait;
  logic        beat_read;
  logic        beat_response;

  logic        write_command;
  logic        read_command;
  logic        pair_space;
  logic        weight_space;
  logic        register_hit;
  logic [31:0] register_value;
  logic [ 7:0] weight_byte;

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable     <= RESET_CTRL[0];
      thr_on     <= RESET_THR_ON;
      thr_off    <= RESET_THR_OFF;
      frame      <= '0;
      coef[0]    <= RESET_COEF0;
      coef[1]    <= RESET_COEF1;
      coef[2]    <= RESET_COEF2;
      coef[3]    <= RESET_COEF3;
      drop_count <= '0;
      rsvd_count <= '0;
      addr_count <= '0;
    end else begin
      if (frame_advance) begin
        frame <= frame + 14'd1;
      end
      if (drop_event & (drop_count != COUNT_MAX)) begin
        drop_count <= drop_count + 16'd1;
      end
      if (reserved_event & (rsvd_count != COUNT_MAX)) begin
        rsvd_count <= rsvd_count + 16'd1;
      end

      if (write_command & ~pair_space & ~weight_space) begin
        case (command_addr)
          ADDR_CTRL: begin
            enable <= command_data[0];
          end
          ADDR_THR_ON: begin
            thr_on <= command_data;
          end
          ADDR_THR_OFF: begin
            thr_off <= command_data;
          end
          ADDR_FRAME: begin
            frame <= command_data[13:0];
          end
          ADDR_COEF0: begin
            coef[0] <= command_data;
          end
          ADDR_COEF0 + 14'd1: begin
            coef[1] <= command_data;
          end
          ADDR_COEF0 + 14'd2: begin
            coef[2] <= command_data;
          end
          ADDR_COEF0 + 14'd3: begin
            coef[3] <= command_data;
          end
          ADDR_DROP_COUNT: begin
            drop_count <= '0;
          end
          ADDR_RSVD_COUNT: begin
            rsvd_count <= '0;
          end
          ADDR_ADDR_COUNT: begin
            addr_count <= '0;
          end
          default: begin
            if (addr_count != COUNT_MAX) begin
              addr_count <= addr_count + 16'd1;
            end
          end
        endcase
      end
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

  always_ff @(posedge clk) begin
    if (command_valid & weight_space) begin
      weight_write <= command_write;
      weight_addr  <= command_addr[8:0];
      weight_data  <= command_data[7:0];
    end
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
  // address is already in the beat by then.
  always_ff @(posedge clk) begin
    if (write_command & pair_space) begin
      beat_read     <= 1'b0;
      beat_response <= 1'b0;
      beat_addr     <= command_addr[11:0];
      beat_data     <= {15'd0, command_data};
    end else if (read_command & pair_space) begin
      beat_read     <= 1'b1;
      beat_response <= 1'b0;
      beat_addr     <= command_addr[11:0];
      beat_data     <= {1'b0, command_addr, 32'd0};
    end else if (read_command) begin
      beat_read     <= 1'b1;
      beat_response <= 1'b1;
      beat_addr     <= '0;
      beat_data     <= {~register_hit & ~weight_space, command_addr, register_value};
    end else if (weight_wait & weight_read_valid) begin
      beat_data[7:0] <= weight_byte;
    end
  end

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
