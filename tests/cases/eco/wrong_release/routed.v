module flit_dll (pclk,
    pipe_phy_ready,
    scan_en,
    trace_valid,
    scan_in,
    scan_out);
 input pclk;
 input pipe_phy_ready;
 input scan_en;
 output trace_valid;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire held;
 wire held_n;
 wire seen;
 SDFHx1_ASAP7_75t_R \u_replay_seq.phy_ready_held$_DFF_P_  (.CLK(pclk),
    .QN(held),
    .D(pipe_phy_ready),
    .SE(scan_en),
    .SI(scan_in[0]));
 INVx1_ASAP7_75t_R _000003_ (.A(held),
    .Y(held_n));
 SDFHx1_ASAP7_75t_R \u_rx_line.seen$_DFF_P_  (.CLK(pclk),
    .QN(seen),
    .D(held_n),
    .SE(scan_en),
    .SI(held));
 INVx1_ASAP7_75t_R _000001_ (.A(seen),
    .Y(trace_valid));
 BUFx2_ASAP7_75t_R output1 (.A(seen),
    .Y(scan_out[0]));
endmodule
