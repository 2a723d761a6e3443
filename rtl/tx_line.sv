module tx_line
  import flit_dll_pkg::*;
  import flit_codec_pkg::*;
#(
  parameter int FAULT_SLOTS = 16
) (
  input  logic                         clk,
  input  logic                         rst,

  // beat descriptor
  input  logic                         tx_beat_valid,
  input  logic [2:0]                   tx_beat_index,
  input  logic [1:0]                   tx_source,
  input  logic [SEQ_BITS-1:0]          tx_seq,
  input  logic [INDEX_BITS-1:0]        tx_flit_index,
  input  logic [1:0]                   tx_count,

  // beat sources
  input  logic [BEAT_BITS-1:0]         fifo_read_data,
  input  logic [BEAT_BITS-1:0]         store_read_data,

  // ack/nak field
  input  logic [1:0]                   ack_out_type,
  input  logic [SEQ_BITS-1:0]          ack_out_seq,
  output logic                         ack_out_taken,

  // fault slots
  input  logic                         fault_write,
  input  logic [$clog2(FAULT_SLOTS):0] fault_address,
  input  logic [63:0]                  fault_write_data,
  output logic [63:0]                  fault_read_data,
  input  logic [FAULT_SLOTS-1:0]       fault_arm,
  input  logic [FAULT_SLOTS-1:0]       fault_disarm,
  output logic [FAULT_SLOTS-1:0]       fault_armed,
  output logic [FAULT_SLOTS-1:0]       fault_fired,

  // pipe transmit
  output logic [BEAT_BITS-1:0]         pipe_tx_data,
  output logic                         pipe_tx_valid,
  output logic                         pipe_tx_flit_start,

  input  logic                         test_enable
);

  // data link fields in beat 7
  localparam int LAST_BEAT_BYTE = 7 * BEAT_BYTES;
  localparam int TYPE_BIT = 8 * (FLIT_TYPE_BYTE - LAST_BEAT_BYTE);
  localparam int SEQ_BIT = 8 * (SEQ_BYTE - LAST_BEAT_BYTE);
  localparam int ACK_TYPE_BIT = 8 * (ACK_TYPE_BYTE - LAST_BEAT_BYTE);
  localparam int ACK_SEQ_BIT = 8 * (ACK_SEQ_BYTE - LAST_BEAT_BYTE);
  localparam int CRC_BIT = 8 * (CRC_BYTE - LAST_BEAT_BYTE);
  localparam int FEC_BIT = 8 * (FEC_BYTE - LAST_BEAT_BYTE);

  localparam logic [2:0] LAST_BEAT = 3'd7;

  // crc of 242 zero bytes from the start value
  function automatic logic [63:0] zero_flit_crc();
    logic [63:0] state;
    state = CRC_INIT;
    for (int position = 0; position < CRC_BYTE; position++) begin
      state = crc_byte(state, 8'h00);
    end
    return state;
  endfunction

  localparam logic [63:0] CRC_ZERO_FLIT = zero_flit_crc();

  logic                 beat_first;
  logic                 beat_last;
  logic                 payload;
  logic [BEAT_BITS-1:0] source_beat;
  logic [BEAT_BITS-1:0] link_beat;
  logic [BEAT_BITS-1:0] crc_beat;
  logic [BEAT_BITS-1:0] line_beat;

  logic                 valid_t1;
  logic [2:0]           beat_t1;
  logic [BEAT_BITS-1:0] data_t1;

  logic                 valid_t2;
  logic [2:0]           beat_t2;
  logic [BEAT_BITS-1:0] data_t2;
  logic [63:0]          crc_t2;
  logic [63:0]          crc_sum;
  logic [63:0]          crc_value;

  logic                 valid_t3;
  logic [2:0]           beat_t3;
  logic [BEAT_BITS-1:0] data_t3;

  logic                 valid_t4;
  logic [2:0]           beat_t4;
  logic [BEAT_BITS-1:0] data_t4;
  fec_triple_t          plain_t4;
  fec_triple_t          weighted_t4;
  fec_triple_t          weighted_sum;

  logic [SEQ_BITS-1:0]  sequence_xor;
  logic [63:0]          crc_xor;
  logic [BEAT_BITS-1:0] fec_xor;

  // fault slots
  fault_inject #(
    .FAULT_SLOTS(FAULT_SLOTS)
  ) u_fault_inject (
    .clk(clk),
    .rst(rst),
    .fault_write(fault_write),
    .fault_address(fault_address),
    .fault_write_data(fault_write_data),
    .fault_read_data(fault_read_data),
    .fault_arm(fault_arm),
    .fault_disarm(fault_disarm),
    .fault_armed(fault_armed),
    .fault_fired(fault_fired),
    .flit_start(beat_first),
    .flit_payload(payload),
    .flit_index(tx_flit_index),
    .flit_count(tx_count),
    .stage_valid({valid_t4, valid_t3, valid_t2, valid_t1}),
    .stage_first({valid_t3 && beat_t3 == 3'd0, valid_t2 && beat_t2 == 3'd0, valid_t1 && beat_t1 == 3'd0}),
    .fec_beat(beat_t4),
    .sequence_xor(sequence_xor),
    .crc_xor(crc_xor),
    .fec_xor(fec_xor),
    .test_enable(test_enable)
  );

  // T1 source select and data link bytes
  assign beat_first = tx_beat_valid && tx_beat_index == 3'd0;
  assign beat_last = tx_beat_valid && tx_beat_index == LAST_BEAT;
  assign payload = tx_source == SRC_FIFO || tx_source == SRC_REPLAY;

  assign ack_out_taken = beat_last && !rst;

  always_comb begin
    source_beat = '0;
    if (tx_beat_valid && tx_source == SRC_FIFO) begin
      source_beat = fifo_read_data;
    end
    if (tx_beat_valid && tx_source == SRC_REPLAY) begin
      source_beat = store_read_data;
    end

    link_beat = source_beat;
    if (beat_last) begin
      link_beat[BEAT_BITS-1:TYPE_BIT] = '0;
      link_beat[TYPE_BIT +: 8] = payload ? FLIT_TYPE_PAYLOAD : FLIT_TYPE_IDLE;
      if (payload) begin
        link_beat[SEQ_BIT +: SEQ_BITS] = tx_seq ^ sequence_xor;
      end
      link_beat[ACK_TYPE_BIT +: 2] = ack_out_type;
      link_beat[ACK_SEQ_BIT +: SEQ_BITS] = ack_out_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_t1 <= 1'b0;
      beat_t1 <= '0;
    end else begin
      valid_t1 <= tx_beat_valid;
      beat_t1 <= tx_beat_index;
    end
  end

  // The data registers have no reset. The zero select at T1 clears them within five cycles
  // of reset, and nothing reads them while their valid bit is low.
  always_ff @(posedge clk) begin
    data_t1 <= link_beat;
  end

  // T2 crc over bytes 0 to 241
  // The tail taken from T2 is zero at beat 0 without a select, because T2 then holds either
  // a beat 7, whose bytes 242 to 255 T1 clears, or an empty beat.
  tx_crc u_crc (
    .first_beat(beat_t1 == 3'd0),
    .head(data_t1[CRC_BIT-1:0]),
    .previous_tail(data_t2[BEAT_BITS-1:CRC_BIT]),
    .crc(crc_t2),
    .next_crc(crc_sum)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_t2 <= 1'b0;
      beat_t2 <= '0;
    end else begin
      valid_t2 <= valid_t1;
      beat_t2 <= beat_t1;
    end
  end

  always_ff @(posedge clk) begin
    data_t2 <= data_t1;
    crc_t2 <= crc_sum;
  end

  // T3 crc insertion, most significant byte first
  assign crc_value = crc_t2 ^ CRC_ZERO_FLIT;

  always_comb begin
    crc_beat = data_t2;
    if (valid_t2 && beat_t2 == LAST_BEAT) begin
      for (int position = 0; position < 8; position++) begin
        crc_beat[CRC_BIT + 8*position +: 8] = crc_value[56 - 8*position +: 8] ^ crc_xor[8*position +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_t3 <= 1'b0;
      beat_t3 <= '0;
    end else begin
      valid_t3 <= valid_t2;
      beat_t3 <= beat_t2;
    end
  end

  always_ff @(posedge clk) begin
    data_t3 <= crc_beat;
  end

  // T4 fec sums
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_t4 <= 1'b0;
      beat_t4 <= '0;
    end else begin
      valid_t4 <= valid_t3;
      beat_t4 <= beat_t3;
    end
  end

  always_ff @(posedge clk) begin
    data_t4 <= data_t3;
    plain_t4 <= fec_accumulate_plain(plain_t4, fec_plain_sums(data_t3, beat_t3 == LAST_BEAT), beat_t3);
    weighted_t4 <= fec_horner_step(weighted_t4, fec_weighted_sums(data_t3, beat_t3 == LAST_BEAT), beat_t3);
  end

  // T5 fec insertion, line faults and the pipe register
  always_comb begin
    // horner sums back to D1
    for (int interleave = 0; interleave < 3; interleave++) begin
      weighted_sum[interleave] = gf_scale(weighted_t4[interleave], fec_interleave_position(FLIT_BEATS - 1, interleave));
    end

    line_beat = data_t4;
    if (valid_t4 && beat_t4 == LAST_BEAT) begin
      line_beat[FEC_BIT +: 48] = fec_check_symbols(plain_t4, weighted_sum);
    end
    line_beat = line_beat ^ fec_xor;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_tx_valid <= 1'b0;
      pipe_tx_flit_start <= 1'b0;
    end else begin
      pipe_tx_valid <= valid_t4;
      pipe_tx_flit_start <= valid_t4 && beat_t4 == 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    pipe_tx_data <= line_beat;
  end

  // descriptor order
  // The crc, fec and fault state follow a flit by its beat numbers, so a gap, a skipped beat
  // or a cut flit just before a new one would send a broken flit under a good crc.
  always_ff @(posedge clk) begin
    if (!rst && tx_beat_valid && tx_beat_index != 3'd0) begin
      beat_follows: assert (valid_t1 && beat_t1 == tx_beat_index - 3'd1)
        else $error("tx_line: beat %0d without beat %0d before it", tx_beat_index, tx_beat_index - 3'd1);
    end
    if (!rst && valid_t1 && beat_t1 != LAST_BEAT) begin
      flit_whole: assert (tx_beat_valid)
        else $error("tx_line: flit cut after beat %0d", beat_t1);
    end
    if (!rst && valid_t1 && beat_t1 == 3'd0) begin
      tail_clear: assert (data_t2[BEAT_BITS-1:CRC_BIT] == '0)
        else $error("tx_line: beat 0 follows a beat with bytes 18 to 31 set");
    end
  end

endmodule
