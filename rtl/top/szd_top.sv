// ============================================================================
// szd_top.sv
// SZD detector top with four band partitions
// ============================================================================

module szd_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        acq_valid,
  output logic        acq_ready,
  input  logic [31:0] acq_data,
  output logic        det_valid,
  input  logic        det_ready,
  output logic [47:0] det_data,
  input  logic        scan_en,
  input  logic [ 3:0] scan_in,
  output logic [ 3:0] scan_out
);

  // ------------------------------------------------------------------------
  // Nets
  // ------------------------------------------------------------------------

  logic         clear_active;
  logic [  8:0] clear_addr;
  logic         clear_done;
  logic         acq_enable;
  logic [  3:0] band_rst_n;
  logic         combiner_accept;

  logic         beat_valid;
  logic [ 31:0] beat_data;
  logic [  5:0] beat_index;
  logic         beat_final;
  logic         command_valid;
  logic         command_write;
  logic [ 13:0] command_addr;
  logic [ 31:0] command_data;
  logic         drop_event;
  logic         reserved_event;

  logic         config_idle;
  logic         credit_available;
  logic         enable;
  logic [ 31:0] thr_on;
  logic [ 31:0] thr_off;
  logic [ 13:0] frame;
  logic [127:0] coefficients;
  logic         weight_request;
  logic         weight_write;
  logic [  8:0] weight_addr;
  logic [  7:0] weight_data;
  logic         weight_grant;
  logic         weight_read_valid;
  logic [ 15:0] weight_read_data;
  logic         config_beat_valid;
  logic [  2:0] config_beat_kind;
  logic [ 11:0] config_beat_addr;
  logic [ 46:0] config_beat_data;
  logic         config_beat_ready;

  logic         spectral_busy;
  logic         result_valid;
  logic [ 15:0] result_level_s;
  logic [ 15:0] result_level_t;
  logic [  6:0] result_channel;
  logic [  1:0] result_band;
  logic         result_first;
  logic         result_last;
  logic         phasor_valid;
  logic [ 15:0] phasor;
  logic [  6:0] phasor_channel;
  logic [  1:0] phasor_band;
  logic         phasor_last;

  logic         power_busy;
  logic         power_valid;
  logic [ 31:0] power_score;

  logic         chain_busy;
  logic         frame_advance;

  // Index k is the west side of u_band<k>, index 4 the combiner's input.
  logic         chain_valid [5];
  logic [  2:0] chain_kind  [5];
  logic [ 11:0] chain_addr  [5];
  logic [ 63:0] chain_data  [5];
  logic         score_valid [5];
  logic [ 31:0] score       [5];
  logic [  3:0] scan        [5];

  logic         frame_done;
  logic         credit_return;
  logic         frame_done_west;
  logic         credit_return_west;

  // ------------------------------------------------------------------------
  // Reset, clearing and margin pipelines
  // ------------------------------------------------------------------------

  szd_reset_ctrl u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear_active (clear_active),
    .clear_addr   (clear_addr),
    .clear_done   (clear_done),
    .acq_enable   (acq_enable),
    .band_rst_n   (band_rst_n)
  );

  szd_margin_pipe #(
    .WIDTH  (1),
    .STAGES (4)
  ) u_clear_pipe (
    .clk       (clk),
    .rst_n     (rst_n),
    .flags_in  (clear_done),
    .flags_out (combiner_accept)
  );

  szd_margin_pipe #(
    .WIDTH  (2),
    .STAGES (4)
  ) u_return_pipe (
    .clk       (clk),
    .rst_n     (rst_n),
    .flags_in  ({frame_done, credit_return}),
    .flags_out ({frame_done_west, credit_return_west})
  );

  // ------------------------------------------------------------------------
  // Acquisition and configuration
  // ------------------------------------------------------------------------

  szd_acq_receiver u_receiver (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .acq_enable       (acq_enable),
    .acq_valid        (acq_valid),
    .acq_ready        (acq_ready),
    .acq_data         (acq_data),
    .spectral_busy    (spectral_busy),
    .power_busy       (power_busy),
    .chain_busy       (chain_busy),
    .config_idle      (config_idle),
    .credit_available (credit_available),
    .frame_done       (frame_done_west),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_index       (beat_index),
    .beat_final       (beat_final),
    .command_valid    (command_valid),
    .command_write    (command_write),
    .command_addr     (command_addr),
    .command_data     (command_data),
    .drop_event       (drop_event),
    .reserved_event   (reserved_event)
  );

  szd_config u_config (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .command_valid     (command_valid),
    .command_write     (command_write),
    .command_addr      (command_addr),
    .command_data      (command_data),
    .drop_event        (drop_event),
    .reserved_event    (reserved_event),
    .frame_advance     (frame_advance),
    .credit_return     (credit_return_west),
    .config_idle       (config_idle),
    .credit_available  (credit_available),
    .enable            (enable),
    .thr_on            (thr_on),
    .thr_off           (thr_off),
    .frame             (frame),
    .coefficients      (coefficients),
    .weight_request    (weight_request),
    .weight_write      (weight_write),
    .weight_addr       (weight_addr),
    .weight_data       (weight_data),
    .weight_grant      (weight_grant),
    .weight_read_valid (weight_read_valid),
    .weight_read_data  (weight_read_data),
    .beat_valid        (config_beat_valid),
    .beat_kind         (config_beat_kind),
    .beat_addr         (config_beat_addr),
    .beat_data         (config_beat_data),
    .beat_ready        (config_beat_ready)
  );

  // ------------------------------------------------------------------------
  // Spectral unit and band power
  // ------------------------------------------------------------------------

  szd_spectral u_spectral (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear_active   (clear_active),
    .clear_addr     (clear_addr),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_index     (beat_index),
    .beat_final     (beat_final),
    .coefficients   (coefficients),
    .busy           (spectral_busy),
    .result_valid   (result_valid),
    .result_level_s (result_level_s),
    .result_level_t (result_level_t),
    .result_channel (result_channel),
    .result_band    (result_band),
    .result_first   (result_first),
    .result_last    (result_last),
    .phasor_valid   (phasor_valid),
    .phasor         (phasor),
    .phasor_channel (phasor_channel),
    .phasor_band    (phasor_band),
    .phasor_last    (phasor_last)
  );

  szd_band_power u_band_power (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .clear_active      (clear_active),
    .clear_addr        (clear_addr[7:0]),
    .result_valid      (result_valid),
    .level_s           (result_level_s),
    .level_t           (result_level_t),
    .result_channel    (result_channel),
    .result_band       (result_band),
    .result_first      (result_first),
    .result_last       (result_last),
    .weight_request    (weight_request),
    .weight_write      (weight_write),
    .weight_addr       (weight_addr),
    .weight_data       (weight_data),
    .weight_grant      (weight_grant),
    .weight_read_valid (weight_read_valid),
    .weight_read_data  (weight_read_data),
    .busy              (power_busy),
    .score_valid       (power_valid),
    .score             (power_score)
  );

  // ------------------------------------------------------------------------
  // Chain transmitter
  // ------------------------------------------------------------------------

  szd_chain_tx u_chain_tx (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .phasor_valid   (phasor_valid),
    .phasor         (phasor),
    .phasor_channel (phasor_channel),
    .phasor_band    (phasor_band),
    .phasor_last    (phasor_last),
    .score_valid    (power_valid),
    .score          (power_score),
    .enable         (enable),
    .thr_on         (thr_on),
    .thr_off        (thr_off),
    .frame          (frame),
    .frame_advance  (frame_advance),
    .config_valid   (config_beat_valid),
    .config_kind    (config_beat_kind),
    .config_addr    (config_beat_addr),
    .config_data    (config_beat_data),
    .config_ready   (config_beat_ready),
    .busy           (chain_busy),
    .chain_valid    (chain_valid[0]),
    .chain_kind     (chain_kind[0]),
    .chain_addr     (chain_addr[0]),
    .chain_data     (chain_data[0])
  );

  // ------------------------------------------------------------------------
  // Partitions, west to east
  // ------------------------------------------------------------------------

  assign score_valid[0] = 1'b1;
  assign score[0]       = '0;
  assign scan[0]        = scan_in;

  szd_band u_band0 (
    .clk             (clk),
    .rst_n           (band_rst_n[0]),
    .chain_in_valid  (chain_valid[0]),
    .chain_in_kind   (chain_kind[0]),
    .chain_in_addr   (chain_addr[0]),
    .chain_in_data   (chain_data[0]),
    .score_in_valid  (score_valid[0]),
    .score_in        (score[0]),
    .chain_out_valid (chain_valid[1]),
    .chain_out_kind  (chain_kind[1]),
    .chain_out_addr  (chain_addr[1]),
    .chain_out_data  (chain_data[1]),
    .score_out_valid (score_valid[1]),
    .score_out       (score[1]),
    .band_id         (2'd0),
    .scan_en         (scan_en),
    .scan_in         (scan[0]),
    .scan_out        (scan[1])
  );

  szd_band u_band1 (
    .clk             (clk),
    .rst_n           (band_rst_n[1]),
    .chain_in_valid  (chain_valid[1]),
    .chain_in_kind   (chain_kind[1]),
    .chain_in_addr   (chain_addr[1]),
    .chain_in_data   (chain_data[1]),
    .score_in_valid  (score_valid[1]),
    .score_in        (score[1]),
    .chain_out_valid (chain_valid[2]),
    .chain_out_kind  (chain_kind[2]),
    .chain_out_addr  (chain_addr[2]),
    .chain_out_data  (chain_data[2]),
    .score_out_valid (score_valid[2]),
    .score_out       (score[2]),
    .band_id         (2'd1),
    .scan_en         (scan_en),
    .scan_in         (scan[1]),
    .scan_out        (scan[2])
  );

  szd_band u_band2 (
    .clk             (clk),
    .rst_n           (band_rst_n[2]),
    .chain_in_valid  (chain_valid[2]),
    .chain_in_kind   (chain_kind[2]),
    .chain_in_addr   (chain_addr[2]),
    .chain_in_data   (chain_data[2]),
    .score_in_valid  (score_valid[2]),
    .score_in        (score[2]),
    .chain_out_valid (chain_valid[3]),
    .chain_out_kind  (chain_kind[3]),
    .chain_out_addr  (chain_addr[3]),
    .chain_out_data  (chain_data[3]),
    .score_out_valid (score_valid[3]),
    .score_out       (score[3]),
    .band_id         (2'd2),
    .scan_en         (scan_en),
    .scan_in         (scan[2]),
    .scan_out        (scan[3])
  );

  szd_band u_band3 (
    .clk             (clk),
    .rst_n           (band_rst_n[3]),
    .chain_in_valid  (chain_valid[3]),
    .chain_in_kind   (chain_kind[3]),
    .chain_in_addr   (chain_addr[3]),
    .chain_in_data   (chain_data[3]),
    .score_in_valid  (score_valid[3]),
    .score_in        (score[3]),
    .chain_out_valid (chain_valid[4]),
    .chain_out_kind  (chain_kind[4]),
    .chain_out_addr  (chain_addr[4]),
    .chain_out_data  (chain_data[4]),
    .score_out_valid (score_valid[4]),
    .score_out       (score[4]),
    .band_id         (2'd3),
    .scan_en         (scan_en),
    .scan_in         (scan[3]),
    .scan_out        (scan[4])
  );

  assign scan_out = scan[4];

  // ------------------------------------------------------------------------
  // Combiner
  // ------------------------------------------------------------------------

  szd_combiner u_combiner (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .accept        (combiner_accept),
    .chain_valid   (chain_valid[4]),
    .chain_kind    (chain_kind[4]),
    .chain_enable  (chain_addr[4][0]),
    .chain_data    (chain_data[4]),
    .score_valid   (score_valid[4]),
    .score         (score[4]),
    .det_valid     (det_valid),
    .det_ready     (det_ready),
    .det_data      (det_data),
    .frame_done    (frame_done),
    .credit_return (credit_return)
  );

endmodule
