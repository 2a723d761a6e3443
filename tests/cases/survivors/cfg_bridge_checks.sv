module cfg_bridge_checks (
  input logic line_clk,
  input logic line_clear,
  input logic line_start,
  input logic held_write,
  input logic lreg_valid,
  input logic lreg_write
);

  logic started = 1'b0;
  logic write_set;

  // lreg_write as it would be with a clear value of 1
  always_ff @(posedge line_clk) begin
    started <= 1'b1;
    if (line_clear) begin
      write_set <= 1'b1;
    end else if (line_start) begin
      write_set <= held_write;
    end
  end

  always_comb begin
    if (started && lreg_valid) begin
      assert (lreg_write == write_set);
    end
  end

endmodule

bind cfg_bridge cfg_bridge_checks u_checks (
  .line_clk(line_clk),
  .line_clear(line_clear),
  .line_start(line_start),
  .held_write(held_write),
  .lreg_valid(lreg_valid),
  .lreg_write(lreg_write)
);
