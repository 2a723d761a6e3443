set corners $::env(VIEW_CORNER)
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
read_spef $::env(FLOW_SPEF)

write_timing_model -library_name [file rootname [file tail $stage_output]] $stage_output
