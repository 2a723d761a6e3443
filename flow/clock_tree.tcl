source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# OCC clock cells in LVT at twice the drive, which keeps the capture branch (gate, test mux and
# mode mux) near 80 ps, and kept as they are by later repair
foreach {clock occ} $clock_roots {
    foreach inst [$block getInsts] {
        if {![regexp "^$occ\\.(u_capture_gate\\.u_cell|u_\\w+_mux\\.u_cell|u_\\w+_mux\\.u_select_inv)\$" [$inst getName]]} continue
        set master [regsub {x1_ASAP7_75t_R$} [[$inst getMaster] getName] x2_ASAP7_75t_L]
        $inst swapMaster [$db findMaster $master]
        $inst setDoNotTouch 1
    }
}

# roots: the OCC outputs, and scan_clk from its port buffer to both OCCs
set scan_clock_buffer [[lindex [[$block findNet scan_clk] getITerms] 0] getInst]
set roots [[[$scan_clock_buffer findITerm Y] getNet] getName]
foreach {clock occ} $clock_roots {
    set root_net($clock) [[[$block findInst $occ.u_mode_mux.u_cell] findITerm Y] getNet]
    lappend roots [$root_net($clock) getName]
}

# Each OCC moves, with its controller, to the centroid of the sinks that it clocks. Left at its
# clock pin on the die's edge, its tree needs a level more to reach the far side of the core.
# A clock gate counts as one sink: counted with its bank, the gates pulled the pclk OCC 32 um
# east, and its tree came out 13 ps later.
foreach {clock occ} $clock_roots {
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach term [$root_net($clock) getITerms] {
        if {![$term isInputSignal] && [$term getSigType] ne "CLOCK"} continue
        if {[[$term getInst] getName] eq "$occ.u_mode_mux.u_cell"} continue
        lassign [[$term getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr sinks
    }
    if {!$sinks} { error "no sinks under $occ" }
    set members {}
    foreach inst [$block getInsts] {
        if {[string match $occ.* [$inst getName]]} { lappend members $inst }
    }
    lassign [[$block findInst $occ.u_mode_mux.u_cell] getLocation] anchor_x anchor_y
    set shift_x [expr {$sum_x / $sinks - $anchor_x}]
    set shift_y [expr {$sum_y / $sinks - $anchor_y}]
    foreach inst $members {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
    }
    puts [format "clock tree: %s and its %d cells moved %.1f um, %.1f um to the centroid of %d sinks" $occ [llength $members] \
        [expr {$shift_x / double($micron)}] [expr {$shift_y / double($micron)}] $sinks]
}
# Each functional clock gate moves to the centroid of the bank it clocks, as the strongest
# gate of the kit, and its output gets a tree of its own. Left where placement put it, a gate sits
# by its enable logic, and the wire to its bank adds a level below it.
set gate_master [$db findMaster $clock_gate_cell]
set gated_roots {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match u_occ_* [$inst getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        lassign [[$term getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr sinks
    }
    if {!$sinks} { error "clock gate [$inst getName] clocks nothing" }
    $inst swapMaster $gate_master
    $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
    $inst setDoNotTouch 1
    lappend gated_roots [$net getName]
    puts [format "clock tree: %s at the centroid of %d sinks" [$inst getName] $sinks]
}
detailed_placement

# The SRAM clock pins come off before the tree and go onto its leaves after it. Left on, they
# end on a tree of their own that clocks them far ahead of the registers.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getName] ni {clk wclk rclk}} continue
        set clock ""
        foreach {name occ} $clock_roots {
            if {[$term getNet] eq $root_net($name)} { set clock $name }
        }
        if {$clock eq ""} { error "[$inst getName]/[[$term getMTerm] getName] is not on an OCC output" }
        lappend macro_clocks $term $clock
        $term disconnect
    }
}

# trees
set tree_options {}
hook clock_tree
# The trees below the gates come first, so that the trees above them see the time behind each
# gate and reach its clock pin that much earlier than the ungated registers.
if {![llength $gated_roots]} { error "no functional clock gates" }
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -clk_nets $gated_roots \
    -sink_clustering_enable {*}$tree_options

# Below a gate the builder makes a root buffer and one or two levels above the leaf buffers.
# The gate drives the leaf buffers itself, at most eight for a bank of 256 flops, which takes
# those levels out of every gated branch and so out of the tree above. A tree whose buffers
# drive both buffers and registers is left as built.
set flattened 0
foreach name $gated_roots {
    set net [$block findNet $name]
    set leaves {}
    set inner {}
    set mixed 0
    set nets [list $net]
    while {[llength $nets]} {
        set below [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach term [$below getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            set buffers 0
            set others 0
            foreach load [$output getITerms] {
                if {![$load isInputSignal]} continue
                if {[regexp {^BUF} [[[$load getInst] getMaster] getName]]} { incr buffers } else { incr others }
            }
            if {$buffers && $others} { set mixed 1 }
            if {$buffers} {
                lappend inner $inst
                lappend nets $output
            } else {
                lappend leaves $inst
            }
        }
    }
    if {$mixed || ![llength $inner]} continue
    foreach leaf $leaves {
        [$leaf findITerm A] disconnect
        [$leaf findITerm A] connect $net
    }
    foreach inst $inner {
        set output [[$inst findITerm Y] getNet]
        [$inst findITerm A] disconnect
        [$inst findITerm Y] disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    incr flattened
}
puts "clock tree: $flattened of [llength $gated_roots] gated trees flattened to their leaf buffers"

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -clk_nets $roots \
    -sink_clustering_enable {*}$tree_options

# the drivers of the nets at the end of a tree, those that reach registers
proc tree_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set registers 0
        foreach term [$net getITerms] {
            if {![$term isInputSignal] && [$term getSigType] ne "CLOCK"} continue
            set master [[$term getInst] getMaster]
            if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                incr registers
            } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                set output [[$term getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
        if {$registers} {
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} { lappend leaves [$term getInst] $net }
            }
        }
    }
    return $leaves
}

# Each SRAM clock pin gets a leaf buffer of its own beside it, fed from the nearest net one
# level above the leaves of its domain's tree, so that it is clocked with the registers. The
# nearest such net, not the one above the nearest leaf, keeps the wire on that net short.
foreach {clock occ} $clock_roots {
    set leaves [tree_leaves $root_net($clock)]
    if {![llength $leaves]} { error "no tree under $clock" }
    set feeds($clock) {}
    foreach {driver net} $leaves {
        set feed [[$driver findITerm A] getNet]
        if {$feed ni $feeds($clock)} { lappend feeds($clock) $feed }
    }
}
set leaf_master [$db findMaster $sram_clock_buffer]
foreach {term clock} $macro_clocks {
    set pin [$term getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set nearest ""
    set best Inf
    foreach feed $feeds($clock) {
        foreach driver_term [$feed getITerms] {
            if {![$driver_term isOutputSignal]} continue
            lassign [[$driver_term getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $feed
            }
        }
    }
    set macro [$term getInst]
    set name [regsub -all {[.\[\]]} "[$macro getName]_[[$term getMTerm] getName]" _]
    set buffer [odb::dbInst_create $block $leaf_master clkbuf_macro_$name]
    set leaf_net [odb::dbNet_create $block clknet_macro_$name]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $nearest
    [$buffer findITerm Y] connect $leaf_net
    $term connect $leaf_net
    set box [$macro getBBox]
    set side [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? [$box xMax] + 2 * $micron : [$box xMin] - 2 * $micron - [$leaf_master getWidth]}]
    $buffer setLocation $side $pin_y
    $buffer setPlacementStatus PLACED
    puts "clock tree: [$macro getName]/[[$term getMTerm] getName] fed from [$nearest getName]"
}

detailed_placement
check_placement -verbose
global_connect

# tree reports
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $reports/7_clock_tree_skew.txt
report_clock_latency > $reports/7_clock_tree_latency.txt
report_checks -path_delay max -group_path_count 5 > $reports/7_clock_tree_setup.txt
report_wns
report_tns
report_worst_slack -min

write_db $stage_output
write_def [file rootname $stage_output].def
