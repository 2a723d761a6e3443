--- a/tests/unit/replay_seq_tb.sv
+++ b/tests/unit/replay_seq_tb.sv
@@ -199,6 +199,7 @@
   int           seen_expiry;
   int           seen_force;
   int           seen_clear;
+  int           seen_clear_over_clear;
   int           seen_full_window;
   int           seen_wrap;
   int           seen_replays;
@@ -572,6 +573,12 @@
     end
     ref_timer = (!timer_run || expire || released != 0) ? 0 : ref_timer + 1;
     if (cfg_index_clear) begin
+      foreach (window[i]) begin
+        if (window[i].segment != ref_segment) begin
+          seen_clear_over_clear++;
+          break;
+        end
+      end
       ref_next_index = 0;
       ref_segment++;
       seen_clear++;
@@ -654,14 +661,7 @@
       cfg_index_clear = 1'b0;
     end
     if (clear_rate != 0 && $urandom_range(9999) < clear_rate) begin
-      bit one_segment;
-      one_segment = 1;
-      foreach (window[i]) begin
-        if (window[i].segment != ref_segment) begin
-          one_segment = 0;
-        end
-      end
-      cfg_index_clear = one_segment;
+      cfg_index_clear = 1'b1;
     end
     if ($urandom_range(9999) < disable_rate) begin
       cfg_tx_enable = !cfg_tx_enable;
@@ -868,7 +868,7 @@
     pending_rate = 2;
     disable_rate = 10;
     force_rate = 3;
-    clear_rate = 5;
+    clear_rate = 40;
     acks_on = 1;
     for (int phase = 0; phase < 6; phase++) begin
       cfg_replay_timeout = (phase % 3 == 0) ? 16'd0 : 16'($urandom_range(40, 600));
@@ -897,6 +897,7 @@
              seen_quiet_nak_choice, seen_jump, seen_expiry, seen_force);
     $display("replay_seq: index clears %0d, restarts released %0d, full windows %0d, wraps %0d, selective dropped %0d",
              seen_clear, seen_restart_crossed, seen_full_window, seen_wrap, seen_selective_dropped);
+    $display("replay_seq: index clears with flits of an earlier clear outstanding %0d", seen_clear_over_clear);
     if (seen_quiet_nak_choice == 0 || seen_jump == 0 || seen_expiry < 3 || seen_wrap < 2
         || seen_full_window == 0 || seen_restart_crossed == 0 || seen_selective_dropped == 0) begin
       fail("a case was not reached");
