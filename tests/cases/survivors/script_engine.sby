[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang --top script_engine --blackboxed-module script_source --blackboxed-module flit_packer --blackboxed-module ram_sp_256x64 --blackboxed-module ram_sp_256x256 --blackboxed-module clock_gate cells.sv ram_sp_256x64.sv ram_sp_256x256.sv clock_gate.sv script_source.sv packer_scheduler.sv flit_packer.sv script_engine.sv script_engine_checks.sv
hierarchy -top script_engine
chformal -remove a:src=script_engine.sv:*
# the cut-out units and memories give free outputs in every cycle
delete script_engine/t:script_source script_engine/t:flit_packer script_engine/t:ram_sp_256x64 script_engine/t:ram_sp_256x256 script_engine/t:clock_gate
flatten
# the counters stay on the plain clock, since their gate is cut out
connect -set count_clk clk
setundef -undriven -anyseq
prep -top script_engine

[files]
cells.sv
../../../rtl/ram_sp_256x64.sv
../../../rtl/ram_sp_256x256.sv
../../../rtl/clock_gate.sv
../../../rtl/script_source.sv
../../../rtl/packer_scheduler.sv
../../../rtl/flit_packer.sv
../../../rtl/script_engine.sv
script_engine_checks.sv
