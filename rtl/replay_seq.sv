module replay_seq
  import flit_dll_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // line configuration
  input  logic        cfg_tx_enable,
  input  logic [15:0] cfg_replay_timeout,
  input  logic        cfg_force_replay,
  input  logic        cfg_index_clear,
  input  logic        phy_ready,

  // acknowledgments
  input  logic        rx_ack_valid,
  input  logic [1:0]  rx_ack_type,
  input  logic [9:0]  rx_ack_seq,
  input  logic        ack_out_pending,
  input  logic        ack_out_taken,

  // fifo read side
  input  logic        fifo_flit_available,
  output logic        fifo_read_start,

  // replay store
  output logic        store_read,
  output logic [6:0]  store_read_slot,
  output logic [2:0]  store_read_beat,
  output logic        store_write,
  output logic [6:0]  store_write_slot,
  output logic [2:0]  store_write_beat,

  // beat descriptor
  output logic        tx_beat_valid,
  output logic [2:0]  tx_beat_index,
  output logic [1:0]  tx_source,
  output logic [9:0]  tx_seq,
  output logic [15:0] tx_flit_index,
  output logic [1:0]  tx_count,

  // status and events
  output logic [9:0]  next_seq,
  output logic [9:0]  oldest_seq,
  output logic [7:0]  outstanding,
  output logic        replay_active,
  output logic        event_tx_scripted,
  output logic        event_tx_replayed,
  output logic        event_tx_idle,
  output logic        event_replay_timeout,

  input  logic        test_enable
);

  function automatic logic [9:0] successor(input logic [9:0] value);
    return (value == SEQ_LAST) ? SEQ_FIRST : value + 10'd1;
  endfunction

  function automatic logic [9:0] predecessor(input logic [9:0] value);
    return (value == SEQ_FIRST) ? SEQ_LAST : value - 10'd1;
  endfunction

  // distances are taken modulo 1023 because 0 is skipped
  function automatic logic [9:0] distance(input logic [9:0] from, input logic [9:0] to);
    return (to >= from) ? to - from : to - from - 10'd1;
  endfunction

  function automatic logic between(input logic [9:0] value, input logic [9:0] lower,
                                  input logic [9:0] upper);
    if (lower <= upper) begin
      return value >= lower && value <= upper;
    end
    return value >= lower || value <= upper;
  endfunction

  // order of two numbers of the window counted from base
  function automatic logic not_after(input logic [9:0] value, input logic [9:0] limit,
                                     input logic [9:0] base);
    if ((value >= base) == (limit >= base)) begin
      return value <= limit;
    end
    return value >= base;
  endfunction

  // registered inputs
  logic        phy_ready_held;
  logic        taken_held;

  // sequence window
  logic [9:0]  window_oldest;
  logic [6:0]  window_oldest_slot;
  logic [7:0]  window_count;
  logic [9:0]  window_next;
  logic [9:0]  window_newest;
  logic [6:0]  window_next_slot;

  // These follow the window a cycle late, which is safe because Ack/Nak fields arrive at
  // least eight cycles apart.
  logic [9:0]  predecessor_seq;
  logic [6:0]  predecessor_offset;
  logic [6:0]  oldest_offset;

  // replay state
  logic        full_active;
  logic        from_oldest;
  logic [9:0]  pointer_seq;
  logic [6:0]  pointer_slot;
  logic [15:0] pointer_index;
  logic        pointer_load;
  logic        selective_pending;
  logic [15:0] timer;
  logic [1:0]  in_flight;

  // scripted flit index
  logic [15:0] next_index;
  logic [15:0] oldest_index;
  logic [15:0] oldest_index_next;
  logic        release_pending;
  logic [7:0]  release_count;
  logic [15:0] released_index;
  logic [127:0] index_zero;
  logic [6:0]  search_slot;
  logic [127:0] zero_reversed;
  logic [127:0] zero_rotated [8];
  logic        zero_found [8][128];
  logic [6:0]  zero_distance [8][128];
  logic        zero_in_release;

  // flit being read
  logic        busy;
  logic [2:0]  read_beat;
  logic [1:0]  flit_source;
  logic [9:0]  flit_seq;
  logic [6:0]  flit_slot;
  logic [15:0] flit_index;
  logic        flit_from_oldest;
  logic        flit_after_release;
  logic        flit_full;

  // macro and output register stages
  logic        macro_valid;
  logic [2:0]  macro_beat;
  logic        macro_first;
  logic [15:0] macro_index;
  logic [1:0]  macro_count;
  logic [1:0]  transmissions [128];
  logic [1:0]  transmission_bumped;
  logic        output_valid;
  logic [2:0]  output_beat;
  logic [1:0]  output_source;
  logic [9:0]  output_seq;
  logic [15:0] output_index;
  logic [1:0]  output_count;
  logic [6:0]  output_slot;

  // acknowledgment decode
  logic        ack_selective;
  logic        ack_nak;
  logic [9:0]  ack_lower;
  logic [9:0]  ack_upper;
  logic        ack_wrap;
  logic        ack_valid;
  logic [7:0]  ack_released;
  logic [7:0]  ack_remaining;
  logic        ack_all;
  logic [9:0]  ack_oldest;
  logic [6:0]  ack_oldest_slot;
  logic        fast_nak;
  logic        fast_selective;
  logic        fast;
  logic        slow;
  logic        pointer_order;
  logic        jump;

  // choice
  logic        choice_full;
  logic        choice_selective;
  logic        choice_pointer;
  logic [9:0]  choice_oldest;
  logic [6:0]  choice_oldest_slot;
  logic [7:0]  choice_count;
  logic [6:0]  choice_read_slot;
  logic        can_start;
  logic        choose;
  logic        room;
  logic        go_full;
  logic        go_selective;
  logic        go_replay;
  logic        go_scripted;
  logic        go_idle;
  logic        go_any;
  logic        target_from_pointer;
  logic [9:0]  target_seq;
  logic [6:0]  target_slot;
  logic        target_last;

  // timer
  logic        timer_run;
  logic        expire;
  logic        restart;

  // assertion only
  logic        ack_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      phy_ready_held <= 1'b0;
      taken_held <= 1'b0;
    end else begin
      phy_ready_held <= phy_ready;
      taken_held <= ack_out_taken;
    end
  end

  // acknowledgment decode
  // A NAK, or a selective NAK whose flit is outstanding, acts before the choice of its cycle
  // to meet the NAK-to-replay bound. Every other field acts at the edge after the choice.
  assign ack_selective = rx_ack_type == ACK_SELECTIVE_NAK;
  assign ack_nak = rx_ack_type == ACK_NAK;
  assign ack_lower = ack_selective ? window_oldest : predecessor_seq;
  assign ack_upper = ack_selective ? window_next : window_newest;
  assign ack_wrap = rx_ack_seq < ack_lower;
  assign ack_valid = rx_ack_valid && (rx_ack_type != ACK_NONE) && (rx_ack_seq != 10'd0)
                     && between(rx_ack_seq, ack_lower, ack_upper);
  assign ack_released = 8'(distance(ack_lower, rx_ack_seq));
  assign ack_remaining = 8'(distance(rx_ack_seq, ack_upper));
  assign ack_all = rx_ack_seq == ack_upper;
  assign ack_oldest = ack_selective ? rx_ack_seq : successor(rx_ack_seq);
  assign ack_oldest_slot = rx_ack_seq[6:0] + (ack_selective ? oldest_offset : predecessor_offset)
                           - 7'(ack_wrap);

  assign fast_nak = ack_valid && ack_nak;
  assign fast_selective = ack_valid && ack_selective && !ack_all;
  assign fast = fast_nak || fast_selective;
  assign slow = ack_valid && !fast;

  // state seen by the choice
  assign choice_full = fast_nak ? !ack_all : (!fast_selective && full_active && (window_count != 8'd0));
  assign choice_selective = fast_selective || (!fast_nak && selective_pending);
  assign choice_pointer = !fast && !from_oldest;
  assign choice_oldest = fast ? ack_oldest : window_oldest;
  assign choice_oldest_slot = fast ? ack_oldest_slot : window_oldest_slot;
  assign choice_count = fast ? ack_remaining : window_count;

  // next-flit choice
  assign can_start = cfg_tx_enable && phy_ready_held;
  assign choose = !busy && can_start;
  assign room = !window_count[7];
  // A cycle that requests a full replay by the timer or force_replay chooses no replay, so
  // the full replay alone starts in the next cycle, from the oldest flit.
  assign go_full = choose && choice_full && !restart;
  assign go_selective = choose && !choice_full && choice_selective && !restart;
  assign go_replay = go_full || go_selective;
  assign go_scripted = choose && !choice_full && !choice_selective && fifo_flit_available && room;
  assign go_idle = choose && !choice_full && !choice_selective && !(fifo_flit_available && room)
                   && ack_out_pending && (in_flight == 2'd0);
  assign go_any = go_replay || go_scripted || go_idle;

  assign target_from_pointer = go_full && choice_pointer;
  assign target_seq = target_from_pointer ? pointer_seq : choice_oldest;
  assign target_slot = target_from_pointer ? pointer_slot : choice_oldest_slot;
  assign target_last = target_from_pointer ? (pointer_seq == window_newest) : (choice_count == 8'd1);

  // the store address does not wait for the choice, and equals target_slot whenever a replay is chosen
  assign choice_read_slot = fast ? ack_oldest_slot
                                 : ((full_active && !from_oldest) ? pointer_slot : window_oldest_slot);

  assign fifo_read_start = go_scripted;
  assign store_read = busy ? (flit_source == SRC_REPLAY) : go_replay;
  assign store_read_slot = busy ? flit_slot : choice_read_slot;
  assign store_read_beat = busy ? read_beat : 3'd0;

  // pointer after a release at the edge
  assign pointer_order = not_after(pointer_seq, rx_ack_seq, ack_lower);

  // A release that ends at the flit just chosen makes the advanced pointer the new oldest
  // flit, so a jump there changes nothing and is not excluded.
  always_comb begin
    if (!slow) begin
      jump = 1'b0;
    end else if (go_full && from_oldest) begin
      jump = rx_ack_seq != ack_lower;
    end else begin
      jump = full_active && !from_oldest && pointer_order;
    end
  end

  // replay timer
  assign timer_run = (window_count != 8'd0) && !full_active && !selective_pending
                     && (cfg_replay_timeout != 16'd0);
  assign expire = timer_run && (timer >= cfg_replay_timeout);
  assign restart = (expire || cfg_force_replay) && (window_count != 8'd0);

  // window
  always_ff @(posedge clk) begin
    if (rst) begin
      window_oldest <= SEQ_FIRST;
      window_oldest_slot <= '0;
      window_count <= '0;
      window_next <= SEQ_FIRST;
      window_newest <= SEQ_LAST;
      window_next_slot <= '0;
      predecessor_seq <= SEQ_LAST;
      predecessor_offset <= 7'd1;
      oldest_offset <= 7'd127;
    end else begin
      if (ack_valid) begin
        window_oldest <= ack_oldest;
        window_oldest_slot <= ack_oldest_slot;
      end
      window_count <= (ack_valid ? ack_remaining : window_count) + 8'(go_scripted);
      if (go_scripted) begin
        window_next <= successor(window_next);
        window_newest <= window_next;
        window_next_slot <= window_next_slot + 7'd1;
      end

      predecessor_seq <= predecessor(window_oldest);
      predecessor_offset <= window_oldest_slot - predecessor(window_oldest)[6:0];
      oldest_offset <= window_oldest_slot - window_oldest[6:0];
    end
  end

  // replay state
  always_ff @(posedge clk) begin
    if (rst) begin
      full_active <= 1'b0;
      from_oldest <= 1'b0;
      selective_pending <= 1'b0;
      timer <= '0;
      in_flight <= '0;
    end else begin
      if (restart) begin
        full_active <= 1'b1;
      end else if ((go_full && target_last) || (slow && ack_all)) begin
        full_active <= 1'b0;
      end else begin
        full_active <= choice_full;
      end

      if (restart) begin
        from_oldest <= 1'b1;
      end else if (go_full) begin
        from_oldest <= jump;
      end else begin
        from_oldest <= fast_nak || from_oldest || jump;
      end

      if (restart || go_selective || (slow && (ack_released != 8'd0))) begin
        selective_pending <= 1'b0;
      end else begin
        selective_pending <= choice_selective;
      end

      if (!timer_run || expire || fast || (ack_valid && (ack_released != 8'd0))) begin
        timer <= '0;
      end else begin
        timer <= timer + 16'd1;
      end

      in_flight <= in_flight + 2'(go_any) - 2'(taken_held);
    end
  end

  // the pointer is read only while a full replay is under way
  always_ff @(posedge clk) begin
    if (go_full) begin
      pointer_seq <= successor(target_seq);
      pointer_slot <= target_slot + 7'd1;
    end
  end

  // index bookkeeping
  // Each store slot keeps one bit, set when its flit was first sent with index 0. A flit's
  // index is then the distance back to the nearest such flit, or the oldest flit's index
  // plus the distance to it when no such flit lies between them. A release is booked a
  // cycle after its field, because the next replay that needs the oldest flit's index
  // reads it only in the macro stage.
  // The next slot is free while there is room, so its bit follows the next index until its
  // flit is chosen. This keeps the choice's own enable off the 128 bits.
  always_ff @(posedge clk) begin
    if (room) begin
      index_zero[window_next_slot] <= next_index == 16'd0;
    end
  end

  // a copy of the oldest slot drives the rotation, away from the store address
  always_ff @(posedge clk) begin
    if (rst) begin
      search_slot <= '0;
    end else if (ack_valid) begin
      search_slot <= ack_oldest_slot;
    end
  end

  // bit i of the rotated vector belongs to the flit i places before the new oldest flit
  always_comb begin
    for (int slot = 0; slot < 128; slot++) begin
      zero_reversed[slot] = index_zero[127 - slot];
    end

    zero_rotated[0] = zero_reversed;
    for (int stage = 0; stage < 7; stage++) begin
      if (!search_slot[stage]) begin
        zero_rotated[stage + 1] = (zero_rotated[stage] >> (1 << stage)) | (zero_rotated[stage] << (128 - (1 << stage)));
      end else begin
        zero_rotated[stage + 1] = zero_rotated[stage];
      end
    end
  end

  // nearest flit of index 0 at or before the new oldest flit
  always_comb begin
    for (int place = 0; place < 128; place++) begin
      zero_found[0][place] = zero_rotated[7][place];
      zero_distance[0][place] = 7'(place);
    end

    for (int level = 1; level < 8; level++) begin
      for (int place = 0; place < 128; place++) begin
        if (place < (128 >> level)) begin
          zero_found[level][place] = zero_found[level - 1][2 * place] || zero_found[level - 1][2 * place + 1];
          zero_distance[level][place] = zero_found[level - 1][2 * place] ? zero_distance[level - 1][2 * place]
                                                                          : zero_distance[level - 1][2 * place + 1];
        end else begin
          zero_found[level][place] = 1'b0;
          zero_distance[level][place] = '0;
        end
      end
    end
  end

  assign zero_in_release = zero_found[7][0] && ({1'b0, zero_distance[7][0]} < release_count);
  assign released_index = zero_in_release ? 16'(zero_distance[7][0]) : oldest_index + 16'(release_count);
  assign oldest_index_next = release_pending ? released_index : oldest_index;

  // with no flit outstanding, the oldest index is the one the next scripted flit will get
  always_ff @(posedge clk) begin
    if (rst) begin
      next_index <= '0;
      oldest_index <= '0;
      release_pending <= 1'b0;
    end else begin
      if (cfg_index_clear) begin
        next_index <= '0;
      end else if (go_scripted) begin
        next_index <= next_index + 16'd1;
      end

      release_pending <= ack_valid && (ack_released != 8'd0);
      if (window_count == 8'd0) begin
        oldest_index <= next_index;
      end else begin
        oldest_index <= oldest_index_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    release_count <= ack_released;
  end

  // flit being read
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (go_any) begin
      busy <= 1'b1;
    end else if (busy) begin
      busy <= read_beat != 3'd7;
    end
  end

  // the flit's own fields, qualified by busy and the macro stage
  always_ff @(posedge clk) begin
    if (go_any) begin
      read_beat <= 3'd1;
    end else if (busy) begin
      read_beat <= read_beat + 3'd1;
    end

    if (go_any) begin
      if (go_replay) begin
        flit_source <= SRC_REPLAY;
        flit_seq <= target_seq;
        flit_slot <= target_slot;
      end else if (go_scripted) begin
        flit_source <= SRC_FIFO;
        flit_seq <= window_next;
        flit_slot <= window_next_slot;
      end else begin
        flit_source <= SRC_IDLE;
        flit_seq <= '0;
        flit_slot <= window_next_slot;
      end
      flit_index <= target_from_pointer ? pointer_index : next_index;
      flit_from_oldest <= go_replay && !target_from_pointer;
      flit_after_release <= fast;
      flit_full <= go_full;
    end
  end

  // macro stage
  assign macro_first = macro_valid && (macro_beat == 3'd0);
  assign transmission_bumped = (transmissions[flit_slot] == 2'd3) ? 2'd3 : transmissions[flit_slot] + 2'd1;
  assign macro_count = (flit_source == SRC_REPLAY) ? transmission_bumped : 2'd0;

  always_comb begin
    if (!flit_from_oldest) begin
      macro_index = flit_index;
    end else if (flit_after_release) begin
      macro_index = oldest_index_next;
    end else begin
      macro_index = oldest_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_valid <= 1'b0;
    end else begin
      macro_valid <= go_any || busy;
    end
  end

  always_ff @(posedge clk) begin
    macro_beat <= busy ? read_beat : 3'd0;
  end

  // The transmission numbers are qualified by the window, so they go without reset. They sit
  // behind a clock gate that opens when a flit's number is written.
  logic transmission_load;
  logic transmission_clk;

  assign transmission_load = macro_first & (flit_source != SRC_IDLE);

  clock_gate u_transmission_gate (
    .clk(clk),
    .enable(transmission_load),
    .test_enable(test_enable),
    .gated_clk(transmission_clk)
  );

  always_ff @(posedge transmission_clk) begin
    if (transmission_load) begin
      transmissions[flit_slot] <= macro_count;
    end
  end

  // output register stage, aligned with the fifo and store output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
      pointer_load <= 1'b0;
    end else begin
      output_valid <= macro_valid;
      pointer_load <= macro_first && flit_full;
    end
  end

  // The index of the next flit of a full replay is taken from the output register, a cycle
  // after the macro stage, to keep the index search and an increment out of one cycle. The
  // next choice comes six cycles later.
  always_ff @(posedge clk) begin
    if (pointer_load) begin
      if (index_zero[pointer_slot]) begin
        pointer_index <= '0;
      end else begin
        pointer_index <= output_index + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    output_beat <= macro_beat;
    if (macro_first) begin
      output_source <= flit_source;
      output_seq <= flit_seq;
      output_index <= macro_index;
      output_count <= macro_count;
      output_slot <= flit_slot;
    end
  end

  assign tx_beat_valid = output_valid;
  assign tx_beat_index = output_beat;
  assign tx_source = output_source;
  assign tx_seq = output_seq;
  assign tx_flit_index = output_index;
  assign tx_count = output_count;

  assign store_write = output_valid && (output_source == SRC_FIFO);
  assign store_write_slot = output_slot;
  assign store_write_beat = output_beat;

  // status and events
  assign next_seq = window_next;
  assign oldest_seq = window_oldest;
  assign outstanding = window_count;
  assign replay_active = full_active || selective_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_tx_scripted <= 1'b0;
      event_tx_replayed <= 1'b0;
      event_tx_idle <= 1'b0;
      event_replay_timeout <= 1'b0;
    end else begin
      event_tx_scripted <= go_scripted;
      event_tx_replayed <= go_replay;
      event_tx_idle <= go_idle;
      event_replay_timeout <= expire;
    end
  end

  // hazards
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_last <= 1'b0;
    end else begin
      ack_last <= rx_ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      window_limit: assert (window_count <= 8'd128)
        else $error("%0d flits outstanding", window_count);
      if (go_replay) begin
        replay_slot_check: assert (target_slot == 7'(choice_oldest_slot + 7'(distance(choice_oldest, target_seq))))
          else $error("replayed flit %0d in slot %0d", target_seq, target_slot);
        replay_outstanding: assert (8'(distance(choice_oldest, target_seq)) < choice_count)
          else $error("replayed flit %0d is not outstanding", target_seq);
      end
      if (rx_ack_valid) begin
        ack_spacing: assert (!ack_last)
          else $error("Ack/Nak fields in two cycles in a row");
      end
      if (go_any && !taken_held) begin
        flight_limit: assert (in_flight != 2'd3)
          else $error("too many flits in flight to the Ack/Nak field");
      end
    end
  end

endmodule
