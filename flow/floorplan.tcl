source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# size from the netlist: standard cells as their scan twins, plus repair, plus macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set twin [regsub {^DFFHQNx([123])_ASAP7_75t_(.)$} [$master getName] {SDFHx\1_ASAP7_75t_\2}]
    if {$twin ne [$master getName]} {
        set twin_master [[ord::get_db] findMaster $twin]
        set area [expr {[$twin_master getWidth] * [$twin_master getHeight] / double($micron * $micron)}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set cell_area [expr {$cell_area * (1.0 + $repair_allowance)}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {ceil(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width [expr {ceil($aspect_ratio * $core_height / $site_width) * $site_width}]
puts "floorplan: cells $cell_area um2, macros $macro_area um2, core $core_width x $core_height um"

# the outline is fixed at RTL freeze; the sizing above is then only reported
if {[info exists frozen_core]} {
    lassign $frozen_core core_width core_height
    puts "floorplan: outline frozen at $core_width x $core_height um"
}

initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
    -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
source $kit/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# pin placement of release 1.1: outline, then one shape a pin
set placement {}
set handle [open $pin_placement]
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match #* $line]} continue
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        units { set placement_units [lindex $fields 1] }
        die { set placement_die [lrange $fields 1 end] }
        core { set placement_core [lrange $fields 1 end] }
        order {
            if {$fields ne {order pin direction use edge layer x_min y_min x_max y_max}} {
                error "floorplan: unknown columns in $pin_placement: $fields"
            }
        }
        default { lappend placement $fields }
    }
}
close $handle
foreach name {units die core} {
    if {![info exists placement_$name]} { error "floorplan: no $name in $pin_placement" }
}

# the outline must be release 1.1's, since the pins sit on its edges
foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
    set made [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {round($value * $placement_units / double($micron))}
    }]
    if {$made ne [set placement_$name]} {
        error "floorplan: $name $made differs from $pin_placement ([set placement_$name])"
    }
}
puts "floorplan: outline as in $pin_placement"

# macros
set core_left $core_margin
set core_top [expr {$core_margin + $core_height}]

proc signal_pins {master} {
    set count 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] eq "SIGNAL"} { incr count }
    }
    return $count
}

proc snap {value pitch} {
    expr {round($value / $pitch) * $pitch}
}

proc snap_down {value pitch} {
    expr {floor($value / $pitch + 1e-6) * $pitch}
}

proc macros_like {block master pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {$found eq ""} { error "no $master matches $pattern" }
    lsort -dictionary $found
}

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}] [signal_pins $master]
}

# template store against the north-west corner, pins east
set template [macros_like $block fakeram7_256x256 *u_template_store*]
lassign [macro_size $template] width height pins
place_macro -macro_name $template -orientation MY \
    -location [list $core_left [snap_down [expr {$core_top - $height}] $row_height]]
set template_channel [expr {$pins / $channel_tracks_per_um}]

# command list east of the template store's pin channel, pins east
set command [macros_like $block fakeram_256x64 *u_command_list*]
lassign [macro_size $command] command_width command_height command_pins
place_macro -macro_name $command -orientation MY \
    -location [list [snap [expr {$core_left + $width + $template_channel}] $site_width] [snap_down [expr {$core_top - $command_height}] $row_height]]

# FIFO banks in one column, pins east
set fifo_x [snap [expr {$core_left + $fifo_column_share * $core_width}] $site_width]
set y $core_top
foreach bank [macros_like $block fakeregfile_64x64 *u_tx_fifo*] {
    lassign [macro_size $bank] bank_width bank_height
    set y [snap_down [expr {$y - $bank_height}] $row_height]
    place_macro -macro_name $bank -orientation MY -location [list $fifo_x $y]
}

# replay store against the north edge, two facing pairs with the clock pins down
set x [snap [expr {$core_left + $replay_share * $core_width}] $site_width]
set pair_channel [expr {2 * $pins / $channel_tracks_per_um}]
foreach {left right} [macros_like $block fakeram7_256x256 *u_replay_store*] {
    place_macro -macro_name $left -orientation R180 -location [list $x [snap_down [expr {$core_top - $height}] $row_height]]
    set x [snap [expr {$x + $width + $pair_channel}] $site_width]
    place_macro -macro_name $right -orientation MX -location [list $x [snap_down [expr {$core_top - $height}] $row_height]]
    set x [expr {$x + $width}]
}
puts "floorplan: template channel $template_channel um, pair channel $pair_channel um"

# taps, with the rows cut back from the macros
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins, each at its place in release 1.1
set ports {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} { dict set ports [$term getName] [$term getIoType] }
}
set pins {}
set unknown {}
foreach row $placement {
    lassign $row order name direction use edge layer x_min y_min x_max y_max
    if {$use in {POWER GROUND}} continue
    if {![dict exists $ports $name]} {
        lappend unknown $name
    } elseif {[dict exists $pins $name]} {
        error "floorplan: $name has more than one shape in $pin_placement"
    } elseif {[dict get $ports $name] ne $direction} {
        error "floorplan: $name is [dict get $ports $name] in the netlist and $direction in $pin_placement"
    } else {
        dict set pins $name [list $layer $x_min $y_min $x_max $y_max]
    }
}
set missing {}
foreach name [dict keys $ports] {
    if {![dict exists $pins $name]} { lappend missing $name }
}
if {[llength $unknown] || [llength $missing]} {
    error "floorplan: [llength $missing] ports missing from $pin_placement ([lrange $missing 0 4]),\
        [llength $unknown] of its pins not in the netlist ([lrange $unknown 0 4])"
}
dict for {name shape} $pins {
    lassign $shape layer x_min y_min x_max y_max
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x_min + $x_max) / 2.0 / $placement_units}] [expr {($y_min + $y_max) / 2.0 / $placement_units}]] \
        -pin_size [list [expr {($x_max - $x_min) / double($placement_units)}] [expr {($y_max - $y_min) / double($placement_units)}]]
}
puts "floorplan: [dict size $pins] pins placed from $pin_placement"

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.4 -pitch $upper_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing 1.0 -pitch $top_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing 1.0 -pitch $top_strap_pitch -offset 2.0
# The rails are doubled on M2 and the via stacks start there, so that every V1 of the grid has
# an M2 end-cap. Stacks from M1 left bare V1 cuts, which signal vias beside them broke V1.S.3 with.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 and M8 both run east-west and never cross, so M7 straps join them over the whole core.
# Joined over the macros alone, the south and east of the core dropped 40% at sign-off. Via
# arrays between the upper straps are spaced out to meet the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.4 -pitch $upper_strap_pitch -offset 2.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch {0.078 0.078}
pdngen

write_db $stage_output
write_def [file rootname $stage_output].def
