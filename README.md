# flit_dll

flit_dll is the data link layer of the emulated PCIe 6.0 endpoint in an x4 protocol
exerciser. It packs scripted TLPs into 256-byte flits, adds the data link bytes, a 64-bit
CRC and a three-interleave FEC, injects programmed faults, keeps 128 flits for replay, and
checks, corrects and traces every received flit. It is one flat ASAP7 block with ten SRAM
macros and two functional clocks, `core_clk` at 1.125 GHz and `pclk` at 1.0 GHz, signed
off in functional, scan shift and capture modes.

![Routed layout of real-4: template store and replay banks along the north edge, receive path on the east](runs/real-4-layout.png)

**Not signed off.** The last whole sign-off run (on the real-4 layout) passed every check
but one bench run in gate simulation, which was a bench fault mended since, and pending
rows that had gone stale. See *Status* below.

## Targets and results

Figures come from the run named in each row. The RTL is frozen at 806f7fb, the layout is
real-4 (flow at 5eaf3b6) and the whole sign-off run was made at commit 3caabc4.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, every mode, SS/TT/FF, extracted | 0 ps | +53.2 ps | sign-off on real-4 |
| Hold slack, every mode and corner | 0 ps | +10.1 ps (FF) | sign-off on real-4 |
| Insertion delay, port to sink, func / capture | 350 ps | 306.9 / 345.2 ps (pclk) | `make check-clocks`, real-4 |
| Clock skew per domain | 80 ps | 24.7 ps (pclk), 13.0 ps (core_clk) | `make check-clocks`, real-4 |
| SLVT share of cells | 25% | 0% | `make check-cells`, real-4 |
| Static IR drop, worst rail | 3% | 2.72% (17.1 mV) | sign-off on real-4 |
| Utilization, placed after scan and before the tree | 50% | 50.3% (51.4% routed) | real-4 |
| Outline | 3:1 | core 402.57 x 134.19 um, die 404.73 x 136.35 um (55,185 um2) | frozen at RTL freeze |
| DRC beyond a stock block, LVS, routing | none | 0 markers, LVS clean, 0 router markers | sign-off on real-4 |
| TX throughput, pclk cycles per scripted flit | 8.0 | 8.000 | bench `workload` |
| RX throughput, pclk cycles per flit | 8.0 | 8.000 | bench `workload` |
| First replayed beat after the last beat of a NAK flit | 14 pclk cycles | 13 | bench `replay` |
| Cells before scan | 49,000 planned | 67,641 at 8 fault slots | synthesis of the frozen RTL |
| Line and branch coverage | 90% | 93.8%, 95.1% | sign-off coverage check (cov2) |
| Mutants caught, all and control | 85%, 70% | 29 of 30, 20 of 20 | sign-off mutants check (cov2) |
| Power at the workload | | 104.5 mW (71.6 mW in the SRAMs, an estimate) | sign-off on real-4 |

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
GDS with hand-off views, and the project's own checks: floorplan and scan targets, clock
insertion and skew, SLVT share, scan shift through every chain, the OCC netlist
simulations and the four-state reset check.

Open:

- The whole sign-off run on real-4 gave SIGNOFF FAIL on gatesim (the bench's config run
  raised `scan_en` with the clocks running, which shifts a netlist's chains; mended in
  7e725fa and passing on the final netlist in the simulator) and on stale pending rows for
  coverage and record. The repeat of gatesim and coverage on the same layout passed both
  ([runs/real-4-recheck.rst](runs/real-4-recheck.rst)). No whole run has been made since,
  so no run has yet given SIGNOFF PASS; the next `make signoff` is the first that can.
- The OCC simulations with slow-corner delays were run on real-3 with an SDF written
  outside the flow; on real-4 they ran at zero delay.
- Interoperability with a real PCIe 6.0 link partner is not verified, because the CRC and
  FEC are the project's own.

`signoff/pending` is empty: every check that failed in the last runs passes now or was a stale row.

## Documents

The specification is [doc/specification.rst](doc/specification.rst), with the ports and
registers in [doc/interface.rst](doc/interface.rst), the model-checked replay rules in
[doc/replay_model.rst](doc/replay_model.rst), the design review in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). The flow is described in
[flow/README.rst](flow/README.rst), and which tool runs each step in
[tools/README.rst](tools/README.rst). Run records are in [runs/](runs/).

## Building and testing

The test command is `make ci`, which [.ci/run](.ci/run) calls. It runs sign-off's `lock`,
`design`, `bench` and `mutants` checks, the flow through detailed placement, the placed
timing, the floorplan and scan check with its bad cases, the equivalence of the placed
netlist with the RTL, and the early sign-off of the placed layout. It took 19 minutes on
this machine at 3caabc4's parent.

Other targets: `make bench` (every bench run in the simulator), `make model` (the Murphi
models, outside CI), `make flow`, `make route`, `make gds`, `make views`, `make checks`,
`make dft` and `make signoff` (the chain from a clean checkout to GDS, views, the own
checks and the whole sign-off run, about 90 minutes). `build/` is expected to be a link to
a folder outside the work tree, for example `ln -s /var/cache/flit_dll/build build`.

The project needs the installed `signoff` command, the four tools listed in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator, Yosys, rumur (for
`make model`) and the ASAP7 platform of OpenROAD-flow-scripts.
