module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic rst_n_synced;

  sync_2ff u_sync (
    .clk(clk),
    .data_in(rst_n),
    .data_out(rst_n_synced)
  );

  // test mode takes the reset pin directly, so the tester controls it in shift and capture
  assign rst = test_mode ? ~rst_n : ~rst_n_synced;

endmodule
