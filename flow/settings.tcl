# kit
set kit $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set tie_cells {TIEHIx1_ASAP7_75t_R H TIELOx1_ASAP7_75t_R L}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFL* DH* DL* DFFASRHQN*}
set macro_masters {fakeram7_256x256 fakeram_256x64 fakeregfile_64x64}

# floorplan
set utilization 0.50
set aspect_ratio 3.0
set repair_allowance 0.04
set core_margin 1.08

# frozen with the RTL at 806f7fb: 497 rows and 7,455 sites, die 404.73 x 136.35 um
set frozen_core {402.57 134.19}
set signal_layers M2-M7

# macro columns, as shares of the core width from the west
set fifo_column_share 0.228
set replay_share 0.295

# pin channels, from the signal pins on each macro edge
set channel_tracks_per_um 51.0
set macro_halo 1.0

# every pin at its place in release 1.1, from scripts/pin_placement.py
set pin_placement [file join [file dirname [info script]] pins_release_1.1.tsv]

# pin sides: edge, then the share of the edge width where the group starts and ends
set pin_groups {
    core_clk_side {top 0.00 0.228 {host_in_* host_out_*}}
    tx_side {bottom 0.295 0.751 {pipe_tx_*}}
    rx_side {bottom 0.804 1.00 {pipe_rx_* pipe_phy_ready}}
    trace_side {top 0.804 1.00 {trace_*}}
    test_side {left 0.00 0.45 {scan_in* scan_out* scan_en test_mode core_rst_n pclk_rst_n scan_clk}}
}
set clock_pins {core_clk {top 0.00 0.228} pclk {bottom 0.295 0.751}}
set pin_layers {M4 M5}

# power grid
set rail_width 0.018
set strap_pitch 5.4
set upper_strap_pitch 10.8
set top_strap_width 1.6
set top_strap_pitch 21.6

# global placement
set place_density 0.62

# spare cells: a cluster in each box of a coarse grid that holds cells or ports, and in each
# box of a finer grid that holds registers of the control units
set spare_cluster {
    INVx2_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2
    AO21x1_ASAP7_75t_R 1 OA21x2_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1
    DFFASRHQNx1_ASAP7_75t_R 1
}
set spare_ties {TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R}
set spare_grid {13 5}
set spare_box_cells 1
set spare_control_grid {26 10}
set spare_control_units {u_script_engine u_cfg_decoder u_replay_seq u_tx_line.u_fault_inject u_rx_line}
set spare_control_exclude {u_rx_line.u_trace}
set spare_reach 40
set spare_control_reach 20

# detailed placement
set port_buffer BUFx4_ASAP7_75t_R
set port_clock_buffer BUFx16f_ASAP7_75t_L

# scan
set scan_chains 8
set scan_exclude {*u_occ_*.pulse_state* *u_occ_*.scan_en_last* *.stage1* *.stage2*}

# clock tree
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_gate_cell ICGx8DC_ASAP7_75t_L
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set clock_roots {core_clk u_occ_core pclk u_occ_pclk}
set insertion_limit 350
set skew_limit 80
# four fifths of sign-off's clock-pin slew limit (60 ps). At the libraries' own aim (37.5 ps)
# the pclk tree had a seventh level and its capture insertion reached 353.6 ps.
set clock_slew_aim 48

# repair after the tree, at both corners
set setup_margin 10
set hold_margin 5
set slvt_share_limit 0.25

# routing
set routing_adjustment 0.25
set clock_layers M4-M7
set route_end_iteration 64
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
