--- a/rtl/spare.sv
+++ /dev/null
@@ -1,8 +0,0 @@
-module spare (
-  input  logic a,
-  output logic y
-);
-
-  assign y = ~a;
-
-endmodule
