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

**Release 1.0 is signed off.** Three clean `make signoff` runs, of commits 3d09bb8,
d6c555a and 60b6adf, gave **SIGNOFF PASS** (28 checks passed, none pending), and every one
of the project's own checks passed in each ([runs/real-5-signoff.rst](runs/real-5-signoff.rst)).
**Release 1.1** adds exact index tracking for replays (a repeated index clear no longer
gives replays wrong indices) as a functional ECO on the routed release 1.0 layout
([runs/eco-1.rst](runs/eco-1.rst)). **Release 1.1 is signed off.** A clean
`make signoff-eco` of commit cd50803 gave **SIGNOFF PASS** (28 checks passed), with every
own check of the ECO layout passing, and `signoff run signoff/flit_dll_eco.toml --release`
on the same build, at commit 60b6adf, gave **SIGNOFF PASS** with the lock and the
record among its checks and nothing pending
([runs/release-1.1-signoff.rst](runs/release-1.1-signoff.rst)). Sign-off compares the ECO
netlist with the release synthesis to which the ECO's edits are applied; earlier runs,
against a fresh synthesis of the patched RTL, failed `equiv` (same record).

## Targets and results

The release 1.0 RTL is frozen at 806f7fb. Its layout is real-5, built by the flow from a
clean checkout; figures marked *sign-off* come from the whole sign-off run of that build
([runs/real-5-signoff.rst](runs/real-5-signoff.rst)). Release 1.1 is that layout with ECO 1,
built by `make signoff-eco` from a clean checkout of commit cd50803; its figures come from
that run ([runs/eco-1.rst](runs/eco-1.rst), [runs/release-1.1-signoff.rst](runs/release-1.1-signoff.rst)).
The earlier clean builds of 9eed367 and 309f14d made the same layout (309f14d renamed 16
registers) and gave the same timing, power and IR figures.

| Target | Limit | Release 1.0 | Release 1.1 | Run |
|---|---|---|---|---|
| Setup slack, every mode, SS/TT/FF, extracted | 0 ps | +46.8 ps (func and capture, SS) | +43.7 ps (func and capture, SS) | sign-off |
| Hold slack, every mode and corner | 0 ps | +15.1 ps (FF) | +15.1 ps (FF) | sign-off |
| Insertion delay, pin to sink, func / capture | 350 ps | 285.9 / 325.2 ps (pclk), 221.7 / 262.2 ps (core_clk) | 286.2 / 325.5 ps (pclk), core_clk unchanged | `make check-clocks`, `make eco-clocks` |
| Clock skew per domain, registers and SRAMs | 80 ps | 24.0 ps (pclk), 11.2 ps (core_clk) | 22.9 ps (pclk), 11.2 ps (core_clk) | as above |
| Clock slew at register pins, typical | 60 ps | 29.6 ps | 38.7 ps | sign-off |
| scan_en against the capture protocol, both corners | 2,970 ps (pclk fall) | 1,023.1 ps of slack | 1,020.6 ps of slack | `make check-scan-enable`, `make eco-scan-enable` |
| SLVT share of cells | 25% | 0% | 0% | `make check-cells`, `make eco-cells` |
| Static IR drop, worst rail | 3% | 2.71% (17.1 mV) | 2.71% (17.1 mV) | sign-off |
| Utilization, placed after scan and before the tree | 50% | 50.4% (51.3% routed) | 51.8% routed | flow and sign-off |
| Die area, outline fixed at RTL freeze | 55,185 um2, 3:1 | 55,184.9 um2 (404.73 x 136.35 um) | same outline (frozen) | sign-off |
| DRC beyond a stock block, LVS, routing | none | 0 markers, LVS clean, 0 router violations | 0 markers, LVS clean, 0 router violations | sign-off |
| TX throughput, pclk cycles per scripted flit | 8.0 | 8.0 | 8.0 | sign-off bench (`workload`) |
| RX throughput, pclk cycles per flit | 8.0 | 8.0 | 8.0 | sign-off bench (`workload`) |
| First replayed beat after the last beat of a NAK flit | 14 pclk cycles | 13 | 13 | bench `replay` |
| Replays keep their first index over any number of clears | every replay | no (two clears) | yes | bench `index_clear`, unit test |
| Cells, synthesized, twice the plan at most | 98,000 | 67,631 (49,000 planned) | 69,745 (the release synthesis with the ECO's edits; a fresh synthesis gives 70,203) | sign-off |
| ECO size: cells added, removed, moved and resized, nets rerouted | 2,650, 292, 0, 0, 3,500 (the ECO plan's goals) | | 2,512, 292, 0, 0, 3,303 (each count includes the 16 renamed registers; the ECO stage's own count is 2,496 added, 276 removed) | sign-off `frozen` |
| Line and branch coverage | 90% | 93.8%, 95.1% | 94.0%, 95.4% | sign-off |
| Mutants caught, all and control | 85%, 70% | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off |
| OCC capture pulses, slow and fast SDF | two full-width pulses | two for each of 12 requests, high and low at least 0.440 ns (core_clk), 0.497 ns (pclk) | the same | `make dft`, `make eco-dft` |
| Scan chains | shift every flop in order | 8 chains (3 x 1,439 core_clk, 5 x about 1,842 pclk), every flop in place | 8 chains (pclk 1,840 to 1,897), every flop in place | as above |
| Power at the workload | | 104.6 mW (71.6 mW in the SRAMs, an estimate) | 104.8 mW (71.6 mW in the SRAMs, an estimate) | sign-off |

Every figure that depends on an SRAM rests on its typical-only timing view or on the
stated macro power, and is an estimate. The planned size was corrected from 49,000 to
about 68,000 cells: the line paths hold 256-bit CRC and FEC trees, and FAULT_SLOTS is at
the lowest value of its range (see the specification, Size).

## Status

RTL freeze was declared at 806f7fb, with the outline above, and release 1.0 keeps that
RTL. Release 1.1 changed the replay sequencer by patches that its commit applied to a
copy of the sources. The sources now hold release 1.1 (RTL, bench, unit tests and
`design.json`), so `make signoff` in the current tree builds a fresh layout of release
1.1's RTL, the start of release 2.0 (clock gating, in progress). Releases 1.0 and 1.1 are
rebuilt from their own commits (see Release). The bench (`tb/flit_dll_tb.sv`, the
reference model, its test and the SRAM models) is the one that sign-off's lock holds, and
stays as it is for release 2.0.

Closed: the specification and interface, the Murphi models of the replay protocol and
the sequencer pipeline, the RTL of every unit, the bench (eleven runs, twelve in 1.1) with
its reference model, coverage and mutants, the constraints of the three modes, the flow
from RTL to GDS, the functional ECO of release 1.1 with its review (design review rows E1
to E3), hand-made mutants and sign-off configuration, the hand-off views (GDS, LEF, pin
order, a Liberty model per mode and corner, stand-alone SDC per mode, netlist, SPEF, SDF
per corner, scan chain description) of both releases, and the project's own checks:
floorplan and scan targets, clock insertion and skew, SLVT share, scan enable timing
against the capture protocol, scan shift through every chain with the flop order, the OCC
simulations with the slow and fast SDF (the three-pulse bad case now fails timed too), the
four-state reset check and the ten unit testbenches (`make unit-tests`, outside
`make signoff`).

Open, and known weaknesses:

- Interoperability with a real PCIe 6.0 link partner is not verified, because the CRC and
  FEC codes are the project's own.
- A core reset with pclk stopped leaves the host stream closed until pclk runs. In
  release 1.0 a second index clear while flits sent before the first are still
  outstanding replays them with wrong indices; release 1.1 mends that.
- Sign-off's `equiv` for release 1.1 compares the ECO netlist with the release synthesis
  to which the ECO's edits were applied by the project's script, not with a fresh
  synthesis of the patched RTL, which it could not decide (the receive CRC trees). That
  netlist is tied to the patched RTL by the project's proofs (fresh synthesis against the
  RTL, then the patched release synthesis against the fresh one register by register),
  and sign-off's `rtl` check compares the ECO netlist with the patched RTL directly.
- Equivalence by the project's binding proves the placed release 1.0 netlist with
  registers free, not paired one to one, and gave no answer on the whole ECO netlist in
  one step; in steps (synthesis against RTL, netlists against synthesis register by
  register) it proves release 1.1.
- The ECO's frozen exceptions name the swept gates by their numbered names, so a new
  release database needs a new list.
- Every SRAM figure rests on typical-only views and is an estimate.
- The timed OCC runs have timing checks off, so setup and hold inside the OCC rest on
  static timing, and cells that a bad case adds have no delays in them
  ([runs/dft-occ-sdf.rst](runs/dft-occ-sdf.rst)).
- The flow constraints time `scan_en` only as a scan input, so a later layout's repair
  would not see the capture protocol's bound; the own check does
  ([runs/scan-enable-timing.rst](runs/scan-enable-timing.rst)).
- The flow's two-corner sessions pass by one arc of the fast RVT XOR2 and XNOR2 cells, so
  the flow's fast hold through them can be optimistic; sign-off keeps every arc
  ([runs/fast-library-arcs.rst](runs/fast-library-arcs.rst)).

`signoff/pending` is empty.

## Release

Releases are recorded here by commit. The repository holds no release tags.

| Release | Commit | Rebuilt and signed off from a clean checkout of that commit by | Sign-off runs | Verdict |
|---|---|---|---|---|
| 1.0 | 3d359aa (layout and scripts of 3d09bb8); the same layout from ee03a73 | `make signoff` | clean `make signoff` of 3d09bb8; `signoff run signoff/flit_dll.toml --release` on the same build at 3d359aa; clean `make signoff` of d6c555a; clean `make signoff` of 60b6adf | SIGNOFF PASS (28 checks); SIGNOFF PASS (29 checks, record included); SIGNOFF PASS (28 checks); SIGNOFF PASS (28 checks, lock included) |
| 1.1 | 60b6adf (ECO, bench and scripts of cd50803); the same from ee03a73 | `make signoff-eco` | clean `make signoff-eco` of cd50803; `signoff run signoff/flit_dll_eco.toml --release` on the same build at 60b6adf | SIGNOFF PASS (28 checks); SIGNOFF PASS (30 checks, lock and record included) |
| 1.1, earlier candidates | 011461a (ECO and scripts of 309f14d) | `make signoff-eco` | clean `make signoff-eco` of 9eed367; `make signoff-eco` of 309f14d from a clean checkout, whose sign-off step the kernel stopped for memory; `signoff run signoff/flit_dll_eco.toml --release` on that build at 011461a | SIGNOFF FAIL (28 passed, `equiv`: 24 registers mispaired); own checks all passed, no verdict; SIGNOFF FAIL (29 passed, record included, `equiv`: 64 registers undecided) |
| 2.0 | in progress in the current tree | `make signoff` | none yet | |

Release 1.0 rests on the clean `make signoff` of commit 3d09bb8 and on the release run on
the same build after its figures were committed (runs/signoff.csv), which passed with
its record check among the 29 (the figures within 2% of runs/signoff.csv) and nothing
open. Release 1.1 rests in the same way on the clean `make signoff-eco` of commit cd50803
and on the release run on its build at 60b6adf, which passed with the lock and its record
check among the 30. The hand-off views are made by `make views` (release 1.0) and `make eco-views`
(release 1.1), and described in [doc/integration.rst](doc/integration.rst).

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
the placed layout. No CI trial has been made since the sources took in release 1.1; the
last trial, at commit fa966bc, passed 8 of 8 in 18 minutes on a shared machine.

`make signoff` is the whole chain from a clean checkout: synthesis to GDS, the hand-off
views (`make views`), the project's own checks (`make checks`, `make dft`,
`make dft-cases`, the four-state reset check) and the whole sign-off run with `--record`.
Other targets: `make bench` (every bench run in the simulator), `make unit-tests`,
`make index-mutants`, `make model` (the Murphi models, outside CI), `make flow`,
`make route`, `make gds` and `make unit-picture`. `build/` is expected to be a link to a folder outside the work tree,
for example `ln -s /var/cache/flit_dll/build build`.

The project needs the installed `signoff` command, which is its sign-off, the four tools
listed in [tools/README.rst](tools/README.rst), OpenROAD, KLayout and its Python module,
Verilator, Yosys, rumur (for `make model`) and the ASAP7 platform of
OpenROAD-flow-scripts.
