# the first scan flop of the transmit line by name becomes a functional clock gate, on the
# flop's clock, scan_en and data nets
set block [ord::get_db_block]
set flop ""
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![string match u_tx_line.* [$inst getName]]} continue
    if {$flop eq "" || [string compare [$inst getName] [$flop getName]] < 0} { set flop $inst }
}
set gate_name [$flop getName]
set nets {}
foreach {flop_pin gate_pin} {CLK CLK SE SE D ENA} {
    lappend nets $gate_pin [[$flop findITerm $flop_pin] getNet]
}
set location [$flop getLocation]
odb::dbInst_destroy $flop

# the name stays, so that the clock and scan_en nets keep their parasitics
set gate [odb::dbInst_create $block [[ord::get_db] findMaster ICGx1_ASAP7_75t_R] $gate_name]
$gate setLocation {*}$location
$gate setPlacementStatus PLACED
foreach {pin net} $nets {
    [$gate findITerm $pin] connect $net
}
puts "scan_en case: $gate_name is a clock gate"
