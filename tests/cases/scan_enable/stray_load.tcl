# the data pin of the first scan flop of the transmit line by name moves onto its scan_en net
set block [ord::get_db_block]
set flop ""
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![string match u_tx_line.* [$inst getName]]} continue
    if {$flop eq "" || [string compare [$inst getName] [$flop getName]] < 0} { set flop $inst }
}
set data [$flop findITerm D]
$data disconnect
$data connect [[$flop findITerm SE] getNet]
puts "scan_en case: [$flop getName]/D is on scan_en"
