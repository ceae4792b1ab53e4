diff --git a/doc/interface.rst b/doc/interface.rst
index 1ebe203..c8767eb 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -289,7 +289,7 @@ cycle, on all bits together.
      - 10:8 ``QSHIFT``
      - RW
      - 7
-     - quantizer shift
+     - quantizer shift, with rounding to nearest
    * - 0x008
      - ``SHADOW_LENGTH``
      - 10:0
diff --git a/doc/specification.rst b/doc/specification.rst
index 0b501f2..d796693 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -44,13 +44,15 @@ Costs
 
 ::
 
-    level[j][n] = (pairbin[j][n] >> QSHIFT) & 15        truncating quantizer
+    r           = 1 << (QSHIFT - 1)  if QSHIFT >= 1,  else 0
+    level[j][n] = min((pairbin[j][n] + r) >> QSHIFT, 15)    rounding quantizer
     cost[j][n]  = 15                 if n < SHEATH_BINS
                   15 - level[j][n]   otherwise
 
-Cost 15 is the weakest edge. The quantizer keeps bits ``QSHIFT+3`` to
-``QSHIFT`` of the strength, so a strength at or above ``16 << QSHIFT`` wraps.
-At the reset value ``QSHIFT = 7`` no strength wraps.
+Cost 15 is the weakest edge. The quantizer rounds the strength to the nearest
+multiple of ``1 << QSHIFT``, a half rounding up, and saturates. Every strength
+of ``29 << (QSHIFT - 1)`` or more (15 or more at ``QSHIFT = 0``) gets level 15
+and cost 0.
 
 Shadow
 ~~~~~~
