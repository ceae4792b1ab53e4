diff --git a/model/lcs_model.py b/model/lcs_model.py
index 0d9100c..4fcdcc2 100644
--- a/model/lcs_model.py
+++ b/model/lcs_model.py
@@ -23,7 +23,7 @@ class Settings:
     shadow_threshold: int = 8192
     step_penalty: int = 4
     flat_cost: int = 8
-    shadow_penalty: int | None = None
+    shadow_penalty: int | None = 4
     rounding: bool = True
 
     def __post_init__(self):
diff --git a/rtl/lcs.sv b/rtl/lcs.sv
index b360cf9..1cc2309 100644
--- a/rtl/lcs.sv
+++ b/rtl/lcs.sv
@@ -52,11 +52,13 @@ module lcs #(
   logic [17:0]  cfg_shadow_threshold;
   logic [3:0]   cfg_step_penalty;
   logic [3:0]   cfg_flat_cost;
+  logic [3:0]   cfg_shadow_penalty;
 
   logic         frame_start;
   logic [12:0]  frame_number;
   logic [3:0]   frame_step_penalty;
   logic [3:0]   frame_flat_cost;
+  logic [3:0]   frame_shadow_penalty;
   logic         frame_cut;
   logic         cost_valid;
   logic [7:0]   cost_angle;
@@ -154,6 +156,7 @@ module lcs #(
     .cfg_shadow_threshold (cfg_shadow_threshold),
     .cfg_step_penalty     (cfg_step_penalty),
     .cfg_flat_cost        (cfg_flat_cost),
+    .cfg_shadow_penalty   (cfg_shadow_penalty),
     .stat_frame_dropped   (frame_cut),
     .stat_contour_sent    (stat_contour_sent),
     .stat_contour_open    (stat_contour_open)
@@ -178,10 +181,12 @@ module lcs #(
     .cfg_shadow_threshold (cfg_shadow_threshold),
     .cfg_step_penalty     (cfg_step_penalty),
     .cfg_flat_cost        (cfg_flat_cost),
+    .cfg_shadow_penalty   (cfg_shadow_penalty),
     .frame_start          (frame_start),
     .frame_number         (frame_number),
     .frame_step_penalty   (frame_step_penalty),
     .frame_flat_cost      (frame_flat_cost),
+    .frame_shadow_penalty (frame_shadow_penalty),
     .frame_cut            (frame_cut),
     .cost_valid           (cost_valid),
     .cost_angle           (cost_angle),
@@ -206,6 +211,7 @@ module lcs #(
     .frame_number       (frame_number),
     .frame_step_penalty (frame_step_penalty),
     .frame_flat_cost    (frame_flat_cost),
+    .frame_shadow_penalty (frame_shadow_penalty),
     .frame_cut          (frame_cut),
     .cost_valid         (cost_valid),
     .cost_angle         (cost_angle),
diff --git a/rtl/lcs_framer.sv b/rtl/lcs_framer.sv
index 07f6340..b1d9bbc 100644
--- a/rtl/lcs_framer.sv
+++ b/rtl/lcs_framer.sv
@@ -20,6 +20,7 @@ module lcs_framer #(
   input  logic [17:0]              cfg_shadow_threshold,
   input  logic [3:0]               cfg_step_penalty,
   input  logic [3:0]               cfg_flat_cost,
+  input  logic [3:0]               cfg_shadow_penalty,
 
   input  logic                     search_busy,
   input  logic [12:0]              search_frame,
@@ -29,6 +30,7 @@ module lcs_framer #(
   output logic [12:0]              frame_number,
   output logic [3:0]               frame_step_penalty,
   output logic [3:0]               frame_flat_cost,
+  output logic [3:0]               frame_shadow_penalty,
   output logic                     frame_cut,
 
   output logic [7:0]               frame_sheath_bins,
@@ -129,6 +131,7 @@ module lcs_framer #(
     if (!rst_n) begin
       frame_step_penalty <= '0;
       frame_flat_cost <= '0;
+      frame_shadow_penalty <= '0;
       frame_sheath_bins <= '0;
       frame_qshift <= '0;
       frame_shadow_end <= '0;
@@ -136,6 +139,7 @@ module lcs_framer #(
     end else if (start) begin
       frame_step_penalty <= cfg_step_penalty;
       frame_flat_cost <= cfg_flat_cost;
+      frame_shadow_penalty <= cfg_shadow_penalty;
       frame_sheath_bins <= cfg_sheath_bins;
       frame_qshift <= cfg_qshift;
       frame_shadow_end <= shadow_end;
diff --git a/rtl/lcs_front.sv b/rtl/lcs_front.sv
index 942563d..b5fdfd1 100644
--- a/rtl/lcs_front.sv
+++ b/rtl/lcs_front.sv
@@ -19,11 +19,13 @@ module lcs_front #(
   input  logic [17:0]  cfg_shadow_threshold,
   input  logic [3:0]   cfg_step_penalty,
   input  logic [3:0]   cfg_flat_cost,
+  input  logic [3:0]   cfg_shadow_penalty,
 
   output logic         frame_start,
   output logic [12:0]  frame_number,
   output logic [3:0]   frame_step_penalty,
   output logic [3:0]   frame_flat_cost,
+  output logic [3:0]   frame_shadow_penalty,
   output logic         frame_cut,
   output logic         cost_valid,
   output logic [7:0]   cost_angle,
@@ -72,6 +74,7 @@ module lcs_front #(
     .cfg_shadow_threshold   (cfg_shadow_threshold),
     .cfg_step_penalty       (cfg_step_penalty),
     .cfg_flat_cost          (cfg_flat_cost),
+    .cfg_shadow_penalty     (cfg_shadow_penalty),
     .search_busy            (search_busy),
     .search_frame           (search_frame),
     .search_stage           (search_stage),
@@ -79,6 +82,7 @@ module lcs_front #(
     .frame_number           (frame_number),
     .frame_step_penalty     (frame_step_penalty),
     .frame_flat_cost        (frame_flat_cost),
+    .frame_shadow_penalty   (frame_shadow_penalty),
     .frame_cut              (frame_cut),
     .frame_sheath_bins      (frame_sheath_bins),
     .frame_qshift           (frame_qshift),
diff --git a/rtl/lcs_regfile.sv b/rtl/lcs_regfile.sv
index d700720..c850801 100644
--- a/rtl/lcs_regfile.sv
+++ b/rtl/lcs_regfile.sv
@@ -16,6 +16,7 @@ module lcs_regfile (
   output logic [17:0] cfg_shadow_threshold,
   output logic [3:0]  cfg_step_penalty,
   output logic [3:0]  cfg_flat_cost,
+  output logic [3:0]  cfg_shadow_penalty,
 
   input  logic        stat_frame_dropped,
   input  logic        stat_contour_sent,
@@ -40,6 +41,7 @@ module lcs_regfile (
   localparam logic [17:0] SHADOW_THRESHOLD_RESET = 18'd8192;
   localparam logic [3:0]  STEP_PENALTY_RESET     = 4'd4;
   localparam logic [3:0]  FLAT_COST_RESET        = 4'd8;
+  localparam logic [3:0]  SHADOW_PENALTY_RESET   = 4'd4;
 
   logic        request_sync;
   logic        request_seen;
@@ -97,6 +99,7 @@ module lcs_regfile (
       cfg_shadow_threshold <= SHADOW_THRESHOLD_RESET;
       cfg_step_penalty <= STEP_PENALTY_RESET;
       cfg_flat_cost <= FLAT_COST_RESET;
+      cfg_shadow_penalty <= SHADOW_PENALTY_RESET;
     end else if (write_take) begin
       case (address)
         ADDRESS_CTRL: begin
@@ -115,6 +118,7 @@ module lcs_regfile (
         ADDRESS_SEARCH: begin
           cfg_step_penalty <= write_data[3:0];
           cfg_flat_cost <= write_data[7:4];
+          cfg_shadow_penalty <= write_data[11:8];
         end
         default: begin
         end
@@ -160,8 +164,7 @@ module lcs_regfile (
       ADDRESS_EDGE:             read_value = {21'd0, cfg_qshift, cfg_sheath_bins};
       ADDRESS_SHADOW_LENGTH:    read_value = {21'd0, cfg_shadow_length};
       ADDRESS_SHADOW_THRESHOLD: read_value = {14'd0, cfg_shadow_threshold};
-      // bits 11:8 hold the reserved shadow penalty field
-      ADDRESS_SEARCH:           read_value = {20'd0, 4'd0, cfg_flat_cost, cfg_step_penalty};
+      ADDRESS_SEARCH:           read_value = {20'd0, cfg_shadow_penalty, cfg_flat_cost, cfg_step_penalty};
       ADDRESS_STATUS:           read_value = {31'd0, core_reset_status};
       ADDRESS_FRAMES:           read_value = {16'd0, frames};
       ADDRESS_DROPPED:          read_value = {16'd0, dropped};
diff --git a/rtl/lcs_search.sv b/rtl/lcs_search.sv
index a8214ed..c265a03 100644
--- a/rtl/lcs_search.sv
+++ b/rtl/lcs_search.sv
@@ -8,6 +8,7 @@ module lcs_search #(
   input  logic [12:0]  frame_number,
   input  logic [3:0]   frame_step_penalty,
   input  logic [3:0]   frame_flat_cost,
+  input  logic [3:0]   frame_shadow_penalty,
   input  logic         frame_cut,
   input  logic         cost_valid,
   input  logic [7:0]   cost_angle,
@@ -86,6 +87,7 @@ module lcs_search #(
     .frame_number       (frame_number),
     .frame_step_penalty (frame_step_penalty),
     .frame_flat_cost    (frame_flat_cost),
+    .frame_shadow_penalty (frame_shadow_penalty),
     .frame_cut          (frame_cut),
     .cost_valid         (cost_valid),
     .cost_angle         (cost_angle),
diff --git a/rtl/lcs_sequencer.sv b/rtl/lcs_sequencer.sv
index 05e9f70..1206c8e 100644
--- a/rtl/lcs_sequencer.sv
+++ b/rtl/lcs_sequencer.sv
@@ -5,6 +5,7 @@ module lcs_sequencer (
   input  logic [12:0]  frame_number,
   input  logic [3:0]   frame_step_penalty,
   input  logic [3:0]   frame_flat_cost,
+  input  logic [3:0]   frame_shadow_penalty,
   input  logic         frame_cut,
   input  logic         cost_valid,
   input  logic [7:0]   cost_angle,
@@ -71,11 +72,13 @@ module lcs_sequencer (
   logic [12:0] waiting_frame;
   logic [3:0]  waiting_penalty;
   logic [3:0]  waiting_flat_cost;
+  logic [3:0]  waiting_shadow_penalty;
 
   // frame under search
   logic [12:0] run_frame;
   logic [3:0]  run_penalty;
   logic [3:0]  run_flat_cost;
+  logic [3:0]  run_shadow_penalty;
   logic        run_is_latest;
   logic        stopping;
 
@@ -151,12 +154,14 @@ module lcs_sequencer (
       waiting_frame <= frame_number;
       waiting_penalty <= frame_step_penalty;
       waiting_flat_cost <= frame_flat_cost;
+      waiting_shadow_penalty <= frame_shadow_penalty;
     end
 
     if (search_begin) begin
       run_frame <= waiting_frame;
       run_penalty <= waiting_penalty;
       run_flat_cost <= waiting_flat_cost;
+      run_shadow_penalty <= waiting_shadow_penalty;
     end
   end
 
@@ -275,17 +280,25 @@ module lcs_sequencer (
     end
   end
 
-  // stage controls, the stage penalty chosen here and nowhere else
+  // stage controls
   always_ff @(posedge clk) begin
     if (stage_start) begin
       stage_first <= next_stage == 9'd0;
       stage_cost_bank <= next_stage[0];
       stage_shadow <= flags[next_stage[7:0]];
-      stage_penalty <= run_penalty;
       stage_flat_cost <= run_flat_cost;
     end
   end
 
+  // The stage penalty is chosen by the stage's registered flag in slot 0, a cycle
+  // after the other controls, because the flag lookup ends late in the cycle. The
+  // stage's first compare comes in slot 1.
+  always_ff @(posedge clk) begin
+    if (running && slot_q == 3'd0) begin
+      stage_penalty <= stage_shadow ? run_shadow_penalty : run_penalty;
+    end
+  end
+
   // The lanes compare one state of each quad a cycle in slots 3 to 6 and write
   // it a cycle later. The compare strobe leads by one more cycle, because each
   // quad registers its own copy of the position.
@@ -477,6 +490,10 @@ module lcs_sequencer (
     !stage_start || slot_free)
     else $error("rule 6: stage %0d shorter than 8 cycles", next_stage);
 
+  assert property (@(posedge clk) disable iff (!rst_n)
+    !(running && slot_q == 3'd0 && stage_compare))
+    else $error("compare of stage %0d before its penalty was chosen", stage_q);
+
   // frame protocol
   assert property (@(posedge clk) disable iff (!rst_n)
     !(frame_start && waiting) || frame_cut)
