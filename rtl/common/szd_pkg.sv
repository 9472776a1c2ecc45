// ============================================================================
// szd_pkg.sv
// Shared sizes, beat kinds and addresses
// ============================================================================

package szd_pkg;

  // ------------------------------------------------------------------------
  // Sizing
  // ------------------------------------------------------------------------

  localparam int LANES        = 10;
  localparam int CHANNELS     = 128;
  localparam int BANDS        = 4;
  localparam int SLOTS        = 32;
  localparam int CLEAR_CYCLES = 512;

  // ------------------------------------------------------------------------
  // Chain beat kinds
  // ------------------------------------------------------------------------

  localparam logic [2:0] KIND_PHASOR     = 3'd0;
  localparam logic [2:0] KIND_FRAME_END  = 3'd1;
  localparam logic [2:0] KIND_CFG_WRITE  = 3'd2;
  localparam logic [2:0] KIND_CFG_READ   = 3'd3;
  localparam logic [2:0] KIND_READ_DATA  = 3'd4;
  localparam logic [2:0] KIND_THRESHOLDS = 3'd5;

  // ------------------------------------------------------------------------
  // Acquisition header
  // ------------------------------------------------------------------------

  localparam logic [15:0] SYNC_PATTERN = 16'h8000;

  localparam logic [1:0] PACKET_SAMPLES  = 2'd0;
  localparam logic [1:0] PACKET_WRITE    = 2'd1;
  localparam logic [1:0] PACKET_READ     = 2'd2;
  localparam logic [1:0] PACKET_RESERVED = 2'd3;

  // ------------------------------------------------------------------------
  // Configuration addresses
  // ------------------------------------------------------------------------

  localparam logic [13:0] ADDR_CTRL       = 14'h0000;
  localparam logic [13:0] ADDR_THR_ON     = 14'h0001;
  localparam logic [13:0] ADDR_THR_OFF    = 14'h0002;
  localparam logic [13:0] ADDR_FRAME      = 14'h0003;
  localparam logic [13:0] ADDR_COEF0      = 14'h0004;
  localparam logic [13:0] ADDR_DROP_COUNT = 14'h0008;
  localparam logic [13:0] ADDR_RSVD_COUNT = 14'h0009;
  localparam logic [13:0] ADDR_ADDR_COUNT = 14'h000A;
  localparam logic [13:0] ADDR_BPW_BASE   = 14'h0200;
  localparam logic [13:0] ADDR_PAIRW_BASE = 14'h1000;

  // ------------------------------------------------------------------------
  // Register reset values
  // ------------------------------------------------------------------------

  localparam logic [31:0] RESET_CTRL    = 32'h0000_0001;
  localparam logic [31:0] RESET_THR_ON  = 32'h0001_0000;
  localparam logic [31:0] RESET_THR_OFF = 32'h0000_8000;
  localparam logic [31:0] RESET_COEF0   = 32'h03E6_3DF5;
  localparam logic [31:0] RESET_COEF1   = 32'h07C8_3D97;
  localparam logic [31:0] RESET_COEF2   = 32'h0D8B_3C96;
  localparam logic [31:0] RESET_COEF3   = 32'h1C2F_3750;

endpackage
