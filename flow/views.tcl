set corners $::env(VIEW_CORNER)
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
read_spef $::env(FLOW_SPEF)

set mode [regsub {^flit_dll_} [file rootname [file tail $::env(FLOW_SDC)]] {}]
write_timing_model -library_name flit_dll_${mode}_$corners $stage_output
write_sdc [file rootname $stage_output].sdc
