# flit_dll

flit_dll is the data link layer of the emulated PCIe 6.0 endpoint in an x4 protocol
exerciser. It packs scripted TLPs into 256-byte flits, adds the data link bytes, a 64-bit
CRC and a three-interleave FEC, injects programmed faults, keeps 128 flits for replay, and
checks, corrects and traces every received flit. It is one flat ASAP7 block with ten SRAM
macros and two functional clocks, `core_clk` at 1.125 GHz and `pclk` at 1.0 GHz, signed
off in functional, scan shift and capture modes. From release 2.0 on, 49 clock gates stop
the clocks of 7,128 of its 13,685 registers in the cycles in which they hold.

![Placed cells of flit_dll coloured by unit, with the ten SRAM macros, the pin groups and the main units labelled](runs/flit_dll-placed.png)

The picture shows the release 3.1 layout, drawn by `make unit-picture` from its final DEF.
Logic cells take the unit of the registers and macros they connect to, so the borders
between small units are approximate. The 157 spare-cell clusters are the short grey rows
([runs/spare-clusters.png](runs/spare-clusters.png) shows them by the grid that placed them).

## Status

Releases 1.0 to 3.1 are signed off. Release 3.1 mends the replay sequencer, so that a
replay chosen in the cycle of its own request holds the replay timer at 0 and a full replay
requested by the timer or `force_replay` stands over a NAK of the same cycle
(Specification, Next-flit choice; Interface, REPLAY_TIMEOUT). It is laid out afresh on
release 3.0's outline, pins and flow. A `make signoff` of f950713 in a fresh clone stopped on
an own bad case that the new netlist no longer failed. Once that case and the gating
proof's reference were mended (6ebf932, 0865539) it was resumed in the same build, where
every own check passed and sign-off gave SIGNOFF PASS with 29 checks passed. Its figures
are committed at 192bb86, and the release run at that commit on its build gave SIGNOFF PASS
with 30 checks passed, the lock and the record (18 of 18) among them (runs record "Release
3.1"). Release 3.1 is the release handed over. The
[Integration notes](doc/integration.rst) describe release 3.1, and the runs record
[Releases](runs/releases.rst) gives each release's history.

## Targets and results

Figures of 3.1 come from the `make signoff` of f950713 (runs record "Release 3.1"), those of
3.0 from the clean `make signoff` of 8bf7b9a (runs record "Release 3.0"), and those of 2.2
from the clean `make signoff` of db1702b and its sign-off after 66874b0 (runs record
"Release 2.2"). Figures of releases 1.0 to 2.1 are in the runs records "Releases",
"Release 2.0" and "Release 2.1". Times are in ps. Figures that rest on the SRAM views or the
stated macro power are estimates.

| Target | Limit | 2.2 | 3.0 | 3.1 |
|---|---|---|---|---|
| Setup / hold slack, every mode and corner | 0 | +65.9 / +9.7 | +72.1 / +11.1 | +69.3 / +12.2 |
| pclk insertion, func / capture | 350 | 303.6 / 344.0 | 304.5 / 343.5 | 302.0 / 342.2 |
| core_clk insertion, func / capture | 350 | 250.8 / 290.1 | 260.4 / 299.9 | 270.2 / 310.2 |
| Skew, pclk / core_clk | 80 | 17.9 / 10.6 | 29.1 / 26.0 | 26.8 / 34.0 |
| scan_en slack, falling edge, slow | 0 | 1,335.8 | 1,292.5 | 1,330.4 |
| SLVT share of cells | 25% | 0% | 0% | 0% |
| Static IR drop, worst rail | 3% | 2.69% | 2.68% | 2.68% |
| Utilization, placed / routed | 50% | 51.3% / 52.5% | 51.3% / 52.4% | 51.3% / 52.6% |
| Die area (um²), outline and pins of 1.1 | 55,185 | 55,184.9 | same, 2,859 pin items equal | same, 2,859 pin items equal |
| DRC beyond a stock block, LVS, routing | clean | clean | clean | clean |
| pclk cycles per flit, TX and RX | 8.0 | 8.0 | 8.0 | 8.0 |
| NAK to the first replayed beat (pclk) | 14 | 13 | 13 | 13, 14 when a timer expiry or `force_replay` meets the NAK |
| Logic power (mW), power less SRAMs | 28.218 | 28.10 | 27.48 | 27.30 |
| Spare cells, reach to any cell / control register (um) | 40 / 20 | 2 in use; 2,266 left | 2,268; 32.5 / 15.8 | 2,198; 33.2 / 16.7 |
| Metal ECO: cells added, removed, moved, resized; nets rerouted | 0; 5 | 0; 5 (masks M1 to M3, V1, V2) | none (new layout) | none (new layout) |
| Synthesized cells (estimate about 49,000 instances before scan; FAULT_SLOTS 8 of 8 to 24) | 98,000 | 69,816 | 70,053 | 70,258 |
| Line and branch coverage | 90% | 93.9%, 95.0% | 93.9%, 95.1% | 93.9%, 95.1% |
| Mutants caught, all and control | 85%, 70% | 29/30, 20/20 | 29/30, 18/20 | 29/30, 19/20 |
| Timed capture of a pseudo-random pattern, both OCCs and corners | every compared bit as at zero delay | met | met | met |

## Closed and open

Closed:

- the specification, interface and design review, and the model-checked replay rules
- the bench with its reference model, and the unit testbenches
- the constraints of the three modes, the flow to GDS and the hand-off views
- the project's own checks, clock gating with its proof and mutants, and the spare cells
  with their plan, review and check
- the second `script_done` pulse, fixed in release 2.2 by a metal-only ECO and in the
  sources of release 3.0
- the packer faults behind a full FIFO (release 3.0 RTL, unit test and bench), and CI on
  the RTL that carries the fix
- the replay timer after a replay chosen in the cycle of its own request, and a full replay
  of the timer or `force_replay` meeting a NAK in one cycle (release 3.1 RTL and the replay
  sequencer's unit test)
- the reset bounds of the interface when a synchronizer takes its input an edge late
- release 3.1's layout, with the `pclk` capture insertion 7.8 ps under its limit

Open:

- The `pclk` capture insertion of release 3.1 is 7.8 ps under its limit. Placements of the
  same tree differed by up to 8 ps in trials, so a new layout can miss it.
- The top-level testbench does not check a source's gap, and the gap term inverted in
  source 3 is caught by the script engine's unit test alone (`make survivor-mutants`). The
  top-level testbench is under sign-off's lock, so the gap check cannot be added to it.
- The logic power is 0.92 mW under its goal in release 3.1.
- Random bench seeds beyond 1 to 3 fail in about one run in eight (52 of seeds 1 to 400) on
  faults of the top-level testbench and its model, not of the design: a sequence fault that
  turns one legal number into another, an FEC fault on the Ack/Nak bytes judged by its
  corrupted value, the Ack/Nak field judged at the flit's end instead of its sampling
  edge, a receive action left for a partner that sends no more, a quiet-line check that
  skips open delivery windows (runs record "Release 3.0"), and a release that the model
  lets restart the replay timer before an expiry of the same cycle, so that it refuses the
  full replay that the specification lets stand (seed 299, runs record "Release 3.1"). Both
  files are under sign-off's lock and stay as they are.
- The interface's bounds on LINE_DOWN after a reset come from a random simulation of the
  reset synchronizers and the link reset at the nominal clock periods, not from a proof.
- Interoperability with a real PCIe 6.0 link partner is not verified, because the CRC and
  FEC codes are the project's own.
- A core reset with pclk stopped leaves the host stream closed until pclk runs.
- A fault that holds a clock gate open changes no register, so scan cannot test it, and the
  timed capture is one pattern a domain, with no ATPG.
- Sign-off adds the stated macro power to the SRAMs' Liberty power, so it counts the SRAM
  power about twice.
- Sign-off samples DRC, and the kit has no LVS deck or antenna rules.

## Release

Each release is rebuilt and signed off from a clean checkout of its commit, where its
release run passed.

| Release | Commit | Rebuilt by | Signed off by |
|---|---|---|---|
| 1.0 | 3d359aa | `make signoff` | clean runs of 3d09bb8, d6c555a and 60b6adf (PASS, 28 checks), release run (PASS, 29) |
| 1.1 | 60b6adf | `make signoff-eco` | clean run of cd50803 (PASS, 28), release run (PASS, 30) |
| 2.0 | 3203982 | `make signoff` | clean runs of f55ea54 and 3203982 (PASS, 29), release run (PASS, 30) |
| 2.1 | 1e3e0c2 | `make signoff-base` | clean run of db1702b (PASS, 29), release run at 1e3e0c2 (PASS, 30) |
| 2.2 | ad59be0 (ECO scripts and patches run at 8bf5552) | `make signoff` | clean run of ad59be0 (PASS, 29 for 2.1 and 30 for 2.2, own checks passing); on the build of db1702b, sign-off after 66874b0 (PASS, 30) and release run at ad59be0 (PASS, 31) |
| 3.0 | 8886868 | `make signoff` | clean runs of 8bf7b9a and 8e79079 (PASS, 29, own checks passing), release runs at 57f96b5 on the build of 8bf7b9a and at 8886868 on the build of 8e79079 (PASS, 30) |
| 3.1 | 192bb86 | `make signoff` | run of f950713 in a fresh clone, resumed at 6ebf932 and 0865539 (PASS, 29, own checks passing), release run at 192bb86 on its build (PASS, 30) |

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
