diff --git a/model/lcs_model.py b/model/lcs_model.py
index 01e02bd..0d9100c 100644
--- a/model/lcs_model.py
+++ b/model/lcs_model.py
@@ -24,7 +24,7 @@ class Settings:
     step_penalty: int = 4
     flat_cost: int = 8
     shadow_penalty: int | None = None
-    rounding: bool = False
+    rounding: bool = True
 
     def __post_init__(self):
         widths = {
@@ -250,7 +250,7 @@ def main(argv=None):
     for field in dataclasses.fields(Settings):
         option = "--" + field.name.replace("_", "-")
         if field.type is bool:
-            parser.add_argument(option, action="store_true")
+            parser.add_argument(option, action=argparse.BooleanOptionalAction, default=getattr(defaults, field.name))
         else:
             parser.add_argument(option, type=int, default=getattr(defaults, field.name))
     parser.add_argument("--frame-number", type=int, default=0)
diff --git a/rtl/lcs_quantizer.sv b/rtl/lcs_quantizer.sv
index c20311b..b344f55 100644
--- a/rtl/lcs_quantizer.sv
+++ b/rtl/lcs_quantizer.sv
@@ -4,11 +4,15 @@ module lcs_quantizer (
   output logic [3:0]  cost
 );
 
-  logic [10:0] shifted;
+  logic [11:0] shifted;
+  logic [4:0]  rounded;
   logic [3:0]  level;
 
-  assign shifted = strength >> shift;
-  assign level = shifted[3:0];
+  // a zero below the strength keeps the last bit shifted out in bit 0, which
+  // is 0 when the shift is 0, so adding it rounds half up
+  assign shifted = {strength, 1'b0} >> shift;
+  assign rounded = {1'b0, shifted[4:1]} + {4'd0, shifted[0]};
+  assign level = (|shifted[11:5] || rounded[4]) ? 4'd15 : rounded[3:0];
   assign cost = 4'd15 - level;
 
 endmodule
