`timescale 1ns/1ps

module reset_xcheck_tb;

  import flit_dll_pkg::*;

  logic         core_clk = 1'b0;
  logic         pclk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         pclk_rst_n = 1'b0;
  logic [7:0]   scan_out;
  logic [255:0] pipe_tx_data;
  logic         pipe_tx_valid;
  logic         pipe_tx_flit_start;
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

  flit_dll dut (
    .core_clk(core_clk),
    .pclk(pclk),
    .scan_clk(1'b0),
    .core_rst_n(core_rst_n),
    .pclk_rst_n(pclk_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .pipe_tx_data(pipe_tx_data),
    .pipe_tx_valid(pipe_tx_valid),
    .pipe_tx_flit_start(pipe_tx_flit_start),
    .pipe_rx_data('0),
    .pipe_rx_valid(1'b0),
    .pipe_rx_flit_start(1'b0),
    .pipe_phy_ready(1'b1),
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
    .host_out_ready(1'b1)
  );

  initial forever #0.4444 core_clk = ~core_clk;
  initial forever #0.5 pclk = ~pclk;

  bit checking = 0;
  int unknown_cycles = 0;

  // every output but the data buses and the scan outputs; trace_tag is qualified by trace_valid
  always @(posedge pclk) begin
    if (checking && ($isunknown({pipe_tx_valid, pipe_tx_flit_start, trace_valid})
                     || (trace_valid === 1'b1 && $isunknown(trace_tag)))) begin
      unknown_cycles++;
      if (unknown_cycles <= 4)
        $display("[%0t] line output unknown: tx_valid %b, tx_flit_start %b, trace_valid %b, trace_tag %h",
                 $time, pipe_tx_valid, pipe_tx_flit_start, trace_valid, trace_tag);
    end
  end

  always @(posedge core_clk) begin
    if (checking && $isunknown({host_in_ready, host_out_valid, host_out_first})) begin
      unknown_cycles++;
      if (unknown_cycles <= 4)
        $display("[%0t] host output unknown: in_ready %b, out_valid %b, out_first %b",
                 $time, host_in_ready, host_out_valid, host_out_first);
    end
  end

  task automatic host_put(logic [63:0] word, bit first);
    host_in_data = word;
    host_in_first = first;
    host_in_valid = 1'b1;
    do @(posedge core_clk); while (host_in_ready !== 1'b1);
    #0.1;
    host_in_valid = 1'b0;
    host_in_first = 1'b0;
  endtask

  initial begin
    // reset has acted once both synchronizers have passed it on
    repeat (4) @(posedge pclk);
    #0.1;
    checking = 1;
    repeat (20) @(posedge pclk);
    #0.1;
    core_rst_n = 1'b1;
    pclk_rst_n = 1'b1;
    repeat (100) @(posedge pclk);

    // a read and a line access, so the response paths leave reset state
    host_put({OP_READ, SPACE_CORE, 8'd0, 32'h0, REG_ID}, 1);
    host_put({OP_READ, SPACE_LINE, 8'd0, 32'h0, 8'h00, LREG_TX_STATUS}, 1);
    repeat (300) @(posedge pclk);

    if (unknown_cycles == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d cycles with a control output unknown after reset", unknown_cycles);
    end
    $finish;
  end

endmodule
