source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# domains: every scan flop behind an OCC output, found on the placed netlist
set domains {core u_occ_core pclk u_occ_pclk}
foreach {clock occ} $domains {
    set root [[$block findInst $occ.u_mode_mux.u_cell] findITerm Y]
    set flops($clock) {}
    set terms [[$root getNet] getITerms]
    for {set index 0} {$index < [llength $terms]} {incr index} {
        set term [lindex $terms $index]
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {![$term isInputSignal] && [$term getSigType] ne "CLOCK"} continue
        if {[$inst getName] eq "$occ.u_mode_mux.u_cell"} continue
        # the banks behind a functional clock gate belong to its domain
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend terms {*}[[[$inst findITerm GCLK] getNet] getITerms]
            continue
        }
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops($clock) $inst
        }
    }
    if {![llength $flops($clock)]} { error "no scan flops on $occ" }
}

# each OCC beside its clock pin, which the floorplan placed as in release 1.1
foreach {name spec} $clock_pins {
    lassign $spec edge
    set clock [expr {$name eq "core_clk" ? "core" : "pclk"}]
    set occ [dict get $domains $clock]
    set pin [lindex [[$block findBTerm $name] getBPins] 0]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$edge eq "top" ? [$box yMin] - 4 * $micron : [$box yMax] + 4 * $micron}]
    foreach inst [$block getInsts] {
        if {[string match $occ.* [$inst getName]]} {
            $inst setLocation $x $y
        }
    }
    puts [format "scan stitch: %s beside %s at x %.3f um" $occ $name [expr {$x / double($micron)}]]
}

# chains: split between the domains so that the longest is shortest, each ordered in a snake
# across its domain
set longest Inf
for {set core_chains 1} {$core_chains < $scan_chains} {incr core_chains} {
    set length [expr {max(ceil([llength $flops(core)] / double($core_chains)),
                          ceil([llength $flops(pclk)] / double($scan_chains - $core_chains)))}]
    if {$length < $longest} {
        set longest $length
        set chain_count(core) $core_chains
        set chain_count(pclk) [expr {$scan_chains - $core_chains}]
    }
}

proc snake_order {insts columns} {
    set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
    set low [tcl::mathfunc::min {*}$xs]
    set high [expr {[tcl::mathfunc::max {*}$xs] + 1}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set column [expr {int(($x - $low) * $columns / ($high - $low))}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

set chain 0
set listing [open [file rootname $stage_output].chains w]
foreach clock {core pclk} {
    set ordered [snake_order $flops($clock) [expr {4 * $chain_count($clock)}]]
    set per_chain [expr {int(ceil(double([llength $ordered]) / $chain_count($clock)))}]
    for {set part 0} {$part < $chain_count($clock)} {incr part} {
        set members [lrange $ordered [expr {$part * $per_chain}] [expr {($part + 1) * $per_chain - 1}]]
        set previous [$block findNet "scan_in\[$chain\]"]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            [$block findBTerm "scan_in\[$chain\]"] connect $previous
        }
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm QN] connect $previous
            }
        }
        # scan_out was tied low in the RTL; the port now takes the last flop of its chain, and the
        # buffer and tie cell that drove it go once nothing else reads them
        set port [$block findBTerm "scan_out\[$chain\]"]
        set tied [$port getNet]
        $port disconnect
        while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
            set driver [[lindex [$tied getITerms] 0] getInst]
            if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} break
            set input [$driver findITerm A]
            set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $tied
            set tied $upstream
        }
        $port connect $previous
        puts $listing "$chain $clock [llength $members] [join [lmap inst $members { $inst getName }]]"
        puts "scan stitch: chain $chain in $clock, [llength $members] flops"
        incr chain
    }
}
close $listing

write_db $stage_output
