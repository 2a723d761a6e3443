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

Releases 1.0, 1.1 and 2.0 are signed off, and release 2.0 is the one handed over.
Releases 2.1 (release 2.0 laid out again with spare-cell clusters, same outline and pins)
and 2.2 (a metal-only ECO of 2.1 on those spares that removes the double `script_done`
pulse) are in progress. The [Integration notes](doc/integration.rst) describe the block as
handed over, and the runs record [Releases](runs/releases.rst) gives each release's history.

## Targets and results

Figures of 1.0 come from the clean `make signoff` of 3d09bb8 (runs record "real-5
sign-off"), of 1.1 from the clean `make signoff-eco` of cd50803 ("Release 1.1 sign-off")
and of 2.0 from the clean `make signoff` of f55ea54 ("Release 2.0"), unless a cell names
another run. Times are in ps. Figures that rest on the SRAM views or the stated macro power
are estimates.

| Target | Limit | 1.0 | 1.1 | 2.0 |
|---|---|---|---|---|
| Setup / hold slack, every mode and corner | 0 | +46.8 / +15.1 | +43.7 / +15.1 | +66.8 / +14.8 |
| pclk insertion, func / capture | 350 | 285.9 / 325.2 | 286.2 / 325.5 | 298.2 / 338.4 |
| core_clk insertion, func / capture | 350 | 221.7 / 262.2 | 221.7 / 262.2 | 255.0 / 294.6 |
| Skew, pclk / core_clk | 80 | 24.0 / 11.2 | 22.9 / 11.2 | 31.3 / 9.5 |
| Clock slew at register pins | 60 | 29.6 | 38.7 | 34.7 |
| scan_en slack, falling edge, slow | 0 | 1,023.1 | 1,020.6 | 910.3 (clean run of 3203982) |
| SLVT share of cells | 25% | 0% | 0% | 0% |
| Static IR drop, worst rail | 3% | 2.71% | 2.71% | 2.68% |
| Utilization | 50% | 50.4% placed | 51.8% routed | 50.9% placed, 52.2% routed |
| Die area (um²), outline and pins of 1.1 | 55,185 | 55,184.9 | same | same, 2,859 pin items equal |
| DRC beyond a stock block, LVS, routing | clean | clean | clean | clean |
| pclk cycles per flit, TX and RX | 8.0 | 8.0 | 8.0 | 8.0 |
| NAK to the first replayed beat (pclk) | 14 | 13 | 13 | 13 |
| Logic power (mW), power less SRAMs | 28.218 | 33.0 | 33.2 | 27.82 (83.8% of 1.1) |
| Power total / clock / sequential / SRAMs (mW) | | 104.6 / - / - / 71.6 | 104.8 / 6.0 / 17.2 / 71.6 | 99.5 / 5.1 / 12.6 / 71.6 |
| Synthesized cells | 98,000 | 67,631 | 69,745 | 69,814 |
| Line and branch coverage | 90% | 93.8%, 95.1% | 94.0%, 95.4% | 94.0%, 95.2% |
| Mutants caught, all and control | 85%, 70% | 30/30, 20/20 | 30/30, 20/20 | 29/30, 20/20 |
| Gate enable mutants caught, gated registers equal to 1.1's | all, proved | | | 106/106, equivalent |
| Timed OCC and scan shift runs, checks on | violations only on synchronizer first stages | checks off, shift at zero delay | same | met |

## Closed and open

Closed:

- the specification, interface and design review, and the model-checked replay rules
- the bench with its reference model, and the unit testbenches
- the constraints of the three modes, the flow to GDS and the hand-off views
- the project's own checks, and clock gating with its proof and mutants

Open:

- Interoperability with a real PCIe 6.0 link partner is not verified, because the CRC and
  FEC codes are the project's own.
- A core reset with pclk stopped leaves the host stream closed until pclk runs.
- Stopped in the cycle in which a script finishes, the script engine pulses `script_done`
  twice. The decoder sends one event record for both.
- A fault that holds a clock gate open changes no register, so scan cannot test it.
- Sign-off adds the stated macro power to the SRAMs' Liberty power, so it counts the SRAM
  power about twice.
- Sign-off samples DRC, and the kit has no LVS deck or antenna rules.
- The timed OCC runs capture zeros with the resets held, so little data moves at speed.

## Release

Each release is rebuilt and signed off from a clean checkout of its commit, where its
release run passed.

| Release | Commit | Rebuilt by | Signed off by |
|---|---|---|---|
| 1.0 | 3d359aa | `make signoff` | clean runs of 3d09bb8, d6c555a and 60b6adf (PASS, 28 checks), release run (PASS, 29) |
| 1.1 | 60b6adf | `make signoff-eco` | clean run of cd50803 (PASS, 28), release run (PASS, 30) |
| 2.0 | 3203982 | `make signoff` | clean runs of f55ea54 and 3203982 (PASS, 29), release run (PASS, 30) |
| 2.1 | in progress | | not yet signed off |
| 2.2 | in progress | | not yet signed off |

## Building and testing

The test command is `make ci`, which [.ci/run](.ci/run) calls from an empty build folder.
It runs sign-off's function checks, the unit testbenches and the flow through placement
with its checks. `make signoff` runs the whole chain from a clean checkout, from synthesis
to the views, the project's own checks and sign-off with `--record`. `build/` is expected
to link to a folder outside the work tree. `make gating-equiv` reads release 1.1's RTL
from the history, so it needs a full clone.

The project needs the installed `signoff` command, which is its sign-off, the tools listed
in [Tools](tools/README.rst), OpenROAD, KLayout and its Python module, Verilator, Yosys,
SymbiYosys (for `make survivor-mutants`), rumur (for `make model`) and the ASAP7 platform of
OpenROAD-flow-scripts.
