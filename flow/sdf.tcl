set corners $::env(SDF_CORNER)
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
read_spef $::env(FLOW_SPEF)

write_sdf -corner $corners -divider . $stage_output
