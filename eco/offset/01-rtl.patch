# ============================================================================
# 01-rtl.patch
# HOLD in ONSET bit 4, on the thresholds beat in chain address bit 5, and
# the offset run in the combiner
# ============================================================================
diff -ruN a/rtl/top/szd_chain_tx.sv b/rtl/top/szd_chain_tx.sv
--- a/rtl/top/szd_chain_tx.sv	2026-12-24 03:15:15.993283525 +0000
+++ b/rtl/top/szd_chain_tx.sv	2026-12-24 03:15:16.171485226 +0000
@@ -20,6 +20,7 @@
   input  logic [31:0] thr_on,
   input  logic [31:0] thr_off,
   input  logic [ 3:0] onset,
+  input  logic        hold,
   input  logic [13:0] frame,
   output logic        frame_advance,
   input  logic        config_valid,
@@ -160,10 +161,10 @@
       chain_addr <= {frame[4:0], phasor_channel};
       chain_data <= {phasor, collect};
     end else if (thresholds_pending) begin
-      // ONSET rides in address bits [4:1], which the partitions pass on
-      // unchanged.
+      // ONSET rides in address bits [4:1] and HOLD in bit 5, which the
+      // partitions pass on unchanged.
       chain_kind <= KIND_THRESHOLDS;
-      chain_addr <= {7'd0, onset, enable};
+      chain_addr <= {6'd0, hold, onset, enable};
       chain_data <= {thr_off, thr_on};
     end else if (end_pending) begin
       chain_kind <= KIND_FRAME_END;
diff -ruN a/rtl/top/szd_combiner.sv b/rtl/top/szd_combiner.sv
--- a/rtl/top/szd_combiner.sv	2026-12-24 03:15:15.993519968 +0000
+++ b/rtl/top/szd_combiner.sv	2026-12-24 03:15:16.174357314 +0000
@@ -1,6 +1,7 @@
 // ============================================================================
 // szd_combiner.sv
-// Total score, alarm with its onset run, record queue and frame-done
+// Total score, alarm with its onset and offset runs, record queue and
+// frame-done
 // ============================================================================
 
 module szd_combiner
@@ -14,6 +15,7 @@
   input  logic [ 2:0] chain_kind,
   input  logic        chain_enable,
   input  logic [ 3:0] chain_onset,
+  input  logic        chain_hold,
   input  logic [63:0] chain_data,
   input  logic        score_valid,
   input  logic [31:0] score,
@@ -35,6 +37,7 @@
   logic [ 2:0] beat_kind;
   logic        beat_enable;
   logic [ 3:0] beat_onset;
+  logic        beat_hold;
   logic [63:0] beat_data;
   logic        chained_valid;
   logic [31:0] chained_score;
@@ -43,6 +46,7 @@
   logic [31:0] thr_off;
   logic        record_enable;
   logic [ 3:0] onset;
+  logic        hold;
   logic [31:0] power_score;
   logic [13:0] frame_number;
   logic        read_valid;
@@ -56,6 +60,7 @@
   logic        run_complete;
   (* keep *)
   logic        onset_pass;
+  logic        hold_pass;
   logic [ 3:0] run;
   logic [ 3:0] run_next;
   logic        alarm;
@@ -95,6 +100,7 @@
     beat_kind     <= chain_kind;
     beat_enable   <= chain_enable;
     beat_onset    <= chain_onset;
+    beat_hold     <= chain_hold;
     beat_data     <= chain_data;
     chained_score <= score;
   end
@@ -126,11 +132,12 @@
     end
   end
 
-  // The frame's ONSET loads on the free clock, because the gated clock's
-  // leaves in the routed release have no room for more sinks.
+  // The frame's ONSET and HOLD load on the free clock, because the gated
+  // clock's leaves in the routed release have no room for more sinks.
   always_ff @(posedge clk) begin
     if (beat_valid & (beat_kind == KIND_THRESHOLDS)) begin
       onset <= beat_onset;
+      hold  <= beat_hold;
     end
   end
 
@@ -147,7 +154,7 @@
   assign above_on     = total >= thr_on;
   assign above_off    = total >= thr_off;
   assign onset_pass   = alarm | run_complete;
-  assign alarm_next   = (alarm ? above_off : above_on) & onset_pass;
+  assign alarm_next   = ((alarm ? above_off : above_on) & onset_pass) | hold_pass;
   assign score_record = {1'b0, alarm_next, frame_number, total};
   assign score_write  = chained_valid & record_enable;
 
@@ -172,10 +179,18 @@
   // makes the run ONSET frames long, an ONSET of 0 counting as 1, so the run
   // never passes 14. onset_pass is kept as a net of its own, because the
   // layout gates the release's alarm rule with it.
+  //
+  // With HOLD, the same run counts the frames in a row, up to the previous
+  // one, whose total fell below THR_OFF while the alarm was high, and the
+  // alarm stays high until this frame makes that run ONSET frames long.
+  // hold_pass is the term that holds it; it is 0 with HOLD at 0, which
+  // leaves the onset rule as it was.
   assign onset_frames = (onset == 4'd0) ? 4'd1 : onset;
   assign run_frames   = {1'b0, run} + 5'd1;
   assign run_complete = run_frames >= {1'b0, onset_frames};
-  assign run_next     = (~alarm & ~alarm_next & above_on) ? run_frames[3:0] : 4'd0;
+  assign hold_pass    = alarm & hold & ~run_complete;
+  assign run_next     = ((~alarm & ~alarm_next & above_on) | (hold_pass & ~above_off))
+                        ? run_frames[3:0] : 4'd0;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN a/rtl/top/szd_config.sv b/rtl/top/szd_config.sv
--- a/rtl/top/szd_config.sv	2026-12-24 03:15:15.993595209 +0000
+++ b/rtl/top/szd_config.sv	2026-12-24 03:15:16.170954711 +0000
@@ -23,6 +23,7 @@
   output logic [ 31:0] thr_on,
   output logic [ 31:0] thr_off,
   output logic [  3:0] onset,
+  output logic         hold,
   output logic [ 13:0] frame,
   output logic [127:0] coefficients,
   output logic         weight_request,
@@ -139,7 +140,7 @@
         register_value = {16'd0, addr_count};
       end
       ADDR_ONSET: begin
-        register_value = {28'd0, onset};
+        register_value = {27'd0, hold, onset};
       end
       default: begin
         register_hit = 1'b0;
@@ -171,12 +172,15 @@
     end
   end
 
-  // Onset frame count. Bits [31:4] of a write are dropped.
+  // Onset frame count and, in bit 4, offset persistence (HOLD). Bits
+  // [31:5] of a write are dropped.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       onset <= RESET_ONSET[3:0];
+      hold  <= RESET_ONSET[4];
     end else if (write_onset) begin
       onset <= command_data[3:0];
+      hold  <= command_data[4];
     end
   end
 
diff -ruN a/rtl/top/szd_top.sv b/rtl/top/szd_top.sv
--- a/rtl/top/szd_top.sv	2026-12-24 03:15:15.993652477 +0000
+++ b/rtl/top/szd_top.sv	2026-12-24 03:15:16.175774583 +0000
@@ -45,6 +45,7 @@
   logic [ 31:0] thr_on;
   logic [ 31:0] thr_off;
   logic [  3:0] onset;
+  logic         hold;
   logic [ 13:0] frame;
   logic [127:0] coefficients;
   logic         weight_request;
@@ -178,6 +179,7 @@
     .thr_on            (thr_on),
     .thr_off           (thr_off),
     .onset             (onset),
+    .hold              (hold),
     .frame             (frame),
     .coefficients      (coefficients),
     .weight_request    (weight_request),
@@ -268,6 +270,7 @@
     .thr_on         (thr_on),
     .thr_off        (thr_off),
     .onset          (onset),
+    .hold           (hold),
     .frame          (frame),
     .frame_advance  (frame_advance),
     .config_valid   (config_beat_valid),
@@ -389,6 +392,7 @@
     .chain_kind    (chain_kind[4]),
     .chain_enable  (chain_addr[4][0]),
     .chain_onset   (chain_addr[4][4:1]),
+    .chain_hold    (chain_addr[4][5]),
     .chain_data    (chain_data[4]),
     .score_valid   (score_valid[4]),
     .score         (score[4]),
