// ============================================================================
// szd_top_tb_pkg.sv
// Packet and signal helpers of the top testbench
// ============================================================================

package szd_top_tb_pkg;

  // ------------------------------------------------------------------------
  // Beats and addresses
  // ------------------------------------------------------------------------

  localparam logic [15:0] SYNC = 16'h8000;

  localparam int KIND_SAMPLES  = 0;
  localparam int KIND_WRITE    = 1;
  localparam int KIND_READ     = 2;
  localparam int KIND_RESERVED = 3;

  localparam logic [13:0] ADDR_CTRL       = 14'h0000;
  localparam logic [13:0] ADDR_THR_ON     = 14'h0001;
  localparam logic [13:0] ADDR_THR_OFF    = 14'h0002;
  localparam logic [13:0] ADDR_FRAME      = 14'h0003;
  localparam logic [13:0] ADDR_COEF0      = 14'h0004;
  localparam logic [13:0] ADDR_DROP_COUNT = 14'h0008;
  localparam logic [13:0] ADDR_RSVD_COUNT = 14'h0009;
  localparam logic [13:0] ADDR_ADDR_COUNT = 14'h000A;

  localparam real PI = 3.14159265358979;

  function automatic logic [31:0] header(int kind, logic [13:0] addr);
    return {2'(kind), addr, SYNC};
  endfunction

  function automatic logic [13:0] bpw_addr(int channel, int band);
    return 14'h0200 + 14'(4 * channel + band);
  endfunction

  function automatic logic [13:0] pairw_addr(int band, int word, int half);
    return 14'h1000 + 14'(1024 * band + 2 * word + half);
  endfunction

  function automatic int pair_index(int row, int column);
    return row * 127 - (row * (row - 1)) / 2 + (column - row - 1);
  endfunction

  // Reads of different targets may return in any order, so responses are
  // matched per target: 0 for the top, 1 + band for pair weights.
  function automatic int read_target(logic [13:0] addr);
    return (addr[13:12] == 2'b01) ? 1 + int'(addr[11:10]) : 0;
  endfunction

  // Coefficient word of a pole at the given radius and frequency
  function automatic logic [31:0] coef_word(real radius, real frequency_hz);
    real angle;
    int  cr;
    int  ci;
    angle = 2.0 * PI * frequency_hz / 2000.0;
    cr    = $rtoi(16384.0 * radius * $cos(angle));
    ci    = $rtoi(16384.0 * radius * $sin(angle));
    return {16'(ci), 16'(cr)};
  endfunction

  // ------------------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------------------

  // Own xorshift generator, so every simulator and netlist run sees the
  // same stimulus for a seed.
  class szd_random;
    logic [31:0] state;

    function new(int seed = 1);
      state = 32'h9E37_79B9 ^ 32'(seed);
      if (state == 32'd0) begin
        state = 32'd1;
      end
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'(next() % 32'(high - low + 1));
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // Channel signals
  // ------------------------------------------------------------------------

  class szd_scene;
    real         amplitude [128];
    real         frequency [128];
    real         phase [128];
    real         polarity [128];
    int          noise [128];
    bit          use_fixed [128];
    logic [15:0] fixed [128];
    int          time_step;
    szd_random   generator;

    function new(szd_random source);
      generator = source;
      for (int channel = 0; channel < 128; channel++) begin
        amplitude[channel] = 0.0;
        frequency[channel] = 0.0;
        phase[channel]     = 0.0;
        polarity[channel]  = 1.0;
        noise[channel]     = 0;
        use_fixed[channel] = 1'b0;
        fixed[channel]     = 16'h0000;
      end
      time_step = 0;
    endfunction

    function void tone(int first, int last, real level, real frequency_hz, real phase_step = 0.0);
      for (int channel = first; channel <= last; channel++) begin
        amplitude[channel] = level;
        frequency[channel] = frequency_hz;
        phase[channel]     = phase_step * (channel - first);
      end
    endfunction

    function void hiss(int first, int last, int level);
      for (int channel = first; channel <= last; channel++) begin
        noise[channel] = level;
      end
    endfunction

    function void hold(int channel, logic [15:0] value);
      use_fixed[channel] = 1'b1;
      fixed[channel]     = value;
    endfunction

    function void flip(int first, int last);
      for (int channel = first; channel <= last; channel++) begin
        polarity[channel] = -polarity[channel];
      end
    endfunction

    // Even channels are clamped to -32,767 as the front end does, so no
    // sample beat holds the sync pattern in its low half.
    function logic [15:0] sample(int channel);
      real value;
      if (use_fixed[channel]) begin
        value = real'($signed(fixed[channel]));
      end else begin
        value = polarity[channel] * amplitude[channel]
              * $sin(2.0 * PI * frequency[channel] * time_step / 2000.0 + phase[channel]);
        if (noise[channel] != 0) begin
          value = value + real'(generator.range(-noise[channel], noise[channel]));
        end
      end
      if (value > 32767.0) begin
        value = 32767.0;
      end
      if (value < -32768.0) begin
        value = -32768.0;
      end
      if (channel % 2 == 0 && value < -32767.0) begin
        value = -32767.0;
      end
      return 16'($rtoi(value));
    endfunction

    function logic [31:0] beat(int index);
      return {sample(2 * index + 1), sample(2 * index)};
    endfunction

    function void advance();
      time_step++;
    endfunction
  endclass

endpackage
