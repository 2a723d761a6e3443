package flit_dll_pkg;

  // flit geometry
  localparam int BEAT_BITS = 256;
  localparam int BEAT_BYTES = 32;
  localparam int FLIT_BEATS = 8;
  localparam int PAYLOAD_DWORDS = 59;

  // data link bytes, CRC and FEC (byte offsets in the flit)
  localparam int FLIT_TYPE_BYTE = 236;
  localparam int SEQ_BYTE = 237;
  localparam int ACK_TYPE_BYTE = 239;
  localparam int ACK_SEQ_BYTE = 240;
  localparam int CRC_BYTE = 242;
  localparam int FEC_BYTE = 250;

  localparam logic [7:0] FLIT_TYPE_IDLE = 8'h00;
  localparam logic [7:0] FLIT_TYPE_PAYLOAD = 8'h01;

  // sequence window and replay store
  localparam int SEQ_BITS = 10;
  localparam int SLOT_BITS = 7;
  localparam int WINDOW_FLITS = 128;
  localparam int INDEX_BITS = 16;
  localparam logic [SEQ_BITS-1:0] SEQ_FIRST = 10'd1;
  localparam logic [SEQ_BITS-1:0] SEQ_LAST = 10'd1023;

  typedef enum logic [1:0] {
    ACK_NONE = 2'd0,
    ACK_ACK = 2'd1,
    ACK_NAK = 2'd2,
    ACK_SELECTIVE_NAK = 2'd3
  } ack_type_t;

  typedef enum logic [1:0] {
    SRC_IDLE = 2'd0,
    SRC_FIFO = 2'd1,
    SRC_REPLAY = 2'd2
  } tx_source_t;

  // fault classes
  localparam logic [1:0] FAULT_OFF = 2'd0;
  localparam logic [1:0] FAULT_SEQ = 2'd1;
  localparam logic [1:0] FAULT_CRC = 2'd2;
  localparam logic [1:0] FAULT_FEC = 2'd3;

  // host stream packets
  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_WRITE_RESPONSE = 4'h8;
  localparam logic [3:0] OP_READ_RESPONSE = 4'h9;
  localparam logic [3:0] OP_EVENT = 4'hA;

  localparam logic [3:0] SPACE_CORE = 4'd0;
  localparam logic [3:0] SPACE_TEMPLATE = 4'd1;
  localparam logic [3:0] SPACE_COMMAND = 4'd2;
  localparam logic [3:0] SPACE_LINE = 4'd3;
  localparam logic [3:0] SPACE_FAULT = 4'd4;

  localparam logic [7:0] STATUS_OK = 8'd0;
  localparam logic [7:0] STATUS_BUSY = 8'd1;
  localparam logic [7:0] STATUS_LINE_DOWN = 8'd2;
  localparam logic [7:0] STATUS_BAD_ADDRESS = 8'd3;
  localparam logic [7:0] STATUS_BAD_OPCODE = 8'd4;
  localparam logic [7:0] STATUS_PARTIAL_LINE = 8'd5;
  localparam logic [7:0] STATUS_TRUNCATED = 8'd6;

  localparam logic [7:0] EVENT_SCRIPT_DONE = 8'd1;

  // core registers (word addresses in SPACE_CORE)
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_SCRIPT_CONTROL = 16'h0001;
  localparam logic [15:0] REG_SCRIPT_RANGE = 16'h0002;
  localparam logic [15:0] REG_SCRIPT_STATUS = 16'h0003;
  localparam logic [15:0] REG_EVENT_ENABLE = 16'h0004;
  localparam logic [15:0] REG_TLP_COUNT0 = 16'h0005;
  localparam logic [15:0] REG_FLIT_COUNT = 16'h0009;
  localparam logic [15:0] REG_DROP_COUNT = 16'h000A;
  localparam logic [15:0] REG_SCRATCH = 16'h000B;
  localparam logic [63:0] ID_VALUE = 64'h464C_4954_444C_4C01;

  // line registers (word addresses in SPACE_LINE)
  localparam logic [7:0] LREG_LINE_CONTROL = 8'h00;
  localparam logic [7:0] LREG_REPLAY_TIMEOUT = 8'h01;
  localparam logic [7:0] LREG_TX_STATUS = 8'h02;
  localparam logic [7:0] LREG_RX_STATUS = 8'h03;
  localparam logic [7:0] LREG_FAULT_ARM = 8'h04;
  localparam logic [7:0] LREG_FAULT_FIRED = 8'h05;
  localparam logic [7:0] LREG_FAULT_DISARM = 8'h06;
  localparam logic [7:0] LREG_TX_FLITS = 8'h08;
  localparam logic [7:0] LREG_TX_SCRIPTED = 8'h09;
  localparam logic [7:0] LREG_TX_REPLAYED = 8'h0A;
  localparam logic [7:0] LREG_TX_IDLE = 8'h0B;
  localparam logic [7:0] LREG_RX_FLITS = 8'h0C;
  localparam logic [7:0] LREG_RX_CORRECTED = 8'h0D;
  localparam logic [7:0] LREG_RX_UNCORRECTABLE = 8'h0E;
  localparam logic [7:0] LREG_RX_CRC_ERRORS = 8'h0F;
  localparam logic [7:0] LREG_RX_SEQ_ERRORS = 8'h10;
  localparam logic [7:0] LREG_RX_NAKS = 8'h11;
  localparam logic [7:0] LREG_REPLAY_TIMEOUTS = 8'h12;
  localparam logic [7:0] LREG_RX_DUPLICATES = 8'h13;
  localparam logic [7:0] LREG_FLIT_INDEX = 8'h14;

  localparam logic [15:0] REPLAY_TIMEOUT_RESET = 16'd1024;

endpackage
