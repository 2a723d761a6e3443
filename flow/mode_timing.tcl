source [file join [file dirname [info script]] setup.tcl]

set mode [regsub {^flit_dll_} [file rootname [file tail $::env(FLOW_SDC)]] {}]
set stage [file rootname [file tail $stage_input]]
estimate_parasitics -placement

# slack by capture clock; paths under set_max_delay count apart as bounds
proc slack_by_clock {min_max} {
    set worst {}
    set total {}
    set failing {}
    foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 1000000 -endpoint_path_count 1] {
        set group [expr {[$path_end is_path_delay] ? "bounds" : [get_name [$path_end target_clk]]}]
        set slack [sta::time_sta_ui [$path_end slack]]
        if {![dict exists $worst $group]} {
            dict set worst $group $slack
            dict set total $group 0.0
            dict set failing $group 0
        }
        if {$slack < [dict get $worst $group]} {
            dict set worst $group $slack
        }
        if {$slack < 0} {
            dict set total $group [expr {[dict get $total $group] + $slack}]
            dict incr failing $group
        }
    }
    set lines {}
    foreach group [lsort [dict keys $worst]] {
        lappend lines [format "%-6s %-14s wns %8.1f  tns %10.1f  failing %d" $min_max $group \
            [dict get $worst $group] [dict get $total $group] [dict get $failing $group]]
    }
    return $lines
}

set summary [open $stage_output w]
puts $summary "$stage in $mode, slow corner, ps"
puts $summary [join [slack_by_clock max] "\n"]
puts $summary [join [slack_by_clock min] "\n"]
close $summary

report_checks -path_delay max -group_path_count 10 -fields {fanout} > $reports/${stage}_${mode}_setup.txt
report_checks -path_delay min -group_path_count 10 > $reports/${stage}_${mode}_hold.txt

if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/mode_timing.tcl]} {
    source $::env(FLOW_HOOKS)/mode_timing.tcl
}
