module flit_dll(core_clk, pclk, scan_clk, scan_en, scan_in, scan_out, pipe_phy_ready, pipe_rx_valid, trace_valid);
  input core_clk;
  input pclk;
  input scan_clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input pipe_phy_ready;
  input pipe_rx_valid;
  output trace_valid;
  wire both;
  wire low;
  wire held;
  AND2x2_ASAP7_75t_R _000001_ (.A(pipe_phy_ready), .B(pipe_rx_valid), .Y(both));
  DFFHQNx1_ASAP7_75t_R \u_replay_seq.phy_ready_held$_DFF_P_  (.QN(held), .CLK(pclk), .D(both));
  INVx1_ASAP7_75t_R _000002_ (.A(held), .Y(trace_valid));
  TIELOx1_ASAP7_75t_R _000003_ (.L(low));
  BUFx2_ASAP7_75t_R _000004_ (.A(low), .Y(scan_out[0]));
endmodule
