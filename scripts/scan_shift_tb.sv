// ==============================================================================
// scan_shift_tb.sv
// Scan protocol and pattern shift through every chain
// ==============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int    CHAINS = 4;
  localparam int    EXTRA  = 256;
  localparam int    WINDOW = 64;
  localparam int    PRIME  = 2;
  localparam real   CYCLE  = 8.0;
  localparam real   PERIOD = 40.0;

  // scan_en changes at least ENABLE_HOLD cycles of the functional period
  // after a clk edge and settles ENABLE_SETUP cycles before the next one.
  // The layout times scan_en over the same five periods.
  localparam int    ENABLE_SETUP = 5;
  localparam int    ENABLE_HOLD  = 1;
  localparam real   TOLERANCE    = 0.001;

  logic              clk     = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Inputs other than these stay open, so the capture loads unknown values,
  // which the pattern then shifts out.
  `SCAN_DUT dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  int   length   [CHAINS];
  bit   inverted [CHAINS];
  bit   pattern  [CHAINS][];
  logic seen     [CHAINS][];

  // ----------------------------------------------------------------------------
  // Scan protocol
  // ----------------------------------------------------------------------------

  realtime last_edge       = -1.0e9;
  realtime last_change     = -1.0e9;
  logic    previous_enable = 1'b1;
  int      enable_changes  = 0;
  int      capture_edges   = 0;
  int      protocol_errors = 0;

  always @(posedge clk) begin
    assert ($realtime - last_change >= ENABLE_SETUP * CYCLE - TOLERANCE)
    else begin
      protocol_errors++;
      $display("FAIL scan_en: %s edge %.1f ns after scan_en changed, %0d cycles (%.1f ns) needed",
               scan_en ? "shift" : "capture", $realtime - last_change, ENABLE_SETUP,
               ENABLE_SETUP * CYCLE);
    end
    capture_edges += scan_en === 1'b0;
    last_edge = $realtime;
  end

  always @(scan_en) begin
    if (scan_en !== previous_enable) begin
      assert ($realtime - last_edge >= ENABLE_HOLD * CYCLE - TOLERANCE)
      else begin
        protocol_errors++;
        $display("FAIL scan_en: changed %.1f ns after a clk edge, %0d cycle (%.1f ns) needed",
                 $realtime - last_edge, ENABLE_HOLD, ENABLE_HOLD * CYCLE);
      end
      enable_changes++;
      last_change = $realtime;
    end
    previous_enable = scan_en;
  end

  // ----------------------------------------------------------------------------
  // Expected chains
  // ----------------------------------------------------------------------------

  function automatic void read_chains();
    string name;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan_shift_tb: no +length%0d", chain);
      end
      name = $sformatf("inverted%0d=%%d", chain);
      if (!$value$plusargs(name, inverted[chain])) begin
        inverted[chain] = 1'b0;
      end
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Patterns
  // ----------------------------------------------------------------------------

  function automatic void draw_patterns(int cycles);
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1234_5678 + 32'h0101_0101 * chain;
      pattern[chain] = new[cycles];
      seen[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Measured length
  // ----------------------------------------------------------------------------

  // After edge n the output holds the bit shifted in at edge n - L + 1. The
  // length is where the first WINDOW bits of the pattern appear, and every
  // later bit must follow from it.
  function automatic int measured_length(int chain, int cycles);
    bit match;
    for (int start = 0; start + WINDOW <= cycles; start++) begin
      match = 1'b1;
      for (int bit_index = 0; bit_index < WINDOW && match; bit_index++) begin
        match = seen[chain][start + bit_index] === (pattern[chain][bit_index] ^ inverted[chain]);
      end
      if (match) begin
        return start + 1;
      end
    end
    return 0;
  endfunction

  function automatic int mismatches(int chain, int delay, int cycles);
    int count = 0;
    for (int cycle = delay - 1; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== (pattern[chain][cycle - delay + 1] ^ inverted[chain])) begin
        count++;
      end
    end
    return count;
  endfunction

  // ----------------------------------------------------------------------------
  // Clocking
  // ----------------------------------------------------------------------------

  // +enable_setup=N drives scan_en N cycles before each edge instead, to see
  // the protocol check fail.
  int enable_setup = ENABLE_SETUP;

  // The shift edge lies in the middle of its cycle, and the output is read a
  // quarter cycle after it.
  task automatic shift_cycle(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] out);
    scan_in = bits;
    #(PERIOD / 2) clk = 1'b1;
    #(PERIOD / 4) out = scan_out;
    #(PERIOD / 4) clk = 1'b0;
  endtask

  // scan_en changes only while clk is stopped low.
  task automatic change_scan_enable(input logic value);
    realtime hold_left;
    hold_left = last_edge + ENABLE_HOLD * CYCLE - $realtime;
    if (hold_left > 0) begin
      #(hold_left);
    end
    scan_en = value;
  endtask

  task automatic capture_cycle();
    change_scan_enable(1'b0);
    #(enable_setup * CYCLE) clk = 1'b1;
    #(CYCLE / 2) clk = 1'b0;
    change_scan_enable(1'b1);
    if (enable_setup * CYCLE > PERIOD / 2) begin
      #(enable_setup * CYCLE - PERIOD / 2);
    end
  endtask

  // ----------------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------------

  initial begin
    int                cycles;
    int                delay;
    int                wrong;
    int                failed;
    logic [CHAINS-1:0] bits;
    logic [CHAINS-1:0] out;

    read_chains();
    if ($value$plusargs("enable_setup=%d", enable_setup)) begin
      $display("scan_shift_tb: scan_en driven %0d cycles before the next edge", enable_setup);
    end
    failed = 0;
    cycles = EXTRA;
    foreach (length[chain]) begin
      cycles = length[chain] + EXTRA > cycles ? length[chain] + EXTRA : cycles;
    end
    draw_patterns(cycles);

    // One capture between shift edges, so that the pattern below also
    // shows that every chain shifts again after it.
    for (int cycle = 0; cycle < PRIME; cycle++) begin
      shift_cycle('0, out);
    end
    capture_cycle();

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = pattern[chain][cycle];
      end
      shift_cycle(bits, out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = out[chain];
      end
    end

    if (protocol_errors > 0 || enable_changes != 2 || capture_edges != 1) begin
      failed++;
      $display("FAIL scan_en: %0d changes and %0d capture edges seen, %0d outside the protocol",
               enable_changes, capture_edges, protocol_errors);
    end else begin
      $display("PASS scan_en: %0d changes, %0d capture edge, settled %0d cycles before each edge",
               enable_changes, capture_edges, enable_setup);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      delay = measured_length(chain, cycles);
      wrong = delay > 0 ? mismatches(chain, delay, cycles) : cycles;
      if (delay == length[chain] && wrong == 0) begin
        $display("PASS chain %0d: %0d flops, pattern out after %0d cycles", chain,
                 length[chain], delay);
      end else begin
        failed++;
        if (delay == 0) begin
          $display("FAIL chain %0d: %0d flops, pattern never out in %0d cycles", chain,
                   length[chain], cycles);
        end else begin
          $display("FAIL chain %0d: %0d flops, pattern out after %0d cycles, %0d bits wrong",
                   chain, length[chain], delay, wrong);
        end
      end
    end

    if (failed > 0) begin
      $error("scan_shift_tb: %0d of %0d checks failed", failed, CHAINS + 1);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
