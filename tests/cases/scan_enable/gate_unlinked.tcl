# a functional clock gate whose SE is off scan_en
source [file join [file dirname [info script]] gate_swap.tcl]
[$gate findITerm SE] disconnect
puts "scan_en case: SE of $gate_name is left open"
