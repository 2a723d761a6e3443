[options]
mode prove
depth 3
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top cfg_bridge sync_2ff.sv cfg_bridge.sv cfg_bridge_checks.sv
hierarchy -top cfg_bridge
chformal -remove a:src=cfg_bridge.sv:*
prep -top cfg_bridge

[files]
../../../rtl/sync_2ff.sv
../../../rtl/cfg_bridge.sv
cfg_bridge_checks.sv
