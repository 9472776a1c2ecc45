// ============================================================================
// szd_band_power.sv
// Weighted band-power score of a frame
// ============================================================================

module szd_band_power (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear_active,
  input  logic [ 7:0] clear_addr,
  input  logic        result_valid,
  input  logic [15:0] level_s,
  input  logic [15:0] level_t,
  input  logic [ 6:0] result_channel,
  input  logic [ 1:0] result_band,
  input  logic        result_first,
  input  logic        result_last,
  input  logic        weight_request,
  input  logic        weight_write,
  input  logic [ 8:0] weight_addr,
  input  logic [ 7:0] weight_data,
  output logic        weight_grant,
  output logic        weight_read_valid,
  output logic [15:0] weight_read_data,
  output logic        busy,
  output logic        score_valid,
  output logic [31:0] score
);

  localparam int DELAY = 4;

  logic              addr_clk;
  logic              byte_clk;
  logic              read_clk;
  logic              power_clk;
  logic              product_clk;
  logic              score_clk;

  logic              sram_enable;
  logic              sram_write;
  logic [ 7:0]       sram_addr;
  logic [ 7:0]       sram_byte;
  logic              sram_upper;
  logic              sram_lower;
  logic [15:0]       sram_read_data;

  logic [1:0]        read_delay;
  logic [DELAY-1:0]  valid_delay;
  logic [DELAY-2:0]  high_byte;
  logic [DELAY-1:0]  first_delay;
  logic [DELAY-1:0]  last_delay;

  logic signed [31:0] square_s;
  logic signed [31:0] square_t;
  logic        [31:0] energy;
  logic        [16:0] energy_scaled;
  logic        [15:0] power;
  logic        [ 7:0] weight;
  logic        [23:0] product;
  logic        [32:0] sum;

  // ------------------------------------------------------------------------
  // Weight SRAM port
  // ------------------------------------------------------------------------

  // Clearing comes first, then the scorer's own reads, and configuration
  // takes the cycles left over.
  assign weight_grant = weight_request & ~clear_active & ~result_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable       <= 1'b0;
      sram_write        <= 1'b0;
      read_delay        <= '0;
      weight_read_valid <= 1'b0;
    end else begin
      sram_enable       <= clear_active | result_valid | weight_grant;
      sram_write        <= clear_active | (weight_grant & weight_write);
      read_delay        <= {read_delay[0], weight_grant & ~weight_write};
      weight_read_valid <= read_delay[1];
    end
  end

  // A weight write goes to one byte of the word, and clearing to both.
  szd_clock_gate u_addr_gate (
    .clk         (clk),
    .enable      (clear_active | result_valid | weight_request),
    .test_enable (scan_en),
    .gated_clk   (addr_clk)
  );

  szd_clock_gate u_byte_gate (
    .clk         (clk),
    .enable      (clear_active | (~result_valid & weight_request)),
    .test_enable (scan_en),
    .gated_clk   (byte_clk)
  );

  always_ff @(posedge addr_clk) begin
    if (clear_active) begin
      sram_addr <= clear_addr;
    end else if (result_valid) begin
      sram_addr <= {result_channel, result_band[1]};
    end else begin
      sram_addr <= weight_addr[8:1];
    end
  end

  always_ff @(posedge byte_clk) begin
    if (clear_active) begin
      sram_byte  <= '0;
      sram_upper <= 1'b1;
      sram_lower <= 1'b1;
    end else begin
      sram_byte  <= weight_data;
      sram_upper <= weight_addr[0];
      sram_lower <= ~weight_addr[0];
    end
  end

  // The read register loads only in the cycle after a read access. Its two
  // readers, the weight multiply and the configuration response, take the
  // data one cycle later under valid_delay[2] and weight_read_valid.
  szd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (valid_delay[1] | read_delay[1]),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  szd_sram_256x16 u_bpw (
    .clk        (clk),
    .read_clk   (read_clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .addr       (sram_addr),
    .write_data ({sram_byte, sram_byte}),
    .write_mask ({{8{sram_upper}}, {8{sram_lower}}}),
    .read_data  (sram_read_data)
  );

  assign weight_read_data = sram_read_data;

  // ------------------------------------------------------------------------
  // Power, weight and sum
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= '0;
      score_valid <= 1'b0;
    end else begin
      valid_delay <= {valid_delay[DELAY-2:0], result_valid};
      score_valid <= valid_delay[DELAY-1] & last_delay[DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    high_byte   <= {high_byte[DELAY-3:0], result_band[0]};
    first_delay <= {first_delay[DELAY-2:0], result_first};
    last_delay  <= {last_delay[DELAY-2:0], result_last};
  end

  // The spectral unit holds the high halves of s' and t' for a second cycle,
  // and the squares are taken then. The power register in turn holds for
  // two cycles, until the weight arrives.
  assign square_s      = signed'(level_s) * signed'(level_s);
  assign square_t      = signed'(level_t) * signed'(level_t);
  assign energy        = square_s + square_t;
  assign energy_scaled = 17'(energy >> 15);
  assign weight        = high_byte[2] ? sram_read_data[15:8] : sram_read_data[7:0];
  assign sum           = {1'b0, score} + {9'd0, product};

  szd_clock_gate u_power_gate (
    .clk         (clk),
    .enable      (valid_delay[0]),
    .test_enable (scan_en),
    .gated_clk   (power_clk)
  );

  szd_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (valid_delay[2]),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  szd_clock_gate u_score_gate (
    .clk         (clk),
    .enable      (valid_delay[3]),
    .test_enable (scan_en),
    .gated_clk   (score_clk)
  );

  always_ff @(posedge power_clk) begin
    power <= energy_scaled[16] ? 16'hFFFF : energy_scaled[15:0];
  end

  always_ff @(posedge product_clk) begin
    product <= power * weight;
  end

  always_ff @(posedge score_clk) begin
    if (first_delay[3]) begin
      score <= {8'd0, product};
    end else if (sum[32]) begin
      score <= 32'hFFFF_FFFF;
    end else begin
      score <= sum[31:0];
    end
  end

  assign busy = result_valid | (|valid_delay) | score_valid;

endmodule
