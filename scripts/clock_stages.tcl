set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup.tcl]
# extracted parasitics on a routed database, estimates before routing
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
    read_spef $::env(FLOW_SPEF)
} else {
    estimate_parasitics -placement
}

proc late_arrival {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    set latest ""
    set ::arrival_clock ""
    foreach {match name early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
        if {$name eq "scan_clk"} continue
        if {$latest eq "" || $late > $latest} {
            set latest $late
            set ::arrival_clock $name
        }
    }
    return $latest
}

proc stage_of {inst} {
    set name [get_name $inst]
    set master [get_name [$inst liberty_cell]]
    if {[string match u_occ_* $name]} { return occ }
    if {[string match clkbuf_macro_* $name]} { return sram_branch }
    if {[string match *port* $name] || [string match input* $name]} { return port_buffer }
    return tree
}

# the latest register and the latest SRAM clock pin of each clock
set mode [regsub {^flit_dll_} [file rootname [file tail $::env(FLOW_SDC)]] {}]
set latest [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [get_name [$pin instance]]
    if {[string match u_occ_* $inst]} continue
    set kind [expr {[[[[ord::get_db_block] findInst $inst] getMaster] isBlock] ? "sram" : "register"}]
    set arrival [late_arrival $pin]
    if {$arrival eq ""} continue
    set domain [expr {[string match pclk* $::arrival_clock] ? "pclk" : "core_clk"}]
    set key $domain/$kind
    if {![dict exists $latest $key] || $arrival > [lindex [dict get $latest $key] 1]} {
        dict set latest $key [list $pin $arrival]
    }
}

# walk each latest sink back to its port, one line a cell
set table [open $stage_output w]
puts $table "mode\tdomain\tsink_kind\tsink\tdepth\tcell\tmaster\tstage\tin_ps\tout_ps\twire_ps\tcell_ps"
dict for {key value} $latest {
    lassign [split $key /] domain kind
    lassign $value sink sink_arrival
    set rows {}
    set load $sink
    while {1} {
        set net [$load net]
        set driver ""
        foreach pin [get_pins -of_objects [get_nets [get_full_name $net]] -filter "direction == output"] { set driver $pin }
        if {$driver eq ""} {
            set port [get_ports -of_objects [get_nets [get_full_name $net]]]
            lappend rows [list [get_full_name $port] port port 0 0 [late_arrival $load] 0]
            break
        }
        set inst [$driver instance]
        set out [late_arrival $driver]
        set wire [expr {[late_arrival $load] - $out}]
        # the clock input is the latest one that still arrives before the output, which passes
        # by enables, selects and a mux's unselected branch
        set input ""
        set best ""
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
            set arrival [late_arrival $pin]
            if {$arrival eq "" || $arrival > $out} continue
            if {$best eq "" || $arrival > $best} {
                set input $pin
                set best $arrival
            }
        }
        if {$input eq ""} { error "no clock arrival on the inputs of [get_name $inst]" }
        set in [late_arrival $input]
        lappend rows [list [get_name $inst] [get_name [$inst liberty_cell]] [stage_of $inst] $in $out $wire [expr {$out - $in}]]
        set load $input
    }
    set depth 0
    foreach row [lreverse $rows] {
        lassign $row name master stage in out wire cell
        puts $table [format "%s\t%s\t%s\t%s\t%d\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f" $mode $domain $kind [get_full_name $sink] $depth $name $master $stage $in $out $wire $cell]
        incr depth
    }
    puts $table [format "%s\t%s\t%s\t%s\t%d\t%s\t-\tsink\t%.1f\t%.1f\t%.1f\t0.0" $mode $domain $kind [get_full_name $sink] $depth [get_full_name $sink] $sink_arrival $sink_arrival [expr {$sink_arrival - [lindex [lindex $rows 0] 4]}]]
}
close $table
