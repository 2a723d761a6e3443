include = "signoff/flit_dll.limits.toml"
design = "build/eco/src/design.json"
patience = 4

[files]
synth = "build/eco/flow/synth/flit_dll.v"
def = "build/eco/flow/final/flit_dll.def"
gds = "build/eco/flow/final/flit_dll.gds"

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
model = ["build/eco/src/tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/src/tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow after synthesis"

[power]
workload = "test=workload"

# The ECO layout against the release database. Kept: the ports, pin shapes and order, the outline,
# the place of every release cell, and the clock trees. Not kept: netlist and logic, which the patch
# changes, and base_layers and the wiring layers, since the new cells take free sites and their nets
# are routed through the release wiring. The exceptions are the registers that the patch removes or
# adds, and the gates that fed only the replaced logic, which the patch sweeps (the sweep lines of
# the edit list).
[frozen]
start = "build/flow/final/flit_dll.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO of release 1.1 on the routed release 1.0 database"
except = [
    "u_replay_seq.restart_valid*", "u_replay_seq.restart_seq*", "u_replay_seq.restart_distance*",
    "u_replay_seq.clear_pending*", "u_replay_seq.index_zero*", "u_replay_seq.pointer_load*",
    "u_replay_seq.search_slot*", "u_replay_seq.oldest_index*",
    "_079792_", "_082321_", "_082323_", "_082324_", "_082325_", "_082326_", "_082327_", "_082328_",
    "_082333_", "_082456_", "_082457_", "_082519_", "_082520_", "_082521_", "_082522_", "_082523_",
    "_082524_", "_082526_", "_082527_", "_082528_", "_082531_", "_082533_", "_082534_", "_082535_",
    "_082536_", "_082710_", "_082733_", "_082734_", "_082737_", "_082739_", "_082996_", "_082997_",
    "_082998_", "_082999_", "_083000_", "_083001_", "_083002_", "_083233_", "_083234_", "_083235_",
    "_083236_", "_083237_", "_083238_", "_083239_", "_083401_", "_083402_", "_083403_", "_083741_",
    "_090789_", "_090790_", "_090791_", "_090792_", "_090793_", "_090794_", "_090795_", "_090798_",
    "_090799_", "_090800_", "_090801_", "_090803_", "_090806_", "_090807_", "_090811_", "_090812_",
    "_090814_", "_090817_", "_090819_", "_090824_", "_090825_", "_090826_", "_090827_", "_090828_",
    "_090829_", "_090830_", "_090831_", "_091701_", "_091702_", "_091703_", "_091704_", "_092528_",
    "_092529_", "_092530_", "_092531_", "_092569_", "_092570_", "_092694_", "_092695_", "_092696_",
    "_092697_", "_092698_", "_092699_", "_092700_", "_092701_", "_092702_", "_092703_", "_092828_",
    "_092829_", "_092830_", "_102605_", "_102606_", "_102607_", "_102608_", "_102609_", "_102610_",
    "_102613_", "_102618_", "_102619_", "_102628_", "_102629_", "_103030_", "_103134_", "_103135_",
    "_103136_", "_103137_", "_103138_", "_103139_", "_103140_", "_103141_", "_103142_", "_103143_",
    "_103144_", "_103145_", "_103146_", "_103147_", "_103148_", "_103149_", "_103150_", "_103151_",
    "_103152_", "_103153_", "_112787_", "_112788_", "_112789_", "_112790_", "_112791_", "_112792_",
    "_112793_", "_112794_", "_112795_", "_112796_", "_112797_", "_112798_", "_112799_", "_112800_",
    "_112801_", "_112802_", "_112803_", "_112804_", "_112805_", "_112806_", "_112807_", "_112808_",
    "_112809_", "_112810_", "_112811_", "_112812_", "_112813_", "_112814_", "_112815_", "_112816_",
    "_112830_", "_112831_", "_112832_", "_112833_", "_112834_", "_112835_", "_112836_", "_112837_",
    "_112838_", "_112839_", "_112840_", "_112841_", "_112842_", "_112843_", "_112844_", "_112845_",
    "_112846_", "_112847_", "_112848_", "_112849_", "_112850_", "_112859_", "_113268_", "_113269_",
    "_113484_", "_113485_", "_113486_", "_113487_", "_113488_", "_113489_", "_113490_", "_113491_",
    "_113492_", "_113493_", "_113494_", "_113495_", "_113496_", "_113497_", "_113498_", "_113499_",
    "_113536_", "_113556_", "_113619_", "_113656_", "_113657_", "_119565_", "_119566_", "_119567_",
    "_119568_", "_119569_", "_119570_", "_119571_", "_119572_", "_119573_", "_119574_", "_119575_",
    "_119578_", "_119579_", "_119580_", "_119581_", "_119582_", "_119583_", "_119584_", "_119585_",
    "_119586_", "_119587_", "_119588_", "_119589_", "_119590_", "_119591_", "_119592_", "_119593_",
    "_119594_", "_119595_", "_119596_", "_119597_", "_119598_", "_119599_", "_119600_", "_119601_",
    "_119949_", "_119950_", "_119951_", "_119952_", "_119953_", "_119954_", "_119955_", "_119980_",
    "_119981_", "hold13156", "hold13351", "rebuffer1461", "rebuffer1835", "rebuffer6913", "rebuffer6948", "rebuffer6949",
]

# The patched synthesis gives 136 new registers and 2,247 gates, 2,383 cells that the patch copies,
# and repair may add a tenth. It removes 20 registers and sweeps 256 gates, and the 16 bits of
# oldest_index, whose synthesis suffix changed, take the patched names, so they count as removed
# and added once more. Every release cell keeps its place and size. The nets of the new cells (about 2,450) and the release nets that gain or lose
# a pin (about 400) are routed again, with a fifth more for neighbours that the router moves.
[[goal]]
figure = "cells_added"
max = 2650.0

[[goal]]
figure = "cells_removed"
max = 292.0

[[goal]]
figure = "cells_resized"
max = 0.0

[[goal]]
figure = "cells_moved"
max = 0.0

[[goal]]
figure = "nets_rerouted"
max = 3500.0
