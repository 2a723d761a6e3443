module gate (
  input  logic a,
  input  logic b,
  output logic y
);

  // both inputs
  assign y = a & b;

endmodule
