`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int ORDER_SHIFTS = 64;
  localparam real SCAN_PERIOD = 10.0;
  localparam real CORE_PERIOD = 0.8889;
  localparam real PCLK_PERIOD = 1.0;

  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic pclk_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wire host_in_ready;
  wire host_out_first;
  wire host_out_valid;
  wire pipe_tx_flit_start;
  wire pipe_tx_valid;
  wire trace_valid;
  wire [63:0] host_out_data;
  wire [255:0] pipe_tx_data;
  wire [255:0] trace_data;
  wire [18:0] trace_tag;

  flit_dll dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .host_in_first(1'b0),
    .host_in_ready(host_in_ready),
    .host_in_valid(1'b0),
    .host_out_first(host_out_first),
    .host_out_ready(1'b0),
    .host_out_valid(host_out_valid),
    .pclk(pclk),
    .pclk_rst_n(pclk_rst_n),
    .pipe_phy_ready(1'b0),
    .pipe_rx_flit_start(1'b0),
    .pipe_rx_valid(1'b0),
    .pipe_tx_flit_start(pipe_tx_flit_start),
    .pipe_tx_valid(pipe_tx_valid),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .trace_valid(trace_valid),
    .host_in_data(64'd0),
    .host_out_data(host_out_data),
    .pipe_rx_data(256'd0),
    .pipe_tx_data(pipe_tx_data),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .trace_data(trace_data),
    .trace_tag(trace_tag)
  );

  // each described flop's QN, from the scan chain description
  scan_shift_order order ();

  // fast clocks run through shift, as the protocol allows. They start only once test mode is set,
  // because outside it they clock every flop, which would then sample the change of scan_en and
  // the settling of the tied inputs with no timing relation to the clock.
  bit fast_running = 1'b0;

  initial begin
    wait (fast_running);
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    wait (fast_running);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][2 * MAX_LENGTH + 1];
  logic observed [CHAINS][2 * MAX_LENGTH];
  int shifts;
  int failures = 0;
  int order_errors [CHAINS];
  string order_first [CHAINS];

  // xorshift32, one stream a chain, so the pattern does not depend on the simulator
  function automatic bit [31:0] next_state(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // the output at shift t is the input of shift t - offset + 1, complemented when invert is set
  function automatic bit gives_back(int chain, int offset, bit complement);
    for (int t = offset - 1; t < shifts; t++) begin
      if (observed[chain][t] !== (pattern[chain][t - offset + 1] ^ complement)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // after shift t the flop at position k stores the bit shifted in at shift t - k, and QN drives
  // its complement
  task automatic check_order(int t);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < length[chain]; position++) begin
        logic expected;
        expected = ~(pattern[chain][t - position] ^ order.inverted[chain][position]);
        if (order.state_n[chain][position] !== expected) begin
          if (order_errors[chain] == 0) begin
            order_first[chain] = $sformatf("position %0d (%s) QN %b at shift %0d, expected %b", position,
                                           order.flop[chain][position], order.state_n[chain][position], t, expected);
          end
          order_errors[chain]++;
        end
      end
    end
  endtask

  // the tester drives scan_in 2 ns after the rising edge and strobes scan_out at 6 ns
  task automatic scan_cycle(int t);
    scan_clk = 1'b1;
    #2;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][t + 1];
    end
    #(SCAN_PERIOD / 2 - 2);
    scan_clk = 1'b0;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      observed[chain][t] = scan_out[chain];
    end
    if (t >= shifts - ORDER_SHIFTS) begin
      check_order(t);
    end
    #(SCAN_PERIOD / 2 - 1);
  endtask

  initial begin
    bit [31:0] state;
    int longest;
    int seed;

    // chains from the scan chain description
    longest = 0;
    seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("SCAN FAIL chain %0d has no +length or +invert", chain);
        $fatal(1);
      end
      invert[chain] = value[0];
      if (length[chain] < 2 || length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL chain %0d length %0d is out of range", chain, length[chain]);
        $fatal(1);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    void'($value$plusargs("seed=%d", seed));
    shifts = (2 * longest > longest + ORDER_SHIFTS) ? 2 * longest : longest + ORDER_SHIFTS;

    // a run with SDF shifts each chain through once and 64 bits more, in half the time, since the
    // zero-delay run has already told the offsets apart over twice the longest chain
    if ($test$plusargs("timed")) begin
      shifts = longest + ORDER_SHIFTS;
    end
    $display("SCAN %0d shifts, %s", shifts, $test$plusargs("timed") ? "timed" : "zero delay");

    // patterns
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101) ^ (chain << 24) ^ chain;
      for (int t = 0; t <= shifts; t++) begin
        state = next_state(state);
        pattern[chain][t] = state[31];
      end
    end

    // enter shift: scan_en first, then test_mode, both with scan_clk low, then the fast clocks
    #20;
    scan_en = 1'b1;
    #10;
    test_mode = 1'b1;
    #4;
    fast_running = 1'b1;
    #4;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    #2;

    // load every chain and unload it again, sampling each output before the next edge
    for (int t = 0; t < shifts; t++) begin
      scan_cycle(t);
    end

    // each chain must give its pattern back at exactly its length, and at no other offset; an
    // offset is judged on at least 64 bits, since a random pattern can match a few by chance
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int found = 0;
      automatic int found_offset = 0;
      automatic bit found_complement = 1'b0;
      automatic int errors = 0;
      for (int offset = 1; offset <= shifts - 64; offset++) begin
        for (int complement = 0; complement < 2; complement++) begin
          if (gives_back(chain, offset, complement[0])) begin
            found++;
            found_offset = offset;
            found_complement = complement[0];
          end
        end
      end
      for (int t = length[chain] - 1; t < shifts; t++) begin
        if (observed[chain][t] !== (pattern[chain][t - length[chain] + 1] ^ invert[chain])) begin
          if (errors < 4) begin
            $display("  chain %0d shift %0d: scan_out %b, expected %b", chain, t, observed[chain][t],
                     pattern[chain][t - length[chain] + 1] ^ invert[chain]);
          end
          errors++;
        end
      end
      if (found == 1 && found_offset == length[chain] && found_complement == invert[chain] && errors == 0) begin
        $display("SCAN chain %0d: length %0d, %s, %0d bits back as shifted in", chain, found_offset,
                 found_complement ? "inverting" : "not inverting", shifts - length[chain] + 1);
      end else begin
        $display("SCAN FAIL chain %0d: listed length %0d %s, %0d bits wrong at that length, %0d matching offsets%s",
                 chain, length[chain], invert[chain] ? "inverting" : "not inverting", errors, found,
                 found == 1 ? $sformatf(" (length %0d, %s)", found_offset,
                                        found_complement ? "inverting" : "not inverting") : "");
        failures++;
      end
    end

    // flop order, read in place at each of the last shifts
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (order_errors[chain] == 0) begin
        $display("SCAN chain %0d order: %0d flops in their described places at each of the last %0d shifts",
                 chain, length[chain], ORDER_SHIFTS);
      end else begin
        $display("SCAN FAIL chain %0d order: %0d wrong reads, first at %s", chain, order_errors[chain],
                 order_first[chain]);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d failed checks over %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $finish;
  end

endmodule
