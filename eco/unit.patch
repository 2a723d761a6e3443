--- a/tests/unit/replay_seq_tb.sv
+++ b/tests/unit/replay_seq_tb.sv
@@ -199,6 +199,8 @@
   int           seen_expiry;
   int           seen_force;
   int           seen_clear;
+  int           seen_clear_over_clear;
+  int           seen_long_release;
   int           seen_full_window;
   int           seen_wrap;
   int           seen_replays;
@@ -383,6 +385,9 @@
       if (restart_position >= 0 && released >= restart_position) begin
         seen_restart_crossed++;
       end
+      if (released > 60 && restart_position < 0) begin
+        seen_long_release++;
+      end
       case (rx_ack_type)
         ACK_NAK: seen_nak++;
         ACK_SELECTIVE_NAK: seen_selective++;
@@ -572,6 +577,12 @@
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
@@ -654,14 +665,7 @@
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
@@ -868,7 +872,7 @@
     pending_rate = 2;
     disable_rate = 10;
     force_rate = 3;
-    clear_rate = 5;
+    clear_rate = 40;
     acks_on = 1;
     for (int phase = 0; phase < 6; phase++) begin
       cfg_replay_timeout = (phase % 3 == 0) ? 16'd0 : 16'($urandom_range(40, 600));
@@ -885,6 +889,43 @@
     fifo_rate = 0;
     run_cycles(8000);
 
+    // long releases: windows filled without a clear, each cut by a field deep in it, so that the
+    // new oldest flit's index comes from the old one across many flits
+    clear_rate = 0;
+    cfg_index_clear = 1'b0;
+    nak_weight = 40;
+    selective_weight = 40;
+    junk_weight = 0;
+    cfg_replay_timeout = 16'd0;
+    for (int round = 0; round < 48; round++) begin
+      acks_on = 0;
+      fifo_rate = 60;
+      run_cycles(1200);
+      acks_on = 1;
+      ack_rate = 100;
+      run_cycles(12);
+    end
+
+    // the same with one clear as each refill starts, so that the nearest flit of index 0 lies
+    // anywhere up to 127 places behind the new oldest flit
+    for (int round = 0; round < 160; round++) begin
+      acks_on = 0;
+      fifo_rate = 60;
+      clear_rate = 10000;
+      run_cycles(1);
+      clear_rate = 0;
+      cfg_index_clear = 1'b0;
+      run_cycles(1200);
+      acks_on = 1;
+      ack_rate = 100;
+      run_cycles(12);
+    end
+    ack_rate = 40;
+    nak_weight = 15;
+    selective_weight = 15;
+    junk_weight = 5;
+    clear_rate = 40;
+
     // a line reset in the middle of traffic
     fifo_rate = 30;
     run_cycles(3000);
@@ -897,8 +938,11 @@
              seen_quiet_nak_choice, seen_jump, seen_expiry, seen_force);
     $display("replay_seq: index clears %0d, restarts released %0d, full windows %0d, wraps %0d, selective dropped %0d",
              seen_clear, seen_restart_crossed, seen_full_window, seen_wrap, seen_selective_dropped);
+    $display("replay_seq: index clears with flits of an earlier clear outstanding %0d, releases of more than 60 flits with no clear among them %0d",
+             seen_clear_over_clear, seen_long_release);
     if (seen_quiet_nak_choice == 0 || seen_jump == 0 || seen_expiry < 3 || seen_wrap < 2
-        || seen_full_window == 0 || seen_restart_crossed == 0 || seen_selective_dropped == 0) begin
+        || seen_full_window == 0 || seen_restart_crossed == 0 || seen_selective_dropped == 0
+        || seen_long_release == 0) begin
       fail("a case was not reached");
     end
     $display("replay_seq: %0d passed, %0d failed", checks - errors, errors);
