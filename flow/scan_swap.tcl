source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# every functional flop becomes its SDFH twin, with scan_en on SE and SI left for stitching
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(.)$} $master -> drive vt]} continue
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} { set excluded 1 }
    }
    if {$excluded} {
        incr kept
        continue
    }
    # the twin has two pins more, so it replaces the flop under the same name
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}

# functional clock gates take scan_en as their test enable
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_occ_* [$inst getName]]} {
        set test_enable [$inst findITerm SE]
        $test_enable disconnect
        $test_enable connect $scan_enable
    }
}
global_connect
puts "scan swap: $swapped flops swapped, $kept kept out of the chains"

write_db $stage_output
