`timescale 1ns / 1ps

module replay_seq_tb;

  import flit_dll_pkg::*;

  localparam int RANDOM_CYCLES = 120000;

  // dut ports
  logic         clk = 1'b0;
  logic         rst;
  logic         cfg_tx_enable;
  logic [15:0]  cfg_replay_timeout;
  logic         cfg_force_replay;
  logic         cfg_index_clear;
  logic         phy_ready;
  logic         rx_ack_valid;
  logic [1:0]   rx_ack_type;
  logic [9:0]   rx_ack_seq;
  logic         ack_out_pending;
  logic         ack_out_taken;
  logic         fifo_flit_available;
  logic         fifo_read_start;
  logic         store_read;
  logic [6:0]   store_read_slot;
  logic [2:0]   store_read_beat;
  logic         store_write;
  logic [6:0]   store_write_slot;
  logic [2:0]   store_write_beat;
  logic         tx_beat_valid;
  logic [2:0]   tx_beat_index;
  logic [1:0]   tx_source;
  logic [9:0]   tx_seq;
  logic [15:0]  tx_flit_index;
  logic [1:0]   tx_count;
  logic [9:0]   next_seq;
  logic [9:0]   oldest_seq;
  logic [7:0]   outstanding;
  logic         replay_active;
  logic         event_tx_scripted;
  logic         event_tx_replayed;
  logic         event_tx_idle;
  logic         event_replay_timeout;
  logic [255:0] fifo_read_data;
  logic [255:0] store_read_data;

  replay_seq dut (
    .clk(clk),
    .rst(rst),
    .cfg_tx_enable(cfg_tx_enable),
    .cfg_replay_timeout(cfg_replay_timeout),
    .cfg_force_replay(cfg_force_replay),
    .cfg_index_clear(cfg_index_clear),
    .phy_ready(phy_ready),
    .rx_ack_valid(rx_ack_valid),
    .rx_ack_type(rx_ack_type),
    .rx_ack_seq(rx_ack_seq),
    .ack_out_pending(ack_out_pending),
    .ack_out_taken(ack_out_taken),
    .fifo_flit_available(fifo_flit_available),
    .fifo_read_start(fifo_read_start),
    .store_read(store_read),
    .store_read_slot(store_read_slot),
    .store_read_beat(store_read_beat),
    .store_write(store_write),
    .store_write_slot(store_write_slot),
    .store_write_beat(store_write_beat),
    .tx_beat_valid(tx_beat_valid),
    .tx_beat_index(tx_beat_index),
    .tx_source(tx_source),
    .tx_seq(tx_seq),
    .tx_flit_index(tx_flit_index),
    .tx_count(tx_count),
    .next_seq(next_seq),
    .oldest_seq(oldest_seq),
    .outstanding(outstanding),
    .replay_active(replay_active),
    .event_tx_scripted(event_tx_scripted),
    .event_tx_replayed(event_tx_replayed),
    .event_tx_idle(event_tx_idle),
    .event_replay_timeout(event_replay_timeout),
    .test_enable(1'b0)
  );

  replay_store store (
    .clk(clk),
    .read(store_read),
    .read_slot(store_read_slot),
    .read_beat(store_read_beat),
    .read_data(store_read_data),
    .write(store_write),
    .write_slot(store_write_slot),
    .write_beat(store_write_beat),
    .write_data(fifo_read_data)
  );

  always #0.5 clk = ~clk;

  // sequence numbers, 0 skipped
  function automatic int succ(int value);
    return (value == 1023) ? 1 : value + 1;
  endfunction

  function automatic int pred(int value);
    return (value == 1) ? 1023 : value - 1;
  endfunction

  function automatic int ring_distance(int from, int to);
    return (to >= from) ? to - from : to - from + 1023;
  endfunction

  function automatic int advance(int from, int steps);
    return ((from - 1 + steps) % 1023) + 1;
  endfunction

  function automatic logic [255:0] pattern(int id, int beat);
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32*word +: 32] = 32'(id * 1000003 + beat * 7919 + word * 104729) ^ 32'h5A5A_0000;
    end
    return value;
  endfunction

  // reference flit records
  typedef struct {
    int seq;
    int slot;
    int index;
    int id;
    int count;
    int segment;
  } flit_record_t;

  typedef struct {
    bit valid;
    int beat;
    int source;
    int seq;
    int index;
    int count;
    int slot;
    int id;
  } beat_record_t;

  flit_record_t window[$];
  int           ref_next_seq;
  int           ref_next_slot;
  int           ref_next_index;
  int           ref_segment;
  bit           ref_full;
  bit           ref_from_oldest;
  int           ref_pointer;
  bit           ref_selective;
  int           ref_timer;
  int           ref_in_flight;
  bit           ref_busy;
  int           ref_read_beat;
  bit           ref_phy;
  bit           ref_taken;
  bit           ref_event_scripted;
  bit           ref_event_replayed;
  bit           ref_event_idle;
  bit           ref_event_timeout;
  beat_record_t current_flit;
  beat_record_t schedule [longint];
  longint       taken_at [$];

  // fifo stub and receiver side
  int           fifo_flits;
  int           fifo_next_id;
  logic [255:0] fifo_schedule [longint];
  bit           pending_update;

  // stimulus knobs
  int           fifo_rate;
  int           ack_rate;
  int           nak_weight;
  int           selective_weight;
  int           junk_weight;
  int           pending_rate;
  int           disable_rate;
  int           force_rate;
  int           clear_rate;
  bit           acks_on;
  int           ack_quiet;

  longint       cycle;
  bit           trace;
  bit           checking;
  int           errors;
  int           checks;

  // coverage of the cases that matter
  int           seen_nak;
  int           seen_selective;
  int           seen_ack;
  int           seen_ignored;
  int           seen_quiet_nak_choice;
  int           seen_jump;
  int           seen_expiry;
  int           seen_force;
  int           seen_clear;
  int           seen_clear_over_clear;
  int           seen_long_release;
  int           seen_full_window;
  int           seen_wrap;
  int           seen_replays;
  int           seen_selective_dropped;
  int           seen_restart_crossed;
  int           seen_fast_restart;

  // flits as the descriptor shows them, for the directed cases
  typedef struct {
    longint cycle;
    int source;
    int seq;
    int count;
  } sent_record_t;

  // stamped like sent, so an expiry lies REPLAY_TIMEOUT cycles after the first beat of the
  // flit that started the count
  sent_record_t sent [$];
  longint       timeouts [$];

  always @(posedge clk) begin
    if (!rst && tx_beat_valid && tx_beat_index == 3'd0) begin
      sent.push_back('{cycle: cycle, source: tx_source, seq: tx_seq, count: tx_count});
    end
    if (!rst && event_replay_timeout) begin
      timeouts.push_back(cycle);
    end
  end

  function automatic string sent_text();
    string text;
    text = "";
    foreach (sent[i]) begin
      text = {text, $sformatf(" %0d:%0d/%0d", sent[i].source, sent[i].seq, sent[i].count)};
    end
    return text;
  endfunction

  task automatic expect_sent(string what, int sources[$], int seqs[$], int counts[$]);
    bit same;
    same = sent.size() == seqs.size();
    foreach (seqs[i]) begin
      if (same && (sent[i].source != sources[i] || sent[i].seq != seqs[i] || sent[i].count != counts[i])) begin
        same = 0;
      end
    end
    checks++;
    if (!same) begin
      fail($sformatf("%s: sent%s", what, sent_text()));
    end
    sent.delete();
  endtask

  task automatic fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  task automatic expect_int(string what, int actual, int expected);
    checks++;
    if (actual != expected) begin
      fail($sformatf("%s is %0d, expected %0d", what, actual, expected));
    end
  endtask

  function automatic int oldest_of();
    return (window.size() == 0) ? ref_next_seq : window[0].seq;
  endfunction

  function automatic int oldest_slot_of();
    return (ref_next_slot - window.size()) & 127;
  endfunction

  function automatic int position_of(int seq);
    foreach (window[i]) begin
      if (window[i].seq == seq) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic reference_reset();
    window.delete();
    schedule.delete();
    fifo_schedule.delete();
    taken_at.delete();
    ref_next_seq = 1;
    ref_next_slot = 0;
    ref_next_index = 0;
    ref_segment = 0;
    ref_full = 0;
    ref_from_oldest = 0;
    ref_pointer = 1;
    ref_selective = 0;
    ref_timer = 0;
    ref_in_flight = 0;
    ref_busy = 0;
    ref_read_beat = 0;
    ref_phy = 0;
    ref_taken = 0;
    ref_event_scripted = 0;
    ref_event_replayed = 0;
    ref_event_idle = 0;
    ref_event_timeout = 0;
    fifo_flits = 0;
    pending_update = 0;
  endtask

  // schedules the eight beats of a flit chosen in this cycle
  task automatic schedule_flit(beat_record_t flit);
    for (int beat = 0; beat < 8; beat++) begin
      beat_record_t record;
      record = flit;
      record.valid = 1;
      record.beat = beat;
      schedule[cycle + 2 + beat] = record;
      if (flit.source == SRC_FIFO) begin
        fifo_schedule[cycle + 2 + beat] = pattern(flit.id, beat);
      end
    end
    taken_at.push_back(cycle + 10);
  endtask

  // one pclk cycle of the sequencer, checked against the outputs before the edge
  task automatic reference_cycle();
    int           window_before;
    int           oldest;
    int           oldest_slot;
    bit           boundary;
    bit           can_start;
    bit           timer_run;
    bit           expire;
    bit           restart;
    bit           valid_ack;
    bit           fast;
    int           released;
    int           kind;
    beat_record_t chosen;
    bit           read_expected;
    int           read_slot;
    int           read_beat;

    window_before = window.size();
    oldest = oldest_of();
    boundary = !ref_busy;
    can_start = cfg_tx_enable && ref_phy;

    // status and events, registered
    expect_int("next_seq", next_seq, ref_next_seq);
    expect_int("oldest_seq", oldest_seq, oldest);
    expect_int("outstanding", outstanding, window_before);
    expect_int("replay_active", replay_active, ref_full || ref_selective);
    expect_int("event_tx_scripted", event_tx_scripted, ref_event_scripted);
    expect_int("event_tx_replayed", event_tx_replayed, ref_event_replayed);
    expect_int("event_tx_idle", event_tx_idle, ref_event_idle);
    expect_int("event_replay_timeout", event_replay_timeout, ref_event_timeout);

    // timer, from the registers of this cycle
    timer_run = window_before != 0 && !ref_full && !ref_selective && cfg_replay_timeout != 0;
    expire = timer_run && ref_timer >= int'(cfg_replay_timeout);
    restart = (expire || cfg_force_replay) && window_before != 0;

    // a NAK, or a selective NAK of an outstanding flit, acts before the choice of its cycle
    valid_ack = 0;
    fast = 0;
    released = 0;
    if (rx_ack_valid && rx_ack_type != ACK_NONE && rx_ack_seq != 0) begin
      int through;
      through = (rx_ack_type == ACK_SELECTIVE_NAK) ? pred(int'(rx_ack_seq)) : int'(rx_ack_seq);
      if (ring_distance(pred(oldest), through) <= window.size()) begin
        valid_ack = 1;
        released = ring_distance(pred(oldest), through);
        fast = rx_ack_type == ACK_NAK
               || (rx_ack_type == ACK_SELECTIVE_NAK && released < window.size());
      end
    end
    if (rx_ack_valid && !valid_ack) begin
      seen_ignored++;
    end
    if (valid_ack) begin
      int restart_position;
      restart_position = -1;
      foreach (window[i]) begin
        if (window[i].segment != window[0].segment && restart_position < 0) begin
          restart_position = i;
        end
      end
      if (restart_position >= 0 && released >= restart_position) begin
        seen_restart_crossed++;
      end
      if (released > 60 && restart_position < 0) begin
        seen_long_release++;
      end
      case (rx_ack_type)
        ACK_NAK: seen_nak++;
        ACK_SELECTIVE_NAK: seen_selective++;
        default: seen_ack++;
      endcase
    end
    if (fast) begin
      repeat (released) begin
        void'(window.pop_front());
      end
      if (rx_ack_type == ACK_NAK) begin
        ref_full = window.size() != 0;
        ref_from_oldest = 1;
        ref_selective = 0;
      end else begin
        ref_full = 0;
        ref_selective = 1;
      end
    end
    if (window.size() == 0) begin
      ref_full = 0;
    end

    // A timer expiry or force_replay holds back any replay of this cycle, so that its full
    // replay alone starts at the next cycle from the oldest flit.
    kind = -1;
    chosen = '{default: 0};
    if (boundary && can_start && restart && (ref_full || ref_selective)) begin
      if (fast && acks_on) begin
        seen_fast_restart++;
      end
    end else if (boundary && can_start) begin
      if (ref_full) begin
        int position;
        position = ref_from_oldest ? 0 : position_of(ref_pointer);
        if (position < 0) begin
          fail("replay pointer outside the window");
          position = 0;
        end
        kind = SRC_REPLAY;
        window[position].count = (window[position].count == 3) ? 3 : window[position].count + 1;
        chosen.source = SRC_REPLAY;
        chosen.seq = window[position].seq;
        chosen.slot = window[position].slot;
        chosen.index = window[position].index;
        chosen.count = window[position].count;
        chosen.id = window[position].id;
        if (position == window.size() - 1) begin
          ref_full = 0;
        end else begin
          ref_pointer = succ(window[position].seq);
          ref_from_oldest = 0;
        end
      end else if (ref_selective) begin
        kind = SRC_REPLAY;
        window[0].count = (window[0].count == 3) ? 3 : window[0].count + 1;
        chosen.source = SRC_REPLAY;
        chosen.seq = window[0].seq;
        chosen.slot = window[0].slot;
        chosen.index = window[0].index;
        chosen.count = window[0].count;
        chosen.id = window[0].id;
        ref_selective = 0;
      end else if (fifo_flits > 0 && window_before < 128) begin
        flit_record_t flit;
        kind = SRC_FIFO;
        flit.seq = ref_next_seq;
        flit.slot = ref_next_slot;
        flit.index = ref_next_index;
        flit.id = fifo_next_id;
        flit.count = 0;
        flit.segment = ref_segment;
        window.push_back(flit);
        fifo_next_id++;
        fifo_flits--;
        if (ref_next_seq == 1023) begin
          seen_wrap++;
        end
        ref_next_seq = succ(ref_next_seq);
        ref_next_slot = (ref_next_slot + 1) & 127;
        ref_next_index = (ref_next_index + 1) & 16'hFFFF;
        chosen.source = SRC_FIFO;
        chosen.seq = flit.seq;
        chosen.slot = flit.slot;
        chosen.index = flit.index;
        chosen.count = 0;
        chosen.id = flit.id;
        if (window.size() == 128) begin
          seen_full_window++;
        end
      end else if (ack_out_pending && ref_in_flight == 0) begin
        kind = SRC_IDLE;
        chosen.source = SRC_IDLE;
      end
    end
    if (kind == SRC_REPLAY) begin
      seen_replays++;
      if (fast) begin
        seen_quiet_nak_choice++;
      end
    end
    if (rx_ack_valid && rx_ack_type == ACK_SELECTIVE_NAK && valid_ack && !fast) begin
      seen_selective_dropped++;
    end

    // every other field acts after the choice, and the pointer skips what it released
    if (valid_ack && !fast) begin
      repeat (released) begin
        void'(window.pop_front());
      end
      if (ref_full && !ref_from_oldest && position_of(ref_pointer) < 0) begin
        ref_from_oldest = 1;
        seen_jump++;
      end
      if (released != 0) begin
        ref_selective = 0;
      end
      if (window.size() == 0) begin
        ref_full = 0;
      end
    end

    // store read and fifo start in this cycle
    read_expected = 0;
    read_slot = 0;
    read_beat = 0;
    if (ref_busy) begin
      read_expected = current_flit.source == SRC_REPLAY;
      read_slot = current_flit.slot;
      read_beat = ref_read_beat;
    end else if (kind == SRC_REPLAY) begin
      read_expected = 1;
      read_slot = chosen.slot;
    end
    expect_int("fifo_read_start", fifo_read_start, kind == SRC_FIFO);
    expect_int("store_read", store_read, read_expected);
    if (read_expected) begin
      expect_int("store_read_slot", store_read_slot, read_slot);
      expect_int("store_read_beat", store_read_beat, read_beat);
    end

    // descriptor and store write of this cycle
    if (schedule.exists(cycle)) begin
      beat_record_t expected;
      expected = schedule[cycle];
      schedule.delete(cycle);
      expect_int("tx_beat_valid", tx_beat_valid, 1);
      expect_int("tx_beat_index", tx_beat_index, expected.beat);
      expect_int("tx_source", tx_source, expected.source);
      if (expected.source != SRC_IDLE) begin
        expect_int("tx_seq", tx_seq, expected.seq);
        expect_int("tx_flit_index", tx_flit_index, expected.index);
        expect_int("tx_count", tx_count, expected.count);
      end
      expect_int("store_write", store_write, expected.source == SRC_FIFO);
      if (expected.source == SRC_FIFO) begin
        expect_int("store_write_slot", store_write_slot, expected.slot);
        expect_int("store_write_beat", store_write_beat, expected.beat);
      end
      if (expected.source == SRC_REPLAY) begin
        checks++;
        if (store_read_data !== pattern(expected.id, expected.beat)) begin
          fail($sformatf("replayed beat %0d of sequence %0d holds another flit's data",
                         expected.beat, expected.seq));
        end
      end
    end else begin
      expect_int("tx_beat_valid", tx_beat_valid, 0);
      expect_int("store_write", store_write, 0);
    end

    if (kind >= 0) begin
      schedule_flit(chosen);
    end
    if (trace) begin
      $display("%0d: ack %0d %0d %0d fast %0d kind %0d seq %0d window %0d..%0d full %0d/%0d ptr %0d sel %0d timer %0d exp %0d en %0d phy %0d",
               cycle, rx_ack_valid, rx_ack_type, rx_ack_seq, fast, kind, chosen.seq, oldest_of(),
               ref_next_seq, ref_full, ref_from_oldest, ref_pointer, ref_selective, ref_timer,
               expire, cfg_tx_enable, ref_phy);
    end

    // state after the edge
    if (restart) begin
      ref_full = 1;
      ref_from_oldest = 1;
      ref_selective = 0;
      if (expire) begin
        seen_expiry++;
      end else begin
        seen_force++;
      end
    end
    ref_timer = (!timer_run || expire || fast || released != 0) ? 0 : ref_timer + 1;
    if (cfg_index_clear) begin
      foreach (window[i]) begin
        if (window[i].segment != ref_segment) begin
          seen_clear_over_clear++;
          break;
        end
      end
      ref_next_index = 0;
      ref_segment++;
      seen_clear++;
    end
    ref_in_flight = ref_in_flight + int'(kind >= 0) - int'(ref_taken);
    ref_taken = ack_out_taken;
    ref_phy = phy_ready;
    if (kind >= 0) begin
      ref_busy = 1;
      ref_read_beat = 1;
      current_flit = chosen;
    end else if (ref_busy) begin
      if (ref_read_beat == 7) begin
        ref_busy = 0;
      end else begin
        ref_read_beat++;
      end
    end
    ref_event_scripted = kind == SRC_FIFO;
    ref_event_replayed = kind == SRC_REPLAY;
    ref_event_idle = kind == SRC_IDLE;
    ref_event_timeout = expire;
  endtask

  // inputs of the next cycle, driven after the falling edge
  task automatic drive_inputs();
    // fifo stub: a flit becomes complete now and then
    if (fifo_flits < 8 && $urandom_range(99) < fifo_rate) begin
      fifo_flits++;
    end
    fifo_flit_available = fifo_flits > 0;
    if (fifo_schedule.exists(cycle)) begin
      fifo_read_data = fifo_schedule[cycle];
      fifo_schedule.delete(cycle);
    end else begin
      fifo_read_data = {8{$urandom()}};
    end

    // receiver side: the Ack field to send and its take by the line
    ack_out_taken = taken_at.size() > 0 && taken_at[0] == cycle;
    if (ack_out_taken) begin
      void'(taken_at.pop_front());
    end
    ack_out_pending = pending_update;

    // Ack/Nak field from the partner, at least 8 cycles apart
    rx_ack_valid = 1'b0;
    rx_ack_type = ACK_NONE;
    rx_ack_seq = '0;
    if (ack_quiet > 0) begin
      ack_quiet--;
    end
    if (acks_on && ack_quiet == 0 && $urandom_range(99) < ack_rate) begin
      int oldest;
      int choice;
      oldest = oldest_of();
      choice = $urandom_range(99);
      rx_ack_valid = 1'b1;
      if (choice < junk_weight) begin
        rx_ack_type = 2'($urandom_range(1, 3));
        rx_ack_seq = 10'($urandom());
      end else if (choice < junk_weight + nak_weight) begin
        rx_ack_type = ACK_NAK;
        rx_ack_seq = 10'(advance(pred(oldest), $urandom_range(window.size())));
      end else if (choice < junk_weight + nak_weight + selective_weight) begin
        rx_ack_type = ACK_SELECTIVE_NAK;
        rx_ack_seq = 10'(advance(oldest, $urandom_range(window.size())));
      end else begin
        rx_ack_type = ACK_ACK;
        rx_ack_seq = 10'(advance(pred(oldest), $urandom_range(window.size())));
      end
      ack_quiet = 8 + $urandom_range(4);
    end

    // line configuration
    if (force_rate != 0) begin
      cfg_force_replay = $urandom_range(9999) < force_rate;
    end
    if (clear_rate != 0) begin
      cfg_index_clear = 1'b0;
    end
    if (clear_rate != 0 && $urandom_range(9999) < clear_rate) begin
      cfg_index_clear = 1'b1;
    end
    if ($urandom_range(9999) < disable_rate) begin
      cfg_tx_enable = !cfg_tx_enable;
    end
    if ($urandom_range(9999) < disable_rate) begin
      phy_ready = !phy_ready;
    end
    if (disable_rate != 0 && !cfg_tx_enable && $urandom_range(99) < 5) begin
      cfg_tx_enable = 1'b1;
    end
    if (disable_rate != 0 && !phy_ready && $urandom_range(99) < 5) begin
      phy_ready = 1'b1;
    end
  endtask

  // the receiver clears its pending flag at the edge after a take
  always @(posedge clk) begin
    if (ack_out_taken) begin
      pending_update <= 1'b0;
    end
    if ($urandom_range(99) < pending_rate) begin
      pending_update <= 1'b1;
    end
  end

  task automatic run_cycles(int count);
    repeat (count) begin
      @(negedge clk);
      drive_inputs();
      #0.2;
      if (checking) begin
        reference_cycle();
      end
      cycle++;
      @(posedge clk);
      #0.1;
    end
  endtask

  task automatic line_reset();
    @(negedge clk);
    rst = 1'b1;
    checking = 0;
    rx_ack_valid = 1'b0;
    ack_out_taken = 1'b0;
    repeat (3) @(negedge clk);
    reference_reset();
    ack_quiet = 0;
    checking = 1;
    @(negedge clk);
    rst = 1'b0;
    drive_inputs();
    #0.2;
    reference_cycle();
    cycle++;
    @(posedge clk);
    #0.1;
  endtask

  task automatic quiet_knobs();
    fifo_rate = 0;
    ack_rate = 0;
    pending_rate = 0;
    disable_rate = 0;
    force_rate = 0;
    clear_rate = 0;
    junk_weight = 0;
    nak_weight = 0;
    selective_weight = 0;
    acks_on = 0;
  endtask

  // one Ack/Nak field in the next cycle
  task automatic send_field(logic [1:0] kind, int seq);
    @(negedge clk);
    drive_inputs();
    rx_ack_valid = 1'b1;
    rx_ack_type = kind;
    rx_ack_seq = 10'(seq);
    #0.2;
    reference_cycle();
    cycle++;
    @(posedge clk);
    #0.1;
  endtask

  task automatic send_flits(int count);
    fifo_flits += count;
    run_cycles(8 * count + 12);
  endtask

  task automatic expect_timeouts(string what, longint expected[$]);
    bit    same;
    string seen_text;
    string expected_text;

    same = timeouts.size() == expected.size();
    seen_text = "";
    expected_text = "";
    foreach (timeouts[i]) begin
      seen_text = {seen_text, $sformatf(" %0d", timeouts[i])};
    end
    foreach (expected[i]) begin
      expected_text = {expected_text, $sformatf(" %0d", expected[i])};
      if (same && timeouts[i] != expected[i]) begin
        same = 0;
      end
    end
    checks++;
    if (!same) begin
      fail($sformatf("%s: timer expiries at%s, expected at%s", what, seen_text, expected_text));
    end
    timeouts.delete();
  endtask

  task automatic expect_start(string what, int position, longint expected);
    checks++;
    if (sent.size() <= position) begin
      fail($sformatf("%s: no sent flit %0d", what, position));
    end else if (sent[position].cycle != expected) begin
      fail($sformatf("%s: sent flit %0d at %0d, expected at %0d", what, position, sent[position].cycle, expected));
    end
  endtask

  // flits 1 to 3 outstanding on a quiet line, then a field arrival cycles after the choice
  // of flit 1; start is the choice of the first replay, counted the same way
  task automatic field_after_flits(string what, logic [1:0] kind, int seq, int arrival, bit with_force,
                                   int replays[$], int counts[$], int start, bit expires);
    longint first;
    longint origin;
    longint expiries[$];
    int     sources[$];
    int     seqs[$];
    int     all_counts[$];

    line_reset();
    sent.delete();
    timeouts.delete();
    first = cycle;
    send_flits(3);
    run_cycles(int'(first + arrival - cycle));
    cfg_force_replay = with_force;
    send_field(kind, seq);
    cfg_force_replay = 1'b0;
    run_cycles(40);

    origin = sent.size() > 0 ? sent[0].cycle : 0;
    expect_start(what, 3, origin + start);
    if (expires) begin
      expiries.push_back(origin + longint'(cfg_replay_timeout));
    end
    expect_timeouts(what, expiries);

    for (int flit = 1; flit <= 3; flit++) begin
      sources.push_back(SRC_FIFO);
      seqs.push_back(flit);
      all_counts.push_back(0);
    end
    foreach (replays[i]) begin
      sources.push_back(SRC_REPLAY);
      seqs.push_back(replays[i]);
      all_counts.push_back(counts[i]);
    end
    expect_sent(what, sources, seqs, all_counts);
  endtask

  // a replay of the oldest flit chosen in its own cycle, early cycles before the expiry; the
  // timer then counts again from that replay
  task automatic replay_before_expiry(string what, logic [1:0] kind, int seq, int flits, int early);
    longint first;
    longint replay_start;
    int     sources[$];
    int     seqs[$];
    int     counts[$];

    line_reset();
    sent.delete();
    timeouts.delete();
    first = cycle;
    send_flits(flits);
    run_cycles(int'(first + 1 + cfg_replay_timeout - early - cycle));
    send_field(kind, seq);
    run_cycles(int'(cfg_replay_timeout) + 40);

    // the full replay is chosen in the cycle after the expiry, whose event is a cycle late
    replay_start = sent.size() > 0 ? sent[0].cycle + longint'(cfg_replay_timeout) + 1 - early : 0;
    expect_start(what, flits, replay_start);
    expect_timeouts(what, '{replay_start + longint'(cfg_replay_timeout)});
    expect_start(what, flits + 1, replay_start + longint'(cfg_replay_timeout) + 2);

    for (int flit = 1; flit <= flits; flit++) begin
      sources.push_back(SRC_FIFO);
      seqs.push_back(flit);
      counts.push_back(0);
    end
    sources.push_back(SRC_REPLAY);
    seqs.push_back(1);
    counts.push_back(1);
    for (int flit = 1; flit <= flits; flit++) begin
      sources.push_back(SRC_REPLAY);
      seqs.push_back(flit);
      counts.push_back(flit == 1 ? 2 : 1);
    end
    expect_sent(what, sources, seqs, counts);
  endtask

  initial begin
    rst = 1'b1;
    cfg_tx_enable = 1'b1;
    cfg_replay_timeout = 16'd0;
    cfg_force_replay = 1'b0;
    cfg_index_clear = 1'b0;
    phy_ready = 1'b1;
    rx_ack_valid = 1'b0;
    rx_ack_type = ACK_NONE;
    rx_ack_seq = '0;
    ack_out_pending = 1'b0;
    ack_out_taken = 1'b0;
    fifo_flit_available = 1'b0;
    fifo_read_data = '0;
    fifo_next_id = 1;
    cycle = 0;
    trace = $test$plusargs("trace");
    checking = 0;
    quiet_knobs();
    reference_reset();
    line_reset();

    // NAK(1023) after reset with flit 1 outstanding, reacted to in its own cycle
    send_flits(3);
    send_field(ACK_NAK, 1023);
    run_cycles(40);
    send_field(ACK_ACK, 3);
    run_cycles(20);

    // selective NAK of the next number with nothing outstanding starts nothing
    send_field(ACK_SELECTIVE_NAK, 4);
    run_cycles(20);
    send_flits(1);
    send_field(ACK_SELECTIVE_NAK, 4);
    run_cycles(30);
    send_field(ACK_ACK, 4);
    run_cycles(20);

    // timer expiry while held, then an ACK of the oldest before the replay starts
    sent.delete();
    cfg_replay_timeout = 16'd30;
    send_flits(2);
    cfg_tx_enable = 1'b0;
    run_cycles(40);
    send_field(ACK_ACK, 5);
    cfg_tx_enable = 1'b1;
    run_cycles(20);
    cfg_replay_timeout = 16'd0;
    send_field(ACK_ACK, 6);
    run_cycles(20);
    expect_sent("expiry, then ACK(5) before the replay", '{1, 1, 2}, '{5, 6, 6}, '{0, 0, 1});

    // M4: ACK(8) while the replayed flit 7 is on the line
    cfg_replay_timeout = 16'd20;
    fifo_flits = 3;
    run_cycles(28);
    cfg_replay_timeout = 16'd0;
    send_field(ACK_ACK, 8);
    run_cycles(40);
    send_field(ACK_ACK, 9);
    run_cycles(20);
    expect_sent("ACK(8) during the replay of 7", '{1, 1, 1, 2, 2}, '{7, 8, 9, 7, 9}, '{0, 0, 0, 1, 1});

    // M6: ACK(11) in the cycle that the full replay chooses flit 10
    send_flits(3);
    cfg_tx_enable = 1'b0;
    cfg_force_replay = 1'b1;
    run_cycles(1);
    cfg_force_replay = 1'b0;
    run_cycles(5);
    cfg_tx_enable = 1'b1;
    send_field(ACK_ACK, 11);
    run_cycles(40);
    send_field(ACK_ACK, 12);
    run_cycles(20);
    expect_sent("ACK(11) with the choice of 10", '{1, 1, 1, 2, 2}, '{10, 11, 12, 10, 12}, '{0, 0, 0, 1, 1});

    // M5: selective NAK of the next number in the cycle that a scripted flit is chosen
    fifo_flits = 1;
    send_field(ACK_SELECTIVE_NAK, 13);
    run_cycles(30);
    send_field(ACK_ACK, 13);
    run_cycles(20);
    expect_sent("selective NAK(13) with the choice of 13", '{1}, '{13}, '{0});

    // NAK to replay: the first store address in the NAK's own cycle
    send_flits(2);
    send_field(ACK_NAK, 14);
    checks++;
    if (sent.size() != 2) begin
      fail("flits 14 and 15 not sent");
    end
    run_cycles(1);
    if (sent.size() != 2) begin
      fail("replay began too early");
    end
    run_cycles(1);
    checks++;
    if (sent.size() != 3 || sent[2].seq != 15 || sent[2].source != SRC_REPLAY) begin
      fail($sformatf("replay of 15 not on the descriptor two cycles after the NAK:%s", sent_text()));
    end
    run_cycles(20);
    send_field(ACK_ACK, 15);
    run_cycles(20);
    sent.delete();

    // selective NAK(2) across the cycle of the expiry
    // The timer's full replay of flit 1 is chosen at offset 1 and of flit 2 at offset 9.
    cfg_replay_timeout = 16'd100;
    for (int offset = -12; offset <= 12; offset++) begin
      int replays[$];
      int counts[$];
      int expiry;
      int start;

      expiry = int'(cfg_replay_timeout) + 1;
      if (offset < 0 || offset == 1) begin
        replays = '{2};
        counts = '{1};
        start = expiry + offset;
      end else if (offset == 0) begin
        replays = '{2, 3};
        counts = '{1, 1};
        start = expiry + 1;
      end else if (offset <= 9) begin
        replays = '{1, 2};
        counts = '{1, 1};
        start = expiry + 1;
      end else begin
        replays = '{1, 2, 2};
        counts = '{1, 1, 2};
        start = expiry + 1;
      end
      field_after_flits($sformatf("selective NAK(2) %0d cycles from the expiry", offset), ACK_SELECTIVE_NAK, 2,
                        expiry + offset, 1'b0, replays, counts, start, offset >= 0);
    end

    // NAK(1) across the cycle of the expiry
    for (int offset = -12; offset <= 12; offset++) begin
      int replays[$];
      int counts[$];
      int expiry;
      int start;

      expiry = int'(cfg_replay_timeout) + 1;
      if (offset <= 1) begin
        replays = '{2, 3};
        counts = '{1, 1};
        start = (offset == 0) ? expiry + 1 : expiry + offset;
      end else if (offset <= 9) begin
        replays = '{1, 2, 3};
        counts = '{1, 1, 1};
        start = expiry + 1;
      end else begin
        replays = '{1, 2, 2, 3};
        counts = '{1, 1, 2, 1};
        start = expiry + 1;
      end
      field_after_flits($sformatf("NAK(1) %0d cycles from the expiry", offset), ACK_NAK, 1,
                        expiry + offset, 1'b0, replays, counts, start, offset >= 0);
    end

    // force_replay with a selective NAK or a NAK, timer off
    cfg_replay_timeout = 16'd0;
    field_after_flits("force_replay with selective NAK(2)", ACK_SELECTIVE_NAK, 2, 60, 1'b1,
                      '{2, 3}, '{1, 1}, 61, 1'b0);
    field_after_flits("force_replay with selective NAK(1)", ACK_SELECTIVE_NAK, 1, 60, 1'b1,
                      '{1, 2, 3}, '{1, 1, 1}, 61, 1'b0);
    field_after_flits("force_replay with NAK(1)", ACK_NAK, 1, 60, 1'b1, '{2, 3}, '{1, 1}, 61, 1'b0);
    field_after_flits("force_replay with NAK(1023)", ACK_NAK, 1023, 60, 1'b1,
                      '{1, 2, 3}, '{1, 1, 1}, 61, 1'b0);

    // a replay chosen at once just before the expiry restarts the count
    cfg_replay_timeout = 16'd100;
    for (int early = 1; early <= 8; early++) begin
      replay_before_expiry($sformatf("selective NAK(1) %0d cycles before the expiry", early),
                           ACK_SELECTIVE_NAK, 1, 3, early);
      replay_before_expiry($sformatf("NAK(1023) of the one flit %0d cycles before the expiry", early),
                           ACK_NAK, 1023, 1, early);
    end
    cfg_replay_timeout = 16'd0;
    line_reset();

    // random traffic across many wraps
    fifo_rate = 20;
    ack_rate = 30;
    nak_weight = 15;
    selective_weight = 15;
    junk_weight = 5;
    pending_rate = 2;
    disable_rate = 10;
    force_rate = 3;
    clear_rate = 40;
    acks_on = 1;
    for (int phase = 0; phase < 6; phase++) begin
      cfg_replay_timeout = (phase % 3 == 0) ? 16'd0 : 16'($urandom_range(40, 600));
      run_cycles(RANDOM_CYCLES / 6);
    end

    // short timeouts and frequent forces, so that both meet NAKs at flit boundaries
    force_rate = 500;
    nak_weight = 35;
    selective_weight = 35;
    for (int phase = 0; phase < 8; phase++) begin
      cfg_replay_timeout = 16'($urandom_range(12, 60));
      run_cycles(5000);
    end
    force_rate = 3;
    nak_weight = 15;
    selective_weight = 15;

    // a full window that stays full, with the timer replaying it, then drains
    acks_on = 0;
    fifo_rate = 60;
    cfg_replay_timeout = 16'd1500;
    run_cycles(12000);
    acks_on = 1;
    ack_rate = 40;
    fifo_rate = 0;
    run_cycles(8000);

    // long releases: windows filled without a clear, each cut by a field deep in it, so that the
    // new oldest flit's index comes from the old one across many flits
    clear_rate = 0;
    cfg_index_clear = 1'b0;
    nak_weight = 40;
    selective_weight = 40;
    junk_weight = 0;
    cfg_replay_timeout = 16'd0;
    for (int round = 0; round < 48; round++) begin
      acks_on = 0;
      fifo_rate = 60;
      run_cycles(1200);
      acks_on = 1;
      ack_rate = 100;
      run_cycles(12);
    end

    // the same with one clear as each refill starts, so that the nearest flit of index 0 lies
    // anywhere up to 127 places behind the new oldest flit
    for (int round = 0; round < 160; round++) begin
      acks_on = 0;
      fifo_rate = 60;
      clear_rate = 10000;
      run_cycles(1);
      clear_rate = 0;
      cfg_index_clear = 1'b0;
      run_cycles(1200);
      acks_on = 1;
      ack_rate = 100;
      run_cycles(12);
    end
    ack_rate = 40;
    nak_weight = 15;
    selective_weight = 15;
    junk_weight = 5;
    clear_rate = 40;

    // a line reset in the middle of traffic
    fifo_rate = 30;
    run_cycles(3000);
    line_reset();
    run_cycles(20000);

    $display("replay_seq: acks %0d, naks %0d, selective %0d, ignored %0d, replays %0d",
             seen_ack, seen_nak, seen_selective, seen_ignored, seen_replays);
    $display("replay_seq: nak choices in their own cycle %0d, pointer jumps %0d, expiries %0d, forces %0d",
             seen_quiet_nak_choice, seen_jump, seen_expiry, seen_force);
    $display("replay_seq: index clears %0d, restarts released %0d, full windows %0d, wraps %0d, selective dropped %0d",
             seen_clear, seen_restart_crossed, seen_full_window, seen_wrap, seen_selective_dropped);
    $display("replay_seq: random NAKs in a cycle of an expiry or force at a flit boundary %0d", seen_fast_restart);
    $display("replay_seq: index clears with flits of an earlier clear outstanding %0d, releases of more than 60 flits with no clear among them %0d",
             seen_clear_over_clear, seen_long_release);
    if (seen_quiet_nak_choice == 0 || seen_jump == 0 || seen_expiry < 3 || seen_wrap < 2
        || seen_full_window == 0 || seen_restart_crossed == 0 || seen_selective_dropped == 0
        || seen_long_release == 0 || seen_fast_restart == 0) begin
      fail("a case was not reached");
    end
    $display("replay_seq: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "replay_seq unit test failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #5ms;
    $fatal(1, "replay_seq unit test timed out");
  end

endmodule
