Release 3.1
===========

Release 3.1 mends the replay sequencer's handling of a replay chosen in the cycle of its
own request (f950713). Its layout is made afresh from synthesis on release 3.0's outline,
pins and pin order, with the flow of release 3.0 unchanged.

Cause and fix
-------------

The replay timer was held only through the registered replay state, ``full_active`` and
``selective_pending``. A replay that a NAK or a selective NAK requests and that is chosen
in the same cycle on the fast path, and is one flit long, sets neither: every selective
replay chosen at once, and a NAK's full replay of the one outstanding flit. The count then
went on from before the replay, and the timer could expire up to a whole
``REPLAY_TIMEOUT`` early and replay the same flit again. The count is now cleared in every
cycle in which a NAK, or a selective NAK of an outstanding flit, requests a replay.

A full request of the timer or of ``force_replay`` (``restart``) took no part in the
choice of its own cycle. A selective replay, or a NAK's full replay, was chosen in that
cycle, and ``restart`` then started the full replay from the oldest flit as well, so a flit
went out twice. A cycle with ``restart`` now chooses no replay, and the full replay alone
starts in the next cycle from the oldest outstanding flit. The NAK-to-replay path is
unchanged, and when a restart meets the NAK the replay starts one cycle later, at 14 pclk
cycles (Specification, NAK to replay).

Tests
-----

The replay sequencer's unit test gained directed cases and a random phase (4c0fbf5). On a
quiet line with ``REPLAY_TIMEOUT`` 100, a selective NAK(2) and a NAK(1) are swept from 12
cycles before to 12 after the timer's expiry, a ``force_replay`` meets a selective NAK or a
NAK, and a selective replay of the oldest flit or a NAK's replay of the one outstanding
flit is chosen 1 to 8 cycles before the expiry. Each point starts from a line reset and
checks the flits sent, the cycle of the first replay and the cycle of every expiry. The
reference model chooses no replay in a cycle with ``restart`` and clears its timer on a
replay request. A random phase with timeouts of 12 to 60 and frequent forces makes NAKs
meet an expiry or a force at a flit boundary, which the test counts and requires.

On the RTL before the mend the test fails (60 errors in the new cases; the random part
then fails throughout, because the model is out of step):

.. code-block:: text

   selective NAK(2) 0 cycles from the expiry: sent 1:1/0 1:2/0 1:3/0 2:2/1 2:2/2 2:3/1
   NAK(1) 0 cycles from the expiry: sent ... 2:2/1 2:2/2 2:3/1
   force_replay with selective NAK(1): sent ... 2:1/1 2:1/2 2:2/1 2:3/1
   selective NAK(1) 1 cycles before the expiry: timer expiries at 8282 8406, expected at 8382

After the mend it passes with 8,426,990 checks and none failed, in about 4 s. Each half of
the mend was undone in turn on a copy: without the timer clear the early-replay cases fail,
and without the restart term on the full or the selective choice the NAK or the selective
NAK cases at the expiry and with ``force_replay`` fail. The 14 index mutants are still
caught.

The replay models (``make model``) were neither changed nor run for the mend. Their
pipeline model always starts a pending replay at a flit boundary, so the cycle in which a
restart holds back every replay lies outside it. A later choice only moves the store reads
later, which the bank rule R1 allows, but no model check covers it.

Random bench seeds
------------------

Seeds 1 to 400 of the bench's random run were run with the project's simulator on the RTL
before and after the mend, outside sign-off. Before, 52 failed: seed 314 on the double
replay and 51 on the five known faults of the testbench and its model. After, 52 failed
again. Seeds 99 and 314 now pass. Seeds 216 and 289 now fail with the Ack/Nak field judged
at the flit's end, because the changed replay timing moves the random traffic.

Seed 299, which failed on that same fault before, now fails earlier on a sixth cause. In
one cycle the timer reaches its count (431) and SNAK(42) arrives, releasing flit 41. The
sequencer chooses no replay in that cycle and starts the full replay from flit 42 in the
next, which is the rule (Specification, Next-flit choice). The testbench's model lets the
release restart the timer before the expiry, so it expects the selective replay of 42
alone and refuses the replay of 43:

.. code-block:: text

   [3105500000 ps] random: transmit: flit (type 1, seq 43, Ack(213)) is no legal choice;
   states: oldest 42, next 50, 8 outstanding, pending 0, replaying 0 at 34 to 34, ...

The testbench and its model are under sign-off's lock and stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - First failing line
     - Seeds before
     - Seeds after
   * - "is no legal choice" (FEC fault on the Ack/Nak bytes; seed 314 before, 299 after)
     - 22
     - 22
   * - "sent Ack(N), which the receiver never offered"
     - 16
     - 17
   * - "has two readings"
     - 7
     - 6
   * - "line did not settle", "transmitter quiet with a replay due", RX_STATUS
     - 7
     - 7

Reset bounds
------------

The interface's bound on LINE_DOWN after a reset (at most 24 pclk cycles after
``core_rst_n`` rises, 14 after ``pclk_rst_n``) held only when every synchronizer takes its
input at once. ``rtl/reset_sync.sv`` and ``rtl/link_reset.sv`` were simulated at the
nominal periods with random clock phases, reset pulses of 4 to 9 cycles and the FIFO's
read side idle always, every eighth cycle, or at random, with a synchronizer model that
takes every change at once, or an edge late, or late at random. Four runs of 20,000 resets
with every change late gave at most 28.41 ns after ``core_rst_n`` and 17.54 ns after
``pclk_rst_n``; with every change at once the figures were 23.08 and 13.63 ns, the old
bounds. The interface now gives 29 and 18 pclk cycles (78d2251). The simulation is a
random sweep, not a proof, and was run at the nominal clock ratio only. The model and its
testbench are not committed.

Layout
------

The mended RTL was laid out with release 3.0's flow, settings and scripts, unchanged. A
trial from the working tree before the commit gave the same layout as the run below (the
final DEFs are equal byte for byte), with setup +69.3 ps and hold +12.2 ps in sign-off's
slack and electrical checks (``make signoff-quick``, both PASS) and the ``pclk`` capture
insertion at 342.2 ps in ``make check-clocks``:

.. code-block:: text

   mode     clock          sinks  insertion    skew  registers  latest sink
   func     core_clk        4337      270.2    34.0       34.0  u_script_engine.tlp_counts[86]$_DFFE_PP_/CLK
   func     pclk            9348      302.0    26.8       23.4  u_line_regs.counter[90]$_DFFE_PP_/CLK
   capture  core_clk_occ    4337      310.2    34.0       34.0  u_script_engine.tlp_counts[86]$_DFFE_PP_/CLK
   capture  pclk_occ        9348      342.2    26.8       23.4  u_line_regs.counter[90]$_DFFE_PP_/CLK

Synthesis gave 70,258 cells (70,053 in 3.0). The spare grid follows the placement and
placed 157 clusters (162 in 3.0), 2,198 cells, with a reach of 33.2 um to any cell and
16.7 um to a control register.

Sign-off
--------

``make signoff`` of f950713 ran in a fresh clone with an empty build folder and 8 threads
from 00:17. It built the layout to GDS and the views and passed the checks and the scan
and OCC simulations, and then stopped in ``make dft-cases`` at 00:56 on a bad case that
did not fail:

.. code-block:: text

   sdf_late_gate: the wire into u_replay_seq.u_transmission_gate.u_cell.ENA (256 flops below) made 1000 ps later
   COMPARE PASS u_occ_pclk: 12938 bits as at zero delay

The case delays the enable of the largest clock gate that passes the second capture pulse
only, so that its bank misses that pulse. In the 3.1 netlist that is the transmission
number gate, whose second pulse writes one slot with the value that the load left there,
so no bit changed. The case now takes the gate with the most compared bits that the
zero-delay capture changes (6ebf932); of the six candidates, the transmission gate has 0
and trace stage 10 has 131, and the case then fails as it must:

.. code-block:: text

   case_late failed as expected: COMPARE FAIL 131 bits wrong below u_rx_line.u_trace.g_stage[10].u_gate.u_cell

The gating proof compares the gated RTL with release 1.1's RTL after the later functional
changes, applied as a patch, and the patch had no replay sequencer mend. It was added
(0865539) before the proof ran, which then gave EQUIVALENT, and its bad case failed as
expected. ``make signoff`` was resumed at 01:11 in the same clone and build, at 6ebf932,
and took 0865539 before the proof. The layout stages were up to date and were not redone.
Every own check passed: the floorplan check with its spares, the clocks, cells, scan
enable and pins checks and their bad cases, the scan shift, OCC and capture runs at both
corners with their bad cases, the four-state reset check, the unit tests, the gating proof
and its bad case, the gating mutants and the 14 index mutants. Sign-off ran from 01:42 to
03:01 and ends:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3341 s
   PASS  ir           2 of 2 items passed, 4084 s
   PASS  routing      5 of 5 items passed, 4713 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS flit_dll: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 3.0 (8bf7b9a)
     - 3.1 (f950713)
     - Limit or goal
   * - Setup / hold slack, every mode and corner
     - +72.1 / +11.1
     - +69.3 / +12.2
     - 0
   * - pclk insertion, func / capture
     - 304.5 / 343.5
     - 302.0 / 342.2
     - 350
   * - core_clk insertion, func / capture
     - 260.4 / 299.9
     - 270.2 / 310.2
     - 350
   * - Skew, pclk / core_clk
     - 29.1 / 26.0
     - 26.8 / 34.0
     - 80
   * - scan_en slack, falling edge, slow
     - 1,292.5
     - 1,330.4
     - 0
   * - Static IR drop, worst rail
     - 2.68%
     - 2.68%
     - 3%
   * - Utilization, placed / routed
     - 51.3% / 52.4%
     - 51.3% / 52.6%
     - 50%
   * - Wire length (um)
     - 701,278
     - 675,510
     -
   * - Power, total / logic (mW)
     - 99.12 / 27.48
     - 98.94 / 27.30
     - logic at most 28.218
   * - Clock cells (mW)
     - 4.80
     - 4.63
     -
   * - Synthesized cells
     - 70,053
     - 70,258
     - 98,000
   * - Coverage, lines / branches
     - 93.9% / 95.1%
     - 93.9% / 95.1%
     - 90%
   * - Mutants, all / control
     - 29/30, 18/20
     - 29/30, 19/20
     - 26/30, 14/20

The worst setup path is still the replay sequencer's index search (``index_zero[5]`` to
``output_index[1]``, +69.3 ps, func, slow corner), not the choice that the mend touched.
Two sign-off mutants survive the bench: ``u_line_regs.last_flit_index[15]`` stuck at 0,
which the line registers' unit test catches, and the gap term inverted in source 3, which
the script engine's unit test catches. ``make survivor-mutants`` on the same layout's
sources gave 4 of 4 caught and 3 of 3 proofs holding.

A CI trial of 0865539 (``.ci/run`` in a fresh clone with an empty home folder), run beside
the sign-off, passed 8 of 8 in 908 s.

Release run
-----------

After the figures were committed (192bb86), ``signoff run signoff/flit_dll.toml
--release`` ran on the build of the sign-off run, at that commit, with 8 threads, from
03:09 to 04:26. It ends:

.. code-block:: text

   PASS  routing      5 of 5 items passed, 4598 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS flit_dll: 30 passed; not applicable: frozen, antenna, levels, faults

The lock (3 of 3) and the pending list, which is empty, are among the passed checks.
Release 3.1 is signed off.
