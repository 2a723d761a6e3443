name,figure,value
flit_dll,bench_rx_pclk_per_flit,8
flit_dll,bench_tx_pclk_per_flit,8
flit_dll,cell_area_um2,11934.9
flit_dll,core_area_um2,54020.9
flit_dll,die_area_um2,55184.9
flit_dll,excepted_endpoints,24866
flit_dll,exceptions,58
flit_dll,hold_slack_ns,0.015117
flit_dll,max_delays_ns,7.8889
flit_dll,period_ns,0.8889
flit_dll,power_mw,104.641
flit_dll,setup_slack_ns,0.046776
flit_dll,synth_cells,67631
flit_dll,timed_endpoints,88226
flit_dll,wire_length_um,657834
