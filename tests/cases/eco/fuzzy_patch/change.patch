--- a/rtl/gate.sv
+++ b/rtl/gate.sv
@@ -6,6 +6,6 @@
 
   // either input
 
-  assign y = a & b;
+  assign y = a | b;
 
 endmodule
