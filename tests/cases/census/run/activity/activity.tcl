set "::so::activity(core_clk)" {2.25e+09 0.5}
set "::so::activity(data_in)" {1.0e+08 0.3}
set "::so::activity(clkbuf_leaf_0_core_clk.A)" {2.25e+09 0.5}
set "::so::activity(clkbuf_leaf_0_core_clk.Y)" {2.25e+09 0.5}
set "::so::activity(tie_0.L)" {0 0}
set "::so::activity(u_unit.data\[0\]\$_DFFE_PP_.CLK)" {2.25e+09 0.5}
set "::so::activity(u_unit.data\[0\]\$_DFFE_PP_.D)" {0 0}
set "::so::activity(u_unit.data\[0\]\$_DFFE_PP_.QN)" {0 1}
set "::so::activity(u_unit.data\[1\]\$_DFFE_PP_.CLK)" {2.25e+09 0.5}
set "::so::activity(u_unit.data\[1\]\$_DFFE_PP_.D)" {0 1}
set "::so::activity(u_unit.data\[1\]\$_DFFE_PP_.QN)" {1.125e+08 0.4}
set "::so::activity(u_unit.flag\$_DFF_P_.CLK)" {2.25e+09 0.5}
set "::so::activity(u_unit.flag\$_DFF_P_.D)" {1.125e+08 0.4}
set "::so::activity(u_unit.flag\$_DFF_P_.QN)" {5.625e+08 0.5}
foreach {name rates} [array get ::so::activity] {
    sta::set_power_pin_activity [get_pins $name] {*}$rates
}
