Release 3.0
===========

Release 3.0 folds release 2.2's ``script_done`` fix into the sources (e9793b6) and mends
two packer faults that show only while the FIFO is full (2c194cc).

The packer's stage after the pick reads the picked source's length and template line. It
holds while beat 0 of a flit waits for FIFO room, and a source became idle as soon as its
last TLP was picked, so the script engine could hand it the next burst and the held TLP
was laid out with the new burst's fields (a TLP lost, a wrong length, the next burst's
template lines, or another source's lanes overwritten). A source now stays busy while that
stage holds one of its TLPs. The sources also counted their gap in the cycles in which the
packer stalled, so the first TLP after a wait could start one beat after the last. The gap
and the early offer now count only the cycles in which the packer advances.

The script engine's unit test gained the cases (1937fb9). On the RTL before the mend it
fails with 325 errors:

.. code-block:: text

   ERROR at cycle 61099: lost TLP, case ...: source 3 burst 0 has 66 TLPs, expected 67
   ERROR at cycle 91433: wrong length, case ...: source 0 burst 0 TLP 7 has 6 dwords, expected 3
   ERROR at cycle 181866: wrong template line, case ...: dword 8 is line 25 dword 0, expected line 17 dword 0
   ERROR at cycle 556689: gap not kept, case gap across a wait, gap 2: ... starts 1 cycles after the last

After the mend it passes (1,463,434 dwords checked, 0 errors), with the other unit tests
and the twelve bench runs (TX and RX 8.0 pclk per flit), in a working tree equal to
2c194cc.

The saturated-rate case of the same test first ran 11 TLP lengths and three mixes. From
0a0232b it runs every length from 3 to 64 and the three mixes; each length gives 256 flits
in 2,048 cycles with no NOP dword, and the test passes (2,394,538 dwords checked, 0
errors). A copy of the packer that holds its advance low at beat 0 one cycle in 16 makes
it fail.

Layout
------

A trial layout of the mended RTL, made before the commit, gave setup +52.4 ps and hold
+14.0 ps in sign-off's slack and electrical checks (``make signoff-quick``, both PASS).

The clean ``make signoff`` of 2c194cc (fresh clone, empty build, 8 threads) built the
layout to GDS and the views and then stopped in ``make check-clocks``:

.. code-block:: text

   mode     clock          sinks  insertion    skew
   func     core_clk        4337      248.8     9.1
   func     pclk            9348      314.2    30.3
   capture  core_clk_occ    4337      288.2     9.1
   capture  pclk_occ        9348      353.6    30.3
   FAIL capture pclk_occ: insertion 353.6 ps over 350 ps at u_replay_store.lane_bank[0][2]$_DFFE_PP_/CLK

Clock tree
----------

The layout was rebuilt on this machine from 2c194cc and gave the same figures to 0.1 ps.
The capture path to the latest sink, at the slow corner with derates, splits as follows:

.. code-block:: text

   pclk port and port buffer         35.3
   wire to the OCC                   10.5
   capture gate, test mux, mode mux  74.1   (119.9)
   root BUFx24, fanout 3             31.8
   BUFx24, fanout 1                  30.6
   BUFx12f, fanout 2                 23.9
   BUFx12f, fanout 3                 28.5
   BUFx16f, fanout 10, 43 fF         39.1
   BUFx12f, fanout 1                 27.3
   leaf BUFx12f, 3 sinks             16.9   (353.6)

The whole tree was late, not one branch: 9,348 sinks lay between 320 and 354 ps, so moving
the latest sinks would have gained a few ps at most. The tree builder aimed at the
libraries' own slew of 37.5 ps at the registers and built the ``pclk`` tree seven levels
deep, with buffers of fanout 1 where a level had a single branch. Sign-off's limit on
clock-pin slew is 60 ps. The tree stage now aims at four fifths of it, 48 ps
(``clock_slew_aim`` in the flow settings), which the tree hook passes to the builder.
Three trials from the same placement:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Trial
     - pclk capture
     - core_clk capture
     - setup, flow
     - hold, flow
   * - libraries' slew aim (2c194cc)
     - 353.6
     - 288.2
     - +32.4
     - +14.8
   * - slew aim 48 ps
     - 343.5
     - 299.9
     - +33.3
     - +12.1
   * - slew aim 48 ps, clock wires on M6 and M7 only
     - 345.0
     - 298.7
     - +37.1
     - +17.1
   * - slew aim 48 ps, BUFx24 port buffer
     - **351.3**
     - 303.8
     - +37.7
     - +6.3

The ``pclk`` tree lost its seventh level, and the largest clock slew at a register in the
builder's estimate rose from 36.2 to 44.7 ps. ``core_clk`` came out 11.7 ps later, with 50
ps still in hand. Higher clock layers gained nothing, since the wires are a small part of
the path. A stronger port buffer changed the placement from detailed placement on and
left the tree 8 ps later, which shows how far placement alone moves the figure. Only the
slew aim was kept, and the ``pclk`` capture insertion stays 6.5 ps under its limit.

Sign-off
--------

A clean ``make signoff`` of 8bf7b9a in a fresh clone, with an empty build folder and 8
threads, ran from 16:41 to 17:50. Every own check passed: the floorplan check with its
spares (2,634 items), the clocks, cells, scan enable and pins checks and their bad cases,
the scan shift, OCC and nonzero capture runs at both corners with their bad cases, the
four-state reset check, the unit tests, the gating proof and its bad case, and the gating
and index mutants. Two own checks were mended on the way:

* The capture masks' bad case dropped the group ``sram`` from the list of unknown sources
  and expected a bit that no group masks. In the 3.0 netlist every bit that the SRAMs
  reach in capture depends on the other domain as well, so the group ``other`` masked them
  all and the case passed. The likely path is the packer's advance, which follows the
  FIFO's room since the mend; it was not traced.
  It is now a zero-delay run with one unknown bit that no group masks (40d9956).
* The gating proof compared the RTL with release 1.1's, which lacks the later functional
  fixes, and failed on the sources' gap counters. Release 2.2's ``script_done`` fix and
  the packer mend are now applied to 1.1's RTL as a patch before its synthesis, and the
  proof is EQUIVALENT (3118c73).

On a new machine, a clean ``make signoff`` of 8e79079 (the layout and scripts of 8bf7b9a,
with later commits that change only records and documents), in a fresh clone with an
empty build folder and 8 threads, ran from 19:16 to 21:02. Every own check passed, it gave
SIGNOFF PASS with 29 checks passed, and ``runs/signoff.csv`` came out unchanged, so every
figure of 8bf7b9a was made again. Its build served to check the integration notes' figures
of clock buffers, gate enable slacks and the gated register lead. A CI trial
(``.ci/run`` in a fresh clone of 8e79079 with an empty home folder) passed 8 of 8 in 12 min
38 s beside it.

The sign-off report of 8bf7b9a ends:

.. code-block:: text

   PASS  clocks       21 of 21 items passed, 2644 s
   PASS  constrained  26 of 26 items passed, 2645 s
   PASS  exceptions   3 of 3 items passed, 2645 s
   PASS  sdc          31 of 31 items passed, 2645 s
   PASS  routing      5 of 5 items passed, 2735 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS flit_dll: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 2.1 (db1702b)
     - 3.0 (8bf7b9a)
     - Limit or goal
   * - Setup / hold slack, every mode and corner
     - +65.9 / +9.7
     - +72.1 / +11.1
     - 0
   * - pclk insertion, func / capture
     - 303.6 / 344.0
     - 304.5 / 343.5
     - 350
   * - core_clk insertion, func / capture
     - 250.8 / 290.1
     - 260.4 / 299.9
     - 350
   * - Skew, pclk / core_clk
     - 17.9 / 10.6
     - 29.1 / 26.0
     - 80
   * - scan_en slack, falling edge, slow
     - 1,335.8
     - 1,292.5
     - 0
   * - Static IR drop, worst rail
     - 2.69%
     - 2.68%
     - 3%
   * - Utilization, placed / routed
     - 51.3% / 52.5%
     - 51.3% / 52.4%
     - 50%
   * - Wire length (um)
     - 705,930
     - 701,278
     -
   * - Power, total / logic (mW)
     - 99.74 / 28.10
     - 99.12 / 27.48
     - logic at most 28.218
   * - Clock cells (mW)
     - 5.40
     - 4.80
     -
   * - Synthesized cells
     - 69,814
     - 70,053
     - 98,000
   * - Coverage, lines / branches
     - 94.0% / 95.2%
     - 93.9% / 95.1%
     - 90%
   * - Mutants, all / control
     - 29/30, 20/20
     - 29/30, 18/20
     - 26/30, 14/20

The shallower tree cut the clock cells' power from 5.40 to 4.80 mW, and the logic power is
0.74 mW under its goal.

Three sign-off mutants survive the bench. ``u_line_regs.last_flit_index[15]`` stuck at 0
survived in releases 2.0 to 2.2 as well and is caught by the line registers' unit test.
``'state != STATE_IDLE'`` stuck at 1 in the script engine's stop (script_engine.sv:249)
sends an idle engine to the finishing state on a stop, which cannot come while it is idle:
the proof of ``make survivor-mutants`` shows that it changes no register. The gap term
``(gap_count == 12'd1) && advance`` inverted in source 3 lets that source offer a TLP
before its gap ends. The top-level testbench checks no gap and is under sign-off's lock, so
it cannot be given the check. The script engine's unit test catches the mutant with 5,588
gap errors, and ``make survivor-mutants`` now lists it (4 of 4 caught, 3 of 3 proofs hold).

A CI trial of 8bf7b9a (``.ci/run`` with an empty HOME, in a fresh clone) passed its 8 steps
in 9 min 42 s.

Release run
-----------

After the figures were committed (57f96b5), ``signoff run signoff/flit_dll.toml --release``
ran on the build of the clean run, at that commit, with 8 threads, and took 45 minutes. It
ends:

.. code-block:: text

   PASS  routing      5 of 5 items passed, 2699 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS flit_dll: 30 passed; not applicable: frozen, antenna, levels, faults

The lock (3 of 3) and the pending list, which is empty, are among the passed checks.
Release 3.0 is signed off.

On the new machine, after the clean run of 8e79079, the same release run at 8886868 (which
adds only records, the integration notes' wording and the unit test over every length) on
that run's build, with 8 threads, took 79 minutes and gave SIGNOFF PASS with 30 checks
passed, the lock (3 of 3) and the record (18 of 18) among them, with the pending list
empty. A CI trial of 8886868 (``.ci/run`` in a fresh clone with an empty home folder)
passed 8 of 8 in 13 min 42 s.

Random seeds
------------

The bench's random run is committed with seeds 1 to 3. Seeds 1 to 400 were run on the RTL
of 8bf7b9a with the project's simulator, outside sign-off: 348 passed and 52 failed. None
failed on the TLP stream. Each failure was traced to one of six causes:

.. list-table::
   :header-rows: 1
   :widths: 50 10 40

   * - Cause
     - Fault of
     - Seeds of 1 to 200, first line
   * - A sequence fault XORs one legal sequence number into another, and the model refuses
       the flit's two readings
     - bench
     - 9, 31, 57, 99, 115, 152 ("has two readings")
   * - An FEC fault on the Ack/Nak bytes, which the model judges by its corrupted value
     - bench
     - 10, 22, 75, 98, 182, 195, 200 ("is no legal choice")
   * - The Ack/Nak field judged against the receiver at the flit's end, not at the edge at
       which the transmitter samples it
     - bench
     - 39, 41, 45, 51, 95, 102, 105, 113, 156 ("sent Ack(N), which the receiver never
       offered")
   * - A receive action left for a partner whose payload budget has run out
     - bench
     - 63, 149 ("line did not settle")
   * - The quiet-line check applies only deliveries whose latest time has passed
     - bench
     - 139 ("transmitter quiet with a replay due")
   * - The replay timer expires in the cycle of a selective NAK that releases flits, and
       both requests are served
     - RTL
     - none; seed 314 ("is no legal choice")

With copies of the testbench and model that fix the first five causes, seeds 1 to 1,000
passed but for seed 309 (the third cause, in the RX_STATUS check, which the copy did not
fix) and seed 314. The same seeds fail alike on the RTL of e9793b6, 3203982 and 3a18483,
so none of them comes from the packer mend.

In seed 314, ``REPLAY_TIMEOUT`` is 1,487 and flits 11 to 38 are outstanding. In one cycle
the timer reaches the timeout and SNAK(12) arrives, releasing flit 11. The next-flit
choice replays flit 12 for the selective NAK, and at the same edge the timer's restart
sets the full replay from the oldest, which replays flit 12 again and goes on with 13. The
Replay model has a full and a selective request replace each other, so one of the two
replays of flit 12 is redundant. Nothing is lost or reordered. The fault is present in
release 1.1 and later (``rtl/replay_seq.sv``, the ``expire`` and ``restart`` terms). The
specification does not say whether an expiry or a release in the same cycle comes first,
and a mend that lets the release hold the timer off cleared the seed in a trial on a copy.
The mend was not applied: it changes the replay sequencer's choice path, which has the
least slack of the block, and it needs a new layout and sign-off. The testbench and its
model are under sign-off's lock, so the five bench causes stay as they are.
