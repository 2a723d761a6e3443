module flit_dll(pclk, pipe_phy_ready, trace_valid);
  input pclk;
  input pipe_phy_ready;
  output trace_valid;
  wire held;
  wire seen;
  wire inverted;
  DFFHQNx1_ASAP7_75t_R \u_replay_seq.phy_ready_held$_DFF_P_  (.QN(held), .CLK(pclk), .D(pipe_phy_ready));
  INVx1_ASAP7_75t_R _000002_ (.A(held), .Y(inverted));
  DFFHQNx1_ASAP7_75t_R \u_rx_line.seen$_DFF_P_  (.QN(seen), .CLK(pclk), .D(inverted));
  INVx1_ASAP7_75t_R _000001_ (.A(seen), .Y(trace_valid));
endmodule
