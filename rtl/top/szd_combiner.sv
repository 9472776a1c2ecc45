// ============================================================================
// szd_combiner.sv
// Total score, alarm, record queue and frame-done
// ============================================================================

module szd_combiner
  import szd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        accept,
  input  logic        chain_valid,
  input  logic [ 2:0] chain_kind,
  input  logic        chain_enable,
  input  logic [63:0] chain_data,
  input  logic        score_valid,
  input  logic [31:0] score,
  output logic        det_valid,
  input  logic        det_ready,
  output logic [47:0] det_data,
  output logic        frame_done,
  output logic        credit_return
);

  // Four of the eight entries are kept for the read responses of the four
  // credits, so at most four score records are queued.
  localparam int         DEPTH        = 8;
  localparam logic [3:0] SCORE_ENTRIES = 4'd4;

  logic        gated_clk;

  logic        beat_valid;
  logic [ 2:0] beat_kind;
  logic        beat_enable;
  logic [63:0] beat_data;
  logic        chained_valid;
  logic [31:0] chained_score;

  logic [31:0] thr_on;
  logic [31:0] thr_off;
  logic        record_enable;
  logic [31:0] power_score;
  logic [13:0] frame_number;
  logic        read_valid;
  logic [32:0] total_sum;
  logic [31:0] total;

  logic        alarm;
  logic        alarm_next;
  logic [47:0] score_record;
  logic        score_write;
  logic        first_valid;
  logic [47:0] first_record;
  logic        second_valid;

  logic [47:0] entry [DEPTH];
  logic [47:0] entry_next [DEPTH];
  logic [ 3:0] count;
  logic [ 3:0] level;
  logic [ 3:0] count_next;
  logic [ 3:0] score_count;
  logic        pop;
  logic        done_pending;

  // ------------------------------------------------------------------------
  // East registers
  // ------------------------------------------------------------------------

  // Partition outputs are ignored until the top's clearing has finished, so
  // a partition still leaving reset cannot pass a stale beat or score.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid    <= 1'b0;
      chained_valid <= 1'b0;
    end else begin
      beat_valid    <= chain_valid & accept;
      chained_valid <= score_valid & accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_kind     <= chain_kind;
    beat_enable   <= chain_enable;
    beat_data     <= chain_data;
    chained_score <= score;
  end

  // ------------------------------------------------------------------------
  // Clock gate
  // ------------------------------------------------------------------------

  szd_clock_gate u_gate (
    .clk         (clk),
    .enable      (beat_valid | chained_valid | det_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ------------------------------------------------------------------------
  // Frame beats
  // ------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (beat_valid & (beat_kind == KIND_THRESHOLDS)) begin
      thr_on        <= beat_data[31:0];
      thr_off       <= beat_data[63:32];
      record_enable <= beat_enable;
    end
    if (beat_valid & (beat_kind == KIND_FRAME_END)) begin
      power_score  <= beat_data[31:0];
      frame_number <= beat_data[45:32];
    end
  end

  // ------------------------------------------------------------------------
  // Alarm and records
  // ------------------------------------------------------------------------

  // Read data and the chained score both go from the east registers into
  // the queue in one cycle, so records keep the order in which they
  // arrived. Two that arrive together are queued together.
  assign read_valid   = beat_valid & (beat_kind == KIND_READ_DATA);
  assign total_sum    = {1'b0, power_score} + {1'b0, chained_score};
  assign total        = total_sum[32] ? 32'hFFFF_FFFF : total_sum[31:0];
  assign alarm_next   = alarm ? (total >= thr_off) : (total >= thr_on);
  assign score_record = {1'b0, alarm_next, frame_number, total};
  assign score_write  = chained_valid & record_enable;

  assign first_valid  = read_valid | score_write;
  assign first_record = read_valid ? {1'b1, beat_data[46:0]} : score_record;
  assign second_valid = read_valid & score_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarm <= 1'b0;
    end else if (chained_valid) begin
      alarm <= alarm_next;
    end
  end

  // ------------------------------------------------------------------------
  // Record queue
  // ------------------------------------------------------------------------

  assign pop        = det_valid & det_ready;
  assign level      = count - {3'd0, pop};
  assign count_next = level + {3'd0, first_valid} + {3'd0, second_valid};

  // Entries shift towards entry 0 only from below the fill level, so
  // det_data never takes an unwritten entry.
  for (genvar position = 0; position < DEPTH; position++) begin : g_entry
    logic [47:0] stored;
    logic [47:0] above;

    if (position < DEPTH - 1) begin : g_shift
      assign above = entry[position + 1];
    end else begin : g_end
      assign above = '0;
    end

    always_comb begin
      entry_next[position] = stored;
      if (pop & (4'(position + 1) < count)) begin
        entry_next[position] = above;
      end
      if (first_valid & (4'(position) == level)) begin
        entry_next[position] = first_record;
      end
      if (second_valid & (4'(position) == level + 4'd1)) begin
        entry_next[position] = score_record;
      end
    end

    // Entry 0 drives det_data and is reset, the others are gated.
    if (position == 0) begin : g_head
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          stored <= '0;
        end else begin
          stored <= entry_next[position];
        end
      end
    end else begin : g_body
      always_ff @(posedge gated_clk) begin
        stored <= entry_next[position];
      end
    end

    assign entry[position] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count       <= '0;
      score_count <= '0;
      det_valid   <= 1'b0;
    end else begin
      count       <= count_next;
      score_count <= score_count + {3'd0, score_write} - {3'd0, pop & ~det_data[47]};
      det_valid   <= count_next != '0;
    end
  end

  assign det_data = entry[0];

  // ------------------------------------------------------------------------
  // Frame-done and credit return
  // ------------------------------------------------------------------------

  // Every frame ends in a done, whether its record was queued or dropped
  // with enable low, once a score entry is free for the next frame.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pending  <= 1'b0;
      frame_done    <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      frame_done    <= 1'b0;
      credit_return <= pop & det_data[47];
      if (chained_valid) begin
        done_pending <= 1'b1;
      end else if (done_pending & (score_count < SCORE_ENTRIES)) begin
        done_pending <= 1'b0;
        frame_done   <= 1'b1;
      end
    end
  end

endmodule
