module flit_dll (core_clk,
    pclk,
    pipe_phy_ready,
    pipe_rx_valid,
    scan_clk,
    scan_en,
    trace_valid,
    scan_in,
    scan_out);
 input core_clk;
 input pclk;
 input pipe_phy_ready;
 input pipe_rx_valid;
 input scan_clk;
 input scan_en;
 output trace_valid;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire either;
 wire held;
 OR2x2_ASAP7_75t_R eco_000001_ (.A(pipe_phy_ready),
    .B(pipe_rx_valid),
    .Y(either));
 SDFHx1_ASAP7_75t_R \u_replay_seq.phy_ready_held$_DFF_P_  (.CLK(pclk),
    .QN(held),
    .D(either),
    .SE(scan_en),
    .SI(scan_in[0]));
 INVx1_ASAP7_75t_R _000002_ (.A(held),
    .Y(trace_valid));
 BUFx2_ASAP7_75t_R output1 (.A(held),
    .Y(scan_out[0]));
endmodule
