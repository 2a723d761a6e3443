# times in ps, loads in fF

# core_clk
create_clock -name core_clk -period 888.9 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# pclk
create_clock -name pclk -period 1000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# functional mode: both OCCs pass their fast clock through the bypass input
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# PIPE receive and transmit
set line_outside [at_mean_arrival pclk]
set_input_delay {*}$line_outside -max 400 [get_ports {pipe_rx_data* pipe_rx_valid pipe_rx_flit_start pipe_phy_ready}]
set_input_delay {*}$line_outside -min 0 [get_ports {pipe_rx_data* pipe_rx_valid pipe_rx_flit_start pipe_phy_ready}]
set_output_delay {*}$line_outside -max 400 [get_ports pipe_tx_*]
set_output_delay {*}$line_outside -min 0 [get_ports pipe_tx_*]

# receive trace
set_output_delay {*}$line_outside -max 450 [get_ports trace_*]
set_output_delay {*}$line_outside -min 0 [get_ports trace_*]

# host streams
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 440 [get_ports {host_in_data* host_in_valid host_in_first host_out_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {host_in_data* host_in_valid host_in_first host_out_ready}]
set_output_delay {*}$core_outside -max 440 [get_ports {host_in_ready host_out_data* host_out_valid host_out_first}]
set_output_delay {*}$core_outside -min 0 [get_ports {host_in_ready host_out_data* host_out_valid host_out_first}]

# scan ports
# The scan ports are idle in this mode. scan_in reaches only SI pins, which a low SE
# ignores, and scan_out follows the last flop of a chain, which nothing samples. They get a
# bound of one core_clk period and no hold check.
set_input_delay 0 -clock core_clk [get_ports scan_in*]
set_max_delay 888.9 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_output_delay 0 -clock core_clk [get_ports scan_out*]
set_max_delay 888.9 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# resets
# Both resets are asynchronous and enter 2-flop synchronizers, so they get a bound of one
# period of their clock instead of a budget, and no hold check.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_max_delay 888.9 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay 0 -clock pclk [get_ports pclk_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports pclk_rst_n]
set_false_path -hold -from [get_ports pclk_rst_n]

# crossings between core_clk and pclk
# Every crossing bit gets a bound of one core_clk period, the shorter one, and no hold
# check. The bits of a Gray pointer then land less than one receiving period apart, so a
# synchronized pointer is at most one step behind. Held data is captured two receiving
# periods after its toggle reaches the synchronizer at the earliest.

# tx_fifo write pointer
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_tx_fifo.g_write_gray_sync*.u_sync.stage1*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_tx_fifo.g_write_gray_sync*.u_sync.stage1*/D]

# tx_fifo read pointer
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks pclk] -to [get_pins u_tx_fifo.g_read_gray_sync*.u_sync.stage1*/D]
set_false_path -hold -from [get_clocks pclk] -to [get_pins u_tx_fifo.g_read_gray_sync*.u_sync.stage1*/D]

# The FIFO words need no exception. The macro view has no arc from wclk to rdata_out, so
# the timer sees no path from a write to the read data. pclk reads a word only after the
# write pointer that covers it has passed the synchronizer.

# cfg_bridge request toggle
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_cfg_bridge.u_request_sync.stage1*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_cfg_bridge.u_request_sync.stage1*/D]

# cfg_bridge request fields, held from the toggle until the acknowledge returns
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_cfg_bridge.lreg_write*/D u_cfg_bridge.lreg_space*/D u_cfg_bridge.lreg_address*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_cfg_bridge.lreg_write*/D u_cfg_bridge.lreg_space*/D u_cfg_bridge.lreg_address*/D}]

# cfg_bridge acknowledge toggle
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks pclk] -to [get_pins u_cfg_bridge.u_acknowledge_sync.stage1*/D]
set_false_path -hold -from [get_clocks pclk] -to [get_pins u_cfg_bridge.u_acknowledge_sync.stage1*/D]

# cfg_bridge read data, held with the acknowledge
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks pclk] -to [get_pins u_cfg_bridge.read_data*/D]
set_false_path -hold -from [get_clocks pclk] -to [get_pins u_cfg_bridge.read_data*/D]

# link_reset flag and acknowledge of the core side
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_link_reset.u_core_*_sync.stage1*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_link_reset.u_core_*_sync.stage1*/D]

# link_reset hold, flag and acknowledge of the line side
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks pclk] -to [get_pins u_link_reset.u_line_*_sync.stage1*/D]
set_false_path -hold -from [get_clocks pclk] -to [get_pins u_link_reset.u_line_*_sync.stage1*/D]
