// ============================================================================
// szd_sweep_sequencer.sv
// Row, column group and slot order of the sweep
// ============================================================================

module szd_sweep_sequencer
  import szd_pkg::*;
#(
  localparam int COUNT_WIDTH = $clog2(LANES + 1)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  output logic                    sweep_start,

  output logic                    read_valid,
  output logic [ 4:0]             read_group,
  output logic [ 4:0]             read_slot,
  output logic [ 3:0]             read_banks,

  output logic                    operand_valid,
  output logic [ 3:0]             operand_rotation,
  output logic                    operand_first_group,
  output logic [COUNT_WIDTH-1:0]  operand_lanes,

  output logic                    sum_first_slot,
  output logic                    sum_last_slot,
  output logic                    group_done,
  output logic [COUNT_WIDTH-1:0]  group_lanes,
  output logic                    sweep_done
);

  // Stages from the read address to the crossbar and to the accumulators
  localparam int OPERAND_DELAY = 3;
  localparam int SUM_DELAY     = 3;

  logic [6:0]             group_remaining;
  logic [6:0]             row_remaining;
  logic                   first_group;
  logic                   last_group;
  logic                   last_row;
  logic [COUNT_WIDTH-1:0] lanes;
  logic [6:0]             window_channel;

  logic                   read_first_slot;
  logic                   read_last_slot;
  logic [1:0]             span_first;
  logic [3:0]             span_last;
  logic [3:0]             span;

  logic                   operand_delay_valid [OPERAND_DELAY];
  logic [3:0]             operand_delay_rotation [OPERAND_DELAY];
  logic                   operand_delay_first_group [OPERAND_DELAY];
  logic [COUNT_WIDTH-1:0] operand_delay_lanes [OPERAND_DELAY];
  logic                   operand_delay_first_slot [OPERAND_DELAY];
  logic                   operand_delay_last_slot [OPERAND_DELAY];
  logic                   operand_delay_last [OPERAND_DELAY];

  logic                   sum_delay_valid [SUM_DELAY];
  logic [COUNT_WIDTH-1:0] sum_delay_lanes [SUM_DELAY];
  logic                   sum_delay_first_slot [SUM_DELAY];
  logic                   sum_delay_last_slot [SUM_DELAY];
  logic                   sum_delay_last [SUM_DELAY];

  // ------------------------------------------------------------------------
  // Row and group counters
  // ------------------------------------------------------------------------

  // group_remaining counts the columns from the group's first column to
  // channel 127. The read window starts one channel before that column,
  // at channel 127 - group_remaining, so the row channel is read with the
  // row's first group.
  assign last_group     = group_remaining <= 7'(LANES);
  assign last_row       = row_remaining == 7'd1;
  assign lanes          = last_group ? COUNT_WIDTH'(group_remaining) : COUNT_WIDTH'(LANES);
  assign window_channel = ~group_remaining;
  assign read_group     = window_channel[6:2];

  // ------------------------------------------------------------------------
  // Banks of the read window
  // ------------------------------------------------------------------------

  // Only the banks that hold a used channel are read: the row channel in a
  // row's first group and the lanes' columns after it. span counts the
  // window's groups from read_group on, and is turned to bank numbers.
  assign span_first = 2'((window_channel[1:0] + (first_group ? 3'd0 : 3'd1)) >> 2);
  assign span_last  = 4'(({2'b00, window_channel[1:0]} + 6'(lanes)) >> 2);

  for (genvar group = 0; group < 4; group++) begin : g_span
    assign span[group] = (2'(group) >= span_first) & (4'(group) <= span_last);
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign read_banks[bank] = span[2'(bank) - read_group[1:0]];
  end

  // A frame end that arrives during a sweep is passed on but starts nothing.
  assign sweep_start = start & ~read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (sweep_start) begin
      read_valid <= 1'b1;
    end else if (&read_slot & last_group & last_row) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_slot <= read_slot + 1'b1;
      if (&read_slot) begin
        if (last_group) begin
          row_remaining   <= row_remaining - 1'b1;
          group_remaining <= row_remaining - 1'b1;
          first_group     <= 1'b1;
        end else begin
          group_remaining <= group_remaining - 7'(LANES);
          first_group     <= 1'b0;
        end
      end
    end else if (start) begin
      read_slot       <= '0;
      group_remaining <= 7'd127;
      row_remaining   <= 7'd127;
      first_group     <= 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Control delay to the crossbar
  // ------------------------------------------------------------------------

  assign read_first_slot = read_slot == 5'd0;
  assign read_last_slot  = &read_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_delay_valid <= '{default: 1'b0};
    end else begin
      operand_delay_valid[0] <= read_valid;
      for (int stage = 1; stage < OPERAND_DELAY; stage++) begin
        operand_delay_valid[stage] <= operand_delay_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    operand_delay_rotation[0]    <= window_channel[3:0];
    operand_delay_first_group[0] <= first_group;
    operand_delay_lanes[0]       <= lanes;
    operand_delay_first_slot[0]  <= read_first_slot;
    operand_delay_last_slot[0]   <= read_last_slot;
    operand_delay_last[0]        <= last_group & last_row;
    for (int stage = 1; stage < OPERAND_DELAY; stage++) begin
      operand_delay_rotation[stage]    <= operand_delay_rotation[stage-1];
      operand_delay_first_group[stage] <= operand_delay_first_group[stage-1];
      operand_delay_lanes[stage]       <= operand_delay_lanes[stage-1];
      operand_delay_first_slot[stage]  <= operand_delay_first_slot[stage-1];
      operand_delay_last_slot[stage]   <= operand_delay_last_slot[stage-1];
      operand_delay_last[stage]        <= operand_delay_last[stage-1];
    end
  end

  assign operand_valid       = operand_delay_valid[OPERAND_DELAY-1];
  assign operand_rotation    = operand_delay_rotation[OPERAND_DELAY-1];
  assign operand_first_group = operand_delay_first_group[OPERAND_DELAY-1];
  assign operand_lanes       = operand_delay_lanes[OPERAND_DELAY-1];

  // ------------------------------------------------------------------------
  // Control delay to the accumulators
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_delay_valid <= '{default: 1'b0};
    end else begin
      sum_delay_valid[0] <= operand_valid;
      for (int stage = 1; stage < SUM_DELAY; stage++) begin
        sum_delay_valid[stage] <= sum_delay_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_delay_lanes[0]      <= operand_lanes;
    sum_delay_first_slot[0] <= operand_delay_first_slot[OPERAND_DELAY-1];
    sum_delay_last_slot[0]  <= operand_delay_last_slot[OPERAND_DELAY-1];
    sum_delay_last[0]       <= operand_delay_last[OPERAND_DELAY-1];
    for (int stage = 1; stage < SUM_DELAY; stage++) begin
      sum_delay_lanes[stage]      <= sum_delay_lanes[stage-1];
      sum_delay_first_slot[stage] <= sum_delay_first_slot[stage-1];
      sum_delay_last_slot[stage]  <= sum_delay_last_slot[stage-1];
      sum_delay_last[stage]       <= sum_delay_last[stage-1];
    end
  end

  assign sum_first_slot = sum_delay_first_slot[SUM_DELAY-1];
  assign sum_last_slot  = sum_delay_last_slot[SUM_DELAY-1];
  assign group_done     = sum_delay_valid[SUM_DELAY-1] & sum_delay_last_slot[SUM_DELAY-1];
  assign group_lanes    = sum_delay_lanes[SUM_DELAY-1];
  assign sweep_done     = sum_delay_last[SUM_DELAY-1];

endmodule
