source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(FLOW_THREADS)

# views
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $macro_masters {
    read_lef $kit/lef/$macro.lef
}
if {![info exists corners]} {
    set corners slow
}
define_corners {*}$corners
foreach corner $corners {
    set tag [dict get {slow SS fast FF} $corner]
    foreach group {AO INVBUF OA SIMPLE} {
        foreach vt {RVT LVT} {
            read_liberty -corner $corner [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]] 0]
        }
    }
    read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib
    read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib
    # the macro views are typical only and serve both corners, derated in the SDC
    foreach macro $macro_masters {
        read_liberty -corner $corner $kit/lib/NLDM/$macro.lib
    }
}

# design
set stage_input $::env(FLOW_INPUT)
if {[file extension $stage_input] eq ".v"} {
    read_verilog $stage_input
    link_design flit_dll
} else {
    read_db $stage_input
}

# parasitics
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# behind a built tree the port budgets count from the mean clock arrival, so the clock wires
# are estimated before the SDC is read
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    estimate_parasitics -placement
}
read_sdc $::env(FLOW_SDC)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set stage_output $::env(FLOW_OUTPUT)
set reports [file dirname $stage_output]/reports
file mkdir $reports

# the router's own commands, where a step has them, come from the hook folder
proc hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
    }
}
hook setup
