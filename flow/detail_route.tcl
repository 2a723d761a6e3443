set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# the guides are made again from the repaired placement, which takes seconds
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/10_routed_drc.rpt -droute_end_iter $route_end_iteration \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $stage_output
write_def [file rootname $stage_output].def
write_verilog [file rootname $stage_output].v
