`timescale 1ps/1ps

module tx_fifo_tb;

  logic core_clk = 1'b0;
  logic line_clk = 1'b0;

  always #444 core_clk = ~core_clk;

  initial begin
    #137;
    forever #500 line_clk = ~line_clk;
  end

  logic core_link_rst;
  logic line_link_rst;
  logic write;
  logic [255:0] write_data;
  logic room;
  logic flit_available;
  logic read_start;
  logic [255:0] read_data;
  logic read_idle;

  tx_fifo dut (
    .core_clk(core_clk),
    .core_link_rst(core_link_rst),
    .write(write),
    .write_data(write_data),
    .room(room),
    .line_clk(line_clk),
    .line_link_rst(line_link_rst),
    .flit_available(flit_available),
    .read_start(read_start),
    .read_data(read_data),
    .read_idle(read_idle)
  );

  int errors = 0;
  int checks = 0;

  function automatic logic [255:0] beat_pattern(int tag, int beat);
    logic [63:0] word;
    word = {tag[31:0], 29'd0, beat[2:0]};
    return {word ^ 64'hC000, word ^ 64'h8000, word ^ 64'h4000, word};
  endfunction

  task automatic check(logic condition, string message);
    checks++;
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  // one whole flit, beat 0 only when there is room
  int next_tag = 1;

  task automatic write_flit();
    @(negedge core_clk);
    while (!room) begin
      @(negedge core_clk);
    end
    for (int beat = 0; beat < 8; beat++) begin
      write = 1'b1;
      write_data = beat_pattern(next_tag, beat);
      @(negedge core_clk);
    end
    write = 1'b0;
    next_tag++;
  endtask

  // beat k of a flit started in cycle c is in read_data in cycle c+2+k
  int expect_tag = 1;
  int line_cycle = 0;
  int slot_tag [16];
  int slot_beat [16];
  int beats_checked = 0;

  initial begin
    for (int index = 0; index < 16; index++) begin
      slot_tag[index] = 0;
    end
  end

  always @(posedge line_clk) begin
    int slot;
    slot = line_cycle % 16;
    if (slot_tag[slot] != 0) begin
      beats_checked++;
      check(read_data == beat_pattern(slot_tag[slot], slot_beat[slot]),
            $sformatf("flit %0d beat %0d wrong: %h", slot_tag[slot], slot_beat[slot], read_data[63:0]));
      slot_tag[slot] = 0;
    end
    if (read_start) begin
      for (int beat = 0; beat < 8; beat++) begin
        slot_tag[(line_cycle + 2 + beat) % 16] = expect_tag;
        slot_beat[(line_cycle + 2 + beat) % 16] = beat;
      end
      expect_tag++;
    end
    line_cycle++;
  end

  // read one flit, checking the side signals of the contract

  task automatic read_flit(bit back_to_back);
    if (!back_to_back) begin
      @(negedge line_clk);
      while (!flit_available) begin
        @(negedge line_clk);
      end
    end else begin
      check(flit_available, "no flit for a back-to-back start");
    end
    check(read_idle, "read side busy at a flit boundary");
    read_start = 1'b1;
    #1;
    check(!read_idle, "read_idle high in the choice cycle");
    @(negedge line_clk);
    read_start = 1'b0;
    for (int cycle = 1; cycle <= 7; cycle++) begin
      if (cycle <= 6) begin
        check(!read_idle, $sformatf("read_idle high %0d cycles into a flit", cycle));
      end else begin
        check(read_idle, "read_idle low in the last address cycle");
      end
      check(!flit_available, "flit_available high during a read");
      @(negedge line_clk);
    end
  endtask

  initial begin
    int first_start;
    int gaps;

    core_link_rst = 1'b1;
    line_link_rst = 1'b1;
    write = 1'b0;
    write_data = '0;
    read_start = 1'b0;

    repeat (10) @(negedge core_clk);
    core_link_rst = 1'b0;
    @(negedge line_clk);
    line_link_rst = 1'b0;
    repeat (10) @(negedge core_clk);

    // a flit cut short by its writer is dropped, and only a whole flit becomes available
    check(room, "no room after reset");
    for (int beat = 0; beat < 7; beat++) begin
      write = 1'b1;
      write_data = beat_pattern(99, beat);
      @(negedge core_clk);
    end
    write = 1'b0;
    repeat (12) @(negedge line_clk);
    check(!flit_available, "flit available after seven beats");
    write_flit();
    repeat (6) @(negedge line_clk);
    check(flit_available, "flit not available after its eighth beat");

    // room for exactly eight flits
    for (int flit = 1; flit < 8; flit++) begin
      check(room, $sformatf("no room with %0d flits", flit));
      write_flit();
    end
    check(!room, "room with eight flits");
    repeat (20) @(negedge core_clk);
    check(!room, "room with eight flits after a wait");

    // read one, room comes back
    @(negedge line_clk);
    read_flit(0);
    repeat (8) @(negedge core_clk);
    check(room, "no room after a read");
    write_flit();

    // drain back to back
    for (int flit = 0; flit < 8; flit++) begin
      read_flit(flit != 0);
    end
    repeat (3) @(negedge line_clk);
    check(!flit_available, "flit available in an empty FIFO");

    // streaming: writer at full rate, reader back to back once data is there
    fork
      begin
        for (int flit = 0; flit < 200; flit++) begin
          write_flit();
        end
      end
      begin
        @(negedge line_clk);
        while (!flit_available) begin
          @(negedge line_clk);
        end
        repeat (24) @(negedge line_clk);
        first_start = expect_tag;
        gaps = 0;
        while (expect_tag < first_start + 150) begin
          if (!flit_available) begin
            gaps++;
            @(negedge line_clk);
          end else begin
            read_flit(1);
          end
        end
        check(gaps == 0, $sformatf("%0d idle cycles while streaming", gaps));
      end
    join_any
    disable fork;

    repeat (12) @(negedge line_clk);
    check(beats_checked == 8 * (expect_tag - 1), "beats left unchecked");
    $display("tx_fifo_tb: %0d checks, %0d flits written, %0d read", checks, next_tag - 1, expect_tag - 1);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed: %0d errors", errors);
    end
    $finish;
  end

endmodule
