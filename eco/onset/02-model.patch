# ============================================================================
# 02-model.patch
# Onset run in the reference model
# ============================================================================
diff -ruN a/model/szd_model_pkg.sv b/model/szd_model_pkg.sv
--- a/model/szd_model_pkg.sv
+++ b/model/szd_model_pkg.sv
@@ -19,6 +19,7 @@
   localparam logic [31:0] RESET_CTRL    = 32'h0000_0001;
   localparam logic [31:0] RESET_THR_ON  = 32'h0001_0000;
   localparam logic [31:0] RESET_THR_OFF = 32'h0000_8000;
+  localparam logic [3:0]  RESET_ONSET   = 4'd1;
 
   localparam logic [31:0] RESET_COEF [BANDS] = '{
     32'h03E6_3DF5, 32'h07C8_3D97, 32'h0D8B_3C96, 32'h1C2F_3750
@@ -253,7 +254,9 @@
     logic [15:0] rsvd_count;
     logic [15:0] addr_count;
     logic [7:0]  bpw [512];
+    logic [3:0]  onset;
     logic        alarm;
+    int          run;
     logic [31:0] last_total;
 
     // receiver
@@ -294,7 +297,9 @@
       drop_count = 16'd0;
       rsvd_count = 16'd0;
       addr_count = 16'd0;
+      onset      = RESET_ONSET;
       alarm      = 1'b0;
+      run        = 0;
       last_total = 32'd0;
 
       state      = EXPECT_HEADER;
@@ -444,7 +449,7 @@
       total      = add_sat32(power_score, chained);
       last_total = total;
 
-      alarm = alarm ? (total >= thr_off) : (total >= thr_on);
+      onset_alarm(total);
       if (enable) begin
         score_records.push_back({1'b0, alarm, frame, total});
       end
@@ -452,6 +457,21 @@
       frame = frame + 14'd1;
     endfunction
 
+    // The alarm rises once the total has reached THR_ON on ONSET frames in
+    // a row with the alarm low. ONSET 0 counts as 1.
+    function void onset_alarm(logic [31:0] total);
+      int  needed;
+      bit  above_on;
+      bit  above_off;
+      bit  next_alarm;
+      needed     = (onset == 4'd0) ? 1 : int'(onset);
+      above_on   = (total >= thr_on);
+      above_off  = (total >= thr_off);
+      next_alarm = alarm ? above_off : (above_on && run + 1 >= needed);
+      run        = (!alarm && !next_alarm && above_on) ? run + 1 : 0;
+      alarm      = next_alarm;
+    endfunction
+
     // ----------------------------------------------------------------------
     // Configuration
     // ----------------------------------------------------------------------
@@ -482,6 +502,7 @@
           14'h0008: drop_count = 16'd0;
           14'h0009: rsvd_count = 16'd0;
           14'h000A: addr_count = 16'd0;
+          14'h000B: onset      = data[3:0];
           default:  addr_count = inc_sat16(addr_count);
         endcase
       end
@@ -507,6 +528,7 @@
         14'h0008: return {16'd0, drop_count};
         14'h0009: return {16'd0, rsvd_count};
         14'h000A: return {16'd0, addr_count};
+        14'h000B: return {28'd0, onset};
         default: begin
           error = 1'b1;
           return 32'd0;
