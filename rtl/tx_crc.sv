module tx_crc
  import flit_dll_pkg::*;
  import flit_codec_pkg::*;
#(
  localparam int HEAD_BITS = 8 * (CRC_BYTE - 7 * BEAT_BYTES)
) (
  input  logic                           first_beat,
  input  logic [HEAD_BITS-1:0]           head,
  input  logic [BEAT_BITS-HEAD_BITS-1:0] previous_tail,
  input  logic [63:0]                    crc,
  output logic [63:0]                    next_crc
);

  logic [BEAT_BITS-1:0] stream;
  logic [63:0]          start;

  // Bytes 0 to 241 are run from a zero register as eight whole beats behind 14 zero bytes,
  // because leading zeros leave a zero register unchanged and no short last beat is needed.
  // Stream beat k holds bytes 18 to 31 of beat k-1 (the tail) and bytes 0 to 17 of beat k
  // (the head). The start value's share of the crc is added where the crc is inserted.
  assign stream = {head, first_beat ? '0 : previous_tail};
  assign start = first_beat ? '0 : crc;

  assign next_crc = crc_next(start, stream, 1'b0);

endmodule
