--- a/rtl/script_engine.sv
+++ b/rtl/script_engine.sv
@@ -242,8 +242,9 @@
         end
       endcase
 
-      // a stop lets the TLPs already started finish
-      if (source_clear && state != STATE_IDLE) begin
+      // A stop lets the TLPs already started finish. It leaves STATE_FINISH to the finishing
+      // branch, or a stop in the finishing cycle would finish the script a second time.
+      if (source_clear && state != STATE_IDLE && state != STATE_FINISH) begin
         state <= STATE_FINISH;
       end
     end
