ECO 1: scripted flit index (release 1.1)
========================================

Release 1.1 changes the index bookkeeping of the replay sequencer (Specification, Scripted
flit index), so that every replay carries the index of the flit's first transmission for
any number of index clears. The change was taken as a functional ECO on the routed real-5
database of release 1.0. The RTL, bench and scripts of release 1.0 were left as they are:
``eco/rtl.patch``, ``eco/bench.patch`` and ``eco/unit.patch`` are applied by ``make eco-src``
to a copy in ``build/eco/src``, and ``make signoff-eco`` builds the release first and then the
ECO on it.

Test first
----------

The sequencer's unit test, with its clears no longer held back while flits from before an
earlier clear are outstanding, failed on release 1.0 and passes on the patched RTL (77 such
clears, 599 in all, 3,012,702 checks):

.. code-block:: text

   ERROR: tests/unit/replay_seq_tb.sv:251: cycle 35662: tx_flit_index is 3, expected 0

The new bench run ``index_clear`` failed on release 1.0 with the simulator and with the
sign-off's simulator, and passes on the patched RTL, as do the eleven other runs on both:

.. code-block:: text

   [3325500000 ps] index_clear: transmit: flit (type 1, seq 170, none) is no legal choice; states: oldest 61, next 185, 124 outstanding, pending 0, replaying 1 at 170 to 184, 5 fields applied; a replay of flit 170 has index 1 and transmission 1, which armed slots match: 1

Twelve hand-made mutants of the new logic (``make eco-index-mutants``,
``tests/cases/index_mutants``) were all caught at first, eleven of them by both runs and one
(the oldest index not following ``next_index`` with the window empty) by the unit test
alone. Two candidates that change no index are left out, with the reason in the script.
The list later took the two mutants that survived sign-off's top-level run (below and in
``runs/release-1.1-signoff.rst``), first caught by new unit-test phases only. From commit
cd50803 the ``index_clear`` run ends with sixteen deep releases (one Ack releasing flits up
to the one 60, 96, 97 or 124 places after a clear's first flit, four passes each with the
new oldest flit's store slot 32 further on, then a NAK with faults armed on its index) and
a clear with the window empty, and ``make eco-index-mutants`` on that commit gave 14 of 14
caught, every one by both the unit test and the bench.

The patch
---------

``scripts/eco_patch.py`` compares the base and the patched synthesis register by register.
Registers keep their names (13,551 of them, 16 with another synthesis suffix), so the
registers whose next state changed are found by function at their inputs: 48 endpoints,
all in ``u_replay_seq``. Their fan-in cones, and those of the 136 new registers, are copied
from the patched synthesis into the routed database, with the cones' leaves joined to the
release's nets by driver. Gates that fed only the replaced logic are swept.

``flow/eco_function.tcl`` then places the new cells at the centroid of their pins and
legalizes them with every release cell locked, repairs the new logic alone, stitches the
new flops into the pclk chains by location and bridges the removed ones, reroutes the nets
whose pins changed, fills and extracts. Each new flop's clock pin joins the nearest clock
leaf of its domain, and its scan enable the nearest release enable net with room (four new
loads a net at most).

.. list-table:: ECO 1 on the clean build of commit 9eed367 (``make signoff-eco``)
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Count
   * - Registers added (``index_zero``, ``search_slot``, ``pointer_load``)
     - 136
   * - Gates copied from the patched synthesis
     - 2,247
   * - Buffers added by repair of the new logic
     - 113
   * - Cells added, in all
     - 2,496
   * - Registers removed (``restart_valid``, ``restart_seq``, ``restart_distance``,
       ``clear_pending``)
     - 20
   * - Gates swept
     - 256
   * - Release cells moved or resized
     - 0
   * - Nets routed again (the stage's own count)
     - 2,883
   * - Scan links bridged around removed flops
     - 12
   * - pclk chains after the ECO
     - 1,842, 1,897, 1,897, 1,848, 1,840 flops (1,842 each and one of 1,840 before)

The stage took 60 s on 8 threads. Its own timing, extracted, one corner a session:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Database
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - release 1.0 (real-5)
     - +36.0 ps
     - +49.5 ps
     - +216.6 ps
     - +15.5 ps
   * - new cells placed, before repair
     - -702.9 ps
     - +31.0 ps
     - +158.5 ps
     - +7.0 ps
   * - after repair of the new logic
     - +31.2 ps
     - +45.7 ps
     - +212.8 ps
     - +10.5 ps
   * - routed and extracted (ECO 1)
     - +30.9 ps
     - +46.5 ps
     - +216.6 ps
     - +15.5 ps

Before repair, the new logic sat where legalization had left it, up to 31.6 um from its
centroid, since the sequencer's neighbourhood is full, and the rotation's select bits drove
128 loads each. Repair buffered those nets and sized the new cells, and left every release
cell as it was.

.. image:: eco-cells.png
   :alt: Cells added (red) and removed (black outlines) by ECO 1, over the release 1.0 layout

The picture is drawn by ``make eco-picture`` from the release and ECO DEFs. The new cells
lie beside the replay sequencer, under the replay store.

Own checks on the ECO layout
----------------------------

In the same clean build, ``make eco-checks`` passed:

* clocks: insertion 286.2 ps (pclk) and 221.7 ps (core_clk) in func, 325.5 and 262.2 ps in
  capture, skew 22.9 ps and 11.2 ps, with the 136 new flops on the pclk tree (9,348 sinks);
* scan shift through all eight chains, with the chain description traced in the ECO
  netlist; the OCC runs with the ECO's slow and fast SDF (narrowest high or low 0.440 ns for
  ``core_clk`` and 0.497 ns for ``pclk``);
* scan enable timing at both corners, with 9,324 pclk SE pins (worst slack 1,020.6 ps, slow);
* the four-state reset check on the patched RTL;
* the floorplan and scan targets: the ECO layout fails no item that the release layout
  passes (the check is made for a placed layout, and both routed layouts fail the same 11
  items hidden by clock and repair buffers);
* the index mutants above.

The SLVT share was run by hand on the same build and has since joined ``make eco-checks``:
0 of 87,300 cells, utilization 51.8% routed.

Equivalence
-----------

The equivalence binding gave no answer on the whole ECO netlist against the patched RTL
within its 900 s budget (``make eco-equiv``), though it proves the release netlist against
the base RTL and the patched synthesis against the patched RTL in about 45 s each. The
proof therefore goes in two steps, ``make eco-equiv-steps``, which joined ``make
eco-checks`` after the clean build. Run by hand at commit 3532e4e on a database equal to
the clean build's (same DEF, netlist and synthesis, by checksum):

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode settled, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, assuming inputs held at constants: scan_en=0

The first line proves the patched synthesis equal to the patched RTL, the second the ECO
netlist equal to that synthesis, register by register with scan held off. A netlist with
one gate changed fails the second step (``tests/cases/equiv_paired``, ``make eco-cases``).

Sign-off's own ``equiv`` compares the ECO netlist with ``files.synth``. Against the fresh
synthesis of the patched RTL it left 64 bits of the receive CRC term undecided (the release
run of 011461a, ``runs/release-1.1-signoff.rst``), since that synthesis builds the CRC
trees otherwise than the release synthesis whose logic the layout keeps. From commit
439e488, ``files.synth`` is the release synthesis with the ECO's edit list applied (69,755
cells: 2,383 added, 20 registers removed, 249 gates swept, 16 registers renamed), and a
third step proves it against the fresh synthesis register by register (``make
eco-equiv-patched``). On the ECO database of 309f14d, ``signoff run
signoff/flit_dll_eco.toml --only equiv`` then passed, 6 of 6 items in 103 s, and the third
step gave ``Verdict: EQUIVALENT`` (mode strict, register by register, scan_en=0). A
synthesis edit list that sweeps a gate still driving a kept register fails
(``tests/cases/eco/sweep_live_gate``).

A first ECO database copied the next state of ``oldest_index`` wrongly in a rare case:
the patch had joined a leaf to a routed net that matched on random patterns but had other
inputs. A trial sign-off run on it failed ``rtl`` (24 registers) and ``gatesim`` (the
``index_clear`` and ``random`` runs on the netlist). The patch now joins a leaf to a routed
net only when its inputs are the same, and the clean build's database passes both.
