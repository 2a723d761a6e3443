--- a/design.json
+++ b/design.json
@@ -81,7 +81,8 @@
       "+test=rx_errors",
       "+test=random +seed=1",
       "+test=random +seed=2",
-      "+test=random +seed=3"
+      "+test=random +seed=3",
+      "+test=index_clear"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -3,7 +3,7 @@
 
 BENCH_BUILD = build/bench
 CORE_PERIOD_NS = 0.8889
-BENCH_RUNS = workload replay faults config core_reset pclk_reset window rx_errors random-1 random-2 random-3
+BENCH_RUNS = workload replay faults config core_reset pclk_reset window rx_errors random-1 random-2 random-3 index_clear
 BENCH_SECONDS = 40
 BENCH_THREADS = 4
 VERILATOR ?= verilator
--- a/tb/flit_dll_model.sv
+++ b/tb/flit_dll_model.sv
@@ -673,12 +673,60 @@
 
   typedef enum int { SENT_IDLE, SENT_SCRIPTED, SENT_REPLAY } sent_kind_t;
 
+  // where the scripted flit index restarted, as ordinals of first sends since the line reset.
+  // A flit keeps the index counted from the last origin at or before its ordinal, on every
+  // transmission; applied counts the index clears that have taken effect.
+  class IndexReading;
+    longint origins[$];
+    int applied;
+
+    function new();
+      origins.push_back(0);
+      applied = 0;
+    endfunction
+
+    function IndexReading copy();
+      IndexReading twin = new();
+      twin.origins = origins;
+      twin.applied = applied;
+      return twin;
+    endfunction
+
+    function int unsigned index_of(longint ordinal);
+      for (int k = origins.size() - 1; k >= 0; k--)
+        if (origins[k] <= ordinal) return int'((ordinal - origins[k]) % 65536);
+      return int'(ordinal % 65536);
+    endfunction
+
+    function bit same(IndexReading other);
+      if (applied != other.applied || origins.size() != other.origins.size()) return 0;
+      foreach (origins[k]) if (origins[k] != other.origins[k]) return 0;
+      return 1;
+    endfunction
+
+    // origins that no flit from this ordinal on can use
+    function void trim(longint ordinal);
+      while (origins.size() > 1 && origins[1] <= ordinal) void'(origins.pop_front());
+    endfunction
+  endclass
+
+  // an index clear applies to no flit at the pin before earliest_ps and to every flit after
+  // latest_ps
+  typedef struct {
+    longint earliest_ps;
+    longint latest_ps;
+  } index_clear_t;
+
+  localparam int INDEX_READINGS = 64;
+
   class TxChecker;
     logic [9:0] next_seq;
     int ignored;
-    int unsigned flit_index;
+    longint scripted_ordinal;
     flit_t stored[1024];
-    int unsigned stored_index[1024];
+    longint ordinal_of[1024];
+    index_clear_t clears[$];
+    IndexReading readings[$];
     int transmissions[1024];
     delivery_t deliveries[$];
     tx_state_t states[$];
@@ -698,20 +746,26 @@
     logic [9:0] last_seq;
     flit_t last_payload;
     int last_fired;
+    logic [FAULT_SLOTS-1:0] last_fired_slots;
+    int last_transmission;
     string error;
 
     function new();
       live_margin_ps = 20000;
       foreach (stored[i]) stored[i] = '0;
-      foreach (stored_index[i]) stored_index[i] = 0;
+      foreach (ordinal_of[i]) ordinal_of[i] = 0;
       foreach (transmissions[i]) transmissions[i] = 0;
       reset(0);
     endfunction
 
     function void reset(longint now_ps);
       tx_state_t state = '0;
+      IndexReading first = new();
       next_seq = 10'd1;
-      flit_index = 0;
+      scripted_ordinal = 0;
+      clears.delete();
+      readings.delete();
+      readings.push_back(first);
       deliveries.delete();
       state.oldest = 10'd1;
       state.progress_ps = now_ps;
@@ -743,6 +797,70 @@
       deliveries.push_back(delivery);
     endfunction
 
+    // a clear is taken as possible from its request on, and its span closes once the
+    // response is back, so a flit that leaves before the response is judged either way
+    function int index_clear(longint earliest_ps);
+      index_clear_t clear;
+      clear.earliest_ps = earliest_ps;
+      clear.latest_ps = 64'h7FFF_FFFF_FFFF_FFFF;
+      clears.push_back(clear);
+      return clears.size() - 1;
+    endfunction
+
+    function void index_clear_done(int clear, longint latest_ps);
+      clears[clear].latest_ps = latest_ps;
+    endfunction
+
+    // the readings for a scripted flit at the pin at now_ps: a clear whose span holds now_ps
+    // may have taken effect before the flit or not yet, and one whose span has passed has
+    function void expand_readings(longint now_ps, output IndexReading expanded[$], output int parent[$]);
+      expanded.delete();
+      parent.delete();
+      foreach (readings[i]) begin
+        IndexReading reading = readings[i].copy();
+        while (1) begin
+          if (reading.applied >= clears.size() || clears[reading.applied].earliest_ps > now_ps) begin
+            expanded.push_back(reading);
+            parent.push_back(i);
+            break;
+          end
+          if (clears[reading.applied].latest_ps >= now_ps) begin
+            expanded.push_back(reading.copy());
+            parent.push_back(i);
+          end
+          reading.origins.push_back(scripted_ordinal);
+          reading.applied++;
+        end
+      end
+    endfunction
+
+    function bit listed(IndexReading list[$], IndexReading reading);
+      foreach (list[i]) if (list[i].same(reading)) return 1;
+      return 0;
+    endfunction
+
+    // the index of an outstanding or the last scripted flit, if every reading agrees
+    function bit index_known(longint ordinal, output int unsigned index);
+      index = readings[0].index_of(ordinal);
+      foreach (readings[i]) if (readings[i].index_of(ordinal) != index) return 0;
+      return 1;
+    endfunction
+
+    // FLIT_INDEX read while the scripted flits with ordinals first to last were sent (-1 for
+    // none since the line reset, which reads 0); readings that disagree are dropped
+    function bit flit_index_seen(logic [15:0] value, longint first, longint last);
+      IndexReading kept[$];
+      foreach (readings[i]) begin
+        bit match = (first < 0 && value == 16'd0);
+        for (longint ordinal = (first < 0) ? 0 : first; ordinal <= last; ordinal++)
+          if (16'(readings[i].index_of(ordinal)) == value) match = 1;
+        if (match) kept.push_back(readings[i]);
+      end
+      if (kept.size() == 0) return 0;
+      readings = kept;
+      return 1;
+    endfunction
+
     function void arm(int slot, fault_t fault, longint now_ps);
       live[slot] = fault;
       armed[slot] = 1;
@@ -855,7 +973,7 @@
     endfunction
 
     // one choice at a flit boundary from one state
-    function bit try_send(ref tx_state_t state, flit_t observed, longint now_ps,
+    function bit try_send(ref tx_state_t state, flit_t observed, longint now_ps, IndexReading reading,
                           output sent_kind_t kind, output logic [9:0] seq,
                           output flit_t clean_payload, output int fired_slots[$]);
       fired_slots.delete();
@@ -872,8 +990,8 @@
         if (outstanding(state, state.selective_seq)) begin
           seq = state.selective_seq;
           kind = SENT_REPLAY;
-          return match_payload(observed, stored[seq], seq, stored_index[seq], transmissions[seq],
-                               now_ps, 0, clean_payload, fired_slots);
+          return match_payload(observed, stored[seq], seq, reading.index_of(ordinal_of[seq]),
+                               transmissions[seq], now_ps, 0, clean_payload, fired_slots);
         end
       end
       if (state.replaying) begin
@@ -881,8 +999,8 @@
         kind = SENT_REPLAY;
         if (state.replay_seq == state.replay_end) state.replaying = 0;
         else state.replay_seq = seq_next(state.replay_seq);
-        return match_payload(observed, stored[seq], seq, stored_index[seq], transmissions[seq],
-                             now_ps, 0, clean_payload, fired_slots);
+        return match_payload(observed, stored[seq], seq, reading.index_of(ordinal_of[seq]),
+                             transmissions[seq], now_ps, 0, clean_payload, fired_slots);
       end
       if (flit_is_idle(observed)) begin
         kind = SENT_IDLE;
@@ -894,13 +1012,20 @@
       kind = SENT_SCRIPTED;
       seq = next_seq;
       if (count_of(state) >= WINDOW_FLITS) return 0;
-      return match_payload(observed, '0, seq, flit_index, 0, now_ps, 1, clean_payload, fired_slots);
+      return match_payload(observed, '0, seq, reading.index_of(scripted_ordinal), 0, now_ps, 1,
+                           clean_payload, fired_slots);
     endfunction
 
     function bit same_state(tx_state_t a, tx_state_t b);
       return a == b;
     endfunction
 
+    function bit same_slots(int a[$], int b[$]);
+      if (a.size() != b.size()) return 0;
+      foreach (a[i]) if (a[i] != b[i]) return 0;
+      return 1;
+    endfunction
+
     // every surviving state after forced deliveries; quiet cycles and flit starts use it
     function void force_due(longint now_ps);
       foreach (states[i]) begin
@@ -921,6 +1046,23 @@
                        state.replay_seq, state.replay_end, state.applied);
     endfunction
 
+    // what a replay of the observed flit would have carried
+    function string replay_text(flit_t observed);
+      logic [9:0] seq = flit_seq(observed);
+      int unsigned index;
+      string reading = "";
+      string slots = "";
+      if (!flit_is_payload(observed) || states.size() == 0 || !outstanding(states[0], seq)) return "";
+      index = readings[0].index_of(ordinal_of[seq]);
+      if (readings.size() > 1) reading = " in the first reading";
+      for (int s = 0; s < FAULT_SLOTS; s++)
+        if (armed[s] && live[s].index == 16'(index) && live[s].transmission == 2'((transmissions[seq] > 3) ? 3 : transmissions[seq]))
+          slots = {slots, $sformatf(" %0d", s)};
+      if (slots == "") slots = " none";
+      return $sformatf("; a replay of flit %0d has index %0d%s and transmission %0d, which armed slots match:%s",
+                       seq, index, reading, transmissions[seq], slots);
+    endfunction
+
     function string flit_text(flit_t flit);
       return $sformatf("type %0h, seq %0d, %s", get_byte(flit, FLIT_TYPE_BYTE), flit_seq(flit),
                        ack_text(flit_ack(flit)));
@@ -929,42 +1071,56 @@
     // a flit whose beat 0 is at the pin at now_ps
     function void on_flit(flit_t observed, longint now_ps);
       tx_state_t next_states[$];
+      IndexReading expanded[$];
+      int parent[$];
+      IndexReading next_readings[$];
       sent_kind_t chosen_kind;
       logic [9:0] chosen_seq;
       flit_t chosen_payload;
       int chosen_slots[$];
       bit found = 0;
       bit conflict = 0;
+      longint first_needed;
       force_due(now_ps);
+      expand_readings(now_ps, expanded, parent);
       foreach (states[i]) begin
         tx_state_t base = states[i];
         while (1) begin
           for (int expiry = 0; expiry < 2; expiry++) begin
-            tx_state_t trial = base;
-            sent_kind_t kind;
-            logic [9:0] seq;
-            flit_t clean;
-            int slots[$];
-            bit duplicate = 0;
+            tx_state_t start = base;
             if (expiry == 1) begin
-              if (!timer_may_expire(trial, now_ps)) continue;
-              trial.replaying = 0;
-              trial.pending = PENDING_FULL;
-              trial.timeouts++;
-              trial.progress_ps = now_ps;
+              if (!timer_may_expire(start, now_ps)) continue;
+              start.replaying = 0;
+              start.pending = PENDING_FULL;
+              start.timeouts++;
+              start.progress_ps = now_ps;
             end
-            if (!try_send(trial, observed, now_ps, kind, seq, clean, slots)) continue;
-            if (found && (kind != chosen_kind || seq != chosen_seq || slots.size() != chosen_slots.size()))
-              conflict = 1;
-            if (!found) begin
-              found = 1;
-              chosen_kind = kind;
-              chosen_seq = seq;
-              chosen_payload = clean;
-              chosen_slots = slots;
+            foreach (expanded[r]) begin
+              tx_state_t trial = start;
+              sent_kind_t kind;
+              logic [9:0] seq;
+              flit_t clean;
+              int slots[$];
+              bit duplicate = 0;
+              if (!try_send(trial, observed, now_ps, expanded[r], kind, seq, clean, slots)) continue;
+              if (found && (kind != chosen_kind || seq != chosen_seq || !same_slots(slots, chosen_slots)))
+                conflict = 1;
+              if (!found) begin
+                found = 1;
+                chosen_kind = kind;
+                chosen_seq = seq;
+                chosen_payload = clean;
+                chosen_slots = slots;
+              end
+              foreach (next_states[j]) if (same_state(next_states[j], trial)) duplicate = 1;
+              if (!duplicate && next_states.size() < 64) next_states.push_back(trial);
+              // only a scripted flit fixes where a clear took effect
+              if (kind == SENT_SCRIPTED) begin
+                if (!listed(next_readings, expanded[r])) next_readings.push_back(expanded[r]);
+              end else if (!listed(next_readings, readings[parent[r]])) begin
+                next_readings.push_back(readings[parent[r]]);
+              end
             end
-            foreach (next_states[j]) if (same_state(next_states[j], trial)) duplicate = 1;
-            if (!duplicate && next_states.size() < 64) next_states.push_back(trial);
           end
           if (base.applied >= deliveries.size()) break;
           if (deliveries[base.applied].earliest_ps > now_ps) break;
@@ -972,29 +1128,33 @@
         end
       end
       if (!found) begin
-        error = $sformatf("flit (%s) is no legal choice; states: %s", flit_text(observed),
-                          states.size() > 0 ? state_text(states[0]) : "none");
+        error = $sformatf("flit (%s) is no legal choice; states: %s%s", flit_text(observed),
+                          states.size() > 0 ? state_text(states[0]) : "none", replay_text(observed));
         return;
       end
       if (conflict) error = $sformatf("flit (%s) has two readings", flit_text(observed));
       states = next_states;
+      readings = next_readings;
       sent_flits++;
       last_kind = chosen_kind;
       last_seq = chosen_seq;
       last_payload = chosen_payload;
       last_fired = chosen_slots.size();
+      last_fired_slots = '0;
+      last_transmission = (chosen_kind == SENT_REPLAY) ? transmissions[chosen_seq] : 0;
       foreach (chosen_slots[i]) begin
         armed[chosen_slots[i]] = 0;
         fired[chosen_slots[i]] = 1;
+        last_fired_slots[chosen_slots[i]] = 1'b1;
       end
       case (chosen_kind)
         SENT_IDLE: sent_idle++;
         SENT_SCRIPTED: begin
           sent_scripted++;
           stored[chosen_seq] = chosen_payload;
-          stored_index[chosen_seq] = flit_index;
+          ordinal_of[chosen_seq] = scripted_ordinal;
           transmissions[chosen_seq] = 1;
-          flit_index = (flit_index + 1) % 65536;
+          scripted_ordinal++;
           next_seq = seq_next(next_seq);
         end
         SENT_REPLAY: begin
@@ -1003,6 +1163,20 @@
         end
         default: ;
       endcase
+
+      // origins before the oldest flit that any state still holds are of no further use
+      first_needed = scripted_ordinal - 1;
+      foreach (states[i]) if (count_of(states[i]) > 0 && ordinal_of[states[i].oldest] < first_needed)
+        first_needed = ordinal_of[states[i].oldest];
+      next_readings.delete();
+      foreach (readings[i]) begin
+        readings[i].trim(first_needed);
+        if (!listed(next_readings, readings[i])) next_readings.push_back(readings[i]);
+      end
+      readings = next_readings;
+      if (readings.size() > INDEX_READINGS)
+        error = $sformatf("%0d readings of the flit index after index clears; none was pinned by a fault",
+                          readings.size());
     endfunction
 
     // the transmitter is quiet at the pin: no state may have a replay due
--- a/tb/flit_dll_model_tb.sv
+++ b/tb/flit_dll_model_tb.sv
@@ -219,6 +219,51 @@
     transmit.on_flit(scripted(payloads, 2, '0), 108000);
     expect_true(transmit.error != "", "an armed slot that did not fire is accepted");
 
+    // across two clears a replay keeps the index of its first send: flit 2 (index 1) carries
+    // the slot on its first replay, and flit 5, index 1 after the first clear, does not
+    for (int wrong = 0; wrong < 2; wrong++) begin
+      transmit = new();
+      fault = '0;
+      fault.fault_class = FAULT_CRC;
+      fault.index = 16'd1;
+      fault.transmission = 2'd1;
+      fault.pattern = 64'hFF;
+      t = 8000;
+      for (int seq = 1; seq <= 6; seq++) begin
+        if (seq == 4 || seq == 6) transmit.index_clear_done(transmit.index_clear(t - 6000), t - 1000);
+        transmit.on_flit(scripted(payloads, seq, '0), t);
+        t += 8000;
+      end
+      transmit.arm(0, fault, 0);
+      transmit.deliver('{ACK_NAK, 10'd1}, 0, t, t + 14000);
+      t += 20000;
+      faults = '{fault};
+      for (int seq = 2; seq <= 6; seq++) begin
+        bit faulted = wrong ? (seq == 5) : (seq == 2);
+        transmit.on_flit(faulted ? make_faulted_flit(payloads[seq], FLIT_TYPE_PAYLOAD, 10'(seq), '0, faults)
+                                 : scripted(payloads, seq, '0), t);
+        t += 8000;
+      end
+      if (wrong) expect_true(transmit.error != "", "a replay with the index of a later epoch is accepted");
+      else expect_true(transmit.error == "" && transmit.fired[0], {"replays across two clears: ", transmit.error});
+    end
+
+    // a clear whose span holds flit 3: both readings stand until FLIT_INDEX settles them
+    for (int value = 0; value < 4; value++) begin
+      bit seen;
+      transmit = new();
+      transmit.on_flit(scripted(payloads, 1, '0), 8000);
+      transmit.on_flit(scripted(payloads, 2, '0), 16000);
+      transmit.index_clear_done(transmit.index_clear(20000), 28000);
+      transmit.on_flit(scripted(payloads, 3, '0), 24000);
+      transmit.on_flit(scripted(payloads, 4, '0), 32000);
+      expect_true(transmit.error == "" && transmit.readings.size() == 2,
+                  $sformatf("%0d readings of a clear in flight: %s", transmit.readings.size(), transmit.error));
+      seen = transmit.flit_index_seen(16'(value), 3, 3);
+      if (value <= 1) expect_true(seen && transmit.readings.size() == 1, $sformatf("FLIT_INDEX %0d refused", value));
+      else expect_true(!seen, $sformatf("FLIT_INDEX %0d accepted after the clear", value));
+    end
+
     // an idle flit carries a field
     transmit = new();
     transmit.on_flit(make_flit('0, FLIT_TYPE_IDLE, 10'd0, '0), 8000);
--- a/tb/flit_dll_tb.sv
+++ b/tb/flit_dll_tb.sv
@@ -140,6 +140,8 @@
     sent_kind_t kind;
     logic [9:0] seq;
     int fired;
+    logic [FAULT_SLOTS-1:0] fired_slots;
+    int transmission;
     ack_t ack;
   } tx_record_t;
 
@@ -170,6 +172,8 @@
     record.kind = transmitter.last_kind;
     record.seq = transmitter.last_seq;
     record.fired = transmitter.last_fired;
+    record.fired_slots = transmitter.last_fired_slots;
+    record.transmission = transmitter.last_transmission;
     record.ack = flit_ack(flit);
     if (line_trace)
       $display("[%0t ps] tx %s seq %0d %s fired %0d", start_ps, record.kind.name(), record.seq,
@@ -638,12 +642,17 @@
   task automatic line_write(int address, logic [63:0] value);
     words_t response;
     longint sent_ps = now_ps();
+    int clear = -1;
+    if (address == LREG_LINE_CONTROL && value[3]) clear = transmitter.index_clear(sent_ps);
     host_access(OP_WRITE, SPACE_LINE, address, '{value}, 0, response);
+    if (clear >= 0) begin
+      if (response[0][47:40] != STATUS_OK) fail($sformatf("index clear answered status %0d", response[0][47:40]));
+      transmitter.index_clear_done(clear, now_ps() + SEEN_LATEST_PS);
+    end
     if (response[0][47:40] != STATUS_OK) return;
     case (address)
       LREG_LINE_CONTROL: begin
         receiver.selective = value[1];
-        if (value[3]) transmitter.flit_index = 0;
         if (value[4]) transmitter.deliver('0, 1, sent_ps, now_ps() + SEEN_LATEST_PS);
       end
       LREG_REPLAY_TIMEOUT: transmitter.timeout_ps = longint'(value[15:0]) * CYCLE_PS;
@@ -781,6 +790,21 @@
       fail($sformatf("RX_STATUS field sequence %0d, model %0d", value[19:10], receiver.updates[$].ack.seq));
   endtask
 
+  // FLIT_INDEX against the scripted flits sent while it was read; this also settles where
+  // an index clear took effect
+  task automatic check_flit_index();
+    logic [63:0] value;
+    longint first = transmitter.scripted_ordinal - 1;
+    line_read(LREG_FLIT_INDEX, value);
+    repeat (12) @(posedge pclk);
+    if (value[63:16] != 0 || !transmitter.flit_index_seen(value[15:0], first, transmitter.scripted_ordinal - 1)) begin
+      int unsigned index;
+      if (transmitter.index_known(transmitter.scripted_ordinal - 1, index))
+        fail($sformatf("FLIT_INDEX %0d, expected %0d", value, index));
+      else fail($sformatf("FLIT_INDEX %0d, which no reading of the index clears gives", value));
+    end
+  endtask
+
   task automatic clear_line_counters();
     for (int address = LREG_TX_FLITS; address <= LREG_RX_DUPLICATES; address++) line_write(address, 64'h0);
     transmitter.clear_counters();
@@ -1299,8 +1323,7 @@
     line_write(LREG_TX_FLITS, 64'h5);
     line_read(LREG_TX_FLITS, value);
     if (value != 0) fail($sformatf("TX_FLITS reads %0d after a write of 5", value));
-    line_read(LREG_FLIT_INDEX, value);
-    if (value[31:0] != transmitter.flit_index - 1) fail($sformatf("FLIT_INDEX %0d, expected %0d", value[31:0], transmitter.flit_index - 1));
+    check_flit_index();
     line_write(LREG_LINE_CONTROL, 64'h9);
     line_read(LREG_LINE_CONTROL, value);
     if (value[4:0] != 5'h1) fail($sformatf("LINE_CONTROL reads %02h after index_clear", value[4:0]));
@@ -1769,6 +1792,405 @@
              transmitter.sent_replayed, receiver.received);
   endtask
 
+  // index clears with flits outstanding. The sources are saturated and the partner holds its
+  // Acks, so only the window lets scripted flits go, and a clear written with the window
+  // full takes effect exactly before the next scripted flit. Faults are correctable FEC bytes:
+  // the partner corrects them, so the line protocol goes on and only the transmit check sees
+  // which transmission carried one.
+
+  // the first sequence number of each index epoch that starts with the window full
+  logic [9:0] epoch_first[$];
+  longint marker_armed_ps[FAULT_SLOTS];
+  logic [9:0] marker_seq[FAULT_SLOTS];
+  int marker_transmission[FAULT_SLOTS];
+  int clears_written = 0;
+
+  function automatic int outstanding_flits();
+    return transmitter.count_of(transmitter.states[0]);
+  endfunction
+
+  function automatic logic [9:0] epoch_seq(int epoch, int index);
+    return seq_advance(epoch_first[epoch], index);
+  endfunction
+
+  function automatic int index_in(int epoch, logic [9:0] seq);
+    return seq_distance(epoch_first[epoch], seq);
+  endfunction
+
+  task automatic wait_window_full();
+    longint limit = now_ps() + 40000 * CYCLE_PS;
+    while (partner.forced.size() > 0) @(posedge pclk);
+    repeat (SEEN_LATEST_PS / CYCLE_PS) @(posedge pclk);
+    while (outstanding_flits() < WINDOW_FLITS) begin
+      @(posedge pclk);
+      if (now_ps() > limit) begin
+        fail($sformatf("window not refilled: %0d outstanding", outstanding_flits()));
+        return;
+      end
+    end
+    wait_quiet(24);
+  endtask
+
+  task automatic release_flits(int count);
+    partner.forced.push_back('{ACK_ACK, seq_advance(transmitter.states[0].oldest, count - 1)});
+    wait_window_full();
+  endtask
+
+  task automatic clear_with_window_full();
+    if (outstanding_flits() != WINDOW_FLITS) fail($sformatf("clear with %0d outstanding", outstanding_flits()));
+    line_write(LREG_LINE_CONTROL, 64'h9);
+    clears_written++;
+    epoch_first.push_back(transmitter.next_seq);
+  endtask
+
+  // two clears in packets back to back, so that the second takes effect a few flits after
+  // the first while the window refills
+  task automatic clear_twice();
+    words_t request = '{request_header(OP_WRITE, SPACE_LINE, 1, LREG_LINE_CONTROL), 64'h9};
+    words_t expected;
+    words_t masks;
+    words_t response;
+    int first = transmitter.index_clear(now_ps());
+    int second = transmitter.index_clear(now_ps());
+    host.respond(request, script_running, line_in_reset, 0, expected, masks);
+    repeat (2) foreach (request[k]) host_put(request[k], k == 0);
+    wait_response(response);
+    check_response(response, expected, masks, "first of two clears");
+    transmitter.index_clear_done(first, now_ps() + SEEN_LATEST_PS);
+    wait_response(response);
+    check_response(response, expected, masks, "second of two clears");
+    transmitter.index_clear_done(second, now_ps() + SEEN_LATEST_PS);
+    clears_written += 2;
+  endtask
+
+  // a fault for the given transmission of one outstanding flit (sequence 0 for a slot that
+  // only pins where a clear took effect)
+  task automatic set_marker(int slot, logic [9:0] seq, int index, int transmission);
+    if (seq != 0 && !transmitter.outstanding(transmitter.states[0], seq))
+      fail($sformatf("fault slot %0d aimed at flit %0d, which is not outstanding", slot, seq));
+    fault_write(slot, fault_word0(index, (transmission > 3) ? 3 : transmission, slot % 7, slot % 4, FAULT_FEC),
+                64'hFF << (8 * (slot % 8)));
+    marker_seq[slot] = seq;
+    marker_transmission[slot] = transmission;
+  endtask
+
+  task automatic set_replay_marker(int slot, int epoch, logic [9:0] seq);
+    set_marker(slot, seq, index_in(epoch, seq), transmitter.transmissions[seq]);
+  endtask
+
+  // the wait leaves the slots live for certain when the next flit is judged
+  task automatic arm_markers(logic [FAULT_SLOTS-1:0] slots);
+    for (int slot = 0; slot < FAULT_SLOTS; slot++) if (slots[slot]) marker_armed_ps[slot] = now_ps();
+    line_write(LREG_FAULT_ARM, 64'(slots));
+    repeat (int'(transmitter.live_margin_ps / CYCLE_PS) + 4) @(posedge pclk);
+  endtask
+
+  // exactly one transmission since the arm carried the fault, and it is the intended one
+  task automatic check_marker(int slot, string what);
+    int hits = 0;
+    tx_record_t hit;
+    foreach (tx_log[i]) if (tx_log[i].start_ps > marker_armed_ps[slot] && tx_log[i].fired_slots[slot]) begin
+      if (hits == 0) hit = tx_log[i];
+      hits++;
+    end
+    if (hits != 1)
+      fail($sformatf("%s: slot %0d fired on %0d transmissions", what, slot, hits));
+    else if (marker_seq[slot] != 0 && (hit.seq != marker_seq[slot] || hit.transmission != marker_transmission[slot]))
+      fail($sformatf("%s: slot %0d fired on flit %0d transmission %0d, aimed at flit %0d transmission %0d",
+                     what, slot, hit.seq, hit.transmission, marker_seq[slot], marker_transmission[slot]));
+  endtask
+
+  task automatic check_markers(logic [FAULT_SLOTS-1:0] slots, string what);
+    logic [63:0] value;
+    for (int slot = 0; slot < FAULT_SLOTS; slot++) if (slots[slot]) check_marker(slot, what);
+    line_read(LREG_FAULT_FIRED, value);
+    if ((value[FAULT_SLOTS-1:0] & slots) != slots) fail($sformatf("%s: FAULT_FIRED %02h", what, value[FAULT_SLOTS-1:0]));
+  endtask
+
+  // FLIT_INDEX once the window is full, from the epochs kept here
+  task automatic check_last_index(int epoch);
+    logic [63:0] value;
+    int expected = index_in(epoch, seq_previous(transmitter.next_seq));
+    line_read(LREG_FLIT_INDEX, value);
+    if (value != 64'(expected)) fail($sformatf("FLIT_INDEX %0d, expected %0d", value, expected));
+    check_flit_index();
+    if (transmitter.readings.size() != 1)
+      fail($sformatf("%0d readings of where the index clears took effect", transmitter.readings.size()));
+  endtask
+
+  function automatic longint first_replay_after(longint start_ps);
+    foreach (tx_log[i]) if (tx_log[i].start_ps > start_ps && tx_log[i].kind == SENT_REPLAY) return tx_log[i].start_ps;
+    return -1;
+  endfunction
+
+  task automatic wait_replay(longint start_ps, output longint latency_ps);
+    longint limit = now_ps() + 2000 * CYCLE_PS;
+    while (first_replay_after(start_ps) < 0) begin
+      @(posedge pclk);
+      if (now_ps() > limit) begin
+        fail("no replay");
+        return;
+      end
+    end
+    latency_ps = first_replay_after(start_ps) - start_ps;
+  endtask
+
+  // a clear written so that it reaches the sequencer about offset cycles after the field,
+  // from the latencies of a selective NAK and of force_replay, which take the same path
+  // from the sequencer to the pin
+  longint field_latency_ps;
+  longint write_latency_ps;
+
+  task automatic clear_at_field(ack_t field, int offset);
+    int lead = int'((write_latency_ps - field_latency_ps) / CYCLE_PS) - offset;
+    @(posedge pclk);
+    fork
+      begin
+        if (lead < 0) repeat (-lead) @(posedge pclk);
+        line_write(LREG_LINE_CONTROL, 64'h9);
+      end
+      begin
+        if (lead > 0) repeat (lead) @(posedge pclk);
+        partner.forced.push_back(field);
+      end
+    join
+    clears_written++;
+  endtask
+
+  task automatic run_index_clear();
+    int deep_distances[4] = '{60, 96, 97, 124};
+    longint mark;
+    logic [9:0] target;
+    logic [63:0] value;
+    int scripted_before;
+    int last_full_epoch;
+    line_write(LREG_REPLAY_TIMEOUT, 64'd0);
+    rx_enabled = 1;
+    partner.hold_acks = 1;
+    for (int source = 0; source < 4; source++) add_burst(source, 59, 1600, 0);
+    epoch_first.push_back(10'd1);
+    start_script(0, next_command - 1);
+    wait_window_full();
+    check_last_index(0);
+
+    // three clears in one window, epochs of 3, 3 and 10 flits
+    release_flits(40);
+    clear_with_window_full();
+    release_flits(3);
+    clear_with_window_full();
+    release_flits(3);
+    clear_with_window_full();
+    release_flits(10);
+    check_last_index(3);
+
+    // a NAK replays flits of all four epochs, the oldest from before all three clears; a
+    // clear during the replay changes none of the indices replayed after it
+    target = seq_advance(transmitter.states[0].oldest, 4);
+    set_replay_marker(0, 0, seq_advance(target, 40));
+    set_replay_marker(1, 1, epoch_seq(1, 1));
+    set_replay_marker(2, 3, epoch_seq(3, 7));
+    arm_markers(8'h07);
+    mark = now_ps();
+    partner.forced.push_back('{ACK_NAK, seq_previous(target)});
+    while (first_replay_after(mark) < 0) @(posedge pclk);
+    repeat (100) @(posedge pclk);
+    if (tx_log[$].kind != SENT_REPLAY) fail("the NAK's replay ended before the clear");
+    line_write(LREG_LINE_CONTROL, 64'h9);
+    clears_written++;
+    epoch_first.push_back(transmitter.next_seq);
+    if (tx_log[$].kind != SENT_REPLAY) fail("the NAK's replay ended during the clear");
+    wait_window_full();
+    check_markers(8'h07, "NAK across three clears");
+    check_last_index(4);
+
+    // a selective NAK of the oldest flit, and force_replay across every epoch outstanding
+    target = transmitter.states[0].oldest;
+    set_replay_marker(3, 0, target);
+    arm_markers(8'h08);
+    mark = now_ps();
+    partner.forced.push_back('{ACK_SELECTIVE_NAK, target});
+    wait_replay(mark, field_latency_ps);
+    wait_window_full();
+    check_markers(8'h08, "selective NAK of the oldest flit");
+    set_replay_marker(4, 4, epoch_seq(4, 2));
+    set_replay_marker(5, 3, epoch_seq(3, 9));
+    set_replay_marker(6, 0, seq_advance(transmitter.states[0].oldest, 90));
+    arm_markers(8'h70);
+    @(posedge pclk);
+    mark = now_ps();
+    line_write(LREG_LINE_CONTROL, 64'h11);
+    wait_replay(mark, write_latency_ps);
+    wait_window_full();
+    check_markers(8'h70, "force_replay across four clears");
+    $display("index_clear: replay %0d cycles after a selective NAK is pushed, %0d after force_replay is written",
+             field_latency_ps / CYCLE_PS, write_latency_ps / CYCLE_PS);
+
+    // clears about when a selective NAK of the oldest flit arrives, then when a NAK arrives
+    for (int offset = -2; offset <= 2; offset++) begin
+      target = transmitter.states[0].oldest;
+      set_replay_marker(7, 0, target);
+      arm_markers(8'h80);
+      clear_at_field('{ACK_SELECTIVE_NAK, target}, offset);
+      wait_window_full();
+      epoch_first.push_back(transmitter.next_seq);
+      check_markers(8'h80, $sformatf("selective NAK with a clear %0d cycles after it", offset));
+    end
+    target = epoch_seq(4, 3);
+    set_replay_marker(7, 4, target);
+    arm_markers(8'h80);
+    clear_at_field('{ACK_NAK, seq_previous(transmitter.states[0].oldest)}, 0);
+    wait_window_full();
+    epoch_first.push_back(transmitter.next_seq);
+    check_markers(8'h80, "NAK with a clear in its cycle");
+    last_full_epoch = epoch_first.size() - 1;
+
+    // a selective NAK of the last flit before the first clear frees most of the window; while
+    // it refills, two clears back to back, pinned by faults on indices 0 to 2
+    target = seq_previous(epoch_first[1]);
+    set_replay_marker(0, 0, target);
+    for (int index = 0; index < 3; index++) set_marker(1 + index, 0, index, 0);
+    arm_markers(8'h01);
+    scripted_before = transmitter.sent_scripted;
+    partner.forced.push_back('{ACK_SELECTIVE_NAK, target});
+    wait_scripted(scripted_before + 8);
+    arm_markers(8'h0E);
+    clear_twice();
+    wait_window_full();
+    check_markers(8'h0F, "two clears while the window refills");
+    check_flit_index();
+    if (transmitter.readings.size() != 1)
+      fail($sformatf("%0d readings of where the two clears took effect", transmitter.readings.size()));
+
+    // selective NAKs on both sides of the first and the second clear
+    target = epoch_first[1];
+    for (int step = 0; step < 3; step++) begin
+      int epoch = (step < 2) ? 1 : 2;
+      set_replay_marker(4 + step, epoch, target);
+      arm_markers(8'h10 << step);
+      partner.forced.push_back('{ACK_SELECTIVE_NAK, target});
+      wait_window_full();
+      check_markers(8'h10 << step, $sformatf("selective NAK of flit %0d", target));
+      target = (step == 0) ? epoch_seq(1, 2) : epoch_first[2];
+    end
+
+    // an Ack across the third clear, then a NAK replays the whole window, the two pinned
+    // epochs included
+    release_flits(seq_distance(transmitter.states[0].oldest, epoch_seq(3, 1)) + 1);
+    set_replay_marker(0, 3, epoch_seq(3, 2));
+    set_replay_marker(1, 4, epoch_seq(4, 1));
+    set_replay_marker(3, last_full_epoch, epoch_seq(last_full_epoch, 5));
+    target = seq_advance(transmitter.states[0].oldest, 100);
+    begin
+      int unsigned index;
+      if (!transmitter.index_known(transmitter.ordinal_of[target], index)) fail("index of a pinned flit unknown");
+      set_marker(2, target, index, transmitter.transmissions[target]);
+    end
+    arm_markers(8'h0F);
+    partner.forced.push_back('{ACK_NAK, seq_previous(transmitter.states[0].oldest)});
+    wait_window_full();
+    check_markers(8'h0F, "NAK after an Ack across a clear");
+
+    // a line reset in the middle of a replay empties the window and restarts the index
+    partner.forced.push_back('{ACK_NAK, seq_previous(transmitter.states[0].oldest)});
+    while (partner.forced.size() > 0) @(posedge pclk);
+    repeat (300) @(posedge pclk);
+    if (tx_log[$].kind != SENT_REPLAY) fail("no replay in progress at the line reset");
+    pclk_reset_pulse(8);
+    partner.send_payload = 0;
+    partner.hold_acks = 1;
+    epoch_first = '{10'd1};
+    line_write(LREG_REPLAY_TIMEOUT, 64'd0);
+    wait_window_full();
+    check_last_index(0);
+    clear_with_window_full();
+    release_flits(5);
+    clear_with_window_full();
+    release_flits(2);
+    check_last_index(2);
+    target = seq_advance(transmitter.states[0].oldest, 3);
+    set_replay_marker(0, 0, seq_advance(target, 100));
+    set_replay_marker(1, 1, epoch_seq(1, 3));
+    set_replay_marker(2, 1, epoch_seq(1, 1));
+    arm_markers(8'h07);
+    partner.forced.push_back('{ACK_NAK, seq_previous(target)});
+    wait_window_full();
+    check_markers(8'h07, "NAK across two clears after the line reset");
+    target = epoch_seq(2, 1);
+    set_replay_marker(3, 2, target);
+    arm_markers(8'h08);
+    partner.forced.push_back('{ACK_SELECTIVE_NAK, target});
+    wait_window_full();
+    check_markers(8'h08, "selective NAK after the line reset");
+
+    // deep releases: one Ack releases flits up to the one d places after a clear, so that the
+    // index search finds the clear's first flit d places back. The distances are those of the
+    // rotation's last stages and of the search tree's deepest pairs; four passes at each move
+    // the new oldest flit's store slot on by 32, so that each slot bit is seen at 0 and 1.
+    foreach (deep_distances[i]) begin
+      int distance = deep_distances[i];
+      for (int pass = 0; pass < 4; pass++) begin
+        int epoch;
+        release_flits((32 - distance + 256) % 128);
+        clear_with_window_full();
+        epoch = epoch_first.size() - 1;
+        release_flits(126);
+        release_flits(2 + distance);
+        target = transmitter.states[0].oldest;
+        if (target != epoch_seq(epoch, distance))
+          fail($sformatf("deep release left flit %0d oldest, expected %0d", target, epoch_seq(epoch, distance)));
+        set_replay_marker(0, epoch, target);
+        set_replay_marker(1, epoch, seq_advance(target, 1));
+        arm_markers(8'h03);
+        partner.forced.push_back('{ACK_NAK, seq_previous(target)});
+        wait_window_full();
+        check_markers(8'h03, $sformatf("replay after a release of %0d flits across a clear %0d back", 2 + distance,
+                                       distance));
+      end
+    end
+    $display("index_clear: %0d deep releases replayed with the indices of their first sends", 4 * $size(deep_distances));
+
+    partner.hold_acks = 0;
+    wait_script_end(400000);
+    settle_line(40000);
+    check_tlps_complete_after_loss();
+    check_line_counters(0);
+    check_flit_index();
+    $display("index_clear: %0d clears, %0d flits sent, %0d replayed since the line reset", clears_written,
+             transmitter.sent_flits, transmitter.sent_replayed);
+
+    // a clear with the window empty: the oldest index follows the next one, so that a NAK
+    // then replays the first flit sent after the clear with index 0
+    if (outstanding_flits() != 0) fail($sformatf("%0d flits outstanding before the clear", outstanding_flits()));
+    line_write(LREG_LINE_CONTROL, 64'h9);
+    clears_written++;
+    repeat (SEEN_LATEST_PS / CYCLE_PS) @(posedge pclk);
+    partner.hold_acks = 1;
+    epoch_first.push_back(transmitter.next_seq);
+    begin
+      int epoch = epoch_first.size() - 1;
+      int scripted = transmitter.sent_scripted;
+      longint start_ps;
+      longint latency_ps;
+      add_burst(1, 59, 40, 0);
+      start_script(next_command - 1, next_command - 1);
+      wait_scripted(scripted + 40);
+      wait_quiet(24);
+      set_replay_marker(0, epoch, epoch_first[epoch]);
+      set_replay_marker(1, epoch, epoch_seq(epoch, 17));
+      arm_markers(8'h03);
+      start_ps = now_ps();
+      partner.forced.push_back('{ACK_NAK, seq_previous(transmitter.states[0].oldest)});
+      wait_replay(start_ps, latency_ps);
+      wait_quiet(24);
+      check_markers(8'h03, "NAK after a clear with the window empty");
+    end
+    partner.hold_acks = 0;
+    wait_script_end(400000);
+    settle_line(40000);
+    check_tlps_complete();
+    check_flit_index();
+  endtask
+
   // watchdog and the run
 
   initial begin
@@ -1799,6 +2221,7 @@
       "window": run_window();
       "rx_errors": run_rx_errors();
       "random": run_random();
+      "index_clear": run_index_clear();
       default: fail({"no run named ", test_name});
     endcase
     if (failures == 0) $display("BENCH PASS");
