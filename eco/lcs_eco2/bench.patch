diff --git a/design.json b/design.json
index 92d0ead..2a3ee4f 100644
--- a/design.json
+++ b/design.json
@@ -56,6 +56,7 @@
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=rounding +seed=11",
+      "+test=shadow_penalty +seed=12",
       "+test=workload +seed=1",
       "+test=malformed +seed=2",
       "+test=truncated +seed=3",
diff --git a/tb/lcs_tb.sv b/tb/lcs_tb.sv
index 97636b0..9c3689c 100644
--- a/tb/lcs_tb.sv
+++ b/tb/lcs_tb.sv
@@ -327,6 +327,7 @@ module lcs_tb;
       10'h004: begin
         value.step_penalty = data[3:0];
         value.flat_cost = data[7:4];
+        value.shadow_penalty = data[11:8];
       end
       default: ;
     endcase
@@ -347,7 +348,7 @@ module lcs_tb;
       10'h001: return {21'd0, reg_now.qshift, reg_now.sheath_bins};
       10'h002: return {21'd0, reg_now.shadow_length};
       10'h003: return {14'd0, reg_now.shadow_threshold};
-      10'h004: return {20'd0, 4'd0, reg_now.flat_cost, reg_now.step_penalty};
+      10'h004: return {20'd0, reg_now.shadow_penalty, reg_now.flat_cost, reg_now.step_penalty};
       10'h005: return {31'd0, status_core_reset};
       10'h006: return (count_frames > 65535) ? 32'd65535 : 32'(count_frames);
       10'h007: return (count_dropped > 65535) ? 32'd65535 : 32'(count_dropped);
@@ -1011,7 +1012,7 @@ module lcs_tb;
     apb_write(REG_EDGE, {21'd0, value.qshift, value.sheath_bins});
     apb_write(REG_SHADOW_LENGTH, {21'd0, value.shadow_length});
     apb_write(REG_SHADOW_THRESHOLD, {14'd0, value.shadow_threshold});
-    apb_write(REG_SEARCH, {24'd0, value.flat_cost, value.step_penalty});
+    apb_write(REG_SEARCH, {20'd0, value.shadow_penalty, value.flat_cost, value.step_penalty});
     apb_write(REG_CTRL, {31'd0, value.enable});
   endtask
 
@@ -1107,6 +1108,7 @@ module lcs_tb;
     value.shadow_threshold = 18'(random_range(0, 60000));
     value.step_penalty = 4'(random_range(0, 15));
     value.flat_cost = 4'(random_range(0, 15));
+    value.shadow_penalty = value.step_penalty;
     return value;
   endfunction
 
@@ -1120,6 +1122,7 @@ module lcs_tb;
     value.shadow_threshold = shadows ? 18'(TRACK_WINDOW_LENGTH * TRACK_LEVEL) : 18'd0;
     value.step_penalty = 4'(penalty);
     value.flat_cost = 4'(flat);
+    value.shadow_penalty = 4'(penalty);
     return value;
   endfunction
 
@@ -1162,6 +1165,7 @@ module lcs_tb;
 
   `include "lcs_tb_tests.svh"
   `include "lcs_tb_rounding.svh"
+  `include "lcs_tb_shadow.svh"
 
   // watchdog
 
diff --git a/tb/lcs_tb_frames.svh b/tb/lcs_tb_frames.svh
index edc94b2..e27e3f5 100644
--- a/tb/lcs_tb_frames.svh
+++ b/tb/lcs_tb_frames.svh
@@ -292,6 +292,8 @@ function automatic bit load_case(string name);
       case_setting[index].shadow_threshold = 18'(values[3]);
       case_setting[index].step_penalty = 4'(values[4]);
       case_setting[index].flat_cost = 4'(values[5]);
+      // the case files give no shadow penalty, so their contours take its reset value
+      case_setting[index].shadow_penalty = RESET_SETTINGS.shadow_penalty;
     end else if (line.len() >= 14 && line.substr(0, 13) == "# frame crc32 ") begin
       if (index < 0 || $sscanf(line.substr(14, line.len() - 1), "%h", crc) != 1) break;
       case_crc[index] = crc;
diff --git a/tb/lcs_tb_model.svh b/tb/lcs_tb_model.svh
index 8bdd7fa..384fa7e 100644
--- a/tb/lcs_tb_model.svh
+++ b/tb/lcs_tb_model.svh
@@ -12,11 +12,13 @@ typedef struct packed {
   logic [17:0] shadow_threshold;
   logic [3:0]  step_penalty;
   logic [3:0]  flat_cost;
+  logic [3:0]  shadow_penalty;
 } settings_t;
 
 localparam settings_t RESET_SETTINGS = '{
   enable: 1'b0, sheath_bins: 8'd16, qshift: 3'd7, shadow_length: 11'd256,
-  shadow_threshold: 18'd8192, step_penalty: 4'd4, flat_cost: 4'd8};
+  shadow_threshold: 18'd8192, step_penalty: 4'd4, flat_cost: 4'd8,
+  shadow_penalty: 4'd4};
 
 bit [7:0] frame_mem [SLOTS][FRAME_BYTES];
 
@@ -29,6 +31,10 @@ bit [3:0] model_cost [256][256];
 // when 0 or 1, stage 256 uses this flag in place of its own (sensitivity checks)
 int model_replay_flag0 = -1;
 
+// when 0 or more, flagged stages from model_late_stage on use this penalty (sensitivity checks)
+int model_late_penalty = -1;
+int model_late_stage = 0;
+
 // the loops use unsigned arithmetic, which the simulator compiles to plain operators
 int unsigned model_prefix [SAMPLES + 1];
 int unsigned model_pairbin [256];
@@ -103,12 +109,15 @@ function automatic void model_search(settings_t setting);
   int unsigned best;
   int unsigned candidate;
   int unsigned penalty;
+  int unsigned step;
+  int unsigned shadow;
   int unsigned flat;
   bit [1:0] pointer;
   bit flag;
   int state;
 
-  penalty = 32'(setting.step_penalty);
+  step = 32'(setting.step_penalty);
+  shadow = 32'(setting.shadow_penalty);
   flat = 32'(setting.flat_cost);
   for (int unsigned s = 0; s < 256; s++) model_metric[0][s] = 0;
 
@@ -119,6 +128,8 @@ function automatic void model_search(settings_t setting);
     angle = k % 256;
     flag = model_flag[angle];
     if (k == 256 && model_replay_flag0 >= 0) flag = model_replay_flag0[0];
+    penalty = flag ? shadow : step;
+    if (flag && model_late_penalty >= 0 && int'(k) >= model_late_stage) penalty = 32'(model_late_penalty);
     for (int unsigned s = 0; s < 256; s++) begin
       cost = flag ? flat : 32'(model_cost[angle][s]);
       best = model_metric[previous][s];
diff --git a/tb/lcs_tb_shadow.svh b/tb/lcs_tb_shadow.svh
new file mode 100644
index 0000000..a281ddf
--- /dev/null
+++ b/tb/lcs_tb_shadow.svh
@@ -0,0 +1,185 @@
+localparam int SHADOW_SWEEP = 32;
+
+bit [7:0] shadow_radius [256];
+
+task automatic model_contour(int slot, settings_t setting, int late_penalty, int late_stage);
+  int done;
+  done = model_jobs_done;
+  model_late_penalty = late_penalty;
+  model_late_stage = late_stage;
+  queue_model(slot, setting, -1, 0, -1);
+  wait (model_jobs_done == done + 1);
+  model_late_penalty = -1;
+  for (int i = 0; i < 256; i++) shadow_radius[i] = model_radius[i];
+endtask
+
+// the contour under the frame's settings must differ from the one under another penalty
+task automatic check_penalty_matters(int slot, settings_t setting, int late_penalty, int late_stage, string what);
+  bit [7:0] expected [256];
+  int differ;
+  model_contour(slot, setting, -1, 0);
+  expected = shadow_radius;
+  model_contour(slot, setting, late_penalty, late_stage);
+  differ = 0;
+  for (int i = 0; i < 256; i++) if (expected[i] != shadow_radius[i]) differ++;
+  if (differ == 0) fail($sformatf("bench: the contour of slot %0d does not change %s", slot, what));
+  else $display("slot %0d: %0d radii change %s", slot, differ, what);
+endtask
+
+function automatic bit [31:0] search_word(settings_t value);
+  return {20'd0, value.shadow_penalty, value.flat_cost, value.step_penalty};
+endfunction
+
+// presetn alone in each cycle of a SEARCH write, and an access presented at the first pclk edge after
+// the release, which must end with apb_pslverr and change nothing
+task automatic shadow_sweep();
+  bit [31:0] before_value;
+  bit [31:0] new_value;
+  bit [31:0] data;
+  bit        error;
+  bit        ended;
+  bit        in_time;
+  bit        write;
+  longint    first_edge_ps;
+  longint    moment;
+  int        whole;
+  int        refused;
+  int        mixed;
+  string     first_mixed;
+
+  whole = 0;
+  refused = 0;
+  mixed = 0;
+  for (int k = 0; k < SHADOW_SWEEP && !finished; k++) begin
+    before_value = {20'd0, 12'(random32())};
+    new_value = before_value ^ 32'h0000_0fff;
+    apb_write(REG_SEARCH, before_value);
+
+    @(posedge pclk);
+    first_edge_ps = now_ps() + pclk_period_ps;
+    moment = first_edge_ps + longint'(k) * clk_period_ps + longint'(random32() % 32'(clk_period_ps));
+    fork
+      apb_transfer(1'b1, REG_SEARCH, new_value, data, error, ended);
+      begin
+        delay_ps(moment - now_ps());
+        pulse_resets(1'b0, 1'b1, 0);
+      end
+    join
+
+    // first access
+    write = k % 2 == 0;
+    wait_for_access_edge(apb_release_ps, 1, in_time);
+    if (!in_time) fail("bench: too late for the first pclk edge after presetn");
+    apb_transfer(write, REG_SEARCH, ~before_value, data, error, ended);
+    if (!ended) fail("access at the first pclk edge after presetn never ends");
+    else if (!error) fail($sformatf("%s at the first pclk edge after presetn ends without apb_pslverr",
+                                    write ? "write" : "read"));
+    else refused++;
+
+    // carried whole or not at all, and the refused access changed nothing
+    apb_read(REG_SEARCH, data);
+    if (data === new_value) whole++;
+    else if (data !== before_value) begin
+      if (mixed == 0) first_mixed = $sformatf("%h, expected %h or %h", data, before_value, new_value);
+      mixed++;
+    end
+    reg_now = apply_write(reg_now, REG_SEARCH, data);
+    reg_before = reg_now;
+  end
+  $display("presetn in each of %0d cycles of a SEARCH write: %0d carried whole, %0d first accesses refused",
+           SHADOW_SWEEP, whole, refused);
+  if (mixed > 0) fail($sformatf("SEARCH after presetn is neither the old nor the new value %0d times, first %s", mixed,
+                                first_mixed));
+endtask
+
+// SHADOW_PENALTY: reset value and read-back, two shadowed frames back to back with writes in the last
+// beats of the first and the first beats of the second, presetn in every cycle of a SEARCH write while
+// the first frame streams, and a frame after a core reset with SEARCH never written
+
+task automatic test_shadow_penalty();
+  settings_t setting [3];
+  settings_t other;
+  int late_value;
+  bit [31:0] written;
+  bit [31:0] data;
+  int wrong;
+  string first_wrong;
+
+  // reset value and read-back
+  check_register(REG_SEARCH);
+  wrong = 0;
+  for (int v = 0; v < 16; v++) begin
+    written = {20'(random32()), 4'(v), 8'(random32())};
+    apb_write(REG_SEARCH, written);
+    apb_read(REG_SEARCH, data);
+    if (data !== {20'd0, written[11:0]}) begin
+      if (wrong == 0) first_wrong = $sformatf("%h written, %h read", written, data);
+      wrong++;
+    end
+  end
+  if (wrong > 0) fail($sformatf("SEARCH reads back wrong after %0d of 16 writes, first %s", wrong, first_wrong));
+  check_all_registers();
+
+  // shadowed track frames, each penalty of a frame away from the others
+  gen_tracks(0, 32'(seed) + 91, 90, 20, 64, 4, 3);
+  setting[0] = track_settings(4, 1'b1, 2, 6);
+  setting[0].shadow_penalty = 4'd11;
+  gen_tracks(1, 32'(seed) + 92, 60, 24, 96, 3, 2);
+  setting[1] = track_settings(3, 1'b1, 7, 9);
+  setting[1].shadow_penalty = 4'd1;
+  late_value = 13;
+  gen_tracks(2, 32'(seed) + 93, 120, 16, 64, 4, 3);
+  setting[2] = track_settings(4, 1'b1, 4, 8);
+
+  check_penalty_matters(0, setting[0], int'(setting[0].step_penalty), 0, "with the step penalty in flagged stages");
+  check_penalty_matters(0, setting[0], int'(setting[1].shadow_penalty), 256, "with the next frame's penalty in its replay");
+  check_penalty_matters(1, setting[1], int'(setting[1].step_penalty), 0, "with the step penalty in flagged stages");
+  check_penalty_matters(1, setting[1], late_value, 0, "with the penalty written after its aline_tuser");
+  check_penalty_matters(2, setting[2], 0, 0, "with a shadow penalty of 0");
+
+  write_settings(setting[0]);
+  send_frame(0, 1);
+  send_frame(1, 2);
+  wait_frame_start(1, 200);
+  apb_write(REG_EDGE, {21'd0, setting[1].qshift, setting[1].sheath_bins});
+  apb_write(REG_SHADOW_LENGTH, {21'd0, setting[1].shadow_length});
+  apb_write(REG_SHADOW_THRESHOLD, {14'd0, setting[1].shadow_threshold});
+
+  // presetn while the first frame streams
+  wait_frame_beats(2000, 4000);
+  shadow_sweep();
+
+  // the next frame's penalty, written in the last beats of the first frame
+  wait_frame_beats(BEATS_PER_FRAME - 400, BEATS_PER_FRAME);
+  apb_write(REG_SEARCH, search_word(setting[1]));
+
+  // a write in the first beats of the second frame, before its search starts
+  wait_frame_start(2, 1000);
+  wait_frame_beats(100, 1000);
+  other = setting[1];
+  other.shadow_penalty = 4'(late_value);
+  apb_write(REG_SEARCH, search_word(other));
+  $display("SHADOW_PENALTY %0d written %0d beats into the second frame", late_value, frame_beats);
+
+  wait_stream_idle(2 * BEATS_PER_FRAME);
+  wait_contours(3000);
+  if (!result_latency.exists(1) || !result_latency.exists(2)) fail("a shadowed frame gave no contour");
+  check_register(REG_SEARCH);
+
+  // core reset, then a frame with SEARCH at its reset value
+  pulse_resets(1'b1, 1'b0, 0);
+  wait_pclk_edges(6);
+  check_register(REG_SEARCH);
+  check_register(REG_STATUS);
+  apb_write(REG_STATUS, 32'd1);
+  apb_write(REG_EDGE, {21'd0, setting[2].qshift, setting[2].sheath_bins});
+  apb_write(REG_SHADOW_LENGTH, {21'd0, setting[2].shadow_length});
+  apb_write(REG_SHADOW_THRESHOLD, {14'd0, setting[2].shadow_threshold});
+  apb_write(REG_CTRL, 32'd1);
+  send_frame(2, 3);
+  wait_stream_idle(BEATS_PER_FRAME + 1000);
+  wait_contours(2000);
+  if (!result_latency.exists(3)) fail("no contour after the core reset");
+  check_counters();
+  check_all_registers();
+endtask
diff --git a/tb/lcs_tb_tests.svh b/tb/lcs_tb_tests.svh
index 250ba17..a2f44df 100644
--- a/tb/lcs_tb_tests.svh
+++ b/tb/lcs_tb_tests.svh
@@ -649,6 +649,7 @@ endtask
 task automatic run_test();
   case (test_name)
     "rounding": test_rounding();
+    "shadow_penalty": test_shadow_penalty();
     "workload": test_workload();
     "malformed": test_malformed();
     "truncated": test_truncated();
