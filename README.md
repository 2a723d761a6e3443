# flit_dll

flit_dll is the data link layer of the emulated PCIe 6.0 endpoint in an x4 protocol
exerciser. It packs scripted TLPs into 256-byte flits, adds the data link bytes, a 64-bit
CRC and a three-interleave FEC, injects programmed faults, keeps 128 flits for replay, and
checks, corrects and traces every received flit. It is one flat ASAP7 block with ten SRAM
macros and two functional clocks, `core_clk` at 1.125 GHz and `pclk` at 1.0 GHz, signed
off in functional, scan shift and capture modes. From release 2.0 on, 49 clock gates stop
the clocks of 7,128 of its 13,685 registers in the cycles in which they hold.

![Placed cells of flit_dll coloured by unit, with the ten SRAM macros, the pin groups and the main units labelled](runs/flit_dll-placed.png)

The picture shows the release 2.0 layout, drawn by `make unit-picture` from the final DEF.
Logic cells take the unit of the registers and macros they connect to, so the borders
between small units are approximate.

## Status

**Releases 1.0, 1.1 and 2.0 are signed off** (see Release). **Release 2.0** adds clock
gating to release 1.1's function: 49 hand-written gates, chosen from a power census of
release 1.1 at the workload, laid out again on release 1.1's outline and pins. **A clean
`make signoff` of commit f55ea54 gave SIGNOFF PASS** (29 checks passed, the lock and the
rebuilt pin order among them), with every own check of the chain passing and the logic
power goal met. A second clean `make signoff`, of commit 3203982 (same layout and scripts),
gave the same verdict and figures, and the release run (`signoff run signoff/flit_dll.toml
--release`) on its build, at commit 3203982, gave **SIGNOFF PASS** with 30 checks passed,
the lock and the record (18 of 18 figures) among them: **release 2.0 is signed off**.

RTL freeze for release 2.0 was declared at bd6ba52, once the gating passed the bench, and
the RTL changed after it only to hold the gated banks as packed arrays (cf5effa), which
sign-off's RTL reader needed. The bench (`tb/flit_dll_tb.sv`, the reference model, its
test and the SRAM models) is the one that sign-off's lock holds, and release 2.0 did not
change it. `signoff/pending` is empty.

## Targets and results

Figures of release 1.0 come from the clean `make signoff` of 3d09bb8 (runs record
"Sign-off of real-5"), those of release 1.1 from the clean `make signoff-eco` of cd50803
(runs record "Sign-off of release 1.1"), and those of release 2.0 from the clean `make
signoff` of f55ea54 (runs record "Release 2.0"). Every figure that rests on an SRAM view
or on the stated macro power is an estimate.

| Target | Limit | 1.0 | 1.1 | 2.0 | From |
|---|---|---|---|---|---|
| Setup slack, every mode, SS/TT/FF, extracted | 0 ps | +46.8 ps | +43.7 ps | +66.8 ps | sign-off `slack` |
| Hold slack, every mode and corner | 0 ps | +15.1 ps | +15.1 ps | +14.8 ps (FF) | sign-off `slack` |
| Insertion delay, pin to sink, func / capture | 350 ps | 285.9 / 325.2 (pclk), 221.7 / 262.2 (core_clk) | 286.2 / 325.5 (pclk) | 298.2 / 338.4 (pclk), 255.0 / 294.6 (core_clk) | `make check-clocks` |
| Clock skew per domain, registers and SRAMs | 80 ps | 24.0 (pclk), 11.2 (core_clk) | 22.9, 11.2 | 31.3 (pclk), 9.5 (core_clk) | `make check-clocks` |
| Clock slew at register pins | 60 ps | 29.6 ps | 38.7 ps | 34.7 ps | sign-off |
| scan_en against the capture protocol, slack at the worst pin | 0 | 1,023.1 ps | 1,020.6 ps | 913.7 ps (pclk SE fall, slow); gates' test enables 1,020.8 ps | `make check-scan-enable` |
| SLVT share of cells | 25% | 0% | 0% | 0% | `make check-cells` |
| Static IR drop, worst rail | 3% | 2.71% | 2.71% | 2.68% | sign-off `ir` |
| Utilization | 50% | 50.4% placed | 51.8% routed | 50.9% placed, 52.2% routed | flow, sign-off |
| Die area, outline and pins of release 1.1 | 55,185 um2, 3:1 | 55,184.9 um2 | same | same outline, every pin and the pin order equal (2,859 items) | sign-off, `make check-pins` |
| DRC beyond a stock block, LVS, routing | none | clean | clean | clean, LVS clean | sign-off |
| Throughput, pclk cycles per flit, TX and RX | 8.0 | 8.0, 8.0 | 8.0, 8.0 | 8.0, 8.0 | sign-off bench (`workload`) |
| NAK to the first replayed beat | 14 pclk | 13 | 13 | 13 (same RTL timing) | bench `replay` |
| Logic power at the workload (power less SRAMs) | 28.218 mW (85% of 1.1) | 33.0 mW | 33.2 mW | 27.82 mW (83.8% of 1.1) | sign-off `goals` |
| Power at the workload, total / clock / sequential / SRAMs | | 104.6 / - / - / 71.6 mW | 104.8 / 6.0 / 17.2 / 71.6 mW | 99.5 / 5.1 / 12.6 / 71.6 mW | sign-off `power` |
| Cells, synthesized | 98,000 | 67,631 | 69,745 | 69,814 | sign-off `size` |
| Line and branch coverage | 90% | 93.8%, 95.1% | 94.0%, 95.4% | 94.0%, 95.2% | sign-off |
| Mutants caught, all and control | 85%, 70% | 30/30, 20/20 | 30/30, 20/20 | 29 of 30, 20 of 20 | sign-off |
| Clock gates' enables | every stuck-open or widened enable caught | | | 106 of 106 hand-made mutants | `make gating-mutants` |
| Gated registers keep release 1.1's function | proved | | | equivalent, register by register | `make gating-equiv` |
| OCC capture pulses, slow and fast SDF, timing checks on | two full pulses, no violation | two (checks off) | two (checks off) | two for each request, violations only on synchronizer first stages | `make dft` |
| Scan shift through every chain, timed, checks on | every flop in order | zero delay only | zero delay only | 8 chains, every flop in place, 0 violations slow and fast | `make dft` |

## Closed and open

Closed in release 2.0: the census of release 1.1's power, the clock gating plan in the
specification with its review (rows G1 to G6), 49 hand-written gates in the RTL with the
proof that they keep every register's function and a unit test with 106 mutants of their
enables, clock trees with the gates in them, the pins and outline of release 1.1 held by
the floorplan, `make check-pins` and sign-off's `rebuilt` check, `scan_en` bounded in the
flow constraints and the gates' test enables in the own check, the timed DFT simulations
with timing checks on, and the unit testbenches in CI. Closed earlier: the specification
and interface, the Murphi models of the replay protocol and the sequencer pipeline, the
bench with its reference model, the constraints of the three modes, the flow from RTL to
GDS, the hand-off views, and the own checks (floorplan and scan targets, clock insertion
and skew, SLVT share, scan enable timing, scan shift, OCC pulses, four-state reset check).

Open, and known weaknesses:

- Interoperability with a real PCIe 6.0 link partner is not verified, because the CRC and
  FEC codes are the project's own.
- A core reset with pclk stopped leaves the host stream closed until pclk runs.
- `pclk` capture insertion is 338.4 ps against 350 ps: the gates cost about 13 ps over
  release 1.1 (runs record "Release 2.0").
- The script engine, stopped in the very cycle in which a script finishes, pulses
  `script_done` twice; the decoder's pending event merges the two, so only one event
  record goes out (found by a formal cover trace, not simulated).
- A fault that holds a clock gate open changes no register, so scan cannot test it; the
  enables are held by the gating unit test and its mutants instead.
- Every SRAM figure rests on typical-only views and is an estimate, and the SRAM power
  counts the kit's clock-pin power and the specification's macro power for the drop
  analysis on top of each other (integration notes, Power).
- The flow's two-corner sessions pass by one arc of the fast RVT XOR2 and XNOR2 cells, so
  the flow's fast hold through them can be optimistic; sign-off keeps every arc
  ([runs/fast-library-arcs.rst](runs/fast-library-arcs.rst)).
- DRC is sampled by sign-off, and the kit has no LVS deck of its own or antenna rules.
- The timed OCC runs capture a state of zeros with the resets held, so little data moves
  at speed in them.

## Release

Each release is recorded by commit, and rebuilt and signed off from a clean checkout of
that commit by the command given. The history of each release, with its runs, is in
[runs/releases.rst](runs/releases.rst).

| Release | Commit | Rebuilt by | Sign-off runs | Verdict |
|---|---|---|---|---|
| 1.0 | 3d359aa (layout and scripts of 3d09bb8); the same layout from ee03a73 | `make signoff` | clean `make signoff` of 3d09bb8, d6c555a and 60b6adf; release run at 3d359aa | SIGNOFF PASS (28 checks each, lock included at 60b6adf); SIGNOFF PASS (29, record included) |
| 1.1 | 60b6adf (ECO, bench and scripts of cd50803); the same from ee03a73 | `make signoff-eco` | clean `make signoff-eco` of cd50803; release run at 60b6adf | SIGNOFF PASS (28); SIGNOFF PASS (30, lock and record included) |
| 2.0 | 3203982 (layout and scripts of f55ea54, figures committed at bfca3ec) | `make signoff` | clean `make signoff` of f55ea54 and of 3203982; release run at 3203982 | SIGNOFF PASS (29 checks each); SIGNOFF PASS (30, lock and record included) |

## Building and testing

The test command is `make ci`, which [.ci/run](.ci/run) calls from an empty build folder.
It runs sign-off's `lock`, `design`, `bench`, `coverage` and `mutants` checks beside the
unit testbenches, the flow through detailed placement, the placed timing, the floorplan
and scan check with its bad cases, the equivalence of the placed netlist with the RTL and
the early sign-off of the placed layout. Trials in a fresh clone with an empty HOME and an
empty build folder passed 8 of 8 at commit cf5effa in 15 min (897 s) and at commit 678e181
in 14 min (865 s), the second beside the release run of release 2.0, and at commit 3203982
in 14 min (840 s) on a new machine, beside the flow stages of a clean `make signoff`.

`make signoff` is the whole chain from a clean checkout: synthesis to GDS, the hand-off
views, the project's own checks (`make checks`, `make dft`, `make dft-cases`, the
four-state reset check, the unit tests, `make gating-equiv`, `make gating-mutants`, `make
index-mutants`) and the whole sign-off run with `--record`. `build/` is expected to be a
link to a folder outside the work tree, for example `ln -s /var/cache/flit_dll/build
build`. `make survivor-mutants` reruns the tests and unit-level proofs of the mutants that
survived the first whole run of release 2.0. `make gating-equiv` reads release 1.1's RTL
from the repository's history, so it needs a clone with its history.

The project needs the installed `signoff` command, which is its sign-off, the four tools
listed in [tools/README.rst](tools/README.rst), OpenROAD, KLayout and its Python module,
Verilator, Yosys, SymbiYosys (for `make survivor-mutants`), rumur (for `make model`) and
the ASAP7 platform of OpenROAD-flow-scripts.

## Documents

The specification is [doc/specification.rst](doc/specification.rst), with the ports and
registers in [doc/interface.rst](doc/interface.rst), the model-checked replay rules in
[doc/replay_model.rst](doc/replay_model.rst), the design review in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). The flow is described in
[flow/README.rst](flow/README.rst), and the tools that run each step in
[tools/README.rst](tools/README.rst). Run records are in [runs/](runs/).
