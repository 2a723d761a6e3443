module flit_codec_pkg_tb;
  import flit_codec_pkg::*;

  localparam int FLITS = 400;

  logic [7:0] flit [256];
  int errors;
  int checks;
  bit broken_reference;

  function automatic logic [255:0] beat_of(input int beat_index);
    logic [255:0] beat;
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      beat[8*byte_index +: 8] = flit[32*beat_index + byte_index];
    end
    return beat;
  endfunction

  // references written independently of the package
  function automatic logic [63:0] serial_crc(input int last_byte);
    logic [63:0] state;
    logic feedback;
    state = '1;
    for (int byte_index = 0; byte_index <= last_byte; byte_index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        feedback = state[63] ^ flit[byte_index][bit_index];
        state = state << 1;
        if (feedback) begin
          state = state ^ (broken_reference ? 64'h42F0_E1EB_A9EA_3692 : 64'h42F0_E1EB_A9EA_3693);
        end
      end
    end
    return state;
  endfunction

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

  function automatic logic [7:0] slow_power(input int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int step = 0; step < exponent; step++) begin
      value = slow_mul(value, 8'h02);
    end
    return value;
  endfunction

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

  function automatic logic [7:0] direct_syndrome(input int interleave, input bit weighted);
    logic [7:0] sum;
    sum = '0;
    for (int symbol = 0; symbol < symbol_count(interleave); symbol++) begin
      sum = sum ^ (weighted ? slow_mul(flit[byte_of_symbol(interleave, symbol)], slow_power(symbol))
                            : flit[byte_of_symbol(interleave, symbol)]);
    end
    return sum;
  endfunction

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors < 20) begin
        $display("FAIL %s", what);
      end
    end
  endtask

  initial begin
    fec_triple_t plain;
    fec_triple_t weighted;
    fec_triple_t horner;
    fec_triple_t lane_plain;
    fec_triple_t lane_weighted;
    fec_triple_t syndrome_plain;
    fec_triple_t syndrome_weighted;
    logic [63:0] crc;
    logic [63:0] padded;
    logic [63:0] expected_padded;
    logic [47:0] check_bytes;
    logic [255:0] beat;
    logic [7:0] location;
    logic [7:0] value;
    logic [249:0][63:0] weights;
    int position [3];
    int flipped_byte [3];
    logic [7:0] flip [3];

    errors = 0;
    checks = 0;

    // +broken_reference shows that the comparison can fail
    broken_reference = $test$plusargs("broken_reference");
    weights = crc_position_weights();

    // tables against the definitions
    for (int exponent = 0; exponent < 255; exponent++) begin
      check(gf_alpha_power(exponent) == slow_power(exponent), "alpha power");
      check(gf_log(slow_power(exponent)) == exponent[7:0], "log table");
    end
    for (int trial = 0; trial < 2000; trial++) begin
      logic [7:0] left;
      logic [7:0] right;
      left = 8'($urandom);
      right = 8'($urandom);
      check(gf_mul(left, right) == slow_mul(left, right), "gf multiply");
    end
    for (int position_index = 0; position_index < 250; position_index += 7) begin
      check(weights[position_index] == crc_position_weight(position_index), "weight table");
    end

    for (int flit_index = 0; flit_index < FLITS; flit_index++) begin
      for (int byte_index = 0; byte_index < 256; byte_index++) begin
        flit[byte_index] = (flit_index == 0) ? 8'h00 : (flit_index == 1) ? 8'hFF : 8'($urandom);
      end

      // crc over bytes 0 to 241
      crc = CRC_INIT;
      for (int beat_index = 0; beat_index < 8; beat_index++) begin
        beat = beat_of(beat_index);
        check(crc_next(crc, beat, 1'b0) == (crc_skip_beat(crc) ^ crc_beat_term(beat)), "crc term and skip");
        crc = crc_next(crc, beat, beat_index == 7);
      end
      check(crc == serial_crc(241), $sformatf("crc_next against serial, flit %0d", flit_index));
      for (int byte_index = 0; byte_index < 8; byte_index++) begin
        flit[242 + byte_index] = crc[63 - 8*byte_index -: 8];
      end

      // fec data sums, direct and in Horner form
      plain = '0;
      weighted = '0;
      horner = '0;
      lane_plain = '0;
      lane_weighted = '0;
      for (int beat_index = 0; beat_index < 8; beat_index++) begin
        beat = beat_of(beat_index);
        plain = fec_accumulate_plain(plain, fec_plain_sums(beat, beat_index == 7), 3'(beat_index));
        weighted = fec_accumulate_weighted(weighted, fec_weighted_sums(beat, beat_index == 7), 3'(beat_index));
        horner = fec_horner_step(horner, fec_weighted_sums(beat, beat_index == 7), 3'(beat_index));
        lane_plain = fec_lane_plain(lane_plain, fec_plain_sums(beat, beat_index == 7));
        lane_weighted = fec_lane_weighted(lane_weighted, fec_weighted_sums(beat, beat_index == 7));
        check(fec_rotate(lane_plain, 3'(beat_index)) == plain, "lane form, plain");
        check(fec_rotate(lane_weighted, 3'(beat_index)) == horner, "lane form, weighted");
      end
      for (int interleave = 0; interleave < 3; interleave++) begin
        check(gf_scale(horner[interleave], fec_interleave_position(7, interleave)) == weighted[interleave],
              "horner form");
      end
      check_bytes = fec_check_symbols(plain, weighted);
      for (int byte_index = 0; byte_index < 6; byte_index++) begin
        flit[250 + byte_index] = check_bytes[8*byte_index +: 8];
      end
      for (int interleave = 0; interleave < 3; interleave++) begin
        check(direct_syndrome(interleave, 0) == 8'h00 && direct_syndrome(interleave, 1) == 8'h00,
              $sformatf("codeword, flit %0d interleave %0d", flit_index, interleave));
      end

      // whole flit with the check bytes zeroed leaves zero in the register
      padded = CRC_INIT;
      for (int byte_index = 0; byte_index < 256; byte_index++) begin
        padded = crc_byte(padded, (byte_index < 250) ? flit[byte_index] : 8'h00);
      end
      check(padded == 64'd0, "padded remainder of a good flit");

      // one symbol flipped in each interleave
      for (int interleave = 0; interleave < 3; interleave++) begin
        position[interleave] = $urandom_range(symbol_count(interleave) - 1);
        flip[interleave] = 8'($urandom_range(255, 1));
        flipped_byte[interleave] = byte_of_symbol(interleave, position[interleave]);
        flit[flipped_byte[interleave]] = flit[flipped_byte[interleave]] ^ flip[interleave];
      end
      plain = '0;
      weighted = '0;
      padded = CRC_INIT;
      for (int beat_index = 0; beat_index < 8; beat_index++) begin
        beat = beat_of(beat_index);
        plain = fec_accumulate_plain(plain, fec_plain_sums(beat, beat_index == 7), 3'(beat_index));
        weighted = fec_accumulate_weighted(weighted, fec_weighted_sums(beat, beat_index == 7), 3'(beat_index));
      end
      for (int byte_index = 0; byte_index < 256; byte_index++) begin
        padded = crc_byte(padded, (byte_index < 250) ? flit[byte_index] : 8'h00);
      end
      check_bytes = beat_of(7)[255:208];
      syndrome_plain = fec_syndrome_plain(plain, check_bytes);
      syndrome_weighted = fec_syndrome_weighted(weighted, check_bytes);
      expected_padded = '0;
      for (int interleave = 0; interleave < 3; interleave++) begin
        value = syndrome_plain[interleave];
        location = gf_log(syndrome_weighted[interleave]) - gf_log(value);
        if (gf_log(syndrome_weighted[interleave]) < gf_log(value)) begin
          location = location - 8'd1;
        end
        check(value == flip[interleave], $sformatf("error value, flit %0d interleave %0d", flit_index, interleave));
        check(int'(location) == position[interleave],
              $sformatf("error location %0d against %0d, flit %0d interleave %0d",
                        location, position[interleave], flit_index, interleave));
        check(fec_symbol_byte(interleave, int'(location)) == flipped_byte[interleave], "symbol byte");
        if (flipped_byte[interleave] < 250) begin
          expected_padded = expected_padded ^ crc_scale(weights[flipped_byte[interleave]], flip[interleave]);
        end
      end
      check(padded == expected_padded, $sformatf("remainder of the error pattern, flit %0d", flit_index));
    end

    $display("flit_codec_pkg: %0d checks", checks);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $error("flit_codec_pkg self-check failed");
    end
    $finish;
  end

endmodule
