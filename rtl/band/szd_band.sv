// ============================================================================
// szd_band.sv
// One band's history, pair sweep and score
// ============================================================================

module szd_band
  import szd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         chain_in_valid,
  input  logic [ 2:0]  chain_in_kind,
  input  logic [11:0]  chain_in_addr,
  input  logic [63:0]  chain_in_data,
  input  logic         score_in_valid,
  input  logic [31:0]  score_in,
  output logic         chain_out_valid,
  output logic [ 2:0]  chain_out_kind,
  output logic [11:0]  chain_out_addr,
  output logic [63:0]  chain_out_data,
  output logic         score_out_valid,
  output logic [31:0]  score_out,
  input  logic [ 1:0]  band_id,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // Scan inputs reach the flip-flops only when the chains are stitched.
  input  logic [ 3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [ 3:0]  scan_out
);

  localparam int COUNT_WIDTH = $clog2(LANES + 1);

  logic                   clearing;
  logic [8:0]             clear_addr;

  logic                   phasor_write;
  logic                   frame_end;
  logic                   config_write;
  logic                   config_read;
  logic [11:0]            beat_addr;
  logic [63:0]            beat_data;
  logic                   response_valid;
  logic [13:0]            response_address;
  logic [31:0]            response_data;
  logic                   response_taken;

  logic                   sweep_start;
  logic                   read_valid;
  logic [4:0]             read_group;
  logic [4:0]             read_slot;
  logic [3:0]             read_banks;
  logic [63:0]            read_data [4];

  logic                   operand_valid;
  logic [3:0]             operand_rotation;
  logic                   operand_first_group;
  logic [COUNT_WIDTH-1:0] operand_lanes;
  logic [15:0]            window_first;
  logic [15:0]            row_operand;
  logic [LANES-1:0]       lane_valid;
  logic [15:0]            row_phasor;
  logic [15:0]            column_phasor [LANES];

  logic                   sum_first_slot;
  logic                   sum_last_slot;
  logic                   group_done;
  logic [COUNT_WIDTH-1:0] group_lanes;
  logic                   sweep_done;
  logic signed [21:0]     result_re [LANES];
  logic signed [21:0]     result_im [LANES];

  logic                   weight_advance;
  logic [3:0]             weight;

  assign scan_out = 4'b0;

  // ------------------------------------------------------------------------
  // Reset and chain
  // ------------------------------------------------------------------------

  szd_sram_clear u_clear (
    .clk        (clk),
    .rst_n      (rst_n),
    .clearing   (clearing),
    .clear_addr (clear_addr)
  );

  szd_chain_hop u_chain_hop (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .clearing         (clearing),
    .band_id          (band_id),
    .chain_in_valid   (chain_in_valid),
    .chain_in_kind    (chain_in_kind),
    .chain_in_addr    (chain_in_addr),
    .chain_in_data    (chain_in_data),
    .chain_out_valid  (chain_out_valid),
    .chain_out_kind   (chain_out_kind),
    .chain_out_addr   (chain_out_addr),
    .chain_out_data   (chain_out_data),
    .phasor_write     (phasor_write),
    .frame_end        (frame_end),
    .config_write     (config_write),
    .config_read      (config_read),
    .beat_addr        (beat_addr),
    .beat_data        (beat_data),
    .response_valid   (response_valid),
    .response_address (response_address),
    .response_data    (response_data),
    .response_taken   (response_taken)
  );

  // ------------------------------------------------------------------------
  // History and sweep
  // ------------------------------------------------------------------------

  szd_sweep_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .start               (frame_end),
    .sweep_start         (sweep_start),
    .read_valid          (read_valid),
    .read_group          (read_group),
    .read_slot           (read_slot),
    .read_banks          (read_banks),
    .operand_valid       (operand_valid),
    .operand_rotation    (operand_rotation),
    .operand_first_group (operand_first_group),
    .operand_lanes       (operand_lanes),
    .sum_first_slot      (sum_first_slot),
    .sum_last_slot       (sum_last_slot),
    .group_done          (group_done),
    .group_lanes         (group_lanes),
    .sweep_done          (sweep_done)
  );

  szd_history u_history (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clearing      (clearing),
    .clear_addr    (clear_addr[7:0]),
    .write_valid   (phasor_write),
    .write_channel (beat_addr[6:0]),
    .write_slot    (beat_addr[11:7]),
    .band_id       (band_id),
    .write_data    (beat_data),
    .read_valid    (read_valid),
    .read_group    (read_group),
    .read_slot     (read_slot),
    .read_banks    (read_banks),
    .read_data     (read_data)
  );

  szd_operand_crossbar u_crossbar (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_data     (read_data),
    .valid         (operand_valid),
    .rotation      (operand_rotation),
    .lanes         (operand_lanes),
    .window_first  (window_first),
    .row_operand   (row_operand),
    .lane_valid    (lane_valid),
    .row_phasor    (row_phasor),
    .column_phasor (column_phasor)
  );

  szd_row_register u_row_register (
    .clk          (clk),
    .scan_en      (scan_en),
    .valid        (operand_valid),
    .first_group  (operand_first_group),
    .window_first (window_first),
    .row_operand  (row_operand)
  );

  // ------------------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    szd_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .operand_valid (lane_valid[lane]),
      .row_phasor    (row_phasor),
      .column_phasor (column_phasor[lane]),
      .first_slot    (sum_first_slot),
      .last_slot     (sum_last_slot),
      .result_re     (result_re[lane]),
      .result_im     (result_im[lane])
    );
  end

  // ------------------------------------------------------------------------
  // Score and pair weights
  // ------------------------------------------------------------------------

  szd_scorer u_scorer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .clearing        (clearing),
    .sweep_start     (sweep_start),
    .group_done      (group_done),
    .group_lanes     (group_lanes),
    .sweep_done      (sweep_done),
    .result_re       (result_re),
    .result_im       (result_im),
    .weight_advance  (weight_advance),
    .weight          (weight),
    .score_in_valid  (score_in_valid),
    .score_in        (score_in),
    .score_out_valid (score_out_valid),
    .score_out       (score_out)
  );

  szd_pair_weights u_pair_weights (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .band_id          (band_id),
    .clearing         (clearing),
    .clear_addr       (clear_addr),
    .config_write     (config_write),
    .config_read      (config_read),
    .config_addr      (beat_addr[9:0]),
    .config_data      (beat_data[31:0]),
    .sweep_start      (sweep_start),
    .weight_advance   (weight_advance),
    .weight           (weight),
    .response_valid   (response_valid),
    .response_address (response_address),
    .response_data    (response_data),
    .response_taken   (response_taken)
  );

endmodule
