real-5 sign-off: SIGNOFF PASS from a clean checkout
===================================================

``make signoff`` ran at commit 3d09bb8 in a fresh clone with an empty build folder, on 15
cores, with ``make -j 4`` and the flow and sign-off at 8 threads. It took 81 minutes: about
6 for synthesis to GDS, the views, the project's own checks and the bench's four-state
check, which overlap, and 77 for the whole sign-off run with ``--record``. It ended with:

.. code-block:: text

   SIGNOFF PASS flit_dll: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   exit 0

The layout is real-5 (runs/real-5.rst), and the flow rebuilt it exactly as before: setup
31.2 ps and hold 13.3 ps in the flow's own report, 85,080 cells. ``runs/signoff.csv`` holds
the recorded figures.

Sign-off
--------

.. code-block:: text

   PASS  design       14 of 14 items passed, 166 s
   PASS  equiv        6 of 6 items passed, 262 s
   PASS  crossings    13 of 13 items passed, 270 s
   PASS  bench        16 of 16 items passed, 276 s
   PASS  coverage     3 of 3 items passed, 323 s
   PASS  lvs          7 of 7 items passed, 730 s
   PASS  grid         7 of 7 items passed, 1001 s
   PASS  gatesim      22 of 22 items passed, 1500 s
   PASS  rtl          7 of 7 items passed, 1783 s
   PASS  slack        54 of 54 items passed, 2410 s
   PASS  drc          3 of 3 items passed, 2883 s
   PASS  mutants      2 of 2 items passed, 2901 s
   PASS  ir           2 of 2 items passed, 4047 s
   PASS  clocks       21 of 21 items passed, 4281 s
   PASS  routing      5 of 5 items passed, 4505 s
   PASS  goals        3 of 3 items passed, 0 s

.. list-table:: Figures of the run (``report.json``), against real-4's whole run
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - real-4
     - real-5
   * - setup slack, worst of every mode and corner (ps)
     - +53.2
     - +46.8 (func and capture, SS)
   * - hold slack, worst of every mode and corner (ps)
     - +10.1
     - +15.1 (every mode, FF)
   * - static drop, worst rail
     - 2.72%
     - 2.71% (17.1 mV)
   * - power at the workload (mW)
     - 104.5
     - 104.6 (71.6 in the SRAMs, an estimate)
   * - clock slew at registers, typical (ps)
     - not recorded
     - 29.6
   * - DRC markers beyond a stock block's rules, router violations
     - 0, 0
     - 0, 0
   * - coverage, lines and branches
     - 93.8%, 95.1%
     - 93.8%, 95.1%
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - die area (um2), against the goal of 55,185
     - 55,184.9
     - 55,184.9

Setup lost 6.4 ps against real-4 and hold gained 5 ps; the worst paths were not compared
between the two runs. Sign-off's own clock skew figure
reads 221 ps because it counts the OCC controller registers, which run on the clock ahead
of the OCC, and its clocks check passed.

The project's own checks
------------------------

Every one passed in the same ``make signoff``: the floorplan and scan targets (180 of
180), insertion and skew (pclk_occ 325.2 ps, skew 24.0 ps), the SLVT share (0%), the scan
shift through all eight chains with each flop in its described place, the four OCC runs
with the slow and fast SDF (two pulses for each of 12 requests, narrowest high or low
0.440 ns for core_clk and 0.497 ns for pclk), the four-state reset check, the stand-alone SDCs read
back into the netlist alone, and the Liberty corner check. Each bad case failed as it must,
among them the swapped flop pair (``SCAN FAIL chain 3 order: 52 wrong reads``) and the OCC
without a latch at the fast corner (``high for 0.212 ns only``).

What went unchecked
-------------------

The DRC deck ran on 115 of the die's 574 windows, and 73,624 markers lie in 15 rules that
stock blocks break too, which sign-off does not judge. The kit has no LVS deck and no
antenna rules, so LVS traced metal and vias to the cells' pins. Every SRAM figure rests on
typical-only views. The three-pulse OCC case ran at zero delay only in this run (it runs
timed as well since the case was mended, see runs/dft-occ-sdf.rst).

Release run
-----------

After ``runs/signoff.csv`` was committed (3d359aa), ``signoff run signoff/flit_dll.toml
--release`` ran on the same build, in the same clone brought up to that commit, whose
changes since 3d09bb8 touch no file that the sign-off run reads. It took 83 minutes and
ended with:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS flit_dll: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   exit 0

Its report marks the run as a release run. Of its 116 figures, all but the RTL simulation
time (6.9 s, then 7.9 s) equalled those of the clean run.

Worst paths
-----------

The table gives the worst setup and hold path of each mode at the slow (SS) and fast (FF)
corners, from the timing reports of the clean run's sign-off output. These reports list
five paths for each path group, and the worst of each equals the figure of its mode and
corner in ``report.json``. Every path in the table launches and captures on the same
clock. Register names are given without the suffix that synthesis adds (such as
``$_DFFE_PP_``), and (SI) marks an end at the scan input.

.. list-table:: Worst paths of the clean sign-off run of real-5 (commit 3d09bb8)
   :header-rows: 1
   :widths: 10 7 24 26 11 7 15

   * - Mode, corner
     - Check
     - Start point
     - End point
     - Clock
     - Slack (ps)
     - Units
   * - func, SS
     - setup
     - ``u_script_engine.g_source[1].u_source.length[0]``
     - ``u_script_engine.u_flit_packer.u_scheduler.whole_sum[106]``
     - core_clk
     - +46.8
     - script_engine, source 1 to the packer's scheduler
   * - func, SS
     - hold
     - ``u_script_engine.g_source[3].u_source.offer``
     - ``u_script_engine.u_flit_packer.u_scheduler.last_served[0]`` (SI)
     - core_clk
     - +48.6
     - script_engine
   * - func, FF
     - setup
     - ``host_out_ready`` (input port)
     - ``u_cfg_decoder.host_out_first``
     - core_clk
     - +241.9
     - host port to cfg_decoder
   * - func, FF
     - hold
     - ``u_cfg_decoder.line_buffer[135]``
     - ``u_cfg_decoder.line_buffer[188]`` (SI)
     - core_clk
     - +15.1
     - cfg_decoder
   * - shift, SS
     - setup
     - ``u_occ_pclk.u_scan_en_sync.stage2``
     - ``u_occ_pclk.pulse_state[0]``
     - pclk
     - +268.6
     - occ of pclk
   * - shift, SS
     - hold
     - ``u_script_engine.g_source[3].u_source.offer``
     - ``u_script_engine.u_flit_packer.u_scheduler.last_served[0]`` (SI)
     - scan_clk
     - +48.6
     - script_engine
   * - shift, FF
     - setup
     - ``u_occ_pclk.pulse_state[0]``
     - ``u_occ_pclk.pulse_state[1]``
     - pclk
     - +619.2
     - occ of pclk
   * - shift, FF
     - hold
     - ``u_cfg_decoder.line_buffer[135]``
     - ``u_cfg_decoder.line_buffer[188]`` (SI)
     - scan_clk
     - +15.1
     - cfg_decoder
   * - capture, SS
     - setup
     - ``u_script_engine.g_source[1].u_source.length[0]``
     - ``u_script_engine.u_flit_packer.u_scheduler.whole_sum[106]``
     - core_clk_occ
     - +46.8
     - script_engine, source 1 to the packer's scheduler
   * - capture, SS
     - hold
     - ``u_script_engine.g_source[3].u_source.offer``
     - ``u_script_engine.u_flit_packer.u_scheduler.last_served[0]`` (SI)
     - core_clk_occ
     - +48.6
     - script_engine
   * - capture, FF
     - setup
     - ``host_out_ready`` (input port)
     - ``u_cfg_decoder.host_out_first``
     - core_clk_occ
     - +250.4
     - host port to cfg_decoder
   * - capture, FF
     - hold
     - ``u_cfg_decoder.line_buffer[135]``
     - ``u_cfg_decoder.line_buffer[188]`` (SI)
     - core_clk_occ
     - +15.1
     - cfg_decoder

Every worst hold path is a scan hop, from one flop's QN straight to the SI pin of the next
flop in its chain with no cell between, and the same two pairs are worst in all three
modes. In shift, the worst setup path lies in the pclk OCC controller, which keeps running
on pclk. At FF the worst setup path starts at ``host_out_ready``, whose input delay is
440 ps.

The worst setup path, the same in func and capture at SS, is a matter of logic depth. From
the clock pin of ``length[0]`` to the D pin of ``whole_sum[106]`` it takes 771 ps. The
flop, an SDFHx1 driving seven loads, takes 123 ps to QN. A NOR2 follows, then seven full
adders in series that add up the lengths of the four sources (511 ps), then an inverter,
AO21, inverter and AOI21 (100 ps). Every net on the path carries 5.0 fF or less with its
loads, so none is a long wire, and no macro lies on it. Clock skew costs 9.5 ps, since the
launch clock reaches its flop at 218.5 ps (late) and the capture clock at 179.7 ps
(early), with 29.3 ps of common path given back.

To gain 50 ps, the carry chain would be shortened first. Three of the seven full adders,
the last AOI21 and the launching flop are RVT cells, so the first attempt is a change in
place after routing that moves them to LVT and splits the seven loads of ``length[0]``. If
that falls short, the four-way sum in ``packer_scheduler`` would be written so that its
final addition does not ripple through the full adders. None of this was tried. The next
paths are close behind, ``tlp_counts[32]`` to ``tlp_counts[63]`` in script_engine at
+52.9 ps and ``window_oldest[5]`` to ``pointer_seq[8]`` in replay_seq at +55.5 ps (pclk),
so the block's worst setup slack would rise by only 6.1 ps unless they gain too. Because
the reports hold five paths for each group, the number of paths within 50 ps of the worst
was not read.

Clean run after the findings on release 1.0
-------------------------------------------

Once the scan enable check had joined ``make checks`` and the three-pulse OCC case ran with
both SDFs, ``make signoff`` was run again from a fresh clone of commit d6c555a with an empty
build folder (``FLOW_THREADS=6 make -j 4 signoff``), with sign-off 1.6d. The RTL, the flow
and the constraints are those of release 1.0, and the layout came out the same. It took 2 h
11 min, because a second sign-off run and the ECO work shared the machine.

.. code-block:: text

   figures: bench_tx_pclk_per_flit=8 bench_rx_pclk_per_flit=8 synth_cells=67631 die_area_um2=55185 core_area_um2=54021 cell_area_um2=11935 wire_length_um=6.5783e+05 power_mw=104.64 period_ns=0.8889 setup_slack_ns=0.046776 hold_slack_ns=0.015117 timed_endpoints=88226 exceptions=58 excepted_endpoints=24866 max_delays_ns=7.8889
   SIGNOFF PASS flit_dll: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its record left runs/signoff.csv unchanged. Every own check passed in the same run: the
clock insertion and skew, the SLVT share (0 of 85,080 cells), the floorplan and scan
targets, the scan enable timing at both corners (worst slack 1,023.1 ps, falling edge at the
pclk SE pins, slow corner), the scan shift of all eight chains, the OCC runs at both corners
(narrowest high or low 0.440 ns for ``core_clk``, 0.497 ns for ``pclk``), the four-state reset
check, and every bad input of these checks, the three-pulse OCC case at zero delay, slow and
fast among them.

Clean run at the release of 1.1
-------------------------------

After release 1.1 was signed off, ``make signoff FLOW_THREADS=8`` was run once more from a
fresh clone of commit 60b6adf with an empty build folder, beside the specification's lock,
alone on the machine, in 1 h 37 min. Since d6c555a the commits add the ECO's own files and
make targets, and change nothing that ``make signoff`` builds or runs; the layout came out
the same.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        54 of 54 items passed, 2555 s
   figures: bench_tx_pclk_per_flit=8 bench_rx_pclk_per_flit=8 synth_cells=67631 die_area_um2=55185 core_area_um2=54021 cell_area_um2=11935 wire_length_um=6.5783e+05 power_mw=104.64 period_ns=0.8889 setup_slack_ns=0.046776 hold_slack_ns=0.015117 timed_endpoints=88226 exceptions=58 excepted_endpoints=24866 max_delays_ns=7.8889
   SIGNOFF PASS flit_dll: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its record left runs/signoff.csv unchanged, and every own check passed with the figures
of the run of d6c555a (clock insertion 285.9 / 325.2 ps for pclk, SLVT 0 of 85,080 cells,
scan enable worst slack 1,023.1 ps), every bad input of these checks failing as it should.
