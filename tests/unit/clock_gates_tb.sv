`timescale 1ns / 1ps

module clock_gate_monitor (
  input  logic clock,
  input  logic gated_clock,
  input  logic enable,
  input  logic test_enable,
  input  logic window,
  output int   ungated_cycles,
  output int   gated_edges,
  output int   enable_cycles,
  output int   mismatched_cycles,
  output int   unknown_cycles
);

  logic    sampled_enable;
  logic    sampled_test;
  logic    expected;
  bit      checking;
  realtime clock_time = -1.0;
  realtime gated_time = -2.0;

  always @(posedge window) begin
    ungated_cycles = 0;
    gated_edges = 0;
    enable_cycles = 0;
    mismatched_cycles = 0;
    unknown_cycles = 0;
  end

  // enable sampled in the low phase, while the gate's latch is open
  always @(negedge clock) begin
    if (checking && ((gated_time == clock_time) !== expected)) begin
      mismatched_cycles++;
    end
    checking = 1'b0;
    sampled_enable = enable;
    sampled_test = test_enable;
  end

  always @(posedge clock) begin
    clock_time = $realtime;
    if (window) begin
      ungated_cycles++;
      if ($isunknown(sampled_enable)) begin
        unknown_cycles++;
      end else if (sampled_enable) begin
        enable_cycles++;
      end
      expected = sampled_enable | sampled_test;
      checking = 1'b1;
    end
  end

  always @(posedge gated_clock) begin
    gated_time = $realtime;
    if (window) begin
      gated_edges++;
    end
  end

endmodule

module clock_gates_tb;

  import flit_dll_pkg::*;

  localparam int TRACE_STAGES = 12;
  localparam int FAULT_SLOTS = 8;
  localparam int SOURCES = 4;
  localparam int COUNTERS = 12;
  localparam int SHADOW_GATE = TRACE_STAGES;
  localparam int LIVE_GATE = SHADOW_GATE + FAULT_SLOTS;
  localparam int COUNTER_GATE = LIVE_GATE + FAULT_SLOTS;
  localparam int TRANSMISSION_GATE = COUNTER_GATE + COUNTERS;
  localparam int FIRST_GATE = TRANSMISSION_GATE + 1;
  localparam int HELD_GATE = FIRST_GATE + SOURCES;
  localparam int COUNT_GATE = HELD_GATE + 1;
  localparam int IN_QUEUE_GATE = COUNT_GATE + 1;
  localparam int OUT_QUEUE_GATE = IN_QUEUE_GATE + 1;
  localparam int GATES = OUT_QUEUE_GATE + 1;
  localparam longint LIMIT_NS = 100000;

  logic         core_clk = 1'b0;
  logic         pclk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n;
  logic         pclk_rst_n;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_out;
  logic [255:0] pipe_tx_data;
  logic         pipe_tx_valid;
  logic         pipe_tx_flit_start;
  logic [255:0] pipe_rx_data;
  logic         pipe_rx_valid;
  logic         pipe_rx_flit_start;
  logic         pipe_phy_ready = 1'b1;
  logic [255:0] trace_data;
  logic         trace_valid;
  logic [18:0]  trace_tag;
  logic [63:0]  host_in_data = '0;
  logic         host_in_valid = 1'b0;
  logic         host_in_first = 1'b0;
  logic         host_in_ready;
  logic [63:0]  host_out_data;
  logic         host_out_valid;
  logic         host_out_first;
  logic         host_out_ready = 1'b1;

  flit_dll dut (
    .core_clk(core_clk),
    .pclk(pclk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .pclk_rst_n(pclk_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .pipe_tx_data(pipe_tx_data),
    .pipe_tx_valid(pipe_tx_valid),
    .pipe_tx_flit_start(pipe_tx_flit_start),
    .pipe_rx_data(pipe_rx_data),
    .pipe_rx_valid(pipe_rx_valid),
    .pipe_rx_flit_start(pipe_rx_flit_start),
    .pipe_phy_ready(pipe_phy_ready),
    .trace_data(trace_data),
    .trace_valid(trace_valid),
    .trace_tag(trace_tag),
    .host_in_data(host_in_data),
    .host_in_valid(host_in_valid),
    .host_in_first(host_in_first),
    .host_in_ready(host_in_ready),
    .host_out_data(host_out_data),
    .host_out_valid(host_out_valid),
    .host_out_first(host_out_first),
    .host_out_ready(host_out_ready)
  );

  // PIPE receive, from the transmitter in loopback
  bit           loopback = 1'b0;
  logic [255:0] rx_data = '0;
  logic         rx_valid = 1'b0;
  logic         rx_flit_start = 1'b0;

  assign pipe_rx_data = loopback ? pipe_tx_data : rx_data;
  assign pipe_rx_valid = loopback ? pipe_tx_valid : rx_valid;
  assign pipe_rx_flit_start = loopback ? pipe_tx_flit_start : rx_flit_start;

  // Core edges fall at 130 + 444k ps, never on a multiple of 4 ps as pclk's edges and the
  // window changes do. A window therefore never opens or closes in the time step of an edge,
  // and each domain's inputs change only at its own falling edge.
  always #0.5 pclk = ~pclk;

  initial begin
    #0.13;
    forever #0.444 core_clk = ~core_clk;
  end

  // gate monitors
  bit           window;
  int           ungated_cycles [GATES];
  int           gated_edges [GATES];
  int           enable_cycles [GATES];
  int           mismatched_cycles [GATES];
  int           unknown_cycles [GATES];
  string        gate_names [GATES];
  bit           reset_opens [GATES];

  `define GATE_MONITOR(NAME, INDEX, GATE, ENABLE) \
    clock_gate_monitor NAME ( \
      .clock(GATE.clk), \
      .gated_clock(GATE.gated_clk), \
      .enable(ENABLE), \
      .test_enable(scan_en), \
      .window(window), \
      .ungated_cycles(ungated_cycles[INDEX]), \
      .gated_edges(gated_edges[INDEX]), \
      .enable_cycles(enable_cycles[INDEX]), \
      .mismatched_cycles(mismatched_cycles[INDEX]), \
      .unknown_cycles(unknown_cycles[INDEX]) \
    );

  for (genvar stage = 0; stage < TRACE_STAGES; stage++) begin : g_trace
    if (stage == 0) begin : g_first
      `GATE_MONITOR(u_monitor, stage, dut.u_rx_line.u_trace.g_stage[stage].u_gate, dut.u_rx_line.u_trace.beat_valid)
    end else begin : g_next
      `GATE_MONITOR(u_monitor, stage, dut.u_rx_line.u_trace.g_stage[stage].u_gate,
                    dut.u_rx_line.u_trace.stage_leave[stage - 1])
    end
  end

  for (genvar slot = 0; slot < FAULT_SLOTS; slot++) begin : g_slot
    `GATE_MONITOR(u_shadow_monitor, SHADOW_GATE + slot, dut.u_tx_line.u_fault_inject.g_slot[slot].u_shadow_gate,
                  dut.u_tx_line.u_fault_inject.rst
                  | (dut.u_tx_line.u_fault_inject.fault_write & (dut.u_tx_line.u_fault_inject.address_slot == slot)))
    `GATE_MONITOR(u_live_monitor, LIVE_GATE + slot, dut.u_tx_line.u_fault_inject.g_slot[slot].u_live_gate,
                  dut.u_tx_line.u_fault_inject.load[slot])
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    `GATE_MONITOR(u_monitor, COUNTER_GATE + index, dut.u_line_regs.g_counter[index].u_counter_gate,
                  dut.u_line_regs.rst | dut.u_line_regs.counter_clear[index] | dut.u_line_regs.event_count[index])
  end

  `GATE_MONITOR(u_transmission_monitor, TRANSMISSION_GATE, dut.u_replay_seq.u_transmission_gate,
                dut.u_replay_seq.macro_first & (dut.u_replay_seq.flit_source != SRC_IDLE))

  for (genvar source = 0; source < SOURCES; source++) begin : g_source
    `GATE_MONITOR(u_first_monitor, FIRST_GATE + source, dut.u_script_engine.u_flit_packer.g_source[source].u_first_gate,
                  dut.u_script_engine.u_flit_packer.rst
                  | (dut.u_script_engine.u_flit_packer.advance & dut.u_script_engine.u_flit_packer.refill2
                     & (dut.u_script_engine.u_flit_packer.refill_source2 == source)))
  end

  `GATE_MONITOR(u_held_monitor, HELD_GATE, dut.u_script_engine.u_flit_packer.u_held_gate,
                dut.u_script_engine.u_flit_packer.rst
                | (dut.u_script_engine.u_flit_packer.advance
                   & (dut.u_script_engine.u_flit_packer.hold_store2
                      | (|dut.u_script_engine.u_flit_packer.hold_source2))))
  `GATE_MONITOR(u_count_monitor, COUNT_GATE, dut.u_script_engine.u_count_gate,
                dut.u_script_engine.rst | dut.u_script_engine.taking_start | dut.u_script_engine.flit_done
                | dut.u_script_engine.drop)
  `GATE_MONITOR(u_in_queue_monitor, IN_QUEUE_GATE, dut.u_cfg_decoder.u_in_queue.u_gate,
                dut.u_cfg_decoder.u_in_queue.rst | dut.u_cfg_decoder.u_in_queue.push_taken)
  `GATE_MONITOR(u_out_queue_monitor, OUT_QUEUE_GATE, dut.u_cfg_decoder.u_out_queue.u_gate,
                dut.u_cfg_decoder.u_out_queue.rst | dut.u_cfg_decoder.u_out_queue.push_taken)

  `undef GATE_MONITOR

  initial begin
    for (int stage = 0; stage < TRACE_STAGES; stage++) begin
      gate_names[stage] = $sformatf("u_rx_line.u_trace.g_stage[%0d].u_gate", stage);
    end
    for (int slot = 0; slot < FAULT_SLOTS; slot++) begin
      gate_names[SHADOW_GATE + slot] = $sformatf("u_tx_line.u_fault_inject.g_slot[%0d].u_shadow_gate", slot);
      gate_names[LIVE_GATE + slot] = $sformatf("u_tx_line.u_fault_inject.g_slot[%0d].u_live_gate", slot);
    end
    for (int index = 0; index < COUNTERS; index++) begin
      gate_names[COUNTER_GATE + index] = $sformatf("u_line_regs.g_counter[%0d].u_counter_gate", index);
    end
    gate_names[TRANSMISSION_GATE] = "u_replay_seq.u_transmission_gate";
    for (int source = 0; source < SOURCES; source++) begin
      gate_names[FIRST_GATE + source] = $sformatf("u_script_engine.u_flit_packer.g_source[%0d].u_first_gate", source);
    end
    gate_names[HELD_GATE] = "u_script_engine.u_flit_packer.u_held_gate";
    gate_names[COUNT_GATE] = "u_script_engine.u_count_gate";
    gate_names[IN_QUEUE_GATE] = "u_cfg_decoder.u_in_queue.u_gate";
    gate_names[OUT_QUEUE_GATE] = "u_cfg_decoder.u_out_queue.u_gate";

    // the trace stages, live slots and transmission numbers have no reset
    foreach (reset_opens[gate]) begin
      reset_opens[gate] = !(gate < TRACE_STAGES || (gate >= LIVE_GATE && gate < COUNTER_GATE)
                            || gate == TRANSMISSION_GATE);
    end
  end

  // results

  int passed;
  int failed;

  task automatic expect_true(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  task automatic open_window();
    @(posedge pclk);
    #0.2;
    window = 1'b1;
  endtask

  // the last cycle of a window is compared at the falling edge after it
  task automatic close_window();
    @(posedge pclk);
    #0.2;
    window = 1'b0;
    repeat (2) @(posedge pclk);
    repeat (2) @(posedge core_clk);
  endtask

  task automatic count_window(int pclk_cycles);
    open_window();
    repeat (pclk_cycles - 1) @(posedge pclk);
    close_window();
  endtask

  task automatic report(string phase, bit with_enable);
    for (int gate = 0; gate < GATES; gate++) begin
      $display("%s %s: %0d gated edges, %0d enable cycles, %0d cycles", phase, gate_names[gate],
               gated_edges[gate], enable_cycles[gate], ungated_cycles[gate]);
      expect_true(mismatched_cycles[gate] == 0 && unknown_cycles[gate] == 0,
                  $sformatf("%s %s: %0d cycles disagree with the enable, %0d with it unknown", phase,
                            gate_names[gate], mismatched_cycles[gate], unknown_cycles[gate]));
      if (with_enable) begin
        expect_true(gated_edges[gate] == enable_cycles[gate],
                    $sformatf("%s %s: %0d gated edges for %0d enable cycles", phase, gate_names[gate],
                              gated_edges[gate], enable_cycles[gate]));
      end
    end
  endtask

  task automatic check_quiet(string phase);
    report(phase, 1'b1);
    for (int gate = 0; gate < GATES; gate++) begin
      expect_true(gated_edges[gate] == 0 && ungated_cycles[gate] > 0,
                  $sformatf("%s %s: %0d gated edges in %0d quiet cycles", phase, gate_names[gate],
                            gated_edges[gate], ungated_cycles[gate]));
    end
  endtask

  task automatic check_open(string phase, bit only_reset);
    report(phase, only_reset);
    for (int gate = 0; gate < GATES; gate++) begin
      if (!only_reset || reset_opens[gate]) begin
        expect_true(ungated_cycles[gate] > 0 && gated_edges[gate] == ungated_cycles[gate],
                    $sformatf("%s %s: %0d gated edges in %0d cycles, expected every edge", phase,
                              gate_names[gate], gated_edges[gate], ungated_cycles[gate]));
      end else begin
        expect_true(gated_edges[gate] == 0,
                    $sformatf("%s %s: %0d gated edges, expected none", phase, gate_names[gate],
                              gated_edges[gate]));
      end
    end
  endtask

  task automatic check_traffic(string phase);
    report(phase, 1'b1);
    for (int gate = 0; gate < GATES; gate++) begin
      expect_true(gated_edges[gate] > 0 && gated_edges[gate] < ungated_cycles[gate],
                  $sformatf("%s %s: %0d gated edges in %0d cycles, expected some but not all", phase,
                            gate_names[gate], gated_edges[gate], ungated_cycles[gate]));
    end
  endtask

  // host stream

  logic [64:0] host_out_words [$];

  always @(posedge core_clk) begin
    if (host_out_valid === 1'b1 && host_out_ready) begin
      host_out_words.push_back({host_out_first, host_out_data});
    end
  end

  task automatic host_put(logic [63:0] word, bit first);
    @(negedge core_clk);
    host_in_data = word;
    host_in_first = first;
    host_in_valid = 1'b1;
    while (host_in_ready !== 1'b1) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    host_in_valid = 1'b0;
    host_in_first = 1'b0;
  endtask

  task automatic host_access(logic [3:0] opcode, logic [3:0] space, int address, logic [63:0] data [$],
                             int read_words, output logic [64:0] response [$]);
    int words = (opcode == OP_READ) ? read_words : data.size();
    int expected_words = (opcode == OP_READ) ? read_words + 1 : 1;
    int waited = 0;
    host_put({opcode, space, 8'(words - 1), 32'h0, 16'(address)}, 1'b1);
    foreach (data[k]) begin
      host_put(data[k], 1'b0);
    end
    response = {};
    while (response.size() < expected_words && waited < 2000) begin
      @(negedge core_clk);
      waited++;
      while (host_out_words.size() > 0 && response.size() < expected_words) begin
        response.push_back(host_out_words.pop_front());
      end
    end
    expect_true(response.size() == expected_words && response[0][64] && response[0][47:40] == STATUS_OK,
                $sformatf("host access op %0d space %0d address %0d: %0d response words, header %h", opcode,
                          space, address, response.size(), (response.size() > 0) ? response[0] : 65'h0));
  endtask

  task automatic host_write(logic [3:0] space, int address, logic [63:0] data [$]);
    logic [64:0] response [$];
    host_access(OP_WRITE, space, address, data, 0, response);
  endtask

  task automatic host_read(logic [3:0] space, int address, int words, output logic [63:0] values [$]);
    logic [64:0] response [$];
    host_access(OP_READ, space, address, {}, words, response);
    values = {};
    for (int word = 0; word < words; word++) begin
      values.push_back((response.size() > word + 1) ? response[word + 1][63:0] : 'x);
    end
  endtask

  // PIPE receive, beats of any content

  task automatic receive_flits(int flits, int gap);
    for (int flit = 0; flit < flits; flit++) begin
      for (int beat = 0; beat < FLIT_BEATS; beat++) begin
        @(negedge pclk);
        rx_valid = 1'b1;
        rx_flit_start = beat == 0;
        for (int word = 0; word < 8; word++) begin
          rx_data[32 * word +: 32] = $urandom();
        end
      end
      @(negedge pclk);
      rx_valid = 1'b0;
      rx_flit_start = 1'b0;
      repeat (gap) @(negedge pclk);
    end
  endtask

  // script of 64 short bursts on one template, spread over the four sources

  function automatic logic [63:0] burst(int source, int length, int count, int gap);
    return {2'd0, 2'(source), 8'd0, 7'(length), 16'(count), 12'(gap), 17'd0};
  endfunction

  task automatic load_script();
    logic [63:0] templates [$];
    logic [63:0] commands [$];
    for (int word = 0; word < 32; word++) begin
      templates.push_back({$urandom() | 32'h1, $urandom() | 32'h1});
    end
    host_write(SPACE_TEMPLATE, 0, templates);
    for (int command = 0; command < 64; command++) begin
      commands.push_back(burst(command % 4, 3 + (command * 7) % 20, 2, 0));
    end
    host_write(SPACE_COMMAND, 0, commands);
  endtask

  task automatic wait_script();
    logic [63:0] status [$];
    int polls = 0;
    do begin
      repeat (100) @(posedge core_clk);
      host_read(SPACE_CORE, REG_SCRIPT_STATUS, 1, status);
      polls++;
    end while (status[0][0] !== 1'b0 && polls < 100);
    expect_true(status[0][0] === 1'b0, "script ended");
  endtask

  task automatic wait_line_quiet(int cycles);
    int calm = 0;
    int waited = 0;
    while (calm < cycles && waited < 20000) begin
      @(posedge pclk);
      waited++;
      calm = (pipe_tx_valid === 1'b0 && trace_valid === 1'b0 && pipe_rx_valid === 1'b0) ? calm + 1 : 0;
    end
    expect_true(calm >= cycles, "line quiet");
  endtask

  // fault slots, for the receive counters in loopback

  function automatic logic [63:0] fault_word(logic [1:0] fault_class, int index, int beat, int lane);
    return {38'h0, fault_class, 1'b0, 2'(lane), 3'(beat), 2'd0, 16'(index)};
  endfunction

  task automatic write_fault_slots();
    logic [63:0] words [$];
    words = {fault_word(FAULT_OFF, 0, 0, 0), 64'h0,
             fault_word(FAULT_SEQ, 4, 7, 0), 64'h1,
             fault_word(FAULT_CRC, 9, 7, 0), 64'hFF,
             fault_word(FAULT_FEC, 13, 2, 1), 64'h5A,
             fault_word(FAULT_FEC, 17, 0, 0), 64'h0100_0001,
             fault_word(FAULT_OFF, 1, 0, 0), 64'h0,
             fault_word(FAULT_OFF, 2, 0, 0), 64'h0,
             fault_word(FAULT_OFF, 3, 0, 0), 64'h0};
    host_write(SPACE_FAULT, 0, words);
  endtask

  task automatic check_counters();
    logic [63:0] counts [$];
    logic [63:0] zeros [$];
    host_read(SPACE_LINE, LREG_TX_FLITS, COUNTERS, counts);
    foreach (counts[index]) begin
      $display("counter %0d: %0d events", index, counts[index]);
      expect_true(counts[index] > 0, $sformatf("counter %0d saw no event", index));
      zeros.push_back(64'h0);
    end
    host_write(SPACE_LINE, LREG_TX_FLITS, zeros);
  endtask

  task automatic hold_reset();
    @(negedge pclk);
    core_rst_n = 1'b0;
    pclk_rst_n = 1'b0;
    repeat (16) @(posedge pclk);
    count_window(200);
    check_open("reset", 1'b1);
    @(negedge pclk);
    core_rst_n = 1'b1;
    pclk_rst_n = 1'b1;
    while (host_in_ready !== 1'b1) begin
      @(posedge core_clk);
    end
    repeat (100) @(posedge pclk);
  endtask

  initial begin
    #LIMIT_NS;
    $display("FAIL time limit of %0d ns", LIMIT_NS);
    $fatal(1, "clock_gates unit test timed out");
  end

  initial begin
    core_rst_n = 1'b0;
    pclk_rst_n = 1'b0;
    hold_reset();

    count_window(400);
    check_quiet("quiet");

    @(negedge pclk);
    scan_en = 1'b1;
    repeat (4) @(posedge pclk);
    count_window(300);
    check_open("scan", 1'b0);
    @(negedge pclk);
    scan_en = 1'b0;
    repeat (4) @(posedge pclk);
    count_window(300);
    check_quiet("shifted");

    open_window();
    repeat (50) @(posedge pclk);
    load_script();

    // Slot 0 is armed alone and the rest later, so that the slots load in different cycles.
    write_fault_slots();
    host_write(SPACE_LINE, LREG_FAULT_ARM, {64'h01});
    receive_flits(6, 20);
    wait_line_quiet(100);

    @(negedge pclk);
    loopback = 1'b1;
    host_write(SPACE_LINE, LREG_FAULT_ARM, {64'hFE});

    // the line held off until the FIFO is full, so that the packer stalls
    host_write(SPACE_CORE, REG_SCRIPT_RANGE, {64'h3F00});
    host_write(SPACE_LINE, LREG_LINE_CONTROL, {64'h0});
    host_write(SPACE_CORE, REG_SCRIPT_CONTROL, {64'h1});
    repeat (300) @(posedge core_clk);
    host_write(SPACE_LINE, LREG_LINE_CONTROL, {64'h1});
    wait_script();
    wait_line_quiet(100);

    // a flit that no acknowledgment reaches, replayed on the timer until the loop is closed
    @(negedge pclk);
    loopback = 1'b0;
    host_write(SPACE_LINE, LREG_REPLAY_TIMEOUT, {64'd150});
    host_write(SPACE_CORE, REG_SCRIPT_RANGE, {64'h0000});
    host_write(SPACE_CORE, REG_SCRIPT_CONTROL, {64'h1});
    wait_script();

    // Slots 1 to 7 are armed again one at a time, each loading at its own replay, because
    // they first loaded together.
    for (int slot = 1; slot < FAULT_SLOTS; slot++) begin
      host_write(SPACE_LINE, LREG_FAULT_ARM, {64'(1) << slot});
      repeat (300) @(posedge pclk);
    end
    @(negedge pclk);
    loopback = 1'b1;
    wait_line_quiet(300);

    check_counters();
    wait_line_quiet(100);
    close_window();
    check_traffic("traffic");

    count_window(300);
    check_quiet("after");

    @(negedge pclk);
    loopback = 1'b0;
    hold_reset();

    $display("clock_gates: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "clock_gates unit test failed");
    end
    $finish;
  end

endmodule
