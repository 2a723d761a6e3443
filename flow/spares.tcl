source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_pitch [expr {round($row_height * $micron)}]
set site_pitch [expr {round($site_width * $micron)}]

# standard cells and macros where global placement left them
set cells {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
    }
    if {[$master getName] eq $tap_cell} continue
    lappend cells $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc in_macro {x y} {
    foreach box $::macros {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 - $::spare_macro_gap && $x <= $x1 + $::spare_macro_gap
            && $y >= $y0 - $::spare_macro_gap && $y <= $y1 + $::spare_macro_gap} {
            return 1
        }
    }
    return 0
}

# the centroid of a set of cells, or the cell nearest to it where the centroid falls on a macro
proc cluster_site {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $points]}]
    set y [expr {$sum_y / [llength $points]}]
    if {![in_macro $x $y]} {
        return [list $x $y]
    }
    set best {}
    set best_distance Inf
    foreach point $points {
        lassign $point px py
        if {[in_macro $px $py]} continue
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $point
        }
    }
    return $best
}

# grid boxes over the core, each with the cells whose centre it holds
set spare_macro_gap [expr {round($macro_halo * $micron)}]
lassign $spare_grid columns rows
set box_width [expr {double([$core dx]) / $columns}]
set box_height [expr {double([$core dy]) / $rows}]
foreach inst $cells {
    lassign [centre $inst] x y
    set column [expr {max(0, min($columns - 1, int(($x - [$core xMin]) / $box_width)))}]
    set row [expr {max(0, min($rows - 1, int(($y - [$core yMin]) / $box_height)))}]
    lappend members($column,$row) [list $x $y]
}

# ports count as logic, since each gets a buffer beside it
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set column [expr {max(0, min($columns - 1, int(($x - [$core xMin]) / $box_width)))}]
        set row [expr {max(0, min($rows - 1, int(($y - [$core yMin]) / $box_height)))}]
        lappend members($column,$row) [list $x $y]
    }
}

# the place nearest to a site where a row of the given width keeps clear of every macro and its
# halo, since a row that reaches into a macro would be moved far by legalization
proc clear_place {x y width} {
    global core row_pitch site_pitch macros spare_macro_gap
    set row_count [expr {[$core dy] / $row_pitch}]
    set first [expr {max(0, min(round(($y - $row_pitch / 2 - [$core yMin]) / double($row_pitch)), $row_count - 1))}]
    set wanted_x [expr {$x - $width / 2}]
    set best {}
    set best_distance Inf
    for {set step 0} {$step < $row_count} {incr step} {
        set dy [expr {$step * $row_pitch}]
        if {$dy >= $best_distance} break
        foreach row [lsort -unique [list [expr {$first - $step}] [expr {$first + $step}]]] {
            if {$row < 0 || $row >= $row_count} continue
            set bottom [expr {[$core yMin] + $row * $row_pitch}]
            set blocked {}
            foreach box $macros {
                lassign $box x0 y0 x1 y1
                if {$bottom < $y1 + $spare_macro_gap && $bottom + $row_pitch > $y0 - $spare_macro_gap} {
                    lappend blocked [list [expr {$x0 - $spare_macro_gap}] [expr {$x1 + $spare_macro_gap}]]
                }
            }
            set free_start [$core xMin]
            foreach span [concat [lsort -integer -index 0 $blocked] [list [list [$core xMax] [$core xMax]]]] {
                lassign $span span_start span_end
                set first_x $free_start
                set last_x [expr {$span_start - $width}]
                if {$last_x >= $first_x} {
                    set try [expr {max($first_x, min($last_x, $wanted_x))}]
                    set try [expr {[$core xMin] + (($try - [$core xMin] + $site_pitch - 1) / $site_pitch) * $site_pitch}]
                    if {$try <= $last_x} {
                        set distance [expr {abs($try - $wanted_x) + $dy}]
                        if {$distance < $best_distance} {
                            set best_distance $distance
                            set best [list $try $bottom]
                        }
                    }
                }
                set free_start [expr {max($free_start, $span_end)}]
            }
        }
    }
    return $best
}

# the width of a cluster's row
set width 0
foreach {kind count} [concat $spare_cluster [list [lindex $spare_ties 0] 1 [lindex $spare_ties 1] 1]] {
    set master [$db findMaster $kind]
    if {$master eq "NULL"} { error "spares: no cell $kind" }
    incr width [expr {[$master getWidth] * $count}]
}

set sites {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        if {[info exists members($column,$row)] && [llength $members($column,$row)] >= $spare_box_cells} {
            set site [cluster_site $members($column,$row)]
            if {[llength $site]} { lappend sites "box $column,$row" $site }
            continue
        }

        # a box without cells still gets a cluster where it has free rows, since repair can put
        # buffers there later
        set x0 [expr {[$core xMin] + $column * $box_width}]
        set y0 [expr {[$core yMin] + $row * $box_height}]
        set place [clear_place [expr {round($x0 + $box_width / 2)}] [expr {round($y0 + $box_height / 2)}] $width]
        if {![llength $place]} continue
        lassign $place place_x place_y
        if {$place_x >= $x0 && $place_x + $width <= $x0 + $box_width && $place_y >= $y0 && $place_y + $row_pitch <= $y0 + $box_height} {
            lappend sites "box $column,$row, free rows" [list [expr {$place_x + $width / 2}] [expr {$place_y + $row_pitch / 2}]]
        }
    }
}

# a finer grid over the registers of the control units
lassign $spare_control_grid columns rows
set box_width [expr {double([$core dx]) / $columns}]
set box_height [expr {double([$core dy]) / $rows}]
set control 0
foreach inst $cells {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    set name [$inst getName]
    set member 0
    foreach unit $spare_control_units {
        if {[string match $unit.* $name]} { set member 1 }
    }
    foreach unit $spare_control_exclude {
        if {[string match $unit.* $name]} { set member 0 }
    }
    if {!$member} continue
    lassign [centre $inst] x y
    set column [expr {max(0, min($columns - 1, int(($x - [$core xMin]) / $box_width)))}]
    set row [expr {max(0, min($rows - 1, int(($y - [$core yMin]) / $box_height)))}]
    lappend registers($column,$row) [list $x $y]
    incr control
}
if {!$control} { error "spares: no registers under $spare_control_units" }
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        if {![info exists registers($column,$row)]} continue
        set site [cluster_site $registers($column,$row)]
        if {[llength $site]} { lappend sites "control $column,$row" $site }
    }
}

# each cluster in one row, centred on its site, inputs on its own tie cells and outputs open
set tie_low [$db findMaster [lindex $spare_ties 0]]
set tie_high [$db findMaster [lindex $spare_ties 1]]
set index 0
set report [open $reports/spares.txt w]
foreach {reason site} $sites {
    lassign $site x y
    set prefix [format "spare_%02d" $index]
    set low_cell [odb::dbInst_create $block $tie_low ${prefix}_tie_low]
    set high_cell [odb::dbInst_create $block $tie_high ${prefix}_tie_high]
    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    [$low_cell findITerm L] connect $low
    [$high_cell findITerm H] connect $high
    set cluster [list $low_cell $high_cell]
    foreach {kind count} $spare_cluster {
        set master [$db findMaster $kind]
        if {$master eq "NULL"} { error "spares: no cell $kind" }
        set short [string tolower [lindex [split $kind _] 0]]
        for {set number 0} {$number < $count} {incr number} {
            set cell [odb::dbInst_create $block $master ${prefix}_${short}_$number]
            foreach term [$cell getITerms] {
                if {![$term isInputSignal]} continue
                set pin [[$term getMTerm] getName]
                $term connect [expr {$pin eq "SETN" ? $high : $low}]
            }
            lappend cluster $cell
        }
    }

    set best [clear_place $x $y $width]
    if {![llength $best]} { error "spares: no row clear of the macros for $prefix" }
    lassign $best place_x place_y
    set x [expr {$place_x + $width / 2}]
    set y [expr {$place_y + $row_pitch / 2}]
    foreach cell $cluster {
        $cell setLocation $place_x $place_y
        $cell setPlacementStatus PLACED
        if {![[$cell getMaster] isSequential]} { $cell setDoNotTouch 1 }
        incr place_x [[$cell getMaster] getWidth]
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    puts $report [format "%s %.2f %.2f %d %s" $prefix [expr {$x / double($micron)}] [expr {$y / double($micron)}] [llength $cluster] $reason]
    incr index
}
close $report
puts "spares: $index clusters"
global_connect

write_db $stage_output
