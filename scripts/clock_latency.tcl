set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup.tcl]
read_spef $::env(FLOW_SPEF)

set mode [regsub {^flit_dll_} [file rootname [file tail $::env(FLOW_SDC)]] {}]
set table [open $stage_output w]
puts $table "mode\tclock\tsink\tkind\tearly\tlate"
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [get_name [$pin instance]]
    # the OCC's own controller runs on the clock ahead of the OCC, not on its tree
    if {[string match u_occ_* $inst]} continue
    # a spare register keeps its clock pin on its cluster's low tie until a metal fix uses it
    if {[regexp {^(spare_\d+)_} $inst -> cluster]} {
        set net [[[[ord::get_db_block] findInst $inst] findITerm CLK] getNet]
        if {$net ne "NULL" && [$net getName] eq "${cluster}_low"} continue
    }
    set kind [expr {[[[[ord::get_db_block] findInst $inst] getMaster] isBlock] ? "macro" : "register"}]
    with_output_to_variable text { report_arrival -digits 3 $pin }
    set found 0
    foreach {match name early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
        if {$name eq "scan_clk"} continue
        puts $table "$mode\t$name\t[get_full_name $pin]\t$kind\t$early\t$late"
        incr found
    }
    if {!$found} { error "no rising clock arrival at [get_full_name $pin]" }
}
close $table
