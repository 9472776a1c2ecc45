// ============================================================================
// szd_spectral.sv
// Filter sequencing, state SRAMs and unit phasor
// ============================================================================

module szd_spectral (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear_active,
  input  logic [  8:0] clear_addr,
  input  logic         beat_valid,
  input  logic [ 31:0] beat_data,
  input  logic [  5:0] beat_index,
  input  logic         beat_final,
  input  logic [127:0] coefficients,
  output logic         busy,
  output logic         result_valid,
  output logic [ 15:0] result_level_s,
  output logic [ 15:0] result_level_t,
  output logic [  6:0] result_channel,
  output logic [  1:0] result_band,
  output logic         result_first,
  output logic         result_last,
  output logic         phasor_valid,
  output logic [ 15:0] phasor,
  output logic [  6:0] phasor_channel,
  output logic [  1:0] phasor_band,
  output logic         phasor_last
);

  localparam logic [5:0] FIRST_BEAT = 6'd0;
  localparam logic [5:0] LAST_BEAT  = 6'd63;
  localparam logic [2:0] LAST_PAIR  = 3'd7;

  logic        gated_clk;
  logic        state0_clk;
  logic        state1_clk;
`ifdef SZD_GRADE_150
  logic        state0_read_clk;
  logic        state1_read_clk;
  logic [ 1:0] slot;
`else
  logic        phase;
`endif
  logic        pending;
  logic        active;
  logic [ 2:0] pair;
  logic        start;
  logic        issue;
  logic [ 6:0] issue_channel;
  logic [ 1:0] issue_band;
  logic [15:0] issue_sample;
  logic        issue_first;
  logic        issue_last;

  logic        valid_a;
  logic        valid_b;
  logic        valid_c;
  logic [ 6:0] channel_a;
  logic [ 6:0] channel_b;
  logic [ 6:0] channel_c;
  logic [ 1:0] band_a;
  logic [ 1:0] band_b;
  logic [ 1:0] band_c;
  logic        final_a;
  logic        final_b;
  logic        final_c;
  logic        first_a;
  logic        first_b;
  logic        first_c;
  logic        last_a;
  logic        last_b;
  logic        last_c;
  logic [15:0] sample_a;
  logic [15:0] sample_b;

  logic        state0_access;
  logic        state1_access;
  logic        state0_enable;
  logic        state0_write;
  logic [ 8:0] state0_addr;
  logic [63:0] state0_read;
  logic        state1_enable;
  logic        state1_write;
  logic [ 8:0] state1_addr;
  logic [63:0] state1_read;
`ifdef SZD_GRADE_150
  logic        state0_load;
  logic        state1_load;
`endif
  logic [63:0] stage1_state;
  logic [63:0] stage2_state;
  logic        phasor_busy;

  // ------------------------------------------------------------------------
  // Clock gate
  // ------------------------------------------------------------------------

  assign busy = beat_valid | pending | active | valid_a | valid_b | valid_c | phasor_busy;

  szd_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | clear_active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ------------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------------

`ifdef SZD_GRADE_150
  // A channel and band is issued every three cycles, always in slot 0, and
  // its stage A, B and C contexts hold for three cycles each. A beat waits
  // up to two cycles for slot 0, and the receiver holds it for 24 cycles,
  // so the last issue still reads it. Every state SRAM read takes two
  // cycles. The macro has no access on the edge after the read access, and
  // the read register loads on the edge after that.
  //
  //   cycle  slot  state0            state1            datapath
  //   D      0     issue
  //   D+1    1     read presented
  //   D+2    2     no access         read presented
  //   D+3    0     read loaded       no access
  //   D+4    1     data valid        read loaded       stage 1 products
  //   D+5    2                       data valid        stage 2 products, u' v'
  //   D+6    0     write presented                     s' t', products hold
  //   D+7    1                       write presented   s' t' out
  assign start = (beat_valid | pending) & (slot == 2'd0) & ~active;
  assign issue = start | (active & (slot == 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot    <= '0;
      pending <= 1'b0;
      active  <= 1'b0;
      pair    <= '0;
    end else begin
      slot    <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
      pending <= (beat_valid | pending) & ~start;
      if (issue) begin
        pair   <= pair + 3'd1;
        active <= pair != LAST_PAIR;
      end
    end
  end
`else
  // A channel and band is issued every two cycles, always in phase 0, and
  // its stage A, B and C contexts hold for two cycles each. A beat that
  // arrives in phase 1 waits one cycle. The receiver holds the beat for 16
  // cycles, so the last issue still reads it.
  //
  //   cycle  state0            state1            datapath
  //   D      issue
  //   D+1    read presented
  //   D+2                      read presented
  //   D+3    data valid                          stage 1 products
  //   D+4                      data valid        stage 2 products, u' v'
  //   D+5                                        s' t'
  //   D+6    write presented                     s' t' out
  //   D+7                      write presented
  assign start = (beat_valid | pending) & ~phase & ~active;
  assign issue = start | (active & ~phase);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase   <= 1'b0;
      pending <= 1'b0;
      active  <= 1'b0;
      pair    <= '0;
    end else begin
      phase   <= ~phase;
      pending <= (beat_valid | pending) & ~start;
      if (issue) begin
        pair   <= pair + 3'd1;
        active <= pair != LAST_PAIR;
      end
    end
  end
`endif

  assign issue_channel = {beat_index, pair[2]};
  assign issue_band    = pair[1:0];
  assign issue_sample  = pair[2] ? beat_data[31:16] : beat_data[15:0];
  assign issue_first   = beat_final & (beat_index == FIRST_BEAT) & (pair == '0);
  assign issue_last    = beat_final & (beat_index == LAST_BEAT) & (pair == LAST_PAIR);

  // ------------------------------------------------------------------------
  // Stage contexts
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      valid_c <= 1'b0;
`ifdef SZD_GRADE_150
    end else if (slot == 2'd0) begin
`else
    end else if (!phase) begin
`endif
      valid_a <= issue;
      valid_b <= valid_a;
      valid_c <= valid_b;
    end
  end

  always_ff @(posedge gated_clk) begin
`ifdef SZD_GRADE_150
    if (slot == 2'd0) begin
`else
    if (!phase) begin
`endif
      channel_a <= issue_channel;
      band_a    <= issue_band;
      final_a   <= beat_final;
      first_a   <= issue_first;
      last_a    <= issue_last;
      sample_a  <= issue_sample;
      channel_b <= channel_a;
      band_b    <= band_a;
      final_b   <= final_a;
      first_b   <= first_a;
      last_b    <= last_a;
      sample_b  <= sample_a;
      channel_c <= channel_b;
      band_c    <= band_b;
      final_c   <= final_b;
      first_c   <= first_b;
      last_c    <= last_b;
    end
  end

  // ------------------------------------------------------------------------
  // State SRAM ports
  // ------------------------------------------------------------------------

`ifdef SZD_GRADE_150
  // state0 reads in slot 1 and writes in slot 0, state1 reads in slot 2 and
  // writes in slot 1. The slot after each read has no access.
  assign state0_access = clear_active | issue | ((slot == 2'd2) & valid_b);
  assign state1_access = clear_active | ((slot == 2'd1) & valid_a) | ((slot == 2'd0) & valid_b);
`else
  // state0 reads in phase 1 and writes in phase 0, state1 the other way
  // round, so neither port is asked for twice in a cycle.
  assign state0_access = clear_active | (~phase & issue) | (phase & valid_c);
  assign state1_access = clear_active | (phase & valid_a) | (~phase & valid_c);
`endif

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state0_enable <= 1'b0;
      state0_write  <= 1'b0;
      state1_enable <= 1'b0;
      state1_write  <= 1'b0;
    end else begin
      state0_enable <= state0_access;
`ifdef SZD_GRADE_150
      state0_write  <= clear_active | ((slot == 2'd2) & valid_b);
`else
      state0_write  <= clear_active | (phase & valid_c);
`endif
      state1_enable <= state1_access;
`ifdef SZD_GRADE_150
      state1_write  <= clear_active | ((slot == 2'd0) & valid_b);
`else
      state1_write  <= clear_active | (~phase & valid_c);
`endif
    end
  end

  szd_clock_gate u_state0_gate (
    .clk         (clk),
    .enable      (~rst_n | state0_access),
    .test_enable (scan_en),
    .gated_clk   (state0_clk)
  );

  szd_clock_gate u_state1_gate (
    .clk         (clk),
    .enable      (~rst_n | state1_access),
    .test_enable (scan_en),
    .gated_clk   (state1_clk)
  );

  always_ff @(posedge state0_clk) begin
    if (!rst_n) begin
      state0_addr <= '0;
    end else if (clear_active) begin
      state0_addr <= clear_addr;
`ifdef SZD_GRADE_150
    end else if (slot == 2'd0) begin
      state0_addr <= {issue_channel, issue_band};
    end else begin
      state0_addr <= {channel_b, band_b};
    end
`else
    end else if (!phase) begin
      state0_addr <= {issue_channel, issue_band};
    end else begin
      state0_addr <= {channel_c, band_c};
    end
`endif
  end

  always_ff @(posedge state1_clk) begin
    if (!rst_n) begin
      state1_addr <= '0;
    end else if (clear_active) begin
      state1_addr <= clear_addr;
`ifdef SZD_GRADE_150
    end else if (slot == 2'd1) begin
      state1_addr <= {channel_a, band_a};
    end else begin
      state1_addr <= {channel_b, band_b};
    end
`else
    end else if (phase) begin
      state1_addr <= {channel_a, band_a};
    end else begin
      state1_addr <= {channel_c, band_c};
    end
`endif
  end

`ifdef SZD_GRADE_150
  // The read registers load only on the second edge after their read
  // access, because the macro output is timed as a two-cycle path.
  assign state0_load = valid_a & (slot == 2'd0);
  assign state1_load = valid_b & (slot == 2'd1);

  szd_clock_gate u_state0_read_gate (
    .clk         (clk),
    .enable      (state0_load),
    .test_enable (scan_en),
    .gated_clk   (state0_read_clk)
  );

  szd_clock_gate u_state1_read_gate (
    .clk         (clk),
    .enable      (state1_load),
    .test_enable (scan_en),
    .gated_clk   (state1_read_clk)
  );
`endif

  szd_sram_512x64 u_state0 (
    .clk        (clk),
`ifdef SZD_GRADE_150
    .read_clk   (state0_read_clk),
`else
    .read_clk   (gated_clk),
`endif
    .enable     (state0_enable),
    .write      (state0_write),
    .addr       (state0_addr),
    .write_data (stage1_state),
    .write_mask ('1),
    .read_data  (state0_read)
  );

  szd_sram_512x64 u_state1 (
    .clk        (clk),
`ifdef SZD_GRADE_150
    .read_clk   (state1_read_clk),
`else
    .read_clk   (gated_clk),
`endif
    .enable     (state1_enable),
    .write      (state1_write),
    .addr       (state1_addr),
    .write_data (stage2_state),
    .write_mask ('1),
    .read_data  (state1_read)
  );

  // ------------------------------------------------------------------------
  // Filter datapath
  // ------------------------------------------------------------------------

  szd_filter_datapath u_datapath (
    .clk          (gated_clk),
`ifdef SZD_GRADE_150
    .slot         (slot),
`else
    .phase        (phase),
`endif
    .clear        (clear_active),
    .band         (band_a),
    .coefficients (coefficients),
    .sample       (sample_b),
    .stage1_read  (state0_read),
    .stage2_read  (state1_read),
    .stage1_state (stage1_state),
    .stage2_state (stage2_state)
  );

  // ------------------------------------------------------------------------
  // Fourth-set results
  // ------------------------------------------------------------------------

  // s' and t' stay in stage2_state during the next cycle as well. Band power
  // takes only their high halves.
`ifdef SZD_GRADE_150
  assign result_valid   = valid_c & final_c & (slot == 2'd1);
`else
  assign result_valid   = valid_c & final_c & ~phase;
`endif
  assign result_level_s = stage2_state[31:16];
  assign result_level_t = stage2_state[63:48];
  assign result_channel = channel_c;
  assign result_band    = band_c;
  assign result_first   = first_c;
  assign result_last    = last_c;

  szd_phasor u_phasor (
    .clk         (clk),
    .gated_clk   (gated_clk),
    .rst_n       (rst_n),
    .in_valid    (result_valid),
    .in_s        (stage2_state[31:0]),
    .in_t        (stage2_state[63:32]),
    .in_channel  (result_channel),
    .in_band     (result_band),
    .in_last     (result_last),
    .busy        (phasor_busy),
    .out_valid   (phasor_valid),
    .out_phasor  (phasor),
    .out_channel (phasor_channel),
    .out_band    (phasor_band),
    .out_last    (phasor_last)
  );

`ifdef SZD_GRADE_150
  // ------------------------------------------------------------------------
  // Two-cycle read checks
  // ------------------------------------------------------------------------

  // Sampled at an edge, enable and write give the access the macro takes
  // there, and load tells whether the read register loads there. A reset
  // on the access edge or the edge after it cancels the load.
  property loads_two_edges_after_read(logic enable, logic write, logic load);
    @(posedge clk) disable iff (scan_en || !rst_n)
      load == ($past(enable & ~write, 2) && $past(rst_n, 2) && $past(rst_n));
  endproperty

  property idle_after_read(logic enable, logic write);
    @(posedge clk) disable iff (scan_en || !rst_n)
      $past(enable & ~write) |-> !enable;
  endproperty

  assert property (loads_two_edges_after_read(state0_enable, state0_write, state0_load))
    else $error("u_state0 read register does not load exactly two edges after a read");
  assert property (idle_after_read(state0_enable, state0_write))
    else $error("u_state0 has an access on the edge after a read");
  assert property (@(posedge u_state0.read_clk) disable iff (scan_en || !rst_n) state0_load)
    else $error("u_state0 read register clock runs without a load");

  assert property (loads_two_edges_after_read(state1_enable, state1_write, state1_load))
    else $error("u_state1 read register does not load exactly two edges after a read");
  assert property (idle_after_read(state1_enable, state1_write))
    else $error("u_state1 has an access on the edge after a read");
  assert property (@(posedge u_state1.read_clk) disable iff (scan_en || !rst_n) state1_load)
    else $error("u_state1 read register clock runs without a load");
`endif

endmodule
