module fault_inject
  import flit_dll_pkg::*;
#(
  parameter int FAULT_SLOTS = 16
) (
  input  logic                         clk,
  input  logic                         rst,

  // host access through line_regs
  input  logic                         fault_write,
  input  logic [$clog2(FAULT_SLOTS):0] fault_address,
  input  logic [63:0]                  fault_write_data,
  output logic [63:0]                  fault_read_data,
  input  logic [FAULT_SLOTS-1:0]       fault_arm,
  input  logic [FAULT_SLOTS-1:0]       fault_disarm,
  output logic [FAULT_SLOTS-1:0]       fault_armed,
  output logic [FAULT_SLOTS-1:0]       fault_fired,

  // flit entering T1
  input  logic                         flit_start,
  input  logic                         flit_payload,
  input  logic [INDEX_BITS-1:0]        flit_index,
  input  logic [1:0]                   flit_count,

  // pipeline position
  input  logic [4:1]                   stage_valid,
  input  logic [3:1]                   stage_first,
  input  logic [2:0]                   fec_beat,

  // patterns for the flits in T1, T2 and T4
  output logic [SEQ_BITS-1:0]          sequence_xor,
  output logic [63:0]                  crc_xor,
  output logic [BEAT_BITS-1:0]         fec_xor,

  input  logic                         test_enable
);

  localparam int SLOT_INDEX_BITS = $clog2(FAULT_SLOTS);
  localparam int PAIRS = (FAULT_SLOTS + 1) / 2;

  typedef struct packed {
    logic [1:0]            fault_class;
    logic [1:0]            lane;
    logic [2:0]            beat;
    logic [1:0]            transmission;
    logic [INDEX_BITS-1:0] index;
    logic [63:0]           pattern;
  } slot_t;

  slot_t [FAULT_SLOTS-1:0] shadow;
  slot_t [FAULT_SLOTS-1:0] live;

  logic [FAULT_SLOTS-1:0] armed;
  logic [FAULT_SLOTS-1:0] pending;
  logic [FAULT_SLOTS-1:0] fired;

  logic [FAULT_SLOTS-1:0] match_t1;
  logic [FAULT_SLOTS-1:0] match_t2;
  logic [FAULT_SLOTS-1:0] match_t3;
  logic [FAULT_SLOTS-1:0] match_t4;

  logic [FAULT_SLOTS-1:0] in_flight;
  logic [FAULT_SLOTS-1:0] use_shadow;
  logic [FAULT_SLOTS-1:0] load;
  logic [FAULT_SLOTS-1:0] active;
  slot_t                  candidate [FAULT_SLOTS];
  logic [FAULT_SLOTS-1:0] hit;

  logic [63:0]            pattern [2*PAIRS];
  logic [63:0]            pair_pattern [PAIRS];
  logic [2*PAIRS-1:0]     crc_select;
  logic [2*PAIRS-1:0]     fec_select [4];

  logic [SLOT_INDEX_BITS-1:0] address_slot;
  logic                       address_word;

  function automatic logic [63:0] pair_pick(logic [1:0] select, logic [63:0] first, logic [63:0] second, logic [63:0] both);
    return ({64{select == 2'b01}} & first) | ({64{select == 2'b10}} & second) | ({64{select == 2'b11}} & both);
  endfunction

  assign address_slot = fault_address[SLOT_INDEX_BITS:1];
  assign address_word = fault_address[0];

  // shadow writes
  // each slot's shadow and live copy sit behind clock gates of their own, open in the cycles
  // that write or load the slot, and for the shadows in reset
  logic [FAULT_SLOTS-1:0] shadow_load;
  logic [FAULT_SLOTS-1:0] shadow_clk;
  logic [FAULT_SLOTS-1:0] live_clk;

  for (genvar slot = 0; slot < FAULT_SLOTS; slot++) begin : g_slot
    assign shadow_load[slot] = rst | (fault_write & (address_slot == SLOT_INDEX_BITS'(slot)));

    clock_gate u_shadow_gate (
      .clk(clk),
      .enable(shadow_load[slot]),
      .test_enable(test_enable),
      .gated_clk(shadow_clk[slot])
    );

    clock_gate u_live_gate (
      .clk(clk),
      .enable(load[slot]),
      .test_enable(test_enable),
      .gated_clk(live_clk[slot])
    );

    always_ff @(posedge shadow_clk[slot]) begin
      if (shadow_load[slot]) begin
        if (rst) begin
          shadow[slot] <= '0;
        end else if (address_word) begin
          shadow[slot].pattern <= fault_write_data;
        end else begin
          shadow[slot].index <= fault_write_data[15:0];
          shadow[slot].transmission <= fault_write_data[17:16];
          shadow[slot].beat <= fault_write_data[20:18];
          shadow[slot].lane <= fault_write_data[22:21];
          shadow[slot].fault_class <= fault_write_data[25:24];
        end
      end
    end

    // The live copies have no reset: a slot is armed only by a load from its shadow, and the
    // shadows are reset.
    always_ff @(posedge live_clk[slot]) begin
      if (load[slot]) begin
        live[slot] <= shadow[slot];
      end
    end
  end

  // shadow read-back
  always_comb begin
    fault_read_data = '0;
    for (int slot = 0; slot < FAULT_SLOTS; slot++) begin
      if (address_slot == SLOT_INDEX_BITS'(slot)) begin
        if (address_word) begin
          fault_read_data = shadow[slot].pattern;
        end else begin
          fault_read_data[15:0] = shadow[slot].index;
          fault_read_data[17:16] = shadow[slot].transmission;
          fault_read_data[20:18] = shadow[slot].beat;
          fault_read_data[22:21] = shadow[slot].lane;
          fault_read_data[25:24] = shadow[slot].fault_class;
        end
      end
    end
  end

  // match at the flit boundary
  // A slot whose last match is still between T1 and T4 keeps its pending arm until a later
  // boundary, because its live pattern is still being applied to that flit.
  always_comb begin
    for (int slot = 0; slot < FAULT_SLOTS; slot++) begin
      in_flight[slot] = (stage_valid[1] && match_t1[slot])
                     || (stage_valid[2] && match_t2[slot])
                     || (stage_valid[3] && match_t3[slot])
                     || (stage_valid[4] && match_t4[slot]);
      use_shadow[slot] = pending[slot] && !in_flight[slot];
      load[slot] = flit_start && use_shadow[slot];
      candidate[slot] = use_shadow[slot] ? shadow[slot] : live[slot];
      active[slot] = (armed[slot] || use_shadow[slot]) && !fault_disarm[slot];

      hit[slot] = flit_start
               && flit_payload
               && active[slot]
               && candidate[slot].fault_class != FAULT_OFF
               && candidate[slot].index == flit_index
               && candidate[slot].transmission == flit_count;
    end
  end

  // arm, fire and disarm
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= '0;
      pending <= '0;
      fired <= '0;
    end else begin
      armed <= (armed | load) & ~hit & ~fault_disarm;
      pending <= (fault_arm | (pending & ~load)) & ~fault_disarm;
      fired <= hit | (fired & ~load);
    end
  end

  assign fault_armed = armed | pending;
  assign fault_fired = fired;

  // matched slots down the pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      match_t1 <= '0;
      match_t2 <= '0;
      match_t3 <= '0;
      match_t4 <= '0;
    end else begin
      if (flit_start) begin
        match_t1 <= hit;
      end

      if (stage_first[1]) begin
        match_t2 <= match_t1;
      end

      if (stage_first[2]) begin
        match_t3 <= match_t2;
      end

      if (stage_first[3]) begin
        match_t4 <= match_t3;
      end
    end
  end

  // sequence pattern, T1 beat 7
  always_comb begin
    sequence_xor = '0;
    for (int slot = 0; slot < FAULT_SLOTS; slot++) begin
      if (match_t1[slot] && live[slot].fault_class == FAULT_SEQ) begin
        sequence_xor = sequence_xor ^ live[slot].pattern[SEQ_BITS-1:0];
      end
    end
  end

  // crc and fec patterns
  // Slots are summed in pairs whose XOR is formed once, so each class and lane picks one of
  // three values a pair instead of gating both patterns. Synthesis maps this to about 2%
  // fewer cells at 16 slots.
  always_comb begin
    for (int slot = 0; slot < 2 * PAIRS; slot++) begin
      pattern[slot] = '0;
      crc_select[slot] = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        fec_select[lane][slot] = 1'b0;
      end
      if (slot < FAULT_SLOTS) begin
        pattern[slot] = live[slot].pattern;
        crc_select[slot] = match_t2[slot] && live[slot].fault_class == FAULT_CRC;
        for (int lane = 0; lane < 4; lane++) begin
          fec_select[lane][slot] = stage_valid[4]
                                && match_t4[slot]
                                && live[slot].fault_class == FAULT_FEC
                                && live[slot].beat == fec_beat
                                && live[slot].lane == 2'(lane);
        end
      end
    end

    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_pattern[pair] = pattern[2*pair] ^ pattern[2*pair + 1];
    end
  end

  always_comb begin
    crc_xor = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      crc_xor = crc_xor ^ pair_pick(crc_select[2*pair +: 2], pattern[2*pair], pattern[2*pair + 1], pair_pattern[pair]);
    end
  end

  always_comb begin
    fec_xor = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        fec_xor[64*lane +: 64] = fec_xor[64*lane +: 64]
          ^ pair_pick(fec_select[lane][2*pair +: 2], pattern[2*pair], pattern[2*pair + 1], pair_pattern[pair]);
      end
    end
  end

endmodule
