set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -guide_file [file rootname $stage_output].guide \
    -congestion_report_file $reports/9_global_route_congestion.rpt

# repair on the routed estimate
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -guide_file [file rootname $stage_output].guide \
    -congestion_report_file $reports/9_global_route_congestion.rpt
check_placement -verbose
global_connect

# antennas
repair_antennas
check_antennas -report_file $reports/9_global_route_antennas.txt

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -corner slow > $reports/9_global_route_setup.txt
report_checks -path_delay min -group_path_count 5 -corner fast > $reports/9_global_route_hold_fast.txt
report_checks -path_delay min -group_path_count 5 -corner slow > $reports/9_global_route_hold_slow.txt
report_wns
report_tns
report_worst_slack -min

write_db $stage_output
write_def [file rootname $stage_output].def
