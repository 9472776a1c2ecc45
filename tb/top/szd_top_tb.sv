`timescale 1ns / 1ps
// ============================================================================
// szd_top_tb.sv
// Self-checking testbench of the detector top
// ============================================================================

module szd_top_tb;

  import szd_model_pkg::*;
  import szd_top_tb_pkg::*;

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam int     CLEAR_WAIT     = 520;
  localparam int     ACCESS_SLACK   = 4;
  localparam int     STATED_GAP     = 976;
  localparam longint LATENCY_LIMIT  = 95000;
  localparam longint DRAIN_LIMIT    = 400000;
  localparam longint STALL_LIMIT    = 600000;
  localparam int     MAX_ERRORS     = 8;

  // ==========================================================================
  // Clock, ports and design
  // ==========================================================================

  real         period_ns = 8.0;
  logic        clk       = 1'b0;
  logic        rst_n     = 1'b0;
  logic        acq_valid = 1'b0;
  logic        acq_ready;
  logic [31:0] acq_data  = 32'd0;
  logic        det_valid;
  logic        det_ready = 1'b0;
  logic [47:0] det_data;
  logic        scan_en   = 1'b0;
  logic [3:0]  scan_in   = 4'd0;
  logic [3:0]  scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  szd_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .acq_valid (acq_valid),
    .acq_ready (acq_ready),
    .acq_data  (acq_data),
    .det_valid (det_valid),
    .det_ready (det_ready),
    .det_data  (det_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct {
    logic [31:0] data;
    int          gap;
  } beat_t;

  top_model    model;
  szd_random   stimulus_random;
  szd_random   cycle_random;
  string       test_name;
  bit          verbose;

  beat_t       beat_queue [$];
  beat_t       current_beat;
  bit          current_valid;
  int          gap_left;

  longint      cycle;
  longint      since_reset;
  bit          reset_seen;
  bit          was_in_reset;
  longint      accepted;
  int          refused_after_clear;
  longint      stall;
  longint      longest_stall;
  longint      latency_start [$];
  longint      frame_end_cycle;
  longint      max_latency;
  int          errors;
  int          score_count;
  int          saturated_count;
  int          response_count;
  int          reset_count;
  bit          held;
  logic [47:0] held_data;
  bit          alarm_rose;
  bit          alarm_fell;
  int          alarm_between;
  int          alarm_held;
  int          alarm_kept_off;

  int          reset_left;
  longint      reset_trigger;
  int          reset_trigger_delay;
  int          reset_trigger_length;
  bit          reset_pending;
  int          reset_pending_delay;

  int          det_ready_percent;
  int          sample_gap_min;
  int          sample_gap_max;
  int          config_gap_min;
  int          config_gap_max;

  logic [63:0] weight_words [4][512];
  bit          weight_dirty [4][512];

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $finish;
    end
  endtask

  function automatic string record_text(logic [47:0] record);
    if (record[47]) begin
      return $sformatf("read response error=%0d addr=0x%04h data=0x%08h",
                       record[46], record[45:32], record[31:0]);
    end
    return $sformatf("score record alarm=%0d frame=%0d total=0x%08h",
                     record[46], record[45:32], record[31:0]);
  endfunction

  // ==========================================================================
  // Record checks
  // ==========================================================================

  task automatic check_score(logic [47:0] record);
    logic [47:0] expected;
    longint      latency;
    if (model.score_records.size() == 0) begin
      fail($sformatf("unexpected %s", record_text(record)));
      return;
    end
    expected = model.score_records.pop_front();
    latency  = cycle - latency_start.pop_front();
    gates_score();
    if (record !== expected) begin
      fail($sformatf("got %s, expected %s", record_text(record), record_text(expected)));
    end
    if (verbose) begin
      $display("cycle %0d: %s, latency %0d", cycle, record_text(record), latency);
    end
    if (latency > max_latency) begin
      max_latency = latency;
    end
    if (record[31:0] == 32'hFFFF_FFFF) begin
      saturated_count++;
    end
    if (record[46]) begin
      alarm_rose = 1'b1;
    end else if (alarm_rose) begin
      alarm_fell = 1'b1;
    end
    score_count++;
  endtask

  // Frames whose total lies between the thresholds, as the model takes
  // them: with the alarm on it must hold, with the alarm off stay off.
  task automatic note_alarm(bit alarm_before);
    logic [31:0] low;
    logic [31:0] high;
    low  = (model.thr_off < model.thr_on) ? model.thr_off : model.thr_on;
    high = (model.thr_off < model.thr_on) ? model.thr_on : model.thr_off;
    if (model.last_total >= low && model.last_total < high) begin
      alarm_between++;
      if (alarm_before && model.alarm) begin
        alarm_held++;
      end else if (!alarm_before && !model.alarm) begin
        alarm_kept_off++;
      end
    end
  endtask

  // Pair-weight responses of one band keep their order, and the top's
  // responses keep their order per address.
  task automatic check_response(logic [47:0] record);
    int target;
    int match;
    target = read_target(record[45:32]);
    match  = -1;
    foreach (model.read_responses[index]) begin
      if (match < 0 && read_target(model.read_responses[index][45:32]) == target
          && (target != 0 || model.read_responses[index][45:32] == record[45:32])) begin
        match = index;
      end
    end
    if (match < 0) begin
      fail($sformatf("unexpected %s", record_text(record)));
      return;
    end
    if (record !== model.read_responses[match]) begin
      fail($sformatf("got %s, expected %s", record_text(record),
                     record_text(model.read_responses[match])));
    end
    model.read_responses.delete(match);
    gates_response(record[45:32]);
    response_count++;
  endtask

  // ==========================================================================
  // Cycle process: checks, model, drivers
  // ==========================================================================

  always @(posedge clk) begin
    int score_total;
    int frames_total;
    int responses_total;
    bit alarm_before;
    bit in_samples;
    bit in_reset;
    bit entering;
    cycle++;

    // The logic enters reset at the first edge that samples rst_n low. A
    // transfer at that edge still completes at the ports and is checked, and
    // from the next edge on both handshake outputs must be low.
    in_reset = (rst_n !== 1'b1);
    entering = in_reset && !was_in_reset && reset_seen;
    if (in_reset && !entering && reset_seen) begin
      if (acq_ready !== 1'b0) begin
        fail("acq_ready is not low in reset");
      end
      if (det_valid !== 1'b0) begin
        fail("det_valid is not low in reset");
      end
    end

    if (!in_reset) begin
      since_reset++;
      if (reset_seen) begin
        if ($isunknown(acq_ready) || $isunknown(det_valid) || $isunknown(scan_out)) begin
          fail($sformatf("unknown control output: acq_ready=%b det_valid=%b scan_out=%b",
                         acq_ready, det_valid, scan_out));
        end
        if (det_valid === 1'b1 && $isunknown(det_data)) begin
          fail($sformatf("unknown det_data while valid: %h", det_data));
        end
      end
      if (since_reset <= CLEAR_WAIT && acq_ready !== 1'b0) begin
        fail($sformatf("acq_ready high %0d cycles after reset, during clearing", since_reset));
      end
      if (since_reset > CLEAR_WAIT && since_reset <= CLEAR_WAIT + ACCESS_SLACK + 1
          && acq_valid && acq_ready !== 1'b1) begin
        refused_after_clear++;
        if (refused_after_clear == ACCESS_SLACK + 1) begin
          fail("a beat offered since the end of clearing was not accepted");
        end
      end
      if (held && det_valid === 1'b1 && det_data !== held_data) begin
        fail($sformatf("det_data changed from %h to %h while det_ready was low",
                       held_data, det_data));
      end
    end

    if (!in_reset || entering) begin
      // detection
      if (det_valid === 1'b1 && det_ready) begin
        if (det_data[47]) begin
          check_response(det_data);
        end else begin
          check_score(det_data);
        end
      end
      held      = (det_valid === 1'b1) && !det_ready;
      held_data = det_data;

      // acquisition
      if (acq_valid && acq_ready === 1'b1) begin
        score_total     = model.score_records.size();
        frames_total    = model.frames_done;
        responses_total = model.read_responses.size();
        alarm_before    = model.alarm;
        in_samples      = (model.state == SAMPLE_BEATS);
        model.accept_beat(acq_data);
        gates_accepted(in_samples, model.frames_done != frames_total,
                       model.score_records.size() > score_total,
                       model.read_responses.size() > responses_total);
        if (model.frames_done != frames_total) begin
          frame_end_cycle = cycle;
          note_alarm(alarm_before);
        end
        if (model.score_records.size() > score_total) begin
          latency_start.push_back(cycle);
          if (verbose) begin
            $display("cycle %0d: frame end, local scores %0d %0d %0d %0d", cycle,
                     model.bands[0].local_score(), model.bands[1].local_score(),
                     model.bands[2].local_score(), model.bands[3].local_score());
          end
        end
        accepted++;
        current_valid = 1'b0;
        if (accepted == reset_trigger) begin
          reset_pending       = 1'b1;
          reset_pending_delay = reset_trigger_delay;
          reset_trigger       = -1;
        end
      end
    end

    if (in_reset) begin
      if (entering) begin
        reset_count++;
      end
      reset_seen          = 1'b1;
      since_reset         = 0;
      refused_after_clear = 0;
      held                = 1'b0;
      model.reset();
      latency_start.delete();
      gates_reset();
    end
    was_in_reset = in_reset;

    if (acq_valid && acq_ready !== 1'b1) begin
      stall++;
      if (stall > longest_stall) begin
        longest_stall = stall;
      end
      if (stall > STALL_LIMIT) begin
        fail("acquisition stalled");
        stall = 0;
      end
    end else begin
      stall = 0;
    end

    // reset driver
    if (reset_pending) begin
      if (reset_pending_delay == 0) begin
        reset_left    = reset_trigger_length;
        reset_pending = 1'b0;
      end else begin
        reset_pending_delay--;
      end
    end
    if (reset_left > 0) begin
      rst_n <= 1'b0;
      reset_left--;
    end else begin
      rst_n <= 1'b1;
    end

    // acquisition driver
    if (!current_valid && beat_queue.size() != 0) begin
      current_beat  = beat_queue.pop_front();
      current_valid = 1'b1;
      gap_left      = current_beat.gap;
    end
    if (current_valid && gap_left == 0) begin
      acq_valid <= 1'b1;
      acq_data  <= current_beat.data;
    end else begin
      acq_valid <= 1'b0;
      acq_data  <= cycle_random.next();
      if (current_valid) begin
        gap_left--;
      end
    end

    // detection driver
    det_ready <= (cycle_random.range(0, 99) < det_ready_percent);
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // Clock gating is part of the function: every gated clock must stand still
  // while its unit has nothing to do, and run while it has. The checks read
  // the gated clocks by their RTL names. Sign-off builds this bench with the
  // same defines on the RTL, on both netlists and on the flattened design
  // of its mutant runs, where those names do not exist, and its design
  // check bars a bench that reaches inside dut. The checks are therefore
  // built only with the define SZD_GATE_CHECKS, which no sign-off run sets:
  // make sim-top TOP_VERILATOR_FLAGS="... -DSZD_GATE_CHECKS".
  //
  // Each gated clock's rising edges are counted. At every falling edge of
  // clk the edge just past is compared with what the bench knew, at the
  // falling edge before it, of the work in the design:
  //
  //   u_spectral.u_gate     stopped once no sample beat was accepted for
  //                         SPECTRAL_TAIL cycles; runs on the SPECTRAL_RUN
  //                         edges after each accepted sample beat
  //   u_combiner.u_gate     stopped outside a frame's fourth sample set (whose
  //                         phasor beats pass the partitions to the
  //                         combiner), with no frame, read response or
  //                         record in flight and det_valid low; runs while
  //                         det_valid is high
  //   sweep gates of each   (lanes, lane results, scorer, row register,
  //   band                  history reads, weight prefetch and buffer)
  //                         stopped with no frame in flight; each runs
  //                         between a frame's last sample beat and its
  //                         record (the partition bench counts their edges)
  //   read-queue gates of   one edge for each pair-weight read of the band,
  //   each band             between its acceptance and its response, and
  //                         none at any other time
  //
  // "Frame in flight" is a frame whose record has not arrived, or one sent
  // with CTRL.enable low in the last LATENCY_LIMIT cycles. All checks wait
  // for the end of clearing after a reset, which also covers the partitions'
  // reset lag.

`ifdef SZD_GATE_CHECKS

  localparam int LANE_COUNT    = szd_pkg::LANES;
  localparam int GATE_RESULT   = LANE_COUNT;
  localparam int GATE_SCORER   = 2 * LANE_COUNT;
  localparam int GATE_ROW      = GATE_SCORER + 1;
  localparam int GATE_HISTORY  = GATE_SCORER + 2;
  localparam int GATE_NEXT     = GATE_SCORER + 6;
  localparam int GATE_CURRENT  = GATE_SCORER + 7;
  localparam int GATE_ENTRY    = GATE_SCORER + 8;
  localparam int BAND_GATES    = GATE_SCORER + 12;
  localparam int SPECTRAL_TAIL = 48;
  localparam int SPECTRAL_RUN  = 16;

  typedef int unsigned band_counts_t [4][BAND_GATES];

  wire [BAND_GATES-1:0] band_clock [4];

  `define SZD_BAND_TAPS(INST, B) \
    for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_taps_``INST`` \
      assign band_clock[B][lane]               = dut.INST.g_lane[lane].u_lane.gated_clk; \
      assign band_clock[B][GATE_RESULT + lane] = dut.INST.g_lane[lane].u_lane.result_clk; \
    end \
    for (genvar bank = 0; bank < 4; bank++) begin : g_banks_``INST`` \
      assign band_clock[B][GATE_HISTORY + bank] = dut.INST.u_history.read_clk[bank]; \
      assign band_clock[B][GATE_ENTRY + bank]   = dut.INST.u_pair_weights.entry_clk[bank]; \
    end \
    assign band_clock[B][GATE_SCORER]  = dut.INST.u_scorer.gated_clk; \
    assign band_clock[B][GATE_ROW]     = dut.INST.u_row_register.gated_clk; \
    assign band_clock[B][GATE_NEXT]    = dut.INST.u_pair_weights.next_clk; \
    assign band_clock[B][GATE_CURRENT] = dut.INST.u_pair_weights.current_clk;

  `SZD_BAND_TAPS(u_band0, 0)
  `SZD_BAND_TAPS(u_band1, 1)
  `SZD_BAND_TAPS(u_band2, 2)
  `SZD_BAND_TAPS(u_band3, 3)
  `undef SZD_BAND_TAPS

  wire spectral_clock = dut.u_spectral.gated_clk;
  wire combiner_clock = dut.u_combiner.gated_clk;

  int unsigned  spectral_ticks;
  int unsigned  combiner_ticks;
  band_counts_t band_ticks;
  int unsigned  spectral_seen;
  int unsigned  combiner_seen;
  band_counts_t band_seen;
  band_counts_t sweep_marks [$];

  longint       last_sample_cycle  = -64'sd1_000_000;
  longint       last_discard_cycle = -64'sd1_000_000;
  int           spectral_owed;
  int           reads_accepted [4];
  int           reads_gated [4];
  int           reads_answered [4];

  bit           armed;
  bit           gates_forget;
  longint       checked_edges [6];
  bit           spectral_idle;
  bit           spectral_busy;
  bit           combiner_idle;
  bit           combiner_busy;
  bit           sweep_idle;
  bit           settled;

  always @(posedge spectral_clock) spectral_ticks++;
  always @(posedge combiner_clock) combiner_ticks++;

  for (genvar band = 0; band < 4; band++) begin : g_count
    for (genvar gate = 0; gate < BAND_GATES; gate++) begin : g_gate
      always @(posedge band_clock[band][gate]) band_ticks[band][gate]++;
    end
  end

  function automatic string gate_name(int band, int gate);
    string name;
    if (gate < GATE_RESULT) begin
      name = $sformatf("g_lane[%0d].u_lane.u_gate", gate);
    end else if (gate < GATE_SCORER) begin
      name = $sformatf("g_lane[%0d].u_lane.u_result_gate", gate - GATE_RESULT);
    end else if (gate == GATE_SCORER) begin
      name = "u_scorer.u_gate";
    end else if (gate == GATE_ROW) begin
      name = "u_row_register.u_gate";
    end else if (gate < GATE_NEXT) begin
      name = $sformatf("u_history.g_read_gate[%0d].u_read_gate", gate - GATE_HISTORY);
    end else if (gate == GATE_NEXT) begin
      name = "u_pair_weights.u_next_gate";
    end else if (gate == GATE_CURRENT) begin
      name = "u_pair_weights.u_current_gate";
    end else begin
      name = $sformatf("u_pair_weights.g_entry[%0d].u_entry_gate", gate - GATE_ENTRY);
    end
    return $sformatf("u_band%0d.%s", band, name);
  endfunction

  task automatic gates_accepted(bit sample, bit frame_ended, bit recorded, bit read_taken);
    logic [13:0] addr;
    if (sample) begin
      last_sample_cycle = cycle;
      spectral_owed     = SPECTRAL_RUN;
    end
    if (frame_ended && !recorded) begin
      last_discard_cycle = cycle;
    end
    if (recorded) begin
      sweep_marks.push_back(band_ticks);
    end
    if (read_taken) begin
      addr = model.read_responses[model.read_responses.size() - 1][45:32];
      if (read_target(addr) != 0) begin
        reads_accepted[read_target(addr) - 1]++;
      end
    end
  endtask

  // A record ends its frame's sweep in every band.
  task automatic gates_score();
    band_counts_t mark;
    if (sweep_marks.size() == 0) begin
      return;
    end
    mark = sweep_marks.pop_front();
    checked_edges[5]++;
    for (int band = 0; band < 4; band++) begin
      for (int gate = 0; gate < GATE_ENTRY; gate++) begin
        if (band_ticks[band][gate] == mark[band][gate]) begin
          fail($sformatf("clock gate %s did not run in the sweep of the frame whose record arrived",
                         gate_name(band, gate)));
        end
      end
    end
  endtask

  task automatic gates_response(logic [13:0] addr);
    int band;
    if (read_target(addr) == 0) begin
      return;
    end
    band = read_target(addr) - 1;
    reads_answered[band]++;
    if (reads_answered[band] > reads_gated[band]) begin
      fail($sformatf("read response of band %0d with no edge of its read-queue clock gates", band));
    end
  endtask

  // The gates' edges at the reset's own edge still belong to the work
  // before it, so the counts are cleared after that edge is taken.
  task automatic gates_reset();
    gates_forget = 1'b1;
  endtask

  always @(negedge clk) begin
    bit spectral_ran;
    bit combiner_ran;
    bit ran;
    bit phasors_sent;
    int outstanding;

    // the rising edge just past
    spectral_ran  = (spectral_ticks != spectral_seen);
    combiner_ran  = (combiner_ticks != combiner_seen);
    spectral_seen = spectral_ticks;
    combiner_seen = combiner_ticks;
    if (armed) begin
      checked_edges[0] += spectral_idle;
      checked_edges[1] += spectral_busy;
      checked_edges[2] += combiner_idle;
      checked_edges[3] += combiner_busy;
      checked_edges[4] += sweep_idle;
      if (spectral_idle && spectral_ran) begin
        fail($sformatf("clock gate u_spectral.u_gate ran with no sample beat in the last %0d cycles",
                       SPECTRAL_TAIL));
      end
      if (spectral_busy && !spectral_ran) begin
        fail($sformatf("clock gate u_spectral.u_gate stopped %0d cycles after a sample beat",
                       cycle - last_sample_cycle));
      end
      if (combiner_idle && combiner_ran) begin
        fail("clock gate u_combiner.u_gate ran with no beat, score or record for the combiner");
      end
      if (combiner_busy && !combiner_ran) begin
        fail("clock gate u_combiner.u_gate stopped with det_valid high");
      end
    end
    for (int band = 0; band < 4; band++) begin
      for (int gate = 0; gate < BAND_GATES; gate++) begin
        ran = (band_ticks[band][gate] != band_seen[band][gate]);
        band_seen[band][gate] = band_ticks[band][gate];
        if (armed && ran && gate < GATE_ENTRY && sweep_idle) begin
          fail($sformatf("clock gate %s ran with no frame in flight", gate_name(band, gate)));
        end
        if (armed && ran && gate >= GATE_ENTRY && settled) begin
          reads_gated[band]++;
          if (reads_gated[band] > reads_accepted[band]) begin
            fail($sformatf("clock gate %s ran with no pair-weight read of band %0d in flight",
                           gate_name(band, gate), band));
          end
        end
      end
    end
    if (spectral_ran && spectral_owed > 0) begin
      spectral_owed--;
    end
    if (gates_forget) begin
      gates_forget  = 1'b0;
      spectral_owed = 0;
      sweep_marks.delete();
      for (int band = 0; band < 4; band++) begin
        reads_accepted[band] = 0;
        reads_gated[band]    = 0;
        reads_answered[band] = 0;
      end
    end

    // what the next rising edge may do
    outstanding  = model.score_records.size();
    phasors_sent = (model.state == SAMPLE_BEATS && model.sample_set == 3);
    settled       = reset_seen && !was_in_reset && since_reset > CLEAR_WAIT;
    sweep_idle    = settled && outstanding == 0 && cycle - last_discard_cycle > LATENCY_LIMIT;
    spectral_idle = settled && cycle - last_sample_cycle > SPECTRAL_TAIL;
    spectral_busy = settled && spectral_owed > 0;
    combiner_idle = sweep_idle && !phasors_sent && model.read_responses.size() == 0
                    && det_valid === 1'b0;
    combiner_busy = reset_seen && det_valid === 1'b1;
    armed         = reset_seen;
  end

  task automatic gates_summary();
    int reads;
    reads = reads_gated[0] + reads_gated[1] + reads_gated[2] + reads_gated[3];
    $display("clock gates: spectral stopped on %0d edges and running on %0d, combiner %0d and %0d, sweep gates stopped on %0d, %0d sweeps checked, %0d pair-weight reads since the last reset",
             checked_edges[0], checked_edges[1], checked_edges[2], checked_edges[3],
             checked_edges[4], checked_edges[5], reads);
  endtask

`else

  task automatic gates_accepted(bit sample, bit frame_ended, bit recorded, bit read_taken);
  endtask

  task automatic gates_score();
  endtask

  task automatic gates_response(logic [13:0] addr);
  endtask

  task automatic gates_reset();
  endtask

  task automatic gates_summary();
  endtask

`endif

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  function automatic int pick(int low, int high);
    return stimulus_random.range(low, high);
  endfunction

  task automatic push_beat(logic [31:0] data, int gap);
    beat_t beat;
    beat.data = data;
    beat.gap  = gap;
    beat_queue.push_back(beat);
  endtask

  task automatic send_write(logic [13:0] addr, logic [31:0] data, int gap = -1);
    push_beat(header(KIND_WRITE, addr), (gap < 0) ? pick(config_gap_min, config_gap_max) : gap);
    push_beat({data[15:0], 16'h0000}, pick(config_gap_min, config_gap_max));
    push_beat({data[31:16], 16'h0000}, pick(config_gap_min, config_gap_max));
  endtask

  task automatic send_read(logic [13:0] addr, int gap = -1);
    push_beat(header(KIND_READ, addr), (gap < 0) ? pick(config_gap_min, config_gap_max) : gap);
  endtask

  task automatic send_set(szd_scene scene);
    push_beat(header(KIND_SAMPLES, 14'd0), pick(config_gap_min, config_gap_max));
    for (int index = 0; index < 64; index++) begin
      push_beat(scene.beat(index), pick(sample_gap_min, sample_gap_max));
    end
    scene.advance();
  endtask

  task automatic send_frame(szd_scene scene);
    repeat (4) begin
      send_set(scene);
    end
  endtask

  task automatic set_pair(int band, int row, int column, int weight);
    int pair;
    pair = pair_index(row, column);
    weight_words[band][pair >> 4][4 * (pair & 15) +: 4] = 4'(weight);
    weight_dirty[band][pair >> 4] = 1'b1;
  endtask

  task automatic send_weights();
    for (int band = 0; band < 4; band++) begin
      for (int word = 0; word < 512; word++) begin
        if (weight_dirty[band][word]) begin
          send_write(pairw_addr(band, word, 0), weight_words[band][word][31:0]);
          send_write(pairw_addr(band, word, 1), weight_words[band][word][63:32]);
          weight_dirty[band][word] = 1'b0;
        end
      end
    end
  endtask

  // Every pair of every band, weights 1 to 15
  task automatic dense_weights();
    for (int band = 0; band < 4; band++) begin
      for (int word = 0; word < 508; word++) begin
        for (int pair = 0; pair < 16; pair++) begin
          weight_words[band][word][4 * pair +: 4] = 4'(pick(1, 15));
        end
        weight_dirty[band][word] = 1'b1;
      end
    end
  endtask

  // After a reset every pair weight is zero again, so the shadow is resent.
  task automatic forget_weights();
    for (int band = 0; band < 4; band++) begin
      for (int word = 0; word < 512; word++) begin
        weight_dirty[band][word] = (weight_words[band][word] != 64'd0);
      end
    end
  endtask

  task automatic clear_weights();
    for (int band = 0; band < 4; band++) begin
      for (int word = 0; word < 512; word++) begin
        weight_words[band][word] = 64'd0;
        weight_dirty[band][word] = 1'b0;
      end
    end
  endtask

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sent();
    while (beat_queue.size() != 0 || current_valid) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_frames(int count);
    while (model.frames_done < count) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_accepted(longint count);
    while (accepted < count) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_clear();
    @(posedge clk);
    while (reset_left != 0 || reset_pending || rst_n !== 1'b1 || since_reset <= CLEAR_WAIT) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_drained();
    longint start;
    wait_sent();
    start = cycle;
    while (model.score_records.size() != 0 || model.read_responses.size() != 0) begin
      if (cycle - start > DRAIN_LIMIT) begin
        fail($sformatf("%0d score records and %0d read responses never arrived",
                       model.score_records.size(), model.read_responses.size()));
        foreach (model.score_records[index]) begin
          $display("  missing %s", record_text(model.score_records[index]));
        end
        foreach (model.read_responses[index]) begin
          $display("  missing %s", record_text(model.read_responses[index]));
        end
        model.score_records.delete();
        model.read_responses.delete();
        latency_start.delete();
        gates_reset();
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic reset_now(int length);
    reset_left = length;
    wait_clear();
  endtask

  task automatic start_run();
    det_ready_percent = 100;
    reset_now(8);
  endtask

  // ==========================================================================
  // Shared configuration
  // ==========================================================================

  // Channels 0 to 7 and 8 to 15 carry one tone, 16 to 23 a second one with a
  // phase step and 24 to 111 tones of their own; 112 to 127 stay silent.
  function automatic szd_scene standard_scene();
    szd_scene scene;
    scene = new(stimulus_random);
    scene.tone(0, 15, 20000.0, 20.0);
    scene.tone(16, 23, 30000.0, 150.0, 0.7);
    for (int channel = 24; channel < 112; channel++) begin
      scene.tone(channel, channel, 3000.0, 40.0 + channel, 0.7 * channel);
    end
    scene.hiss(24, 111, 400);
    return scene;
  endfunction

  task automatic standard_weights();
    clear_weights();
    for (int row = 0; row < 8; row++) begin
      for (int column = 8; column < 16; column++) begin
        set_pair(0, row, column, 8);
      end
    end
    for (int band = 1; band < 4; band++) begin
      for (int index = 0; index < 4; index++) begin
        set_pair(band, 24 + index, 60 + index, 1);
      end
    end
  endtask

  task automatic standard_config();
    standard_weights();
    send_weights();
    for (int channel = 16; channel < 24; channel++) begin
      send_write(bpw_addr(channel, 3), 32'd255);
    end
    for (int channel = 0; channel < 16; channel++) begin
      send_write(bpw_addr(channel, 0), 32'd40);
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Sustained traffic at the stated rate. Band 0 gets a fast pole so that the
  // polarity flip of channels 8 to 15 cancels their pair sums within frames.
  task automatic run_workload();
    szd_scene scene;
    start_run();
    sample_gap_min = STATED_GAP;
    sample_gap_max = STATED_GAP;

    scene = standard_scene();
    send_write(ADDR_COEF0, coef_word(0.6, 20.0));
    standard_config();
    send_write(ADDR_THR_ON, 32'd60000);
    send_write(ADDR_THR_OFF, 32'd50000);
    send_read(ADDR_THR_ON);
    send_read(ADDR_COEF0);
    send_read(pairw_addr(0, 0, 0));
    send_read(bpw_addr(16, 3));

    for (int frame = 0; frame < 4; frame++) begin
      if (frame == 3) begin
        scene.flip(8, 15);
      end
      send_set(scene);
      send_set(scene);
      send_read(ADDR_THR_OFF);
      send_read(pairw_addr(frame % 4, pair_index(24, 60) >> 4, 1));
      send_set(scene);
      send_set(scene);
    end
    wait_drained();

    if (!alarm_rose || !alarm_fell) begin
      fail("the alarm did not turn on and off");
    end
    $display("FIGURE detect_latency %0d", max_latency);
    if (max_latency > LATENCY_LIMIT) begin
      fail($sformatf("detection latency %0d exceeds %0d cycles", max_latency, LATENCY_LIMIT));
    end
  endtask

  // Reset in mid-traffic with a sweep running, records queued and reads
  // outstanding, then a reset at a packet boundary whose next header is
  // offered through the reset and must be taken right after clearing.
  task automatic run_reset_traffic();
    szd_scene scene;
    start_run();
    det_ready_percent = 80;

    scene = standard_scene();
    standard_config();
    send_write(ADDR_THR_ON, 32'd30000);
    send_frame(scene);
    send_frame(scene);
    send_read(pairw_addr(3, 0, 0));
    send_read(ADDR_THR_ON);
    send_read(pairw_addr(1, pair_index(24, 60) >> 4, 1));
    send_read(pairw_addr(3, 1, 1));
    send_set(scene);
    send_set(scene);
    send_frame(scene);

    wait_frames(2);
    while (!(model.state == SAMPLE_BEATS && model.sample_set == 1 && model.beat_index >= 30)) begin
      @(posedge clk);
    end
    det_ready_percent = 100;
    reset_now(6);

    // The frame left in the queue runs with zero weights, and its sweep must
    // end before pair weights are written again.
    det_ready_percent = 80;
    wait_drained();
    forget_weights();
    standard_config();
    send_write(ADDR_THR_ON, 32'd30000);
    send_read(ADDR_DROP_COUNT, 20);
    send_frame(scene);
    send_read(pairw_addr(2, 0, 0));
    send_frame(scene);
    wait_drained();

    det_ready_percent = 100;
    reset_left = 4;
    while (since_reset != 0) begin
      @(posedge clk);
    end
    send_read(ADDR_THR_ON, 0);
    send_read(ADDR_CTRL, 0);
    send_read(pairw_addr(0, 3, 0), 0);
    wait_clear();

    forget_weights();
    standard_config();
    send_frame(scene);
    send_read(ADDR_DROP_COUNT, 20);
    wait_drained();
  endtask

  // A sample set cut by a reset after beat 19 whose remaining beats look like
  // headers, a header without the sync pattern, a reserved header, then
  // frames whose sample beats look like headers too.
  task automatic run_reset_packet();
    szd_scene    scene;
    logic [31:0] lookalike [8];
    longint      cut;

    lookalike[0] = {2'd1, ADDR_THR_ON, 16'h7FFF};
    lookalike[1] = {2'd2, ADDR_DROP_COUNT, 16'h8001};
    lookalike[2] = {2'd3, 14'h0000, 16'h0000};
    lookalike[3] = {16'h8000, 16'h0001};
    lookalike[4] = {2'd0, 14'h0000, 16'h7FFF};
    lookalike[5] = {2'd1, ADDR_FRAME, 16'h8001};
    lookalike[6] = {16'h8000, 16'h8001};
    lookalike[7] = {2'd2, 14'h1C05, 16'h0080};

    start_run();
    scene = standard_scene();
    standard_config();
    send_write(ADDR_THR_ON, 32'd20000);
    send_frame(scene);
    wait_drained();

    // cut set
    cut = accepted + 21;
    reset_trigger        = cut;
    reset_trigger_delay  = 0;
    reset_trigger_length = 3;
    push_beat(header(KIND_SAMPLES, 14'd0), 0);
    for (int index = 0; index < 64; index++) begin
      push_beat((index < 20) ? scene.beat(index) : lookalike[index % 8], pick(0, 2));
    end
    scene.advance();
    wait_accepted(cut);
    wait_clear();

    // malformed headers
    push_beat({2'd1, ADDR_THR_ON, 16'h0000}, 0);
    push_beat({16'h0010, 16'h0000}, 0);
    push_beat({16'h0000, 16'h0000}, 0);
    push_beat({2'd2, ADDR_CTRL, 16'h8001}, 1);
    push_beat({2'd0, 14'h0000, 16'h0800}, 1);
    push_beat(header(KIND_RESERVED, 14'h0123), 1);
    send_read(ADDR_DROP_COUNT);
    send_read(ADDR_RSVD_COUNT);
    send_read(ADDR_ADDR_COUNT);
    send_write(ADDR_DROP_COUNT, 32'hFFFF_FFFF);
    send_write(ADDR_RSVD_COUNT, 32'd0);
    send_read(ADDR_DROP_COUNT, 16);
    send_read(ADDR_RSVD_COUNT);

    // counters saturate
    for (int index = 0; index < 65540; index++) begin
      push_beat({16'(index), 16'h7FFF}, 0);
    end
    send_read(ADDR_DROP_COUNT);
    for (int index = 0; index < 65540; index++) begin
      push_beat(header(KIND_RESERVED, 14'(index)), 0);
    end
    send_read(ADDR_RSVD_COUNT);

    // each counter cleared alone while the other counts
    send_write(ADDR_DROP_COUNT, 32'd0);
    send_read(ADDR_RSVD_COUNT);
    push_beat({16'h1234, 16'h7FFF}, 0);
    push_beat(header(KIND_RESERVED, 14'h0042), 0);
    send_write(ADDR_RSVD_COUNT, 32'd0);
    send_read(ADDR_RSVD_COUNT);
    send_read(ADDR_DROP_COUNT);
    send_write(ADDR_DROP_COUNT, 32'd0);
    send_write(ADDR_RSVD_COUNT, 32'd0);

    // sample beats that look like headers
    for (int index = 0; index < 8; index++) begin
      scene.hold(40 + 2 * index, lookalike[index][15:0]);
      scene.hold(41 + 2 * index, lookalike[index][31:16]);
    end
    forget_weights();
    set_pair(0, 0, 41, 6);
    set_pair(1, 40, 47, 5);
    set_pair(2, 16, 44, 7);
    set_pair(3, 43, 50, 9);
    set_pair(3, 41, 55, 4);
    standard_config();
    send_write(ADDR_THR_ON, 32'd20000);
    send_frame(scene);
    send_set(scene);
    send_set(scene);
    push_beat({2'd0, 14'h0000, 16'h0000}, 2);
    push_beat(header(KIND_RESERVED, 14'h3FFF), 2);
    send_set(scene);
    send_set(scene);
    send_frame(scene);
    send_read(ADDR_DROP_COUNT);
    send_read(ADDR_RSVD_COUNT);
    wait_drained();
  endtask

  // One-cycle resets in mid-sweep and with reads in flight. Nothing may
  // appear before the next frame's record.
  task automatic run_short_reset();
    szd_scene scene;
    int       delays [5] = '{0, 3, 7, 12, 20};
    longint   trigger;

    start_run();
    scene = standard_scene();
    standard_config();
    send_write(ADDR_THR_ON, 32'd0);
    send_frame(scene);
    send_frame(scene);
    wait_frames(2);
    wait_cycles(8000);
    reset_now(1);
    wait_cycles(36000);

    foreach (delays[round]) begin
      forget_weights();
      standard_config();
      wait_sent();
      wait_cycles(200);
      trigger = accepted + 2;
      send_read(pairw_addr(3, pair_index(24, 60) >> 4, 1), 0);
      send_read(pairw_addr(1, pair_index(24, 60) >> 4, 1), 0);
      send_read(ADDR_THR_ON, 0);
      send_read(pairw_addr(3, 0, 0), 0);
      send_read(pairw_addr(2, pair_index(25, 61) >> 4, 1), 0);
      send_read(pairw_addr(0, 0, 0), 0);
      reset_trigger        = trigger;
      reset_trigger_delay  = delays[round];
      reset_trigger_length = 1;
      wait_accepted(trigger);
      wait_clear();
      wait_sent();
      wait_drained();
      wait_cycles(300);
    end

    forget_weights();
    standard_config();
    send_write(ADDR_THR_ON, 32'd0);
    send_frame(scene);
    wait_drained();
  endtask

  // Back-to-back reads to every target during sweeps, writes then reads of
  // one address, and writes to pair-weight words whose pairs all involve the
  // silent channels 112 to 127, so the sweep order of those writes is free.
  task automatic read_burst(int round);
    for (int index = 0; index < 16; index++) begin
      send_read(pairw_addr(index % 4, (index * 37 + round * 11) % 512, index % 2), 0);
    end
    for (int addr = 0; addr <= 10; addr++) begin
      if (addr != int'(ADDR_FRAME)) begin
        send_read(14'(addr), 0);
      end
    end
    send_read(bpw_addr(16, 3), 0);
    send_read(bpw_addr(0, 0), 0);
    send_read(bpw_addr(127, 3), 0);
    send_read(14'h000B, 0);
    send_read(14'h01FF, 0);
    send_read(14'h0400, 0);
    send_read(14'h0FFF, 0);
    send_read(14'h2000, 0);
    send_read(14'h3FFF, 0);
    send_read(14'h00FF, 0);

    send_write(ADDR_THR_ON, 32'h1234_5678 + round);
    send_read(ADDR_THR_ON, 0);
    send_write(bpw_addr(5, 2), 32'h00AB_CD12 + round);
    send_read(bpw_addr(5, 2), 0);
    send_write(pairw_addr(2, 505, 1), 32'hCAFE_F00D ^ round);
    send_read(pairw_addr(2, 505, 1), 0);
    send_write(pairw_addr(0, 510, 0), 32'h0BAD_BEEF + round);
    send_read(pairw_addr(0, 510, 0), 0);
    send_write(pairw_addr(3, 511, 0), 32'h1111_2222 * (round + 1));
    send_write(pairw_addr(3, 511, 1), 32'h3333_4444 * (round + 1));
    send_read(pairw_addr(3, 511, 1), 0);
    send_read(pairw_addr(3, 511, 0), 0);
    send_write(14'h0100, 32'd7);
    send_write(14'h3000, 32'd9);
    send_read(ADDR_ADDR_COUNT, 16);
    send_write(ADDR_ADDR_COUNT, 32'd0);
    send_read(ADDR_ADDR_COUNT, 0);
    send_write(ADDR_COEF0 + 14'd2, coef_word(0.9, 70.0 + round));
    send_read(ADDR_COEF0 + 14'd2, 0);
    send_write(ADDR_CTRL, 32'hFFFF_FFFF);
    send_read(ADDR_CTRL, 0);
    for (int index = 0; index < 12; index++) begin
      send_read(pairw_addr(3 - index % 4, 500 + index, index % 2), 0);
    end
  endtask

  task automatic run_reads();
    szd_scene scene;
    start_run();
    det_ready_percent = 60;

    scene = standard_scene();
    standard_weights();
    for (int band = 0; band < 4; band++) begin
      for (int word = 0; word < 4; word++) begin
        weight_words[band][word] = {16'(band), 16'(word), 32'h0101_0101 * (band + word + 1)};
        weight_dirty[band][word] = 1'b1;
      end
      for (int word = 500; word < 512; word++) begin
        weight_words[band][word] = {32'(band * 1000 + word), 32'hFFFF_0000 | 32'(word)};
        weight_dirty[band][word] = 1'b1;
      end
    end
    send_weights();
    for (int channel = 16; channel < 24; channel++) begin
      send_write(bpw_addr(channel, 3), 32'd255);
    end
    send_write(ADDR_THR_ON, 32'd30000);

    send_frame(scene);
    read_burst(0);
    send_frame(scene);
    read_burst(1);
    send_frame(scene);
    wait_drained();
    send_read(ADDR_FRAME);
    send_read(ADDR_DROP_COUNT);
    wait_drained();

    // Read floods timed from the latency seen so far to meet a score record
    // at the combiner, each frame at another offset
    det_ready_percent = 100;
    for (int round = 0; round < 4; round++) begin
      send_frame(scene);
      wait_frames(4 + round);
      while (cycle < frame_end_cycle + max_latency - 100 + 3 * round) begin
        @(posedge clk);
      end
      for (int index = 0; index < 40; index++) begin
        case ((index + round) % 3)
          0:       send_read(pairw_addr(3, index, 0), pick(0, 2));
          1:       send_read(ADDR_THR_OFF, pick(0, 2));
          default: send_read(pairw_addr(index % 4, 500 + index % 12, 1), pick(0, 2));
        endcase
      end
      wait_drained();
    end
  endtask

  // det_ready held low for several frames with reads outstanding: the queue
  // fills, frames wait for frame-done and acq_ready falls.
  task automatic run_backpressure();
    szd_scene scene;
    longint   start;
    start_run();

    scene = standard_scene();
    standard_config();
    send_write(ADDR_THR_ON, 32'd20000);
    wait_sent();
    det_ready_percent = 0;

    send_read(pairw_addr(3, pair_index(24, 60) >> 4, 1));
    send_read(ADDR_THR_ON);
    send_read(pairw_addr(1, 0, 0));
    send_read(pairw_addr(0, 0, 1));
    repeat (5) begin
      send_frame(scene);
    end
    send_read(pairw_addr(2, 1, 0));
    send_read(bpw_addr(16, 3));

    start = cycle;
    while (longest_stall < 40000) begin
      if (cycle - start > 400000) begin
        fail("acq_ready did not fall with det_ready low");
        break;
      end
      @(posedge clk);
    end
    $display("cycle %0d: acquisition held for %0d cycles, %0d frames ended", cycle,
             longest_stall, model.frames_done);
    det_ready_percent = 100;
    wait_drained();

    det_ready_percent = 15;
    send_read(pairw_addr(3, 0, 0));
    send_frame(scene);
    send_read(pairw_addr(2, 0, 0));
    send_read(ADDR_THR_OFF);
    wait_drained();
  endtask

  // Writes right after a frame's last sample beat apply to the next frame.
  // Band 3 gets an unstable pole so that its states saturate.
  task automatic run_ordering();
    szd_scene scene;
    start_run();

    scene = new(stimulus_random);
    scene.tone(0, 127, 12000.0, 70.0, 0.05);
    scene.tone(0, 1, 20000.0, 20.0, 0.3);
    scene.tone(126, 127, 20000.0, 20.0, 0.5);
    scene.hiss(2, 125, 300);

    clear_weights();
    set_pair(0, 0, 126, 5);
    set_pair(0, 0, 127, 7);
    set_pair(0, 126, 127, 3);
    set_pair(0, 1, 127, 2);
    set_pair(1, 0, 127, 4);
    set_pair(1, 126, 127, 6);
    set_pair(2, 1, 126, 8);
    set_pair(3, 125, 126, 15);
    set_pair(3, 0, 1, 15);
    send_weights();
    for (int band = 0; band < 3; band++) begin
      send_write(bpw_addr(126, band), 32'd255);
      send_write(bpw_addr(127, band), 32'd200);
    end
    send_write(bpw_addr(126, 3), 32'd1);
    send_write(ADDR_COEF0 + 14'd3, coef_word(1.9, 150.0));
    send_write(ADDR_THR_ON, 32'd0);
    send_write(ADDR_THR_OFF, 32'hFFFF_FFFF);

    send_frame(scene);
    send_write(ADDR_THR_ON, 32'hFFFF_FFFF, 0);
    send_write(ADDR_COEF0, coef_word(0.8, 20.0), 0);
    send_write(bpw_addr(127, 0), 32'd17, 0);

    send_frame(scene);
    send_write(ADDR_THR_OFF, 32'd0, 0);
    send_write(ADDR_THR_ON, 32'd0, 0);
    send_write(ADDR_COEF0 + 14'd1, coef_word(0.9, 40.0), 0);

    send_frame(scene);
    send_write(ADDR_CTRL, 32'd0, 0);
    send_write(ADDR_FRAME, 32'd100, 0);
    send_write(ADDR_COEF0 + 14'd2, coef_word(0.95, 70.0), 0);

    send_frame(scene);
    send_write(ADDR_CTRL, 32'd1, 0);
    send_write(ADDR_THR_OFF, 32'hFFFF_FFFF, 0);

    send_frame(scene);
    send_write(ADDR_COEF0, coef_word(0.97, 20.0), 0);
    send_write(pairw_addr(0, 508, 0), 32'h1234_5678, 2000);
    send_write(pairw_addr(1, 509, 1), 32'h9ABC_DEF0);
    send_write(pairw_addr(2, 510, 0), 32'hFFFF_FFFF);
    send_write(pairw_addr(3, 511, 1), 32'h0F0F_0F0F);
    send_write(pairw_addr(0, pair_index(0, 126) >> 4, (pair_index(0, 126) >> 3) & 1),
               weight_words[0][pair_index(0, 126) >> 4][32 * ((pair_index(0, 126) >> 3) & 1) +: 32]);
    send_write(bpw_addr(126, 1), 32'd3);
    send_write(ADDR_THR_ON, 32'd1000);
    send_read(pairw_addr(0, 508, 0));
    send_read(pairw_addr(3, 511, 1));
    send_read(ADDR_FRAME, 3000);

    send_frame(scene);
    wait_drained();
  endtask

  // Frames at slots 0 and 1, FRAME preset to 32 so that slot 0 and 1 are
  // written again, then to 16382 so that the frame number wraps. Every pair
  // is weighted, so the slots written again reach all 8,128 sums of each
  // band.
  task automatic run_wrap();
    szd_scene scene;
    start_run();
    det_ready_percent = 90;

    scene = standard_scene();
    scene.tone(0, 7, 20000.0, 23.0, 0.2);
    standard_config();
    dense_weights();
    send_weights();
    send_write(ADDR_THR_ON, 32'd40000);

    send_frame(scene);
    send_frame(scene);
    send_write(ADDR_FRAME, 32'd32);
    send_read(ADDR_FRAME);
    send_frame(scene);
    send_frame(scene);
    send_write(ADDR_FRAME, 32'hFFFF_3FFE);
    send_read(ADDR_FRAME);
    send_frame(scene);
    send_frame(scene);
    send_frame(scene);
    wait_drained();
    send_read(ADDR_FRAME);
    wait_drained();
  endtask

  // Random packets, gaps, det_ready and resets. Pair-weight writes go only
  // to words whose pairs involve the silent channels, because a sweep may be
  // running.
  task automatic random_config();
    int choice;
    choice = pick(0, 11);
    case (choice)
      0: send_write(ADDR_THR_ON, pick(0, 200000));
      1: send_write(ADDR_THR_OFF, pick(0, 200000));
      2: send_write(ADDR_CTRL, pick(0, 7) != 0);
      3: send_write(ADDR_COEF0 + 14'(pick(0, 3)),
                    coef_word(0.5 + 0.5 * pick(0, 100) / 100.0, 15.0 + pick(0, 200)));
      4: send_write(bpw_addr(pick(0, 127), pick(0, 3)), stimulus_random.next());
      5: send_write(pairw_addr(pick(0, 3), pick(500, 511), pick(0, 1)), stimulus_random.next());
      6: send_write(14'(pick(11, 511)), stimulus_random.next());
      7: send_write(14'(pick(8, 10)), stimulus_random.next());
      8: begin
        send_write(ADDR_FRAME, stimulus_random.next());
        send_read(ADDR_FRAME, 0);
      end
      default: send_write(bpw_addr(pick(16, 23), 3), pick(0, 255));
    endcase
  endtask

  task automatic random_read();
    int          choice;
    logic [13:0] addr;
    choice = pick(0, 5);
    case (choice)
      0: addr = 14'(pick(0, 10));
      1: addr = bpw_addr(pick(0, 127), pick(0, 3));
      2: addr = pairw_addr(pick(0, 3), pick(0, 511), pick(0, 1));
      3: addr = 14'(pick(11, 16383));
      default: addr = pairw_addr(pick(0, 3), pick(0, 3), pick(0, 1));
    endcase
    if (addr == ADDR_FRAME) begin
      addr = ADDR_THR_ON;
    end
    send_read(addr, pick(16, 40));
  endtask

  task automatic random_weights();
    clear_weights();
    for (int index = 0; index < 40; index++) begin
      int row;
      int column;
      row    = pick(0, 110);
      column = pick(row + 1, 111);
      set_pair(pick(0, 3), row, column, pick(1, 15));
    end
    for (int row = 0; row < 4; row++) begin
      for (int column = 8; column < 12; column++) begin
        set_pair(0, row, column, 15);
      end
    end
    send_weights();
    for (int index = 0; index < 12; index++) begin
      send_write(bpw_addr(pick(0, 127), pick(0, 3)), pick(1, 255));
    end
    send_write(ADDR_THR_ON, pick(5000, 60000));
    send_write(ADDR_THR_OFF, pick(1000, 40000));
  endtask

  task automatic run_random();
    szd_scene scene;
    int       seed;
    int       choice;
    if ($value$plusargs("seed=%d", seed)) begin
      stimulus_random = new(seed);
    end
    start_run();
    sample_gap_min    = 0;
    sample_gap_max    = 30;
    config_gap_min    = 0;
    config_gap_max    = 6;
    det_ready_percent = 70;

    scene = standard_scene();
    scene.tone(0, 3, 25000.0, 150.0, 0.1);
    scene.tone(8, 11, 25000.0, 150.0, 0.2);
    random_weights();
    send_write(ADDR_COEF0 + 14'd3, coef_word(1.2, 150.0));

    while (model.frames_done < 5 && cycle < 350000) begin
      choice = pick(0, 99);
      if (choice < 60) begin
        send_set(scene);
      end else if (choice < 72) begin
        random_config();
      end else if (choice < 86) begin
        random_read();
      end else if (choice < 90) begin
        push_beat({16'(stimulus_random.next()), 16'(pick(0, 16'h7FFF))}, pick(0, 4));
      end else if (choice < 92) begin
        push_beat(header(KIND_RESERVED, 14'(stimulus_random.next())), pick(0, 4));
      end else if (choice < 97) begin
        det_ready_percent = pick(1, 4) * 25;
      end else if (choice < 99) begin
        wait_cycles(pick(100, 3000));
      end else begin
        wait_sent();
        wait_cycles(pick(0, 20000));
        reset_now(pick(1, 20));
        random_weights();
      end
      while (beat_queue.size() > 200) begin
        @(posedge clk);
      end
    end
    det_ready_percent = 100;
    wait_drained();
  endtask

  // Unstable poles in every band drive the filter states to their rails, so
  // the band powers clamp and the band-power score and the total saturate.
  // Both thresholds are at 2^32 - 1, so only a saturated total raises the
  // alarm.
  task automatic run_saturate();
    szd_scene scene;
    start_run();
    det_ready_percent = 70;

    scene = standard_scene();
    scene.tone(112, 127, 32767.0, 90.0, 1.1);
    scene.hiss(112, 127, 500);
    standard_config();
    for (int band = 0; band < 4; band++) begin
      send_write(ADDR_COEF0 + 14'(band), coef_word(1.9, 20.0 + 40.0 * band));
      for (int channel = 0; channel < 128; channel++) begin
        send_write(bpw_addr(channel, band), 32'd255);
      end
    end
    send_write(ADDR_THR_ON, 32'hFFFF_FFFF);
    send_write(ADDR_THR_OFF, 32'hFFFF_FFFF);

    for (int frame = 0; frame < 5; frame++) begin
      send_frame(scene);
      if (frame == 3) begin
        send_read(ADDR_COEF0 + 14'd3);
        send_write(ADDR_THR_OFF, 32'd0);
      end
    end
    wait_drained();
    if (saturated_count == 0) begin
      fail("no frame reached a saturated total");
    end
  endtask

  // Alarm hysteresis with THR_OFF = 30 below THR_ON = 100. All poles are at
  // zero, so each channel's phasor follows the sign of its last sample, and
  // the only weighted pair, channels 0 and 1 of band 0, makes the total
  // floor((16129 d)^2 / 2^24) with d the number of slots where the two
  // agree less those where they differ: 15, 62 and 139 for d = 1, 2, 3.
  // The total rises above THR_ON, stays between the thresholds for three
  // frames (the alarm holds), falls below THR_OFF, and stays between them
  // for two frames (the alarm stays off).
  task automatic run_hysteresis();
    szd_scene scene;
    int       steps [9] = '{1, 1, 1, -1, 0, 0, -1, 1, 0};
    start_run();

    scene = new(stimulus_random);
    clear_weights();
    set_pair(0, 0, 1, 1);
    send_weights();
    for (int band = 0; band < 4; band++) begin
      send_write(ADDR_COEF0 + 14'(band), 32'd0);
    end
    send_write(ADDR_THR_ON, 32'd100);
    send_write(ADDR_THR_OFF, 32'd30);

    foreach (steps[frame]) begin
      scene.hold(0, 16'sd8000);
      scene.hold(1, (steps[frame] > 0) ? 16'sd8000 : (steps[frame] < 0) ? -16'sd8000 : 16'sd0);
      send_frame(scene);
    end
    wait_drained();
    if (alarm_held < 3 || alarm_kept_off < 2) begin
      fail($sformatf("bench: %0d frames held the alarm and %0d kept it off between the thresholds",
                     alarm_held, alarm_kept_off));
    end
  endtask

  // Short run for four-state simulation: every output is checked for X and
  // Z from the first reset on.
  task automatic run_xcheck();
    szd_scene scene;
    start_run();
    det_ready_percent = 50;
    for (int addr = 0; addr <= 10; addr++) begin
      send_read(14'(addr));
    end
    send_read(14'h000B);
    for (int band = 0; band < 4; band++) begin
      send_read(pairw_addr(band, 0, 0));
      send_read(bpw_addr(0, band));
    end
    scene = standard_scene();
    standard_config();
    send_write(ADDR_THR_ON, 32'd0);
    send_frame(scene);
    wait_drained();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  longint watchdog = 64'd800000;

  initial begin
    model                = new();
    stimulus_random      = new(1);
    cycle_random         = new(2);
    cycle                = 0;
    since_reset          = 0;
    reset_seen           = 1'b0;
    was_in_reset         = 1'b0;
    accepted             = 0;
    refused_after_clear  = 0;
    stall                = 0;
    longest_stall        = 0;
    max_latency          = 0;
    frame_end_cycle      = 0;
    errors               = 0;
    score_count          = 0;
    saturated_count      = 0;
    response_count       = 0;
    reset_count          = 0;
    held                 = 1'b0;
    held_data            = 48'd0;
    alarm_rose           = 1'b0;
    alarm_fell           = 1'b0;
    alarm_between        = 0;
    alarm_held           = 0;
    alarm_kept_off       = 0;
    current_valid        = 1'b0;
    gap_left             = 0;
    reset_left           = 0;
    reset_trigger        = -1;
    reset_trigger_delay  = 0;
    reset_trigger_length = 1;
    reset_pending        = 1'b0;
    reset_pending_delay  = 0;
    det_ready_percent    = 0;
    sample_gap_min       = 15;
    sample_gap_max       = 25;
    config_gap_min       = 0;
    config_gap_max       = 3;
    clear_weights();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    verbose  = $test$plusargs("verbose");
    if (test_name == "workload") begin
      watchdog = 64'd1600000;
    end
    void'($value$plusargs("watchdog=%d", watchdog));

    case (test_name)
      "workload":      run_workload();
      "reset_traffic": run_reset_traffic();
      "reset_packet":  run_reset_packet();
      "short_reset":   run_short_reset();
      "reads":         run_reads();
      "backpressure":  run_backpressure();
      "ordering":      run_ordering();
      "wrap":          run_wrap();
      "random":        run_random();
      "saturate":      run_saturate();
      "hysteresis":    run_hysteresis();
      "xcheck":        run_xcheck();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drained();
    wait_cycles(2000);
    finish_run();
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    @(posedge clk);
    while (cycle < watchdog) begin
      @(posedge clk);
    end
    fail($sformatf("watchdog after %0d cycles", watchdog));
    finish_run();
  end

  task automatic finish_run();
    $display("run %s: %0d cycles, %0d beats accepted, %0d score records, %0d read responses, %0d resets, longest stall %0d",
             test_name, cycle, accepted, score_count, response_count, reset_count, longest_stall);
    $display("frames between the thresholds %0d: alarm held %0d, kept off %0d",
             alarm_between, alarm_held, alarm_kept_off);
    gates_summary();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

endmodule
