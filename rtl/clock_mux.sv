module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // kit cells, so that the generated clock has a fixed pin and synthesis keeps the structure
  INVx1_ASAP7_75t_R u_select_inv (
    .A(select),
    .Y(select_n)
  );

  AO22x1_ASAP7_75t_R u_cell (
    .A1(clk0),
    .A2(select_n),
    .B1(clk1),
    .B2(select),
    .Y(clk_out)
  );

endmodule
