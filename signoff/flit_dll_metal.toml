# Not run since release 3.0, which carries the fix in the sources: make signoff runs this
# configuration at commit 8bf5552.
#
# Release 2.2: the metal-only ECO on the routed database of release 2.1, which removes the
# second script_done pulse on a stop in the finishing cycle. The design is the patched copy of
# the sources. The synthesis netlist is release 2.1's with the fix's spare cells in it, which
# make eco-equiv-synth proves equal to the synthesis of the patched RTL: against the fresh
# synthesis, whose receive CRC terms are built otherwise, the equivalence check left 64
# registers undecided.
include = "signoff/flit_dll.limits.toml"
design = "build/eco/src/design.json"
patience = 4

[files]
synth = "build/eco/flow/synth/flit_dll.v"
def = "build/eco/flow/final/flit_dll.def"
gds = "build/eco/flow/final/flit_dll.gds"

# Only spare cells change their connections, and only the nets of the fix are routed again;
# every cell of release 2.1, fill included, stays where it is.
[frozen]
start = "build/flow/final/flit_dll.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M4", "M5", "M6", "M7", "M8", "M9", "V3", "V4", "V5", "V6", "V7", "V8"]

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

# crossings between the domains, each ending in a sync_2ff or on held data
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.stage1"]
modes = ["func"]
reason = "asynchronous reset into its 2-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["pclk_rst_n"]
to = ["u_line_reset.u_sync.stage1"]
modes = ["func"]
reason = "asynchronous reset into its 2-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "pclk_rst_n"]
modes = ["capture"]
reason = "in test mode the reset pins reach the registers directly; the tester sets them while it shifts and holds them through the capture pulses"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.write_gray", "u_tx_fifo.read_gray"]
reason = "Gray flit pointers of the transmit FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.request_toggle", "u_cfg_bridge.acknowledge_toggle"]
reason = "request and acknowledge toggles of the register bridge"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_reset.core_flag", "u_link_reset.core_ack", "u_link_reset.line_flag", "u_link_reset.line_ack", "u_link_reset.line_hold"]
reason = "reset flags and acknowledges of the link reset handshake"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.held_write", "u_cfg_bridge.held_space", "u_cfg_bridge.held_address", "u_cfg_bridge.held_write_data"]
to = ["u_cfg_bridge.lreg_write", "u_cfg_bridge.lreg_space", "u_cfg_bridge.lreg_address", "u_cfg_bridge.lreg_write_data"]
reason = "request fields held from the request toggle until the acknowledge returns, taken under the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.held_read_data"]
to = ["u_cfg_bridge.read_data"]
reason = "read data held with the acknowledge toggle, taken under the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_*"]
to = ["scan_out"]
modes = ["func", "capture"]
reason = "scan_out follows the last flop of a chain and is strobed only while the tester shifts"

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

# Logic power at the workload, the SRAMs' left out: at most 85% of release 1.1's
# (104.846 - 71.648 = 33.199 mW in its release run), which the clock gating must recover.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 28.218

[[goal]]
figure = "clock_power_mw"

# Release 2.0 takes the slot of release 1.1, so its pin order, with each pin's edge, layer
# and place, must equal release 1.1's as its flow wrote it; make check-pins holds the
# outline and the pin shapes of the abstract to the same release
[[rebuilt]]
committed = "flow/release-1.1/flit_dll.pins"
built = "build/eco/flow/views/flit_dll.pins"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the bound that the ECO's trial gives
[[goal]]
figure = "nets_rerouted"
max = 5
