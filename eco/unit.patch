--- a/tests/unit/script_engine_tb.sv
+++ b/tests/unit/script_engine_tb.sv
@@ -392,6 +392,115 @@
     check_counts(name, 0);
   endtask
 
+  task automatic start_script(input int first, input int last);
+    script_first <= 8'(first);
+    script_last <= 8'(last);
+    @(posedge clk);
+    script_start <= 1'b1;
+    @(posedge clk);
+    script_start <= 1'b0;
+  endtask
+
+  // script_done pulses and script_running edges over a window, and the cycle of the first pulse
+  task automatic count_ends(input int window, output int pulses, output int falls, output int rises, output int first_pulse);
+    logic running_before;
+    pulses = 0;
+    falls = 0;
+    rises = 0;
+    first_pulse = 0;
+    running_before = script_running;
+    for (int step = 1; step <= window; step++) begin
+      @(posedge clk);
+      if (script_done) begin
+        pulses++;
+        if (first_pulse == 0) begin
+          first_pulse = step;
+        end
+      end
+      falls += (running_before && !script_running) ? 1 : 0;
+      rises += (!running_before && script_running) ? 1 : 0;
+      running_before = script_running;
+    end
+  endtask
+
+  task automatic short_script(input bit end_command);
+    clear_script();
+    add_burst(0, 0, 28, 5, 40, 0);
+    add_burst(1, 1, 29, 19, 12, 0);
+    if (end_command) begin
+      write_command(2, plain_command(2));
+      // never issued, and a TLP from its area would fail the parser
+      write_command(3, burst_command(2, 30, 4, 10, 0));
+    end
+  endtask
+
+  // A stop in the cycle in which the script finishes must give exactly one script_done. A first
+  // run without the stop gives the finishing cycle, and the stopped run checks that its first
+  // script_done comes right after the stop.
+  task automatic stop_at_finish(input string name, input bit end_command);
+    int last;
+    int finish;
+    int pulses;
+    int falls;
+    int rises;
+    int first_pulse;
+    last = end_command ? 3 : 1;
+
+    // ends by itself
+    short_script(end_command);
+    start_script(0, last);
+    finish = 0;
+    while (!script_done && finish < 20000) begin
+      @(posedge clk);
+      finish++;
+    end
+    if (!script_done) begin
+      fail($sformatf("%s: script did not end", name));
+      return;
+    end
+    count_ends(64, pulses, falls, rises, first_pulse);
+    if (pulses != 0 || rises != 0 || script_running) begin
+      fail($sformatf("%s: script ending by itself gave %0d script_done pulses, expected 1", name, pulses + 1));
+    end
+    check_counts({name, " run"}, 0);
+
+    // stopped in the finishing cycle
+    short_script(end_command);
+    start_script(0, last);
+    wait_cycles(finish - 2);
+    if (script_done || !script_running) begin
+      fail($sformatf("%s: script ended before its finishing cycle", name));
+    end
+    script_stop <= 1'b1;
+    @(posedge clk);
+    script_stop <= 1'b0;
+    count_ends(64, pulses, falls, rises, first_pulse);
+    if (first_pulse != 1) begin
+      fail($sformatf("%s: stop missed the finishing cycle, first script_done %0d cycles after it", name, first_pulse));
+    end
+    if (pulses != 1) begin
+      fail($sformatf("stop in the finishing cycle, %s: %0d script_done pulses, expected 1", name, pulses));
+    end
+    if (falls != 1 || rises != 0 || script_running) begin
+      fail($sformatf("stop in the finishing cycle, %s: script_running fell %0d times and rose %0d times", name, falls, rises));
+    end
+    check_counts({name, " stop"}, 0);
+
+    // idle again, and a new start is taken
+    short_script(end_command);
+    start_script(0, last);
+    finish = 0;
+    while (!script_done && finish < 20000) begin
+      @(posedge clk);
+      finish++;
+    end
+    count_ends(64, pulses, falls, rises, first_pulse);
+    if (finish == 20000 || pulses != 0 || rises != 0 || script_running) begin
+      fail($sformatf("%s: no clean restart after the stop (%0d further script_done pulses)", name, pulses));
+    end
+    check_counts({name, " again"}, 0);
+  endtask
+
   initial begin
     logic [255:0] read_data;
     int lengths [11];
@@ -512,6 +621,10 @@
     check_counts("stop", -1);
     drain_mode = DRAIN_ALWAYS;
 
+    // stop in the finishing cycle, after the last burst and on an end command
+    stop_at_finish("last burst", 1'b0);
+    stop_at_finish("end command", 1'b1);
+
     // loop until the loop bit is cleared
     clear_script();
     strict_order = 1'b0;
