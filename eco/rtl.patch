--- a/rtl/replay_seq.sv
+++ b/rtl/replay_seq.sv
@@ -103,6 +103,7 @@
   logic [9:0]  pointer_seq;
   logic [6:0]  pointer_slot;
   logic [15:0] pointer_index;
+  logic        pointer_load;
   logic        selective_pending;
   logic [15:0] timer;
   logic [1:0]  in_flight;
@@ -111,14 +112,16 @@
   logic [15:0] next_index;
   logic [15:0] oldest_index;
   logic [15:0] oldest_index_next;
-  logic        restart_valid;
-  logic [9:0]  restart_seq;
-  logic [7:0]  restart_distance;
   logic        release_pending;
   logic [7:0]  release_count;
-  logic        clear_pending;
-  logic        restart_crossed;
   logic [15:0] released_index;
+  logic [127:0] index_zero;
+  logic [6:0]  search_slot;
+  logic [127:0] zero_reversed;
+  logic [127:0] zero_rotated [8];
+  logic        zero_found [8][128];
+  logic [6:0]  zero_distance [8][128];
+  logic        zero_in_release;
 
   // flit being read
   logic        busy;
@@ -363,29 +366,75 @@
   end
 
   // index bookkeeping
-  // A release or an index clear is booked here a cycle after its field, because the next
-  // replay that needs the oldest flit's index reads it only in the macro stage.
-  assign restart_crossed = restart_valid && (release_count >= restart_distance);
-  assign released_index = restart_crossed ? 16'(release_count - restart_distance)
-                                          : oldest_index + 16'(release_count);
+  // Each store slot keeps one bit, set when its flit was first sent with index 0. A flit's
+  // index is then the distance back to the nearest such flit, or the oldest flit's index
+  // plus the distance to it when no such flit lies between them. A release is booked a
+  // cycle after its field, because the next replay that needs the oldest flit's index
+  // reads it only in the macro stage.
+  // The next slot is free while there is room, so its bit follows the next index until its
+  // flit is chosen. This keeps the choice's own enable off the 128 bits.
+  always_ff @(posedge clk) begin
+    if (room) begin
+      index_zero[window_next_slot] <= next_index == 16'd0;
+    end
+  end
 
+  // a copy of the oldest slot drives the rotation, away from the store address
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      search_slot <= '0;
+    end else if (ack_valid) begin
+      search_slot <= ack_oldest_slot;
+    end
+  end
+
+  // bit i of the rotated vector belongs to the flit i places before the new oldest flit
   always_comb begin
-    if (clear_pending && (window_count == 8'd0)) begin
-      oldest_index_next = '0;
-    end else if (release_pending) begin
-      oldest_index_next = released_index;
-    end else begin
-      oldest_index_next = oldest_index;
+    for (int slot = 0; slot < 128; slot++) begin
+      zero_reversed[slot] = index_zero[127 - slot];
+    end
+
+    zero_rotated[0] = zero_reversed;
+    for (int stage = 0; stage < 7; stage++) begin
+      if (!search_slot[stage]) begin
+        zero_rotated[stage + 1] = (zero_rotated[stage] >> (1 << stage)) | (zero_rotated[stage] << (128 - (1 << stage)));
+      end else begin
+        zero_rotated[stage + 1] = zero_rotated[stage];
+      end
+    end
+  end
+
+  // nearest flit of index 0 at or before the new oldest flit
+  always_comb begin
+    for (int place = 0; place < 128; place++) begin
+      zero_found[0][place] = zero_rotated[7][place];
+      zero_distance[0][place] = 7'(place);
+    end
+
+    for (int level = 1; level < 8; level++) begin
+      for (int place = 0; place < 128; place++) begin
+        if (place < (128 >> level)) begin
+          zero_found[level][place] = zero_found[level - 1][2 * place] || zero_found[level - 1][2 * place + 1];
+          zero_distance[level][place] = zero_found[level - 1][2 * place] ? zero_distance[level - 1][2 * place]
+                                                                          : zero_distance[level - 1][2 * place + 1];
+        end else begin
+          zero_found[level][place] = 1'b0;
+          zero_distance[level][place] = '0;
+        end
+      end
     end
   end
 
+  assign zero_in_release = zero_found[7][0] && ({1'b0, zero_distance[7][0]} < release_count);
+  assign released_index = zero_in_release ? 16'(zero_distance[7][0]) : oldest_index + 16'(release_count);
+  assign oldest_index_next = release_pending ? released_index : oldest_index;
+
+  // with no flit outstanding, the oldest index is the one the next scripted flit will get
   always_ff @(posedge clk) begin
     if (rst) begin
       next_index <= '0;
       oldest_index <= '0;
-      restart_valid <= 1'b0;
       release_pending <= 1'b0;
-      clear_pending <= 1'b0;
     end else begin
       if (cfg_index_clear) begin
         next_index <= '0;
@@ -394,25 +443,16 @@
       end
 
       release_pending <= ack_valid && (ack_released != 8'd0);
-      clear_pending <= cfg_index_clear;
-      oldest_index <= oldest_index_next;
-
-      if (clear_pending) begin
-        restart_valid <= window_count != 8'd0;
-      end else if (release_pending) begin
-        restart_valid <= restart_valid && !restart_crossed;
+      if (window_count == 8'd0) begin
+        oldest_index <= next_index;
+      end else begin
+        oldest_index <= oldest_index_next;
       end
     end
   end
 
   always_ff @(posedge clk) begin
     release_count <= ack_released;
-    if (clear_pending) begin
-      restart_seq <= window_next;
-      restart_distance <= window_count;
-    end else if (release_pending) begin
-      restart_distance <= restart_distance - release_count;
-    end
   end
 
   // flit being read
@@ -478,30 +518,36 @@
     end
   end
 
-  // the transmission numbers and the flit's index are qualified by the window and the
-  // full replay, so they go without reset
+  // the transmission numbers are qualified by the window, so they go without reset
   always_ff @(posedge clk) begin
     macro_beat <= busy ? read_beat : 3'd0;
 
     if (macro_first && (flit_source != SRC_IDLE)) begin
       transmissions[flit_slot] <= macro_count;
     end
-
-    if (macro_first && flit_full) begin
-      if (restart_valid && (pointer_seq == restart_seq)) begin
-        pointer_index <= '0;
-      end else begin
-        pointer_index <= macro_index + 16'd1;
-      end
-    end
   end
 
   // output register stage, aligned with the fifo and store output registers
   always_ff @(posedge clk) begin
     if (rst) begin
       output_valid <= 1'b0;
+      pointer_load <= 1'b0;
     end else begin
       output_valid <= macro_valid;
+      pointer_load <= macro_first && flit_full;
+    end
+  end
+
+  // The index of the next flit of a full replay is taken from the output register, a cycle
+  // after the macro stage, to keep the index search and an increment out of one cycle. The
+  // next choice comes six cycles later.
+  always_ff @(posedge clk) begin
+    if (pointer_load) begin
+      if (index_zero[pointer_slot]) begin
+        pointer_index <= '0;
+      end else begin
+        pointer_index <= output_index + 16'd1;
+      end
     end
   end
 
