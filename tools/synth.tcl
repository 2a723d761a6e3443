# gatesyn script: gatesyn tools/synth.tcl OUT_DIR SDC FILE_LIST [units]
lassign $argv out_dir sdc file_list count_units
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $::env(FLOW_THREADS)

# slow corner, RVT and LVT; the macros come last so that the first file sets ps and fF
foreach group {AO INVBUF OA SIMPLE} {
    foreach vt {RVT LVT} {
        read_liberty [lindex [glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz] 0]
    }
}
read_liberty $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach macro {fakeram7_256x256 fakeram_256x64 fakeregfile_64x64} {
    read_liberty $kit/$macro.lib
}

# DFFHQx4 has no scan twin; scan flops and clock gates come only from the flow and the RTL
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFL* DH* DL* DFFASRHQN*}

set sources {}
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $handle

# the cell count by unit comes from a second run that keeps the modules as groups of cells
if {$count_units eq "units"} {
    set_keep_hierarchy -all -across
}
read_rtl -top flit_dll {*}$sources

# registers keep their names and are neither joined nor dropped, for the register checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set flow_stage synthesis
read_sdc -read_dir /opt/signoff $sdc

if {$count_units eq "units"} {
    synthesize
    report_cell_usage > $out_dir/1_synth_units.txt
} else {
    synthesize -stages $out_dir/1_stages
    report_results > $out_dir/1_synth_results.txt
    report_estimate > $out_dir/1_synth_estimate.txt
    report_cell_usage > $out_dir/1_synth_cells.txt
    write_netlist $out_dir/1_synth.v
}
