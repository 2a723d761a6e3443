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

  logic [63:0] term;
  logic [63:0] carried;

  // Bytes 0 to 241 are run from a zero register as eight whole beats behind 14 zero bytes,
  // because leading zeros leave a zero register unchanged and no short last beat is needed.
  // Stream beat k holds bytes 18 to 31 of beat k-1 (the tail) and bytes 0 to 17 of beat k
  // (the head). The start value's share of the crc is added where the crc is inserted.
  assign term = crc_next('0, {head, previous_tail}, 1'b0);

  // The register's share is dropped after the tree rather than before it, so the beat 0
  // select does not lengthen the beat path, which is the slowest in pclk.
  assign carried = crc_next(crc, '0, 1'b0);
  assign next_crc = term ^ (first_beat ? '0 : carried);

endmodule
