set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

proc find_inst {name} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { set inst [$::block findInst $name] }
    if {$inst eq "NULL"} { error "metal eco: no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL"} { error "metal eco: no net $name" }
    return $net
}

# every cell as the release left it, fill included
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The fix is routed on M2 and M3 alone, so that its masks are M1 to M3 and their vias; the nets
# that it changes were routed on those layers in the release.
set eco_layers M2-M3
set_routing_layers -signal $eco_layers -clock $clock_layers
set_global_routing_layer_adjustment $eco_layers $routing_adjustment
global_route -start_incremental

# edits: only spare cells change their connections, and only register inputs move to new nets
set touched {}
set used {}
set handle [open $::env(ECO_EDITS)]
while {[gets $handle line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [split $line " "]
    switch [lindex $words 0] {
        net {
            if {[odb::dbNet_create $block [lindex $words 1]] eq "NULL"} { error "metal eco: cannot create net [lindex $words 1]" }
        }
        connect - reconnect {
            lassign $words verb name pin net_name
            set inst [find_inst $name]
            if {$verb eq "connect" && ![string match spare_* $name]} { error "metal eco: $name is no spare cell" }
            set term [$inst findITerm $pin]
            if {$term eq "NULL"} { error "metal eco: $name has no pin $pin" }
            set net [find_net $net_name]
            set old [$term getNet]
            foreach held [list $old $net] {
                if {$held ne "NULL"} {
                    $held setDoNotTouch 0
                    dict set touched [$held getName] 1
                }
            }
            set keep [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            if {$old ne "NULL"} { $term disconnect }
            $term connect $net
            $inst setDoNotTouch $keep
            if {$verb eq "connect"} { dict set used $name 1 }
        }
        default {
            error "metal eco: cannot read '$line'"
        }
    }
}
close $handle

# the tie nets of used clusters stay dont_touch
foreach name [dict keys $touched] {
    if {[string match spare_*_low $name] || [string match spare_*_high $name]} { [find_net $name] setDoNotTouch 1 }
}

set rerouted 0
foreach name [dict keys $touched] {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
}
puts "metal eco: [dict size $used] spare cells in use, $rerouted nets routed again: [lsort [dict keys $touched]]"

global_route -end_incremental

# Every other net is held for the routing of the fix: marked special, its wires are fixed metal
# to the router, which then routes only the fix's nets, and only on the fix's layers.
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    $net setSpecial
    lappend held $net
}
puts "metal eco: [llength $held] nets held"

lassign [split $eco_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/metal_eco_drc.rpt -droute_end_iter $route_end_iteration \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set markers [llength [regexp -all -inline {violation type} [read [open $reports/metal_eco_drc.rpt]]]]
if {$markers > 0} { error "metal eco: the router left $markers markers" }

foreach net $held {
    $net clearSpecial
}
global_connect

# no cell may be added, removed, moved or resized, fill included
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend changed "added $name"
    } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend changed "changed $name"
    }
}
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} { lappend changed "removed $name" }
}
if {[llength $changed]} { error "metal eco: cells differ from the release: [lrange $changed 0 9]" }
puts "metal eco: every cell of the release in its place"

write_db $stage_output
