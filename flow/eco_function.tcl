set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set final [file rootname $stage_output]

# a chain may grow this many flops beyond an even share of its domain
set chain_slack 32
# new flops that one scan enable net of the release takes
set enable_room 4
set placement_rounds 40
# nets with more pins than this do not pull new cells toward them
set pull_limit 40

# worst setup and hold slack at each corner, over the path groups that report_checks prints
proc timing_figures {} {
    set figures {}
    foreach corner $::corners {
        set slacks {}
        foreach check {max min} {
            with_output_to_variable text { report_checks -path_delay $check -corner $corner -digits 1 }
            set values [lmap {- value} [regexp -all -inline {([-0-9.]+)\s+slack} $text] { set value }]
            if {![llength $values]} { error "eco function: no $check slack at $corner" }
            lappend slacks [tcl::mathfunc::min {*}$values]
        }
        lappend figures "$corner setup [lindex $slacks 0] hold [lindex $slacks 1] ps"
    }
    return [join $figures ", "]
}

proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    set inst [$::block findInst [escaped $name]]
    if {$inst eq "NULL"} { set inst [$::block findInst $name] }
    if {$inst eq "NULL"} { error "eco function: no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [escaped $name]] }
    if {$net eq "NULL"} { error "eco function: no net $name" }
    return $net
}

proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

proc join_pin {inst pin net} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} { error "eco function: [$inst getName] has no pin $pin" }
    touch [$term getNet]
    if {[$term getNet] ne "NULL"} { $term disconnect }
    $term connect $net
    touch $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# release timing on its own parasitics, read for each corner
foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_SPEF)
}
puts "eco function: release timing, [timing_figures]"

set before {}
set held {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[$inst isDoNotTouch]} { dict set held [$inst getName] 1 }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { dict set held_nets [$net getName] 1 }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
remove_fillers
global_route -start_incremental

# edits
set touched {}
set new_cells {}
set new_flops {}
set clock_roots {}
set removed 0
set swept {}
set renames {}
set ties 0
set tie_master [dict create H [lindex $tie_cells 0] L [lindex $tie_cells 2]]
set handle [open $::env(ECO_EDITS)]
while {[gets $handle line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [split $line " "]
    switch [lindex $words 0] {
        net {
            odb::dbNet_create $block [lindex $words 1]
        }
        cell {
            lassign $words - name master
            set cell [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
            if {$cell eq "NULL"} { error "eco function: cannot create $name of $master" }
            lappend new_cells $cell
        }
        flop {
            # new flops become scan twins, as the scan swap stage makes them
            lassign $words - name master
            set excluded 0
            foreach pattern $scan_exclude {
                if {[string match $pattern $name]} { set excluded 1 }
            }
            if {!$excluded && [regexp {^DFFHQNx([123])_ASAP7_75t_(.)$} $master -> drive vt]} {
                set master SDFHx${drive}_ASAP7_75t_$vt
            }
            set cell [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
            if {$cell eq "NULL"} { error "eco function: cannot create $name of $master" }
            lappend new_cells $cell
            if {[string match SDFH* $master]} { lappend new_flops $cell }
        }
        connect - reconnect {
            lassign $words - name pin net
            join_pin [find_inst $name] $pin [find_net $net]
        }
        tie {
            lassign $words - name pin level
            set tie [odb::dbInst_create $block [$db findMaster [dict get $tie_master $level]] eco_tie_$ties]
            set net [odb::dbNet_create $block eco_tie_${ties}_net]
            [$tie findITerm $level] connect $net
            join_pin [find_inst $name] $pin $net
            lappend new_cells $tie
            incr ties
        }
        clock {
            lassign $words - name pin root root_pin
            dict set clock_roots [[find_inst $name] getName] [list $pin $root $root_pin]
        }
        port {
            lassign $words - name net
            set port [$block findBTerm $name]
            touch [$port getNet]
            $port disconnect
            $port connect [find_net $net]
            touch [find_net $net]
        }
        remove {
            set inst [find_inst [lindex $words 1]]
            foreach term [$inst getITerms] { touch [$term getNet] }
            odb::dbInst_destroy $inst
            incr removed
        }
        sweep {
            lappend swept [find_inst [lindex $words 1]]
        }
        rename {
            lassign $words - name new_name
            dict set renames $name $new_name
        }
        default {
            error "eco function: cannot read '$line'"
        }
    }
}
close $handle

# gates that fed only the replaced logic, each checked to drive nothing that stays
set sweeping {}
foreach inst $swept { dict set sweeping [$inst getName] 1 }
foreach inst $swept {
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        set net [$term getNet]
        if {[llength [$net getBTerms]] > 0} { error "eco function: [$inst getName] drives a port" }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![dict exists $sweeping [[$load getInst] getName]]} {
                error "eco function: [$inst getName] still drives [[$load getInst] getName]"
            }
        }
    }
}
foreach inst $swept {
    foreach term [$inst getITerms] { touch [$term getNet] }
    odb::dbInst_destroy $inst
}
set emptied 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr emptied
    }
}
puts "eco function: [llength $new_cells] cells and $ties ties added, $removed registers removed, [llength $swept] gates swept, $emptied nets emptied"

# new cells start at the centroid of the pins they connect to, found by rounds of averaging, and the
# placer spreads them from there with every release cell held
set is_new {}
foreach cell $new_cells { dict set is_new [$cell getName] 1 }
set place {}
set pulls {}
set spread {}
foreach cell $new_cells {
    set fixed {}
    set moving {}
    foreach term [$cell getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$term getSigType] eq "CLOCK"} continue
        set terms [$net getITerms]
        if {[llength $terms] > $pull_limit} continue
        foreach other $terms {
            set inst [$other getInst]
            if {$inst eq $cell} continue
            if {[dict exists $is_new [$inst getName]]} {
                lappend moving [$inst getName]
            } else {
                lappend fixed [centre $inst]
            }
        }
        foreach port [$net getBTerms] {
            set box [$port getBBox]
            lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    dict set pulls [$cell getName] [list $fixed $moving]
    foreach point $fixed { lappend spread $point }
}
if {[llength $spread] == 0} { error "eco function: the new cells connect to nothing placed" }
set sum_x 0.0
set sum_y 0.0
foreach point $spread {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set middle [list [expr {$sum_x / [llength $spread]}] [expr {$sum_y / [llength $spread]}]]
foreach cell $new_cells { dict set place [$cell getName] $middle }
for {set round 0} {$round < $placement_rounds} {incr round} {
    set next {}
    dict for {name pull} $pulls {
        lassign $pull fixed moving
        set x 0.0
        set y 0.0
        set count 0
        foreach point $fixed {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
            incr count
        }
        foreach other $moving {
            lassign [dict get $place $other] other_x other_y
            set x [expr {$x + $other_x}]
            set y [expr {$y + $other_y}]
            incr count
        }
        dict set next $name [expr {$count ? [list [expr {$x / $count}] [expr {$y / $count}]] : $middle}]
    }
    set place $next
}
set core [$block getCoreArea]
foreach cell $new_cells {
    lassign [dict get $place [$cell getName]] x y
    set master [$cell getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x - [$master getWidth] / 2)))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y - [$master getHeight] / 2)))}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
}

# repair reaches the new logic alone: every other cell, every net that the edits left alone, and the
# clock leaves that new flops joined stay as they are
proc freeze {} {
    foreach inst [$::block getInsts] {
        $inst setDoNotTouch [expr {[dict exists $::before [$inst getName]] || [dict exists $::held [$inst getName]]}]
    }
    foreach net [$::block getNets] {
        if {![$net isSpecial]} {
            $net setDoNotTouch [expr {![dict exists $::touched [$net getName]] || [dict exists $::held_nets [$net getName]]}]
        }
    }
    foreach flop [dict keys $::clock_roots] {
        set term [[$::block findInst $flop] findITerm CLK]
        if {[$term getNet] ne "NULL"} { [$term getNet] setDoNotTouch 1 }
    }
}

# the release's own dont_touch cells and nets keep their mark
proc thaw {} {
    foreach inst [$::block getInsts] { $inst setDoNotTouch [dict exists $::held [$inst getName]] }
    foreach net [$::block getNets] { $net setDoNotTouch [dict exists $::held_nets [$net getName]] }
}

# only new and resized cells move
proc hold_in_place {lock} {
    foreach inst [$::block getInsts] {
        if {![dict exists $::before [$inst getName]]} continue
        if {$lock && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::locked $inst
        }
    }
    if {!$lock} {
        foreach inst $::locked { $inst setPlacementStatus PLACED }
        set ::locked {}
    }
}
set locked {}
hold_in_place 1
freeze
estimate_parasitics -placement
global_placement -incremental -timing_driven -density $place_density
detailed_placement
thaw

# clock pins on the nearest leaf of their domain that has room
proc leaves_below {root_net} {
    set leaves {}
    set stack [list $root_net]
    set seen {}
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set sinks 0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|CKINV|INV)} $master]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} { lappend stack [$output getNet] }
            } elseif {[[$term getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF)} $master]} {
                incr sinks
            }
        }
        if {$sinks > 0} { lappend leaves $net $sinks }
    }
    return $leaves
}
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    return NULL
}
set leaf_nets {}
dict for {name spec} $clock_roots {
    lassign $spec pin root root_pin
    if {![dict exists $leaf_nets $root]} {
        set root_net [[find_inst $root] findITerm $root_pin]
        dict set leaf_nets $root [leaves_below [$root_net getNet]]
    }
}
set clocked 0
dict for {name spec} $clock_roots {
    lassign $spec pin root root_pin
    set leaves [dict get $leaf_nets $root]
    set room 0
    foreach {net sinks} $leaves { set room [expr {max($room, $sinks)}] }
    lassign [centre [$block findInst $name]] x y
    set best {}
    set best_distance Inf
    foreach {net sinks} $leaves {
        if {$sinks >= $room} continue
        lassign [centre [driver_of $net]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco function: no leaf of $root has room for $name" }
    [[$block findInst $name] findITerm $pin] connect $best
    touch $best
    set updated {}
    foreach {net sinks} $leaves {
        lappend updated $net [expr {$net eq $best ? $sinks + 1 : $sinks}]
    }
    dict set leaf_nets $root $updated
    incr clocked
}
puts "eco function: $clocked new flops on clock leaves"

# scan: removed flops leave the listing, new ones go in front of the nearest flop of their domain
set chains {}
set handle [open $::env(ECO_CHAINS)]
while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] < 4} continue
    set members {}
    foreach name [lrange $words 3 end] {
        if {[$block findInst $name] ne "NULL"} { lappend members $name }
    }
    dict set chains [lindex $words 0] [list [lindex $words 1] $members]
}
close $handle
set occ_domain {u_occ_core core u_occ_pclk pclk}

# The scan enable comes from the nearest release flop of the domain whose enable net has room,
# since the new flops sit together and would otherwise all load one net of the enable tree.
set enable_loads {}
proc enable_near {flop domain} {
    lassign [centre $flop] x y
    set best NULL
    set best_distance Inf
    dict for {index chain} $::chains {
        lassign $chain chain_domain members
        if {$chain_domain ne $domain} continue
        foreach member $members {
            if {[dict exists $::is_new $member]} continue
            set inst [$::block findInst $member]
            set net [[$inst findITerm SE] getNet]
            if {$net eq "NULL"} continue
            set name [$net getName]
            if {[dict exists $::enable_loads $name] && [dict get $::enable_loads $name] >= $::enable_room} continue
            lassign [centre $inst] member_x member_y
            set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq "NULL"} { error "eco function: no scan enable net of $domain has room for [$flop getName]" }
    dict incr ::enable_loads [$best getName]
    return $best
}
set linked 0
foreach flop [lsort -command {apply {{a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {$ax != $bx ? ($ax < $bx ? -1 : 1) : ($ay < $by ? -1 : ($ay > $by))}
}}} $new_flops] {
    set name [$flop getName]
    set root [lindex [dict get $clock_roots $name] 1]
    set domain [dict get $occ_domain [lindex [split $root .] 0]]
    set total 0
    set count 0
    dict for {index chain} $chains {
        if {[lindex $chain 0] eq $domain} {
            incr total [llength [lindex $chain 1]]
            incr count
        }
    }
    set cap [expr {int(ceil(($total + 1.0) / $count)) + $chain_slack}]
    lassign [centre $flop] x y
    set best {}
    set best_distance Inf
    dict for {index chain} $chains {
        lassign $chain chain_domain members
        if {$chain_domain ne $domain || [llength $members] >= $cap} continue
        foreach member $members {
            set inst [$block findInst $member]
            if {[dict exists $is_new $member]} continue
            lassign [centre $inst] member_x member_y
            set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
            if {$distance < $best_distance} {
                set best [list $index $member]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "eco function: no chain of $domain takes $name" }
    lassign $best index member
    set next [$block findInst $member]
    set scan_in [[$next findITerm SI] getNet]
    join_pin $flop SI $scan_in
    join_pin $flop SE [enable_near $flop $domain]
    join_pin $next SI [[$flop findITerm QN] getNet]
    lassign [dict get $chains $index] chain_domain members
    set position [lsearch -exact $members $member]
    dict set chains $index [list $chain_domain [linsert $members $position $name]]
    incr linked
}
set listing [open $::env(ECO_CHAINS_OUTPUT) w]
dict for {index chain} $chains {
    lassign $chain domain members
    puts $listing "$index $domain [llength $members] [join $members]"
    puts "eco function: chain $index in $domain, [llength $members] flops"
}
close $listing
puts "eco function: $linked new flops stitched"

# repair
freeze
estimate_parasitics -placement
puts "eco function: placed estimate before repair, [timing_figures]"
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
detailed_placement
hold_in_place 0
thaw
check_placement -verbose
puts "eco function: placed estimate after repair, [timing_figures]"

# changes against the release, and the nets routed again
set added 0
set resized 0
set moved 0
set reroute $touched
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    if {![dict exists $before $name]} {
        incr added
    } else {
        lassign [dict get $before $name] master location orient
        if {$master ne [[$inst getMaster] getName]} { incr resized }
        if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { incr moved }
        if {[list $master $location $orient] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    }
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} { dict set reroute [[$term getNet] getName] 1 }
    }
}
set gone 0
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} { incr gone }
}
set rerouted 0
dict for {name -} $reroute {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
}
puts "eco function: $added cells added, $gone removed, $resized resized, $moved moved, $rerouted nets routed again"

global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/eco_function_drc.rpt -droute_end_iter $route_end_iteration \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set markers [llength [regexp -all -inline {violation type} [read [open $reports/eco_function_drc.rpt]]]]
if {$markers > 0} { error "eco function: the router left $markers markers" }
filler_placement $fill_cells
global_connect
check_placement -verbose

# Registers whose synthesis suffix changed take their patched names last, so that every step
# above finds them by their release names. The chain listing follows.
dict for {name new_name} $renames {
    if {![[find_inst $name] rename [escaped $new_name]]} { error "eco function: cannot rename $name" }
}
set listing [open $::env(ECO_CHAINS_OUTPUT) w]
dict for {index chain} $chains {
    lassign $chain domain members
    set members [lmap member $members {
        set plain [string map {\\[ [ \\] ]} $member]
        expr {[dict exists $renames $plain] ? [escaped [dict get $renames $plain]] : $member}
    }]
    puts $listing "$index $domain [llength $members] [join $members]"
}
close $listing
puts "eco function: [dict size $renames] registers renamed to the patched synthesis"

# the database and DEF go out before extraction
write_db $stage_output
write_def $final.def
write_verilog $final.v

# timing goes by the extraction only once it is read back
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $final.spef
foreach corner $corners {
    read_spef -corner $corner $final.spef
}
puts "eco function: extracted timing, [timing_figures]"

foreach corner $corners {
    report_checks -path_delay max -group_path_count 5 -corner $corner > $reports/eco_function_setup_$corner.txt
    report_checks -path_delay min -group_path_count 5 -corner $corner > $reports/eco_function_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_function_electrical.txt
report_clock_skew > $reports/eco_function_skew.txt
