name,figure,value
flit_dll,bench_rx_pclk_per_flit,8
flit_dll,bench_tx_pclk_per_flit,8
flit_dll,cell_area_um2,12620.5
flit_dll,core_area_um2,54020.9
flit_dll,die_area_um2,55184.9
flit_dll,excepted_endpoints,25002
flit_dll,exceptions,58
flit_dll,hold_slack_ns,0.012158
flit_dll,logic_power_mw,27.3025
flit_dll,max_delays_ns,7.8889
flit_dll,period_ns,0.8889
flit_dll,power_mw,98.9428
flit_dll,setup_slack_ns,0.069305
flit_dll,synth_cells,70258
flit_dll,timed_endpoints,89069
flit_dll,wire_length_um,675510
flit_dll_eco,bench_rx_pclk_per_flit,8
flit_dll_eco,bench_tx_pclk_per_flit,8
flit_dll_eco,cell_area_um2,12213.6
flit_dll_eco,core_area_um2,54020.9
flit_dll_eco,die_area_um2,55184.9
flit_dll_eco,excepted_endpoints,24890
flit_dll_eco,exceptions,58
flit_dll_eco,hold_slack_ns,0.015117
flit_dll_eco,max_delays_ns,7.8889
flit_dll_eco,period_ns,0.8889
flit_dll_eco,power_mw,104.846
flit_dll_eco,setup_slack_ns,0.043674
flit_dll_eco,synth_cells,69745
flit_dll_eco,timed_endpoints,88922
flit_dll_eco,wire_length_um,671543
flit_dll_metal,bench_rx_pclk_per_flit,8
flit_dll_metal,bench_tx_pclk_per_flit,8
flit_dll_metal,cell_area_um2,12598.4
flit_dll_metal,core_area_um2,54020.9
flit_dll_metal,die_area_um2,55184.9
flit_dll_metal,excepted_endpoints,25002
flit_dll_metal,exceptions,58
flit_dll_metal,hold_slack_ns,0.009721
flit_dll_metal,logic_power_mw,28.104
flit_dll_metal,max_delays_ns,7.8889
flit_dll_metal,period_ns,0.8889
flit_dll_metal,power_mw,99.7393
flit_dll_metal,setup_slack_ns,0.065885
flit_dll_metal,synth_cells,69816
flit_dll_metal,timed_endpoints,89069
flit_dll_metal,wire_length_um,705947
