// ============================================================================
// szd_acq_receiver.sv
// Acquisition packet parsing and flow control
// ============================================================================

module szd_acq_receiver
  import szd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        acq_enable,
  input  logic        acq_valid,
  output logic        acq_ready,
  input  logic [31:0] acq_data,
  input  logic        spectral_busy,
  input  logic        power_busy,
  input  logic        chain_busy,
  input  logic        config_idle,
  input  logic        credit_available,
  input  logic        frame_done,
  output logic        beat_valid,
  output logic [31:0] beat_data,
  output logic [ 5:0] beat_index,
  output logic        beat_final,
  output logic        command_valid,
  output logic        command_write,
  output logic [13:0] command_addr,
  output logic [31:0] command_data,
  output logic        drop_event,
  output logic        reserved_event
);

  typedef enum logic [1:0] {
    EXPECT_HEADER,
    SAMPLE_BEATS,
    WRITE_LOW,
    WRITE_HIGH
  } state_e;

`ifdef SZD_GRADE_150
  // The spectral unit issues a beat's last channel and band up to 24 cycles
  // after the beat is taken, and the beat registers must hold until then.
  localparam logic [4:0] SAMPLE_GAP = 5'd22;
`else
  localparam logic [3:0] SAMPLE_GAP = 4'd14;
`endif
  localparam logic [5:0] LAST_BEAT  = 6'd63;
  localparam logic [1:0] LAST_SET   = 2'd3;

  state_e      state;
  logic [ 5:0] next_index;
  logic [ 1:0] sample_set;
  logic        frame_open;
`ifdef SZD_GRADE_150
  logic [ 4:0] gap;
`else
  logic [ 3:0] gap;
`endif
  logic [15:0] write_low;

  logic        beat_clk;
  logic        header_clk;
  logic        low_clk;
  logic        high_clk;

  logic        take;
  logic        sync;
  logic [ 1:0] kind;
  logic        header;
  logic        header_ok;
  logic        ready_next;

  assign take   = acq_valid & acq_ready;
  assign sync   = acq_data[15:0] == SYNC_PATTERN;
  assign kind   = acq_data[31:30];
  assign header = take & (state == EXPECT_HEADER) & sync;

  // ------------------------------------------------------------------------
  // Ready
  // ------------------------------------------------------------------------

  // acq_ready is a register and never depends on acq_data, so a header is
  // held back while any condition that holds back some packet kind is true.
  assign header_ok = ~spectral_busy & ~power_busy & ~chain_busy & config_idle & ~command_valid & credit_available & ~((sample_set == LAST_SET) & frame_open);

  always_comb begin
    ready_next = 1'b0;
    case (state)
      EXPECT_HEADER: begin
        if (header & (kind == PACKET_SAMPLES)) begin
          ready_next = gap == '0;
        end else if (header & (kind == PACKET_WRITE)) begin
          ready_next = 1'b1;
        end else if (header & (kind == PACKET_READ)) begin
          ready_next = 1'b0;
        end else begin
          ready_next = header_ok;
        end
      end
      SAMPLE_BEATS: begin
        ready_next = ~take & (gap == '0);
      end
      WRITE_LOW: begin
        ready_next = 1'b1;
      end
      WRITE_HIGH: begin
        ready_next = ~take;
      end
      default: begin
        ready_next = 1'b0;
      end
    endcase
  end

  // ------------------------------------------------------------------------
  // Packet state
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= EXPECT_HEADER;
      acq_ready      <= 1'b0;
      next_index     <= '0;
      sample_set     <= '0;
      frame_open     <= 1'b0;
      gap            <= '0;
      beat_valid     <= 1'b0;
      command_valid  <= 1'b0;
      drop_event     <= 1'b0;
      reserved_event <= 1'b0;
    end else begin
      acq_ready      <= acq_enable & ready_next;
      beat_valid     <= 1'b0;
      command_valid  <= 1'b0;
      drop_event     <= 1'b0;
      reserved_event <= 1'b0;

      if (gap != '0) begin
`ifdef SZD_GRADE_150
        gap <= gap - 5'd1;
`else
        gap <= gap - 4'd1;
`endif
      end

      if (frame_done) begin
        frame_open <= 1'b0;
      end

      if (header & (kind == PACKET_SAMPLES)) begin
        next_index <= '0;
      end

      if (take) begin
        case (state)
          EXPECT_HEADER: begin
            if (!sync) begin
              drop_event <= 1'b1;
            end else begin
              // Every kind writes the state, because items that leave a
              // register to hold give the equivalence reference an unknown.
              case (kind)
                PACKET_SAMPLES: begin
                  state <= SAMPLE_BEATS;
                  if (sample_set == LAST_SET) begin
                    frame_open <= 1'b1;
                  end
                end
                PACKET_WRITE: begin
                  state <= WRITE_LOW;
                end
                PACKET_READ: begin
                  state         <= EXPECT_HEADER;
                  command_valid <= 1'b1;
                end
                default: begin
                  state          <= EXPECT_HEADER;
                  reserved_event <= 1'b1;
                end
              endcase
            end
          end
          SAMPLE_BEATS: begin
            beat_valid <= 1'b1;
            gap        <= SAMPLE_GAP;
            next_index <= next_index + 6'd1;
            if (next_index == LAST_BEAT) begin
              state      <= EXPECT_HEADER;
              sample_set <= sample_set + 2'd1;
            end
          end
          WRITE_LOW: begin
            state <= WRITE_HIGH;
          end
          WRITE_HIGH: begin
            state         <= EXPECT_HEADER;
            command_valid <= 1'b1;
          end
          default: begin
            state <= EXPECT_HEADER;
          end
        endcase
      end
    end
  end

  // ------------------------------------------------------------------------
  // Beat and command registers
  // ------------------------------------------------------------------------

  // The command fields hold until the next header, and configuration still
  // reads them while it executes a command.
  szd_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (take & (state == SAMPLE_BEATS)),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  szd_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  szd_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (take & (state == WRITE_LOW)),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  szd_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (take & (state == WRITE_HIGH)),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data  <= acq_data;
    beat_index <= next_index;
    beat_final <= sample_set == LAST_SET;
  end

  always_ff @(posedge header_clk) begin
    command_write <= kind == PACKET_WRITE;
    command_addr  <= acq_data[29:16];
  end

  always_ff @(posedge low_clk) begin
    write_low <= acq_data[31:16];
  end

  always_ff @(posedge high_clk) begin
    command_data <= {acq_data[31:16], write_low};
  end

endmodule
