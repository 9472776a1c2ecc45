# ==============================================================================
# 01-rtl.patch
# Onset register, run count and thresholds address bits
# ==============================================================================
diff -ruN a/rtl/common/szd_pkg.sv b/rtl/common/szd_pkg.sv
--- a/rtl/common/szd_pkg.sv
+++ b/rtl/common/szd_pkg.sv
@@ -49,6 +49,7 @@
   localparam logic [13:0] ADDR_DROP_COUNT = 14'h0008;
   localparam logic [13:0] ADDR_RSVD_COUNT = 14'h0009;
   localparam logic [13:0] ADDR_ADDR_COUNT = 14'h000A;
+  localparam logic [13:0] ADDR_ONSET      = 14'h000B;
   localparam logic [13:0] ADDR_BPW_BASE   = 14'h0200;
   localparam logic [13:0] ADDR_PAIRW_BASE = 14'h1000;
 
@@ -59,6 +60,7 @@
   localparam logic [31:0] RESET_CTRL    = 32'h0000_0001;
   localparam logic [31:0] RESET_THR_ON  = 32'h0001_0000;
   localparam logic [31:0] RESET_THR_OFF = 32'h0000_8000;
+  localparam logic [31:0] RESET_ONSET   = 32'h0000_0001;
   localparam logic [31:0] RESET_COEF0   = 32'h03E6_3DF5;
   localparam logic [31:0] RESET_COEF1   = 32'h07C8_3D97;
   localparam logic [31:0] RESET_COEF2   = 32'h0D8B_3C96;
diff -ruN a/rtl/top/szd_chain_tx.sv b/rtl/top/szd_chain_tx.sv
--- a/rtl/top/szd_chain_tx.sv
+++ b/rtl/top/szd_chain_tx.sv
@@ -19,6 +19,7 @@
   input  logic        enable,
   input  logic [31:0] thr_on,
   input  logic [31:0] thr_off,
+  input  logic [ 3:0] onset,
   input  logic [13:0] frame,
   output logic        frame_advance,
   input  logic        config_valid,
@@ -159,8 +160,10 @@
       chain_addr <= {frame[4:0], phasor_channel};
       chain_data <= {phasor, collect};
     end else if (thresholds_pending) begin
+      // ONSET rides in address bits [4:1], which the partitions pass on
+      // unchanged.
       chain_kind <= KIND_THRESHOLDS;
-      chain_addr <= {11'd0, enable};
+      chain_addr <= {7'd0, onset, enable};
       chain_data <= {thr_off, thr_on};
     end else if (end_pending) begin
       chain_kind <= KIND_FRAME_END;
diff -ruN a/rtl/top/szd_combiner.sv b/rtl/top/szd_combiner.sv
--- a/rtl/top/szd_combiner.sv
+++ b/rtl/top/szd_combiner.sv
@@ -1,6 +1,6 @@
 // ============================================================================
 // szd_combiner.sv
-// Total score, alarm, record queue and frame-done
+// Total score, alarm with its onset run, record queue and frame-done
 // ============================================================================
 
 module szd_combiner
@@ -13,6 +13,7 @@
   input  logic        chain_valid,
   input  logic [ 2:0] chain_kind,
   input  logic        chain_enable,
+  input  logic [ 3:0] chain_onset,
   input  logic [63:0] chain_data,
   input  logic        score_valid,
   input  logic [31:0] score,
@@ -33,6 +34,7 @@
   logic        beat_valid;
   logic [ 2:0] beat_kind;
   logic        beat_enable;
+  logic [ 3:0] beat_onset;
   logic [63:0] beat_data;
   logic        chained_valid;
   logic [31:0] chained_score;
@@ -40,12 +42,22 @@
   logic [31:0] thr_on;
   logic [31:0] thr_off;
   logic        record_enable;
+  logic [ 3:0] onset;
   logic [31:0] power_score;
   logic [13:0] frame_number;
   logic        read_valid;
   logic [32:0] total_sum;
   logic [31:0] total;
 
+  logic        above_on;
+  logic        above_off;
+  logic [ 3:0] onset_frames;
+  logic [ 4:0] run_frames;
+  logic        run_complete;
+  (* keep *)
+  logic        onset_pass;
+  logic [ 3:0] run;
+  logic [ 3:0] run_next;
   logic        alarm;
   logic        alarm_next;
   logic [47:0] score_record;
@@ -82,6 +94,7 @@
   always_ff @(posedge clk) begin
     beat_kind     <= chain_kind;
     beat_enable   <= chain_enable;
+    beat_onset    <= chain_onset;
     beat_data     <= chain_data;
     chained_score <= score;
   end
@@ -113,6 +126,14 @@
     end
   end
 
+  // The frame's ONSET loads on the free clock, because the gated clock's
+  // leaves in the routed release have no room for more sinks.
+  always_ff @(posedge clk) begin
+    if (beat_valid & (beat_kind == KIND_THRESHOLDS)) begin
+      onset <= beat_onset;
+    end
+  end
+
   // ------------------------------------------------------------------------
   // Alarm and records
   // ------------------------------------------------------------------------
@@ -123,7 +144,10 @@
   assign read_valid   = beat_valid & (beat_kind == KIND_READ_DATA);
   assign total_sum    = {1'b0, power_score} + {1'b0, chained_score};
   assign total        = total_sum[32] ? 32'hFFFF_FFFF : total_sum[31:0];
-  assign alarm_next   = alarm ? (total >= thr_off) : (total >= thr_on);
+  assign above_on     = total >= thr_on;
+  assign above_off    = total >= thr_off;
+  assign onset_pass   = alarm | run_complete;
+  assign alarm_next   = (alarm ? above_off : above_on) & onset_pass;
   assign score_record = {1'b0, alarm_next, frame_number, total};
   assign score_write  = chained_valid & record_enable;
 
@@ -139,6 +163,28 @@
     end
   end
 
+  // ------------------------------------------------------------------------
+  // Onset run
+  // ------------------------------------------------------------------------
+
+  // The run counts the frames in a row, up to the previous one, whose total
+  // reached THR_ON while the alarm was low. The alarm rises once this frame
+  // makes the run ONSET frames long, an ONSET of 0 counting as 1, so the run
+  // never passes 14. onset_pass is kept as a net of its own, because the
+  // layout gates the release's alarm rule with it.
+  assign onset_frames = (onset == 4'd0) ? 4'd1 : onset;
+  assign run_frames   = {1'b0, run} + 5'd1;
+  assign run_complete = run_frames >= {1'b0, onset_frames};
+  assign run_next     = (~alarm & ~alarm_next & above_on) ? run_frames[3:0] : 4'd0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      run <= '0;
+    end else if (chained_valid) begin
+      run <= run_next;
+    end
+  end
+
   // ------------------------------------------------------------------------
   // Record queue
   // ------------------------------------------------------------------------
diff -ruN a/rtl/top/szd_config.sv b/rtl/top/szd_config.sv
--- a/rtl/top/szd_config.sv
+++ b/rtl/top/szd_config.sv
@@ -22,6 +22,7 @@
   output logic         enable,
   output logic [ 31:0] thr_on,
   output logic [ 31:0] thr_off,
+  output logic [  3:0] onset,
   output logic [ 13:0] frame,
   output logic [127:0] coefficients,
   output logic         weight_request,
@@ -65,6 +66,7 @@
   logic        write_thr_on;
   logic        write_thr_off;
   logic        write_frame;
+  logic        write_onset;
   logic [ 3:0] write_coef;
   logic        drop_clear;
   logic        rsvd_clear;
@@ -136,6 +138,9 @@
       ADDR_ADDR_COUNT: begin
         register_value = {16'd0, addr_count};
       end
+      ADDR_ONSET: begin
+        register_value = {28'd0, onset};
+      end
       default: begin
         register_hit = 1'b0;
       end
@@ -150,6 +155,7 @@
   assign write_thr_on   = register_write & (command_addr == ADDR_THR_ON);
   assign write_thr_off  = register_write & (command_addr == ADDR_THR_OFF);
   assign write_frame    = register_write & (command_addr == ADDR_FRAME);
+  assign write_onset    = register_write & (command_addr == ADDR_ONSET);
   assign drop_clear     = register_write & (command_addr == ADDR_DROP_COUNT);
   assign rsvd_clear     = register_write & (command_addr == ADDR_RSVD_COUNT);
   assign addr_clear     = register_write & (command_addr == ADDR_ADDR_COUNT);
@@ -165,6 +171,15 @@
     end
   end
 
+  // Onset frame count. Bits [31:4] of a write are dropped.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      onset <= RESET_ONSET[3:0];
+    end else if (write_onset) begin
+      onset <= command_data[3:0];
+    end
+  end
+
   // Thresholds and frame
   szd_clock_gate u_thr_on_gate (
     .clk         (clk),
diff -ruN a/rtl/top/szd_top.sv b/rtl/top/szd_top.sv
--- a/rtl/top/szd_top.sv
+++ b/rtl/top/szd_top.sv
@@ -44,6 +44,7 @@
   logic         enable;
   logic [ 31:0] thr_on;
   logic [ 31:0] thr_off;
+  logic [  3:0] onset;
   logic [ 13:0] frame;
   logic [127:0] coefficients;
   logic         weight_request;
@@ -176,6 +177,7 @@
     .enable            (enable),
     .thr_on            (thr_on),
     .thr_off           (thr_off),
+    .onset             (onset),
     .frame             (frame),
     .coefficients      (coefficients),
     .weight_request    (weight_request),
@@ -265,6 +267,7 @@
     .enable         (enable),
     .thr_on         (thr_on),
     .thr_off        (thr_off),
+    .onset          (onset),
     .frame          (frame),
     .frame_advance  (frame_advance),
     .config_valid   (config_beat_valid),
@@ -385,6 +388,7 @@
     .chain_valid   (chain_valid[4]),
     .chain_kind    (chain_kind[4]),
     .chain_enable  (chain_addr[4][0]),
+    .chain_onset   (chain_addr[4][4:1]),
     .chain_data    (chain_data[4]),
     .score_valid   (score_valid[4]),
     .score         (score[4]),
