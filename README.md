# flit_dll

flit_dll is the data link layer of the emulated PCIe 6.0 endpoint in an x4 protocol
exerciser. It packs scripted TLPs into 256-byte flits, adds the data link bytes, a 64-bit
CRC and a three-interleave FEC, injects programmed faults, keeps 128 flits for replay, and
checks, corrects and traces every received flit. It is one flat ASAP7 block with ten SRAM
macros and two functional clocks, `core_clk` at 1.125 GHz and `pclk` at 1.0 GHz, signed
off in functional, scan shift and capture modes.

![Placed cells of flit_dll coloured by unit, with the ten SRAM macros, the pin groups and the main units labelled](runs/flit_dll-placed.png)

The picture shows the real-5 layout. It is drawn by `make unit-picture`
(`scripts/unit_picture.py`) from the final DEF. Registers carry their unit in their names,
and the logic cells that synthesis numbered take the unit of the registers and macros
they connect to, so the borders between small units are approximate.

**Signed off.** The clean `make signoff` of commit 3d09bb8 gave **SIGNOFF PASS** (28 checks
passed, none pending), and every one of the project's own checks passed in the same run
([runs/real-5-signoff.rst](runs/real-5-signoff.rst)). Release 1.0 rests on that run; see
*Release* below.

## Targets and results

The RTL is frozen at 806f7fb. The layout is real-5, built by the flow of commit 3d09bb8 from a
clean checkout. Figures marked *sign-off* come from the whole sign-off run of that build
(`make signoff`, [runs/real-5-signoff.rst](runs/real-5-signoff.rst)), the others from the
check or run named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, every mode, SS/TT/FF, extracted | 0 ps | +46.8 ps (func and capture, SS) | sign-off |
| Hold slack, every mode and corner | 0 ps | +15.1 ps (FF) | sign-off |
| Insertion delay, pin to sink, func / capture | 350 ps | 285.9 / 325.2 ps (pclk), 221.7 / 262.2 ps (core_clk) | `make check-clocks` |
| Clock skew per domain, registers and SRAMs | 80 ps | 24.0 ps (pclk), 11.2 ps (core_clk) | `make check-clocks` |
| Clock slew at register pins, typical | 60 ps | 29.6 ps | sign-off |
| SLVT share of cells | 25% | 0% | `make check-cells` |
| Static IR drop, worst rail | 3% | 2.71% (17.1 mV) | sign-off |
| Utilization, placed after scan and before the tree | 50% | 50.4% (51.3% routed) | flow and sign-off |
| Die area, outline fixed at RTL freeze | 55,185 um2, 3:1 | 55,184.9 um2 (404.73 x 136.35 um) | sign-off |
| DRC beyond a stock block, LVS, routing | none | 0 markers, LVS clean, 0 router violations | sign-off |
| TX throughput, pclk cycles per scripted flit | 8.0 | 8.0 | sign-off bench (`workload`) |
| RX throughput, pclk cycles per flit | 8.0 | 8.0 | sign-off bench (`workload`) |
| First replayed beat after the last beat of a NAK flit | 14 pclk cycles | 13 | bench `replay` |
| Cells, synthesized, twice the plan at most | 98,000 | 67,631 (49,000 planned) | sign-off |
| Line and branch coverage | 90% | 93.8%, 95.1% | sign-off |
| Mutants caught, all and control | 85%, 70% | 30 of 30, 20 of 20 | sign-off |
| OCC capture pulses, slow and fast SDF | two full-width pulses | two for each of 12 requests, high and low at least 0.440 ns (core_clk), 0.497 ns (pclk) | `make dft` |
| Scan chains | shift every flop in order | 8 chains (3 x 1,439 core_clk, 5 x about 1,842 pclk), every flop in place | `make dft` |
| Power at the workload | | 104.6 mW (71.6 mW in the SRAMs, an estimate) | sign-off |

Every figure that depends on an SRAM rests on its typical-only timing view or on the
stated macro power, and is an estimate. The planned size was corrected from 49,000 to
about 68,000 cells: the line paths hold 256-bit CRC and FEC trees, and FAULT_SLOTS is at
the lowest value of its range (see the specification, Size).

## Status

RTL freeze was declared at 806f7fb, with the outline above. From then on an RTL change
needs a reason from a report, a review or a failing test, named in its commit; there has
been none.

Closed: the specification and interface, the Murphi models of the replay protocol and
the sequencer pipeline, the RTL of every unit, the bench (eleven runs) with its reference
model, coverage and mutants, the constraints of the three modes, the flow from RTL to
GDS, the hand-off views (GDS, LEF, pin order, a Liberty model per mode and corner,
stand-alone SDC per mode, netlist, SPEF, SDF per corner, scan chain description), and
the project's own checks: floorplan and scan targets, clock insertion and skew, SLVT
share, scan shift through every chain with the flop order, the OCC simulations with the
slow and fast SDF, the four-state reset check and the ten unit testbenches
(`make unit-tests`, outside `make signoff`).

Open, and known weaknesses:

- Interoperability with a real PCIe 6.0 link partner is not verified, because the CRC and
  FEC codes are the project's own.
- A second index clear while flits sent before the first are still outstanding replays
  them with wrong indices, and a core reset with pclk stopped leaves the host stream
  closed until pclk runs. Both are in the specification.
- Equivalence proves the placed netlist with registers free, not paired one to one.
- Every SRAM figure rests on typical-only views and is an estimate.
- The timed OCC runs have timing checks off, so setup and hold inside the OCC rest on
  static timing, and cells that a bad case adds have no delays in them
  ([runs/dft-occ-sdf.rst](runs/dft-occ-sdf.rst)).
- The flow's two-corner sessions pass by one arc of the fast RVT XOR2 and XNOR2 cells, so
  the flow's fast hold through them can be optimistic; sign-off keeps every arc
  ([runs/fast-library-arcs.rst](runs/fast-library-arcs.rst)).

`signoff/pending` is empty.

## Release

Releases are recorded here by commit. The repository holds no release tags.

| Release | Commit | Sign-off runs | Verdict |
|---|---|---|---|
| 1.0 | 3d359aa (layout and scripts of 3d09bb8) | clean `make signoff` of 3d09bb8; `signoff run signoff/flit_dll.toml --release` on the same build at 3d359aa | SIGNOFF PASS (28 checks); SIGNOFF PASS (29 checks, record included) |

Release 1.0 rests on the clean `make signoff` of commit 3d09bb8 and on the release run on
the same build after its figures were committed (runs/signoff.csv), which passed with
its record check among the 29 (the figures within 2% of runs/signoff.csv) and nothing
open. The commits after 3d09bb8 change documents, run records, CI orchestration, the
layout logs' error patterns and the unit test target, none of which the sign-off run
reads. The hand-off views are made by `make views` and described in
[doc/integration.rst](doc/integration.rst).

## Documents

The specification is [doc/specification.rst](doc/specification.rst), with the ports and
registers in [doc/interface.rst](doc/interface.rst), the model-checked replay rules in
[doc/replay_model.rst](doc/replay_model.rst), the design review in
[doc/design_review.rst](doc/design_review.rst) and the integration notes, with the
hand-off views, in [doc/integration.rst](doc/integration.rst). The flow is described in
[flow/README.rst](flow/README.rst). The tools that run each step, with their versions, are
listed in [tools/README.rst](tools/README.rst). Run records are in [runs/](runs/).

## Building and testing

The test command is `make ci`, which [.ci/run](.ci/run) calls from an empty build folder.
It runs sign-off's `lock`, `design`, `bench`, `coverage` and `mutants` checks beside the
flow through detailed placement, the placed timing, the floorplan and scan check with its
bad cases, the equivalence of the placed netlist with the RTL, and the early sign-off of
the placed layout. A trial in a fresh clone with an empty HOME and an empty build folder, at commit
c5cfe13, passed 7 of 7 in 15 minutes while a sign-off run shared the machine.

`make signoff` is the whole chain from a clean checkout: synthesis to GDS, the hand-off
views (`make views`), the project's own checks (`make checks`, `make dft`,
`make dft-cases`, the four-state reset check) and the whole sign-off run with `--record`,
about 80 minutes. Other targets: `make bench` (every bench run in the simulator),
`make model` (the Murphi models, outside CI), `make flow`, `make route`, `make gds` and
`make unit-picture`. `build/` is expected to be a link to a folder outside the work tree,
for example `ln -s /var/cache/flit_dll/build build`.

The project needs the installed `signoff` command, which is its sign-off, the four tools
listed in [tools/README.rst](tools/README.rst), OpenROAD, KLayout and its Python module,
Verilator, Yosys, rumur (for `make model`) and the ASAP7 platform of
OpenROAD-flow-scripts.
