package flit_codec_pkg;

  // crc
  localparam logic [63:0] CRC_POLY = 64'h42F0_E1EB_A9EA_3693;
  localparam logic [63:0] CRC_INIT = 64'hFFFF_FFFF_FFFF_FFFF;

  // fec
  localparam logic [7:0] GF_POLY_LOW = 8'h1D;
  localparam int FEC_CHECK_BYTE = 250;

  typedef logic [2:0][7:0] fec_triple_t;

  function automatic logic [63:0] crc_byte(input logic [63:0] crc, input logic [7:0] data);
    logic [63:0] state;
    logic feedback;
    state = crc;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      feedback = state[63] ^ data[bit_index];
      state = {state[62:0], 1'b0};
      if (feedback) begin
        state = state ^ CRC_POLY;
      end
    end
    return state;
  endfunction

  // masks of the beat bits that feed each CRC bit, from a zero register over the first
  // length_bytes bytes of a beat; a single 1 at serial bit p leaves the generator
  // advanced by the bits that follow it
  function automatic logic [63:0][255:0] crc_masks(input int length_bytes);
    logic [63:0][255:0] masks;
    logic [63:0] column;
    int serial;
    for (int output_bit = 0; output_bit < 64; output_bit++) begin
      masks[output_bit] = '0;
    end
    column = CRC_POLY;
    for (serial = 255; serial >= 0; serial--) begin
      if (serial < 8 * length_bytes) begin
        for (int output_bit = 0; output_bit < 64; output_bit++) begin
          masks[output_bit][8 * (serial / 8) + 7 - serial % 8] = column[output_bit];
        end
        column = {column[62:0], 1'b0} ^ (column[63] ? CRC_POLY : 64'd0);
      end
    end
    return masks;
  endfunction

  localparam logic [63:0][255:0] CRC_MASKS_FULL = crc_masks(32);
  localparam logic [63:0][255:0] CRC_MASKS_SHORT = crc_masks(18);

  // on the last beat only bytes 0 to 17 (flit bytes 224 to 241) are covered; the register
  // enters as if XORed into the first eight bytes, so each CRC bit is one balanced XOR tree
  function automatic logic [63:0] crc_next(input logic [63:0] crc, input logic [255:0] beat, input logic last_beat);
    logic [255:0] seeded;
    logic [63:0] short_state;
    logic [63:0] full_state;
    seeded = beat;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      seeded[8*byte_index +: 8] = beat[8*byte_index +: 8] ^ crc[63 - 8*byte_index -: 8];
    end
    for (int output_bit = 0; output_bit < 64; output_bit++) begin
      short_state[output_bit] = ^(seeded & CRC_MASKS_SHORT[output_bit]);
      full_state[output_bit] = ^(seeded & CRC_MASKS_FULL[output_bit]);
    end
    return last_beat ? short_state : full_state;
  endfunction

  // crc_next(crc, beat, 0) split in its two linear parts, so that a pipeline can form a
  // beat's term from a zero register in one stage and fold it in the next
  function automatic logic [63:0] crc_skip_beat(input logic [63:0] crc);
    return crc_next(crc, 256'd0, 1'b0);
  endfunction

  function automatic logic [63:0] crc_beat_term(input logic [255:0] beat);
    return crc_next(64'd0, beat, 1'b0);
  endfunction

  // weights of flit bytes 0 to 249, built from the end of the flit in one pass
  function automatic logic [249:0][63:0] crc_position_weights();
    logic [249:0][63:0] table_value;
    logic [63:0] state;
    state = crc_byte(64'd0, 8'h01);
    for (int position = 255; position >= 0; position--) begin
      if (position < 250) begin
        table_value[position] = state;
      end
      state = crc_byte(state, 8'h00);
    end
    return table_value;
  endfunction

  // x^(64 + 8 * (255 - position)) mod G: the remainder left by a single byte 0x01 at a
  // flit position when a whole 256-byte flit is run through the register from zero
  function automatic logic [63:0] crc_position_weight(input int position);
    logic [63:0] state;
    state = crc_byte(64'd0, 8'h01);
    for (int byte_index = 0; byte_index < 255; byte_index++) begin
      if (byte_index >= position) begin
        state = crc_byte(state, 8'h00);
      end
    end
    return state;
  endfunction

  function automatic logic [63:0] crc_reduce(input logic [70:0] product);
    logic [70:0] state;
    state = product;
    for (int bit_index = 70; bit_index >= 64; bit_index--) begin
      if (state[bit_index]) begin
        state[bit_index] = 1'b0;
        state[bit_index-1 -: 64] = state[bit_index-1 -: 64] ^ CRC_POLY;
      end
    end
    return state[63:0];
  endfunction

  // carry-less product of an 8-bit value and a 64-bit remainder, reduced by the generator
  function automatic logic [63:0] crc_scale(input logic [63:0] weight, input logic [7:0] value);
    logic [70:0] product;
    product = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (value[bit_index]) begin
        product = product ^ ({7'd0, weight} << bit_index);
      end
    end
    return crc_reduce(product);
  endfunction

  // gf(2^8)
  function automatic logic [7:0] gf_mul_alpha(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? GF_POLY_LOW : 8'h00);
  endfunction

  function automatic logic [7:0] gf_mul(input logic [7:0] left, input logic [7:0] right);
    logic [7:0] product;
    logic [7:0] shifted;
    product = '0;
    shifted = left;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (right[bit_index]) begin
        product = product ^ shifted;
      end
      shifted = gf_mul_alpha(shifted);
    end
    return product;
  endfunction

  function automatic logic [254:0][7:0] gf_power_table();
    logic [254:0][7:0] table_value;
    logic [7:0] power;
    power = 8'h01;
    for (int exponent = 0; exponent < 255; exponent++) begin
      table_value[exponent] = power;
      power = gf_mul_alpha(power);
    end
    return table_value;
  endfunction

  localparam logic [254:0][7:0] GF_POWER = gf_power_table();

  // log of every non-zero value plus a constant offset, mod 255; entry 0 is 0
  function automatic logic [255:0][7:0] gf_log_table(input int offset);
    logic [255:0][7:0] table_value;
    table_value = '0;
    for (int exponent = 0; exponent < 255; exponent++) begin
      table_value[GF_POWER[exponent]] = 8'((exponent + offset) % 255);
    end
    return table_value;
  endfunction

  localparam logic [255:0][7:0] GF_LOG = gf_log_table(0);

  // any integer exponent, taken mod 255
  function automatic logic [7:0] gf_alpha_power(input int exponent);
    return GF_POWER[((exponent % 255) + 255) % 255];
  endfunction

  function automatic logic [7:0] gf_scale(input logic [7:0] value, input int exponent);
    return gf_mul(value, gf_alpha_power(exponent));
  endfunction

  function automatic logic [7:0] gf_log(input logic [7:0] value);
    return GF_LOG[value];
  endfunction

  // fec interleave geometry
  function automatic int fec_data_symbols(input int interleave);
    return (interleave == 0) ? 84 : 83;
  endfunction

  // byte 32*beat + m is in group m mod 3, which belongs to interleave (2*beat + group) mod 3
  function automatic int fec_group_interleave(input int beat_index, input int group);
    return (2 * beat_index + group) % 3;
  endfunction

  function automatic int fec_interleave_group(input int beat_index, input int interleave);
    return (interleave + beat_index) % 3;
  endfunction

  // symbol position of the first byte of a group within its interleave
  function automatic int fec_group_position(input int beat_index, input int group);
    return (32 * beat_index + group) / 3;
  endfunction

  function automatic int fec_interleave_position(input int beat_index, input int interleave);
    return fec_group_position(beat_index, fec_interleave_group(beat_index, interleave));
  endfunction

  // per-beat sums of each group: plain, and weighted by alpha^t for the group's t-th byte;
  // the six check bytes of the last beat are left out
  function automatic fec_triple_t fec_plain_sums(input logic [255:0] beat, input logic last_beat);
    fec_triple_t sums;
    logic [7:0] symbol;
    sums = '0;
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      symbol = beat[8*byte_index +: 8];
      if (byte_index >= FEC_CHECK_BYTE - 224 && last_beat) begin
        symbol = 8'h00;
      end
      sums[byte_index % 3] = sums[byte_index % 3] ^ symbol;
    end
    return sums;
  endfunction

  function automatic fec_triple_t fec_weighted_sums(input logic [255:0] beat, input logic last_beat);
    fec_triple_t sums;
    logic [7:0] symbol;
    sums = '0;
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      symbol = beat[8*byte_index +: 8];
      if (byte_index >= FEC_CHECK_BYTE - 224 && last_beat) begin
        symbol = 8'h00;
      end
      sums[byte_index % 3] = sums[byte_index % 3] ^ gf_scale(symbol, byte_index / 3);
    end
    return sums;
  endfunction

  // group sums routed to their interleaves
  function automatic fec_triple_t fec_rotate(input fec_triple_t group_sums, input logic [2:0] beat_index);
    fec_triple_t routed;
    routed = '0;
    for (int beat = 0; beat < 8; beat++) begin
      if (beat_index == beat[2:0]) begin
        for (int interleave = 0; interleave < 3; interleave++) begin
          routed[interleave] = group_sums[fec_interleave_group(beat, interleave)];
        end
      end
    end
    return routed;
  endfunction

  // D0 accumulation over beats 0 to 7 (check bytes excluded)
  function automatic fec_triple_t fec_accumulate_plain(input fec_triple_t sums, input fec_triple_t plain, input logic [2:0] beat_index);
    fec_triple_t routed;
    fec_triple_t result;
    routed = fec_rotate(plain, beat_index);
    for (int interleave = 0; interleave < 3; interleave++) begin
      result[interleave] = (beat_index == 3'd0) ? routed[interleave] : (sums[interleave] ^ routed[interleave]);
    end
    return result;
  endfunction

  // D1 accumulation: each weighted group sum times alpha to the position of its first byte,
  // which is one of eight constants per interleave
  function automatic fec_triple_t fec_accumulate_weighted(input fec_triple_t sums, input fec_triple_t weighted, input logic [2:0] beat_index);
    fec_triple_t routed;
    fec_triple_t scaled;
    fec_triple_t result;
    routed = fec_rotate(weighted, beat_index);
    scaled = '0;
    for (int beat = 0; beat < 8; beat++) begin
      if (beat_index == beat[2:0]) begin
        for (int interleave = 0; interleave < 3; interleave++) begin
          scaled[interleave] = gf_scale(routed[interleave], fec_interleave_position(beat, interleave));
        end
      end
    end
    for (int interleave = 0; interleave < 3; interleave++) begin
      result[interleave] = (beat_index == 3'd0) ? scaled[interleave] : (sums[interleave] ^ scaled[interleave]);
    end
    return result;
  endfunction

  // the same D1 in Horner form: the running sum is scaled by a per-beat constant on the
  // feedback side, so the data path has no variable multiplier; the true sum is
  // alpha^fec_interleave_position(7, i) times the result after beat 7
  function automatic fec_triple_t fec_horner_step(input fec_triple_t sums, input fec_triple_t weighted, input logic [2:0] beat_index);
    fec_triple_t routed;
    fec_triple_t scaled;
    fec_triple_t result;
    routed = fec_rotate(weighted, beat_index);
    scaled = '0;
    for (int beat = 1; beat < 8; beat++) begin
      if (beat_index == beat[2:0]) begin
        for (int interleave = 0; interleave < 3; interleave++) begin
          scaled[interleave] = gf_scale(sums[interleave],
            fec_interleave_position(beat - 1, interleave) - fec_interleave_position(beat, interleave));
        end
      end
    end
    for (int interleave = 0; interleave < 3; interleave++) begin
      result[interleave] = scaled[interleave] ^ routed[interleave];
    end
    return result;
  endfunction

  // lane form: lane g holds the sum of the interleave in group g of the latest beat. Each
  // beat moves every interleave up one lane, so the lanes rotate by wiring and need no
  // select on the beat index. After beat 7, fec_rotate(lanes, 3'd7) gives the interleaves.
  function automatic fec_triple_t fec_lane_plain(input fec_triple_t lanes, input fec_triple_t plain);
    fec_triple_t result;
    for (int lane = 0; lane < 3; lane++) begin
      result[lane] = lanes[(lane + 2) % 3] ^ plain[lane];
    end
    return result;
  endfunction

  // the Horner step of fec_horner_step in lane form, where the scale of a lane is the same
  // for every beat (alpha^-10 into lane 0, alpha^-11 into lanes 1 and 2)
  function automatic fec_triple_t fec_lane_weighted(input fec_triple_t lanes, input fec_triple_t weighted);
    fec_triple_t result;
    int interleave;
    for (int lane = 0; lane < 3; lane++) begin
      interleave = fec_group_interleave(1, lane);
      result[lane] = gf_scale(lanes[(lane + 2) % 3],
                              fec_interleave_position(0, interleave) - fec_interleave_position(1, interleave))
                     ^ weighted[lane];
    end
    return result;
  endfunction

  // check bytes 250 + 2i (p) and 251 + 2i (q) from the data sums, byte 250 in bits 7:0
  function automatic logic [47:0] fec_check_symbols(input fec_triple_t data_plain, input fec_triple_t data_weighted);
    logic [47:0] check;
    logic [7:0] parity;
    logic [7:0] last;
    int length;
    for (int interleave = 0; interleave < 3; interleave++) begin
      length = fec_data_symbols(interleave);
      last = gf_scale(data_weighted[interleave] ^ gf_scale(data_plain[interleave], length), -length - 25);
      parity = data_plain[interleave] ^ last;
      check[16*interleave +: 8] = parity;
      check[16*interleave + 8 +: 8] = last;
    end
    return check;
  endfunction

  // syndromes from the data sums and the received check bytes
  function automatic fec_triple_t fec_syndrome_plain(input fec_triple_t data_plain, input logic [47:0] check);
    fec_triple_t syndrome;
    for (int interleave = 0; interleave < 3; interleave++) begin
      syndrome[interleave] = data_plain[interleave] ^ check[16*interleave +: 8] ^ check[16*interleave + 8 +: 8];
    end
    return syndrome;
  endfunction

  function automatic fec_triple_t fec_syndrome_weighted(input fec_triple_t data_weighted, input logic [47:0] check);
    fec_triple_t syndrome;
    int length;
    for (int interleave = 0; interleave < 3; interleave++) begin
      length = fec_data_symbols(interleave);
      syndrome[interleave] = data_weighted[interleave]
        ^ gf_scale(check[16*interleave +: 8], length)
        ^ gf_scale(check[16*interleave + 8 +: 8], length + 1);
    end
    return syndrome;
  endfunction

  // flit byte of symbol k of an interleave
  function automatic int fec_symbol_byte(input int interleave, input int symbol);
    int length;
    length = fec_data_symbols(interleave);
    if (symbol < length) begin
      return 3 * symbol + interleave;
    end
    return FEC_CHECK_BYTE + 2 * interleave + symbol - length;
  endfunction

endpackage
