source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(FLOW_THREADS)

# views
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $macro_masters {
    read_lef $kit/lef/$macro.lef
}
foreach group {AO INVBUF OA SIMPLE} {
    foreach vt {RVT LVT} {
        read_liberty [lindex [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz] 0]
    }
}
read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach macro $macro_masters {
    read_liberty $kit/lib/NLDM/$macro.lib
}

# design
set stage_input $::env(FLOW_INPUT)
if {[file extension $stage_input] eq ".v"} {
    read_verilog $stage_input
    link_design flit_dll
} else {
    read_db $stage_input
}
read_sdc $::env(FLOW_SDC)

# parasitics
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

set stage_output $::env(FLOW_OUTPUT)
set reports [file dirname $stage_output]/reports
file mkdir $reports

if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/setup.tcl]} {
    source $::env(FLOW_HOOKS)/setup.tcl
}
