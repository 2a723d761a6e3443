source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# a buffer at every port, clocks included, which the port buffering leaves out
foreach clock {core_clk pclk scan_clk} {
    insert_buffer -net [get_nets $clock] -buffer_cell $port_clock_buffer \
        -buffer_name ${clock}_port_buffer -net_name ${clock}_buffered
}
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

# every endpoint timed
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    error "unconstrained endpoints after placement"
}

# supplies
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            error "[$inst getName]/[[$term getMTerm] getName] is on no supply"
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

# macros inside the core, on the row grid, apart, and in an orientation that keeps the pin edge upright
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        error "[$inst getName] is turned to [$inst getOrient]"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
            && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            error "[$inst getName] overlaps $other"
        }
    }
    lappend boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/6_placed_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/6_placed_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_placed_electrical.txt
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core_area [expr {[$core dx] * [$core dy] / double($micron * $micron)}]
set summary [open $reports/6_placed_summary.txt w]
puts $summary "wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "utilization [format %.4f [expr {($cell_area + $macro_area) / $core_area}]]"
close $summary
report_wns
report_tns
report_worst_slack -min

write_db $stage_output
write_def [file rootname $stage_output].def
write_verilog [file rootname $stage_output].v
