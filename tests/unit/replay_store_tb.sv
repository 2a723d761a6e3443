`timescale 1ns / 1ps

module replay_store_tb;

  localparam int CYCLES = 20000;

  logic         clk = 1'b0;
  logic         read;
  logic [6:0]   read_slot;
  logic [2:0]   read_beat;
  logic [255:0] read_data;
  logic         write;
  logic [6:0]   write_slot;
  logic [2:0]   write_beat;
  logic [255:0] write_data;

  logic [255:0] model [128][8];
  bit           written [128][8];

  // expected read data by pipeline stage
  bit           check_valid [2];
  logic [255:0] check_data [2];
  int           passed;
  int           failed;
  int           enables;
  int           accesses;
  bit           collide;

  replay_store dut (
    .clk(clk),
    .read(read),
    .read_slot(read_slot),
    .read_beat(read_beat),
    .read_data(read_data),
    .write(write),
    .write_slot(write_slot),
    .write_beat(write_beat),
    .write_data(write_data)
  );

  always #0.5 clk = ~clk;

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32*word +: 32] = $urandom();
    end
    return value;
  endfunction

  // macro enables per cycle, against the accesses asked for
  always @(posedge clk) begin
    enables += $countones(dut.bank_enable);
    accesses += int'(read) + int'(write);
  end

  task automatic check_stage();
    if (check_valid[1]) begin
      if (read_data === check_data[1]) begin
        passed++;
      end else begin
        failed++;
        $error("read data %h, expected %h", read_data[63:0], check_data[1][63:0]);
      end
    end
    check_valid[1] = check_valid[0];
    check_data[1] = check_data[0];
    check_valid[0] = 1'b0;
  endtask

  // one cycle of stimulus, applied at the falling edge
  task automatic step(bit do_read, int rslot, int rbeat, bit do_write, int wslot, int wbeat);
    @(negedge clk);
    check_stage();
    read = do_read;
    read_slot = 7'(rslot);
    read_beat = 3'(rbeat);
    write = do_write;
    write_slot = 7'(wslot);
    write_beat = 3'(wbeat);
    write_data = random_beat();
    if (do_read && written[rslot][rbeat]) begin
      check_valid[0] = 1'b1;
      check_data[0] = model[rslot][rbeat];
    end
    if (do_write) begin
      model[wslot][wbeat] = write_data;
      written[wslot][wbeat] = 1'b1;
    end
  endtask

  initial begin
    read = 1'b0;
    write = 1'b0;
    read_slot = '0;
    read_beat = '0;
    write_slot = '0;
    write_beat = '0;
    write_data = '0;
    collide = $test$plusargs("collide");

    // fill every slot as scripted flits do, one beat a cycle
    for (int slot = 0; slot < 128; slot++) begin
      for (int beat = 0; beat < 8; beat++) begin
        step(0, 0, 0, 1, slot, beat);
      end
    end

    // a replay of slot 5 chosen right after slot 9's beats 6 and 7 are written
    for (int beat = 0; beat < 8; beat++) begin
      step(beat >= 6, 5, beat - 6, 1, 9, beat);
    end
    for (int beat = 2; beat < 8; beat++) begin
      step(1, 5, beat, 0, 0, 0);
    end

    // random traffic on distinct banks
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      int rbeat;
      int wbeat;
      bit do_read;
      bit do_write;
      rbeat = $urandom_range(7);
      wbeat = $urandom_range(7);
      do_read = $urandom_range(3) != 0;
      do_write = $urandom_range(1) != 0;
      if (do_read && do_write && rbeat[2:1] == wbeat[2:1]) begin
        wbeat = wbeat ^ 2;
      end

      // a bad input for the collision assertion
      if (collide && cycle == CYCLES / 2) begin
        do_read = 1'b1;
        do_write = 1'b1;
        wbeat = rbeat ^ 1;
      end

      step(do_read, $urandom_range(127), rbeat, do_write, $urandom_range(127), wbeat);
    end

    // drain and hold
    repeat (3) begin
      step(0, 0, 0, 0, 0, 0);
    end

    if (enables != accesses) begin
      failed++;
      $error("%0d macro enables for %0d accesses", enables, accesses);
    end
    $display("replay_store: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "replay_store unit test failed");
    end
    $finish;
  end

endmodule
