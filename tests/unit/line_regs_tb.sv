`timescale 1ns / 1ps

module line_regs_tb;

  import flit_dll_pkg::*;

  localparam int FAULT_SLOTS = 16;
  localparam int COUNTERS = 12;
  localparam int CYCLES = 20000;

  logic                     clk = 1'b0;
  logic                     rst;
  logic                     lreg_valid;
  logic                     lreg_write;
  logic                     lreg_space;
  logic [7:0]               lreg_address;
  logic [63:0]              lreg_write_data;
  logic [63:0]              lreg_read_data;
  logic                     cfg_tx_enable;
  logic                     cfg_selective_nak;
  logic [15:0]              cfg_replay_timeout;
  logic                     cfg_force_replay;
  logic                     cfg_index_clear;
  logic                     fault_write;
  logic [4:0]               fault_address;
  logic [63:0]              fault_write_data;
  logic [63:0]              fault_read_data;
  logic [FAULT_SLOTS-1:0]   fault_arm;
  logic [FAULT_SLOTS-1:0]   fault_disarm;
  logic [FAULT_SLOTS-1:0]   fault_armed;
  logic [FAULT_SLOTS-1:0]   fault_fired;
  logic [9:0]               tx_next_seq;
  logic [9:0]               tx_oldest_seq;
  logic [7:0]               tx_outstanding;
  logic                     replay_active;
  logic [15:0]              tx_flit_index;
  logic [9:0]               rx_expected_seq;
  logic [9:0]               rx_ack_seq;
  logic [10:0]              events;

  // fault slot shadows as tx_line holds them
  logic [63:0]              shadow [2 * FAULT_SLOTS];

  // reference state
  bit                       model_tx_enable;
  bit                       model_selective_nak;
  logic [15:0]              model_timeout;
  logic [31:0]              model_counter [COUNTERS];
  bit [COUNTERS-1:0]        model_event;
  bit                       model_scripted_delayed;
  logic [15:0]              model_last_index;
  bit                       model_force;
  bit                       model_clear;
  logic [FAULT_SLOTS-1:0]   model_arm;
  logic [FAULT_SLOTS-1:0]   model_disarm;
  logic [63:0]              model_shadow [2 * FAULT_SLOTS];

  int                       passed;
  int                       failed;

  line_regs #(
    .FAULT_SLOTS(FAULT_SLOTS)
  ) dut (
    .clk(clk),
    .rst(rst),
    .lreg_valid(lreg_valid),
    .lreg_write(lreg_write),
    .lreg_space(lreg_space),
    .lreg_address(lreg_address),
    .lreg_write_data(lreg_write_data),
    .lreg_read_data(lreg_read_data),
    .cfg_tx_enable(cfg_tx_enable),
    .cfg_selective_nak(cfg_selective_nak),
    .cfg_replay_timeout(cfg_replay_timeout),
    .cfg_force_replay(cfg_force_replay),
    .cfg_index_clear(cfg_index_clear),
    .fault_write(fault_write),
    .fault_address(fault_address),
    .fault_write_data(fault_write_data),
    .fault_read_data(fault_read_data),
    .fault_arm(fault_arm),
    .fault_disarm(fault_disarm),
    .fault_armed(fault_armed),
    .fault_fired(fault_fired),
    .tx_next_seq(tx_next_seq),
    .tx_oldest_seq(tx_oldest_seq),
    .tx_outstanding(tx_outstanding),
    .replay_active(replay_active),
    .tx_flit_index(tx_flit_index),
    .rx_expected_seq(rx_expected_seq),
    .rx_ack_seq(rx_ack_seq),
    .event_tx_scripted(events[0]),
    .event_tx_replayed(events[1]),
    .event_tx_idle(events[2]),
    .event_replay_timeout(events[3]),
    .event_rx_flit(events[4]),
    .event_rx_corrected(events[5]),
    .event_rx_uncorrectable(events[6]),
    .event_rx_crc_error(events[7]),
    .event_rx_seq_error(events[8]),
    .event_rx_duplicate(events[9]),
    .event_rx_nak(events[10]),
    .test_enable(1'b0)
  );

  always #0.5 clk = ~clk;

  assign fault_read_data = shadow[fault_address];

  always @(posedge clk) begin
    if (fault_write) begin
      shadow[fault_address] <= fault_write_data;
    end
  end

  // counter events in address order, 8 to 19
  function automatic bit [COUNTERS-1:0] counter_events();
    return {events[9], events[3], events[10], events[8], events[7], events[6], events[5],
            events[4], events[2], events[1], events[0], |events[2:0]};
  endfunction

  function automatic bit fault_valid(logic [7:0] address);
    return int'(address) < 2 * FAULT_SLOTS;
  endfunction

  function automatic logic [63:0] expected_read();
    logic [63:0] value;
    value = '0;
    if (lreg_space) begin
      if (fault_valid(lreg_address)) begin
        value = model_shadow[lreg_address[4:0]];
      end
      return value;
    end
    case (lreg_address)
      8'd0: value[1:0] = {model_selective_nak, model_tx_enable};
      8'd1: value[15:0] = model_timeout;
      8'd2: value[28:0] = {replay_active, tx_outstanding, tx_oldest_seq, tx_next_seq};
      8'd3: value[19:0] = {rx_ack_seq, rx_expected_seq};
      8'd4: value[FAULT_SLOTS-1:0] = fault_armed;
      8'd5: value[FAULT_SLOTS-1:0] = fault_fired;
      8'd20: value[15:0] = model_last_index;
      default: begin
        if (int'(lreg_address) >= 8 && int'(lreg_address) < 8 + COUNTERS) begin
          value[31:0] = model_counter[lreg_address - 8];
        end
      end
    endcase
    return value;
  endfunction

  task automatic expect_equal(string what, logic [63:0] actual, logic [63:0] expected);
    if (actual === expected) begin
      passed++;
    end else begin
      failed++;
      $error("%s: %h, expected %h", what, actual, expected);
    end
  endtask

  // reference update at each edge
  always @(posedge clk) begin
    bit write_line;
    write_line = lreg_valid && lreg_write && !lreg_space;
    if (rst) begin
      model_tx_enable <= 1'b1;
      model_selective_nak <= 1'b0;
      model_timeout <= 16'd1024;
      model_event <= '0;
      model_scripted_delayed <= 1'b0;
      model_last_index <= '0;
      model_force <= 1'b0;
      model_clear <= 1'b0;
      model_arm <= '0;
      model_disarm <= '0;
      for (int index = 0; index < COUNTERS; index++) begin
        model_counter[index] <= '0;
      end
    end else begin
      model_event <= counter_events();
      model_scripted_delayed <= model_event[1];
      if (model_scripted_delayed) begin
        model_last_index <= tx_flit_index;
      end
      for (int index = 0; index < COUNTERS; index++) begin
        if (write_line && lreg_address == 8'(8 + index)) begin
          model_counter[index] <= '0;
        end else if (model_event[index]) begin
          model_counter[index] <= model_counter[index] + 1;
        end
      end
      model_force <= write_line && lreg_address == 8'd0 && lreg_write_data[4];
      model_clear <= write_line && lreg_address == 8'd0 && lreg_write_data[3];
      model_arm <= (write_line && lreg_address == 8'd4) ? lreg_write_data[FAULT_SLOTS-1:0] : '0;
      model_disarm <= (write_line && lreg_address == 8'd6) ? lreg_write_data[FAULT_SLOTS-1:0] : '0;
      if (write_line && lreg_address == 8'd0) begin
        model_tx_enable <= lreg_write_data[0];
        model_selective_nak <= lreg_write_data[1];
      end
      if (write_line && lreg_address == 8'd1) begin
        model_timeout <= lreg_write_data[15:0];
      end
    end
    if (lreg_valid && lreg_write && lreg_space && fault_valid(lreg_address)) begin
      model_shadow[lreg_address[4:0]] <= lreg_write_data;
    end
  end

  // outputs and read data, checked before each edge
  always @(negedge clk) begin
    #0.25;
    if (!rst) begin
      expect_equal("tx_enable", 64'(cfg_tx_enable), 64'(model_tx_enable));
      expect_equal("selective_nak", 64'(cfg_selective_nak), 64'(model_selective_nak));
      expect_equal("replay_timeout", 64'(cfg_replay_timeout), 64'(model_timeout));
      expect_equal("force_replay", 64'(cfg_force_replay), 64'(model_force));
      expect_equal("index_clear", 64'(cfg_index_clear), 64'(model_clear));
      expect_equal("fault_arm", 64'(fault_arm), 64'(model_arm));
      expect_equal("fault_disarm", 64'(fault_disarm), 64'(model_disarm));
      if (lreg_valid && !lreg_write) begin
        expect_equal($sformatf("read space %0d address %0d", lreg_space, lreg_address),
                     lreg_read_data, expected_read());
      end
    end
  end

  task automatic access(bit write, bit space, int address, logic [63:0] data);
    @(negedge clk);
    lreg_valid = 1'b1;
    lreg_write = write;
    lreg_space = space;
    lreg_address = 8'(address);
    lreg_write_data = data;
    @(negedge clk);
    lreg_valid = 1'b0;
    lreg_write = 1'b0;
  endtask

  task automatic read_expect(bit space, int address, logic [63:0] expected);
    @(negedge clk);
    lreg_valid = 1'b1;
    lreg_write = 1'b0;
    lreg_space = space;
    lreg_address = 8'(address);
    #0.2;
    expect_equal($sformatf("directed read %0d", address), lreg_read_data, expected);
    @(negedge clk);
    lreg_valid = 1'b0;
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  initial begin
    rst = 1'b1;
    lreg_valid = 1'b0;
    lreg_write = 1'b0;
    lreg_space = 1'b0;
    lreg_address = '0;
    lreg_write_data = '0;
    events = '0;
    fault_armed = '0;
    fault_fired = '0;
    tx_next_seq = 10'd1;
    tx_oldest_seq = 10'd1;
    tx_outstanding = '0;
    replay_active = 1'b0;
    tx_flit_index = '0;
    rx_expected_seq = 10'd1;
    rx_ack_seq = '0;
    for (int address = 0; address < 2 * FAULT_SLOTS; address++) begin
      shadow[address] = '0;
      model_shadow[address] = '0;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // reset values
    read_expect(0, 0, 64'h1);
    read_expect(0, 1, 64'd1024);
    read_expect(0, 20, 64'd0);

    // pulses read 0, unused addresses read 0
    access(1, 0, 0, 64'hFFFF_FFFF_FFFF_FFFF);
    read_expect(0, 0, 64'h3);
    read_expect(0, 7, 64'd0);
    read_expect(0, 21, 64'd0);
    read_expect(0, 6, 64'd0);

    // read-only registers ignore writes
    tx_next_seq = 10'd77;
    access(1, 0, 2, 64'hFFFF_FFFF_FFFF_FFFF);
    read_expect(0, 2, 64'd77 | (64'd1 << 10));

    // flit index of a scripted flit, carried by the descriptor two cycles after its choice
    @(negedge clk);
    events[0] = 1'b1;
    tx_flit_index = 16'h1111;
    @(negedge clk);
    events[0] = 1'b0;
    @(negedge clk);
    tx_flit_index = 16'hBEEF;
    repeat (8) @(negedge clk);
    tx_flit_index = 16'h2222;
    read_expect(0, 20, 64'hBEEF);

    // counter write in the cycle it counts: the write wins
    @(negedge clk);
    events[4] = 1'b1;
    @(negedge clk);
    events[4] = 1'b0;
    lreg_valid = 1'b1;
    lreg_write = 1'b1;
    lreg_space = 1'b0;
    lreg_address = 8'd12;
    lreg_write_data = 64'd99;
    @(negedge clk);
    lreg_valid = 1'b0;
    read_expect(0, 12, 64'd0);

    // fault space out of range writes nothing and reads 0
    access(1, 1, 2 * FAULT_SLOTS, 64'h1234);
    read_expect(1, 2 * FAULT_SLOTS, 64'd0);
    read_expect(1, 0, 64'd0);

    // random traffic against the reference
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      events = '0;
      for (int index = 0; index < 11; index++) begin
        events[index] = $urandom_range(3) == 0;
      end
      if (events[0]) begin
        events[2:1] = '0;
      end else if (events[1]) begin
        events[2] = 1'b0;
      end
      tx_flit_index = 16'($urandom());
      if ($urandom_range(15) == 0) begin
        tx_next_seq = 10'($urandom());
        tx_oldest_seq = 10'($urandom());
        tx_outstanding = 8'($urandom_range(128));
        replay_active = 1'($urandom());
        rx_expected_seq = 10'($urandom());
        rx_ack_seq = 10'($urandom());
        fault_armed = 16'($urandom());
        fault_fired = 16'($urandom());
      end
      lreg_valid = $urandom_range(2) == 0;
      lreg_write = $urandom_range(3) == 0;
      lreg_space = $urandom_range(3) == 0;
      lreg_address = 8'(lreg_space ? $urandom_range(2 * FAULT_SLOTS + 3) : $urandom_range(23));
      lreg_write_data = random_word();
    end
    @(negedge clk);
    lreg_valid = 1'b0;
    events = '0;
    repeat (4) @(negedge clk);

    $display("line_regs: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "line_regs unit test failed");
    end
    $finish;
  end

endmodule
