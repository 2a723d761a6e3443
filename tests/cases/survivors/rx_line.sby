[options]
mode prove
depth 3

[engines]
smtbmc yices

[script]
read_slang --top rx_line --blackboxed-module rx_trace --blackboxed-module clock_gate cells.sv flit_dll_pkg.sv flit_codec_pkg.sv clock_gate.sv rx_trace.sv rx_line.sv rx_line_checks.sv
hierarchy -top rx_line
chformal -remove a:src=rx_line.sv:*
# the cut-out trace and clock gate give free outputs in every cycle
delete rx_line/t:rx_trace rx_line/t:clock_gate
flatten
setundef -undriven -anyseq
prep -top rx_line

[files]
cells.sv
../../../rtl/flit_dll_pkg.sv
../../../rtl/flit_codec_pkg.sv
../../../rtl/clock_gate.sv
../../../rtl/rx_trace.sv
../../../rtl/rx_line.sv
rx_line_checks.sv
