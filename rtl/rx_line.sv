module rx_line
  import flit_dll_pkg::*;
  import flit_codec_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // PIPE receive
  input  logic [255:0] pipe_rx_data,
  input  logic         pipe_rx_valid,
  input  logic         pipe_rx_flit_start,
  input  logic         phy_ready,

  input  logic         cfg_selective_nak,

  // trace
  output logic [255:0] trace_data,
  output logic         trace_valid,
  output logic [18:0]  trace_tag,

  // received Ack/Nak field, to the replay sequencer
  output logic         rx_ack_valid,
  output logic [1:0]   rx_ack_type,
  output logic [9:0]   rx_ack_seq,

  // Ack/Nak field to send
  output logic [1:0]   ack_out_type,
  output logic [9:0]   ack_out_seq,
  output logic         ack_out_pending,
  input  logic         ack_out_taken,

  // status and events
  output logic [9:0]   expected_seq,
  output logic         event_rx_flit,
  output logic         event_rx_corrected,
  output logic         event_rx_uncorrectable,
  output logic         event_rx_crc_error,
  output logic         event_rx_seq_error,
  output logic         event_rx_duplicate,
  output logic         event_rx_nak,

  input  logic         test_enable
);

  localparam logic [249:0][63:0] CRC_WEIGHTS = crc_position_weights();

  // log tables of the Horner sums, which carry the offset of beat 7's position
  localparam logic [255:0][7:0] LOG_SHIFTED_0 = gf_log_table(fec_interleave_position(7, 0));
  localparam logic [255:0][7:0] LOG_SHIFTED_1 = gf_log_table(fec_interleave_position(7, 1));
  localparam logic [255:0][7:0] LOG_SHIFTED_2 = gf_log_table(fec_interleave_position(7, 2));

  // beat 7 bytes 12 to 17 are the data link bytes 236 to 241, bytes 26 to 31 the check bytes
  localparam int LINK_LOW = 96;
  localparam int CHECK_LOW = 208;

  // input register
  logic [255:0] input_data;
  logic         input_valid;
  logic         input_start;
  logic         input_ready;

  always_ff @(posedge clk) begin
    input_data <= pipe_rx_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      input_start <= 1'b0;
      input_ready <= 1'b0;
    end else begin
      input_valid <= pipe_rx_valid;
      input_start <= pipe_rx_flit_start;
      input_ready <= phy_ready;
    end
  end

  // beat framing
  logic       in_flit;
  logic [2:0] beat_count;
  logic       beat_taken;
  logic       beat_valid;
  logic [2:0] beat_index;
  logic       last_index;
  logic       beat_last;
  logic       flit_abort;

  assign beat_taken = input_valid & input_ready;
  assign beat_valid = beat_taken & (input_start | in_flit);
  assign beat_index = input_start ? 3'd0 : beat_count;
  assign last_index = (beat_index == 3'd7);
  assign beat_last = beat_valid & last_index;
  assign flit_abort = in_flit & (!input_ready | (beat_taken & input_start));

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flit <= 1'b0;
      beat_count <= 3'd0;
    end else if (!input_ready) begin
      in_flit <= 1'b0;
    end else if (beat_valid) begin
      in_flit <= !last_index;
      beat_count <= beat_index + 3'd1;
    end
  end

  // per-beat CRC term and FEC lanes
  // The CRC runs over the whole flit with the six check bytes forced to zero. Because the
  // CRC sits at the end of bytes 0 to 249, a good flit leaves zero in the register, and
  // the trailing zero bytes keep it zero.
  logic [255:0]  masked_data;
  logic          first_index;
  logic [63:0]   crc_term;
  logic          term_valid;
  logic          term_first;
  fec_triple_t   plain_sum;
  fec_triple_t   weighted_sum;
  fec_triple_t   plain_carry;
  fec_triple_t   weighted_carry;
  fec_triple_t   check_plain;
  fec_triple_t   check_weighted;

  assign masked_data = last_index ? {48'd0, input_data[CHECK_LOW-1:0]} : input_data;
  assign first_index = (beat_index == 3'd0);
  assign plain_carry = first_index ? '0 : plain_sum;
  assign weighted_carry = first_index ? '0 : weighted_sum;

  // the check bytes enter the lanes of beat 7 scaled down by alpha^(position of beat 7)
  always_comb begin
    logic [7:0] parity;
    logic [7:0] last;
    int length;
    int lane;
    for (int interleave = 0; interleave < 3; interleave++) begin
      length = fec_data_symbols(interleave);
      lane = fec_interleave_group(7, interleave);
      parity = input_data[CHECK_LOW + 16*interleave +: 8];
      last = input_data[CHECK_LOW + 16*interleave + 8 +: 8];
      check_plain[lane] = last_index ? (parity ^ last) : 8'h00;
      check_weighted[lane] = last_index
        ? (gf_scale(parity, length - fec_interleave_position(7, interleave))
           ^ gf_scale(last, length + 1 - fec_interleave_position(7, interleave)))
        : 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      crc_term <= crc_beat_term(masked_data);
      term_first <= first_index;
      plain_sum <= fec_lane_plain(plain_carry, fec_plain_sums(input_data, last_index)) ^ check_plain;
      weighted_sum <= fec_lane_weighted(weighted_carry, fec_weighted_sums(input_data, last_index)) ^ check_weighted;
    end
  end

  // CRC fold, one cycle behind the term
  logic [63:0] crc_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid) begin
      crc_sum <= crc_skip_beat(term_first ? CRC_INIT : crc_sum) ^ crc_term;
    end
  end

  // stage a: sums complete
  logic        a_valid;
  logic [29:0] a_link;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= beat_last;
    end
  end

  // type, sequence, Ack/Nak type and Ack/Nak sequence, the used bits only
  always_ff @(posedge clk) begin
    a_link <= {input_data[LINK_LOW + 40 +: 2], input_data[LINK_LOW + 32 +: 8],
               input_data[LINK_LOW + 24 +: 2],
               input_data[LINK_LOW + 16 +: 2], input_data[LINK_LOW + 8 +: 8],
               input_data[LINK_LOW +: 8]};
  end

  // stage b: logarithms of the syndromes, CRC complete
  logic              b_valid;
  logic [2:0][7:0]   b_log_plain;
  logic [2:0][7:0]   b_log_weighted;
  fec_triple_t       b_value;
  logic [2:0]        b_plain_zero;
  logic [2:0]        b_weighted_zero;
  logic [29:0]       b_link;
  fec_triple_t       syndrome_plain;
  fec_triple_t       syndrome_weighted;

  assign syndrome_plain = fec_rotate(plain_sum, 3'd7);
  assign syndrome_weighted = fec_rotate(weighted_sum, 3'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_log_plain[0] <= gf_log(syndrome_plain[0]);
    b_log_plain[1] <= gf_log(syndrome_plain[1]);
    b_log_plain[2] <= gf_log(syndrome_plain[2]);
    b_log_weighted[0] <= LOG_SHIFTED_0[syndrome_weighted[0]];
    b_log_weighted[1] <= LOG_SHIFTED_1[syndrome_weighted[1]];
    b_log_weighted[2] <= LOG_SHIFTED_2[syndrome_weighted[2]];
    b_value <= syndrome_plain;
    for (int interleave = 0; interleave < 3; interleave++) begin
      b_plain_zero[interleave] <= (syndrome_plain[interleave] == 8'h00);
      b_weighted_zero[interleave] <= (syndrome_weighted[interleave] == 8'h00);
    end
    b_link <= a_link;
  end

  // stage c: error location, corrected data link bytes
  // The location leaves as its binary value for the trace and decoded to one bit per data
  // symbol for the CRC of the error pattern, so that stage d starts at its OR trees.
  logic            c_valid;
  logic [2:0]      c_plain_zero;
  logic [2:0]      c_weighted_zero;
  logic [2:0][7:0] c_location;
  logic [2:0][82:0] c_hit;
  logic            c_hit_byte_249;
  fec_triple_t     c_value;
  logic [63:0]     c_crc;
  logic [29:0]     c_link;

  logic [2:0][7:0] location_next;
  logic [2:0]      has_error;
  logic [29:0]     link_next;

  always_comb begin
    logic [8:0] difference;
    for (int interleave = 0; interleave < 3; interleave++) begin
      difference = {1'b0, b_log_weighted[interleave]} - {1'b0, b_log_plain[interleave]};
      location_next[interleave] = difference[8] ? (difference[7:0] - 8'd1) : difference[7:0];
    end
  end

  assign has_error = ~b_plain_zero & ~b_weighted_zero;

  // bytes 236 to 241 are symbols 78 to 80 of their interleaves
  always_comb begin
    logic [7:0] fix [6];
    for (int byte_index = 0; byte_index < 6; byte_index++) begin
      fix[byte_index] = (has_error[(236 + byte_index) % 3] && location_next[(236 + byte_index) % 3] == 8'((236 + byte_index) / 3))
        ? b_value[(236 + byte_index) % 3] : 8'h00;
    end
    link_next = b_link ^ {fix[5][1:0], fix[4], fix[3][1:0], fix[2][1:0], fix[1], fix[0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    c_plain_zero <= b_plain_zero;
    c_weighted_zero <= b_weighted_zero;
    c_location <= location_next;
    for (int interleave = 0; interleave < 3; interleave++) begin
      for (int symbol = 0; symbol < 83; symbol++) begin
        c_hit[interleave][symbol] <= (location_next[interleave] == 8'(symbol));
      end
    end
    c_hit_byte_249 <= (location_next[0] == 8'd83);
    c_value <= b_value;
    c_crc <= crc_sum;
    c_link <= link_next;
  end

  // stage d: correction decision, CRC of the error pattern, sequence compare, byte
  // positions of the corrections
  logic            d_valid;
  logic [70:0]     d_remainder;
  logic            d_uncorrectable;
  logic [2:0]      d_fix;
  logic [2:0][7:0] d_position;
  fec_triple_t     d_value;
  logic            d_payload;
  logic [9:0]      d_seq;
  logic [1:0]      d_ack_type;
  logic [9:0]      d_ack_seq;
  logic            d_seq_expected;
  logic            d_seq_behind;

  logic [9:0] expected;
  logic [9:0] last_accepted;
  logic [9:0] link_seq;
  logic       behind_next;
  logic [2:0][7:0] position_next;
  logic [70:0] remainder_next;
  logic [2:0]  fix_next;
  logic        uncorrectable_next;

  always_comb begin
    logic error;
    uncorrectable_next = 1'b0;
    for (int interleave = 0; interleave < 3; interleave++) begin
      error = !c_plain_zero[interleave] & !c_weighted_zero[interleave];
      fix_next[interleave] = error & (c_location[interleave] <= 8'(fec_data_symbols(interleave) + 1));
      uncorrectable_next = uncorrectable_next
        | (c_plain_zero[interleave] ^ c_weighted_zero[interleave])
        | (error & !fix_next[interleave]);
    end
  end

  // only data bytes are covered by the CRC
  always_comb begin
    logic [63:0] weight;
    remainder_next = {7'd0, c_crc};
    for (int interleave = 0; interleave < 3; interleave++) begin
      weight = '0;
      for (int symbol = 0; symbol < 83; symbol++) begin
        if (c_hit[interleave][symbol]) begin
          weight = weight | CRC_WEIGHTS[3*symbol + interleave];
        end
      end
      if (interleave == 0 && c_hit_byte_249) begin
        weight = weight | CRC_WEIGHTS[249];
      end
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (c_value[interleave][bit_index]) begin
          remainder_next = remainder_next ^ ({7'd0, weight} << bit_index);
        end
      end
    end
  end

  assign link_seq = c_link[17:8];

  // behind when the distance from the sequence number to E-1 is 0 to 511, counted
  // without 0; the 10-bit difference overstates that distance by one when it wraps
  always_comb begin
    logic [10:0] difference;
    difference = {1'b0, last_accepted} - {1'b0, link_seq};
    if (difference[10]) begin
      behind_next = !difference[9] | (difference[9:0] == 10'd512);
    end else begin
      behind_next = !difference[9];
    end
  end

  always_comb begin
    for (int interleave = 0; interleave < 3; interleave++) begin
      position_next[interleave] = 8'(3 * c_location[interleave] + 8'(interleave));
      if (c_location[interleave] == 8'(fec_data_symbols(interleave))) begin
        position_next[interleave] = 8'(FEC_CHECK_BYTE + 2 * interleave);
      end else if (c_location[interleave] == 8'(fec_data_symbols(interleave) + 1)) begin
        position_next[interleave] = 8'(FEC_CHECK_BYTE + 2 * interleave + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    d_remainder <= remainder_next;
    d_uncorrectable <= uncorrectable_next;
    d_fix <= fix_next;
    d_position <= position_next;
    d_value <= c_value;
    d_payload <= (c_link[7:0] == FLIT_TYPE_PAYLOAD);
    d_seq <= link_seq;
    d_ack_type <= c_link[19:18];
    d_ack_seq <= c_link[29:20];
    d_seq_expected <= (link_seq == expected);
    d_seq_behind <= behind_next;
  end

  // stage e: CRC verdict and receiver decisions
  logic d_good;
  logic accepted;
  logic duplicate;
  logic seq_error;
  logic nak_request;

  assign d_good = (crc_reduce(d_remainder) == 64'd0) & !d_uncorrectable;
  assign accepted = d_valid & d_good & d_payload & d_seq_expected;
  assign duplicate = d_valid & d_good & d_payload & !d_seq_expected & d_seq_behind;
  assign seq_error = d_valid & d_good & d_payload & !d_seq_expected & !d_seq_behind;
  assign nak_request = (d_valid & !d_good) | seq_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_ack_valid <= 1'b0;
      event_rx_flit <= 1'b0;
      event_rx_corrected <= 1'b0;
      event_rx_uncorrectable <= 1'b0;
      event_rx_crc_error <= 1'b0;
      event_rx_seq_error <= 1'b0;
      event_rx_duplicate <= 1'b0;
      event_rx_nak <= 1'b0;
    end else begin
      rx_ack_valid <= d_valid & d_good & (d_ack_type != ACK_NONE);
      event_rx_flit <= d_valid;
      event_rx_corrected <= d_valid & (|d_fix);
      event_rx_uncorrectable <= d_valid & d_uncorrectable;
      event_rx_crc_error <= d_valid & !d_good;
      event_rx_seq_error <= seq_error;
      event_rx_duplicate <= duplicate;
      event_rx_nak <= d_valid & d_good & (d_ack_type == ACK_NAK || d_ack_type == ACK_SELECTIVE_NAK);
    end
  end

  always_ff @(posedge clk) begin
    rx_ack_type <= d_ack_type;
    rx_ack_seq <= d_ack_seq;
  end

  // Ack/Nak to send
  logic accepted_any;
  logic nak_pending;
  logic nak_sent;

  logic [9:0] expected_next;
  logic [9:0] last_accepted_next;
  logic       accepted_any_next;
  logic       nak_pending_next;
  logic       nak_sent_next;
  logic [1:0] ack_type_next;
  logic [9:0] ack_seq_next;
  logic       ack_pending_next;

  always_comb begin
    expected_next = expected;
    last_accepted_next = last_accepted;
    accepted_any_next = accepted_any;
    nak_pending_next = nak_pending;
    nak_sent_next = nak_sent;
    ack_type_next = ack_out_type;
    ack_seq_next = ack_out_seq;
    ack_pending_next = ack_out_pending;

    // the field on offer was taken
    if (ack_out_taken) begin
      ack_pending_next = 1'b0;
      if (nak_pending) begin
        nak_pending_next = 1'b0;
        nak_sent_next = 1'b1;
        ack_type_next = accepted_any ? ACK_ACK : ACK_NONE;
        ack_seq_next = accepted_any ? last_accepted : 10'd0;
      end
    end

    // a newer update in the same cycle stays pending
    if (accepted) begin
      expected_next = (expected == SEQ_LAST) ? SEQ_FIRST : expected + 10'd1;
      last_accepted_next = expected;
      accepted_any_next = 1'b1;
      nak_pending_next = 1'b0;
      nak_sent_next = 1'b0;
      ack_type_next = ACK_ACK;
      ack_seq_next = expected;
      ack_pending_next = 1'b1;
    end else if (duplicate) begin
      ack_pending_next = 1'b1;
    end else if (nak_request && !nak_sent_next) begin
      nak_pending_next = 1'b1;
      ack_type_next = cfg_selective_nak ? ACK_SELECTIVE_NAK : ACK_NAK;
      ack_seq_next = cfg_selective_nak ? expected : last_accepted;
      ack_pending_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      expected <= SEQ_FIRST;
      last_accepted <= SEQ_LAST;
      accepted_any <= 1'b0;
      nak_pending <= 1'b0;
      nak_sent <= 1'b0;
      ack_out_type <= ACK_NONE;
      ack_out_seq <= 10'd0;
      ack_out_pending <= 1'b0;
    end else begin
      expected <= expected_next;
      last_accepted <= last_accepted_next;
      accepted_any <= accepted_any_next;
      nak_pending <= nak_pending_next;
      nak_sent <= nak_sent_next;
      ack_out_type <= ack_type_next;
      ack_out_seq <= ack_seq_next;
      ack_out_pending <= ack_pending_next;
    end
  end

  assign expected_seq = expected;

  // trace status of the flit in stage e, held while its beats leave
  logic [15:0]     trace_status;
  logic [2:0]      trace_fix;
  logic [2:0][7:0] trace_position;
  fec_triple_t     trace_value;

  always_ff @(posedge clk) begin
    if (d_valid) begin
      trace_status <= {duplicate, seq_error, !d_good, d_uncorrectable, |d_fix, !d_payload,
                       d_payload ? d_seq : 10'd0};
      trace_fix <= d_fix;
      trace_position <= d_position;
      trace_value <= d_value;
    end
  end

  logic e_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= d_valid;
    end
  end

  rx_trace u_trace (
    .clk(clk),
    .rst(rst),
    .beat_data(input_data),
    .beat_valid(beat_valid),
    .beat_last(beat_last),
    .flit_abort(flit_abort),
    .emit_start(e_valid),
    .flit_status(trace_status),
    .fix_valid(trace_fix),
    .fix_position(trace_position),
    .fix_value(trace_value),
    .trace_data(trace_data),
    .trace_valid(trace_valid),
    .trace_tag(trace_tag),
    .test_enable(test_enable)
  );

endmodule
