# times in ps, loads in fF
# test_mode and scan_en stay free here, so that synthesis and layout time and repair the
# functional and the shift paths together; the sign-off modes hold them by case analysis

# core_clk
create_clock -name core_clk -period 888.9 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# pclk
create_clock -name pclk -period 1000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# scan_clk and the fast clocks meet only at the OCC muxes, which pass one of them at a time.
# This also leaves scan_en into the OCC synchronizers untimed, which the sign-off modes hold
# constant.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk pclk}]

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

# scan ports and scan enable
set scan_outside [at_mean_arrival scan_clk]
set scan_input_latest 4000
set_input_delay {*}$scan_outside -max $scan_input_latest [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 1000 [get_ports {scan_in* scan_en}]
# The latest scan_en edge counts from the scan_clk edge at the port, not at the registers, so
# that its bounds below leave the clock tree out.
set_input_delay -clock scan_clk -max $scan_input_latest [get_ports scan_en]
set_output_delay {*}$scan_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# test controls
# test_mode is set before the clocks start and never moves while they run
set_false_path -from [get_ports test_mode]
# the tester moves scan_en only while both inputs of the test mux are low; synthesis infers no
# gating checks and does not read the command
if {![info exists flow_stage] || $flow_stage ne "synthesis"} {
    set_disable_inferred_clock_gating [get_cells {u_occ_core.u_test_mux.u_cell u_occ_pclk.u_test_mux.u_cell}]
}

# scan enable against the capture protocol
# A falling scan_en must reach every SE pin and OCC test mux select of a domain within three
# periods of its fast clock less the setup uncertainty, and a rising one within 3,700 ps,
# because the capture pulses and the next shift edge follow that closely. The bounds count
# from the scan_clk edge like the input delay, so its 4,000 ps are added. The SE pins of the
# functional clock gates are found behind each OCC output. The synchronizer first stages get
# no bound here, since the clock groups cut scan_clk from the fast clocks, and check-scan-enable
# holds them to theirs.
proc scan_enable_loads {clock occ} {
    set gates [get_cells -quiet -filter "ref_name =~ ICG*" [get_fanout -from [get_pins $occ.u_mode_mux.u_cell/Y] -only_cells]]
    concat [get_pins -quiet -of_objects [concat [all_registers -clock $clock] $gates] -filter "name == SE"] \
        [get_pins [list $occ.u_test_mux.u_cell/A2 $occ.u_test_mux.u_cell/B2]]
}
if {![info exists flow_stage] || $flow_stage ne "synthesis"} {
    set core_scan_enable [scan_enable_loads core_clk u_occ_core]
    set_max_delay [expr {$scan_input_latest + 2639.7}] -ignore_clock_latency -fall_from [get_ports scan_en] -to $core_scan_enable
    set_max_delay [expr {$scan_input_latest + 3700}] -ignore_clock_latency -rise_from [get_ports scan_en] -to $core_scan_enable
    set pclk_scan_enable [scan_enable_loads pclk u_occ_pclk]
    set_max_delay [expr {$scan_input_latest + 2970}] -ignore_clock_latency -fall_from [get_ports scan_en] -to $pclk_scan_enable
    set_max_delay [expr {$scan_input_latest + 3700}] -ignore_clock_latency -rise_from [get_ports scan_en] -to $pclk_scan_enable
}

# resets
# Both resets are asynchronous and enter 2-flop synchronizers, so the first stage gets a
# bound of one period of its clock instead of a budget, and no hold check. In test mode the
# pins also reach the registers directly, but the tester sets them while it shifts, so
# those paths get the 6 ns window of a scan input.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_max_delay 6000 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 888.9 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_core_reset.u_sync.stage1*/D]
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay 0 -clock pclk [get_ports pclk_rst_n]
set_max_delay 6000 -ignore_clock_latency -from [get_ports pclk_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports pclk_rst_n] -to [get_pins u_line_reset.u_sync.stage1*/D]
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
