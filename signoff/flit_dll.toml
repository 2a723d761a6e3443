include = "signoff/flit_dll.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/flit_dll.v"
def = "build/flow/final/flit_dll.def"
gds = "build/flow/final/flit_dll.gds"

[[mode]]
name = "func"
sdc = ["constraints/flit_dll_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flit_dll_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/flit_dll_capture.sdc"]

# shift budgets of the scan ports, from the tester timing derived in flow/README.rst
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [1.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow after synthesis"

[power]
workload = "test=workload"
