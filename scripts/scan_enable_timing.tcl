# scan_en from its pin to every scan flop, functional clock gate, OCC synchronizer and OCC test
# mux, at one corner

set failures 0
proc fail {text} {
    puts "scan_en FAIL $text"
    incr ::failures
}

# one corner a session, and only with the parasitics of the layout
set corner [expr {[info exists ::env(SCAN_ENABLE_CORNER)] ? $::env(SCAN_ENABLE_CORNER) : ""}]
if {$corner ni {slow fast}} {
    fail "no corner: SCAN_ENABLE_CORNER is '$corner', not slow or fast"
    error "no corner"
}
set spef [expr {[info exists ::env(FLOW_SPEF)] ? $::env(FLOW_SPEF) : ""}]
if {![file isfile $spef] || [file size $spef] == 0} {
    fail "$corner: no parasitics at '$spef'"
    error "no parasitics"
}
set corners $corner
# Placement estimates are left out, so that a net missing from the SPEF shows as unannotated.
set ::clock_tree_built 0
source [file join [file dirname [info script]] .. flow setup.tcl]
# the bad inputs of the own cases edit the layout before its parasitics are read
if {[info exists ::env(SCAN_ENABLE_EDIT)] && $::env(SCAN_ENABLE_EDIT) ne ""} {
    puts "scan_en $corner: editing the layout with $::env(SCAN_ENABLE_EDIT)"
    source $::env(SCAN_ENABLE_EDIT)
}
read_spef $spef
set_propagated_clock [all_clocks]

proc ps {seconds} { format %.1f [sta::time_sta_ui $seconds] }

# capture protocol, times in ps
# The first capture pulse comes on the third fast edge after the one at which the synchronizer
# takes scan_en low.
set request_edges 3
set quiet_time 4000
set scan_clk_uncertainty 300
# scan_en stays low for 16 ns, and six fast cycles of it cover sampling, the pair and the gate
set low_time 16000
set pair_cycles 6

# capture clock, clock of the OCC controller and setup uncertainty of each domain
set domains {
    core {core_clk_occ core_clk 27}
    pclk {pclk_occ pclk 30}
}

# scan flops and their domains
set block [ord::get_db_block]
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set scan_flops [string map {\\ {}} [$inst getName]] {}
    }
}
if {![dict size $scan_flops]} {
    fail "$corner: no scan flops (SDFH) in the layout"
    error "no scan flops"
}
set scan_cells {}
foreach {domain setting} $domains {
    lassign $setting capture_clock
    set cells {}
    foreach cell [all_registers -clock $capture_clock -edge_triggered] {
        set name [get_full_name $cell]
        if {![dict exists $scan_flops $name]} continue
        dict lappend scan_flops $name $domain
        lappend cells $cell
    }
    dict set scan_cells $domain $cells
}
set stray 0
dict for {name found} $scan_flops {
    if {[llength $found] != 1 && [incr stray] <= 10} {
        fail "$corner: scan flop $name is in the domains {$found}, not in exactly one"
    }
}
if {$stray > 10} { fail "$corner: [expr {$stray - 10}] more scan flops outside exactly one domain" }

# Functional clock gates are the ICG cells and the cells of a u_gate instance outside the OCCs.
# The OCC capture gates are ICGs as well, but their SE is tied low. A gate belongs to the
# domain whose capture clock reaches its CLK pin.
set gate_cells {}
foreach {domain setting} $domains { dict set gate_cells $domain {} }
set gates_seen {}
foreach cell [concat [get_cells -quiet -filter "ref_name =~ ICG*" *] [get_cells -quiet *u_gate*]] {
    set name [get_full_name $cell]
    if {[string match u_occ_* $name] || [dict exists $gates_seen $name]} continue
    dict set gates_seen $name 1
    set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if {![llength [get_pins -quiet -of_objects $cell -filter "name == SE"]] || ![llength $clock_pin]} continue
    with_output_to_variable text { report_arrival -digits 3 $clock_pin }
    set found {}
    foreach {domain setting} $domains {
        lassign $setting capture_clock
        if {[regexp "\\($capture_clock \\^\\) r" $text]} { lappend found $domain }
    }
    if {[llength $found] != 1} {
        fail "$corner: clock gate $name is in the domains {$found}, not in exactly one"
        continue
    }
    dict lappend gate_cells [lindex $found 0] $cell
}
foreach {domain setting} $domains {
    puts "scan_en $corner: [llength [dict get $gate_cells $domain]] functional clock gates in the $domain domain"
}

# The bounds take a capture pulse to reach every scan flop after the controller's own edge.
foreach {domain setting} $domains {
    lassign $setting capture_clock controller_clock
    set earliest {}
    foreach pin [get_pins -quiet -of_objects [concat [dict get $scan_cells $domain] [dict get $gate_cells $domain]] -filter "name == CLK"] {
        with_output_to_variable text { report_arrival -digits 3 $pin }
        if {![regexp "\\($capture_clock \\^\\) r (\[-0-9.\]+):" $text -> early]} {
            fail "$corner: no $capture_clock arrival at [get_full_name $pin]"
            continue
        }
        if {$earliest eq "" || $early < $earliest} { set earliest $early }
    }
    with_output_to_variable text { report_arrival -digits 3 [get_pins u_occ_$domain.u_scan_en_sync.stage1*/CLK] }
    if {$earliest eq "" || ![regexp "\\($controller_clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
        fail "$corner: $domain clock arrivals not found"
        continue
    }
    puts [format "scan_en %s: %s capture clock at the scan flops and gates from %.1f ps, controller clock at the synchronizer by %.1f ps" \
        $corner $domain $earliest $late]
    if {$earliest < $late} {
        fail "$corner: $domain capture clock reaches a scan flop or gate at $earliest ps, before the synchronizer's clock at $late ps"
    }
}

# the scan_en net, its buffers and inverters, all extracted
set tree_drivers {}
set tree_loads {}
set levels 0
set level [list [$block findNet scan_en]]
while {[llength $level]} {
    set next {}
    foreach net $level {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                dict set tree_loads [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName] 1
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend tree_drivers [string map {\\ {}} [$inst getName]]/[[$out getMTerm] getName]
                    lappend next [$out getNet]
                }
            }
        }
    }
    if {[llength $next]} { incr levels }
    set level $next
}
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)$} $line -> driver]} { dict set unannotated $driver 1 }
}
foreach driver [concat scan_en $tree_drivers] {
    if {[dict exists $unannotated $driver]} { fail "$corner: net driven by $driver has no parasitics" }
}
puts "scan_en $corner: [llength $tree_drivers] buffers and inverters on scan_en, up to $levels deep"

# sinks and bounds: group, pins, bound on the falling edge, bound on the rising edge
set groups {}
foreach {domain setting} $domains {
    lassign $setting capture_clock controller_clock uncertainty
    set period [sta::time_sta_ui [[lindex [get_clocks $controller_clock] 0] period]]
    set request_bound [expr {$request_edges * $period - $uncertainty}]
    set shift_bound [expr {$quiet_time - $scan_clk_uncertainty}]
    set pins [get_pins -quiet -of_objects [dict get $scan_cells $domain] -filter "name == SE"]
    if {![llength $pins]} { fail "$corner: no SE pins in the $domain domain" }
    lappend groups "$domain SE" $pins $request_bound $shift_bound
    set pins [get_pins -quiet -of_objects [dict get $gate_cells $domain] -filter "name == SE"]
    lappend groups "$domain gate SE" $pins $request_bound $shift_bound
    set pins [get_pins -quiet u_occ_$domain.u_scan_en_sync.stage1*/D]
    if {[llength $pins] != 1} { fail "$corner: $domain synchronizer: [llength $pins] first-stage D pins" }
    lappend groups "$domain synchronizer" $pins [expr {$low_time - $pair_cycles * $period - $uncertainty}] {}
    set pins [get_pins -quiet [list u_occ_$domain.u_test_mux.u_cell/A2 u_occ_$domain.u_test_mux.u_cell/B2]]
    if {[llength $pins] != 2} { fail "$corner: $domain test mux: [llength $pins] select pins" }
    lappend groups "$domain test mux" $pins $request_bound $shift_bound
}

# every load of the scan_en tree in a group, so that no new load goes unbounded
set bounded {}
foreach {group pins fall_bound rise_bound} $groups {
    foreach pin $pins { dict set bounded [get_full_name $pin] 1 }
}
set unbounded {}
foreach load [dict keys $tree_loads] {
    if {![dict exists $bounded $load]} { lappend unbounded $load }
}
foreach load [lrange $unbounded 0 9] { fail "$corner: scan_en reaches $load, which is in no group" }
if {[llength $unbounded] > 10} { fail "$corner: [expr {[llength $unbounded] - 10}] more loads of scan_en in no group" }

# scan_en leaves its case analysis and starts at its pin edge, behind the driver of the SDC
unset_case_analysis [get_ports scan_en]
# the test mux select is held to the bounds below rather than timed as a clock gate
set_disable_inferred_clock_gating [get_cells {u_occ_core.u_test_mux.u_cell u_occ_pclk.u_test_mux.u_cell}]
create_clock -name scan_en_launch -period [expr {2 * $low_time}]
set_input_delay 0 -clock scan_en_launch [get_ports scan_en]
foreach {group pins fall_bound rise_bound} $groups {
    if {![llength $pins]} continue
    set_max_delay $fall_bound -ignore_clock_latency -fall_from [get_ports scan_en] -to $pins
    if {$rise_bound eq ""} {
        set_false_path -setup -rise_from [get_ports scan_en] -to $pins
    } else {
        set_max_delay $rise_bound -ignore_clock_latency -rise_from [get_ports scan_en] -to $pins
    }
    # The protocol's hold-like bounds lie before the pin edge, so 0 is the stricter bound.
    set_min_delay 0 -ignore_clock_latency -from [get_ports scan_en] -to $pins
}
if {[info exists ::env(SCAN_ENABLE_SDC)] && $::env(SCAN_ENABLE_SDC) ne ""} {
    puts "scan_en $corner: adding $::env(SCAN_ENABLE_SDC)"
    read_sdc $::env(SCAN_ENABLE_SDC)
}

# arrival and slack of one edge at each pin
proc path_ends {min_max edge pins} {
    set found {}
    foreach path_end [find_timing_paths -path_delay $min_max -${edge}_from [get_ports scan_en] -to $pins \
            -group_path_count [expr {[llength $pins] + 1}] -endpoint_path_count 1] {
        dict set found [get_full_name [$path_end pin]] [list [ps [$path_end data_arrival_time]] [ps [$path_end slack]]]
    }
    return $found
}

# the latest rising edge at a pin without a bound on it
proc rise_arrival {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp {\(scan_en_launch \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { return - }
    format %.1f $late
}

proc arrival_of {ends pin} {
    expr {[dict exists $ends $pin] ? [lindex [dict get $ends $pin] 0] : "-"}
}

# keeps the worst value of a column and its pin
proc keep_worst {column value pin direction} {
    upvar worst worst
    if {$value eq "-"} return
    if {![dict exists $worst $column]} {
        dict set worst $column [list $value $pin]
        return
    }
    set held [lindex [dict get $worst $column] 0]
    if {($direction eq "high" && $value > $held) || ($direction eq "low" && $value < $held)} {
        dict set worst $column [list $value $pin]
    }
}

set table [open $stage_output w]
puts $table "corner\tgroup\tpin\tfall_late\tfall_early\trise_late\trise_early\tfall_bound\tfall_slack\trise_bound\trise_slack\tearly_slack"
set paths $reports/paths.txt
file delete $paths
foreach {group pins fall_bound rise_bound} $groups {
    if {![llength $pins]} continue
    set late_fall [path_ends max fall $pins]
    set late_rise [expr {$rise_bound eq "" ? {} : [path_ends max rise $pins]}]
    set early_fall [path_ends min fall $pins]
    set early_rise [path_ends min rise $pins]
    set worst {}
    set missed {}
    set missing 0
    foreach pin_object $pins {
        set pin [get_full_name $pin_object]
        set arrivals [list [arrival_of $late_fall $pin] [arrival_of $early_fall $pin] \
            [expr {$rise_bound eq "" ? [rise_arrival $pin_object] : [arrival_of $late_rise $pin]}] [arrival_of $early_rise $pin]]
        if {"-" in $arrivals} {
            if {[incr missing] <= 10} { fail "$corner: $group: no path from scan_en to $pin on both edges" }
            continue
        }
        lassign $arrivals fall_late fall_early rise_late rise_early
        set fall_slack [lindex [dict get $late_fall $pin] 1]
        set rise_slack [expr {$rise_bound eq "" ? "-" : [lindex [dict get $late_rise $pin] 1]}]
        set early_slack [expr {min([lindex [dict get $early_fall $pin] 1], [lindex [dict get $early_rise $pin] 1])}]
        puts $table [join [list $corner $group $pin {*}$arrivals [format %.1f $fall_bound] $fall_slack \
            [expr {$rise_bound eq "" ? "-" : [format %.1f $rise_bound]}] $rise_slack $early_slack] \t]

        keep_worst fall_late $fall_late $pin_object high
        keep_worst rise_late $rise_late $pin_object high
        keep_worst early [expr {min($fall_early, $rise_early)}] $pin_object low
        keep_worst fall_slack $fall_slack $pin_object low
        keep_worst rise_slack $rise_slack $pin_object low
        keep_worst early_slack $early_slack $pin_object low
        foreach {column slack} [list fall_slack $fall_slack rise_slack $rise_slack early_slack $early_slack] {
            if {$slack ne "-" && $slack < 0} { dict incr missed $column }
        }
    }
    if {$missing > 10} { fail "$corner: $group: [expr {$missing - 10}] more pins without a path from scan_en" }
    if {![dict exists $worst fall_late]} continue
    foreach {column text} {fall_slack "falling scan_en arrives late" rise_slack "rising scan_en arrives late" \
            early_slack "scan_en arrives early"} {
        if {![dict exists $missed $column]} continue
        lassign [dict get $worst $column] slack pin_object
        fail "$corner: $group: $text at [dict get $missed $column] of [llength $pins] pins,\
            worst [get_full_name $pin_object] with slack $slack ps"
    }

    set rise_text [expr {$rise_bound eq "" ? "no bound" : [format "bound %.1f, slack %s" $rise_bound [lindex [dict get $worst rise_slack] 0]]}]
    puts [format "scan_en %s: %s, %d pins: fall by %s ps (bound %.1f, slack %s), rise by %s ps (%s), earliest %s ps (slack %s)" \
        $corner $group [llength $pins] [lindex [dict get $worst fall_late] 0] $fall_bound [lindex [dict get $worst fall_slack] 0] \
        [lindex [dict get $worst rise_late] 0] $rise_text [lindex [dict get $worst early] 0] [lindex [dict get $worst early_slack] 0]]
    puts "scan_en $corner: $group, latest fall at [get_full_name [lindex [dict get $worst fall_late] 1]],\
        latest rise at [get_full_name [lindex [dict get $worst rise_late] 1]]"

    # worst path of each bound
    report_checks -path_delay max -fall_from [get_ports scan_en] -to [lindex [dict get $worst fall_slack] 1] \
        -fields {slew cap fanout} -digits 1 >> $paths
    if {$rise_bound ne ""} {
        report_checks -path_delay max -rise_from [get_ports scan_en] -to [lindex [dict get $worst rise_slack] 1] \
            -fields {slew cap fanout} -digits 1 >> $paths
    }
    report_checks -path_delay min -from [get_ports scan_en] -to [lindex [dict get $worst early_slack] 1] \
        -fields {slew cap fanout} -digits 1 >> $paths
}
close $table

if {$failures} {
    error "$failures failures at the $corner corner"
}
puts "scan_en PASS $corner"
