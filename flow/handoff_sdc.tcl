set corners slow
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
read_spef $::env(FLOW_SPEF)

# the constraints as the session holds them, reference pins and all
set held $stage_output.held
write_sdc $held

# Each budget that counts from a reference pin becomes a number, taken from the arrival that
# the timer uses there. Inputs come out exact. Outputs lose the reconvergence credit between
# the launching register and the reference pin, so they come out tighter by the early-late
# spread of the clock path that the two share.
set sdc [open $stage_output w]
puts $sdc "# written by flow/handoff_sdc.tcl from $::env(FLOW_SDC) on $stage_input and $::env(FLOW_SPEF), slow corner"
puts $sdc "# The port budgets are numbers that follow the built clock tree. Each one counts from the"
puts $sdc "# clock arrival at the register nearest the mean, so the file must be written again whenever"
puts $sdc "# the tree changes."
puts $sdc "# times in ps, loads in fF"

set arrivals {}
set resolved 0
set written [open $held]
while {[gets $written line] >= 0} {
    if {![string match {set_*put_delay *-reference_pin *} $line]} {
        puts $sdc $line
        continue
    }
    if {![regexp {^(set_input_delay|set_output_delay) (\S+) (-clock \[get_clocks \{([^\}]+)\}\] )(.*)-reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$} \
            $line -> command budget clock_option clock options pin ports]} {
        error "unexpected port delay in $held: $line"
    }
    set side [lsearch -all -inline -regexp $options {^-(min|max)$}]
    if {[llength $side] != 1 || "-clock_fall" in $options} {
        error "port delay without exactly one of -min and -max on a rising clock in $held: $line"
    }

    if {![dict exists $arrivals $pin]} {
        with_output_to_variable text { report_arrival -digits 6 [get_pins $pin] }
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "no rising arrival of $clock at $pin"
        }
        dict set arrivals $pin [list $early $late]
    }
    lassign [dict get $arrivals $pin] early late

    # inputs launch late for setup and early for hold, and outputs are captured the other way
    set arrival [expr {($command eq "set_input_delay") == ($side eq "-max") ? $late : $early}]
    set delay [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
    puts $sdc "$command [format %.4f $delay] $clock_option$options$ports"
    incr resolved
}
close $written
close $sdc

if {!$resolved} {
    error "no port budget in $held counts from a reference pin, so none follows the tree"
}
dict for {pin times} $arrivals {
    puts "reference [format {%-60s early %8.3f late %8.3f} $pin {*}$times]"
}
puts "resolved $resolved port delays from [dict size $arrivals] reference pins"
