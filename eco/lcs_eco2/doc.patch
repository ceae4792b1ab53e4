diff --git a/doc/interface.rst b/doc/interface.rst
index c8767eb..007c590 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -317,9 +317,9 @@ cycle, on all bits together.
    * -
      -
      - 11:8 ``SHADOW_PENALTY``
-     - RO
-     - 0
-     - reserved for the shadow stage penalty, reads 0
+     - RW
+     - 4
+     - penalty of one bin of step in a shadowed stage
    * - 0x014
      - ``STATUS``
      - 0 ``CORE_RESET``
@@ -357,15 +357,15 @@ Settings take effect per frame
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
 
 Every setting that shapes a frame (``ENABLE``, ``SHEATH_BINS``, ``QSHIFT``,
-``SHADOW_LENGTH``, ``SHADOW_THRESHOLD``, ``STEP_PENALTY``, ``FLAT_COST``) is
-copied in the ``clk`` cycle in which the frame's ``aline_tuser`` beat is
-transferred, from the register values of the cycle before. The frame uses that
-copy throughout, from its first edge bin to the last stage of its replay, while
-the beats of the frame before it keep their own copy. A write therefore
-affects the first frame that starts after it. Since the ``clk`` cycle in which
-an APB write is carried out is not visible at the ports, a write that ends
-close to an ``aline_tuser`` beat may apply to that frame or to the next one,
-but a frame never uses a mixture of settings.
+``SHADOW_LENGTH``, ``SHADOW_THRESHOLD``, ``STEP_PENALTY``, ``FLAT_COST``,
+``SHADOW_PENALTY``) is copied in the ``clk`` cycle in which the frame's
+``aline_tuser`` beat is transferred, from the register values of the cycle
+before. The frame uses that copy throughout, from its first edge bin to the
+last stage of its replay, while the beats of the frame before it keep their own
+copy. A write therefore affects the first frame that starts after it. Since the
+``clk`` cycle in which an APB write is carried out is not visible at the ports,
+a write that ends close to an ``aline_tuser`` beat may apply to that frame or
+to the next one, but a frame never uses a mixture of settings.
 
 Resets
 ------
diff --git a/doc/specification.rst b/doc/specification.rst
index d796693..044e14a 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -64,21 +64,23 @@ For A-line ``a``, with ``start = 4 * SHEATH_BINS`` and
     shadow[a] = sum[a] < SHADOW_THRESHOLD
     flag[j]   = shadow[2j] or shadow[2j+1]
 
-A flagged stage uses ``FLAT_COST`` for every state in place of its costs, so
-only the step penalty shapes the path across a guidewire shadow.
+A flagged stage uses ``FLAT_COST`` for every state in place of its costs and
+``SHADOW_PENALTY`` in place of ``STEP_PENALTY``, so only the shadow penalty
+shapes the path across a guidewire shadow.
 
 Search
 ~~~~~~
 
 The search has 320 stages. Stage ``k`` works on angle ``a(k) = k mod 256``, so
-stages 256 to 319 replay angles 0 to 63. With ``P = STEP_PENALTY``::
+stages 256 to 319 replay angles 0 to 63::
 
+    P[k]    = SHADOW_PENALTY if flag[a(k)] else STEP_PENALTY
     e[k][s] = FLAT_COST if flag[a(k)] else cost[a(k)][s]
     m[-1][s] = 0 for every s
     m[k][s] = e[k][s] + min(straight, down, up)
-        straight = m[k-1][s]          pointer 1
-        down     = m[k-1][s-1] + P    pointer 0, only for s >= 1
-        up       = m[k-1][s+1] + P    pointer 2, only for s <= 254
+        straight = m[k-1][s]             pointer 1
+        down     = m[k-1][s-1] + P[k]    pointer 0, only for s >= 1
+        up       = m[k-1][s+1] + P[k]    pointer 2, only for s <= 254
 
 States 0 and 255 have no outer candidate; it is left out, not tied to a
 constant. On a tie the straight step wins, then ``down``. The pointer of stage
@@ -249,9 +251,9 @@ search these signals, each from a register:
    * - signal
      - meaning
    * - ``frame_start``
-     - a frame starts; ``frame_number[12:0]``, ``frame_step_penalty[3:0]``
-       and ``frame_flat_cost[3:0]`` hold its number and search settings in
-       that cycle
+     - a frame starts; ``frame_number[12:0]``, ``frame_step_penalty[3:0]``,
+       ``frame_flat_cost[3:0]`` and ``frame_shadow_penalty[3:0]`` hold its
+       number and search settings in that cycle
    * - ``frame_cut``
      - the frame in progress is dropped; may come in the same cycle as the
        next ``frame_start``, and then applies to the earlier frame
