module rx_line_checks (
  input logic clk,
  input logic rst,
  input logic phy_ready,
  input logic input_ready,
  input logic input_valid,
  input logic in_flit
);

  logic started = 1'b0;
  logic ready_unreset;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    ready_unreset <= phy_ready;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // input_ready as it would be without its reset: wherever the two differ, the flag is
  // read only together with input_valid or in_flit, and both are low
  always_comb begin
    if (started && input_ready != ready_unreset) begin
      assert (!input_valid && !in_flit);
    end
  end

endmodule

bind rx_line rx_line_checks u_checks (
  .clk(clk),
  .rst(rst),
  .phy_ready(phy_ready),
  .input_ready(input_ready),
  .input_valid(input_valid),
  .in_flit(in_flit)
);
