source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

write_abstract_lef -bloat_occupied_layers $stage_output

# pin order: edge, layer and place of every pin, along each edge
set die [$block getDieArea]
set pins {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            # the nearest edge, since a pin near a corner is close to two of them
            set gaps [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
            set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
            set along [expr {$edge in {south north} ? $x : $y}]
            set layer [[$box getTechLayer] getName]
            lappend pins [list $edge $layer $along [$term getName] [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
        }
    }
}
set listing [open [file rootname $stage_output].pins w]
puts $listing "pin\tedge\tlayer\tx_um\ty_um"
foreach pin [lsort -index 0 [lsort -index 1 [lsort -integer -index 2 $pins]]] {
    lassign $pin edge layer along name x y
    puts $listing [format "%s\t%s\t%s\t%.3f\t%.3f" $name $edge $layer $x $y]
}
close $listing
