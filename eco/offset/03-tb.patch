# ============================================================================
# 03-tb.patch
# Offset runs and record dumps in the top testbench
# ============================================================================
diff -ruN a/tb/top/szd_top_records.sv b/tb/top/szd_top_records.sv
--- a/tb/top/szd_top_records.sv
+++ b/tb/top/szd_top_records.sv
@@ -0,0 +1,38 @@
+`timescale 1ns / 1ps
+// ============================================================================
+// szd_top_records.sv
+// Top testbench with its detection records written to a file
+// ============================================================================
+
+module szd_top_records;
+
+  szd_top_tb bench ();
+
+  string  path;
+  int     file;
+  longint cycle = 0;
+
+  initial begin
+    if (!$value$plusargs("records=%s", path)) begin
+      path = "records.txt";
+    end
+    file = $fopen(path, "w");
+    if (file == 0) begin
+      $display("BENCH FAIL cannot write %s", path);
+      $finish;
+    end
+  end
+
+  // Every transfer at det_data, with the cycle of its edge
+  always @(posedge bench.clk) begin
+    cycle++;
+    if (bench.det_valid === 1'b1 && bench.det_ready === 1'b1) begin
+      $fdisplay(file, "%0d %012h", cycle, bench.det_data);
+    end
+  end
+
+  final begin
+    $fclose(file);
+  end
+
+endmodule
diff -ruN a/tb/top/szd_top_tb.sv b/tb/top/szd_top_tb.sv
--- a/tb/top/szd_top_tb.sv
+++ b/tb/top/szd_top_tb.sv
@@ -125,6 +125,7 @@
   szd_scene    onset_scene;
   onset_step_t onset_plan [$];
   int          onset_agree;
+  bit          onset_window [$];
   bit          legacy_check;
   bit          legacy_alarm;
   logic [47:0] legacy_records [$];
@@ -313,6 +314,7 @@
           frame_end_cycle = cycle;
           note_alarm(alarm_before);
           onset_frame_end(model.score_records.size() > score_total);
+          check_run(alarm_before);
         end
         if (model.score_records.size() > score_total) begin
           latency_start.push_back(cycle);
@@ -1597,9 +1599,10 @@
   // The onset runs use the scene of the hysteresis run: every pole at zero
   // and channels 0 and 1 of band 0 the only weighted pair. Channel 0 is held
   // positive, and channel 1 is held positive in every counted frame and at
-  // zero otherwise, so after d counted frames since reset the total is
-  // floor((16129 d)^2 / 2^24), known before the frame is sent. Each frame's
-  // thresholds are written in the frame, relative to that total:
+  // zero otherwise, so with d counted frames among the last 32 since reset
+  // the total is floor((16129 d)^2 / 2^24), known before the frame is sent.
+  // Each frame's thresholds are written in the frame, relative to that
+  // total:
   //
   //   H   THR_ON at the total, THR_OFF below it
   //   M   THR_OFF at the total, THR_ON one above it
@@ -1623,6 +1626,7 @@
     onset_scene = new(stimulus_random);
     onset_scene.hold(0, 16'sd8000);
     onset_agree = 0;
+    onset_window.delete();
     clear_weights();
     set_pair(0, 0, 1, 1);
     send_weights();
@@ -1645,6 +1649,10 @@
     if (counted) begin
       onset_agree++;
     end
+    onset_window.push_back(counted);
+    if (onset_window.size() > 32 && onset_window.pop_front()) begin
+      onset_agree--;
+    end
     onset_scene.hold(1, counted ? 16'sd8000 : 16'sd0);
     step.total = onset_total(onset_agree);
     step.alarm = alarm;
@@ -1701,8 +1709,9 @@
     end
     step = onset_plan.pop_front();
     if (verbose) begin
-      $display("cycle %0d: frame %0d ends, ONSET %0d, total %0d, alarm %0d", cycle,
-               model.frame - 14'd1, model.onset, model.last_total, model.alarm);
+      $display("cycle %0d: frame %0d ends, ONSET %0d, HOLD %0d, total %0d, alarm %0d, R %0d", cycle,
+               model.frame - 14'd1, model.onset, model.hold, model.last_total, model.alarm,
+               model.run);
     end
     if (model.last_total !== step.total || model.alarm !== step.alarm) begin
       fail($sformatf("bench: frame %0d has total %0d and alarm %0d in the model, planned %0d and %0d",
@@ -1971,6 +1980,289 @@
   endtask
 
   // ==========================================================================
+  // Offset runs
+  // ==========================================================================
+
+  // The offset runs use the onset scene and levels. HOLD is bit 4 of ONSET.
+  // A plan lists frames, each a level and its planned alarm, followed by
+  // any of these:
+  //
+  //   oN   ONSET N written in the frame with HOLD clear
+  //   hN   ONSET N written in the frame with HOLD set
+  //   w    the next write goes right after the frame's last sample beat
+  //   d e  CTRL.enable written to 0 or 1 in the frame
+  //   r    reads of THR_ON and of a band 1 pair weight after the frame
+  //
+  // "H0 L1h3 L0wo3" is a frame at H with the alarm low, then a frame at L
+  // that writes ONSET 3 with HOLD and keeps the alarm high, then a frame at
+  // L that lowers the alarm and is followed by a write of ONSET 3 without
+  // HOLD. Each plan is taken by one call, to keep the bench's build small.
+  localparam int HOLD = 16;
+
+  task automatic offset_frames(string plan);
+    int    index;
+    int    number;
+    int    digits;
+    byte   code;
+    string level;
+    bit    alarm;
+    bit    late;
+    bit    reads;
+    int    onset;
+    int    enable;
+    int    late_onset;
+
+    index = 0;
+    while (index < plan.len()) begin
+      if (plan[index] == " ") begin
+        index++;
+        continue;
+      end
+      if (index + 1 >= plan.len() || !(plan[index + 1] inside {"0", "1"})) begin
+        fail($sformatf("bench: malformed frame at %0d of plan '%s'", index, plan));
+        return;
+      end
+      level      = plan.substr(index, index);
+      alarm      = (plan[index + 1] == "1");
+      late       = 1'b0;
+      reads      = 1'b0;
+      onset      = -1;
+      enable     = -1;
+      late_onset = -1;
+      index += 2;
+
+      // modifiers
+      while (index < plan.len() && plan[index] != " ") begin
+        code = plan[index];
+        index++;
+        case (code)
+          "w": late = 1'b1;
+          "d": enable = 0;
+          "e": enable = 1;
+          "r": reads = 1'b1;
+          "o", "h": begin
+            number = 0;
+            digits = 0;
+            while (index < plan.len() && plan[index] >= "0" && plan[index] <= "9") begin
+              number = 10 * number + (int'(plan[index]) - 48);
+              digits++;
+              index++;
+            end
+            if (digits == 0) begin
+              fail($sformatf("bench: ONSET value missing at %0d of plan '%s'", index, plan));
+              return;
+            end
+            if (code == "h") begin
+              number += HOLD;
+            end
+            if (late) begin
+              late_onset = number;
+            end else begin
+              onset = number;
+            end
+            late = 1'b0;
+          end
+          default: begin
+            fail($sformatf("bench: unknown modifier at %0d of plan '%s'", index - 1, plan));
+            return;
+          end
+        endcase
+      end
+
+      onset_frame(level, alarm, onset, enable, 1'b1, late_onset);
+      if (reads) begin
+        send_read(ADDR_THR_ON, 0);
+        send_read(pairw_addr(1, 0, 0), 0);
+      end
+    end
+  endtask
+
+  // The model's run obeys the rule's bounds in every frame of every run.
+  task automatic check_run(bit alarm_before);
+    if (model.run > 14 || (model.alarm != alarm_before && model.run != 0)) begin
+      fail($sformatf("bench: the model's R is %0d after frame %0d, whose alarm went from %0d to %0d",
+                     model.run, model.frame - 14'd1, alarm_before, model.alarm));
+    end
+  endtask
+
+  // Offset runs of three frames, broken by frames at or above THR_OFF, with
+  // an onset run of full length after every fall
+  task automatic run_offset_run();
+    start_run();
+    det_ready_percent = 70;
+    onset_start();
+    send_write(ADDR_ONSET, HOLD + 3);
+    offset_frames({"H0 H0 H1 L1 L1 L0 H0 H0 H1 L1 M1 X1 L1 L0 H0 H0 H1 ",
+                   "H1 H1 H1 H1 L1 L1 L0 M0 H0 H0 H1 X1 X1 X0"});
+    onset_done();
+  endtask
+
+  // HOLD set and cleared while an onset run counts, which keeps R, and set
+  // on a frame below THR_OFF with the alarm high
+  task automatic run_offset_hold_set();
+    start_run();
+    onset_start();
+    send_write(ADDR_ONSET, 32'd3);
+    offset_frames("H0 H0h3 H1 L1 L1 L0 H0o3 H0h3 H1 M1o3 L1h3 L1 L0");
+    onset_done();
+  endtask
+
+  // HOLD cleared in offset runs. On a frame below THR_OFF the alarm falls on
+  // that frame, and on a frame at THR_OFF it stays and R restarts.
+  task automatic run_offset_hold_cleared();
+    start_run();
+    onset_start();
+    send_write(ADDR_ONSET, HOLD + 4);
+    offset_frames({"H0 H0 H0 H1 L1 L1 L0o4 H0 H0 H0 H1 L0 ",
+                   "H0 H0 H0 H1 L1h4 M1o4 X0 H0 H0 H0 H1"});
+    onset_done();
+  endtask
+
+  // ONSET lowered in offset runs to R + 1, below it and to 0, raised in one,
+  // and lowered on a frame at THR_OFF, which resets R
+  task automatic run_offset_lowered();
+    start_run();
+    onset_start();
+    send_write(ADDR_ONSET, HOLD + 5);
+    offset_frames({"H0 H0 H0 H0 H1 L1 L1 L0h3 H0 H0 H1 L1 L1 L0h1 ",
+                   "X1 L1h4 L1h7 L1 L0h2 H0 H1 L1 M1h1 L0 H0h3 H0 H1 L1 L0h0"});
+    onset_done();
+  endtask
+
+  // With ONSET at 0 or 1 and HOLD set, written with upper bits, the records
+  // follow release 1.2's hysteresis rule.
+  task automatic run_offset_no_effect();
+    start_run();
+    legacy_check = 1'b1;
+    onset_start();
+    send_write(ADDR_ONSET, 32'hFFFF_FFF0);
+    send_read(ADDR_ONSET);
+    offset_frames("M0 X1 M1 H1 X0 M0 H1 L0");
+    send_write(ADDR_ONSET, 32'h0000_0031);
+    send_read(ADDR_ONSET);
+    offset_frames("M0 H1 L0 X1 X0 H1 M1 L0 X1 L0");
+    onset_done();
+    legacy_check = 1'b0;
+  endtask
+
+  // ONSET 15 with HOLD: R reaches 14 in an onset run and in an offset run.
+  // ONSET 2 then shows that R is 0 after the fall. The window of 32 slots
+  // wraps in this run.
+  task automatic run_offset_limits();
+    string plan;
+    start_run();
+    onset_start();
+    send_write(ADDR_ONSET, 32'hFFFF_FFFF);
+    send_read(ADDR_ONSET);
+
+    plan = "";
+    for (int frame = 1; frame < 15; frame++) begin
+      plan = {plan, (frame % 4 == 0) ? "X0 " : "H0 "};
+    end
+    plan = {plan, "H1 "};
+    for (int frame = 1; frame < 15; frame++) begin
+      plan = {plan, (frame % 4 == 0) ? "X1 " : "L1 "};
+    end
+    offset_frames({plan, "L0 H0h2 H1 L1 L0"});
+    onset_done();
+  endtask
+
+  // ONSET writes right after a frame's last sample beat that set HOLD, clear
+  // it, and lower ONSET in an offset run. Each applies from the next frame.
+  task automatic run_offset_write_last();
+    start_run();
+    onset_start();
+    send_write(ADDR_ONSET, 32'd3);
+    offset_frames("H0 H0 H1 L0wh3 H0 H0 H1 L1wo3 L0 H0h5 H0 H0 H0 H1 L1 L1wh2 L0");
+    send_read(ADDR_ONSET);
+    onset_done();
+  endtask
+
+  // Resets in offset runs, between frames and right after a frame's last
+  // sample beat with its record still in flight. After each, ONSET reads 1
+  // and the alarm falls on the first frame below THR_OFF.
+  task automatic run_offset_reset();
+    start_run();
+    onset_start();
+    send_write(ADDR_ONSET, HOLD + 3);
+    offset_frames("H0 H0 H1 L1");
+    wait_drained();
+    reset_now(4);
+
+    onset_start();
+    send_read(ADDR_ONSET);
+    offset_frames("M0 X1 L0 H0h3 H0 H1 L1 L1");
+    wait_frames(8);
+    reset_now(2);
+
+    onset_start();
+    send_read(ADDR_ONSET);
+    offset_frames("M0 X1 L0 H0h2 H1 L1 L0");
+    onset_done();
+  endtask
+
+  // Frames with CTRL.enable at 0 leave no record but count in the offset
+  // run, so the fall shows in the next enabled frame.
+  task automatic run_offset_disabled();
+    start_run();
+    det_ready_percent = 80;
+    onset_start();
+    send_write(ADDR_ONSET, HOLD + 3);
+    offset_frames("H0 H0 H1 L1d L1e L0 H0 H0d H1e X1d X1 X0e M0");
+    onset_done();
+  endtask
+
+  // ONSET reads return bits [4:0] of the last write whatever its upper bits,
+  // and a value written with them set acts.
+  task automatic run_offset_readback();
+    logic [31:0] values [6] = '{32'hFFFF_FFFF, 32'h0000_0020, 32'h0000_0010, 32'hFFFF_FFE7,
+                                32'h0000_0001, 32'hA5A5_A5B2};
+    start_run();
+    onset_start();
+    foreach (values[index]) begin
+      send_write(ADDR_ONSET, values[index]);
+      send_read(ADDR_ONSET);
+    end
+    send_read(ADDR_ADDR_COUNT);
+    offset_frames("H0 H1 L1 L0");
+    send_write(ADDR_ONSET, 32'h5A5A_5AE2);
+    send_read(ADDR_ONSET);
+    offset_frames("H0 H1 L0");
+    onset_done();
+  endtask
+
+  // HOLD comes from bit 5 of the thresholds beat only. With HOLD set, frames
+  // 0 to 5 send frame-end beats with bit 5 at 0, and read-data beats with
+  // bit 5 at 0 follow each of them. With HOLD clear, frames 38 to 45 send
+  // frame-end beats with bit 5 at 1. Phasor beats carry both values in
+  // every frame.
+  task automatic run_offset_chain();
+    start_run();
+    onset_start();
+    send_write(ADDR_ONSET, HOLD + 3);
+    offset_frames("H0r H0r H1r L1r L1r L0r");
+    send_write(ADDR_FRAME, 32'd38);
+    send_write(ADDR_ONSET, 32'd3);
+    offset_frames("H0 H0 H1 L0 H0 H0 H1 X0");
+    onset_done();
+  endtask
+
+  // Every offset case in one run, each from a reset of its own
+  task automatic run_offset();
+    run_offset_run();
+    run_offset_hold_set();
+    run_offset_hold_cleared();
+    run_offset_lowered();
+    run_offset_no_effect();
+    run_offset_limits();
+    run_offset_write_last();
+    run_offset_reset();
+    run_offset_disabled();
+    run_offset_readback();
+    run_offset_chain();
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -2030,31 +2322,49 @@
     if (test_name == "onset") begin
       watchdog = 64'd4000000;
     end
+    if (test_name.substr(0, 6) == "offset_") begin
+      watchdog = 64'd1600000;
+    end
+    if (test_name == "offset") begin
+      watchdog = 64'd8000000;
+    end
     void'($value$plusargs("watchdog=%d", watchdog));
 
     case (test_name)
-      "workload":         run_workload();
-      "reset_traffic":    run_reset_traffic();
-      "reset_packet":     run_reset_packet();
-      "short_reset":      run_short_reset();
-      "reads":            run_reads();
-      "backpressure":     run_backpressure();
-      "ordering":         run_ordering();
-      "wrap":             run_wrap();
-      "random":           run_random();
-      "saturate":         run_saturate();
-      "hysteresis":       run_hysteresis();
-      "xcheck":           run_xcheck();
-      "onset_one":        run_onset_one();
-      "onset_three":      run_onset_three();
-      "onset_limits":     run_onset_limits();
-      "onset_write_last": run_onset_write_last();
-      "onset_lowered":    run_onset_lowered();
-      "onset_alarm_high": run_onset_alarm_high();
-      "onset_disabled":   run_onset_disabled();
-      "onset_reset":      run_onset_reset();
-      "onset":            run_onset();
-      default:            fail($sformatf("unknown test %s", test_name));
+      "workload":            run_workload();
+      "reset_traffic":       run_reset_traffic();
+      "reset_packet":        run_reset_packet();
+      "short_reset":         run_short_reset();
+      "reads":               run_reads();
+      "backpressure":        run_backpressure();
+      "ordering":            run_ordering();
+      "wrap":                run_wrap();
+      "random":              run_random();
+      "saturate":            run_saturate();
+      "hysteresis":          run_hysteresis();
+      "xcheck":              run_xcheck();
+      "onset_one":           run_onset_one();
+      "onset_three":         run_onset_three();
+      "onset_limits":        run_onset_limits();
+      "onset_write_last":    run_onset_write_last();
+      "onset_lowered":       run_onset_lowered();
+      "onset_alarm_high":    run_onset_alarm_high();
+      "onset_disabled":      run_onset_disabled();
+      "onset_reset":         run_onset_reset();
+      "onset":               run_onset();
+      "offset_run":          run_offset_run();
+      "offset_hold_set":     run_offset_hold_set();
+      "offset_hold_cleared": run_offset_hold_cleared();
+      "offset_lowered":      run_offset_lowered();
+      "offset_no_effect":    run_offset_no_effect();
+      "offset_limits":       run_offset_limits();
+      "offset_write_last":   run_offset_write_last();
+      "offset_reset":        run_offset_reset();
+      "offset_disabled":     run_offset_disabled();
+      "offset_readback":     run_offset_readback();
+      "offset_chain":        run_offset_chain();
+      "offset":              run_offset();
+      default:               fail($sformatf("unknown test %s", test_name));
     endcase
     wait_drained();
     wait_cycles(2000);
