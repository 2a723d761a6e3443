`timescale 1ns/1ps

module capture_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam real SCAN_PERIOD = 10.0;
  localparam real CORE_PERIOD = 0.8889;
  localparam real PCLK_PERIOD = 1.0;
  localparam real SCAN_QUIET = 4.0;
  localparam real CAPTURE_LOW = 20.0;
  localparam string PASSED [4] = '{"no pulse", "the first pulse only", "the second pulse only", "both pulses"};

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

  // clock gates and unknown sources of the netlist
  capture_taps taps ();

  // fast clocks as in the OCC bench: they run from test mode on, and the other domain's clock is
  // stopped low after a whole pulse while one domain captures
  bit fast_running = 1'b0;
  bit use_pclk;
  bit other_stopped = 1'b0;

  always begin
    if (fast_running && !(other_stopped && use_pclk)) begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2);
    end else begin
      @(fast_running or other_stopped);
    end
  end

  always begin
    if (fast_running && !(other_stopped && !use_pclk)) begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2);
    end else begin
      @(fast_running or other_stopped);
    end
  end

  // pulses at each OCC output while capturing
  wire core_occ_out = dut.\u_occ_core.u_mode_mux.u_cell .Y;
  wire pclk_occ_out = dut.\u_occ_pclk.u_mode_mux.u_cell .Y;
  bit counting = 1'b0;
  int core_pulses = 0;
  int pclk_pulses = 0;

  always @(posedge core_occ_out) begin
    if (counting) core_pulses++;
  end

  always @(posedge pclk_occ_out) begin
    if (counting) pclk_pulses++;
  end

  int length [CHAINS];
  int shifts;
  logic pattern [CHAINS][MAX_LENGTH];
  logic unloaded [CHAINS][MAX_LENGTH];
  int failures = 0;

  // xorshift32, one stream a chain, as in the scan shift bench
  function automatic bit [31:0] next_state(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic string bit_text(logic value);
    return value === 1'b1 ? "1" : value === 1'b0 ? "0" : "x";
  endfunction

  // the tester drives scan_in 2 ns after the rising edge and strobes scan_out before the next one
  task automatic scan_cycle(int t, bit load);
    scan_clk = 1'b1;
    #2;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = (load && t + 1 < shifts) ? pattern[chain][t + 1] : 1'b0;
    end
    #(SCAN_PERIOD / 2 - 2);
    scan_clk = 1'b0;
    #1;
    if (!load && t + 1 < shifts) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        unloaded[chain][t + 1] = scan_out[chain];
      end
    end
    #(SCAN_PERIOD / 2 - 1);
  endtask

  // one capture request, with scan_clk low around both edges of scan_en; the sources of the
  // unknown group are X from before the request until after it
  task automatic capture(string group);
    other_stopped = 1'b1;
    #(SCAN_QUIET);
    if (group != "") taps.set_unknown(group);
    counting = 1'b1;
    #(SCAN_QUIET);
    scan_en = 1'b0;
    #(CAPTURE_LOW);
    scan_en = 1'b1;
    #(SCAN_QUIET);
    counting = 1'b0;
    if (group != "") taps.release_unknown(group);
    other_stopped = 1'b0;
    #(SCAN_QUIET);
  endtask

  initial begin
    string occ;
    string unknown;
    string group;
    string output_file;
    bit [31:0] state;
    int seed;
    int file;
    int gate_counts [4];
    int passed;

    if (!$value$plusargs("occ=%s", occ) || !(occ == "core" || occ == "pclk")) begin
      $display("CAPTURE FAIL +occ=core or +occ=pclk is needed");
      $fatal(1);
    end
    if (!$value$plusargs("captured=%s", output_file)) begin
      $display("CAPTURE FAIL +captured=FILE is needed");
      $fatal(1);
    end
    use_pclk = (occ == "pclk");
    unknown = "";
    void'($value$plusargs("unknown=%s", unknown));
    group = (unknown == "other") ? "" : unknown;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));

    // chains from the scan chain description; one load fills the longest
    shifts = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("CAPTURE FAIL chain %0d has no +length", chain);
        $fatal(1);
      end
      if (length[chain] < 2 || length[chain] > MAX_LENGTH) begin
        $display("CAPTURE FAIL chain %0d length %0d is out of range", chain, length[chain]);
        $fatal(1);
      end
      shifts = (length[chain] > shifts) ? length[chain] : shifts;
    end
    $display("CAPTURE u_occ_%s, %s, seed %0d, %0d shifts each way, unknown %s", occ,
             $test$plusargs("timed") ? "timed" : "zero delay", seed, shifts, unknown == "" ? "none" : unknown);

    // patterns, once the taps have their names; with the other domain unknown its chains are
    // loaded with X
    #20;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101) ^ (chain << 24) ^ chain;
      for (int t = 0; t < shifts; t++) begin
        state = next_state(state);
        pattern[chain][t] = (unknown == "other" && taps.chain_domain[chain] != occ) ? 1'bx : state[31];
      end
    end

    // enter test mode with every clock stopped, then take the resets off, so that the reset pins,
    // which reach the registers directly in test mode, leave the captured data alone
    scan_en = 1'b1;
    #10;
    test_mode = 1'b1;
    #4;
    core_rst_n = 1'b1;
    pclk_rst_n = 1'b1;
    #4;
    fast_running = 1'b1;
    #4;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    #2;

    // load
    for (int t = 0; t < shifts; t++) begin
      scan_cycle(t, 1'b1);
    end
    #(SCAN_QUIET);

    capture(group);

    // unload, the first bit before any edge
    for (int chain = 0; chain < CHAINS; chain++) begin
      unloaded[chain][0] = scan_out[chain];
    end
    for (int t = 0; t < shifts; t++) begin
      scan_cycle(t, 1'b0);
    end

    // pulses and clock gates
    if ((use_pclk ? pclk_pulses : core_pulses) != 2 || (use_pclk ? core_pulses : pclk_pulses) != 0) begin
      $display("CAPTURE FAIL %0d pulses of core_clk_occ and %0d of pclk_occ, expected 2 of %s only",
               core_pulses, pclk_pulses, use_pclk ? "pclk_occ" : "core_clk_occ");
      failures++;
    end else begin
      $display("CAPTURE 2 pulses of %s, none of the stopped domain", use_pclk ? "pclk_occ" : "core_clk_occ");
    end
    gate_counts = '{0, 0, 0, 0};
    for (int gate = 0; gate < taps.GATES; gate++) begin
      if (taps.gate_domain[gate] != occ) begin
        if (taps.gate_pulses[gate] != 0) begin
          $display("CAPTURE FAIL gate %s of the stopped domain passed %0d pulses", taps.gate_name[gate],
                   taps.gate_pulses[gate]);
          failures++;
        end
      end else if (taps.gate_pulses[gate] > 2) begin
        $display("CAPTURE FAIL gate %s passed %0d pulses", taps.gate_name[gate], taps.gate_pulses[gate]);
        failures++;
      end else begin
        // none, the first only, the second only, both
        passed = (taps.gate_pulses[gate] == 2) ? 3 : (taps.gate_pulses[gate] == 1) ? taps.gate_last[gate] : 0;
        gate_counts[passed]++;
        $display("CAPTURE gate %s passed %s", taps.gate_name[gate], PASSED[passed]);
      end
    end
    $display("CAPTURE clock gates of %s: %0d passed both pulses, %0d the first only, %0d the second only, %0d none",
             occ, gate_counts[3], gate_counts[1], gate_counts[2], gate_counts[0]);

    // streams, as shifted in and as unloaded
    file = $fopen(output_file, "w");
    if (file == 0) begin
      $display("CAPTURE FAIL cannot write %s", output_file);
      $fatal(1);
    end
    $fdisplay(file, "shifts %0d", shifts);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $fwrite(file, "loaded %0d ", chain);
      for (int t = 0; t < shifts; t++) $fwrite(file, "%s", bit_text(pattern[chain][t]));
      $fwrite(file, "\nunloaded %0d ", chain);
      for (int t = 0; t < shifts; t++) $fwrite(file, "%s", bit_text(unloaded[chain][t]));
      $fwrite(file, "\n");
    end
    $fclose(file);

    if (failures == 0) begin
      $display("CAPTURE PASS u_occ_%s, written to %s", occ, output_file);
    end else begin
      $display("CAPTURE FAIL u_occ_%s, %0d failures", occ, failures);
      $fatal(1);
    end
    $finish;
  end

endmodule
