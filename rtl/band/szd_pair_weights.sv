// ============================================================================
// szd_pair_weights.sv
// Pair-weight SRAM, its accesses and the read response queue
// ============================================================================

module szd_pair_weights
  import szd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [ 1:0]  band_id,

  input  logic         clearing,
  input  logic [ 8:0]  clear_addr,

  input  logic         config_write,
  input  logic         config_read,
  input  logic [ 9:0]  config_addr,
  input  logic [31:0]  config_data,

  input  logic         sweep_start,
  input  logic         weight_advance,
  output logic [ 3:0]  weight,

  output logic         response_valid,
  output logic [13:0]  response_address,
  output logic [31:0]  response_data,
  input  logic         response_taken
);

  // Pairs fill words 0 to 507. Word 508 is fetched as the successor of the
  // last one, so that every word change finds its next word.
  localparam logic [8:0] FETCH_END = 9'd509;

  logic        fetch_request;
  logic        fetch_grant;
  logic [8:0]  fetch_word;
  logic        fetch_busy;

  logic        port_enable;
  logic        port_write;
  logic [8:0]  port_addr;
  logic [31:0] port_data;
  logic        port_upper;
  logic        port_lower;
  logic        data_clk;
  logic        read_clk;
  logic [63:0] read_data;

  logic        port_fetch;
  logic        port_read;
  logic        access_fetch;
  logic        access_read;
  logic [9:0]  access_addr;
  logic        return_fetch;
  logic        return_read;
  logic [9:0]  return_addr;

  logic        next_clk;
  logic        current_clk;
  logic        next_valid;
  logic        current_valid;
  logic        transfer;
  logic [63:0] next_word;
  logic [63:0] current_word;
  logic [3:0]  nibble;

  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [3:0]  entry_clk;
  logic [9:0]  entry_addr [4];
  logic [31:0] entry_data [4];

`ifdef SZD_GRADE_150
  logic        config_access;
  logic        port_gap;
  logic        issue;
  logic        issue_write;
  logic [9:0]  issue_addr;
  logic [31:0] issue_data;
  logic        load_fetch;
  logic        load_read;
  logic        address_clk;

  logic        hold;
  logic        held;
  logic [2:0]  hold_in;
  logic [2:0]  hold_out;
  logic [3:0]  hold_clk;
  logic        hold_write [4];
  logic [9:0]  hold_addr [4];
  logic [31:0] hold_data [4];
`endif

  // ------------------------------------------------------------------------
  // Port arbitration
  // ------------------------------------------------------------------------

`ifdef SZD_GRADE_150
  // Chain beats are dropped while clearing, so no access meets it. A port
  // that holds a read must be idle at the next edge, because the macro's
  // data settles over two cycles. Configuration accesses that meet that gap
  // wait in the hold queue, and prefetches take only the cycles that no
  // configuration access wants.
  assign config_access = config_write | config_read;
  assign port_gap      = port_fetch | port_read;
  assign issue         = ~port_gap & (held | config_access);
  assign issue_write   = held ? hold_write[hold_out[1:0]] : config_write;
  assign issue_addr    = held ? hold_addr[hold_out[1:0]] : config_addr;
  assign issue_data    = held ? hold_data[hold_out[1:0]] : config_data;

  assign fetch_busy    = port_fetch | access_fetch | load_fetch | return_fetch;
  assign fetch_request = (fetch_word != FETCH_END) & ~next_valid & ~fetch_busy;
  assign fetch_grant   = fetch_request & ~port_gap & ~held & ~config_access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write  <= 1'b0;
      port_fetch  <= 1'b0;
      port_read   <= 1'b0;
    end else begin
      port_enable <= clearing | issue | fetch_grant;
      port_write  <= clearing | (issue & issue_write);
      port_fetch  <= fetch_grant;
      port_read   <= issue & ~issue_write;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      port_addr <= clear_addr;
    end else if (issue) begin
      port_addr <= issue_addr[9:1];
    end else begin
      port_addr <= fetch_word;
    end
  end

  // Write data loads only for a write, which is all that reads it.
  szd_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (clearing | (issue & issue_write)),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    port_data <= clearing ? 32'd0 : issue_data;
  end

  always_ff @(posedge clk) begin
    port_upper <= clearing | issue_addr[0];
    port_lower <= clearing | ~issue_addr[0];
  end
`else
  // Chain beats are dropped while clearing, so no access meets it.
  // Configuration accesses go in arrival order and prefetches take the
  // remaining cycles, which still leaves them far ahead of the scorer.
  assign fetch_busy    = port_fetch | access_fetch | return_fetch;
  assign fetch_request = (fetch_word != FETCH_END) & ~next_valid & ~fetch_busy;
  assign fetch_grant   = fetch_request & ~config_write & ~config_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write  <= 1'b0;
      port_fetch  <= 1'b0;
      port_read   <= 1'b0;
    end else begin
      port_enable <= clearing | config_write | config_read | fetch_grant;
      port_write  <= clearing | config_write;
      port_fetch  <= fetch_grant;
      port_read   <= config_read;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      port_addr <= clear_addr;
    end else if (config_write | config_read) begin
      port_addr <= config_addr[9:1];
    end else begin
      port_addr <= fetch_word;
    end
  end

  // Write data loads only for a write, which is all that reads it.
  szd_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (clearing | config_write),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    port_data <= clearing ? 32'd0 : config_data;
  end

  always_ff @(posedge clk) begin
    port_upper <= clearing | config_addr[0];
    port_lower <= clearing | ~config_addr[0];
  end
`endif

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_word <= FETCH_END;
    end else if (sweep_start) begin
      fetch_word <= '0;
    end else if (fetch_grant) begin
      fetch_word <= fetch_word + 1'b1;
    end
  end

`ifdef SZD_GRADE_150
  // ------------------------------------------------------------------------
  // Hold queue
  // ------------------------------------------------------------------------

  // Own configuration beats leave the top at least four cycles apart, but
  // the partition pins take one in every cycle. Gaps never fall in
  // consecutive cycles, so a run of n back-to-back beats that finds the
  // queue empty leaves at most n / 2, rounded up, waiting here. Four
  // entries hold a run of eight.
  assign held = hold_in != hold_out;
  assign hold = config_access & (port_gap | held);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_in  <= '0;
      hold_out <= '0;
    end else begin
      if (hold) begin
        hold_in <= hold_in + 1'b1;
      end
      if (issue & held) begin
        hold_out <= hold_out + 1'b1;
      end
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_hold
    szd_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (hold & (hold_in[1:0] == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (hold_clk[entry])
    );

    logic        stored_write;
    logic [9:0]  stored_addr;
    logic [31:0] stored_data;

    always_ff @(posedge hold_clk[entry]) begin
      stored_write <= config_write;
      stored_addr  <= config_addr;
      stored_data  <= config_data;
    end

    assign hold_write[entry] = stored_write;
    assign hold_addr[entry]  = stored_addr;
    assign hold_data[entry]  = stored_data;
  end
`endif

  // ------------------------------------------------------------------------
  // SRAM
  // ------------------------------------------------------------------------

`ifdef SZD_GRADE_150
  // The read register loads at the second edge after each read access.
  szd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (load_fetch | load_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );
`else
  // The read register loads in the cycle after each read access.
  szd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access_fetch | access_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );
`endif

  szd_sram_512x64 u_pairw (
    .clk        (clk),
    .read_clk   (read_clk),
    .enable     (port_enable),
    .write      (port_write),
    .addr       (port_addr),
    .write_data ({2{port_data}}),
    .write_mask ({{32{port_upper}}, {32{port_lower}}}),
    .read_data  (read_data)
  );

  // ------------------------------------------------------------------------
  // Read tracking
  // ------------------------------------------------------------------------

`ifdef SZD_GRADE_150
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_fetch <= 1'b0;
      access_read  <= 1'b0;
      load_fetch   <= 1'b0;
      load_read    <= 1'b0;
      return_fetch <= 1'b0;
      return_read  <= 1'b0;
    end else begin
      access_fetch <= port_fetch;
      access_read  <= port_read;
      load_fetch   <= access_fetch;
      load_read    <= access_read;
      return_fetch <= load_fetch;
      return_read  <= load_read;
    end
  end

  // Configuration reads come at least two cycles apart, so the address
  // held from one read to the next reaches return_addr in time.
  szd_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (port_read),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    access_addr <= {port_addr, port_upper};
  end

  always_ff @(posedge clk) begin
    return_addr <= access_addr;
  end
`else
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_fetch <= 1'b0;
      access_read  <= 1'b0;
      return_fetch <= 1'b0;
      return_read  <= 1'b0;
    end else begin
      access_fetch <= port_fetch;
      access_read  <= port_read;
      return_fetch <= access_fetch;
      return_read  <= access_read;
    end
  end

  always_ff @(posedge clk) begin
    access_addr <= {port_addr, port_upper};
    return_addr <= access_addr;
  end
`endif

  // ------------------------------------------------------------------------
  // Weight buffer
  // ------------------------------------------------------------------------

  // Words are used in order, one nibble a pair. The next word waits in its
  // own register, so a word change never waits for the SRAM.
  assign transfer = (weight_advance & (&nibble)) | (~current_valid & next_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid    <= 1'b0;
      current_valid <= 1'b0;
      nibble        <= '0;
    end else if (sweep_start) begin
      next_valid    <= 1'b0;
      current_valid <= 1'b0;
      nibble        <= '0;
    end else begin
      if (return_fetch) begin
        next_valid <= 1'b1;
      end else if (transfer) begin
        next_valid <= 1'b0;
      end
      if (transfer) begin
        current_valid <= 1'b1;
      end
      if (weight_advance) begin
        nibble <= nibble + 1'b1;
      end
    end
  end

  szd_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (return_fetch),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  szd_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge next_clk) begin
    next_word <= read_data;
  end

  always_ff @(posedge current_clk) begin
    current_word <= next_word;
  end

  assign weight = current_word[4*nibble +: 4];

  // ------------------------------------------------------------------------
  // Response queue
  // ------------------------------------------------------------------------

  // The read credits of the configuration unit allow at most four reads in
  // flight, so the queue cannot overflow.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
    end else begin
      if (return_read) begin
        queue_write <= queue_write + 1'b1;
      end
      if (response_taken) begin
        queue_read <= queue_read + 1'b1;
      end
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    szd_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (return_read & (queue_write[1:0] == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [9:0]  stored_addr;
    logic [31:0] stored_data;

    always_ff @(posedge entry_clk[entry]) begin
      stored_addr <= return_addr;
      stored_data <= return_addr[0] ? read_data[63:32] : read_data[31:0];
    end

    assign entry_addr[entry] = stored_addr;
    assign entry_data[entry] = stored_data;
  end

  assign response_valid   = queue_write != queue_read;
  assign response_address = {ADDR_PAIRW_BASE[13:12], band_id, entry_addr[queue_read[1:0]]};
  assign response_data    = entry_data[queue_read[1:0]];

`ifdef SZD_GRADE_150
  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  // The macro takes a read at an edge with A_MEN high and A_WEN low. The
  // read register must load at the second edge after it and at no other
  // edge, and the edge between must see no access. Every edge that a rule
  // looks at must be functional and out of reset.
  property read_rule(cause, effect);
    @(posedge clk)
      rst_n && !scan_en && $past(rst_n && !scan_en) && $past(rst_n && !scan_en, 2) && cause
      |-> effect;
  endproperty

  read_second_edge: assert property (read_rule(
      $past(u_pairw.enable && !u_pairw.write, 2), u_read_gate.enable))
    else $error("pair-weight read register not loaded two edges after its read");

  read_gap: assert property (read_rule(
      $past(u_pairw.enable && !u_pairw.write), !u_pairw.enable))
    else $error("pair-weight access at the edge after a read");

  read_load_only: assert property (read_rule(
      u_read_gate.enable, $past(u_pairw.enable && !u_pairw.write, 2)))
    else $error("pair-weight read register loaded with no read two edges before");

  // Hold queue room
  hold_room: assert property (@(posedge clk) disable iff (!rst_n || scan_en)
      !(config_access && port_gap && hold_in == (hold_out ^ 3'b100)))
    else $error("pair-weight hold queue overflow");
`endif

endmodule
