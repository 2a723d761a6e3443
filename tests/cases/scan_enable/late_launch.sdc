# scan_en arrives at its pin 3 ns after the edge that the bounds count from
set_input_delay 3000 -clock scan_en_launch [get_ports scan_en]
