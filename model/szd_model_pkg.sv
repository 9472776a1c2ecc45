// ============================================================================
// szd_model_pkg.sv
// Bit-accurate reference model of the detector
// ============================================================================

package szd_model_pkg;

  // ------------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------------

  localparam int CHANNELS = 128;
  localparam int BANDS    = 4;
  localparam int SLOTS    = 32;
  localparam int WORDS    = 512;

  localparam logic [15:0] SYNC = 16'h8000;

  localparam logic [31:0] RESET_CTRL    = 32'h0000_0001;
  localparam logic [31:0] RESET_THR_ON  = 32'h0001_0000;
  localparam logic [31:0] RESET_THR_OFF = 32'h0000_8000;

  localparam logic [31:0] RESET_COEF [BANDS] = '{
    32'h03E6_3DF5, 32'h07C8_3D97, 32'h0D8B_3C96, 32'h1C2F_3750
  };

  localparam int ANGLE_STEP [10] = '{512, 302, 160, 81, 41, 20, 10, 5, 3, 1};

  localparam int SINE_QUARTER [65] = '{
      0,   3,   6,   9,  12,  16,  19,  22,  25,  28,  31,  34,  37,
     40,  43,  46,  49,  51,  54,  57,  60,  63,  65,  68,  71,  73,
     76,  78,  81,  83,  85,  88,  90,  92,  94,  96,  98, 100, 102,
    104, 106, 107, 109, 111, 112, 113, 115, 116, 117, 118, 120, 121,
    122, 122, 123, 124, 125, 125, 126, 126, 126, 127, 127, 127, 127
  };

  // ------------------------------------------------------------------------
  // Arithmetic helpers
  // ------------------------------------------------------------------------

  function automatic int sat32(input longint value);
    if (value > 64'sd2147483647) begin
      return 32'sh7FFF_FFFF;
    end
    if (value < -64'sd2147483648) begin
      return 32'sh8000_0000;
    end
    return int'(value);
  endfunction

  function automatic logic [31:0] add_sat32(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  function automatic logic [15:0] inc_sat16(input logic [15:0] value);
    return (value == 16'hFFFF) ? value : value + 16'd1;
  endfunction

  function automatic int sine(input int index);
    int half;
    half = index % 128;
    if (half > 64) begin
      half = 128 - half;
    end
    return (index >= 128) ? -SINE_QUARTER[half] : SINE_QUARTER[half];
  endfunction

  // ------------------------------------------------------------------------
  // Unit phasor and band power
  // ------------------------------------------------------------------------

  function automatic logic [15:0] unit_phasor(input logic signed [31:0] s, input logic signed [31:0] t);
    longint real_part;
    longint imag_part;
    longint abs_real;
    longint abs_imag;
    longint magnitude;
    int     lead;
    int     x;
    int     y;
    int     angle;
    int     x_next;
    int     y_next;
    int     phase;
    logic [7:0] i_out;
    logic [7:0] q_out;

    if (s == 0 && t == 0) begin
      return 16'h0000;
    end

    real_part = s;
    imag_part = t;
    abs_real  = (real_part < 0) ? -real_part : real_part;
    abs_imag  = (imag_part < 0) ? -imag_part : imag_part;
    magnitude = (abs_real > abs_imag) ? abs_real : abs_imag;

    lead = 0;
    for (int bit_index = 0; bit_index < 33; bit_index++) begin
      if (magnitude[bit_index]) begin
        lead = bit_index;
      end
    end

    if (lead > 12) begin
      x = int'(real_part >>> (lead - 12));
      y = int'(imag_part >>> (lead - 12));
    end else begin
      x = int'(real_part <<< (12 - lead));
      y = int'(imag_part <<< (12 - lead));
    end

    angle = 0;
    if (x < 0) begin
      x     = -x;
      y     = -y;
      angle = 2048;
    end

    for (int step = 0; step < 10; step++) begin
      if (y >= 0) begin
        x_next = x + (y >>> step);
        y_next = y - (x >>> step);
        angle  = angle + ANGLE_STEP[step];
      end else begin
        x_next = x - (y >>> step);
        y_next = y + (x >>> step);
        angle  = angle - ANGLE_STEP[step];
      end
      x = x_next;
      y = y_next;
    end

    // The angle can end below zero, so the modulo keeps the low 12 bits.
    phase = ((angle + 8) & 4095) >> 4;
    q_out = 8'(sine(phase));
    i_out = 8'(sine((phase + 64) % 256));
    return {i_out, q_out};
  endfunction

  function automatic logic [15:0] band_power(input logic signed [31:0] s, input logic signed [31:0] t);
    longint a;
    longint b;
    longint power;
    a     = s >>> 16;
    b     = t >>> 16;
    power = (a * a + b * b) >> 15;
    return (power > 65535) ? 16'hFFFF : 16'(power);
  endfunction

  // ------------------------------------------------------------------------
  // Partition: history, pair weights and local score
  // ------------------------------------------------------------------------

  class band_model;
    logic [15:0] history [128][32];
    logic [63:0] pair_weights [512];

    protected int in_phase [128][32];
    protected int quadrature [128][32];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (history[channel, slot]) begin
        history[channel][slot] = 16'h0000;
      end
      foreach (pair_weights[word]) begin
        pair_weights[word] = 64'h0;
      end
    endfunction

    function void write_phasor(int channel, int slot, logic [15:0] phasor);
      history[channel][slot] = phasor;
    endfunction

    function void write_pair_weight(int word, int half, logic [31:0] data);
      if (half != 0) begin
        pair_weights[word][63:32] = data;
      end else begin
        pair_weights[word][31:0] = data;
      end
    endfunction

    function logic [31:0] read_pair_weight(int word, int half);
      return (half != 0) ? pair_weights[word][63:32] : pair_weights[word][31:0];
    endfunction

    function logic [31:0] local_score();
      longint total;
      longint re;
      longint im;
      longint magnitude;
      int     pair;
      int     weight;

      foreach (history[channel, slot]) begin
        in_phase[channel][slot]   = int'($signed(history[channel][slot][15:8]));
        quadrature[channel][slot] = int'($signed(history[channel][slot][7:0]));
      end

      // Pairs with a zero weight add nothing, so their sums are skipped.
      total = 0;
      pair  = 0;
      for (int row = 0; row < CHANNELS - 1; row++) begin
        for (int column = row + 1; column < CHANNELS; column++) begin
          weight = int'(pair_weights[pair >> 4][4 * (pair & 15) +: 4]);
          if (weight != 0) begin
            re = 0;
            im = 0;
            for (int slot = 0; slot < SLOTS; slot++) begin
              re += in_phase[row][slot] * in_phase[column][slot]
                  + quadrature[row][slot] * quadrature[column][slot];
              im += quadrature[row][slot] * in_phase[column][slot]
                  - in_phase[row][slot] * quadrature[column][slot];
            end
            magnitude = (re * re + im * im) >> 24;
            if (magnitude > 65535) begin
              magnitude = 65535;
            end
            total += weight * magnitude;
          end
          pair++;
        end
      end
      return (total > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : total[31:0];
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // Top: receiver, configuration, spectral unit and combiner
  // ------------------------------------------------------------------------

  typedef enum int {EXPECT_HEADER, SAMPLE_BEATS, WRITE_LOW, WRITE_HIGH} receiver_state_e;

  class top_model;
    band_model   bands [4];
    logic [47:0] score_records [$];
    logic [47:0] read_responses [$];
    int          frames_done;

    // registers
    logic        enable;
    logic [31:0] thr_on;
    logic [31:0] thr_off;
    logic [13:0] frame;
    logic [31:0] coef [4];
    logic [15:0] drop_count;
    logic [15:0] rsvd_count;
    logic [15:0] addr_count;
    logic [7:0]  bpw [512];
    logic        alarm;
    logic [31:0] last_total;

    // receiver
    receiver_state_e state;
    int              beat_index;
    int              sample_set;
    logic [13:0]     write_addr;
    logic [15:0]     write_low;

    // spectral state, index 4c + b
    int          stage1_re [512];
    int          stage1_im [512];
    int          stage2_re [512];
    int          stage2_im [512];
    logic [15:0] phasor [512];
    logic [15:0] power [512];

    function new();
      foreach (bands[band]) begin
        bands[band] = new();
      end
      reset();
    endfunction

    function void reset();
      foreach (bands[band]) begin
        bands[band].clear();
      end
      score_records.delete();
      read_responses.delete();
      frames_done = 0;

      enable     = RESET_CTRL[0];
      thr_on     = RESET_THR_ON;
      thr_off    = RESET_THR_OFF;
      frame      = 14'd0;
      coef       = RESET_COEF;
      drop_count = 16'd0;
      rsvd_count = 16'd0;
      addr_count = 16'd0;
      alarm      = 1'b0;
      last_total = 32'd0;

      state      = EXPECT_HEADER;
      beat_index = 0;
      sample_set = 0;
      write_addr = 14'd0;
      write_low  = 16'd0;

      foreach (bpw[index]) begin
        bpw[index]       = 8'd0;
        stage1_re[index] = 0;
        stage1_im[index] = 0;
        stage2_re[index] = 0;
        stage2_im[index] = 0;
        phasor[index]    = 16'd0;
        power[index]     = 16'd0;
      end
    endfunction

    // ----------------------------------------------------------------------
    // Receiver
    // ----------------------------------------------------------------------

    function void accept_beat(logic [31:0] beat);
      case (state)
        EXPECT_HEADER: begin
          if (beat[15:0] != SYNC) begin
            drop_count = inc_sat16(drop_count);
          end else begin
            case (beat[31:30])
              2'd0: begin
                state      = SAMPLE_BEATS;
                beat_index = 0;
              end
              2'd1: begin
                state      = WRITE_LOW;
                write_addr = beat[29:16];
              end
              2'd2: begin
                config_read(beat[29:16]);
              end
              default: begin
                rsvd_count = inc_sat16(rsvd_count);
              end
            endcase
          end
        end

        SAMPLE_BEATS: begin
          sample_beat(beat);
          beat_index++;
          if (beat_index == 64) begin
            state = EXPECT_HEADER;
            if (sample_set == 3) begin
              frame_end();
            end
            sample_set = (sample_set + 1) % 4;
          end
        end

        WRITE_LOW: begin
          write_low = beat[31:16];
          state     = WRITE_HIGH;
        end

        WRITE_HIGH: begin
          config_write(write_addr, {beat[31:16], write_low});
          state = EXPECT_HEADER;
        end
      endcase
    endfunction

    // ----------------------------------------------------------------------
    // Spectral unit
    // ----------------------------------------------------------------------

    function void sample_beat(logic [31:0] beat);
      filter_channel(2 * beat_index,     beat[15:0]);
      filter_channel(2 * beat_index + 1, beat[31:16]);
    endfunction

    function void filter_channel(int channel, logic [15:0] sample);
      longint x;
      longint cr;
      longint ci;
      longint u;
      longint v;
      longint s;
      longint t;
      int     u_next;
      int     v_next;
      int     s_next;
      int     t_next;
      int     index;

      x = longint'($signed(sample));
      for (int band = 0; band < BANDS; band++) begin
        index = 4 * channel + band;
        cr    = longint'($signed(coef[band][15:0]));
        ci    = longint'($signed(coef[band][31:16]));
        u     = stage1_re[index];
        v     = stage1_im[index];
        s     = stage2_re[index];
        t     = stage2_im[index];

        u_next = sat32(((cr * u - ci * v) >>> 14) + (x <<< 6));
        v_next = sat32((cr * v + ci * u) >>> 14);
        s_next = sat32(((cr * s - ci * t) >>> 14) + (longint'(u_next) >>> 6));
        t_next = sat32(((cr * t + ci * s) >>> 14) + (longint'(v_next) >>> 6));

        stage1_re[index] = u_next;
        stage1_im[index] = v_next;
        stage2_re[index] = s_next;
        stage2_im[index] = t_next;

        if (sample_set == 3) begin
          phasor[index] = unit_phasor(s_next, t_next);
          power[index]  = band_power(s_next, t_next);
        end
      end
    endfunction

    // ----------------------------------------------------------------------
    // Frame end and combiner
    // ----------------------------------------------------------------------

    function void frame_end();
      int          slot;
      logic [31:0] power_score;
      logic [31:0] chained;
      logic [31:0] total;

      slot        = int'(frame) % SLOTS;
      power_score = 32'd0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int band = 0; band < BANDS; band++) begin
          bands[band].write_phasor(channel, slot, phasor[4 * channel + band]);
          power_score = add_sat32(power_score,
                                  32'(bpw[4 * channel + band]) * 32'(power[4 * channel + band]));
        end
      end

      chained = 32'd0;
      for (int band = 0; band < BANDS; band++) begin
        chained = add_sat32(chained, bands[band].local_score());
      end
      total      = add_sat32(power_score, chained);
      last_total = total;

      alarm = alarm ? (total >= thr_off) : (total >= thr_on);
      if (enable) begin
        score_records.push_back({1'b0, alarm, frame, total});
      end
      frames_done++;
      frame = frame + 14'd1;
    endfunction

    // ----------------------------------------------------------------------
    // Configuration
    // ----------------------------------------------------------------------

    static function bit is_pair_weight(logic [13:0] addr);
      return addr[13:12] == 2'b01;
    endfunction

    static function bit is_band_power_weight(logic [13:0] addr);
      return addr >= 14'h0200 && addr <= 14'h03FF;
    endfunction

    function void config_write(logic [13:0] addr, logic [31:0] data);
      if (is_pair_weight(addr)) begin
        bands[addr[11:10]].write_pair_weight(int'(addr[9:1]), int'(addr[0]), data);
      end else if (is_band_power_weight(addr)) begin
        bpw[addr - 14'h0200] = data[7:0];
      end else begin
        case (addr)
          14'h0000: enable     = data[0];
          14'h0001: thr_on     = data;
          14'h0002: thr_off    = data;
          14'h0003: frame      = data[13:0];
          14'h0004: coef[0]    = data;
          14'h0005: coef[1]    = data;
          14'h0006: coef[2]    = data;
          14'h0007: coef[3]    = data;
          14'h0008: drop_count = 16'd0;
          14'h0009: rsvd_count = 16'd0;
          14'h000A: addr_count = 16'd0;
          default:  addr_count = inc_sat16(addr_count);
        endcase
      end
    endfunction

    function logic [31:0] read_value(logic [13:0] addr, output bit error);
      error = 1'b0;
      if (is_pair_weight(addr)) begin
        return bands[addr[11:10]].read_pair_weight(int'(addr[9:1]), int'(addr[0]));
      end
      if (is_band_power_weight(addr)) begin
        return {24'd0, bpw[addr - 14'h0200]};
      end
      case (addr)
        14'h0000: return {31'd0, enable};
        14'h0001: return thr_on;
        14'h0002: return thr_off;
        14'h0003: return {18'd0, frame};
        14'h0004: return coef[0];
        14'h0005: return coef[1];
        14'h0006: return coef[2];
        14'h0007: return coef[3];
        14'h0008: return {16'd0, drop_count};
        14'h0009: return {16'd0, rsvd_count};
        14'h000A: return {16'd0, addr_count};
        default: begin
          error = 1'b1;
          return 32'd0;
        end
      endcase
    endfunction

    function void config_read(logic [13:0] addr);
      logic [31:0] data;
      bit          error;
      data = read_value(addr, error);
      read_responses.push_back({1'b1, error, addr, data});
    endfunction
  endclass

endpackage
