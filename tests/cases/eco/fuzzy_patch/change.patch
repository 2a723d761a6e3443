--- a/rtl/gate.sv
+++ b/rtl/gate.sv
@@ -5,7 +5,7 @@
 );
 
   // either input
-  assign y = a & b;
+  assign y = a | b;
 
 endmodule
