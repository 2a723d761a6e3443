`timescale 1ps/1ps

// synchronizer that settles to the old value now and then, one cycle late at most
module sync_2ff (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage1;
  logic stage2;
  logic delayed;

  always_ff @(posedge clk) begin
    if (data_in != stage1 && !delayed && $urandom_range(1, 0) == 0) begin
      delayed <= 1'b1;
    end else begin
      stage1 <= data_in;
      delayed <= 1'b0;
    end
    stage2 <= stage1;
  end

  assign data_out = stage2;

endmodule

module link_reset_tb;

  localparam int CORE_HALF = 444;
  localparam int LINE_HALF = 500;

  logic core_clk = 1'b0;
  logic line_clk = 1'b0;

  initial begin
    #($urandom_range(900, 1));
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    #($urandom_range(900, 1));
    forever #(LINE_HALF) line_clk = ~line_clk;
  end

  logic core_rst;
  logic line_rst;
  logic core_link_rst;
  logic line_link_rst;
  logic line_idle;

  logic fifo_write;
  logic [255:0] fifo_write_data;
  logic fifo_room;
  logic flit_available;
  logic read_start;
  logic [255:0] read_data;

  logic request;
  logic request_write;
  logic [63:0] request_data;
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

  link_reset dut_reset (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .line_clk(line_clk),
    .line_rst(line_rst),
    .line_idle(line_idle),
    .core_link_rst(core_link_rst),
    .line_link_rst(line_link_rst)
  );

  tx_fifo dut_fifo (
    .core_clk(core_clk),
    .core_link_rst(core_link_rst),
    .write(fifo_write),
    .write_data(fifo_write_data),
    .room(fifo_room),
    .line_clk(line_clk),
    .line_link_rst(line_link_rst),
    .flit_available(flit_available),
    .read_start(read_start),
    .read_data(read_data),
    .read_idle(line_idle)
  );

  cfg_bridge dut_bridge (
    .core_clk(core_clk),
    .core_link_rst(core_link_rst),
    .request(request),
    .write(request_write),
    .space(1'b0),
    .address(8'd5),
    .write_data(request_data),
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
  int core_cycle = 0;
  int line_cycle = 0;

  function automatic logic [255:0] beat_pattern(int tag, int beat);
    logic [63:0] word;
    word = {tag[31:0], 29'd0, beat[2:0]};
    return {word ^ 64'h3, word ^ 64'h2, word ^ 64'h1, word};
  endfunction

  // resets, driven as the reset synchronizers would
  int core_reset_left = 8;
  int line_reset_left = 8;
  int core_resets = 0;
  int line_resets = 0;
  logic stimulus_on = 1'b1;

  always_ff @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_reset_left > 0) begin
      core_reset_left <= core_reset_left - 1;
      core_rst <= 1'b1;
    end else begin
      core_rst <= 1'b0;
      if (stimulus_on && $urandom_range(2999, 0) == 0) begin
        core_resets <= core_resets + 1;
        case ($urandom_range(3, 0))
          0: core_reset_left <= 1;
          1: core_reset_left <= 3000;
          default: core_reset_left <= $urandom_range(40, 1);
        endcase
      end
    end
  end

  always_ff @(posedge line_clk) begin
    line_cycle <= line_cycle + 1;
    if (line_reset_left > 0) begin
      line_reset_left <= line_reset_left - 1;
      line_rst <= 1'b1;
    end else begin
      line_rst <= 1'b0;
      if (stimulus_on && $urandom_range(2999, 0) == 0) begin
        line_resets <= line_resets + 1;
        case ($urandom_range(2, 0))
          0: line_reset_left <= 1;
          default: line_reset_left <= $urandom_range(60, 1);
        endcase
      end
    end
  end

  // flit writer standing in for the script engine
  int next_tag = 1;
  int writing_tag = 0;
  int write_beat = 0;
  logic writing = 1'b0;
  int written_last = 0;
  int flits_written = 0;

  always_comb begin
    fifo_write = 1'b0;
    fifo_write_data = '0;
    if (!core_rst && !core_link_rst) begin
      if (writing) begin
        fifo_write = 1'b1;
        fifo_write_data = beat_pattern(writing_tag, write_beat);
      end else if (fifo_room && stimulus_on && (core_cycle % 3 != 0)) begin
        fifo_write = 1'b1;
        fifo_write_data = beat_pattern(next_tag, 0);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || core_link_rst) begin
      writing <= 1'b0;
      write_beat <= 0;
    end else if (fifo_write) begin
      if (!writing) begin
        writing <= 1'b1;
        writing_tag <= next_tag;
        next_tag <= next_tag + 1;
        write_beat <= 1;
      end else if (write_beat == 7) begin
        writing <= 1'b0;
        write_beat <= 0;
        written_last <= writing_tag;
        flits_written <= flits_written + 1;
      end else begin
        write_beat <= write_beat + 1;
      end
    end
  end

  // flit reader standing in for the replay sequencer, back to back or with gaps
  logic reader_go;
  int address_left = 0;
  logic current_cut = 1'b0;
  int start_cycle = 0;
  int flits_started = 0;
  int flits_read = 0;
  int read_last_tag = 0;
  int flit_tag [4];
  logic slot_valid [16];
  logic slot_cut [16];
  int slot_flit [16];
  int slot_beat [16];

  initial begin
    for (int index = 0; index < 16; index++) begin
      slot_valid[index] = 1'b0;
    end
  end

  always_ff @(posedge line_clk) begin
    reader_go <= $urandom_range(3, 0) != 0;
  end

  assign read_start = !line_rst && address_left <= 1 && flit_available && reader_go;

  always @(posedge line_clk) begin
    int slot;
    int tag;

    // the beat of this cycle
    slot = line_cycle % 16;
    if (slot_valid[slot]) begin
      if (!slot_cut[slot] && !line_rst) begin
        if (slot_beat[slot] == 0) begin
          tag = int'(read_data[63:32]);
          flit_tag[slot_flit[slot] % 4] = tag;
          if (tag <= read_last_tag) begin
            $error("line cycle %0d: flit %0d read after flit %0d", line_cycle, tag, read_last_tag);
            errors++;
          end
        end else begin
          tag = flit_tag[slot_flit[slot] % 4];
        end
        if (read_data != beat_pattern(tag, slot_beat[slot])) begin
          $error("line cycle %0d: beat %0d of flit %0d wrong: %h", line_cycle, slot_beat[slot], tag,
                 read_data[63:0]);
          errors++;
        end
        if (slot_beat[slot] == 7) begin
          read_last_tag = tag;
          flits_read++;
        end
      end
      slot_valid[slot] = 1'b0;
    end

    // a pclk reset cuts every flit in flight
    if (line_rst) begin
      current_cut = 1'b1;
      for (int index = 0; index < 16; index++) begin
        slot_cut[index] = 1'b1;
      end
    end

    // a flit is never cut by a link reset that the line side did not ask for
    if (address_left >= 2 && line_link_rst && !current_cut) begin
      $error("line cycle %0d: link reset cut the flit started in cycle %0d", line_cycle, start_cycle);
      errors++;
    end

    if (address_left > 0) begin
      address_left--;
    end

    if (read_start) begin
      for (int beat = 0; beat < 8; beat++) begin
        slot = (line_cycle + 2 + beat) % 16;
        slot_valid[slot] = 1'b1;
        slot_cut[slot] = 1'b0;
        slot_flit[slot] = flits_started;
        slot_beat[slot] = beat;
      end
      flits_started++;
      address_left = 8;
      current_cut = 1'b0;
      start_cycle = line_cycle;
    end
  end

  // requests standing in for the decoder, each write with a new serial number
  logic [63:0] serial = 64'd1;
  logic outstanding = 1'b0;
  logic outstanding_write;
  int requests_done = 0;
  int requests_down = 0;

  assign request = bridge_ready && !outstanding && !core_rst && stimulus_on && (core_cycle % 5 == 1);
  assign request_write = serial[0] | serial[1];
  assign request_data = serial;

  always @(posedge core_clk) begin
    if (request) begin
      outstanding <= 1'b1;
      outstanding_write <= request_write;
      serial <= serial + 64'd1;
    end else if (outstanding && bridge_response) begin
      outstanding <= 1'b0;
      requests_done <= requests_done + 1;
      if (!outstanding_write && bridge_read_data != {32'h5EAD_0000, 24'd0, 8'd5}) begin
        $error("read returned %h", bridge_read_data);
        errors++;
      end
    end else if (outstanding && line_down) begin
      outstanding <= 1'b0;
      requests_down <= requests_down + 1;
    end
    if (bridge_response && !outstanding) begin
      $error("core cycle %0d: response without a request", core_cycle);
      errors++;
    end
  end

  // line register model: a held write must never be repeated
  logic [63:0] last_written = 64'd0;

  assign lreg_read_data = {32'h5EAD_0000, 24'd0, lreg_address};

  always @(posedge line_clk) begin
    if (lreg_valid && lreg_write) begin
      if (lreg_write_data <= last_written) begin
        $error("line cycle %0d: write %0d repeated or out of order after %0d", line_cycle,
               lreg_write_data, last_written);
        errors++;
      end
      last_written <= lreg_write_data;
    end
    if (lreg_valid && (lreg_address != 8'd5 || lreg_space)) begin
      $error("request fields lost");
      errors++;
    end
  end

  // request fields cleared four cycles into a line hold, reported once a hold
  int line_hold_cycles = 0;
  int cleared_checks = 0;
  logic hold_reported = 1'b0;

  always @(posedge line_clk) begin
    if (line_hold_cycles > 4) begin
      cleared_checks++;
      if (lreg_valid || lreg_write || lreg_space || lreg_address != 8'd0 || lreg_write_data != 64'd0) begin
        if (!hold_reported) begin
          $error("line cycle %0d: request fields %b %b %0d %h still set %0d cycles into the hold", line_cycle,
                 lreg_valid, lreg_write, lreg_address, lreg_write_data, line_hold_cycles);
          errors++;
        end
        hold_reported <= 1'b1;
      end
    end
    if (!line_link_rst) begin
      hold_reported <= 1'b0;
    end
    line_hold_cycles <= line_link_rst ? line_hold_cycles + 1 : 0;
  end

  // pointers and toggles seen by a running half move one step at a time
  logic [3:0] read_gray_last;
  logic [3:0] write_gray_last;
  logic acknowledge_last;
  logic request_last;
  logic core_was_held = 1'b1;
  logic line_was_held = 1'b1;

  function automatic logic [3:0] gray_next(logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    binary[2] = binary[3] ^ gray[2];
    binary[1] = binary[2] ^ gray[1];
    binary[0] = binary[1] ^ gray[0];
    binary = binary + 4'd1;
    return binary ^ (binary >> 1);
  endfunction

  always @(posedge core_clk) begin
    read_gray_last <= dut_fifo.read_gray_seen;
    acknowledge_last <= dut_bridge.acknowledge_seen;
    core_was_held <= core_link_rst;
    if (!core_link_rst && !core_was_held) begin
      if (dut_fifo.read_gray_seen != read_gray_last && dut_fifo.read_gray_seen != gray_next(read_gray_last)) begin
        $error("core cycle %0d: read pointer jumped from %b to %b", core_cycle, read_gray_last,
               dut_fifo.read_gray_seen);
        errors++;
      end
      if (dut_bridge.acknowledge_seen != acknowledge_last && !dut_bridge.busy) begin
        $error("core cycle %0d: acknowledge toggled with no request", core_cycle);
        errors++;
      end
    end
  end

  always @(posedge line_clk) begin
    write_gray_last <= dut_fifo.write_gray_seen;
    request_last <= dut_bridge.request_seen;
    line_was_held <= line_link_rst;
    if (!line_link_rst && !line_was_held) begin
      if (dut_fifo.write_gray_seen != write_gray_last && dut_fifo.write_gray_seen != gray_next(write_gray_last)) begin
        $error("line cycle %0d: write pointer jumped from %b to %b", line_cycle, write_gray_last,
               dut_fifo.write_gray_seen);
        errors++;
      end
      if (dut_bridge.request_seen != request_last && request_last != dut_bridge.acknowledge_toggle) begin
        $error("line cycle %0d: request toggled twice", line_cycle);
        errors++;
      end
    end
  end

  // every domain reset leads to both halves in reset together, and no half leaves its
  // reset before the other has entered
  logic joint_owed = 1'b0;
  logic core_entered = 1'b0;
  logic line_entered = 1'b0;
  logic core_link_last = 1'b0;
  logic line_link_last = 1'b0;
  int joint_holds = 0;
  time owed_since;

  always @(posedge core_clk or posedge line_clk) begin
    if (core_rst || line_rst) begin
      if (!joint_owed) begin
        owed_since = $time;
      end
      joint_owed = 1'b1;
    end
    if (core_link_rst && line_link_rst) begin
      if (joint_owed && !core_rst && !line_rst) begin
        joint_holds++;
        joint_owed = 1'b0;
      end
    end
    if (core_link_rst) begin
      core_entered = 1'b1;
    end
    if (line_link_rst) begin
      line_entered = 1'b1;
    end
    if (core_link_last && !core_link_rst && !line_entered) begin
      $error("%0t: core half left its reset before the line half entered", $time);
      errors++;
    end
    if (line_link_last && !line_link_rst && !core_entered) begin
      $error("%0t: line half left its reset before the core half entered", $time);
      errors++;
    end
    if (!core_link_rst && !line_link_rst) begin
      core_entered = 1'b0;
      line_entered = 1'b0;
    end
    core_link_last = core_link_rst;
    line_link_last = line_link_rst;
  end

  initial begin
    int run_cycles;
    if (!$value$plusargs("cycles=%d", run_cycles)) begin
      run_cycles = 400000;
    end
    wait (core_cycle == run_cycles);
    stimulus_on = 1'b0;
    wait (core_cycle == run_cycles + 8000);
    if (joint_owed) begin
      $error("a reset since %0t never put both halves into reset together", owed_since);
      errors++;
    end
    if (core_link_rst || line_link_rst) begin
      $error("link reset still held after the resets ended");
      errors++;
    end
    if (flits_read < run_cycles / 50 || requests_done < run_cycles / 50
        || core_resets < run_cycles / 10000 || line_resets < run_cycles / 10000) begin
      $error("too little traffic: %0d flits read, %0d requests", flits_read, requests_done);
      errors++;
    end
    if (cleared_checks == 0) begin
      $error("no line hold lasted long enough to check the cleared request fields");
      errors++;
    end
    $display("link_reset_tb: %0d core resets, %0d line resets, %0d joint holds", core_resets,
             line_resets, joint_holds);
    $display("link_reset_tb: %0d flits written, %0d read, %0d requests done, %0d answered line down",
             flits_written, flits_read, requests_done, requests_down);
    $display("link_reset_tb: %0d line cycles checked for cleared request fields", cleared_checks);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed: %0d errors", errors);
    end
    $finish;
  end

endmodule
