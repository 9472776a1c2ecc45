// ==============================================================================
// scan_shift_tb.sv
// Pattern shift through every scan chain of a netlist
// ==============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int    CHAINS = 4;
  localparam int    EXTRA  = 256;
  localparam int    WINDOW = 64;
  localparam real   PERIOD = 40.0;

  logic              clk     = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Inputs other than these stay open. In shift every flop loads its scan
  // input and every clock gate passes the clock, so they only reach D pins.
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
  // Shift
  // ----------------------------------------------------------------------------

  initial begin
    int cycles;
    int delay;
    int wrong;
    int failed;

    read_chains();
    failed = 0;
    cycles = EXTRA;
    foreach (length[chain]) begin
      cycles = length[chain] + EXTRA > cycles ? length[chain] + EXTRA : cycles;
    end
    draw_patterns(cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      #(PERIOD / 4) clk = 1'b0;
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
      $error("scan_shift_tb: %0d of %0d chains failed", failed, CHAINS);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
