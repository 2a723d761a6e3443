`timescale 1ns/1ps

module occ_tb;

  localparam real SCAN_PERIOD = 10.0;
  localparam real CORE_PERIOD = 0.8889;
  localparam real PCLK_PERIOD = 1.0;
  localparam int REQUESTS = 6;
  localparam real SCAN_QUIET = 4.0;
  localparam real CAPTURE_LOW = 20.0;
  localparam real WIDTH_LOW = 0.4;
  localparam real WIDTH_HIGH = 0.6;
  localparam real SPACING_TOLERANCE = 0.05;

  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  bit fast_running = 1'b0;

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
  wire [7:0] scan_out;

  flit_dll dut (
    .core_clk(core_clk),
    .core_rst_n(1'b0),
    .host_in_first(1'b0),
    .host_in_ready(host_in_ready),
    .host_in_valid(1'b0),
    .host_out_first(host_out_first),
    .host_out_ready(1'b0),
    .host_out_valid(host_out_valid),
    .pclk(pclk),
    .pclk_rst_n(1'b0),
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
    .scan_in(8'd0),
    .scan_out(scan_out),
    .trace_data(trace_data),
    .trace_tag(trace_tag)
  );

  realtime core_rise = 0;
  realtime pclk_rise = 0;
  realtime scan_rise = 0;

  // The tester stops a fast clock only after a whole pulse, and starts it with one. While one
  // domain captures, the other domain's fast clock is held low, because the capture
  // constraints cut the paths between the two asynchronous domains, and data crossing at
  // the two pulse pairs would land inside the flops' setup and hold windows.
  bit use_pclk;
  bit other_stopped = 1'b0;

  always begin
    if (fast_running && !(other_stopped && use_pclk)) begin
      core_clk = 1'b1;
      core_rise = $realtime;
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
      pclk_rise = $realtime;
      #(PCLK_PERIOD / 2);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2);
    end else begin
      @(fast_running or other_stopped);
    end
  end

  // the OCC output, at the mode mux cell
  wire core_occ_out = dut.\u_occ_core.u_mode_mux.u_cell .Y;
  wire pclk_occ_out = dut.\u_occ_pclk.u_mode_mux.u_cell .Y;

  bit timed;
  real fast_period;
  real shortest;
  real widest;
  wire occ_out = use_pclk ? pclk_occ_out : core_occ_out;

  string phase = "functional";

  int failures = 0;
  int occ_rises = 0;
  int scan_rises = 0;
  realtime last_rise = 0;
  realtime last_fall = 0;
  realtime narrowest_high = 1.0e9;
  realtime narrowest_low = 1.0e9;
  bit settled = 1'b0;

  // narrowest high and low time ending in each phase, and the delay from the clock edge
  realtime phase_high [string];
  realtime phase_low [string];
  realtime phase_delay [string];
  string phases [$] = '{"functional", "entering shift", "shift", "capture", "leaving shift"};

  // the pulses of the capture request under way
  realtime capture_rises [$];
  realtime capture_falls [$];
  realtime capture_high = 1.0e9;
  realtime capture_low = 1.0e9;
  realtime spacing_least = 1.0e9;
  realtime spacing_most = 0;
  int measured = 0;

  task automatic fail(string message);
    if (failures < 20) begin
      $display("OCC FAIL at %0.3f ns in %s: %s", $realtime, phase, message);
    end
    failures++;
  endtask

  // every edge of the OCC output: no high or low time under 40% of the fast period, anywhere
  always @(occ_out) begin
    if (settled && occ_out !== 1'b0 && occ_out !== 1'b1) begin
      fail($sformatf("output is %b", occ_out));
    end else if (occ_out === 1'b1) begin
      if (settled && $realtime - last_fall < shortest) begin
        fail($sformatf("low for %0.3f ns only", $realtime - last_fall));
      end
      if (settled && $realtime - last_fall < narrowest_low) narrowest_low = $realtime - last_fall;
      if (settled && (!phase_low.exists(phase) || $realtime - last_fall < phase_low[phase])) begin
        phase_low[phase] = $realtime - last_fall;
      end
      if (phase == "shift" && scan_clk !== 1'b1) begin
        fail("output rises in shift while scan_clk is low");
      end
      if (phase == "shift") begin
        phase_delay[phase] = $realtime - scan_rise;
      end else if (phase == "functional" || phase == "capture") begin
        phase_delay[phase] = $realtime - (use_pclk ? pclk_rise : core_rise);
      end
      if (phase == "capture") capture_rises.push_back($realtime);
      last_rise = $realtime;
      occ_rises++;
    end else if (occ_out === 1'b0) begin
      if (settled && $realtime - last_rise < shortest) begin
        fail($sformatf("high for %0.3f ns only", $realtime - last_rise));
      end
      if (settled && $realtime - last_rise < narrowest_high) narrowest_high = $realtime - last_rise;
      if (settled && (!phase_high.exists(phase) || $realtime - last_rise < phase_high[phase])) begin
        phase_high[phase] = $realtime - last_rise;
      end
      if (phase == "capture") capture_falls.push_back($realtime);
      last_fall = $realtime;
    end
  end

  always @(posedge scan_clk) begin
    scan_rises++;
  end

  task automatic scan_pulses(int count);
    repeat (count) begin
      scan_clk = 1'b1;
      scan_rise = $realtime;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 2);
    end
  endtask

  // shift passes scan_clk and nothing else
  task automatic shift(int count);
    int occ_before;
    int scan_before;
    phase = "shift";
    occ_before = occ_rises;
    scan_before = scan_rises;
    #(SCAN_QUIET);
    scan_pulses(count);
    #(SCAN_QUIET);
    if (occ_rises - occ_before != count || scan_rises - scan_before != count) begin
      fail($sformatf("%0d output pulses for %0d scan_clk pulses", occ_rises - occ_before, count));
    end
  endtask

  // a capture request: scan_en falls and rises again with scan_clk held low around both edges, and
  // the OCC must give two full pulses one fast period apart
  task automatic capture(int request, real phase_offset);
    int occ_before;
    realtime start;
    realtime high [2];
    realtime low;
    realtime spacing;
    #(phase_offset);
    phase = "capture";
    occ_before = occ_rises;
    capture_rises.delete();
    capture_falls.delete();
    other_stopped = 1'b1;
    #(SCAN_QUIET);
    start = $realtime;
    scan_en = 1'b0;
    #(CAPTURE_LOW);
    scan_en = 1'b1;
    #(SCAN_QUIET);
    other_stopped = 1'b0;
    if (occ_rises - occ_before != 2 || capture_rises.size() != 2 || capture_falls.size() != 2) begin
      fail($sformatf("request %0d gave %0d pulses", request, occ_rises - occ_before));
      return;
    end
    high[0] = capture_falls[0] - capture_rises[0];
    high[1] = capture_falls[1] - capture_rises[1];
    low = capture_rises[1] - capture_falls[0];
    spacing = capture_rises[1] - capture_rises[0];
    foreach (high[pulse]) begin
      if (high[pulse] < shortest || high[pulse] > widest) begin
        fail($sformatf("request %0d pulse %0d is high for %0.3f ns, not a full pulse", request, pulse, high[pulse]));
      end
      if (high[pulse] < capture_high) capture_high = high[pulse];
    end
    if (low < shortest || low > widest) begin
      fail($sformatf("request %0d is low for %0.3f ns between its pulses", request, low));
    end
    if (spacing < (1.0 - SPACING_TOLERANCE) * fast_period || spacing > (1.0 + SPACING_TOLERANCE) * fast_period) begin
      fail($sformatf("request %0d gave pulses %0.3f ns apart, not at the fast clock's rate", request, spacing));
    end
    measured++;
    if (low < capture_low) capture_low = low;
    if (spacing < spacing_least) spacing_least = spacing;
    if (spacing > spacing_most) spacing_most = spacing;
    $display("OCC request %0d at %0.3f ns: 2 pulses, high %0.3f and %0.3f ns, low %0.3f ns between, %0.3f ns apart",
             request, start, high[0], high[1], low, spacing);
  endtask

  // scan_en and test_mode change only while scan_clk and the fast clocks are stopped low, scan_en
  // ahead of test_mode on the way in and after it on the way out. Outside test mode every scan
  // flop samples scan_en on a running functional clock, which a free change would violate.
  task automatic set_test_mode(bit value);
    #(SCAN_QUIET);
    fast_running = 1'b0;
    #(SCAN_QUIET);
    if (value) begin
      scan_en = 1'b1;
      #(SCAN_QUIET);
    end
    test_mode = value;
    #(SCAN_QUIET);
    if (!value) begin
      scan_en = 1'b0;
      #(SCAN_QUIET);
    end
    fast_running = 1'b1;
  endtask

  initial begin
    string occ;
    if (!$value$plusargs("occ=%s", occ) || !(occ == "core" || occ == "pclk")) begin
      $display("OCC FAIL +occ=core or +occ=pclk is needed");
      $fatal(1);
    end
    use_pclk = (occ == "pclk");
    timed = $test$plusargs("timed");
    fast_period = use_pclk ? PCLK_PERIOD : CORE_PERIOD;
    shortest = WIDTH_LOW * fast_period;
    widest = WIDTH_HIGH * fast_period;
    $display("OCC u_occ_%s, %s, fast period %0.4f ns, shortest high or low %0.4f ns", occ,
             timed ? "timed" : "zero delay", fast_period, shortest);

    // functional, with the fast clocks held until the tied inputs have settled through the logic
    #5;
    fast_running = 1'b1;
    settled = 1'b1;
    #20;

    for (int round = 0; round < 2; round++) begin
      phase = "entering shift";
      set_test_mode(1'b1);
      shift(4);

      // the requests fall at different phases of the fast clocks
      for (int request = 0; request < REQUESTS; request++) begin
        capture(round * REQUESTS + request, 0.137 * request);
        shift(3);
      end

      phase = "leaving shift";
      set_test_mode(1'b0);
      #(SCAN_QUIET);
      phase = "functional";
      #20;
    end

    if (measured > 0) begin
      $display("OCC capture pulses: narrowest high %0.3f ns, narrowest low %0.3f ns, %0.3f to %0.3f ns apart, %0d of %0d requests",
               capture_high, capture_low, spacing_least, spacing_most, measured, 2 * REQUESTS);
    end else begin
      $display("OCC capture pulses: none measured, %0d requests", 2 * REQUESTS);
    end
    $display("OCC narrowest high %0.3f ns, narrowest low %0.3f ns, over the whole run", narrowest_high, narrowest_low);
    foreach (phases[index]) begin
      $display("OCC in %s: narrowest high %s, narrowest low %s, delay from the clock edge %s", phases[index],
               phase_high.exists(phases[index]) ? $sformatf("%0.3f ns", phase_high[phases[index]]) : "none",
               phase_low.exists(phases[index]) ? $sformatf("%0.3f ns", phase_low[phases[index]]) : "none",
               phase_delay.exists(phases[index]) ? $sformatf("%0.3f ns", phase_delay[phases[index]]) : "not measured");
    end

    // with SDF every cell on the way from a clock pin to the OCC output has a delay
    if (timed) begin
      foreach (phase_delay[name]) begin
        if (phase_delay[name] <= 0.0) begin
          phase = name;
          fail("the output follows its clock with no delay, so the SDF did not time the OCC");
        end
      end
      if (phase_delay.size() != 3) begin
        fail($sformatf("a delay was measured in %0d of 3 phases", phase_delay.size()));
      end
    end
    if (failures == 0) begin
      $display("OCC PASS u_occ_%s", occ);
    end else begin
      $display("OCC FAIL u_occ_%s, %0d failures", occ, failures);
      $fatal(1);
    end
    $finish;
  end

endmodule
