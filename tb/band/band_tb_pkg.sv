// ============================================================================
// band_tb_pkg.sv
// Beat type and sweep bookkeeping for the band testbench
// ============================================================================

package band_tb_pkg;

  import szd_model_pkg::band_model;

  // --------------------------------------------------------------------------
  // Chain beat
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        valid;
    logic [2:0]  kind;
    logic [11:0] addr;
    logic [63:0] data;
  } beat_t;

  localparam beat_t IDLE_BEAT = '0;

  function automatic beat_t make_beat(logic [2:0] kind, logic [11:0] addr, logic [63:0] data);
    beat_t beat;
    beat.valid = 1'b1;
    beat.kind  = kind;
    beat.addr  = addr;
    beat.data  = data;
    return beat;
  endfunction

  function automatic string beat_text(beat_t beat);
    if (!beat.valid) return "idle";
    return $sformatf("kind %0d addr %03h data %016h", beat.kind, beat.addr, beat.data);
  endfunction

  // --------------------------------------------------------------------------
  // Sweep length
  // --------------------------------------------------------------------------

  function automatic int group_count(int lanes);
    int groups;
    groups = 0;
    for (int n = 1; n < 128; n++) groups += (n + lanes - 1) / lanes;
    return groups;
  endfunction

  // Pipeline allowance on top of 32 G(LANES). The plan budgets about 10
  // cycles of lane pipeline and up to 40 of scorer drain, plus the add.
  localparam int PIPELINE_LIMIT = 64;

  localparam logic [31:0] SCORE_MAX = 32'hFFFF_FFFF;

  // --------------------------------------------------------------------------
  // One sweep in flight
  // --------------------------------------------------------------------------

  class sweep_record;
    int          start_cycle;
    logic [31:0] local_at_start;
    bit          score_in_seen;
    logic [31:0] score_in_value;
    int          score_in_cycle;
    int          pulse_cycle;

    // Pair-weight writes taken while the sweep runs, in arrival order
    int          written_word [$];
    logic [63:0] written_value [$];
    logic [63:0] value_at_start [int];

    function new(int cycle);
      start_cycle    = cycle;
      score_in_seen  = 0;
      score_in_value = '0;
      score_in_cycle = -1;
      pulse_cycle    = -1;
    endfunction

    function void note_write(int word, logic [63:0] old_value, logic [63:0] new_value);
      if (!value_at_start.exists(word)) value_at_start[word] = old_value;
      written_word.push_back(word);
      written_value.push_back(new_value);
    endfunction

    // Every local score the sweep may give. A word written during the sweep
    // may be read with any value it held while the sweep ran, so each such
    // word is scored alone and the sums of all choices are collected. The
    // scores add up exactly below 2^32 because weights and magnitudes are
    // never negative, and a saturated rest saturates every choice.
    function void local_choices(band_model model, ref logic [31:0] choices [$]);
      band_model   scratch;
      longint      sums [$];
      longint      next_sums [$];
      longint      contribution [$];
      logic [63:0] options [$];
      int          words [$];
      longint      rest;

      choices.delete();
      if (written_word.size() == 0) begin
        choices.push_back(local_at_start);
        return;
      end

      foreach (value_at_start[word]) words.push_back(word);

      scratch = new();
      scratch.history      = model.history;
      scratch.pair_weights = model.pair_weights;
      foreach (words[n]) scratch.pair_weights[words[n]] = '0;
      rest = scratch.local_score();
      sums.push_back(rest);

      foreach (words[n]) begin
        options.delete();
        options.push_back(value_at_start[words[n]]);
        foreach (written_word[m])
          if (written_word[m] == words[n]) options.push_back(written_value[m]);

        contribution.delete();
        foreach (scratch.pair_weights[w]) scratch.pair_weights[w] = '0;
        foreach (options[m]) begin
          scratch.pair_weights[words[n]] = options[m];
          contribution.push_back(scratch.local_score());
        end

        next_sums.delete();
        foreach (sums[s])
          foreach (contribution[m]) begin
            longint total;
            bit     seen;
            total = sums[s] + contribution[m];
            seen = 0;
            foreach (next_sums[t]) if (next_sums[t] == total) seen = 1;
            if (!seen) next_sums.push_back(total);
          end
        sums = next_sums;
      end

      foreach (sums[s]) begin
        logic [31:0] value;
        bit          seen;
        value = sums[s] > longint'(SCORE_MAX) ? SCORE_MAX : sums[s][31:0];
        seen  = 0;
        foreach (choices[t]) if (choices[t] == value) seen = 1;
        if (!seen) choices.push_back(value);
      end
    endfunction
  endclass

endpackage
