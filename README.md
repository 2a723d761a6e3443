# flit_dll

flit_dll is the data link layer of the emulated PCIe 6.0 endpoint in an x4 protocol
exerciser. It packs scripted TLPs into 256-byte flits, adds the data link bytes, a 64-bit
CRC and a three-interleave FEC, injects programmed faults, keeps 128 flits for replay, and
checks, corrects and traces every received flit. It is one flat ASAP7 block with ten SRAM
macros and two functional clocks: `core_clk` at 1.125 GHz and `pclk` at 1.0 GHz.

Layout picture: not yet made (the layout has not reached routing).

The specification is in [doc/specification.rst](doc/specification.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), the replay protocol's model-checked
rules in [doc/replay_model.rst](doc/replay_model.rst), the design review in
[doc/design_review.rst](doc/design_review.rst), and the integration notes in
[doc/integration.rst](doc/integration.rst). The flow is described in
[flow/README.rst](flow/README.rst), and the tools that run each step in
[tools/README.rst](tools/README.rst).

## Targets and results

Not signed off. Figures are from the runs named in each row, at the commit given below
the table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| TX throughput (pclk cycles per scripted flit) | 8.0 | 8.000 | bench `workload`, sign-off bench check |
| RX throughput (pclk cycles per flit) | 8.0 | 8.000 | bench `workload`, sign-off bench check |
| NAK to first replayed beat | 14 pclk cycles | 13 | bench `replay` |
| Setup, func, core_clk (placed, ideal clocks) | 0 ps | +77.5 ps | runs/real-1.rst |
| Setup, func, pclk (placed, ideal clocks) | 0 ps | +1.2 ps | runs/real-1.rst |
| Utilization (placed, after scan, before the tree) | 50% | 50.1% | runs/real-1.rst |
| Outline aspect | 3:1 | 3:1 (413.91 x 137.97 um core) | runs/real-1.rst |
| Cells before scan | 49,000 planned | 78,350 at 16 fault slots | runs/real-1.rst |
| Insertion delay, skew | 350 ps, 80 ps | not measured yet | |
| SLVT share | 25% | not measured yet | |
| Static IR drop | 3% | not measured yet | |
| Sign-off | SIGNOFF PASS | not run on a routed layout yet | |

## Status

Closed: the specification, the replay protocol's Murphi models, the RTL of every unit,
the self-checking bench with its reference model (eleven runs passing in the simulator
and in sign-off's bench check), the constraints of the three modes, and the flow through
detailed placement with scan stitching, equivalence and the floorplan check.

Open: the clock trees, routing, GDS and the whole sign-off run; coverage and mutants;
the OCC and scan shift netlist simulations; RTL freeze.

## Building and testing

The tests that CI runs are `make ci` (see [.ci/run](.ci/run)). It runs sign-off's
`lock`, `design`, `bench` and `mutants` checks, the flow through detailed placement, the
placed timing, the floorplan and scan check (with its bad cases), the equivalence of the
placed netlist with the RTL, and the early sign-off on the placed layout.

Other targets: `make bench` (every bench run in the simulator), `make model` (the Murphi
models, outside CI), `make flow`, `make route`, `make gds`, `make views`, `make checks`
and `make signoff` (the whole chain from a clean checkout to GDS and the full sign-off
run). `build/` is expected to be a link to a folder outside the work tree, for example
`ln -s /var/cache/flit_dll/build build`.

The project needs the installed `signoff` command for sign-off, the four tools listed in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator, Yosys, rumur (for
`make model`) and the ASAP7 platform of OpenROAD-flow-scripts.
