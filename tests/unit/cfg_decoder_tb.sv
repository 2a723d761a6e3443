`timescale 1ps/1ps

module cfg_decoder_tb;

  import flit_dll_pkg::*;

  logic core_clk = 1'b0;
  logic line_clk = 1'b0;

  always #444 core_clk = ~core_clk;

  initial begin
    #311;
    forever #500 line_clk = ~line_clk;
  end

  logic core_rst;
  logic line_rst;
  logic core_link_rst;
  logic line_link_rst;

  logic [63:0] host_in_data;
  logic host_in_valid;
  logic host_in_first;
  logic host_in_ready;
  logic [63:0] host_out_data;
  logic host_out_valid;
  logic host_out_first;
  logic host_out_ready;

  logic script_start;
  logic script_stop;
  logic script_loop;
  logic [7:0] script_first;
  logic [7:0] script_last;
  logic script_running;
  logic [7:0] script_pointer;
  logic script_done;
  logic [127:0] tlp_counts;
  logic [31:0] flit_count;
  logic [31:0] drop_count;

  logic mem_request;
  logic mem_write;
  logic mem_space;
  logic [7:0] mem_address;
  logic [255:0] mem_write_data;
  logic [255:0] mem_read_data;
  logic mem_done;

  logic bridge_request;
  logic bridge_write;
  logic bridge_space;
  logic [7:0] bridge_address;
  logic [63:0] bridge_write_data;
  logic bridge_ready;
  logic bridge_response;
  logic [63:0] bridge_read_data;
  logic line_down;
  logic lreg_valid;
  logic lreg_write;
  logic lreg_space;
  logic [7:0] lreg_address;
  logic [63:0] lreg_write_data;
  logic [63:0] lreg_read_data;

  cfg_decoder dut (
    .clk(core_clk),
    .rst(core_rst),
    .host_in_data(host_in_data),
    .host_in_valid(host_in_valid),
    .host_in_first(host_in_first),
    .host_in_ready(host_in_ready),
    .host_out_data(host_out_data),
    .host_out_valid(host_out_valid),
    .host_out_first(host_out_first),
    .host_out_ready(host_out_ready),
    .script_start(script_start),
    .script_stop(script_stop),
    .script_loop(script_loop),
    .script_first(script_first),
    .script_last(script_last),
    .script_running(script_running),
    .script_pointer(script_pointer),
    .script_done(script_done),
    .tlp_counts(tlp_counts),
    .flit_count(flit_count),
    .drop_count(drop_count),
    .mem_request(mem_request),
    .mem_write(mem_write),
    .mem_space(mem_space),
    .mem_address(mem_address),
    .mem_write_data(mem_write_data),
    .mem_read_data(mem_read_data),
    .mem_done(mem_done),
    .bridge_request(bridge_request),
    .bridge_write(bridge_write),
    .bridge_space(bridge_space),
    .bridge_address(bridge_address),
    .bridge_write_data(bridge_write_data),
    .bridge_ready(bridge_ready),
    .bridge_response(bridge_response),
    .bridge_read_data(bridge_read_data),
    .line_down(line_down),
    .test_enable(1'b0)
  );

  link_reset u_link_reset (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .line_clk(line_clk),
    .line_rst(line_rst),
    .line_idle(1'b1),
    .core_link_rst(core_link_rst),
    .line_link_rst(line_link_rst)
  );

  cfg_bridge u_bridge (
    .core_clk(core_clk),
    .core_link_rst(core_link_rst),
    .request(bridge_request),
    .write(bridge_write),
    .space(bridge_space),
    .address(bridge_address),
    .write_data(bridge_write_data),
    .ready(bridge_ready),
    .response(bridge_response),
    .read_data(bridge_read_data),
    .line_down(line_down),
    .line_clk(line_clk),
    .line_link_rst(line_link_rst),
    .lreg_valid(lreg_valid),
    .lreg_write(lreg_write),
    .lreg_space(lreg_space),
    .lreg_address(lreg_address),
    .lreg_write_data(lreg_write_data),
    .lreg_read_data(lreg_read_data)
  );

  int errors = 0;
  int checks = 0;

  task automatic check(logic condition, string message);
    checks++;
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  // script engine stand-in: memories, counters and a script that runs until told
  logic [255:0] template_store [256];
  logic [63:0] command_list [256];
  int mem_wait = -1;
  logic mem_pending_write;
  logic mem_pending_space;
  logic [7:0] mem_pending_address;
  logic script_end_request = 1'b0;
  int mem_requests = 0;

  assign tlp_counts = {32'h3333_0003, 32'h2222_0002, 32'h1111_0001, 32'h0000_0000};
  assign flit_count = 32'hF117_0009;
  assign drop_count = 32'hD409_000A;
  assign script_pointer = script_first + 8'd3;

  always @(posedge core_clk) begin
    mem_done <= 1'b0;
    script_done <= 1'b0;
    if (core_rst) begin
      script_running <= 1'b0;
      mem_wait <= -1;
    end else begin
      if (mem_request) begin
        mem_requests++;
        if (script_running) begin
          $error("memory request while the script runs");
          errors++;
        end
        if (mem_wait >= 0) begin
          $error("memory request before the last was done");
          errors++;
        end
        mem_wait <= $urandom_range(3, 0);
        mem_pending_write <= mem_write;
        mem_pending_space <= mem_space;
        mem_pending_address <= mem_address;
        if (mem_write && !mem_space) begin
          template_store[mem_address] <= mem_write_data;
        end
        if (mem_write && mem_space) begin
          command_list[mem_address] <= mem_write_data[63:0];
        end
      end else if (mem_wait > 0) begin
        mem_wait <= mem_wait - 1;
      end else if (mem_wait == 0) begin
        mem_wait <= -1;
        mem_done <= 1'b1;
        if (!mem_pending_write) begin
          mem_read_data <= mem_pending_space ? {192'd0, command_list[mem_pending_address]}
                                             : template_store[mem_pending_address];
        end else begin
          mem_read_data <= {4{64'hDEAD_DEAD_DEAD_DEAD}};
        end
      end

      if (script_start && !script_running && mem_wait < 0) begin
        script_running <= 1'b1;
      end else if (script_running && (script_stop || script_end_request)) begin
        script_running <= 1'b0;
        script_done <= 1'b1;
      end
    end
  end

  // line registers behind the bridge
  logic [63:0] line_registers [21];
  logic [63:0] fault_words [32];
  int line_accesses = 0;

  assign lreg_read_data = lreg_space ? fault_words[lreg_address[4:0]] : line_registers[lreg_address[4:0]];

  always @(posedge line_clk) begin
    if (lreg_valid) begin
      line_accesses++;
      if ((!lreg_space && lreg_address > 8'd20) || (lreg_space && lreg_address > 8'd31)) begin
        $error("line access out of range: %0d", lreg_address);
        errors++;
      end
      if (lreg_write && !lreg_space) begin
        line_registers[lreg_address[4:0]] <= lreg_write_data;
      end
      if (lreg_write && lreg_space) begin
        fault_words[lreg_address[4:0]] <= lreg_write_data;
      end
    end
  end

  // reference model of the host-visible state
  logic [255:0] model_template [256];
  logic [63:0] model_command [256];
  logic [63:0] model_line [21];
  logic [63:0] model_fault [32];
  logic [63:0] model_scratch;
  logic model_loop;
  logic [7:0] model_first;
  logic [7:0] model_last;
  logic model_event_enable;
  logic model_running = 1'b0;
  logic model_line_down = 1'b0;

  initial begin
    for (int index = 0; index < 256; index++) begin
      template_store[index] = {8{32'hC0DE_0000 + index}};
      model_template[index] = template_store[index];
      command_list[index] = 64'hC033_0000_0000_0000 + index;
      model_command[index] = command_list[index];
    end
    for (int index = 0; index < 21; index++) begin
      line_registers[index] = 64'h1100 + index;
      model_line[index] = line_registers[index];
    end
    for (int index = 0; index < 32; index++) begin
      fault_words[index] = 64'hFA00 + index;
      model_fault[index] = fault_words[index];
    end
  end

  function automatic int space_words(logic [3:0] space);
    case (space)
      SPACE_CORE: return 12;
      SPACE_TEMPLATE: return 1024;
      SPACE_COMMAND: return 256;
      SPACE_LINE: return 21;
      SPACE_FAULT: return 32;
      default: return 0;
    endcase
  endfunction

  function automatic logic [63:0] model_register(int address);
    case (address)
      0: return ID_VALUE;
      1: return {61'd0, model_loop, 2'd0};
      2: return {48'd0, model_last, model_first};
      3: return {48'd0, model_first + 8'd3, 7'd0, model_running};
      4: return {63'd0, model_event_enable};
      5: return {32'd0, tlp_counts[31:0]};
      6: return {32'd0, tlp_counts[63:32]};
      7: return {32'd0, tlp_counts[95:64]};
      8: return {32'd0, tlp_counts[127:96]};
      9: return {32'd0, flit_count};
      10: return {32'd0, drop_count};
      11: return model_scratch;
      default: return 64'd0;
    endcase
  endfunction

  // failure of one word of a request, in the order BAD_ADDRESS, BUSY, LINE_DOWN
  function automatic logic [7:0] word_status(logic [3:0] space, int address);
    if (address >= space_words(space)) begin
      return STATUS_BAD_ADDRESS;
    end
    if ((space == SPACE_TEMPLATE || space == SPACE_COMMAND) && model_running) begin
      return STATUS_BUSY;
    end
    if ((space == SPACE_LINE || space == SPACE_FAULT) && model_line_down) begin
      return STATUS_LINE_DOWN;
    end
    return STATUS_OK;
  endfunction

  logic [64:0] expected [$];

  function automatic logic [64:0] header(logic [3:0] opcode, logic [3:0] space, logic [7:0] length,
                                          logic [7:0] status, logic [15:0] address);
    return {1'b1, opcode, space, length, status, 24'd0, address};
  endfunction

  // expected outcome of a write of the given data words (fewer than length + 1 when cut short)
  function automatic void model_write(logic [3:0] space, logic [7:0] length, logic [15:0] address,
                                      logic [63:0] data [$]);
    logic [7:0] status;
    int received;
    int last_covered;
    logic [255:0] line;
    logic line_ok;
    int base;
    int offset;

    base = address;
    status = STATUS_OK;
    received = data.size();
    last_covered = int'(address) + received - 1;
    if (space == SPACE_TEMPLATE) begin
      for (int index = 0; index < received; index++) begin
        int word_address;
        logic [7:0] fail;
        word_address = int'(address) + index;
        fail = word_status(space, word_address);
        if (fail == STATUS_OK && ((word_address & ~3) < int'(address) || (word_address | 3) > last_covered)) begin
          fail = STATUS_PARTIAL_LINE;
        end
        if (fail != STATUS_OK && status == STATUS_OK) begin
          status = fail;
        end
      end
      for (int line_index = int'(address) >> 2; line_index <= last_covered >> 2; line_index++) begin
        line = model_template[line_index % 256];
        line_ok = 1'b1;
        for (int word = 0; word < 4; word++) begin
          int word_address;
          word_address = line_index * 4 + word;
          if (word_address < int'(address) || word_address > last_covered
              || word_status(space, word_address) != STATUS_OK) begin
            line_ok = 1'b0;
          end else begin
            offset = word_address - base;
            line[64 * word +: 64] = data[offset];
          end
        end
        if (line_ok) begin
          model_template[line_index] = line;
        end
      end
    end else begin
      for (int index = 0; index < received; index++) begin
        int word_address;
        logic [7:0] fail;
        word_address = int'(address) + index;
        fail = word_status(space, word_address);
        if (fail != STATUS_OK && status == STATUS_OK) begin
          status = fail;
        end
        if (fail == STATUS_OK) begin
          case (space)
            SPACE_CORE: begin
              case (word_address)
                1: model_loop = data[index][2];
                2: begin
                  model_first = data[index][7:0];
                  model_last = data[index][15:8];
                end
                4: model_event_enable = data[index][0];
                11: model_scratch = data[index];
                default: begin
                end
              endcase
            end
            SPACE_COMMAND: model_command[word_address] = data[index];
            SPACE_LINE: model_line[word_address] = data[index];
            SPACE_FAULT: model_fault[word_address] = data[index];
            default: begin
            end
          endcase
        end
      end
    end
    if (received < int'(length) + 1 && status == STATUS_OK) begin
      status = STATUS_TRUNCATED;
    end
    expected.push_back(header(OP_WRITE_RESPONSE, space, length, status, address));
  endfunction

  function automatic void model_read(logic [3:0] space, logic [7:0] length, logic [15:0] address);
    logic [7:0] status;
    logic [63:0] value;
    status = STATUS_OK;
    for (int index = 0; index <= int'(length); index++) begin
      logic [7:0] fail;
      fail = word_status(space, int'(address) + index);
      if (fail != STATUS_OK && status == STATUS_OK) begin
        status = fail;
      end
    end
    expected.push_back(header(OP_READ_RESPONSE, space, length, status, address));
    for (int index = 0; index <= int'(length); index++) begin
      int word_address;
      word_address = int'(address) + index;
      value = 64'd0;
      if (status == STATUS_OK) begin
        case (space)
          SPACE_CORE: value = model_register(word_address);
          SPACE_TEMPLATE: value = model_template[word_address >> 2][64 * (word_address % 4) +: 64];
          SPACE_COMMAND: value = model_command[word_address];
          SPACE_LINE: value = model_line[word_address];
          SPACE_FAULT: value = model_fault[word_address];
          default: value = 64'd0;
        endcase
      end
      expected.push_back({1'b0, value});
    end
  endfunction

  // host side: words with random gaps, and random ready on the way out
  int in_gap_percent = 30;
  int out_stall_percent = 30;
  int words_sent = 0;
  int words_received = 0;

  task automatic send_word(logic [63:0] data, logic first);
    logic ready_now;
    int waited;
    waited = 0;
    while ($urandom_range(99, 0) < in_gap_percent) begin
      @(negedge core_clk);
    end
    host_in_data = data;
    host_in_first = first;
    host_in_valid = 1'b1;
    do begin
      ready_now = host_in_ready;
      @(negedge core_clk);
      waited++;
    end while (!ready_now && waited < 100000);
    host_in_valid = 1'b0;
    if (!ready_now) begin
      $error("host_in_ready stayed low");
      errors++;
      $display("0 passed, 1 failed: %0d errors", errors);
      $finish;
    end
    words_sent++;
  endtask

  task automatic send_write(logic [3:0] space, logic [7:0] length, logic [15:0] address,
                            logic [63:0] data [$]);
    send_word({OP_WRITE, space, length, 32'h5A5A_5A5A, address}, 1'b1);
    foreach (data[index]) begin
      send_word(data[index], 1'b0);
    end
    model_write(space, length, address, data);
  endtask

  task automatic send_read(logic [3:0] space, logic [7:0] length, logic [15:0] address);
    send_word({OP_READ, space, length, 32'h0, address}, 1'b1);
    model_read(space, length, address);
  endtask

  task automatic write_words(logic [3:0] space, logic [15:0] address, int count, logic [63:0] seed);
    logic [63:0] data [$];
    for (int index = 0; index < count; index++) begin
      data.push_back(seed + 64'(index) * 64'h0101_0000_0004);
    end
    send_write(space, 8'(count - 1), address, data);
  endtask

  // wait until every expected word has come out
  task automatic drain();
    int timeout;
    timeout = 0;
    while (expected.size() != 0 && timeout < 200000) begin
      @(negedge core_clk);
      timeout++;
    end
    check(expected.size() == 0, $sformatf("%0d response words missing", expected.size()));
    repeat (20) @(negedge core_clk);
    expected.delete();
  endtask

  logic [64:0] held_word;
  logic held_stalled = 1'b0;
  logic ignore_output = 1'b0;

  always @(negedge core_clk) begin
    if (core_rst) begin
      host_out_ready = 1'b0;
      held_stalled = 1'b0;
    end else if (ignore_output) begin
      host_out_ready = 1'b1;
    end else begin
      if (held_stalled) begin
        check(host_out_valid && {host_out_first, host_out_data} == held_word, "output word not held");
      end
      host_out_ready = $urandom_range(99, 0) >= out_stall_percent;
      held_stalled = host_out_valid && !host_out_ready;
      held_word = {host_out_first, host_out_data};
      if (host_out_valid && host_out_ready) begin
        words_received++;
        if (expected.size() == 0) begin
          $error("unexpected word %h", {host_out_first, host_out_data});
          errors++;
        end else begin
          check({host_out_first, host_out_data} == expected[0],
                $sformatf("got %h, expected %h", {host_out_first, host_out_data}, expected[0]));
          void'(expected.pop_front());
        end
      end
    end
  end

  // resets
  task automatic reset_core(int cycles);
    @(negedge core_clk);
    core_rst = 1'b1;
    repeat (cycles) @(negedge core_clk);
    check(!host_in_ready && !host_out_valid, "host ports active in reset");
    core_rst = 1'b0;
    model_loop = 1'b0;
    model_first = 8'd0;
    model_last = 8'd0;
    model_event_enable = 1'b0;
    model_scratch = 64'd0;
    model_running = 1'b0;
  endtask

  initial begin
    logic [63:0] data [$];
    int start_time;
    int cycles;

    host_in_valid = 1'b0;
    host_in_data = 64'd0;
    host_in_first = 1'b0;
    host_out_ready = 1'b0;
    line_rst = 1'b1;
    reset_core(20);
    @(negedge line_clk);
    line_rst = 1'b0;
    repeat (40) @(negedge core_clk);

    // words before the first header are discarded
    send_word(64'h1234, 1'b0);
    send_word(64'h5678, 1'b0);
    send_read(SPACE_CORE, 8'd0, REG_ID);
    drain();

    // core registers
    write_words(SPACE_CORE, REG_SCRATCH, 1, 64'hFEED_FACE_0BAD_CAFE);
    write_words(SPACE_CORE, REG_SCRIPT_RANGE, 1, 64'h1234_0000_0000_2010);
    write_words(SPACE_CORE, REG_EVENT_ENABLE, 1, 64'h3);
    send_read(SPACE_CORE, 8'd11, 16'd0);
    write_words(SPACE_CORE, 16'd9, 4, 64'h7700);
    send_read(SPACE_CORE, 8'd12, 16'd0);
    send_read(SPACE_CORE, 8'd0, 16'hFFFF);
    write_words(SPACE_CORE, 16'hFFFF, 3, 64'h1);
    send_read(SPACE_CORE, 8'd0, REG_SCRATCH);
    drain();

    // script control: loop bit, start, busy spaces, stop and its event record
    write_words(SPACE_CORE, REG_SCRIPT_CONTROL, 1, 64'h4);
    send_read(SPACE_CORE, 8'd0, REG_SCRIPT_CONTROL);
    drain();
    write_words(SPACE_CORE, REG_SCRIPT_CONTROL, 1, 64'h1);
    drain();
    check(script_running, "script did not start");
    model_running = 1'b1;
    send_read(SPACE_CORE, 8'd0, REG_SCRIPT_STATUS);
    write_words(SPACE_TEMPLATE, 16'd0, 4, 64'hAAAA);
    write_words(SPACE_COMMAND, 16'd3, 2, 64'hBBBB);
    send_read(SPACE_TEMPLATE, 8'd3, 16'd0);
    send_read(SPACE_COMMAND, 8'd0, 16'd3);
    send_read(SPACE_LINE, 8'd1, 16'd0);
    drain();
    write_words(SPACE_CORE, REG_SCRIPT_CONTROL, 1, 64'h2);
    model_running = 1'b0;
    expected.push_back(header(OP_EVENT, 4'd0, 8'd0, EVENT_SCRIPT_DONE, 16'd0));
    drain();
    write_words(SPACE_CORE, REG_EVENT_ENABLE, 1, 64'h0);
    write_words(SPACE_CORE, REG_SCRIPT_CONTROL, 1, 64'h1);
    drain();
    model_running = 1'b1;
    script_end_request = 1'b1;
    @(negedge core_clk);
    script_end_request = 1'b0;
    model_running = 1'b0;
    send_read(SPACE_CORE, 8'd0, REG_SCRIPT_STATUS);
    drain();

    // template store: whole lines, reads anywhere, partial lines
    write_words(SPACE_TEMPLATE, 16'd4, 8, 64'h7E00_0000);
    send_read(SPACE_TEMPLATE, 8'd9, 16'd2);
    write_words(SPACE_TEMPLATE, 16'd18, 9, 64'h7E11_0000);
    send_read(SPACE_TEMPLATE, 8'd15, 16'd16);
    write_words(SPACE_TEMPLATE, 16'd41, 2, 64'h7E22_0000);
    send_read(SPACE_TEMPLATE, 8'd7, 16'd40);
    write_words(SPACE_TEMPLATE, 16'd1020, 8, 64'h7E33_0000);
    send_read(SPACE_TEMPLATE, 8'd3, 16'd1020);
    send_read(SPACE_TEMPLATE, 8'd4, 16'd1020);
    drain();

    // command list
    write_words(SPACE_COMMAND, 16'd250, 7, 64'hC0_0000);
    send_read(SPACE_COMMAND, 8'd5, 16'd250);
    send_read(SPACE_COMMAND, 8'd6, 16'd250);
    write_words(SPACE_COMMAND, 16'd0, 3, 64'hC1_0000);
    send_read(SPACE_COMMAND, 8'd3, 16'd0);
    drain();

    // line registers and fault slots through the bridge
    write_words(SPACE_LINE, 16'd0, 3, 64'h11E_0000);
    send_read(SPACE_LINE, 8'd20, 16'd0);
    write_words(SPACE_LINE, 16'd19, 3, 64'h11F_0000);
    send_read(SPACE_LINE, 8'd1, 16'd20);
    write_words(SPACE_FAULT, 16'd30, 2, 64'hFA17_0000);
    send_read(SPACE_FAULT, 8'd31, 16'd0);
    send_read(SPACE_FAULT, 8'd0, 16'd32);
    drain();

    // opcodes and spaces that do not exist
    send_word({4'h3, SPACE_CORE, 8'd1, 32'h0, 16'd11}, 1'b1);
    send_word(64'h99, 1'b0);
    send_word(64'h98, 1'b0);
    expected.push_back(header(OP_WRITE_RESPONSE, SPACE_CORE, 8'd0, STATUS_BAD_OPCODE, 16'd11));
    send_read(SPACE_CORE, 8'd0, REG_SCRATCH);
    write_words(4'd7, 16'd0, 2, 64'h1);
    send_read(4'd9, 8'd1, 16'd0);
    drain();

    // writes cut short by a new header
    data = {64'h7E44_0000, 64'h7E44_0001, 64'h7E44_0002, 64'h7E44_0003, 64'h7E44_0004};
    send_word({OP_WRITE, SPACE_TEMPLATE, 8'd7, 32'h0, 16'd48}, 1'b1);
    foreach (data[index]) begin
      send_word(data[index], 1'b0);
    end
    model_write(SPACE_TEMPLATE, 8'd7, 16'd48, data);
    data = {64'h7E55_0000, 64'h7E55_0001, 64'h7E55_0002, 64'h7E55_0003};
    send_word({OP_WRITE, SPACE_TEMPLATE, 8'd7, 32'h0, 16'd56}, 1'b1);
    foreach (data[index]) begin
      send_word(data[index], 1'b0);
    end
    model_write(SPACE_TEMPLATE, 8'd7, 16'd56, data);
    data = {64'h5C00};
    send_word({OP_WRITE, SPACE_CORE, 8'd2, 32'h0, REG_SCRATCH}, 1'b1);
    send_word(data[0], 1'b0);
    model_write(SPACE_CORE, 8'd2, REG_SCRATCH, data);
    data = {};
    send_word({OP_WRITE, SPACE_LINE, 8'd2, 32'h0, 16'd5}, 1'b1);
    model_write(SPACE_LINE, 8'd2, 16'd5, data);
    send_read(SPACE_TEMPLATE, 8'd15, 16'd48);
    send_read(SPACE_CORE, 8'd0, REG_SCRATCH);
    drain();

    // line side in reset: line accesses answer LINE_DOWN, core ones go on
    @(negedge line_clk);
    line_rst = 1'b1;
    repeat (40) @(negedge core_clk);
    check(line_down, "line_down low in a pclk reset");
    model_line_down = 1'b1;
    write_words(SPACE_LINE, 16'd2, 2, 64'hD0);
    send_read(SPACE_LINE, 8'd3, 16'd0);
    send_read(SPACE_FAULT, 8'd0, 16'd0);
    send_read(SPACE_CORE, 8'd0, REG_ID);
    drain();
    @(negedge line_clk);
    line_rst = 1'b0;
    repeat (60) @(negedge core_clk);
    check(!line_down, "line_down high after the pclk reset");
    model_line_down = 1'b0;
    send_read(SPACE_LINE, 8'd3, 16'd0);
    drain();

    // a core reset in the middle of a packet: ready low, output cut, header search
    ignore_output = 1'b1;
    send_word({OP_READ, SPACE_TEMPLATE, 8'd255, 32'h0, 16'd0}, 1'b1);
    repeat (30) @(negedge core_clk);
    reset_core(8);
    ignore_output = 1'b0;
    expected.delete();
    repeat (5) @(negedge core_clk);
    send_word(64'h77, 1'b0);
    send_read(SPACE_CORE, 8'd2, REG_SCRIPT_STATUS);
    drain();

    // long reads at full rate
    in_gap_percent = 0;
    out_stall_percent = 0;
    send_read(SPACE_TEMPLATE, 8'd255, 16'd0);
    start_time = int'($time);
    drain();
    cycles = (int'($time) - start_time) / 888;
    $display("cfg_decoder_tb: 257-word template read in about %0d core cycles", cycles - 20);
    check(cycles - 20 < 3 * 257, "template read slower than three cycles a word");
    send_read(SPACE_CORE, 8'd11, 16'd0);
    write_words(SPACE_CORE, REG_SCRATCH, 1, 64'h1);
    write_words(SPACE_TEMPLATE, 16'd64, 64, 64'h7E66_0000);
    send_read(SPACE_TEMPLATE, 8'd63, 16'd64);
    drain();

    // random traffic over the core, template and command spaces
    in_gap_percent = 20;
    out_stall_percent = 40;
    for (int packet = 0; packet < 300; packet++) begin
      logic [3:0] space;
      logic [15:0] address;
      int count;
      space = 4'($urandom_range(2, 0));
      count = $urandom_range(9, 1);
      address = 16'($urandom_range(space_words(space) + 3, 0));
      if ($urandom_range(1, 0) == 0) begin
        write_words(space, address, count, 64'($urandom) << 16);
      end else begin
        send_read(space, 8'(count - 1), address);
      end
    end
    drain();

    $display("cfg_decoder_tb: %0d checks, %0d words in, %0d out, %0d memory requests, %0d line accesses",
             checks, words_sent, words_received, mem_requests, line_accesses);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed: %0d errors", errors);
    end
    $finish;
  end

endmodule
