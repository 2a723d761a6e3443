set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# timing on the extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set markers [llength [regexp -all -inline {violation type} [read [open [file dirname $stage_input]/reports/10_routed_drc.rpt]]]]
puts "eco: setup $setup_before ps, hold $hold_before ps, $markers router markers"

if {$setup_before < 0 || $hold_before < 0 || $markers > 0} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }

    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $routing_adjustment
    remove_fillers
    global_route -start_incremental
    if {$setup_before < 0} {
        repair_timing -setup -setup_margin 0
    }
    if {$hold_before < 0} {
        repair_timing -hold -hold_margin 0
    }
    detailed_placement

    # nets at new, resized or moved cells are routed again
    set touched 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
    puts "eco: wires of $touched nets removed"
    global_route -end_incremental

    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -output_drc $reports/11_eco_drc.rpt -droute_end_iter $route_end_iteration \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    puts "eco: setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps, hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps after"
}

write_db $stage_output
write_def [file rootname $stage_output].def
