module flit_dll (core_clk,
    data_in,
    data_out);
 input core_clk;
 input data_in;
 output data_out;

 wire clock_leaf;
 wire low;
 wire bit0;
 wire bit1;

 BUFx12f_ASAP7_75t_R clkbuf_leaf_0_core_clk (.A(core_clk),
    .Y(clock_leaf));
 TIELOx1_ASAP7_75t_R tie_0 (.L(low));
 SDFHx1_ASAP7_75t_R \u_unit.data[0]$_DFFE_PP_  (.CLK(clock_leaf),
    .D(data_in),
    .SE(low),
    .SI(low),
    .QN(bit0));
 SDFHx1_ASAP7_75t_R \u_unit.data[1]$_DFFE_PP_  (.CLK(clock_leaf),
    .D(bit0),
    .SE(low),
    .SI(low),
    .QN(bit1));
 SDFHx1_ASAP7_75t_R \u_unit.flag$_DFF_P_  (.CLK(clock_leaf),
    .D(bit1),
    .SE(low),
    .SI(low),
    .QN(data_out));
endmodule
