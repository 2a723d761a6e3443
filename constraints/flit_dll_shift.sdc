# times in ps, loads in fF

# core_clk, which runs only the OCC controllers in shift
create_clock -name core_clk -period 888.9 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# pclk, likewise
create_clock -name pclk -period 1000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# scan_clk, through both OCCs to every chain
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode: the test and mode muxes pass scan_clk, and every scan flop takes SI
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only, so their delays get 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeregfile_64x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# scan chains
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 1000 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# functional ports and resets
# The tester holds the functional inputs and both resets steady while it shifts and does
# not strobe the functional outputs. They get a bound of 6 ns, the window that a scan port
# has, and no hold check.
set_input_delay 0 -clock scan_clk [get_ports {pipe_rx_* pipe_phy_ready host_in_data* host_in_valid host_in_first host_out_ready core_rst_n pclk_rst_n}]
set_max_delay 6000 -ignore_clock_latency -from [get_ports {pipe_rx_* pipe_phy_ready host_in_data* host_in_valid host_in_first host_out_ready core_rst_n pclk_rst_n}]
set_false_path -hold -from [get_ports {pipe_rx_* pipe_phy_ready host_in_data* host_in_valid host_in_first host_out_ready core_rst_n pclk_rst_n}]
set_output_delay 0 -clock scan_clk [get_ports {pipe_tx_* trace_* host_in_ready host_out_data* host_out_valid host_out_first}]
set_max_delay 6000 -ignore_clock_latency -to [get_ports {pipe_tx_* trace_* host_in_ready host_out_data* host_out_valid host_out_first}]
set_false_path -hold -to [get_ports {pipe_tx_* trace_* host_in_ready host_out_data* host_out_valid host_out_first}]
