set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set final [file rootname $stage_output]

# the database and DEF go out before extraction
write_db $stage_output
write_def $final.def
write_verilog $final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $final.spef
write_sdc $final.sdc

# reports
foreach corner $corners {
    report_checks -path_delay max -group_path_count 5 -corner $corner > $reports/final_setup_$corner.txt
    report_checks -path_delay min -group_path_count 5 -corner $corner > $reports/final_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_clock_skew > $reports/final_skew.txt

# area by threshold voltage, without fill and taps
set cells 0
set cell_area 0.0
set macro_area 0.0
set core [$block getCoreArea]
array set by_vt {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {_(R|L|SL)$} [$master getName] -> vt]} { incr by_vt($vt) }
}
set core_area [expr {[$core dx] * [$core dy] / double($micron * $micron)}]
set summary [open $reports/final_summary.txt w]
foreach corner $corners {
    puts $summary "${corner}_wns [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_corner $corner] max]]]"
}
puts $summary "wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $summary "cells $cells"
puts $summary "rvt_cells $by_vt(R)"
puts $summary "lvt_cells $by_vt(L)"
puts $summary "slvt_cells $by_vt(SL)"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "utilization [format %.4f [expr {($cell_area + $macro_area) / $core_area}]]"
close $summary
report_wns
report_tns
report_worst_slack -min
