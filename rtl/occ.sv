module occ (
  input  logic fast_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  logic scan_en_synced;
  logic scan_en_last;
  logic [1:0] pulse_state;
  logic capture_enable;
  logic gated_fast_clk;
  logic test_clk;

  // controller, on the ungated fast clock and kept out of the scan chains
  sync_2ff u_scan_en_sync (
    .clk(fast_clk),
    .data_in(scan_en),
    .data_out(scan_en_synced)
  );

  // a falling synchronized scan_en opens the gate for exactly two cycles
  always_ff @(posedge fast_clk) begin
    if (!test_mode) begin
      scan_en_last <= 1'b1;
      pulse_state <= 2'd0;
    end else begin
      scan_en_last <= scan_en_synced;
      if (scan_en_synced) begin
        pulse_state <= 2'd0;
      end else if (scan_en_last) begin
        pulse_state <= 2'd1;
      end else if (pulse_state != 2'd0 && pulse_state != 2'd3) begin
        pulse_state <= pulse_state + 2'd1;
      end
    end
  end

  assign capture_enable = (pulse_state == 2'd1) || (pulse_state == 2'd2);

  // capture gate
  clock_gate u_capture_gate (
    .clk(fast_clk),
    .enable(capture_enable),
    .test_enable(1'b0),
    .gated_clk(gated_fast_clk)
  );

  // scan_en selects shift or capture; it changes only while both inputs are low
  clock_mux u_test_mux (
    .clk0(gated_fast_clk),
    .clk1(scan_clk),
    .select(scan_en),
    .clk_out(test_clk)
  );

  // functional bypass, so no gate with a constant enable stands in the functional path
  clock_mux u_mode_mux (
    .clk0(fast_clk),
    .clk1(test_clk),
    .select(test_mode),
    .clk_out(clk_out)
  );

endmodule
