diff --git a/design.json b/design.json
index 8127c9f..86af564 100644
--- a/design.json
+++ b/design.json
@@ -55,6 +55,7 @@
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
+      "+test=rounding +seed=11",
       "+test=workload +seed=1",
       "+test=malformed +seed=2",
       "+test=truncated +seed=3",
diff --git a/tb/lcs_tb.sv b/tb/lcs_tb.sv
index 8766429..8ec7757 100644
--- a/tb/lcs_tb.sv
+++ b/tb/lcs_tb.sv
@@ -1180,6 +1180,7 @@ module lcs_tb;
   endtask
 
   `include "lcs_tb_tests.svh"
+  `include "lcs_tb_rounding.svh"
 
   // watchdog
 
diff --git a/tb/lcs_tb_model.svh b/tb/lcs_tb_model.svh
index 40e8ad7..8bdd7fa 100644
--- a/tb/lcs_tb_model.svh
+++ b/tb/lcs_tb_model.svh
@@ -87,7 +87,8 @@ function automatic void model_front(int slot, settings_t setting);
     if (a[0] == 1'b1) begin
       model_flag[a / 2] = pair_shadow;
       for (int unsigned n = 0; n < 256; n++) begin
-        level = (model_pairbin[n] >> shift) & 15;
+        level = (model_pairbin[n] + ((1 << shift) >> 1)) >> shift;
+        if (level > 15) level = 15;
         model_cost[a / 2][n] = (n < sheath) ? 4'd15 : 4'(15 - level);
       end
     end
diff --git a/tb/lcs_tb_rounding.svh b/tb/lcs_tb_rounding.svh
new file mode 100644
index 0000000..8c33e8e
--- /dev/null
+++ b/tb/lcs_tb_rounding.svh
@@ -0,0 +1,229 @@
+localparam int ROUNDING_CHECKS = 40;
+localparam int ROUNDING_PITCH = 7;
+localparam int ROUNDING_GAP = 4;
+
+int rounding_checks [8];
+int rounding_value [8][ROUNDING_CHECKS];
+int rounding_level [8][ROUNDING_CHECKS];
+int rounding_step [8][ROUNDING_CHECKS];
+int rounding_stage [8][ROUNDING_CHECKS];
+int rounding_frame [8];
+bit rounding_high;
+
+// contour radii as the port delivers them, by the low bits of the frame number and by angle
+bit [7:0] seen_radius [16][256];
+
+always @(posedge clk)
+  if (checks_armed && rst_n === 1'b1 && contour_valid === 1'b1 && contour_ready === 1'b1)
+    seen_radius[contour_data[22:19]][contour_data[15:8]] = contour_data[7:0];
+
+// the tested bin moves with the plan, so that each of the four quantizers takes two shifts, and
+// in the second pass each quantizer takes QSHIFT 0, at which a pair bin reaches every bit up to 10
+function automatic int rounding_sheath(int shift);
+  return 20 + shift;
+endfunction
+
+function automatic int rounding_qshift(int shift);
+  return rounding_high ? 0 : shift;
+endfunction
+
+function automatic string rounding_name(int shift);
+  return rounding_high ? $sformatf("bin %0d", rounding_sheath(shift)) : $sformatf("QSHIFT %0d", shift);
+endfunction
+
+function automatic settings_t rounding_settings(int shift);
+  settings_t value;
+  value = RESET_SETTINGS;
+  value.enable = 1'b1;
+  value.sheath_bins = 8'(rounding_sheath(shift));
+  value.qshift = 3'(rounding_qshift(shift));
+  value.shadow_length = 11'd0;
+  value.shadow_threshold = 18'd0;
+  value.step_penalty = 4'd0;
+  return value;
+endfunction
+
+// values just below and at each step to level L, then both sides of the saturation point, the
+// truncating quantizer's wrap and the largest strength
+function automatic void rounding_plan(int shift);
+  int half;
+  int count;
+  int first;
+  int edges [4];
+  bit known;
+
+  half = (1 << shift) >> 1;
+  count = 0;
+  if (rounding_high) begin
+    // one bit set above the level field and none below it, so that each bit alone saturates
+    for (int b = 4; b <= 10; b++) begin
+      rounding_value[shift][count] = 1 << b;
+      rounding_level[shift][count] = 15;
+      rounding_step[shift][count] = 15;
+      count++;
+    end
+    first = 64 + (256 - ROUNDING_PITCH * count) / 2;
+    for (int c = 0; c < count; c++) rounding_stage[shift][c] = first + ROUNDING_PITCH * c;
+    rounding_checks[shift] = count;
+    return;
+  end
+
+  for (int level = 1; level <= 15; level++)
+    for (int above = 0; above < 2; above++) begin
+      rounding_value[shift][count] = (level << shift) - half - 1 + above;
+      rounding_level[shift][count] = level - 1 + above;
+      rounding_step[shift][count] = level;
+      count++;
+    end
+
+  edges = '{(16 << shift) - half - 1, (16 << shift) - half, 16 << shift, 2040};
+  for (int e = 0; e < 4; e++) begin
+    known = edges[e] > 2040;
+    for (int c = 0; c < count; c++)
+      if (rounding_value[shift][c] == edges[e] && rounding_step[shift][c] == 15) known = 1'b1;
+    if (!known) begin
+      rounding_value[shift][count] = edges[e];
+      rounding_level[shift][count] = 15;
+      rounding_step[shift][count] = 15;
+      count++;
+    end
+  end
+
+  first = 64 + (256 - ROUNDING_PITCH * count) / 2;
+  for (int c = 0; c < count; c++) rounding_stage[shift][c] = first + ROUNDING_PITCH * c;
+  rounding_checks[shift] = count;
+endfunction
+
+// samples of 255 and a remainder, whose strength is the value at the first depth and 0 four depths on
+function automatic void rounding_block(int slot, int aline, int depth, int value);
+  int sample;
+  while (value > 0) begin
+    sample = (value > 255) ? 255 : value;
+    frame_mem[slot][aline * SAMPLES + depth] = 8'(sample);
+    value -= sample;
+    depth++;
+  end
+endfunction
+
+// Each check takes two adjacent stages. The tested value stands on the first A-line of both pairs, in
+// the first bin after the sheath, and a reference stands four bins deeper on the second A-line at levels
+// L-1 and L. The contour keeps to the tested bin exactly when the value quantizes to L or more, since
+// the two stages then cost less there than on the reference. With no step penalty the five empty stages
+// between checks let the path reach either bin again, so every check decides on its own.
+function automatic void gen_rounding(int slot, int shift);
+  int tested;
+  int angle;
+  slot_has_words[slot] = 1'b0;
+  for (int i = 0; i < FRAME_BYTES; i++) frame_mem[slot][i] = 8'd0;
+  tested = rounding_sheath(shift);
+  for (int c = 0; c < rounding_checks[shift]; c++)
+    for (int n = 0; n < 2; n++) begin
+      angle = (rounding_stage[shift][c] + n) % 256;
+      rounding_block(slot, 2 * angle, 4 * tested, rounding_value[shift][c]);
+      rounding_block(slot, 2 * angle + 1, 4 * (tested + ROUNDING_GAP), (rounding_step[shift][c] - 1 + n) << rounding_qshift(shift));
+    end
+endfunction
+
+// 1 on the tested bin, 0 on the reference, -1 elsewhere
+function automatic int rounding_side(int shift, int radius);
+  int tested;
+  tested = rounding_sheath(shift);
+  if (radius == tested) return 1;
+  if (radius >= tested + ROUNDING_GAP - 2 && radius <= tested + ROUNDING_GAP) return 0;
+  return -1;
+endfunction
+
+function automatic int rounding_expected(int shift, int check);
+  return (rounding_level[shift][check] >= rounding_step[shift][check]) ? 1 : 0;
+endfunction
+
+// the model must give each tested bin its level and take the side that the level decides
+task automatic check_rounding_plan(int shift);
+  int done;
+  int tested;
+  int stage;
+  int wrong;
+  gen_rounding(0, shift);
+  done = model_jobs_done;
+  queue_model(0, rounding_settings(shift), -1, 0, -1);
+  wait (model_jobs_done == done + 1);
+  tested = rounding_sheath(shift);
+  wrong = 0;
+  for (int c = 0; c < rounding_checks[shift]; c++) begin
+    stage = rounding_stage[shift][c] + 1;
+    if (int'(model_cost[stage % 256][tested]) != 15 - rounding_level[shift][c]) begin
+      fail($sformatf("bench: %s pair bin %0d gets cost %0d in the model, expected %0d", rounding_name(shift),
+                     rounding_value[shift][c], model_cost[stage % 256][tested], 15 - rounding_level[shift][c]));
+      wrong++;
+    end else if (rounding_side(shift, int'(model_radius[STAGES - 1 - stage])) != rounding_expected(shift, c)) begin
+      fail($sformatf("bench: %s pair bin %0d does not decide the model's contour", rounding_name(shift),
+                     rounding_value[shift][c]));
+      wrong++;
+    end
+  end
+  if (wrong == 0) $display("%s: %0d checks, pair bins %0d to %0d", rounding_name(shift), rounding_checks[shift],
+                           rounding_value[shift][0], rounding_value[shift][rounding_checks[shift] - 1]);
+endtask
+
+task automatic check_rounding(int shift);
+  int frame;
+  int stage;
+  int side;
+  int wrong;
+  int radius;
+  frame = rounding_frame[shift] % 16;
+  wrong = 0;
+  for (int c = 0; c < rounding_checks[shift]; c++) begin
+    stage = rounding_stage[shift][c] + 1;
+    radius = int'(seen_radius[frame][stage % 256]);
+    side = rounding_side(shift, radius);
+    if (side == rounding_expected(shift, c)) continue;
+    wrong++;
+    if (side < 0)
+      $display("  %s pair bin %0d: contour at radius %0d at angle %0d, on neither the tested bin nor its reference",
+               rounding_name(shift), rounding_value[shift][c], radius, stage % 256);
+    else if (side == 1)
+      $display("  %s pair bin %0d: quantized to level %0d or more, expected level %0d", rounding_name(shift),
+               rounding_value[shift][c], rounding_step[shift][c], rounding_level[shift][c]);
+    else
+      $display("  %s pair bin %0d: quantized below level %0d, expected level %0d", rounding_name(shift),
+               rounding_value[shift][c], rounding_step[shift][c], rounding_level[shift][c]);
+  end
+  if (wrong > 0)
+    fail($sformatf("%s: %0d of %0d pair bins on the wrong side of their step", rounding_name(shift), wrong,
+                   rounding_checks[shift]));
+  else $display("%s: every pair bin on its side of the step", rounding_name(shift));
+endtask
+
+// pair bins just below and at every rounding step and around the saturation point, in one frame for
+// each QSHIFT, sent back to back; then single high bits at QSHIFT 0 in one frame for each quantizer
+task automatic rounding_pass(int first_label, int plans);
+  for (int q = 0; q < plans; q++) begin
+    rounding_plan(q);
+    check_rounding_plan(q);
+  end
+
+  for (int q = 0; q < plans; q++) begin
+    if (q > 0) begin
+      wait_frame_start(first_label + q - 1, 2 * BEATS_PER_FRAME);
+      rounding_frame[q - 1] = frame_number;
+    end
+    gen_rounding(q % SLOTS, q);
+    write_settings(rounding_settings(q));
+    send_frame(q % SLOTS, first_label + q);
+  end
+  wait_frame_start(first_label + plans - 1, 2 * BEATS_PER_FRAME);
+  rounding_frame[plans - 1] = frame_number;
+
+  wait_stream_idle(2 * BEATS_PER_FRAME);
+  wait_contours(3000);
+  for (int q = 0; q < plans; q++) check_rounding(q);
+endtask
+
+task automatic test_rounding();
+  rounding_high = 1'b0;
+  rounding_pass(1, 8);
+  rounding_high = 1'b1;
+  rounding_pass(9, 4);
+  check_counters();
+endtask
diff --git a/tb/lcs_tb_tests.svh b/tb/lcs_tb_tests.svh
index b72b24e..ae348a2 100644
--- a/tb/lcs_tb_tests.svh
+++ b/tb/lcs_tb_tests.svh
@@ -673,6 +673,7 @@ endtask
 
 task automatic run_test();
   case (test_name)
+    "rounding": test_rounding();
     "workload": test_workload();
     "malformed": test_malformed();
     "truncated": test_truncated();
diff --git a/tests/cases/back_to_back.txt b/tests/cases/back_to_back.txt
index c175697..e40acb3 100644
--- a/tests/cases/back_to_back.txt
+++ b/tests/cases/back_to_back.txt
@@ -144,7 +144,7 @@ settings sheath_bins=0 qshift=7 shadow_length=512 shadow_threshold=8192 step_pen
 0000b824
 0000b724
 0000b624
-0000b524
+0000b523
 0000b423
 0000b323
 0000b223
@@ -266,7 +266,7 @@ frame number=1 seed=b2b00002 catheter_end=0 catheter_level=200 sheath_start=0 sh
 settings sheath_bins=0 qshift=7 shadow_length=512 shadow_threshold=8192 step_penalty=1 flat_cost=8
 # frame crc32 fe200a92
 # flagged angles 100-107
-# radius mean 59.50 min 53 max 66, angle 63 59, angle 64 58, closed 1
+# radius mean 59.49 min 53 max 66, angle 63 59, angle 64 58, closed 1
 00093f3b
 00083e3b
 00083d3c
@@ -290,7 +290,7 @@ settings sheath_bins=0 qshift=7 shadow_length=512 shadow_threshold=8192 step_pen
 00082b41
 00082a41
 00082941
-00082842
+00082841
 00082742
 00082642
 00082542
@@ -461,7 +461,7 @@ settings sheath_bins=0 qshift=7 shadow_length=512 shadow_threshold=8192 step_pen
 0008803d
 00087f3c
 00087e3c
-00087d3c
+00087d3b
 00087c3b
 00087b3b
 00087a3a
diff --git a/tests/cases/catheter_bright.txt b/tests/cases/catheter_bright.txt
index c375921..b15e4f9 100644
--- a/tests/cases/catheter_bright.txt
+++ b/tests/cases/catheter_bright.txt
@@ -5,7 +5,7 @@ frame number=0 seed=ca7e7e12 catheter_end=8 catheter_level=255 sheath_start=24 s
 settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_penalty=4 flat_cost=8
 # frame crc32 599ba0f9
 # flagged angles none
-# radius mean 47.50 min 43 max 52, angle 63 46, angle 64 46, closed 1
+# radius mean 47.48 min 43 max 52, angle 63 46, angle 64 45, closed 1
 00013f2e
 00003e2e
 00003d2e
@@ -64,11 +64,11 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 00000833
 00000733
 00000633
-00000532
+00000533
 00000432
 00000332
 00000232
-00000132
+00000131
 00000031
 0000ff31
 0000fe31
@@ -96,7 +96,7 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 0000e82c
 0000e72c
 0000e62c
-0000e52c
+0000e52b
 0000e42b
 0000e32b
 0000e22b
@@ -154,14 +154,14 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 0000ae32
 0000ad32
 0000ac32
-0000ab32
+0000ab33
 0000aa33
 0000a933
 0000a833
 0000a733
 0000a633
 0000a533
-0000a434
+0000a433
 0000a334
 0000a234
 0000a134
@@ -196,7 +196,7 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 00008432
 00008332
 00008232
-00008132
+00008131
 00008031
 00007f31
 00007e31
@@ -261,4 +261,4 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 0000432d
 0000422d
 0000412d
-0006402e
+0006402d
diff --git a/tests/cases/normal.txt b/tests/cases/normal.txt
index f17a9f6..750e0d4 100644
--- a/tests/cases/normal.txt
+++ b/tests/cases/normal.txt
@@ -5,7 +5,7 @@ frame number=0 seed=00c0ffee catheter_end=12 catheter_level=200 sheath_start=24
 settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_penalty=4 flat_cost=8
 # frame crc32 aa3258a2
 # flagged angles none
-# radius mean 44.41 min 35 max 52, angle 63 51, angle 64 52, closed 1
+# radius mean 44.43 min 35 max 52, angle 63 51, angle 64 52, closed 1
 00013f33
 00003e33
 00003d33
@@ -74,7 +74,7 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 0000fe2d
 0000fd2d
 0000fc2d
-0000fb2d
+0000fb2e
 0000fa2e
 0000f92e
 0000f82e
@@ -123,12 +123,12 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 0000cd2c
 0000cc2c
 0000cb2c
-0000ca2b
+0000ca2c
 0000c92b
 0000c82b
 0000c72b
 0000c62b
-0000c52a
+0000c52b
 0000c42a
 0000c32a
 0000c22a
@@ -203,7 +203,7 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 00007d28
 00007c29
 00007b29
-00007a2a
+00007a29
 0000792a
 0000782a
 0000772a
@@ -239,7 +239,7 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 00005933
 00005833
 00005733
-00005633
+00005634
 00005534
 00005434
 00005334
diff --git a/tests/cases/seam_spiral.txt b/tests/cases/seam_spiral.txt
index 11e2139..9cc0f4d 100644
--- a/tests/cases/seam_spiral.txt
+++ b/tests/cases/seam_spiral.txt
@@ -5,7 +5,7 @@ frame number=0 seed=5a1a1a1a catheter_end=0 catheter_level=200 sheath_start=0 sh
 settings sheath_bins=0 qshift=7 shadow_length=256 shadow_threshold=0 step_penalty=4 flat_cost=8
 # frame crc32 1927d08a
 # flagged angles none
-# radius mean 127.35 min 3 max 252, angle 63 252, angle 64 3, closed 0
+# radius mean 127.50 min 3 max 252, angle 63 252, angle 64 3, closed 0
 00013ffc
 00003efc
 00003dfb
@@ -38,30 +38,30 @@ settings sheath_bins=0 qshift=7 shadow_length=256 shadow_threshold=0 step_penalt
 000022e0
 000021df
 000020de
-00001fdd
-00001edc
-00001ddb
-00001cda
-00001bd9
-00001ad8
-000019d7
-000018d6
-000017d5
-000016d4
-000015d3
-000014d2
-000013d1
-000012d0
-000011cf
-000010ce
-00000fcd
-00000ecc
-00000dcb
-00000cca
-00000bc9
-00000ac8
-000009c7
-000008c6
+00001fde
+00001edd
+00001ddc
+00001cdb
+00001bda
+00001ad9
+000019d8
+000018d7
+000017d6
+000016d5
+000015d4
+000014d3
+000013d2
+000012d1
+000011d0
+000010cf
+00000fce
+00000ecd
+00000dcc
+00000ccb
+00000bca
+00000ac9
+000009c8
+000008c7
 000007c6
 000006c5
 000005c4
@@ -166,7 +166,7 @@ settings sheath_bins=0 qshift=7 shadow_length=256 shadow_threshold=0 step_penalt
 0000a262
 0000a161
 0000a060
-00009f5f
+00009f60
 00009e5f
 00009d5e
 00009c5d
@@ -230,20 +230,20 @@ settings sheath_bins=0 qshift=7 shadow_length=256 shadow_threshold=0 step_penalt
 00006223
 00006122
 00006021
-00005f20
-00005e1f
-00005d1e
-00005c1d
-00005b1c
-00005a1b
-0000591a
-00005819
-00005718
-00005617
-00005516
-00005415
-00005314
-00005213
+00005f21
+00005e20
+00005d1f
+00005c1e
+00005b1d
+00005a1c
+0000591b
+0000581a
+00005719
+00005618
+00005517
+00005416
+00005315
+00005214
 00005113
 00005012
 00004f11
diff --git a/tests/cases/settings_varied.txt b/tests/cases/settings_varied.txt
index 5772601..4182e0a 100644
--- a/tests/cases/settings_varied.txt
+++ b/tests/cases/settings_varied.txt
@@ -5,7 +5,7 @@ frame number=4097 seed=7e57ab1e catheter_end=12 catheter_level=200 sheath_start=
 settings sheath_bins=20 qshift=5 shadow_length=300 shadow_threshold=9000 step_penalty=7 flat_cost=3
 # frame crc32 0d694266
 # flagged angles 50-64
-# radius mean 49.70 min 39 max 61, angle 63 40, angle 64 39, closed 1
+# radius mean 49.54 min 40 max 60, angle 63 40, angle 64 40, closed 1
 80093f28
 80083e28
 80083d28
@@ -26,10 +26,10 @@ settings sheath_bins=20 qshift=5 shadow_length=300 shadow_threshold=9000 step_pe
 80082e28
 80082d28
 80082c28
-80082b29
-80082a29
-80082929
-80082829
+80082b28
+80082a28
+80082928
+80082828
 80082728
 80082628
 80082528
@@ -38,26 +38,26 @@ settings sheath_bins=20 qshift=5 shadow_length=300 shadow_threshold=9000 step_pe
 80082229
 80082129
 80082029
-80081f29
-80081e29
-80081d29
+80081f2a
+80081e2a
+80081d2a
 80081c2a
-80081b2b
+80081b2a
 80081a2b
 8008192b
-8008182c
-8008172c
-8008162c
-8008152d
-8008142e
-8008132e
-8008122e
-8008112e
-8008102e
-80080f2e
-80080e2e
-80080d2e
-80080c2e
+8008182b
+8008172b
+8008162b
+8008152b
+8008142c
+8008132c
+8008122c
+8008112c
+8008102c
+80080f2c
+80080e2c
+80080d2c
+80080c2c
 80080b2d
 80080a2d
 8008092d
@@ -74,53 +74,53 @@ settings sheath_bins=20 qshift=5 shadow_length=300 shadow_threshold=9000 step_pe
 8008fe2d
 8008fd2d
 8008fc2d
-8008fb2e
-8008fa2e
-8008f92e
-8008f82e
-8008f72e
-8008f62e
-8008f52e
-8008f42e
+8008fb2d
+8008fa2d
+8008f92d
+8008f82d
+8008f72d
+8008f62d
+8008f52d
+8008f42d
 8008f32d
 8008f22d
 8008f12d
 8008f02d
 8008ef2d
 8008ee2d
-8008ed2e
-8008ec2f
-8008eb30
-8008ea30
-8008e92f
-8008e82f
-8008e72f
-8008e630
-8008e530
-8008e431
-8008e331
-8008e231
-8008e131
-8008e032
-8008df33
-8008de33
-8008dd34
-8008dc34
-8008db35
-8008da35
-8008d935
-8008d835
-8008d736
-8008d637
-8008d537
-8008d437
-8008d338
-8008d238
-8008d138
-8008d039
-8008cf39
-8008ce39
-8008cd39
+8008ed2d
+8008ec2d
+8008eb2d
+8008ea2d
+8008e92e
+8008e82e
+8008e72e
+8008e62e
+8008e52f
+8008e42f
+8008e32f
+8008e22f
+8008e130
+8008e030
+8008df30
+8008de31
+8008dd31
+8008dc31
+8008db32
+8008da32
+8008d932
+8008d833
+8008d733
+8008d634
+8008d534
+8008d434
+8008d335
+8008d235
+8008d136
+8008d036
+8008cf36
+8008ce37
+8008cd37
 8008cc38
 8008cb38
 8008ca39
@@ -128,16 +128,16 @@ settings sheath_bins=20 qshift=5 shadow_length=300 shadow_threshold=9000 step_pe
 8008c839
 8008c739
 8008c639
-8008c539
+8008c53a
 8008c43a
-8008c33b
+8008c33a
 8008c23b
 8008c13b
 8008c03b
 8008bf3b
-8008be3c
-8008bd3d
-8008bc3d
+8008be3b
+8008bd3b
+8008bc3b
 8008bb3c
 8008ba3c
 8008b93c
@@ -149,44 +149,44 @@ settings sheath_bins=20 qshift=5 shadow_length=300 shadow_threshold=9000 step_pe
 8008b33c
 8008b23c
 8008b13c
-8008b03b
-8008af3b
-8008ae3b
-8008ad3b
-8008ac3b
-8008ab3a
-8008aa3a
-8008a93a
-8008a83a
-8008a739
-8008a639
-8008a538
-8008a438
-8008a338
-8008a238
-8008a138
-8008a037
-80089f37
-80089e37
-80089d37
-80089c37
-80089b37
-80089a37
-80089936
-80089836
-80089736
-80089636
+8008b03c
+8008af3c
+8008ae3c
+8008ad3c
+8008ac3c
+8008ab3c
+8008aa3c
+8008a93c
+8008a83c
+8008a73b
+8008a63b
+8008a53b
+8008a43b
+8008a33b
+8008a23a
+8008a13a
+8008a03a
+80089f39
+80089e39
+80089d39
+80089c39
+80089b39
+80089a38
+80089938
+80089838
+80089738
+80089638
 80089537
 80089437
 80089337
 80089237
 80089137
 80089037
-80088f37
-80088e37
-80088d37
-80088c37
-80088b37
+80088f36
+80088e36
+80088d36
+80088c36
+80088b36
 80088a36
 80088936
 80088836
@@ -203,62 +203,62 @@ settings sheath_bins=20 qshift=5 shadow_length=300 shadow_threshold=9000 step_pe
 80087d36
 80087c36
 80087b36
-80087a37
-80087937
-80087837
-80087737
-80087637
-80087537
-80087437
-80087337
-80087237
-80087137
+80087a36
+80087936
+80087836
+80087736
+80087636
+80087536
+80087436
+80087336
+80087236
+80087136
 80087036
 80086f36
-80086e35
-80086d34
-80086c34
-80086b34
+80086e36
+80086d36
+80086c36
+80086b36
 80086a35
 80086935
 80086835
-80086734
-80086634
+80086735
+80086635
 80086534
 80086434
-80086333
-80086233
+80086334
+80086234
 80086133
 80086033
 80085f33
-80085e33
-80085d33
+80085e32
+80085d32
 80085c32
 80085b31
 80085a31
 80085930
 80085830
-8008572f
+80085730
 8008562f
 8008552f
 8008542e
 8008532e
-8008522d
+8008522e
 8008512d
-8008502c
+8008502d
 80084f2c
-80084e2b
-80084d2a
-80084c2a
-80084b29
-80084a28
-80084928
-80084828
-80084728
-80084627
-80084527
-80084427
-80084327
-80084227
-80084127
-800e4027
+80084e2c
+80084d2c
+80084c2b
+80084b2b
+80084a2a
+8008492a
+8008482a
+8008472a
+80084629
+80084529
+80084429
+80084329
+80084228
+80084128
+800e4028
diff --git a/tests/cases/shadow_sectors.txt b/tests/cases/shadow_sectors.txt
index f470eb7..88dcced 100644
--- a/tests/cases/shadow_sectors.txt
+++ b/tests/cases/shadow_sectors.txt
@@ -5,7 +5,7 @@ frame number=0 seed=5ad0f00d catheter_end=12 catheter_level=200 sheath_start=24
 settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_penalty=4 flat_cost=8
 # frame crc32 b2ae44ed
 # flagged angles 0-5,125-134,250-255
-# radius mean 43.53 min 36 max 51, angle 63 51, angle 64 51, closed 1
+# radius mean 43.52 min 36 max 51, angle 63 51, angle 64 51, closed 1
 00013f33
 00003e33
 00003d33
@@ -26,7 +26,7 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 00002e33
 00002d33
 00002c33
-00002b33
+00002b32
 00002a32
 00002932
 00002832
@@ -85,7 +85,7 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 0000f329
 0000f229
 0000f129
-0000f029
+0000f028
 0000ef28
 0000ee28
 0000ed28
diff --git a/tests/cases/speckle_heavy.txt b/tests/cases/speckle_heavy.txt
index 52598fe..3cb3bc3 100644
--- a/tests/cases/speckle_heavy.txt
+++ b/tests/cases/speckle_heavy.txt
@@ -10,7 +10,7 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 00003e26
 00003d26
 00003c26
-00003b26
+00003b27
 00003a27
 00003927
 00003827
@@ -34,7 +34,7 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 0000262c
 0000252c
 0000242c
-0000232c
+0000232d
 0000222d
 0000212d
 0000202e
@@ -51,7 +51,7 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 00001530
 00001430
 00001330
-00001230
+00001231
 00001131
 00001031
 00000f31
@@ -75,7 +75,7 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 0000fd31
 0000fc31
 0000fb31
-0000fa31
+0000fa30
 0000f930
 0000f830
 0000f730
@@ -87,7 +87,7 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 0000f12e
 0000f02e
 0000ef2e
-0000ee2e
+0000ee2d
 0000ed2d
 0000ec2d
 0000eb2d
@@ -115,7 +115,7 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 0000d527
 0000d427
 0000d327
-0000d227
+0000d226
 0000d126
 0000d026
 0000cf26
@@ -138,13 +138,13 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 0000be26
 0000bd26
 0000bc26
-0000bb26
+0000bb27
 0000ba27
 0000b927
 0000b827
 0000b727
 0000b627
-0000b528
+0000b527
 0000b428
 0000b328
 0000b228
@@ -162,7 +162,7 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 0000a62c
 0000a52c
 0000a42c
-0000a32c
+0000a32d
 0000a22d
 0000a12d
 0000a02e
@@ -174,7 +174,7 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 00009a2f
 0000992f
 0000982f
-00009730
+0000972f
 00009630
 00009530
 00009430
@@ -202,7 +202,7 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 00007e31
 00007d31
 00007c31
-00007b31
+00007b30
 00007a30
 00007930
 00007830
@@ -226,14 +226,14 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 0000662b
 0000652b
 0000642b
-0000632a
+0000632b
 0000622a
 0000612a
-0000602a
+00006029
 00005f29
 00005e29
 00005d29
-00005c29
+00005c28
 00005b28
 00005a28
 00005928
diff --git a/tests/cases/wall_bright_eccentric.txt b/tests/cases/wall_bright_eccentric.txt
index 7bbc1d3..fcf413f 100644
--- a/tests/cases/wall_bright_eccentric.txt
+++ b/tests/cases/wall_bright_eccentric.txt
@@ -5,7 +5,7 @@ frame number=0 seed=0badf00d catheter_end=12 catheter_level=200 sheath_start=24
 settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_penalty=4 flat_cost=8
 # frame crc32 22b03526
 # flagged angles none
-# radius mean 39.46 min 26 max 58, angle 63 43, angle 64 43, closed 1
+# radius mean 39.45 min 25 max 58, angle 63 43, angle 64 43, closed 1
 00013f2b
 00003e2b
 00003d2b
@@ -15,7 +15,7 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 0000392b
 0000382b
 0000372b
-0000362b
+0000362a
 0000352a
 0000342a
 0000332a
@@ -46,12 +46,12 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 00001a32
 00001933
 00001834
-00001734
+00001735
 00001635
 00001536
 00001436
 00001337
-00001237
+00001238
 00001138
 00001038
 00000f39
@@ -63,10 +63,10 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 0000093a
 0000083a
 0000073a
-0000063a
+00000639
 00000539
 00000439
-00000338
+00000339
 00000238
 00000138
 00000037
@@ -105,13 +105,13 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 0000df31
 0000de31
 0000dd31
-0000dc31
-0000db31
-0000da31
-0000d931
-0000d831
-0000d731
-0000d631
+0000dc32
+0000db32
+0000da32
+0000d932
+0000d832
+0000d732
+0000d632
 0000d531
 0000d431
 0000d331
@@ -126,19 +126,19 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 0000ca2d
 0000c92d
 0000c82c
-0000c72c
+0000c72b
 0000c62b
 0000c52b
 0000c42a
 0000c329
-0000c229
+0000c228
 0000c128
 0000c027
 0000bf27
 0000be26
 0000bd26
 0000bc25
-0000bb25
+0000bb24
 0000ba24
 0000b924
 0000b823
@@ -149,7 +149,7 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 0000b321
 0000b221
 0000b121
-0000b020
+0000b021
 0000af20
 0000ae20
 0000ad20
@@ -218,14 +218,14 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 00006e1a
 00006d1a
 00006c1a
-00006b1a
-00006a1a
-0000691a
-0000681a
-0000671a
-0000661a
-0000651a
-0000641a
+00006b19
+00006a19
+00006919
+00006819
+00006719
+00006619
+00006519
+00006419
 0000631a
 0000621a
 0000611a
@@ -249,13 +249,13 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 00004f25
 00004e25
 00004d26
-00004c27
+00004c26
 00004b27
 00004a27
 00004928
 00004829
 00004729
-0000462a
+00004629
 0000452a
 0000442a
 0000432a
diff --git a/tests/cases/wall_dim_oval.txt b/tests/cases/wall_dim_oval.txt
index 562d7d8..d491d82 100644
--- a/tests/cases/wall_dim_oval.txt
+++ b/tests/cases/wall_dim_oval.txt
@@ -5,7 +5,7 @@ frame number=0 seed=13572468 catheter_end=12 catheter_level=200 sheath_start=24
 settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_penalty=4 flat_cost=8
 # frame crc32 daf6f13d
 # flagged angles none
-# radius mean 41.52 min 30 max 53, angle 63 34, angle 64 33, closed 1
+# radius mean 41.51 min 30 max 53, angle 63 34, angle 64 33, closed 1
 00013f22
 00003e22
 00003d22
@@ -30,11 +30,11 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 00002a2d
 0000292d
 0000282e
-0000272e
+0000272f
 0000262f
 0000252f
 00002430
-00002330
+00002331
 00002231
 00002131
 00002032
@@ -73,11 +73,11 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 0000ff32
 0000fe31
 0000fd31
-0000fc31
+0000fc30
 0000fb30
 0000fa2f
 0000f92f
-0000f82f
+0000f82e
 0000f72e
 0000f62d
 0000f52d
@@ -92,7 +92,7 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 0000ec27
 0000eb27
 0000ea26
-0000e926
+0000e925
 0000e825
 0000e725
 0000e624
@@ -103,7 +103,7 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 0000e122
 0000e021
 0000df21
-0000de21
+0000de20
 0000dd20
 0000dc20
 0000db1f
@@ -132,7 +132,7 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 0000c41f
 0000c320
 0000c220
-0000c120
+0000c121
 0000c021
 0000bf21
 0000be22
@@ -148,10 +148,10 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 0000b427
 0000b327
 0000b228
-0000b129
+0000b128
 0000b029
 0000af2a
-0000ae2a
+0000ae2b
 0000ad2b
 0000ac2c
 0000ab2c
@@ -160,7 +160,7 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 0000a82e
 0000a72e
 0000a62f
-0000a52f
+0000a530
 0000a430
 0000a330
 0000a231
@@ -170,11 +170,11 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 00009e33
 00009d33
 00009c33
-00009b34
+00009b33
 00009a34
 00009934
 00009834
-00009735
+00009734
 00009635
 00009535
 00009435
@@ -193,7 +193,7 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 00008734
 00008634
 00008534
-00008434
+00008433
 00008333
 00008233
 00008133
@@ -222,7 +222,7 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 00006a26
 00006926
 00006825
-00006725
+00006724
 00006624
 00006524
 00006423
@@ -231,7 +231,7 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 00006122
 00006021
 00005f21
-00005e20
+00005e21
 00005d20
 00005c20
 00005b1f
@@ -257,7 +257,7 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 0000471f
 0000461f
 0000451f
-0000441f
+00004420
 00004320
 00004220
 00004120
diff --git a/tests/cases/wall_mid_lobed.txt b/tests/cases/wall_mid_lobed.txt
index 5669362..cfcbd5a 100644
--- a/tests/cases/wall_mid_lobed.txt
+++ b/tests/cases/wall_mid_lobed.txt
@@ -29,7 +29,7 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 00002b2b
 00002a2c
 0000292d
-0000282e
+0000282d
 0000272e
 0000262f
 0000252f
@@ -76,9 +76,9 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 0000fc2f
 0000fb2e
 0000fa2e
-0000f92d
+0000f92e
 0000f82d
-0000f72c
+0000f72d
 0000f62c
 0000f52c
 0000f42c
@@ -94,7 +94,7 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 0000ea2a
 0000e92a
 0000e82a
-0000e72b
+0000e72a
 0000e62b
 0000e52b
 0000e42b
@@ -114,7 +114,7 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 0000d632
 0000d532
 0000d433
-0000d333
+0000d334
 0000d234
 0000d134
 0000d035
@@ -145,7 +145,7 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 0000b737
 0000b637
 0000b536
-0000b435
+0000b436
 0000b335
 0000b234
 0000b134
@@ -153,8 +153,8 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 0000af33
 0000ae32
 0000ad31
-0000ac30
-0000ab2f
+0000ac31
+0000ab30
 0000aa2f
 0000a92e
 0000a82e
@@ -204,17 +204,17 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 00007c2c
 00007b2c
 00007a2d
-0000792e
+0000792d
 0000782e
 0000772e
 0000762f
 0000752f
-00007430
+0000742f
 00007330
 00007230
 00007130
 00007030
-00006f31
+00006f30
 00006e31
 00006d31
 00006c31
@@ -250,7 +250,7 @@ settings sheath_bins=16 qshift=7 shadow_length=256 shadow_threshold=8192 step_pe
 00004e25
 00004d24
 00004c24
-00004b23
+00004b24
 00004a23
 00004923
 00004823
