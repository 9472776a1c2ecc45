// ============================================================================
// szd_chain_tx.sv
// Chain beats from the top into u_band0
// ============================================================================

module szd_chain_tx
  import szd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        phasor_valid,
  input  logic [15:0] phasor,
  input  logic [ 6:0] phasor_channel,
  input  logic [ 1:0] phasor_band,
  input  logic        phasor_last,
  input  logic        score_valid,
  input  logic [31:0] score,
  input  logic        enable,
  input  logic [31:0] thr_on,
  input  logic [31:0] thr_off,
  input  logic [13:0] frame,
  output logic        frame_advance,
  input  logic        config_valid,
  input  logic [ 2:0] config_kind,
  input  logic [11:0] config_addr,
  input  logic [46:0] config_data,
  output logic        config_ready,
  output logic        busy,
  output logic        chain_valid,
  output logic [ 2:0] chain_kind,
  output logic [11:0] chain_addr,
  output logic [63:0] chain_data
);

  localparam logic [1:0] LAST_BAND = 2'd3;

  logic [ 2:0] collect_clk;
  logic        score_clk;
  logic        chain_clk;

  logic [47:0] collect;
  logic        phasors_done;
  logic        score_held;
  logic [31:0] power_score;
  logic        thresholds_pending;
  logic        end_pending;

  logic        send_phasor;
  logic        send_thresholds;
  logic        send_end;
  logic        send_config;

  // ------------------------------------------------------------------------
  // Phasor beats
  // ------------------------------------------------------------------------

  // A channel's beat leaves as its band 3 phasor arrives, ahead of every
  // other beat.
  assign send_phasor = phasor_valid & (phasor_band == LAST_BAND);

  for (genvar band = 0; band < LAST_BAND; band++) begin : g_collect
    logic [15:0] stored;

    szd_clock_gate u_gate (
      .clk         (clk),
      .enable      (phasor_valid & (phasor_band == 2'(band))),
      .test_enable (scan_en),
      .gated_clk   (collect_clk[band])
    );

    always_ff @(posedge collect_clk[band]) begin
      stored <= phasor;
    end

    assign collect[16 * band +: 16] = stored;
  end

  szd_clock_gate u_score_gate (
    .clk         (clk),
    .enable      (score_valid),
    .test_enable (scan_en),
    .gated_clk   (score_clk)
  );

  always_ff @(posedge score_clk) begin
    power_score <= score;
  end

  // ------------------------------------------------------------------------
  // Frame close
  // ------------------------------------------------------------------------

  // A frame closes once its last phasor beat is out and its band-power
  // score is in. The thresholds and frame-end beats then go back to back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phasors_done       <= 1'b0;
      score_held         <= 1'b0;
      thresholds_pending <= 1'b0;
      end_pending        <= 1'b0;
    end else begin
      if (send_phasor & phasor_last) begin
        phasors_done <= 1'b1;
      end
      if (score_valid) begin
        score_held <= 1'b1;
      end

      if (phasors_done & score_held) begin
        phasors_done       <= 1'b0;
        score_held         <= 1'b0;
        thresholds_pending <= 1'b1;
        end_pending        <= 1'b1;
      end
      if (send_thresholds) begin
        thresholds_pending <= 1'b0;
      end
      if (send_end) begin
        end_pending <= 1'b0;
      end
    end
  end

  assign busy = phasors_done | score_held | thresholds_pending | end_pending;

  // ------------------------------------------------------------------------
  // Output arbitration
  // ------------------------------------------------------------------------

  assign send_thresholds = ~send_phasor & thresholds_pending;
  assign send_end        = ~send_phasor & ~thresholds_pending & end_pending;
  assign send_config     = ~send_phasor & ~thresholds_pending & ~end_pending & config_valid;
  assign config_ready    = send_config;
  assign frame_advance   = send_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_valid <= 1'b0;
    end else begin
      chain_valid <= send_phasor | send_thresholds | send_end | send_config;
    end
  end

  szd_clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (~rst_n | send_phasor | thresholds_pending | end_pending | config_valid),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    if (!rst_n) begin
      chain_kind <= '0;
      chain_addr <= '0;
      chain_data <= '0;
    end else if (send_phasor) begin
      chain_kind <= KIND_PHASOR;
      chain_addr <= {frame[4:0], phasor_channel};
      chain_data <= {phasor, collect};
    end else if (thresholds_pending) begin
      chain_kind <= KIND_THRESHOLDS;
      chain_addr <= {11'd0, enable};
      chain_data <= {thr_off, thr_on};
    end else if (end_pending) begin
      chain_kind <= KIND_FRAME_END;
      chain_addr <= frame[11:0];
      chain_data <= {18'd0, frame, power_score};
    end else begin
      chain_kind <= config_kind;
      chain_addr <= config_addr;
      chain_data <= {17'd0, config_data};
    end
  end

endmodule
