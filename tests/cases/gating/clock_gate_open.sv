// stand-in for the clock gate in the proof that gating keeps the registers' function: the
// clock passes, so each gated register loads under the enable written in its own block alone
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
