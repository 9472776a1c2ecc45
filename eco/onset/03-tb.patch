# ============================================================================
# 03-tb.patch
# Onset runs in the top testbench
# ============================================================================
diff -ruN a/tb/top/szd_top_tb.sv b/tb/top/szd_top_tb.sv
--- a/tb/top/szd_top_tb.sv
+++ b/tb/top/szd_top_tb.sv
@@ -117,6 +117,18 @@
   logic [63:0] weight_words [4][512];
   bit          weight_dirty [4][512];
 
+  typedef struct {
+    logic [31:0] total;
+    bit          alarm;
+  } onset_step_t;
+
+  szd_scene    onset_scene;
+  onset_step_t onset_plan [$];
+  int          onset_agree;
+  bit          legacy_check;
+  bit          legacy_alarm;
+  logic [47:0] legacy_records [$];
+
   // ==========================================================================
   // Reporting
   // ==========================================================================
@@ -156,6 +168,9 @@
     if (record !== expected) begin
       fail($sformatf("got %s, expected %s", record_text(record), record_text(expected)));
     end
+    if (legacy_check) begin
+      check_legacy(record);
+    end
     if (verbose) begin
       $display("cycle %0d: %s, latency %0d", cycle, record_text(record), latency);
     end
@@ -297,6 +312,7 @@
         if (model.frames_done != frames_total) begin
           frame_end_cycle = cycle;
           note_alarm(alarm_before);
+          onset_frame_end(model.score_records.size() > score_total);
         end
         if (model.score_records.size() > score_total) begin
           latency_start.push_back(cycle);
@@ -326,6 +342,8 @@
       held                = 1'b0;
       model.reset();
       latency_start.delete();
+      legacy_records.delete();
+      legacy_alarm = 1'b0;
       gates_reset();
     end
     was_in_reset = in_reset;
@@ -1573,6 +1591,386 @@
   endtask
 
   // ==========================================================================
+  // Onset runs
+  // ==========================================================================
+
+  // The onset runs use the scene of the hysteresis run: every pole at zero
+  // and channels 0 and 1 of band 0 the only weighted pair. Channel 0 is held
+  // positive, and channel 1 is held positive in every counted frame and at
+  // zero otherwise, so after d counted frames since reset the total is
+  // floor((16129 d)^2 / 2^24), known before the frame is sent. Each frame's
+  // thresholds are written in the frame, relative to that total:
+  //
+  //   H   THR_ON at the total, THR_OFF below it
+  //   M   THR_OFF at the total, THR_ON one above it
+  //   L   both thresholds above the total
+  //   X   THR_ON at the total, THR_OFF one above it
+  //
+  // The total and alarm planned for each frame are checked against the
+  // model at the frame's end, and the records against the model as usual.
+  // Runs with ONSET other than 1 pass only if the ONSET bits of the
+  // thresholds beat cross all four partitions unchanged.
+
+  function automatic logic [31:0] onset_total(int agree);
+    longint sum;
+    sum = 64'sd16129 * agree;
+    return 32'((sum * sum) >> 24);
+  endfunction
+
+  // Pair weights and coefficients are lost in a reset, so this follows
+  // every reset of an onset run.
+  task automatic onset_start();
+    onset_scene = new(stimulus_random);
+    onset_scene.hold(0, 16'sd8000);
+    onset_agree = 0;
+    clear_weights();
+    set_pair(0, 0, 1, 1);
+    send_weights();
+    for (int band = 0; band < 4; band++) begin
+      send_write(ADDR_COEF0 + 14'(band), 32'd0);
+    end
+  endtask
+
+  // The writes go after the first sample set, while the previous frame is
+  // still in its sweep, so that a combiner reading the registers late
+  // fails. An onset or enable below 0 is not written. A late ONSET write
+  // follows the frame's last sample beat with no gaps, so that it lands
+  // while the frame's thresholds beat is still on the chain.
+  task automatic onset_frame(string level, bit alarm, int onset = -1, int enable = -1,
+                             bit counted = 1'b1, int late = -1);
+    onset_step_t step;
+    logic [31:0] thr_on;
+    logic [31:0] thr_off;
+
+    if (counted) begin
+      onset_agree++;
+    end
+    onset_scene.hold(1, counted ? 16'sd8000 : 16'sd0);
+    step.total = onset_total(onset_agree);
+    step.alarm = alarm;
+    case (level)
+      "H": begin
+        thr_on  = step.total;
+        thr_off = step.total - step.total / 4;
+      end
+      "M": begin
+        thr_on  = step.total + 32'd1;
+        thr_off = step.total;
+      end
+      "L": begin
+        thr_on  = step.total + 32'd7;
+        thr_off = step.total + 32'd1;
+      end
+      "X": begin
+        thr_on  = step.total;
+        thr_off = step.total + 32'd1;
+      end
+      default: fail($sformatf("bench: unknown onset level %s", level));
+    endcase
+    onset_plan.push_back(step);
+
+    send_set(onset_scene);
+    send_write(ADDR_THR_ON, thr_on);
+    send_write(ADDR_THR_OFF, thr_off);
+    if (onset >= 0) begin
+      send_write(ADDR_ONSET, 32'(onset));
+    end
+    if (enable >= 0) begin
+      send_write(ADDR_CTRL, 32'(enable));
+    end
+    send_set(onset_scene);
+    send_set(onset_scene);
+    send_set(onset_scene);
+    if (late >= 0) begin
+      push_beat(header(KIND_WRITE, ADDR_ONSET), 0);
+      push_beat({16'(late), 16'h0000}, 0);
+      push_beat(32'h0000_0000, 0);
+    end
+  endtask
+
+  // Release 1.2's alarm is kept beside the model's for onset_one.
+  task automatic onset_frame_end(bit recorded);
+    onset_step_t step;
+    legacy_alarm = legacy_alarm ? (model.last_total >= model.thr_off)
+                                : (model.last_total >= model.thr_on);
+    if (legacy_check && recorded) begin
+      legacy_records.push_back({1'b0, legacy_alarm, model.frame - 14'd1, model.last_total});
+    end
+    if (onset_plan.size() == 0) begin
+      return;
+    end
+    step = onset_plan.pop_front();
+    if (verbose) begin
+      $display("cycle %0d: frame %0d ends, ONSET %0d, total %0d, alarm %0d", cycle,
+               model.frame - 14'd1, model.onset, model.last_total, model.alarm);
+    end
+    if (model.last_total !== step.total || model.alarm !== step.alarm) begin
+      fail($sformatf("bench: frame %0d has total %0d and alarm %0d in the model, planned %0d and %0d",
+                     model.frame - 14'd1, model.last_total, model.alarm, step.total, step.alarm));
+    end
+  endtask
+
+  task automatic check_legacy(logic [47:0] record);
+    logic [47:0] expected;
+    if (legacy_records.size() == 0) begin
+      fail($sformatf("%s has no record under the release 1.2 rule", record_text(record)));
+      return;
+    end
+    expected = legacy_records.pop_front();
+    if (record !== expected) begin
+      fail($sformatf("got %s, the release 1.2 rule gives %s", record_text(record),
+                     record_text(expected)));
+    end
+  endtask
+
+  task automatic onset_done();
+    wait_drained();
+    if (onset_plan.size() != 0) begin
+      fail($sformatf("bench: %0d planned frames never ended", onset_plan.size()));
+    end
+  endtask
+
+  // ONSET at its reset value, then written to 1 after another value: the
+  // records follow release 1.2's hysteresis rule exactly.
+  // Every onset run in turn, each from its own reset, as one entry of the
+  // sign-off bench, whose run count is bounded
+  task automatic run_onset();
+    run_onset_one();
+    wait_drained();
+    legacy_check = 1'b0;
+    run_onset_three();
+    wait_drained();
+    run_onset_limits();
+    wait_drained();
+    run_onset_write_last();
+    wait_drained();
+    run_onset_lowered();
+    wait_drained();
+    run_onset_alarm_high();
+    wait_drained();
+    run_onset_disabled();
+    wait_drained();
+    run_onset_reset();
+  endtask
+
+  task automatic run_onset_one();
+    start_run();
+    legacy_check = 1'b1;
+    onset_start();
+    send_read(ADDR_ONSET);
+
+    onset_frame("M", 0);
+    onset_frame("X", 1);
+    onset_frame("M", 1);
+    onset_frame("H", 1);
+    onset_frame("X", 0);
+    onset_frame("M", 0);
+    onset_frame("H", 1);
+    onset_frame("L", 0);
+
+    send_write(ADDR_ONSET, 32'd9);
+    send_write(ADDR_ONSET, 32'd1);
+    send_read(ADDR_ONSET);
+    onset_frame("M", 0);
+    onset_frame("H", 1, 1);
+    onset_frame("M", 1);
+    onset_frame("L", 0);
+    onset_frame("X", 1);
+    onset_done();
+  endtask
+
+  // A run of two broken by a frame below THR_ON, then a run of three
+  task automatic run_onset_three();
+    start_run();
+    det_ready_percent = 70;
+    onset_start();
+    send_write(ADDR_ONSET, 32'd3);
+
+    onset_frame("M", 0);
+    onset_frame("H", 0);
+    onset_frame("X", 0);
+    onset_frame("M", 0);
+    onset_frame("H", 0);
+    onset_frame("X", 0);
+    onset_frame("H", 1);
+    onset_frame("M", 1);
+    onset_frame("L", 0);
+    onset_frame("H", 0);
+    onset_done();
+  endtask
+
+  // ONSET 0 and ONSET 15, each written with upper bits set. The frame on
+  // which the alarm falls carries ONSET 15 but does not count.
+  task automatic run_onset_limits();
+    start_run();
+    onset_start();
+    send_write(ADDR_ONSET, 32'hFFFF_FFF0);
+    send_read(ADDR_ONSET);
+    send_write(ADDR_ONSET + 14'd1, 32'd1);
+    send_read(ADDR_ADDR_COUNT);
+    onset_frame("M", 0);
+    onset_frame("H", 1);
+
+    send_write(ADDR_ONSET, 32'hA5A5_A5AF);
+    send_read(ADDR_ONSET);
+    send_read(ADDR_ADDR_COUNT);
+    onset_frame("X", 0);
+    for (int frame = 1; frame < 15; frame++) begin
+      onset_frame((frame % 3 == 0) ? "X" : "H", 0);
+    end
+    onset_frame("H", 1);
+    onset_done();
+  endtask
+
+  // ONSET writes right after a frame's last sample beat, raising it while
+  // the frame completes a run and lowering it while the frame does not
+  task automatic run_onset_write_last();
+    start_run();
+    onset_start();
+    send_write(ADDR_ONSET, 32'd3);
+
+    onset_frame("H", 0);
+    onset_frame("H", 0);
+    onset_frame("H", 1, -1, -1, 1'b1, 15);
+    onset_frame("L", 0);
+    onset_frame("H", 0);
+    onset_frame("H", 0, -1, -1, 1'b1, 1);
+    onset_frame("H", 1);
+    send_read(ADDR_ONSET);
+    onset_done();
+  endtask
+
+  // ONSET changed in the middle of runs: lowered below R + 1, raised, and
+  // lowered to R + 1, then lowered on a frame below THR_ON
+  task automatic run_onset_lowered();
+    start_run();
+    onset_start();
+    send_write(ADDR_ONSET, 32'd9);
+
+    onset_frame("H", 0);
+    onset_frame("H", 0);
+    onset_frame("H", 0);
+    onset_frame("H", 0);
+    onset_frame("H", 1, 2);
+    onset_frame("L", 0, 2);
+
+    onset_frame("H", 0);
+    onset_frame("H", 0, 4);
+    onset_frame("H", 1, 3);
+    onset_frame("L", 0, 9);
+
+    onset_frame("H", 0);
+    onset_frame("H", 0);
+    onset_frame("H", 0);
+    onset_frame("M", 0, 2);
+    onset_frame("H", 0);
+    onset_frame("H", 1);
+    onset_done();
+  endtask
+
+  // Frames reaching THR_ON while the alarm is high, a fall on a frame that
+  // reaches THR_ON but not THR_OFF, then a fresh run of three
+  task automatic run_onset_alarm_high();
+    start_run();
+    onset_start();
+    send_write(ADDR_ONSET, 32'd3);
+
+    onset_frame("H", 0);
+    onset_frame("H", 0);
+    onset_frame("H", 1);
+    onset_frame("H", 1);
+    onset_frame("M", 1);
+    onset_frame("H", 1);
+    onset_frame("X", 0);
+    onset_frame("H", 0);
+    onset_frame("H", 0);
+    onset_frame("H", 1);
+    onset_done();
+  endtask
+
+  // Frames sent with CTRL.enable at 0 leave no record, so their run and
+  // alarm are seen in the next enabled frame.
+  task automatic run_onset_disabled();
+    start_run();
+    det_ready_percent = 80;
+    onset_start();
+    send_write(ADDR_ONSET, 32'd3);
+
+    onset_frame("H", 0);
+    onset_frame("H", 0, -1, 0);
+    onset_frame("H", 1, -1, 1);
+    onset_frame("L", 0, -1, 0);
+    onset_frame("M", 0, -1, 1);
+
+    onset_frame("H", 0);
+    onset_frame("M", 0, -1, 0);
+    onset_frame("H", 0, -1, 1);
+    onset_frame("H", 0);
+    onset_frame("H", 1);
+
+    onset_frame("L", 0);
+    onset_frame("H", 0, -1, 0);
+    onset_frame("H", 0);
+    onset_frame("H", 1);
+    onset_frame("M", 1, -1, 1);
+    onset_done();
+  endtask
+
+  // Resets in the middle of runs and with the alarm high. The frame after
+  // the first reset is offered through it, so its header is taken in the
+  // first cycle after clearing. Its pair weights are zero after the reset,
+  // so its total is 0, and THR_ON is written to 0 within the frame.
+  task automatic run_onset_reset();
+    start_run();
+    onset_start();
+    send_write(ADDR_ONSET, 32'd3);
+    onset_frame("H", 0);
+    onset_frame("H", 0);
+    wait_drained();
+
+    // cut frame
+    send_set(onset_scene);
+    push_beat(header(KIND_SAMPLES, 14'd0), pick(config_gap_min, config_gap_max));
+    for (int index = 0; index < 30; index++) begin
+      push_beat(onset_scene.beat(index), pick(sample_gap_min, sample_gap_max));
+    end
+    wait_sent();
+    reset_left = 3;
+    while (since_reset != 0) begin
+      @(posedge clk);
+    end
+    onset_agree    = 0;
+    config_gap_max = 0;
+    onset_frame("H", 1, -1, -1, 1'b0);
+    config_gap_max = 3;
+    wait_clear();
+    send_read(ADDR_ONSET);
+    onset_frame("L", 0, -1, -1, 1'b0);
+    wait_drained();
+
+    onset_start();
+    send_write(ADDR_ONSET, 32'd3);
+    onset_frame("H", 0);
+    onset_frame("H", 0);
+    wait_drained();
+    reset_now(2);
+
+    onset_start();
+    send_write(ADDR_ONSET, 32'd3);
+    onset_frame("H", 0);
+    onset_frame("H", 0);
+    onset_frame("H", 1);
+    wait_drained();
+    reset_now(5);
+
+    onset_start();
+    send_read(ADDR_ONSET);
+    onset_frame("M", 0);
+    onset_frame("H", 1);
+    onset_done();
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -1604,6 +2002,9 @@
     alarm_between        = 0;
     alarm_held           = 0;
     alarm_kept_off       = 0;
+    onset_agree          = 0;
+    legacy_check         = 1'b0;
+    legacy_alarm         = 1'b0;
     current_valid        = 1'b0;
     gap_left             = 0;
     reset_left           = 0;
@@ -1626,22 +2027,34 @@
     if (test_name == "workload") begin
       watchdog = 64'd1600000;
     end
+    if (test_name == "onset") begin
+      watchdog = 64'd4000000;
+    end
     void'($value$plusargs("watchdog=%d", watchdog));
 
     case (test_name)
-      "workload":      run_workload();
-      "reset_traffic": run_reset_traffic();
-      "reset_packet":  run_reset_packet();
-      "short_reset":   run_short_reset();
-      "reads":         run_reads();
-      "backpressure":  run_backpressure();
-      "ordering":      run_ordering();
-      "wrap":          run_wrap();
-      "random":        run_random();
-      "saturate":      run_saturate();
-      "hysteresis":    run_hysteresis();
-      "xcheck":        run_xcheck();
-      default:         fail($sformatf("unknown test %s", test_name));
+      "workload":         run_workload();
+      "reset_traffic":    run_reset_traffic();
+      "reset_packet":     run_reset_packet();
+      "short_reset":      run_short_reset();
+      "reads":            run_reads();
+      "backpressure":     run_backpressure();
+      "ordering":         run_ordering();
+      "wrap":             run_wrap();
+      "random":           run_random();
+      "saturate":         run_saturate();
+      "hysteresis":       run_hysteresis();
+      "xcheck":           run_xcheck();
+      "onset_one":        run_onset_one();
+      "onset_three":      run_onset_three();
+      "onset_limits":     run_onset_limits();
+      "onset_write_last": run_onset_write_last();
+      "onset_lowered":    run_onset_lowered();
+      "onset_alarm_high": run_onset_alarm_high();
+      "onset_disabled":   run_onset_disabled();
+      "onset_reset":      run_onset_reset();
+      "onset":            run_onset();
+      default:            fail($sformatf("unknown test %s", test_name));
     endcase
     wait_drained();
     wait_cycles(2000);
diff -ruN a/tb/top/szd_top_tb_pkg.sv b/tb/top/szd_top_tb_pkg.sv
--- a/tb/top/szd_top_tb_pkg.sv
+++ b/tb/top/szd_top_tb_pkg.sv
@@ -24,6 +24,7 @@
   localparam logic [13:0] ADDR_DROP_COUNT = 14'h0008;
   localparam logic [13:0] ADDR_RSVD_COUNT = 14'h0009;
   localparam logic [13:0] ADDR_ADDR_COUNT = 14'h000A;
+  localparam logic [13:0] ADDR_ONSET      = 14'h000B;
 
   localparam real PI = 3.14159265358979;
 
