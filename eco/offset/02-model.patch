# ============================================================================
# 02-model.patch
# HOLD and the offset run in the reference model
# ============================================================================
diff -ruN a/model/szd_model_pkg.sv b/model/szd_model_pkg.sv
--- a/model/szd_model_pkg.sv
+++ b/model/szd_model_pkg.sv
@@ -20,6 +20,7 @@
   localparam logic [31:0] RESET_THR_ON  = 32'h0001_0000;
   localparam logic [31:0] RESET_THR_OFF = 32'h0000_8000;
   localparam logic [3:0]  RESET_ONSET   = 4'd1;
+  localparam logic        RESET_HOLD    = 1'b0;
 
   localparam logic [31:0] RESET_COEF [BANDS] = '{
     32'h03E6_3DF5, 32'h07C8_3D97, 32'h0D8B_3C96, 32'h1C2F_3750
@@ -255,6 +256,7 @@
     logic [15:0] addr_count;
     logic [7:0]  bpw [512];
     logic [3:0]  onset;
+    logic        hold;
     logic        alarm;
     int          run;
     logic [31:0] last_total;
@@ -298,6 +300,7 @@
       rsvd_count = 16'd0;
       addr_count = 16'd0;
       onset      = RESET_ONSET;
+      hold       = RESET_HOLD;
       alarm      = 1'b0;
       run        = 0;
       last_total = 32'd0;
@@ -458,17 +461,20 @@
     endfunction
 
     // The alarm rises once the total has reached THR_ON on ONSET frames in
-    // a row with the alarm low. ONSET 0 counts as 1.
+    // a row with the alarm low. With HOLD it also falls only once the total
+    // has been below THR_OFF on ONSET frames in a row. ONSET 0 counts as 1.
     function void onset_alarm(logic [31:0] total);
       int  needed;
       bit  above_on;
       bit  above_off;
+      bit  run_short;
       bit  next_alarm;
       needed     = (onset == 4'd0) ? 1 : int'(onset);
       above_on   = (total >= thr_on);
       above_off  = (total >= thr_off);
-      next_alarm = alarm ? above_off : (above_on && run + 1 >= needed);
-      run        = (!alarm && !next_alarm && above_on) ? run + 1 : 0;
+      run_short  = (run + 1 < needed);
+      next_alarm = alarm ? (above_off || (hold && run_short)) : (above_on && !run_short);
+      run        = (run_short && (alarm ? (hold && !above_off) : above_on)) ? run + 1 : 0;
       alarm      = next_alarm;
     endfunction
 
@@ -502,7 +508,10 @@
           14'h0008: drop_count = 16'd0;
           14'h0009: rsvd_count = 16'd0;
           14'h000A: addr_count = 16'd0;
-          14'h000B: onset      = data[3:0];
+          14'h000B: begin
+            onset = data[3:0];
+            hold  = data[4];
+          end
           default:  addr_count = inc_sat16(addr_count);
         endcase
       end
@@ -528,7 +537,7 @@
         14'h0008: return {16'd0, drop_count};
         14'h0009: return {16'd0, rsvd_count};
         14'h000A: return {16'd0, addr_count};
-        14'h000B: return {28'd0, onset};
+        14'h000B: return {27'd0, hold, onset};
         default: begin
           error = 1'b1;
           return 32'd0;
