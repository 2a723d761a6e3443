module tx_line_tb;
  import flit_dll_pkg::*;

  parameter int SLOTS = 16;
  parameter int CYCLES = 30000;

  localparam int ADDRESS_BITS = $clog2(SLOTS) + 1;
  localparam int PIPE_DELAY = 5;

  // dut
  logic                    clk;
  logic                    rst = 1'b1;
  logic                    tx_beat_valid = 1'b0;
  logic [2:0]              tx_beat_index = '0;
  logic [1:0]              tx_source = '0;
  logic [9:0]              tx_seq = '0;
  logic [15:0]             tx_flit_index = '0;
  logic [1:0]              tx_count = '0;
  logic [255:0]            fifo_read_data = '0;
  logic [255:0]            store_read_data = '0;
  logic [1:0]              ack_out_type = '0;
  logic [9:0]              ack_out_seq = '0;
  logic                    ack_out_taken;
  logic                    fault_write = 1'b0;
  logic [ADDRESS_BITS-1:0] fault_address = '0;
  logic [63:0]             fault_write_data = '0;
  logic [63:0]             fault_read_data;
  logic [SLOTS-1:0]        fault_arm = '0;
  logic [SLOTS-1:0]        fault_disarm = '0;
  logic [SLOTS-1:0]        fault_armed;
  logic [SLOTS-1:0]        fault_fired;
  logic [255:0]            pipe_tx_data;
  logic                    pipe_tx_valid;
  logic                    pipe_tx_flit_start;

  tx_line #(
    .FAULT_SLOTS(SLOTS)
  ) dut (
    .clk(clk),
    .rst(rst),
    .tx_beat_valid(tx_beat_valid),
    .tx_beat_index(tx_beat_index),
    .tx_source(tx_source),
    .tx_seq(tx_seq),
    .tx_flit_index(tx_flit_index),
    .tx_count(tx_count),
    .fifo_read_data(fifo_read_data),
    .store_read_data(store_read_data),
    .ack_out_type(ack_out_type),
    .ack_out_seq(ack_out_seq),
    .ack_out_taken(ack_out_taken),
    .fault_write(fault_write),
    .fault_address(fault_address),
    .fault_write_data(fault_write_data),
    .fault_read_data(fault_read_data),
    .fault_arm(fault_arm),
    .fault_disarm(fault_disarm),
    .fault_armed(fault_armed),
    .fault_fired(fault_fired),
    .pipe_tx_data(pipe_tx_data),
    .pipe_tx_valid(pipe_tx_valid),
    .pipe_tx_flit_start(pipe_tx_flit_start),
    .test_enable(1'b0)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // random numbers
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic logic [255:0] random_beat();
    return {random64(), random64(), random64(), random64()};
  endfunction

  // crc and fec, straight from the flit format
  function automatic logic [63:0] reference_crc(logic [7:0] flit [256]);
    logic [63:0] state = '1;
    for (int position = 0; position < 242; position++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        logic feedback = state[63] ^ flit[position][bit_index];
        state = {state[62:0], 1'b0};
        if (feedback) begin
          state ^= 64'h42F0_E1EB_A9EA_3693;
        end
      end
    end
    return state;
  endfunction

  function automatic logic [7:0] gf_multiply(logic [7:0] left, logic [7:0] right);
    logic [7:0] product = '0;
    logic [7:0] shifted = left;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (right[bit_index]) begin
        product ^= shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  logic [7:0] alpha_powers [256];

  function automatic logic [7:0] gf_power(int exponent);
    return alpha_powers[exponent % 255];
  endfunction

  function automatic logic [7:0] gf_inverse(logic [7:0] value);
    for (int candidate = 1; candidate < 256; candidate++) begin
      if (gf_multiply(value, 8'(candidate)) == 8'h01) begin
        return 8'(candidate);
      end
    end
    return 8'h00;
  endfunction

  function automatic int symbol_count(int interleave);
    return (interleave == 0) ? 84 : 83;
  endfunction

  // sets bytes 250 to 255 so that both syndromes of every interleave are zero
  function automatic void reference_fec(ref logic [7:0] flit [256]);
    for (int interleave = 0; interleave < 3; interleave++) begin
      logic [7:0] plain = '0;
      logic [7:0] weighted = '0;
      logic [7:0] alpha_n;
      logic [7:0] q;
      int length = symbol_count(interleave);
      for (int symbol = 0; symbol < length; symbol++) begin
        plain ^= flit[3*symbol + interleave];
        weighted ^= gf_multiply(gf_power(symbol), flit[3*symbol + interleave]);
      end
      alpha_n = gf_power(length);
      q = gf_multiply(weighted ^ gf_multiply(alpha_n, plain),
                      gf_inverse(gf_multiply(alpha_n, 8'h03)));
      flit[250 + 2*interleave] = plain ^ q;
      flit[251 + 2*interleave] = q;
    end
  endfunction

  function automatic int syndrome_errors(logic [7:0] flit [256]);
    int errors = 0;
    for (int interleave = 0; interleave < 3; interleave++) begin
      logic [7:0] plain = '0;
      logic [7:0] weighted = '0;
      int length = symbol_count(interleave);
      for (int symbol = 0; symbol < length + 2; symbol++) begin
        int position = (symbol < length) ? 3*symbol + interleave : 250 + 2*interleave + symbol - length;
        plain ^= flit[position];
        weighted ^= gf_multiply(gf_power(symbol), flit[position]);
      end
      if (plain != 0 || weighted != 0) begin
        errors++;
      end
    end
    return errors;
  endfunction

  // slot model
  typedef struct packed {
    logic [1:0]  fault_class;
    logic [1:0]  lane;
    logic [2:0]  beat;
    logic [1:0]  transmission;
    logic [15:0] index;
    logic [63:0] pattern;
  } slot_t;

  slot_t            shadow [SLOTS];
  slot_t            live [SLOTS];
  logic [SLOTS-1:0] armed;
  logic [SLOTS-1:0] pending;
  logic [SLOTS-1:0] fired;

  // flits whose matched slots are still applied between T1 and T4
  typedef struct {
    logic [SLOTS-1:0] matched;
    longint           first_cycle;
    longint           last_cycle;
  } flight_t;

  flight_t flights [$];

  // flit being sent
  int           beat_next = -1;
  logic [1:0]   flit_source;
  logic [9:0]   flit_seq;
  logic [15:0]  flit_index;
  logic [1:0]   flit_count;
  logic [255:0] flit_beats [8];
  slot_t        flit_effects [$];

  // sent flits, for replays
  typedef struct {
    logic [9:0]  seq;
    logic [15:0] index;
    logic [1:0]  count;
  } sent_t;

  sent_t        sent [$];
  logic [15:0]  next_index = '0;
  logic [9:0]   next_seq = 10'd1;

  // expected pipe output, by cycle
  logic [255:0] expected_data [longint];
  logic         expected_start [longint];

  longint cycle = 0;
  longint quiet_from = 0;
  int     errors = 0;
  int     flits_sent = 0;
  int     beats_checked = 0;
  int     takes_seen = 0;

  // coverage
  int fires [4];
  int fec_lanes [4];
  int multiple_hits = 0;
  int same_place = 0;
  int deferred = 0;
  int disarm_wins = 0;
  int old_live_fires = 0;
  int back_to_back = 0;
  int replay_fires = 0;
  int out_of_range_reads = 0;
  int resets_in_flit = 0;

  logic [25:0] last_fields = '0;
  logic        reset_before = 1'b1;
  int          hold_off = 0;

  int arm_queue [$];
  longint arm_due [$];

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [63:0] shadow_word(int address);
    int slot = address / 2;
    logic [63:0] word = '0;
    if (slot >= SLOTS) begin
      return '0;
    end
    if (address % 2 == 1) begin
      return shadow[slot].pattern;
    end
    word[15:0] = shadow[slot].index;
    word[17:16] = shadow[slot].transmission;
    word[20:18] = shadow[slot].beat;
    word[22:21] = shadow[slot].lane;
    word[25:24] = shadow[slot].fault_class;
    return word;
  endfunction

  function automatic logic in_flight(int slot);
    foreach (flights[entry]) begin
      if (flights[entry].matched[slot] && cycle >= flights[entry].first_cycle + 1 && cycle <= flights[entry].last_cycle) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [255:0] fec_mask(int beat);
    logic [255:0] mask = '0;
    foreach (flit_effects[effect]) begin
      if (flit_effects[effect].fault_class == FAULT_FEC && flit_effects[effect].beat == 3'(beat)) begin
        mask[64*flit_effects[effect].lane +: 64] ^= flit_effects[effect].pattern;
      end
    end
    return mask;
  endfunction

  // stimulus for one cycle
  task automatic drive();
    logic start_flit;

    tx_beat_valid = 1'b0;
    tx_beat_index = 3'(below(8));
    tx_source = 2'(below(4));
    tx_seq = 10'(below(1024));
    tx_flit_index = 16'(below(65536));
    tx_count = 2'(below(4));
    fifo_read_data = random_beat();
    store_read_data = random_beat();
    ack_out_type = 2'(below(4));
    ack_out_seq = 10'(below(1024));

    fault_write = 1'b0;
    fault_address = ADDRESS_BITS'(below(1 << ADDRESS_BITS));
    fault_write_data = random64();
    fault_arm = '0;
    fault_disarm = '0;

    // reset now and then, sometimes in the middle of a flit
    reset_before = rst;
    if (cycle > 200 && below(4000) == 0) begin
      rst = 1'b1;
    end else if (rst && cycle > 20 && below(4) == 0) begin
      rst = 1'b0;
    end

    // flits; in the first reset cycle the descriptor still runs, as the sequencer's
    // registers do, and after reset the first flit comes no sooner than its read latency
    if (reset_before) begin
      if (beat_next > 0 && beat_next < 8) begin
        resets_in_flit++;
      end
      beat_next = -1;
      hold_off = 3;
    end else begin
      start_flit = 1'b0;
      if (beat_next < 0 && hold_off > 0) begin
        hold_off--;
      end else if (beat_next < 0) begin
        start_flit = below(3) != 0;
      end
      if (beat_next == 8) begin
        start_flit = below(4) != 0;
        if (start_flit) begin
          back_to_back++;
        end
        beat_next = -1;
      end
      if (start_flit) begin
        int kind = below(10);
        if (kind < 5 || sent.size() == 0) begin
          flit_source = SRC_FIFO;
          flit_seq = next_seq;
          flit_index = next_index;
          flit_count = 2'd0;
          sent.push_back('{seq: next_seq, index: next_index, count: 2'd0});
          if (sent.size() > 12) begin
            void'(sent.pop_front());
          end
          next_seq = (next_seq == 10'd1023) ? 10'd1 : next_seq + 10'd1;
          next_index++;
        end else if (kind < 8) begin
          int pick = below(sent.size());
          if (sent[pick].count != 2'd3) begin
            sent[pick].count++;
          end
          flit_source = SRC_REPLAY;
          flit_seq = sent[pick].seq;
          flit_index = sent[pick].index;
          flit_count = sent[pick].count;
        end else begin
          flit_source = SRC_IDLE;
          flit_seq = 10'(below(1024));
          flit_index = 16'(below(65536));
          flit_count = 2'(below(4));
        end
        for (int beat = 0; beat < 8; beat++) begin
          flit_beats[beat] = (flit_source == SRC_IDLE) ? '0 : random_beat();
        end
        beat_next = 0;
      end
      if (beat_next >= 0 && beat_next < 8) begin
        tx_beat_valid = 1'b1;
        tx_beat_index = 3'(beat_next);
        tx_source = flit_source;
        tx_seq = flit_seq;
        tx_flit_index = flit_index;
        tx_count = flit_count;
        if (flit_source == SRC_FIFO) begin
          fifo_read_data = flit_beats[beat_next];
        end
        if (flit_source == SRC_REPLAY) begin
          store_read_data = flit_beats[beat_next];
        end
        beat_next++;
      end
    end

    // host side: shadow writes aimed at the flits about to be sent
    if (below(8) == 0) begin
      int slot = below(SLOTS + SLOTS / 4);
      fault_write = 1'b1;
      fault_address = ADDRESS_BITS'(2 * slot + below(2));
      if (fault_address[0] == 1'b0) begin
        logic [15:0] target = next_index + 16'(below(4));
        if (below(3) == 0 && sent.size() > 0) begin
          target = sent[below(sent.size())].index;
        end
        fault_write_data = '0;
        fault_write_data[15:0] = target;
        fault_write_data[17:16] = 2'(below(5) == 0 ? below(4) : 0);
        fault_write_data[20:18] = 3'(below(8));
        fault_write_data[22:21] = 2'(below(4));
        fault_write_data[25:24] = 2'(below(8) == 0 ? 0 : 1 + below(3));
        fault_write_data[63:26] = 38'(random64());
        if (below(3) == 0) begin
          fault_write_data[25:0] = last_fields;
        end
        last_fields = fault_write_data[25:0];
        if (below(2) == 0 && slot < SLOTS) begin
          arm_queue.push_back(slot);
          arm_due.push_back(cycle + 1 + longint'(below(6)));
        end
      end else if (below(4) == 0) begin
        fault_write_data = shadow[below(SLOTS)].pattern;
      end
    end

    if (below(12) == 0) begin
      fault_arm[below(SLOTS)] = 1'b1;
      if (below(3) == 0) begin
        fault_arm[below(SLOTS)] = 1'b1;
      end
    end
    for (int entry = 0; entry < arm_queue.size(); entry++) begin
      if (arm_due[entry] == cycle) begin
        fault_arm[arm_queue[entry]] = 1'b1;
      end
    end
    if (below(80) == 0) begin
      int slot = below(SLOTS);
      fault_disarm[slot] = 1'b1;
      if (below(3) == 0) begin
        fault_arm[slot] = 1'b1;
      end
    end
  endtask

  // expected outputs of the cycle and the state after its edge
  task automatic check_and_update();
    logic [SLOTS-1:0] hit;
    logic [SLOTS-1:0] load;
    logic [SLOTS-1:0] use_shadow;
    logic             boundary;

    // combinational outputs
    if (ack_out_taken !== (tx_beat_valid && tx_beat_index == 3'd7 && !rst)) begin
      fail($sformatf("ack_out_taken %b", ack_out_taken));
    end
    if (ack_out_taken) begin
      takes_seen++;
    end
    if (fault_read_data !== shadow_word(int'(fault_address))) begin
      fail($sformatf("fault_read_data at %0d is %h, expected %h", fault_address, fault_read_data, shadow_word(int'(fault_address))));
    end
    if (int'(fault_address) >= 2 * SLOTS) begin
      out_of_range_reads++;
    end

    // registered outputs
    if (fault_armed !== (armed | pending)) begin
      fail($sformatf("fault_armed %h, expected %h", fault_armed, armed | pending));
    end
    if (fault_fired !== fired) begin
      fail($sformatf("fault_fired %h, expected %h", fault_fired, fired));
    end
    if (expected_data.exists(cycle)) begin
      beats_checked++;
      if (pipe_tx_valid !== 1'b1) begin
        fail("pipe_tx_valid low where a beat is due");
      end else if (pipe_tx_flit_start !== expected_start[cycle]) begin
        fail($sformatf("pipe_tx_flit_start %b", pipe_tx_flit_start));
      end else if (pipe_tx_data !== expected_data[cycle]) begin
        fail($sformatf("pipe_tx_data %h, expected %h, difference %h", pipe_tx_data, expected_data[cycle],
                       pipe_tx_data ^ expected_data[cycle]));
      end
      expected_data.delete(cycle);
      expected_start.delete(cycle);
    end else begin
      if (pipe_tx_valid !== 1'b0 || pipe_tx_flit_start !== 1'b0) begin
        fail("pipe_tx_valid high where no beat is due");
      end
      if (cycle >= quiet_from && pipe_tx_data !== '0) begin
        fail("pipe_tx_data not zero between flits");
      end
    end

    if (rst) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        shadow[slot] = '0;
      end
      armed = '0;
      pending = '0;
      fired = '0;
      flights.delete();
      expected_data.delete();
      expected_start.delete();
      arm_queue.delete();
      arm_due.delete();
      quiet_from = cycle + longint'(PIPE_DELAY) + 1;
      return;
    end

    // boundary: pending arms load, armed slots match
    boundary = tx_beat_valid && tx_beat_index == 3'd0;
    hit = '0;
    load = '0;
    use_shadow = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_t candidate;
      logic  active;
      use_shadow[slot] = pending[slot] && !in_flight(slot);
      if (boundary && pending[slot] && in_flight(slot)) begin
        deferred++;
      end
      load[slot] = boundary && use_shadow[slot];
      candidate = use_shadow[slot] ? shadow[slot] : live[slot];
      active = (armed[slot] || use_shadow[slot]) && !fault_disarm[slot];
      if (fault_disarm[slot] && fault_arm[slot]) begin
        disarm_wins++;
      end
      hit[slot] = boundary && tx_source inside {SRC_FIFO, SRC_REPLAY} && active
               && candidate.fault_class != FAULT_OFF
               && candidate.index == tx_flit_index
               && candidate.transmission == tx_count;
    end

    if (boundary) begin
      flit_effects.delete();
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (hit[slot]) begin
          slot_t effect = use_shadow[slot] ? shadow[slot] : live[slot];
          flit_effects.push_back(effect);
          fires[effect.fault_class]++;
          if (effect.fault_class == FAULT_FEC) begin
            fec_lanes[effect.lane]++;
          end
          if (!use_shadow[slot] && live[slot] != shadow[slot]) begin
            old_live_fires++;
          end
          if (tx_count != 2'd0) begin
            replay_fires++;
          end
          if (below(2) == 0) begin
            arm_queue.push_back(slot);
            arm_due.push_back(cycle + 1 + longint'(below(8)));
          end
        end
      end
      if ($countones(hit) > 1) begin
        multiple_hits++;
      end
      foreach (flit_effects[first]) begin
        foreach (flit_effects[second]) begin
          if (first < second && flit_effects[first].fault_class == FAULT_FEC && flit_effects[second].fault_class == FAULT_FEC
              && flit_effects[first].beat == flit_effects[second].beat && flit_effects[first].lane == flit_effects[second].lane) begin
            same_place++;
          end
        end
      end
      flights.push_back('{matched: hit, first_cycle: cycle, last_cycle: cycle + 7 + 4});
      flits_sent++;
    end

    // slot state after the edge
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (load[slot]) begin
        live[slot] = shadow[slot];
      end
      armed[slot] = (armed[slot] || load[slot]) && !hit[slot] && !fault_disarm[slot];
      pending[slot] = (fault_arm[slot] || (pending[slot] && !load[slot])) && !fault_disarm[slot];
      fired[slot] = hit[slot] || (fired[slot] && !load[slot]);
    end
    if (fault_write && int'(fault_address) < 2 * SLOTS) begin
      int slot = int'(fault_address) / 2;
      if (fault_address[0]) begin
        shadow[slot].pattern = fault_write_data;
      end else begin
        shadow[slot].index = fault_write_data[15:0];
        shadow[slot].transmission = fault_write_data[17:16];
        shadow[slot].beat = fault_write_data[20:18];
        shadow[slot].lane = fault_write_data[22:21];
        shadow[slot].fault_class = fault_write_data[25:24];
      end
    end

    // expected beat on the pipe five cycles on
    if (tx_beat_valid) begin
      logic [255:0] beat_value;
      if (tx_beat_index != 3'd7) begin
        beat_value = flit_beats[tx_beat_index];
      end else begin
        logic [7:0]  flit [256];
        logic [63:0] crc;
        logic [9:0]  sequence_xor = '0;
        logic [63:0] crc_xor = '0;
        logic        payload = tx_source inside {SRC_FIFO, SRC_REPLAY};
        foreach (flit_effects[effect]) begin
          if (flit_effects[effect].fault_class == FAULT_SEQ) begin
            sequence_xor ^= flit_effects[effect].pattern[9:0];
          end
          if (flit_effects[effect].fault_class == FAULT_CRC) begin
            crc_xor ^= flit_effects[effect].pattern;
          end
        end
        for (int position = 0; position < 256; position++) begin
          flit[position] = flit_beats[position / 32][8*(position % 32) +: 8];
        end
        for (int position = 236; position < 256; position++) begin
          flit[position] = 8'h00;
        end
        flit[236] = payload ? 8'h01 : 8'h00;
        if (payload) begin
          flit[237] = tx_seq[7:0] ^ sequence_xor[7:0];
          flit[238] = {6'd0, tx_seq[9:8] ^ sequence_xor[9:8]};
        end
        flit[239] = {6'd0, ack_out_type};
        flit[240] = ack_out_seq[7:0];
        flit[241] = {6'd0, ack_out_seq[9:8]};
        crc = reference_crc(flit);
        for (int position = 0; position < 8; position++) begin
          flit[242 + position] = crc[63 - 8*position -: 8] ^ crc_xor[8*position +: 8];
        end
        reference_fec(flit);
        if (syndrome_errors(flit) != 0) begin
          fail("reference fec left a non-zero syndrome");
        end
        for (int position = 224; position < 256; position++) begin
          beat_value[8*(position - 224) +: 8] = flit[position];
        end
        flights[flights.size() - 1].last_cycle = cycle + 4;
      end
      expected_data[cycle + longint'(PIPE_DELAY)] = beat_value ^ fec_mask(int'(tx_beat_index));
      expected_start[cycle + longint'(PIPE_DELAY)] = tx_beat_index == 3'd0;
    end

    while (flights.size() > 0 && flights[0].last_cycle < cycle) begin
      void'(flights.pop_front());
    end
    while (arm_due.size() > 0 && arm_due[0] <= cycle) begin
      void'(arm_due.pop_front());
      void'(arm_queue.pop_front());
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      shadow[slot] = '0;
      live[slot] = '0;
    end
    armed = '0;
    pending = '0;
    fired = '0;
    quiet_from = longint'(PIPE_DELAY) + 1;
    alpha_powers[0] = 8'h01;
    for (int exponent = 1; exponent < 256; exponent++) begin
      alpha_powers[exponent] = gf_multiply(alpha_powers[exponent - 1], 8'h02);
    end

    repeat (CYCLES) begin
      @(negedge clk);
      drive();
      #1;
      check_and_update();
      cycle++;
    end

    $display("tx_line_tb slots %0d: %0d flits, %0d beats checked, %0d acks taken, %0d back to back",
             SLOTS, flits_sent, beats_checked, takes_seen, back_to_back);
    $display("fires: sequence %0d, crc %0d, fec %0d (lanes %0d %0d %0d %0d), on replays %0d",
             fires[FAULT_SEQ], fires[FAULT_CRC], fires[FAULT_FEC],
             fec_lanes[0], fec_lanes[1], fec_lanes[2], fec_lanes[3], replay_fires);
    $display("two or more slots on a flit %0d, fec slots on one place %0d, arms held in flight %0d",
             multiple_hits, same_place, deferred);
    $display("arm and disarm together %0d, fires on a live copy older than its shadow %0d",
             disarm_wins, old_live_fires);
    $display("resets inside a flit %0d, reads beyond the slots %0d", resets_in_flit, out_of_range_reads);

    if (fires[FAULT_SEQ] == 0 || fires[FAULT_CRC] == 0 || fires[FAULT_FEC] == 0 || replay_fires == 0
        || fec_lanes[0] == 0 || fec_lanes[3] == 0 || multiple_hits == 0 || same_place == 0 || deferred == 0
        || disarm_wins == 0 || old_live_fires == 0 || resets_in_flit == 0 || back_to_back == 0 || beats_checked < 1000
        || (out_of_range_reads == 0 && 2 * SLOTS < (1 << ADDRESS_BITS))) begin
      fail("a case was not reached");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
