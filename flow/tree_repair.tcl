set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# repair at both corners against the propagated trees
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -corner slow > $reports/8_repaired_setup.txt
report_checks -path_delay min -group_path_count 5 -corner fast > $reports/8_repaired_hold_fast.txt
report_checks -path_delay min -group_path_count 5 -corner slow > $reports/8_repaired_hold_slow.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_repaired_electrical.txt
report_clock_skew > $reports/8_repaired_skew.txt
report_wns
report_tns
report_worst_slack -min

write_db $stage_output
write_def [file rootname $stage_output].def
