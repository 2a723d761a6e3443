Release 1.1 sign-off
====================

Release 1.1 is the real-5 layout with ECO 1 (runs/eco-1.rst). It is signed off by
``signoff/flit_dll_eco.toml``, which includes the same limits file as release 1.0, takes as
its synthesis netlist the release synthesis with the ECO's edits (from commit 439e488;
before, a fresh synthesis of the patched RTL), and freezes the ports, pin shapes, pin
order, outline, placement and clock trees of the release 1.0 database, with goals on the
size of the change. The runs are listed newest first.

Release run of 60b6adf
----------------------

Commit 60b6adf adds the figures of the clean run below to ``runs/signoff.csv`` (only
``synth_cells`` changed, to 69,745). ``signoff run signoff/flit_dll_eco.toml --release -j 8``
then ran on that run's build, from the working tree of 60b6adf beside the specification's
lock, alone on the machine, in 1 h 26 min:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 432 s
   PASS  frozen       7 of 7 items passed, 682 s
   PASS  gatesim      24 of 24 items passed, 2607 s
   PASS  rtl          7 of 7 items passed, 2663 s
   PASS  slack        54 of 54 items passed, 2770 s
   PASS  mutants      2 of 2 items passed, 3654 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_tx_pclk_per_flit=8 bench_rx_pclk_per_flit=8 synth_cells=69745 die_area_um2=55185 core_area_um2=54021 cell_area_um2=12214 wire_length_um=6.7154e+05 power_mw=104.85 period_ns=0.8889 setup_slack_ns=0.043674 hold_slack_ns=0.015117 timed_endpoints=88922 exceptions=58 excepted_endpoints=24890 max_delays_ns=7.8889
   SIGNOFF PASS flit_dll_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every other check passed too (size, structure, crossings, design, bench, coverage,
placement, lvs, grid, power, electrical, macros, parasitics, corners, ir, drc, constrained,
clocks, exceptions, sdc, routing); ``signoff/pending`` was empty. With this run and the
clean run below, release 1.1 is signed off.

Clean run of cd50803
--------------------

``make signoff-eco FLOW_THREADS=8`` ran from a fresh clone of commit cd50803 with an empty
build folder, with sign-off 1.6d and nothing else on the machine, in 1 h 53 min. It built
release 1.0, the ECO and its views, the synthesis netlist for sign-off (69,755 cells with
the ten macros), and every own check passed: clocks, scan shift, the OCC runs with both
SDFs, scan enable timing, SLVT share, the four-state reset check, floorplan, the 14 index
mutants (all caught by both the unit test and the bench) and the three-step equivalence
proof. The sign-off step ended:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 681 s
   PASS  equiv        6 of 6 items passed, 988 s
   PASS  rtl          7 of 7 items passed, 2211 s
   PASS  gatesim      24 of 24 items passed, 2341 s
   PASS  slack        54 of 54 items passed, 2903 s
   PASS  mutants      2 of 2 items passed, 3421 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: bench_tx_pclk_per_flit=8 bench_rx_pclk_per_flit=8 synth_cells=69745 die_area_um2=55185 core_area_um2=54021 cell_area_um2=12214 wire_length_um=6.7154e+05 power_mw=104.85 period_ns=0.8889 setup_slack_ns=0.043674 hold_slack_ns=0.015117 timed_endpoints=88922 exceptions=58 excepted_endpoints=24890 max_delays_ns=7.8889
   SIGNOFF PASS flit_dll_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The clone lay where the specification's lock is not beside it, so ``lock`` had nothing to
compare in this run; the release run below compares it. The layout, netlist and timing
equal those of the run of 9eed367: every figure above is the same but ``synth_cells``,
which now counts the release synthesis with the ECO's edits. Mutants: 30 of 30 caught
(20 of 20 control), where 9eed367 left two survivors in the new logic; the bench's deep
releases catch them. Coverage 94.0% of lines and 95.4% of branches. The frozen figures
are 2,512 cells added, 292 removed (each including the 16 renamed registers), 0 resized,
0 moved and 3,303 nets rerouted, within the goals (2,650, 292, 0, 0 and 3,500). Clock slew
at register pins 38.7 ps (at ``u_replay_seq.index_zero[91]``), IR drop 2.71% (17.1 mV),
power 104.8 mW.

From the timing reports of this run, by ``scripts/worst_paths.py`` (``make worst-paths``
with ``SIGNOFF_TIMING`` set to the run's timing folder):

.. list-table:: Worst paths of the clean sign-off run of release 1.1 (commit cd50803)
   :header-rows: 1
   :widths: 10 7 24 26 11 7 15

   * - Mode, corner
     - Check
     - Start point
     - End point
     - Clocks
     - Slack (ps)
     - Units
   * - func, SS
     - setup
     - ``u_replay_seq.window_oldest[5]``
     - ``u_replay_seq.pointer_seq[8]``
     - pclk to pclk
     - +43.7
     - replay_seq
   * - func, SS
     - hold
     - ``u_line_regs.counter[1][1]``
     - ``u_line_regs.counter[1][11]``
     - pclk to pclk
     - +45.0
     - line_regs
   * - func, FF
     - setup
     - ``host_out_ready``
     - ``u_cfg_decoder.host_out_first``
     - core_clk to core_clk
     - +241.9
     - port to cfg_decoder
   * - func, FF
     - hold
     - ``u_cfg_decoder.line_buffer[135]``
     - ``u_cfg_decoder.line_buffer[188]``
     - core_clk to core_clk
     - +15.1
     - cfg_decoder
   * - shift, SS
     - setup
     - ``u_occ_pclk.u_scan_en_sync.stage2``
     - ``u_occ_pclk.pulse_state[0]``
     - pclk to pclk
     - +262.2
     - occ_pclk
   * - shift, SS
     - hold
     - ``u_line_regs.counter[1][1]``
     - ``u_line_regs.counter[1][11]``
     - scan_clk to scan_clk
     - +45.0
     - line_regs
   * - shift, FF
     - setup
     - ``u_occ_pclk.pulse_state[0]``
     - ``u_occ_pclk.pulse_state[1]``
     - pclk to pclk
     - +616.9
     - occ_pclk
   * - shift, FF
     - hold
     - ``u_cfg_decoder.line_buffer[135]``
     - ``u_cfg_decoder.line_buffer[188]``
     - scan_clk to scan_clk
     - +15.1
     - cfg_decoder
   * - capture, SS
     - setup
     - ``u_replay_seq.window_oldest[5]``
     - ``u_replay_seq.pointer_seq[8]``
     - pclk_occ to pclk_occ
     - +43.7
     - replay_seq
   * - capture, SS
     - hold
     - ``u_line_regs.counter[1][1]``
     - ``u_line_regs.counter[1][11]``
     - pclk_occ to pclk_occ
     - +45.0
     - line_regs
   * - capture, FF
     - setup
     - ``host_out_ready``
     - ``u_cfg_decoder.host_out_first``
     - core_clk_occ to core_clk_occ
     - +250.4
     - port to cfg_decoder
   * - capture, FF
     - hold
     - ``u_cfg_decoder.line_buffer[135]``
     - ``u_cfg_decoder.line_buffer[188]``
     - core_clk_occ to core_clk_occ
     - +15.1
     - cfg_decoder

They are the paths of the run of 9eed367, with the same slacks; what would be tried first
for 50 ps is said under that run below.

Clean run of 9eed367
--------------------

``make signoff-eco`` ran from a fresh clone of commit 9eed367 with an empty build folder
(``FLOW_THREADS=8 make -j 4 signoff-eco``), with sign-off 1.6d, while a CI trial shared the
machine for part of it. It built release 1.0, the ECO and its views, passed every own
check (runs/eco-1.rst), and ended:

.. code-block:: text

   figures: bench_tx_pclk_per_flit=8 bench_rx_pclk_per_flit=8 synth_cells=70203 die_area_um2=55185 core_area_um2=54021 cell_area_um2=12214 wire_length_um=6.7154e+05 power_mw=104.85 period_ns=0.8889 setup_slack_ns=0.043674 hold_slack_ns=0.015117 timed_endpoints=88922 exceptions=58 excepted_endpoints=24890 max_delays_ns=7.8889
   SIGNOFF FAIL flit_dll_eco (not signed off): 28 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults, record

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 4533 s
           fail registers: 24 of 13677 registers' next states differ from the synthesised netlist: u_replay_seq.oldest_index[0], u_replay_seq.oldest_index[1], ...
           note: 8 registers of the synthesised netlist have no partner: u_replay_seq.oldest_index[0], ...
           note: 8 registers of the final netlist have no partner: u_replay_seq.oldest_index[10], ...

The 16 bits of ``oldest_index`` are kept by the ECO, under their release names
(``$_DFF_P_``), while the patched synthesis gives them an enable and the suffix
``$_DFFE_PP_``. The equiv check pairs registers by name and paired half of them wrongly,
which made 24 registers differ. The ``rtl`` check against the RTL, ``gatesim`` on the
netlist (24 of 24 runs) and the project's two-step proof, register by register, all passed
on the same database. Commit 309f14d renames the kept registers to the patched synthesis's
names as the last step of the ECO, and counts them in the frozen goals (16 more cells
removed and added). No figure that sign-off records changes with the names.

Figures of the run, against release 1.0:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0 (d6c555a)
     - Release 1.1 (9eed367)
   * - Setup slack, worst of every mode and corner
     - +46.8 ps
     - +43.7 ps
   * - Hold slack, worst
     - +15.1 ps
     - +15.1 ps
   * - Clock slew at register pins
     - 29.6 ps
     - 38.7 ps
   * - Static IR drop
     - 2.71% (17.1 mV)
     - 2.71% (17.1 mV)
   * - Power at the workload
     - 104.6 mW
     - 104.8 mW
   * - Synthesized cells
     - 67,631
     - 70,203
   * - Cells added, removed, resized, moved; nets rerouted
     - 
     - 2,496, 276, 0, 0; 3,303 (goals 2,650, 276, 0, 0; 3,500)
   * - Line and branch coverage
     - 93.8%, 95.1%
     - 94.0%, 95.4%
   * - Mutants caught, all and control
     - 30 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - DRC beyond a stock block, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean

The worst setup path moved into the replay sequencer. ``window_oldest`` now also feeds the
copied cones of the new logic, and its path to ``pointer_seq`` lost 11.8 ps, most likely for that load (it was the
third worst in release 1.0, at +55.5 ps). The clock slew rose at the leaves that took the
new flops. Both remain inside their limits.

Two mutants survived, both in the new logic. Mutant 1 inverts bit 124 after the rotation
by 32, which corrupts the flag 60 or 124 places before the new oldest flit when bit 5 of
its slot is 0. The top-level bench sees an index only through an armed fault slot, and no
run releases more than 60 flits at once before a replay. The sequencer's unit test now
has a phase of long releases that catches it (``tx_flit_index is 60, expected 618``), and the
hand-made mutant list holds it. Mutant 28 inverts the low distance bit chosen between the
flags 96 and 97 places back; a second unit-test phase, with one clear as each refill
starts before a deep release, catches it (``tx_flit_index is 114, expected 113``). The bar
(26 of 30) is met, and at 9eed367 neither survivor was answered in the top-level bench;
the deep releases of commit cd50803 answer both (the clean run above caught 30 of 30).

Worst paths
-----------

From the timing reports of this run, by ``make worst-paths``:

.. list-table:: Worst paths of the clean sign-off run of release 1.1 (commit 9eed367)
   :header-rows: 1
   :widths: 10 7 24 26 11 7 15

   * - Mode, corner
     - Check
     - Start point
     - End point
     - Clocks
     - Slack (ps)
     - Units
   * - func, SS
     - setup
     - ``u_replay_seq.window_oldest[5]``
     - ``u_replay_seq.pointer_seq[8]``
     - pclk to pclk
     - +43.7
     - replay_seq
   * - func, SS
     - hold
     - ``u_line_regs.counter[1][1]``
     - ``u_line_regs.counter[1][11]``
     - pclk to pclk
     - +45.0
     - line_regs
   * - func, FF
     - setup
     - ``host_out_ready``
     - ``u_cfg_decoder.host_out_first``
     - core_clk to core_clk
     - +241.9
     - port to cfg_decoder
   * - func, FF
     - hold
     - ``u_cfg_decoder.line_buffer[135]``
     - ``u_cfg_decoder.line_buffer[188]``
     - core_clk to core_clk
     - +15.1
     - cfg_decoder
   * - shift, SS
     - setup
     - ``u_occ_pclk.u_scan_en_sync.stage2``
     - ``u_occ_pclk.pulse_state[0]``
     - pclk to pclk
     - +262.2
     - occ_pclk
   * - shift, SS
     - hold
     - ``u_line_regs.counter[1][1]``
     - ``u_line_regs.counter[1][11]``
     - scan_clk to scan_clk
     - +45.0
     - line_regs
   * - shift, FF
     - setup
     - ``u_occ_pclk.pulse_state[0]``
     - ``u_occ_pclk.pulse_state[1]``
     - pclk to pclk
     - +616.9
     - occ_pclk
   * - shift, FF
     - hold
     - ``u_cfg_decoder.line_buffer[135]``
     - ``u_cfg_decoder.line_buffer[188]``
     - scan_clk to scan_clk
     - +15.1
     - cfg_decoder
   * - capture, SS
     - setup
     - ``u_replay_seq.window_oldest[5]``
     - ``u_replay_seq.pointer_seq[8]``
     - pclk_occ to pclk_occ
     - +43.7
     - replay_seq
   * - capture, SS
     - hold
     - ``u_line_regs.counter[1][1]``
     - ``u_line_regs.counter[1][11]``
     - pclk_occ to pclk_occ
     - +45.0
     - line_regs
   * - capture, FF
     - setup
     - ``host_out_ready``
     - ``u_cfg_decoder.host_out_first``
     - core_clk_occ to core_clk_occ
     - +250.4
     - port to cfg_decoder
   * - capture, FF
     - hold
     - ``u_cfg_decoder.line_buffer[135]``
     - ``u_cfg_decoder.line_buffer[188]``
     - core_clk_occ to core_clk_occ
     - +15.1
     - cfg_decoder

Every worst path launches and captures on one clock. The worst setup path runs inside the
replay sequencer, from ``window_oldest`` through the window compare to ``pointer_seq``. To
gain 50 ps there, the first step would be to give the copied cones their own copies of the
window registers, as the search already has in ``search_slot``, so that the release path
regains the load it had in release 1.0 (11.8 ps); the rest would have to come from the
compare itself (``between`` and ``not_after`` on 10-bit numbers), by moving the window
distance into a register a cycle earlier. The packer's scheduler path of release 1.0
(+46.8 ps) is the next one.

Run of 309f14d and release run
------------------------------

``make signoff-eco`` was run from a fresh clone of commit 309f14d with an empty build folder
(``FLOW_THREADS=7 make -j 4 signoff-eco``). It built release 1.0, the ECO (now with the 16
registers renamed), its views, and every own check passed again, the two-step equivalence
proof among them. Once its build was complete, ``signoff run signoff/flit_dll_eco.toml
--release -j 7`` was started on the same build, at commit 011461a, which adds the record
of the run of 9eed367. The kernel stopped the sign-off step of ``make signoff-eco`` for
memory (13.5 GB resident) while both runs shared the machine, so that run has no verdict.
The release run ran to its end in 1 h 39 min:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 2245 s
           error registers: 64 of 13685 registers' next states are undecided: u_rx_line.crc_term[0], u_rx_line.crc_term[10], u_rx_line.crc_term[11], u_rx_line.crc_term[12], u_rx_line.crc_term[13] and 59 more
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_tx_pclk_per_flit=8 bench_rx_pclk_per_flit=8 synth_cells=70203 die_area_um2=55185 core_area_um2=54021 cell_area_um2=12214 wire_length_um=6.7154e+05 power_mw=104.85 period_ns=0.8889 setup_slack_ns=0.043674 hold_slack_ns=0.015117 timed_endpoints=88922 exceptions=58 excepted_endpoints=24890 max_delays_ns=7.8889
   SIGNOFF FAIL flit_dll_eco (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults

The renaming mended the pairing: no register differs any more, and the figures equal
those of the run of 9eed367. The equiv check now leaves the 64 bits of the receive path's
CRC term undecided, and an undecided point fails it. The ECO keeps the release logic of
``u_rx_line``, which comes from the base synthesis, while ``files.synth`` is a fresh
synthesis of the patched RTL, whose CRC trees synthesis built in another structure
(11,171 register inputs differ in structure between the two syntheses, almost all of them
outside the change). The ``rtl`` check passed on the same netlist, with 257 points resting
on random runs, and the project's register-paired proof of this netlist against the same
``files.synth`` passed (``make eco-equiv-steps``), but neither is sign-off's equiv.

Release 1.1 is therefore not signed off. The miss stands in ``signoff/pending``. The next
step is to give the ECO configuration, as its synthesis netlist, the release synthesis
with the ECO's cones applied (the patched netlist), so that the logic the ECO keeps is the
same on both sides, and to run ``make signoff-eco`` and the release run again, one at a
time.
