# the SDC may source nothing, and every object that it names must exist
rename source ::checked_source
proc source {args} {
    if {$::reading_sdc} { error "the SDC sources [lindex $args end]" }
    uplevel 1 [list ::checked_source {*}$args]
}
set reading_sdc 0
rename read_sdc ::checked_read_sdc
proc read_sdc {args} {
    set ::reading_sdc 1
    try { uplevel 1 [list ::checked_read_sdc {*}$args] } finally { set ::reading_sdc 0 }
}
proc found_or_error {command args} {
    set found [uplevel 1 [list ::checked_$command {*}$args]]
    if {"-quiet" ni $args && ![llength $found]} { error "$command $args matches nothing" }
    return $found
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_libs} {
    rename $command ::checked_$command
    interp alias {} $command {} found_or_error $command
}

# the final netlist alone, with the stand-alone SDC
source [file join [file dirname [info script]] .. flow setup.tcl]
write_sdc $stage_output

# clocks and port delays of a written SDC; a port delay is keyed by all but its value and reference
proc constraints {file} {
    set clocks {}
    set delays {set_input_delay {} set_output_delay {}}
    set channel [open $file]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    foreach line [split $text \n] {
        if {[regexp {^create_(generated_)?clock } $line]} {
            lappend clocks [regsub -all { +} $line { }]
            continue
        }
        if {![regexp {^set_(input|output)_delay } $line]} continue
        regsub { -reference_pin \[get_pins \{[^\}]+\}\]} $line {} line
        if {![regexp {^(set_\w+_delay) \S+ (.*) \[get_ports \{([^\}]+)\}\]$} $line -> command options port]} {
            error "unexpected port delay in $file: $line"
        }
        dict lappend delays $command [list $port $options]
    }
    return [list [lsort $clocks] [dict map {command keys} $delays { lsort -unique $keys }]]
}

lassign [constraints $::env(VIEW_HELD_SDC)] held_clocks held_delays
lassign [constraints $stage_output] read_clocks read_delays

if {$held_clocks ne $read_clocks} {
    error "clocks differ\nwritten:\n[join $held_clocks \n]\nread back:\n[join $read_clocks \n]"
}
set names [lmap clock $read_clocks { lindex [regexp -inline -- {-name (\S+)} $clock] 1 }]
puts "clocks [llength $names], as written: $names"

foreach command {set_input_delay set_output_delay} {
    set held_keys [dict get $held_delays $command]
    set read_keys [dict get $read_delays $command]
    set held_ports [lsort -unique [lmap key $held_keys { lindex $key 0 }]]
    set read_ports [lsort -unique [lmap key $read_keys { lindex $key 0 }]]
    if {$held_keys ne $read_keys} {
        set missing {}
        foreach key $held_keys {
            if {$key ni $read_keys} { lappend missing $key }
        }
        error "$command differs, [llength $held_ports] ports written and [llength $read_ports] read back,\
            [llength $missing] delays missing, such as [lrange $missing 0 2]"
    }
    puts "$command ports [llength $read_ports], as written"
}
