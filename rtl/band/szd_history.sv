// ============================================================================
// szd_history.sv
// Phasor history banks and their port registers
// ============================================================================

module szd_history (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         clearing,
  input  logic [ 7:0]  clear_addr,

  input  logic         write_valid,
  input  logic [ 6:0]  write_channel,
  input  logic [ 4:0]  write_slot,
  input  logic [ 1:0]  band_id,
  input  logic [63:0]  write_data,

  input  logic         read_valid,
  input  logic [ 4:0]  read_group,
  input  logic [ 4:0]  read_slot,
  input  logic [ 3:0]  read_banks,

  output logic [63:0]  read_data [4]
);

  logic [ 3:0] port_enable;
  logic        port_write;
  logic [ 7:0] port_addr [4];
  logic [15:0] port_data;
  logic [ 3:0] port_field;
  logic        read_load;
  logic [63:0] write_mask;
  logic [ 3:0] read_clk;
  logic [ 2:0] read_row;
  logic [ 1:0] read_bank;

  // ------------------------------------------------------------------------
  // Port registers
  // ------------------------------------------------------------------------

  // Bank b holds channel group 4n + b at addresses {n, slot}. A read takes
  // four groups from read_group on, so the banks below the first group's
  // bank read the next n.
  assign read_row  = read_group[4:2];
  assign read_bank = read_group[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= '0;
      port_write  <= 1'b0;
      read_load   <= 1'b0;
    end else begin
      read_load <= |port_enable & ~port_write;
      if (clearing) begin
        port_enable <= '1;
        port_write  <= 1'b1;
      end else if (write_valid) begin
        port_enable <= 4'b0001 << write_channel[3:2];
        port_write  <= 1'b1;
      end else begin
        port_enable <= {4{read_valid}} & read_banks;
        port_write  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      port_data  <= '0;
      port_field <= '1;
    end else begin
      port_data  <= write_data[16*band_id +: 16];
      port_field <= 4'b0001 << write_channel[1:0];
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_port
    always_ff @(posedge clk) begin
      if (clearing) begin
        port_addr[bank] <= clear_addr;
      end else if (write_valid) begin
        port_addr[bank] <= {write_channel[6:4], write_slot};
      end else if (bank < read_bank) begin
        port_addr[bank] <= {read_row + 3'd1, read_slot};
      end else begin
        port_addr[bank] <= {read_row, read_slot};
      end
    end
  end

  for (genvar field = 0; field < 4; field++) begin : g_mask
    assign write_mask[16*field +: 16] = {16{port_field[field]}};
  end

  // ------------------------------------------------------------------------
  // Read clock gates
  // ------------------------------------------------------------------------

  for (genvar bank = 0; bank < 4; bank++) begin : g_read_gate
    szd_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_load),
      .test_enable (scan_en),
      .gated_clk   (read_clk[bank])
    );
  end

  // ------------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------------

  szd_sram_256x64 u_hist0 (
    .clk        (clk),
    .read_clk   (read_clk[0]),
    .enable     (port_enable[0]),
    .write      (port_write),
    .addr       (port_addr[0]),
    .write_data ({4{port_data}}),
    .write_mask (write_mask),
    .read_data  (read_data[0])
  );

  szd_sram_256x64 u_hist1 (
    .clk        (clk),
    .read_clk   (read_clk[1]),
    .enable     (port_enable[1]),
    .write      (port_write),
    .addr       (port_addr[1]),
    .write_data ({4{port_data}}),
    .write_mask (write_mask),
    .read_data  (read_data[1])
  );

  szd_sram_256x64 u_hist2 (
    .clk        (clk),
    .read_clk   (read_clk[2]),
    .enable     (port_enable[2]),
    .write      (port_write),
    .addr       (port_addr[2]),
    .write_data ({4{port_data}}),
    .write_mask (write_mask),
    .read_data  (read_data[2])
  );

  szd_sram_256x64 u_hist3 (
    .clk        (clk),
    .read_clk   (read_clk[3]),
    .enable     (port_enable[3]),
    .write      (port_write),
    .addr       (port_addr[3]),
    .write_data ({4{port_data}}),
    .write_mask (write_mask),
    .read_data  (read_data[3])
  );

endmodule
