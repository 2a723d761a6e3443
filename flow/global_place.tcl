source [file join [file dirname [info script]] setup.tcl]

global_placement -density $place_density -routability_driven -timing_driven

write_db $stage_output
