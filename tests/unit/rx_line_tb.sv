module rx_line_tb;
  import flit_dll_pkg::*;

  logic         clk;
  logic         rst;
  logic [255:0] pipe_rx_data;
  logic         pipe_rx_valid;
  logic         pipe_rx_flit_start;
  logic         phy_ready;
  logic         cfg_selective_nak;
  logic [255:0] trace_data;
  logic         trace_valid;
  logic [18:0]  trace_tag;
  logic         rx_ack_valid;
  logic [1:0]   rx_ack_type;
  logic [9:0]   rx_ack_seq;
  logic [1:0]   ack_out_type;
  logic [9:0]   ack_out_seq;
  logic         ack_out_pending;
  logic         ack_out_taken;
  logic [9:0]   expected_seq;
  logic [6:0]   events;

  rx_line dut (
    .clk(clk),
    .rst(rst),
    .pipe_rx_data(pipe_rx_data),
    .pipe_rx_valid(pipe_rx_valid),
    .pipe_rx_flit_start(pipe_rx_flit_start),
    .phy_ready(phy_ready),
    .cfg_selective_nak(cfg_selective_nak),
    .trace_data(trace_data),
    .trace_valid(trace_valid),
    .trace_tag(trace_tag),
    .rx_ack_valid(rx_ack_valid),
    .rx_ack_type(rx_ack_type),
    .rx_ack_seq(rx_ack_seq),
    .ack_out_type(ack_out_type),
    .ack_out_seq(ack_out_seq),
    .ack_out_pending(ack_out_pending),
    .ack_out_taken(ack_out_taken),
    .expected_seq(expected_seq),
    .event_rx_flit(events[0]),
    .event_rx_corrected(events[1]),
    .event_rx_uncorrectable(events[2]),
    .event_rx_crc_error(events[3]),
    .event_rx_seq_error(events[4]),
    .event_rx_duplicate(events[5]),
    .event_rx_nak(events[6]),
    .test_enable(1'b0)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // reference arithmetic, written apart from the design
  function automatic logic [7:0] slow_mul(input logic [7:0] left, input logic [7:0] right);
    logic [15:0] wide;
    wide = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (right[bit_index]) begin
        wide = wide ^ (16'(left) << bit_index);
      end
    end
    for (int bit_index = 15; bit_index >= 8; bit_index--) begin
      if (wide[bit_index]) begin
        wide = wide ^ (16'h011D << (bit_index - 8));
      end
    end
    return wide[7:0];
  endfunction

  logic [7:0] alpha [256];

  function automatic int symbol_count(input int interleave);
    return (interleave == 0) ? 86 : 85;
  endfunction

  function automatic int byte_of_symbol(input int interleave, input int symbol);
    int data_symbols;
    data_symbols = symbol_count(interleave) - 2;
    if (symbol < data_symbols) begin
      return 3 * symbol + interleave;
    end
    return 250 + 2 * interleave + symbol - data_symbols;
  endfunction

  typedef logic [7:0] flit_t [256];

  function automatic logic [63:0] serial_crc(input flit_t flit);
    logic [63:0] state;
    logic feedback;
    state = '1;
    for (int byte_index = 0; byte_index < 242; byte_index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        feedback = state[63] ^ flit[byte_index][bit_index];
        state = state << 1;
        if (feedback) begin
          state = state ^ (broken_reference ? 64'h42F0_E1EB_A9EA_3697 : 64'h42F0_E1EB_A9EA_3693);
        end
      end
    end
    return state;
  endfunction

  function automatic void syndromes(input flit_t flit, input int interleave, output logic [7:0] plain, output logic [7:0] weighted);
    plain = '0;
    weighted = '0;
    for (int symbol = 0; symbol < symbol_count(interleave); symbol++) begin
      plain = plain ^ flit[byte_of_symbol(interleave, symbol)];
      weighted = weighted ^ slow_mul(flit[byte_of_symbol(interleave, symbol)], alpha[symbol]);
    end
  endfunction

  function automatic void encode(inout flit_t flit);
    logic [63:0] crc;
    logic [7:0] plain;
    logic [7:0] weighted;
    logic [7:0] target;
    int data_symbols;
    crc = serial_crc(flit);
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      flit[242 + byte_index] = crc[63 - 8*byte_index -: 8];
    end
    for (int interleave = 0; interleave < 3; interleave++) begin
      data_symbols = symbol_count(interleave) - 2;
      flit[250 + 2*interleave] = 8'h00;
      flit[251 + 2*interleave] = 8'h00;
      syndromes(flit, interleave, plain, weighted);
      target = weighted ^ slow_mul(plain, alpha[data_symbols]);
      for (int candidate = 0; candidate < 256; candidate++) begin
        if (slow_mul(8'(candidate), slow_mul(alpha[data_symbols], 8'h03)) == target) begin
          flit[251 + 2*interleave] = 8'(candidate);
        end
      end
      flit[250 + 2*interleave] = plain ^ flit[251 + 2*interleave];
    end
  endfunction

  // what the receiver must conclude about one flit
  typedef struct {
    flit_t      corrected;
    bit         good;
    bit         fixed;
    bit         uncorrectable;
    bit         payload;
    logic [9:0] seq;
    logic [1:0] ack_type;
    logic [9:0] ack_seq;
  } verdict_t;

  function automatic verdict_t decode(input flit_t flit);
    verdict_t verdict;
    logic [7:0] plain;
    logic [7:0] weighted;
    logic [63:0] crc;
    bit found;
    int position;
    verdict.corrected = flit;
    verdict.fixed = 0;
    verdict.uncorrectable = 0;
    for (int interleave = 0; interleave < 3; interleave++) begin
      syndromes(flit, interleave, plain, weighted);
      if (plain != 0 && weighted != 0) begin
        found = 0;
        for (int symbol = 0; symbol < symbol_count(interleave); symbol++) begin
          if (!found && slow_mul(plain, alpha[symbol]) == weighted) begin
            found = 1;
            position = byte_of_symbol(interleave, symbol);
            verdict.corrected[position] = verdict.corrected[position] ^ plain;
          end
        end
        verdict.fixed |= found;
        verdict.uncorrectable |= !found;
      end else if (plain != 0 || weighted != 0) begin
        verdict.uncorrectable = 1;
      end
    end
    crc = serial_crc(verdict.corrected);
    verdict.good = !verdict.uncorrectable;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      if (verdict.corrected[242 + byte_index] != crc[63 - 8*byte_index -: 8]) begin
        verdict.good = 0;
      end
    end
    verdict.payload = (verdict.corrected[236] == 8'h01);
    verdict.seq = {verdict.corrected[238][1:0], verdict.corrected[237]};
    verdict.ack_type = verdict.corrected[239][1:0];
    verdict.ack_seq = {verdict.corrected[241][1:0], verdict.corrected[240]};
    return verdict;
  endfunction

  function automatic logic [9:0] seq_after(input logic [9:0] seq);
    return (seq == 10'd1023) ? 10'd1 : seq + 10'd1;
  endfunction

  function automatic logic [9:0] seq_before(input logic [9:0] seq);
    return (seq == 10'd1) ? 10'd1023 : seq - 10'd1;
  endfunction

  function automatic int distance(input int from, input int to);
    return (to >= from) ? (to - from) : (to - from + 1023);
  endfunction

  // flits on their way through the design, checked at the edge their decision is due
  typedef struct {
    longint   due;
    verdict_t verdict;
  } pending_t;

  typedef struct {
    longint       due;
    logic [255:0] data;
    logic [18:0]  tag;
  } trace_beat_t;

  pending_t    pending [$];
  trace_beat_t trace_expected [$];

  longint cycle;
  bit     broken_reference;
  int     errors;
  int     compared;
  int     count [string];

  // receiver model
  logic [9:0] model_expected;
  bit         model_accepted_any;
  bit         model_nak_pending;
  bit         model_nak_sent;
  logic [1:0] model_type;
  logic [9:0] model_seq;
  bit         model_pending;

  // outputs the model expects after the current edge
  bit         want_ack_valid;
  logic [1:0] want_ack_type;
  logic [9:0] want_ack_seq;
  logic [6:0] want_events;
  bit         want_trace_valid;
  logic [255:0] want_trace_data;
  logic [18:0] want_trace_tag;

  task automatic model_reset();
    model_expected = 10'd1;
    model_accepted_any = 0;
    model_nak_pending = 0;
    model_nak_sent = 0;
    model_type = ACK_NONE;
    model_seq = 10'd0;
    model_pending = 0;
  endtask

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic logic [255:0] beat_of(input flit_t flit, input int beat_index);
    logic [255:0] beat;
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      beat[8*byte_index +: 8] = flit[32*beat_index + byte_index];
    end
    return beat;
  endfunction

  bit taken_sampled;
  bit reset_sampled;

  // model step at each edge, from the inputs the edge samples
  always @(posedge clk) begin
    pending_t flit;
    verdict_t verdict;
    bit accepted;
    bit duplicate;
    bit seq_error;
    bit nak_request;

    cycle = cycle + 1;
    taken_sampled = ack_out_taken;
    reset_sampled = rst;
    want_ack_valid = 0;
    want_events = '0;
    want_trace_valid = 0;

    if (reset_sampled) begin
      model_reset();
      pending.delete();
      trace_expected.delete();
    end else begin
      accepted = 0;
      duplicate = 0;
      seq_error = 0;
      nak_request = 0;
      if (pending.size() > 0 && pending[0].due == cycle) begin
        flit = pending.pop_front();
        verdict = flit.verdict;
        want_events[0] = 1;
        want_events[1] = verdict.fixed;
        want_events[2] = verdict.uncorrectable;
        want_events[3] = !verdict.good;
        if (verdict.good) begin
          want_ack_valid = (verdict.ack_type != ACK_NONE);
          want_ack_type = verdict.ack_type;
          want_ack_seq = verdict.ack_seq;
          want_events[6] = (verdict.ack_type == ACK_NAK || verdict.ack_type == ACK_SELECTIVE_NAK);
          if (verdict.payload) begin
            if (verdict.seq == model_expected) begin
              accepted = 1;
            end else if (distance(int'(verdict.seq), int'(seq_before(model_expected))) <= 511) begin
              duplicate = 1;
            end else begin
              seq_error = 1;
            end
          end
        end
        nak_request = !verdict.good || seq_error;
        want_events[4] = seq_error;
        want_events[5] = duplicate;
        count["flits"]++;
        if (accepted) count["accepted"]++;
        if (duplicate) count["duplicate"]++;
        if (seq_error) count["sequence error"]++;
        if (!verdict.good) count["bad"]++;
        if (verdict.fixed) count["corrected"]++;
        if (verdict.uncorrectable) count["uncorrectable"]++;
        if (verdict.good && !verdict.payload) count["idle"]++;
        for (int beat_index = 0; beat_index < 8; beat_index++) begin
          trace_beat_t beat;
          beat.due = cycle + 64'(1 + beat_index);
          beat.data = beat_of(verdict.corrected, beat_index);
          beat.tag = {duplicate, seq_error, !verdict.good, verdict.uncorrectable, verdict.fixed,
                      !verdict.payload, verdict.payload ? verdict.seq : 10'd0, 3'(beat_index)};
          trace_expected.push_back(beat);
        end
      end

      if (taken_sampled) begin
        model_pending = 0;
        if (model_nak_pending) begin
          model_nak_pending = 0;
          model_nak_sent = 1;
          model_type = model_accepted_any ? ACK_ACK : ACK_NONE;
          model_seq = model_accepted_any ? seq_before(model_expected) : 10'd0;
          count["nak sent"]++;
        end
      end
      if (accepted) begin
        model_type = ACK_ACK;
        model_seq = model_expected;
        model_expected = seq_after(model_expected);
        model_accepted_any = 1;
        model_nak_pending = 0;
        model_nak_sent = 0;
        model_pending = 1;
      end else if (duplicate) begin
        model_pending = 1;
      end else if (nak_request && !model_nak_sent) begin
        model_nak_pending = 1;
        model_type = cfg_selective_nak ? ACK_SELECTIVE_NAK : ACK_NAK;
        model_seq = cfg_selective_nak ? model_expected : seq_before(model_expected);
        model_pending = 1;
      end

      if (trace_expected.size() > 0 && trace_expected[0].due == cycle) begin
        trace_beat_t beat;
        beat = trace_expected.pop_front();
        want_trace_valid = 1;
        want_trace_data = beat.data;
        want_trace_tag = beat.tag;
      end
    end
  end

  bit verbose;

  always @(negedge clk) begin
    if (verbose) begin
      $display("%0d: in v%b s%b r%b rst%b | ack %b ev %b trace %b tag %h | want ack %b trace %b", cycle,
               pipe_rx_valid, pipe_rx_flit_start, phy_ready, rst, rx_ack_valid, events, trace_valid, trace_tag,
               want_ack_valid, want_trace_valid);
    end
  end

  // compare after the edge
  always @(negedge clk) begin
    if (cycle > 2) begin
      compared++;
      if (rx_ack_valid !== want_ack_valid) begin
        fail($sformatf("rx_ack_valid %b, expected %b", rx_ack_valid, want_ack_valid));
      end else if (want_ack_valid && (rx_ack_type !== want_ack_type || rx_ack_seq !== want_ack_seq)) begin
        fail($sformatf("rx_ack %0d/%0d, expected %0d/%0d", rx_ack_type, rx_ack_seq, want_ack_type, want_ack_seq));
      end
      if (events !== want_events) begin
        fail($sformatf("events %b, expected %b", events, want_events));
      end
      if (ack_out_type !== model_type || ack_out_seq !== model_seq || ack_out_pending !== model_pending) begin
        fail($sformatf("ack out %0d/%0d/%b, expected %0d/%0d/%b", ack_out_type, ack_out_seq, ack_out_pending,
                       model_type, model_seq, model_pending));
      end
      if (expected_seq !== model_expected) begin
        fail($sformatf("expected_seq %0d, expected %0d", expected_seq, model_expected));
      end
      if (trace_valid !== want_trace_valid) begin
        fail($sformatf("trace_valid %b, expected %b", trace_valid, want_trace_valid));
      end else if (want_trace_valid) begin
        count["trace beats"]++;
        if (trace_data !== want_trace_data) begin
          fail($sformatf("trace_data beat %0d differs", want_trace_tag[2:0]));
        end
        if (trace_tag !== want_trace_tag) begin
          fail($sformatf("trace_tag %h, expected %h", trace_tag, want_trace_tag));
        end
      end
    end
  end

  // stimulus
  logic [9:0] send_seq;
  int         gap_percent;
  int         error_percent;
  int         abort_percent;

  task automatic drive_idle();
    @(posedge clk);
    #1;
    pipe_rx_valid = 0;
    pipe_rx_flit_start = 0;
    pipe_rx_data = {8{$urandom}};
    ack_out_taken = ($urandom_range(99) < 15);
    phy_ready = 1;
  endtask

  task automatic make_flit(output flit_t flit);
    int kind;
    kind = $urandom_range(99);
    for (int byte_index = 0; byte_index < 256; byte_index++) begin
      flit[byte_index] = 8'h00;
    end
    if (kind < 80) begin
      for (int byte_index = 0; byte_index < 236; byte_index++) begin
        flit[byte_index] = 8'($urandom);
      end
      flit[236] = 8'h01;
      if (kind < 60) begin
        if (pending.size() == 0) begin
          send_seq = seq_before(model_expected);
        end
        send_seq = seq_after(send_seq);
        {flit[238][1:0], flit[237]} = send_seq;
      end else if (kind < 70) begin
        {flit[238][1:0], flit[237]} = 10'(send_seq - 10'($urandom_range(5)));
      end else begin
        {flit[238][1:0], flit[237]} = 10'($urandom);
      end
    end else if (kind < 97) begin
      flit[236] = 8'h00;
    end else begin
      flit[236] = 8'($urandom);
    end
    flit[239][1:0] = 2'($urandom);
    {flit[241][1:0], flit[240]} = 10'($urandom);

    // unused bits are ignored on receive
    if ($urandom_range(9) == 0) begin
      flit[238][7:2] = 6'($urandom);
      flit[239][7:2] = 6'($urandom);
      flit[241][7:2] = 6'($urandom);
    end
    encode(flit);
  endtask

  function automatic void flip(inout flit_t flit, input int position);
    flit[position] = flit[position] ^ 8'($urandom_range(255, 1));
  endfunction

  task automatic damage(inout flit_t flit);
    int kind;
    int interleave;
    int start;
    int beat_index;
    if ($urandom_range(99) >= error_percent) begin
      return;
    end
    kind = $urandom_range(99);
    if (kind < 45) begin
      // one symbol in one to three interleaves
      start = $urandom_range(2);
      beat_index = $urandom_range(2);
      for (int count_index = 0; count_index <= beat_index; count_index++) begin
        interleave = (start + count_index) % 3;
        flip(flit, byte_of_symbol(interleave, $urandom_range(symbol_count(interleave) - 1)));
      end
    end else if (kind < 55) begin
      // burst of three bytes, often over the data link bytes
      start = (kind < 50) ? 234 + $urandom_range(8) : $urandom_range(253);
      for (int offset = 0; offset < 3; offset++) begin
        flip(flit, start + offset);
      end
    end else if (kind < 70) begin
      // two symbols in one interleave
      interleave = $urandom_range(2);
      flip(flit, byte_of_symbol(interleave, $urandom_range(40)));
      flip(flit, byte_of_symbol(interleave, 41 + $urandom_range(40)));
    end else if (kind < 85) begin
      // wrong CRC under a good FEC
      flip(flit, 242 + $urandom_range(7));
      encode_fec_only(flit);
    end else begin
      // noise on one beat
      beat_index = $urandom_range(7);
      for (int byte_index = 0; byte_index < 32; byte_index++) begin
        if ($urandom_range(3) == 0) begin
          flip(flit, 32 * beat_index + byte_index);
        end
      end
    end
  endtask

  task automatic encode_fec_only(inout flit_t flit);
    logic [7:0] crc_bytes [8];
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      crc_bytes[byte_index] = flit[242 + byte_index];
    end
    encode(flit);
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      flit[242 + byte_index] = crc_bytes[byte_index];
    end
    // FEC over the wrong CRC bytes
    for (int interleave = 0; interleave < 3; interleave++) begin
      logic [7:0] plain;
      logic [7:0] weighted;
      logic [7:0] target;
      int data_symbols;
      data_symbols = symbol_count(interleave) - 2;
      flit[250 + 2*interleave] = 8'h00;
      flit[251 + 2*interleave] = 8'h00;
      syndromes(flit, interleave, plain, weighted);
      target = weighted ^ slow_mul(plain, alpha[data_symbols]);
      for (int candidate = 0; candidate < 256; candidate++) begin
        if (slow_mul(8'(candidate), slow_mul(alpha[data_symbols], 8'h03)) == target) begin
          flit[251 + 2*interleave] = 8'(candidate);
        end
      end
      flit[250 + 2*interleave] = plain ^ flit[251 + 2*interleave];
    end
  endtask

  // one flit on the pins; phy_ready may drop, and a flit may be cut by the next start
  bit partial;

  task automatic send_flit();
    flit_t flit;
    int cut;
    partial = 0;
    make_flit(flit);
    damage(flit);
    cut = ($urandom_range(99) < abort_percent) ? $urandom_range(6) : 8;
    for (int beat_index = 0; beat_index < 8; beat_index++) begin
      while ($urandom_range(99) < gap_percent) begin
        drive_idle();
      end
      @(posedge clk);
      #1;
      pipe_rx_valid = 1;
      pipe_rx_flit_start = (beat_index == 0);
      pipe_rx_data = beat_of(flit, beat_index);
      ack_out_taken = ($urandom_range(99) < 15);
      phy_ready = ($urandom_range(999) >= 3);
      if (!phy_ready) begin
        count["phy_ready drop"]++;
        return;
      end
      if (beat_index == cut) begin
        count["cut"]++;
        partial = 1;
        return;
      end
      if (beat_index == 7) begin
        pending_t entry;
        entry.due = cycle + 64'd6;
        entry.verdict = decode(flit);
        pending.push_back(entry);
      end
    end
  endtask

  int flits;

  initial begin
    errors = 0;
    compared = 0;
    cycle = 0;
    broken_reference = $test$plusargs("broken_reference");
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("flits=%d", flits)) begin
      flits = 3000;
    end
    alpha[0] = 8'h01;
    for (int exponent = 1; exponent < 256; exponent++) begin
      alpha[exponent] = slow_mul(alpha[exponent - 1], 8'h02);
    end
    model_reset();
    send_seq = 10'd0;
    rst = 1;
    pipe_rx_valid = 0;
    pipe_rx_flit_start = 0;
    pipe_rx_data = '0;
    phy_ready = 1;
    cfg_selective_nak = 0;
    ack_out_taken = 0;
    repeat (4) @(posedge clk);
    #1;
    rst = 0;

    for (int phase = 0; phase < 6; phase++) begin
      // back to back, clean; then gaps, errors, cuts and both NAK kinds
      gap_percent = (phase == 0 || phase == 3) ? 0 : (phase == 5) ? 60 : 20;
      error_percent = (phase == 0) ? 0 : 25;
      abort_percent = (phase < 2) ? 0 : 5;
      cfg_selective_nak = (phase >= 3);
      for (int flit_index = 0; flit_index < flits / 6; flit_index++) begin
        send_flit();
        if (!partial && $urandom_range(99) < 5) begin
          // a beat without a flit start is ignored
          @(posedge clk);
          #1;
          pipe_rx_valid = 1;
          pipe_rx_flit_start = 0;
          pipe_rx_data = {8{$urandom}};
          ack_out_taken = 0;
          phy_ready = 1;
        end
      end

      // a reset between phases, with a flit in flight for phase 2
      if (phase == 2) begin
        @(posedge clk);
        #1;
        pipe_rx_valid = 0;
        rst = 1;
        repeat (3) @(posedge clk);
        #1;
        rst = 0;
        send_seq = 10'd0;
        count["reset"]++;
      end
    end

    // a flit that starts in the last cycle of a reset is ignored, since its later beats
    // have no start
    begin
      flit_t flit;
      make_flit(flit);
      @(posedge clk);
      #1;
      pipe_rx_valid = 0;
      rst = 1;
      @(posedge clk);
      for (int beat_index = 0; beat_index < 8; beat_index++) begin
        @(posedge clk);
        #1;
        rst = (beat_index == 0);
        pipe_rx_valid = 1;
        pipe_rx_flit_start = (beat_index == 0);
        pipe_rx_data = beat_of(flit, beat_index);
        ack_out_taken = 0;
        phy_ready = 1;
      end
      send_seq = 10'd0;
      count["start in reset"]++;
    end
    repeat (30) drive_idle();

    foreach (count[name]) begin
      $display("  %-16s %0d", name, count[name]);
    end
    if (pending.size() != 0 || trace_expected.size() != 0) begin
      fail("flits left undelivered");
    end
    if (count["trace beats"] == 0) begin
      fail("no trace beat compared");
    end
    $display("rx_line: %0d cycles compared", compared);
    $display("%0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
    if (errors != 0) begin
      $error("rx_line unit test failed with %0d mismatches", errors);
    end
    $finish;
  end

endmodule
