// ============================================================================
// szd_band_tb.sv
// Self-checking testbench of the band partition
// ============================================================================

`timescale 1ns/1ps

module szd_band_tb;

  import szd_pkg::*;
  import szd_model_pkg::band_model;
  import szd_model_pkg::add_sat32;
  import band_tb_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int SWEEP_MIN    = 32 * group_count(LANES);
  localparam int SWEEP_MAX    = SWEEP_MIN + PIPELINE_LIMIT;
  localparam int READ_TIMEOUT = 1024;
  localparam int ERROR_LIMIT  = 20;

  string test_name;
  int    seed;
  int    band;
  int    frame_count;
  real   period_ns;
  int    cycle_limit;
  int    held_override;

  // ==========================================================================
  // Clock, pins and partition
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        chain_in_valid;
  logic [2:0]  chain_in_kind;
  logic [11:0] chain_in_addr;
  logic [63:0] chain_in_data;
  logic        score_in_valid;
  logic [31:0] score_in;
  logic        chain_out_valid;
  logic [2:0]  chain_out_kind;
  logic [11:0] chain_out_addr;
  logic [63:0] chain_out_data;
  logic        score_out_valid;
  logic [31:0] score_out;
  logic [1:0]  band_id;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  szd_band dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .chain_in_valid  (chain_in_valid),
    .chain_in_kind   (chain_in_kind),
    .chain_in_addr   (chain_in_addr),
    .chain_in_data   (chain_in_data),
    .score_in_valid  (score_in_valid),
    .score_in        (score_in),
    .chain_out_valid (chain_out_valid),
    .chain_out_kind  (chain_out_kind),
    .chain_out_addr  (chain_out_addr),
    .chain_out_data  (chain_out_data),
    .score_out_valid (score_out_valid),
    .score_out       (score_out),
    .band_id         (band_id),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Checker state
  // ==========================================================================

  band_model   model = new();
  sweep_record sweep;

  typedef struct packed {
    logic [31:0] cycle;
    logic [13:0] address;
    logic [31:0] value;
  } response_t;

  response_t responses [$];

  beat_t west_beat;
  beat_t east_beat;
  beat_t stage_one;
  beat_t stage_two;

  bit checking       = 0;
  int last_reset     = 0;
  int sweep_cycles   = -1;
  int errors         = 0;

  int passed_beats   = 0;
  int dropped_beats  = 0;
  int writes_taken   = 0;
  int reads_taken    = 0;
  int responses_seen = 0;
  int scores_seen    = 0;
  int late_hops      = 0;
  int choice_sweeps  = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= ERROR_LIMIT) finish_run();
  endfunction

  function automatic void finish_run();
    $display("beats passed %0d, dropped %0d, writes %0d, reads %0d, responses %0d, scores %0d",
             passed_beats, dropped_beats, writes_taken, reads_taken, responses_seen, scores_seen);
    $display("sweeps with writes %0d, late score_in %0d", choice_sweeps, late_hops);
    gates_summary();
    if (sweep_cycles > 0) $display("FIGURE sweep_cycles %0d", sweep_cycles);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  // ==========================================================================
  // Score driver
  // ==========================================================================

  typedef enum {SCORE_EARLY, SCORE_ALIGNED, SCORE_LATE} score_timing_t;
  typedef enum {VALUE_FIXED, VALUE_RANDOM, VALUE_BELOW_MAX} score_value_t;

  bit            score_held  = 0;
  score_timing_t next_timing = SCORE_EARLY;
  int            next_offset = 1;
  score_value_t  next_kind   = VALUE_RANDOM;
  logic [31:0]   next_value  = '0;
  bit            idle_noise  = 1;

  bit          pulse_armed = 0;
  int          pulse_cycle;
  logic [31:0] pulse_value;

  always @(negedge clk) begin
    if (score_held) begin
      score_in_valid = 1'b1;
      score_in       = '0;
    end else if (pulse_armed && cycle == pulse_cycle) begin
      score_in_valid = 1'b1;
      score_in       = pulse_value;
      pulse_armed    = 0;
    end else begin
      score_in_valid = 1'b0;
      if (idle_noise) score_in = $urandom;
    end
  end

  function automatic void arm_pulse(int start);
    longint value;

    case (next_kind)
      VALUE_FIXED:     value = next_value;
      VALUE_RANDOM:    value = $urandom;
      VALUE_BELOW_MAX: value = longint'(SCORE_MAX) - longint'(sweep.local_at_start)
                               + longint'($signed(next_value));
    endcase
    if (value < 0) value = 0;
    if (value > longint'(SCORE_MAX)) value = longint'(SCORE_MAX);
    pulse_value = value[31:0];

    if (next_timing != SCORE_EARLY && sweep_cycles < 0) begin
      fail("bench: aligned or late score_in before the sweep length is known");
      pulse_cycle = start + next_offset;
    end else begin
      case (next_timing)
        SCORE_EARLY:   pulse_cycle = start + next_offset;
        SCORE_ALIGNED: pulse_cycle = start + sweep_cycles - 2;
        SCORE_LATE:    pulse_cycle = start + sweep_cycles - 2 + next_offset;
      endcase
    end
    sweep.pulse_cycle = pulse_cycle;
    pulse_armed = 1;
  endfunction

  // ==========================================================================
  // Monitor
  // ==========================================================================

  // Inputs change at the falling edge. The monitor reads the pins at the
  // rising edge that ends each cycle, ahead of any register update.
  always @(posedge clk) begin
    west_beat = make_beat(chain_in_kind, chain_in_addr, chain_in_data);
    west_beat.valid = chain_in_valid;
    east_beat = make_beat(chain_out_kind, chain_out_addr, chain_out_data);
    east_beat.valid = chain_out_valid;

    if (checking) begin
      check_unknowns();
      check_east();
      check_score();
      check_timeouts();
    end

    stage_two = stage_one;
    stage_one = IDLE_BEAT;

    if (rst_n !== 1'b1) begin
      reset_seen();
    end else if (checking && chain_in_valid && cycle > last_reset + CLEAR_CYCLES) begin
      take_beat(west_beat);
    end else if (checking && chain_in_valid) begin
      dropped_beats++;
    end

    if (checking && rst_n === 1'b1 && score_in_valid === 1'b1 && !score_held)
      take_score_in();
  end

  function automatic void reset_seen();
    checking   = 1;
    last_reset = cycle;
    gates_reset();
    model.clear();
    responses.delete();
    sweep       = null;
    pulse_armed = 0;
    stage_one   = IDLE_BEAT;
    stage_two   = IDLE_BEAT;
  endfunction

  function automatic void check_unknowns();
    if (cycle <= last_reset) return;
    if ($isunknown(chain_out_valid) || $isunknown(score_out_valid))
      fail("unknown valid on the east pins");
    else if (chain_out_valid && $isunknown({chain_out_kind, chain_out_addr, chain_out_data}))
      fail("unknown chain beat on the east pins");
    else if (score_out_valid && $isunknown(score_out))
      fail("unknown score_out");
  endfunction

  // --------------------------------------------------------------------------
  // Chain: two-cycle hop and inserted read data
  // --------------------------------------------------------------------------

  function automatic void check_east();
    response_t head;

    if (stage_two.valid) begin
      if (east_beat !== stage_two)
        fail($sformatf("hop: expected %s, east pins show %s", beat_text(stage_two), beat_text(east_beat)));
      else
        passed_beats++;
      return;
    end

    if (chain_out_valid !== 1'b1) return;

    if (chain_out_kind != KIND_READ_DATA) begin
      fail($sformatf("east pins show %s where no beat passes", beat_text(east_beat)));
      return;
    end
    if (responses.size() == 0) begin
      fail($sformatf("read data %s with no read outstanding", beat_text(east_beat)));
      return;
    end

    head = responses.pop_front();
    responses_seen++;
    gates_response();
    if (chain_out_addr !== 12'h000 || chain_out_data[31:0] !== head.value ||
        chain_out_data[45:32] !== head.address || chain_out_data[46] !== 1'b0)
      fail($sformatf("read data: expected address %04h data %08h, east pins show %s",
                     head.address, head.value, beat_text(east_beat)));
  endfunction

  // --------------------------------------------------------------------------
  // Score chain
  // --------------------------------------------------------------------------

  function automatic void check_score();
    logic [31:0] choices [$];
    logic [31:0] expected;
    string       text;
    bit          matched;
    int          length;
    int          ready;

    if (score_out_valid !== 1'b1) return;

    if (sweep == null) begin
      fail($sformatf("score_out_valid with no sweep in flight (score_out %08h)", score_out));
      return;
    end
    if (!sweep.score_in_seen) begin
      fail("score_out_valid before score_in arrived");
      sweep = null;
      return;
    end

    sweep.local_choices(model, choices);
    if (choices.size() > 1) choice_sweeps++;
    matched = 0;
    text    = "";
    foreach (choices[n]) begin
      expected = add_sat32(sweep.score_in_value, choices[n]);
      if (score_out === expected) matched = 1;
      text = {text, $sformatf(" %08h", expected)};
    end
    if (!matched)
      fail($sformatf("score_out %08h, expected one of%s (score_in %08h)",
                     score_out, text, sweep.score_in_value));
    else if (choices.size() > 1)
      $display("pair-weight writes during the sweep %0d: score_out %08h among %0d accepted scores",
               sweep.written_word.size(), score_out, choices.size());

    length = cycle - sweep.start_cycle;
    if (sweep_cycles < 0) begin
      if (sweep.score_in_cycle > sweep.start_cycle + SWEEP_MIN - 2)
        fail("bench: the first sweep of a run needs an early score_in");
      sweep_cycles = length;
      $display("sweep of %0d cycles at %0d lanes, 32 G = %0d", length, LANES, SWEEP_MIN);
      if (length < SWEEP_MIN || length > SWEEP_MAX)
        fail($sformatf("sweep took %0d cycles, expected %0d to %0d", length, SWEEP_MIN, SWEEP_MAX));
    end else begin
      ready = sweep.start_cycle + sweep_cycles;
      if (sweep.score_in_cycle <= ready - 2) begin
        if (cycle != ready)
          fail($sformatf("sweep took %0d cycles, earlier sweeps %0d", length, sweep_cycles));
      end else begin
        late_hops++;
        if (cycle - sweep.score_in_cycle < 2 || cycle - sweep.score_in_cycle > 3)
          fail($sformatf("score hop of %0d cycles after a late score_in", cycle - sweep.score_in_cycle));
      end
    end

    scores_seen++;
    gates_sweep_end();
    sweep = null;
  endfunction

  function automatic void take_score_in();
    if (sweep == null || sweep.score_in_seen) begin
      fail("bench: score_in pulse with no sweep waiting for it");
      return;
    end
    sweep.score_in_seen  = 1;
    sweep.score_in_value = score_in;
    sweep.score_in_cycle = cycle;
  endfunction

  function automatic void check_timeouts();
    int deadline;

    if (sweep != null) begin
      deadline = sweep.start_cycle + (sweep_cycles > 0 ? sweep_cycles : SWEEP_MAX);
      if (sweep.pulse_cycle + 3 > deadline) deadline = sweep.pulse_cycle + 3;
      if (cycle > deadline) begin
        fail($sformatf("no score_out for the sweep started in cycle %0d", sweep.start_cycle));
        sweep = null;
      end
    end
    if (responses.size() != 0 && cycle > responses[0].cycle + READ_TIMEOUT) begin
      fail($sformatf("no read data for the read of %04h taken in cycle %0d",
                     responses[0].address, responses[0].cycle));
      void'(responses.pop_front());
    end
  endfunction

  // --------------------------------------------------------------------------
  // Beats taken at the west pins
  // --------------------------------------------------------------------------

  function automatic void take_beat(beat_t beat);
    int          word;
    int          half;
    logic [63:0] old_value;
    response_t   response;

    word = int'(beat.addr[9:1]);
    half = int'(beat.addr[0]);

    if ((beat.kind == KIND_CFG_WRITE || beat.kind == KIND_CFG_READ) && beat.addr[11:10] == band_id) begin
      if (beat.kind == KIND_CFG_WRITE) begin
        old_value = model.pair_weights[word];
        model.write_pair_weight(word, half, beat.data[31:0]);
        if (sweep != null) sweep.note_write(word, old_value, model.pair_weights[word]);
        writes_taken++;
      end else begin
        response.cycle   = cycle;
        response.address = beat.data[45:32];
        response.value   = model.read_pair_weight(word, half);
        responses.push_back(response);
        reads_taken++;
        gates_read_taken();
      end
      return;
    end

    stage_one = beat;

    if (beat.kind == KIND_PHASOR) begin
      if (sweep != null) fail("bench: phasor beat during a sweep");
      model.write_phasor(int'(beat.addr[6:0]), int'(beat.addr[11:7]), beat.data[16 * band_id +: 16]);
    end else if (beat.kind == KIND_FRAME_END) begin
      if (sweep != null) fail("bench: frame-end beat during a sweep");
      sweep = new(cycle);
      sweep.local_at_start = model.local_score();
      gates_sweep_start();
      if (score_held) begin
        sweep.score_in_seen  = 1;
        sweep.score_in_cycle = cycle;
      end else begin
        arm_pulse(cycle);
      end
    end
  endfunction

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
  // make sim-band BAND_VERILATOR_FLAGS="... -DSZD_GATE_CHECKS".
  //
  // Each gated clock's rising edges are counted. At every falling edge the
  // edge just past is compared with what the monitor knew before it:
  //
  //   sweep gates      (lanes, lane results, scorer, row register, history
  //                    reads, weight prefetch and buffer) stopped with no
  //                    sweep in flight, from the second edge after a reset
  //                    on; in every sweep that ends with its score, each
  //                    runs for exactly as many edges as it has work (see
  //                    gates_sweep_end), so that the lanes and the scorer
  //                    also stop between the groups that need them
  //   read-queue gates one edge for each own read taken, on the queue's
  //                    entries in turn, before the read's data leaves the
  //                    east pins, and none at any other time
  //
  // A sweep is in flight from its frame-end beat at the west pins to its
  // score_out. Reads and sweeps cut by a reset are forgotten after the
  // reset's own edge.

`ifdef SZD_GATE_CHECKS

  localparam int GATE_RESULT  = LANES;
  localparam int GATE_SCORER  = 2 * LANES;
  localparam int GATE_ROW     = GATE_SCORER + 1;
  localparam int GATE_HISTORY = GATE_SCORER + 2;
  localparam int GATE_NEXT    = GATE_SCORER + 6;
  localparam int GATE_CURRENT = GATE_SCORER + 7;
  localparam int GATE_ENTRY   = GATE_SCORER + 8;
  localparam int GATES        = GATE_SCORER + 12;
  localparam int GATE_SETTLE  = 2;

  typedef int unsigned gate_counts_t [GATES];

  wire [GATES-1:0] gate_clock;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_taps
    assign gate_clock[lane]               = dut.g_lane[lane].u_lane.gated_clk;
    assign gate_clock[GATE_RESULT + lane] = dut.g_lane[lane].u_lane.result_clk;
  end
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_taps
    assign gate_clock[GATE_HISTORY + bank] = dut.u_history.read_clk[bank];
    assign gate_clock[GATE_ENTRY + bank]   = dut.u_pair_weights.entry_clk[bank];
  end
  assign gate_clock[GATE_SCORER]  = dut.u_scorer.gated_clk;
  assign gate_clock[GATE_ROW]     = dut.u_row_register.gated_clk;
  assign gate_clock[GATE_NEXT]    = dut.u_pair_weights.next_clk;
  assign gate_clock[GATE_CURRENT] = dut.u_pair_weights.current_clk;

  gate_counts_t gate_ticks;
  gate_counts_t gate_seen;
  gate_counts_t sweep_mark;

  bit  gates_sweep_idle = 0;
  bit  gates_settled    = 0;
  bit  gates_forget     = 0;
  int  gate_reads_taken = 0;
  int  reads_gated      = 0;
  int  reads_answered   = 0;
  int  gates_idle_edges = 0;
  int  gates_sweeps     = 0;
  int  gates_reads      = 0;

  for (genvar gate = 0; gate < GATES; gate++) begin : g_count
    always @(posedge gate_clock[gate]) gate_ticks[gate]++;
  end

  function automatic string gate_name(int gate);
    if (gate < GATE_RESULT)  return $sformatf("g_lane[%0d].u_lane.u_gate", gate);
    if (gate < GATE_SCORER)  return $sformatf("g_lane[%0d].u_lane.u_result_gate", gate - GATE_RESULT);
    if (gate == GATE_SCORER) return "u_scorer.u_gate";
    if (gate == GATE_ROW)    return "u_row_register.u_gate";
    if (gate < GATE_NEXT)    return $sformatf("u_history.g_read_gate[%0d].u_read_gate", gate - GATE_HISTORY);
    if (gate == GATE_NEXT)   return "u_pair_weights.u_next_gate";
    if (gate == GATE_CURRENT) return "u_pair_weights.u_current_gate";
    return $sformatf("u_pair_weights.g_entry[%0d].u_entry_gate", gate - GATE_ENTRY);
  endfunction

  function automatic void gates_sweep_start();
    sweep_mark = gate_ticks;
  endfunction

  // Groups of a sweep in which a lane takes part, and the runs of
  // consecutive such groups. Rows of 127 down to 1 columns follow each
  // other in groups of LANES columns, the last group of a row smaller, and
  // groups follow without a gap.
  function automatic void lane_work(int lane, output int groups, output int runs);
    bit used;
    bit was_used;
    groups   = 0;
    runs     = 0;
    was_used = 0;
    for (int columns = 127; columns > 0; columns--) begin
      for (int first = 0; first < columns; first += LANES) begin
        used = columns - first > lane;
        if (used) groups++;
        if (used && !was_used) runs++;
        was_used = used;
      end
    end
  endfunction

  // Edges of each gate in one sweep, so that a gate left open between the
  // groups that need it adds edges:
  //   lane               32 for each of its groups, and 2 more for the
  //                      product and sum stages after each run of groups
  //   lane result        one for each of its groups
  //   scorer             one for each of the 8,128 pairs, 4 more to drain
  //                      each group, one at the sweep's start
  //   row register and   one for each of the 32 G operand slots
  //   history banks
  //   weight prefetch    one for each of the words 0 to 508
  //   and buffer
  function automatic void gates_sweep_end();
    int unsigned ran;
    int unsigned expected;
    int          groups;
    int          runs;
    gates_sweeps++;
    for (int gate = 0; gate < GATE_ENTRY; gate++) begin
      ran = gate_ticks[gate] - sweep_mark[gate];
      if (gate < GATE_RESULT) begin
        lane_work(gate, groups, runs);
        expected = 32 * groups + 2 * runs;
      end else if (gate < GATE_SCORER) begin
        lane_work(gate - GATE_RESULT, groups, runs);
        expected = groups;
      end else if (gate == GATE_SCORER) begin
        expected = 8128 + 4 * group_count(LANES) + 1;
      end else if (gate < GATE_NEXT) begin
        expected = 32 * group_count(LANES);
      end else begin
        expected = 509;
      end
      if (ran != expected)
        fail($sformatf("clock gate %s ran on %0d edges of the sweep, expected %0d",
                       gate_name(gate), ran, expected));
    end
  endfunction

  function automatic void gates_read_taken();
    gate_reads_taken++;
  endfunction

  function automatic void gates_response();
    reads_answered++;
    if (reads_answered > reads_gated)
      fail("read data left the east pins with no edge of the read-queue clock gates");
  endfunction

  function automatic void gates_reset();
    gates_forget = 1;
  endfunction

  // At most one sweep gate is reported for each edge.
  always @(negedge clk) begin
    bit ran;
    bit failed;
    bit in_flight;
    failed = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      ran = (gate_ticks[gate] != gate_seen[gate]);
      gate_seen[gate] = gate_ticks[gate];
      if (ran && gate < GATE_ENTRY && gates_sweep_idle && !failed) begin
        fail($sformatf("clock gate %s ran with no sweep in flight", gate_name(gate)));
        failed = 1;
      end
      if (ran && gate >= GATE_ENTRY && gates_settled) begin
        if (reads_gated >= gate_reads_taken)
          fail($sformatf("clock gate %s ran with no own read in flight", gate_name(gate)));
        else if (gate != GATE_ENTRY + reads_gated % 4)
          fail($sformatf("clock gate %s ran for the read that entry %0d holds",
                         gate_name(gate), reads_gated % 4));
        reads_gated++;
        gates_reads++;
      end
    end
    gates_idle_edges += gates_sweep_idle;
    if (gates_forget) begin
      gates_forget     = 0;
      gate_reads_taken = 0;
      reads_gated      = 0;
      reads_answered   = 0;
    end

    // what the next rising edge may do
    gates_settled    = checking && cycle - 1 - last_reset >= GATE_SETTLE;
    // The handle is compared on its own, because inside the expression
    // below the simulator (Verilator 5.046) gave the flag a stale value.
    in_flight        = (sweep != null);
    gates_sweep_idle = gates_settled && !in_flight;
  end

  function automatic void gates_summary();
    $display("clock gates: sweep gates stopped on %0d edges, %0d sweeps and %0d own reads checked",
             gates_idle_edges, gates_sweeps, gates_reads);
  endfunction

`else

  function automatic void gates_sweep_start();
  endfunction

  function automatic void gates_sweep_end();
  endfunction

  function automatic void gates_read_taken();
  endfunction

  function automatic void gates_response();
  endfunction

  function automatic void gates_reset();
  endfunction

  function automatic void gates_summary();
  endfunction

`endif

  // ==========================================================================
  // Stimulus primitives
  // ==========================================================================

  // Every task starts just after a falling edge and returns just after one,
  // so each send sets the inputs of exactly one cycle.
  task automatic send(beat_t beat);
    chain_in_valid = beat.valid;
    if (beat.valid) begin
      chain_in_kind = beat.kind;
      chain_in_addr = beat.addr;
      chain_in_data = beat.data;
    end else if (idle_noise) begin
      chain_in_kind = 3'($urandom);
      chain_in_addr = 12'($urandom);
      chain_in_data = {$urandom, $urandom};
    end
    @(negedge clk);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) send(IDLE_BEAT);
  endtask

  task automatic pulse_reset(int cycles, bit noisy);
    rst_n = 1'b0;
    repeat (cycles) send(noisy ? any_beat() : IDLE_BEAT);
    rst_n = 1'b1;
  endtask

  // The first beat after this returns is taken.
  task automatic clear_wait(bit noisy);
    repeat (CLEAR_CYCLES) send(noisy ? any_beat() : IDLE_BEAT);
  endtask

  task automatic wait_sweep(int traffic);
    while (sweep != null) send(sweep_traffic_beat(traffic));
  endtask

  task automatic wait_responses();
    int waited;
    waited = 0;
    while (responses.size() != 0 && waited < 2 * READ_TIMEOUT) begin
      idle(1);
      waited++;
    end
  endtask

  // ==========================================================================
  // Beats
  // ==========================================================================

  function automatic logic [13:0] pair_address(int target, int word, int half);
    return 14'(ADDR_PAIRW_BASE + 14'h400 * target + 2 * word + half);
  endfunction

  function automatic beat_t write_beat(int target, int word, int half, logic [31:0] value);
    return make_beat(KIND_CFG_WRITE, {2'(target), 9'(word), 1'(half)}, {32'h0, value});
  endfunction

  function automatic beat_t read_beat(int target, int word, int half);
    return make_beat(KIND_CFG_READ, {2'(target), 9'(word), 1'(half)},
                     {18'h0, pair_address(target, word, half), 32'h0});
  endfunction

  function automatic beat_t phasor_beat(int slot, int channel, logic [15:0] phasor);
    logic [63:0] data;
    data = {$urandom, $urandom};
    data[16 * band +: 16] = phasor;
    return make_beat(KIND_PHASOR, {5'(slot), 7'(channel)}, data);
  endfunction

  function automatic beat_t thresholds_beat();
    return make_beat(KIND_THRESHOLDS, {11'h0, 1'($urandom)}, {$urandom, $urandom});
  endfunction

  function automatic beat_t frame_end_beat(int frame);
    return make_beat(KIND_FRAME_END, 12'(frame), {18'h0, 14'(frame), $urandom});
  endfunction

  function automatic int other_band();
    return (band + 1 + $urandom_range(0, 2)) % 4;
  endfunction

  // Beats that pass this partition without touching it
  function automatic beat_t passing_beat();
    logic [2:0] kind;
    kind = 3'($urandom_range(2, 7));
    case (kind)
      KIND_CFG_WRITE:  return write_beat(other_band(), $urandom_range(0, 511), $urandom_range(0, 1), $urandom);
      KIND_CFG_READ:   return read_beat(other_band(), $urandom_range(0, 511), $urandom_range(0, 1));
      KIND_READ_DATA:  return make_beat(KIND_READ_DATA, 12'h000, {$urandom, $urandom});
      default:         return make_beat(kind, 12'($urandom), {$urandom, $urandom});
    endcase
  endfunction

  // Anything at all, for cycles in which the partition must drop it
  function automatic beat_t any_beat();
    if ($urandom_range(0, 3) == 0) return IDLE_BEAT;
    case ($urandom_range(0, 5))
      0:       return phasor_beat($urandom_range(0, 31), $urandom_range(0, 127), 16'($urandom));
      1:       return frame_end_beat($urandom);
      2:       return write_beat(band, $urandom_range(0, 511), $urandom_range(0, 1), $urandom);
      3:       return read_beat(band, $urandom_range(0, 511), $urandom_range(0, 1));
      default: return passing_beat();
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Phasors
  // --------------------------------------------------------------------------

  typedef enum {PHASOR_RANDOM, PHASOR_EDGE, PHASOR_CORNER, PHASOR_ZERO, PHASOR_GRID,
                PHASOR_CARRY} phasor_kind_t;

  function automatic logic [7:0] edge_part();
    case ($urandom_range(0, 5))
      0:       return 8'h80;
      1:       return 8'h7F;
      2:       return 8'h00;
      3:       return 8'h81;
      4:       return 8'hFF;
      default: return 8'h01;
    endcase
  endfunction

  function automatic logic [7:0] grid_part(int index);
    case (index % 3)
      0:       return 8'h80;
      1:       return 8'h00;
      default: return 8'h7F;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Magnitudes next to 2^24
  // --------------------------------------------------------------------------

  // Rows 0 to 7 meet channel 127, which holds 1 + 0j in every slot, so each
  // of these pairs sums to the row's own 32-slot sum. Those sums put
  // re^2 + im^2 within 512 of 2^24, above it for rows 0 to 3 and below it
  // for rows 4 to 7, with every sign of re and im. Both parts are odd and
  // |re| has bit 8 set, so a lost low bit in the absolute value or in the
  // middle-by-low partial product moves the magnitude by one.
  localparam int     CARRY_ROWS   = 8;
  localparam int     CARRY_COLUMN = 127;
  localparam int     CARRY_WINDOW = 512;
  localparam int     CARRY_LIMIT  = SLOTS * 127 - 1;
  localparam longint CARRY_EDGE   = 64'd1 << 24;

  int carry_re [CARRY_ROWS];
  int carry_im [CARRY_ROWS];

  function automatic void find_carry_sums();
    for (int row = 0; row < CARRY_ROWS; row++) begin
      bit     above;
      int     sign_re;
      int     sign_im;
      bit     found;
      above   = row < CARRY_ROWS / 2;
      sign_re = row[0] ? -1 : 1;
      sign_im = row[1] ? -1 : 1;
      found   = 0;
      for (int size = CARRY_LIMIT; size > 0 && !found; size -= 2) begin
        longint rest;
        longint total;
        int     other;
        if (!size[8]) continue;
        rest  = CARRY_EDGE - longint'(size) * size;
        other = $rtoi($sqrt(real'(rest)));
        while (longint'(other) * other > rest) other--;
        while (longint'(other + 1) * (other + 1) <= rest) other++;
        if (above && longint'(other) * other < rest) other++;
        if (!above && longint'(other) * other == rest) other--;
        total = longint'(size) * size + longint'(other) * other;
        if (other % 2 == 1 && other <= CARRY_LIMIT &&
            (above ? total - CARRY_EDGE < CARRY_WINDOW : CARRY_EDGE - total <= CARRY_WINDOW)) begin
          carry_re[row] = sign_re * size;
          carry_im[row] = sign_im * other;
          found = 1;
        end
      end
      if (!found) fail($sformatf("bench: no row sum next to 2^24 for row %0d", row));
    end
  endfunction

  // One slot's part of a 32-slot sum, with the remainder spread over the
  // first slots
  function automatic logic [7:0] slot_share(int sum, int slot);
    int base;
    int rest;
    base = sum / SLOTS;
    rest = sum - SLOTS * base;
    if (slot < (rest < 0 ? -rest : rest)) base += (rest < 0 ? -1 : 1);
    return 8'(base);
  endfunction

  function automatic logic [15:0] carry_phasor(int channel, int slot);
    if (channel < CARRY_ROWS)
      return {slot_share(carry_re[channel], slot), slot_share(carry_im[channel], slot)};
    if (channel == CARRY_COLUMN) return 16'h0100;
    return 16'h0000;
  endfunction

  function automatic logic [15:0] make_phasor(phasor_kind_t kind, int channel, int slot);
    case (kind)
      PHASOR_RANDOM: return 16'($urandom);
      PHASOR_EDGE:   return {edge_part(), edge_part()};
      PHASOR_CORNER: return 16'h8080;
      PHASOR_GRID:   return {grid_part(channel + slot), grid_part(channel / 3 + 2 * slot)};
      PHASOR_CARRY:  return carry_phasor(channel, slot);
      default:       return 16'h0000;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Traffic mixes
  // --------------------------------------------------------------------------

  localparam int TRAFFIC_NONE  = 0;
  localparam int TRAFFIC_LIGHT = 1;
  localparam int TRAFFIC_BUSY  = 2;

  int sweep_writes;

  function automatic beat_t own_read();
    return read_beat(band, $urandom_range(0, 511), $urandom_range(0, 1));
  endfunction

  function automatic beat_t sweep_traffic_beat(int traffic);
    int roll;
    if (traffic == TRAFFIC_NONE) return IDLE_BEAT;
    roll = $urandom_range(0, 99);
    if (traffic == TRAFFIC_LIGHT) begin
      if (roll < 94) return IDLE_BEAT;
      if (roll < 99 || $urandom_range(0, 9) != 0) return passing_beat();
      if (responses.size() < 4) return own_read();
      return IDLE_BEAT;
    end
    if (roll < 50) return IDLE_BEAT;
    if (roll < 90) return passing_beat();
    if (responses.size() < 4) return own_read();
    return IDLE_BEAT;
  endfunction

  // ==========================================================================
  // Stimulus sequences
  // ==========================================================================

  task automatic load_weights(int pattern);
    int order [$];
    for (int n = 0; n < 1024; n++) order.push_back(n);
    order.shuffle();
    foreach (order[n]) begin
      logic [31:0] value;
      case (pattern)
        0:       value = $urandom;
        1:       value = 32'hFFFF_FFFF;
        default: value = 32'h0;
      endcase
      send(write_beat(band, order[n] / 2, order[n] % 2, value));
      if ($urandom_range(0, 4) == 0) send(passing_beat());
      if ($urandom_range(0, 9) == 0) idle($urandom_range(1, 3));
    end
  endtask

  // Back-to-back read bursts of up to four, each answered before the next
  task automatic read_back(int count);
    int done;
    done = 0;
    while (done < count) begin
      int burst;
      burst = $urandom_range(1, 4);
      for (int n = 0; n < burst && done < count; n++) begin
        send(own_read());
        done++;
      end
      if ($urandom_range(0, 1) == 0) repeat ($urandom_range(1, 6)) send(passing_beat());
      wait_responses();
    end
  endtask

  // Phasor beats of one slot, in a random channel order
  task automatic send_phasors(int slot, phasor_kind_t kind, int traffic);
    int order [$];
    for (int n = 0; n < 128; n++) order.push_back(n);
    order.shuffle();
    foreach (order[n]) begin
      send(phasor_beat(slot, order[n], make_phasor(kind, order[n], slot)));
      if (traffic != TRAFFIC_NONE && $urandom_range(0, 7) == 0) send(sweep_traffic_beat(traffic));
    end
  endtask

  task automatic send_frame(int frame, phasor_kind_t kind, int traffic);
    send_phasors(frame % SLOTS, kind, traffic);
    if (traffic != TRAFFIC_NONE) idle($urandom_range(0, 3));
    send(thresholds_beat());
    send(frame_end_beat(frame));
  endtask

  task automatic fill_history(int first_frame, int frames, phasor_kind_t kind);
    for (int f = 0; f < frames; f++) send_phasors((first_frame + f) % SLOTS, kind, TRAFFIC_NONE);
  endtask

  // +held=1 holds score_in_valid high with score_in at 0 in any test.
  task automatic start(bit held, bit noise);
    score_held = held || held_override != 0;
    idle_noise = noise;
    pulse_reset(8, 0);
    clear_wait(0);
  endtask

  task automatic set_score(score_timing_t timing, int offset, score_value_t kind, logic [31:0] value);
    next_timing = timing;
    next_offset = offset;
    next_kind   = kind;
    next_value  = value;
  endtask

  // Own-band configuration traffic while a sweep runs. Writes go to a few
  // words only, because each word written during a sweep multiplies the
  // scores that are accepted, and they are spread over the whole sweep.
  task automatic config_during_sweep();
    int words [$];
    words = '{0, 507};
    repeat (3) words.push_back($urandom_range(1, 506));
    sweep_writes = 0;
    while (sweep != null) begin
      int roll;
      int word;
      int half;
      roll = $urandom_range(0, 99);
      word = words[$urandom_range(0, words.size() - 1)];
      half = $urandom_range(0, 1);
      if (sweep_writes < 10 && responses.size() < 3 && $urandom_range(0, SWEEP_MIN / 8) == 0) begin
        case ($urandom_range(0, 2))
          0: send(write_beat(band, word, half, $urandom));
          1: begin
            send(write_beat(band, word, half, $urandom));
            send(read_beat(band, word, half));
          end
          default: begin
            send(read_beat(band, word, half));
            send(write_beat(band, word, half, $urandom));
            send(read_beat(band, word, half));
          end
        endcase
        sweep_writes++;
      end else if (roll < 3 && responses.size() == 0) begin
        repeat (4) send(own_read());
      end else if (roll < 40) begin
        send(passing_beat());
      end else begin
        idle(1);
      end
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_workload();
    int frame;
    start(1, 0);
    load_weights(0);
    read_back(48);
    frame = $urandom_range(0, 16383);
    for (int f = 0; f < frame_count; f++) begin
      send_frame(frame, PHASOR_RANDOM, TRAFFIC_LIGHT);
      wait_sweep(TRAFFIC_LIGHT);
      frame = (frame + 1) % 16384;
      if (f % 8 == 7) begin
        repeat (16) send(write_beat(band, $urandom_range(0, 511), $urandom_range(0, 1), $urandom));
        read_back(8);
      end
    end
    read_back(48);
  endtask

  task automatic test_config();
    int frame;
    start(0, 1);
    load_weights(0);
    frame = $urandom_range(0, 16383);
    fill_history(frame, SLOTS, PHASOR_RANDOM);
    frame += SLOTS;

    for (int f = 0; f < 3; f++) begin
      case (f)
        0: set_score(SCORE_EARLY, $urandom_range(1, 400), VALUE_RANDOM, '0);
        1: set_score(SCORE_ALIGNED, 0, VALUE_RANDOM, '0);
        2: set_score(SCORE_LATE, $urandom_range(1, 40), VALUE_RANDOM, '0);
      endcase
      send_phasors(frame % SLOTS, PHASOR_RANDOM, TRAFFIC_BUSY);
      wait_responses();

      // A write just ahead of the frame end must be in force for the sweep.
      send(thresholds_beat());
      send(write_beat(band, 0, f % 2, $urandom));
      send(write_beat(band, $urandom_range(1, 511), $urandom_range(0, 1), $urandom));
      send(frame_end_beat(frame));
      config_during_sweep();
      read_back(16);

      // Four reads wait behind a chain busy in every cycle
      repeat (4) send(own_read());
      repeat ($urandom_range(20, 80)) send(passing_beat());
      wait_responses();
      frame++;
    end
  endtask

  task automatic test_reset();
    int frame;
    int word;
    start(0, 1);

    // Beats in reset and clearing are dropped, the first one after is taken
    pulse_reset(6, 1);
    clear_wait(1);
    send(passing_beat());
    idle(4);

    word = $urandom_range(0, 255);
    pulse_reset(1, 1);
    repeat (CLEAR_CYCLES - 1) send(any_beat());
    send(write_beat(band, word, 0, 32'hA5A5_5A5A));
    send(write_beat(band, word + 256, 1, 32'h5A5A_A5A5));
    idle(3);
    send(read_beat(band, word, 0));
    send(read_beat(band, word + 256, 1));
    wait_responses();

    // A reset within clearing starts it again
    pulse_reset(2, 0);
    repeat (200) send(any_beat());
    pulse_reset(1, 0);
    repeat (CLEAR_CYCLES - 1) send(any_beat());
    send(read_beat(band, word, 0));
    send(read_beat(band, word + 256, 1));
    send(passing_beat());
    wait_responses();

    // Reset alone in mid-sweep
    load_weights(0);
    frame = $urandom_range(0, 16383);
    fill_history(frame, 6, PHASOR_RANDOM);
    set_score(SCORE_EARLY, $urandom_range(1, 100), VALUE_RANDOM, '0);
    send_frame(frame + 6, PHASOR_RANDOM, TRAFFIC_NONE);
    idle($urandom_range(SWEEP_MIN / 4, SWEEP_MIN / 2));
    pulse_reset(3, 0);
    clear_wait(0);

    // One-cycle reset in mid-sweep, with score_in already held and reads
    // queued behind a busy chain
    load_weights(0);
    fill_history(frame, 8, PHASOR_RANDOM);
    set_score(SCORE_EARLY, $urandom_range(1, 200), VALUE_RANDOM, '0);
    send_frame(frame + 8, PHASOR_RANDOM, TRAFFIC_NONE);
    idle($urandom_range(SWEEP_MIN / 3, SWEEP_MIN / 2));
    repeat (4) send(own_read());
    repeat (6) send(passing_beat());
    pulse_reset(1, 1);
    clear_wait(0);

    // One-cycle reset in mid-read, at each distance from the request
    for (int distance = 0; distance < 8; distance++) begin
      repeat ($urandom_range(1, 4)) send(own_read());
      repeat (distance) send(distance % 2 ? passing_beat() : IDLE_BEAT);
      pulse_reset(1, 0);
      clear_wait(0);
    end

    // Recovery after clearing. Only some weights are written, so weights or
    // phasors left over from before the resets change the score.
    repeat (300) send(write_beat(band, $urandom_range(0, 511), $urandom_range(0, 1), $urandom));
    fill_history(frame, 3, PHASOR_RANDOM);
    set_score(SCORE_EARLY, $urandom_range(1, 100), VALUE_RANDOM, '0);
    send_frame(frame + 3, PHASOR_RANDOM, TRAFFIC_LIGHT);
    wait_sweep(TRAFFIC_LIGHT);
    fill_history(frame + 4, 2, PHASOR_RANDOM);
    set_score(SCORE_LATE, $urandom_range(1, 20), VALUE_RANDOM, '0);
    send_frame(frame + 6, PHASOR_RANDOM, TRAFFIC_NONE);
    wait_sweep(TRAFFIC_NONE);
    read_back(12);
  endtask

  // A slot holding -128 - 128j in every channel adds 32,768 to the real part
  // of every pair, so with all weights at 15 and k such slots the local score
  // is 8128 * 15 * 64 * k^2 until the magnitude clamps at 65,535 (k = 32).
  // 23 slots give 4,127,723,520, just under 2^32, and 24 slots saturate.
  task automatic test_saturate();
    int frame;
    start(0, 1);
    load_weights(1);
    frame = $urandom_range(0, 16383);

    fill_history(frame, SLOTS - 1, PHASOR_CORNER);
    set_score(SCORE_EARLY, 5, VALUE_FIXED, 32'h0);
    send_frame(frame + SLOTS - 1, PHASOR_CORNER, TRAFFIC_NONE);
    wait_sweep(TRAFFIC_NONE);
    if (model.local_score() !== SCORE_MAX) fail("bench: 32 corner slots do not saturate");

    fill_history(frame, 7, PHASOR_ZERO);
    set_score(SCORE_ALIGNED, 0, VALUE_FIXED, 32'h0000_0001);
    send_frame(frame + 7, PHASOR_ZERO, TRAFFIC_NONE);
    wait_sweep(TRAFFIC_NONE);
    if (model.local_score() !== SCORE_MAX) fail("bench: 24 corner slots do not saturate");

    set_score(SCORE_ALIGNED, 0, VALUE_BELOW_MAX, -32'sd1);
    send_frame(frame + 8, PHASOR_ZERO, TRAFFIC_NONE);
    wait_sweep(TRAFFIC_NONE);
    if (model.local_score() !== 32'd4_127_723_520) fail("bench: 23 corner slots give the wrong score");

    set_score(SCORE_LATE, 7, VALUE_BELOW_MAX, 32'sd1);
    send_frame(frame + 8, PHASOR_ZERO, TRAFFIC_NONE);
    wait_sweep(TRAFFIC_NONE);
  endtask

  task automatic test_edges();
    int frame;
    start(0, 1);
    load_weights(0);
    frame = $urandom_range(0, 16383);

    fill_history(frame, SLOTS - 1, PHASOR_EDGE);
    set_score(SCORE_EARLY, $urandom_range(1, 1000), VALUE_RANDOM, '0);
    send_frame(frame + SLOTS - 1, PHASOR_EDGE, TRAFFIC_LIGHT);
    wait_sweep(TRAFFIC_LIGHT);

    fill_history(frame, SLOTS - 1, PHASOR_GRID);
    set_score(SCORE_ALIGNED, 0, VALUE_RANDOM, '0);
    send_frame(frame + SLOTS - 1, PHASOR_GRID, TRAFFIC_LIGHT);
    wait_sweep(TRAFFIC_LIGHT);

    // Magnitudes next to 2^24, every pair weighted
    find_carry_sums();
    load_weights(1);
    fill_history(frame, SLOTS - 1, PHASOR_CARRY);
    set_score(SCORE_LATE, $urandom_range(1, 40), VALUE_RANDOM, '0);
    send_frame(frame + SLOTS - 1, PHASOR_CARRY, TRAFFIC_LIGHT);
    wait_sweep(TRAFFIC_LIGHT);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("band=%d", band)) band = 0;
    if (!$value$plusargs("frames=%d", frame_count)) frame_count = 34;
    if (!$value$plusargs("held=%d", held_override)) held_override = 0;
    void'($urandom(seed));

    band_id        = 2'(band);
    rst_n          = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    chain_in_valid = 1'b0;
    chain_in_kind  = '0;
    chain_in_addr  = '0;
    chain_in_data  = '0;
    score_in_valid = 1'b0;
    score_in       = '0;

    case (test_name)
      "workload": cycle_limit = frame_count * (SWEEP_MAX + 600) + 40_000;
      default:    cycle_limit = 8 * SWEEP_MAX + 60_000;
    endcase
    $display("test %s, band %0d, seed %0d, %0d lanes", test_name, band, seed, LANES);

    @(negedge clk);
    case (test_name)
      "workload": test_workload();
      "config":   test_config();
      "reset":    test_reset();
      "saturate": test_saturate();
      "edges":    test_edges();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    idle(16);
    wait_responses();
    idle(16);
    if (sweep != null) fail("sweep still in flight at the end of the run");
    if (responses.size() != 0) fail("read data still missing at the end of the run");
    if (scores_seen == 0) fail("no score was checked");
    finish_run();
  end

  always @(posedge clk) begin
    if (cycle > cycle_limit && cycle_limit > 0) begin
      fail("watchdog");
      finish_run();
    end
  end

endmodule
