Releases
========

Each release is recorded by commit. The repository holds no release tags. The README's
release table gives, for each release, the commit and the command that rebuilds and signs
it off from a clean checkout of that commit.

Release 1.0
-----------

Release 1.0 keeps the RTL frozen at 806f7fb. Its layout is real-5, built by the flow from a
clean checkout. Three clean ``make signoff`` runs, of commits 3d09bb8, d6c555a and 60b6adf,
gave SIGNOFF PASS with 28 checks passed and none pending, and every one of the project's
own checks passed in each (runs record "Sign-off of real-5"). The release run
(``signoff run signoff/flit_dll.toml --release``) on the build of 3d09bb8, at commit
3d359aa after its figures were committed to ``runs/signoff.csv``, passed with its record
check among the 29 (the figures within 2% of the committed ones) and nothing open. The run
of 60b6adf was the first with the lock beside the clone and passed it. The hand-off views
are made by ``make views``. ``make signoff`` at ee03a73 still builds the same layout.

Release 1.1
-----------

Release 1.1 adds exact index tracking for replays, so a repeated index clear no longer
gives replays wrong indices (Specification, Scripted flit index). It was made as a
functional ECO on the routed release 1.0 layout: patches in ``eco/`` to a copy of the
sources, an edit list of the changed cones worked out between the base and the patched
synthesis, and a layout stage that applied it with every release 1.0 cell in place (runs
record "ECO 1"). A clean ``make signoff-eco`` of cd50803 gave SIGNOFF PASS with 28 checks
passed and every own check of the ECO layout passing, and ``signoff run
signoff/flit_dll_eco.toml --release`` on the same build, at 60b6adf, gave SIGNOFF PASS
with the lock and the record among its 30 checks and nothing pending (runs record
"Sign-off of release 1.1").

Sign-off compared the ECO netlist with the release synthesis to which the ECO's edits were
applied by the project's script, not with a fresh synthesis of the patched RTL, which its
equivalence could not decide (the receive CRC trees). That netlist was tied to the patched
RTL by the project's own proofs: the fresh synthesis against the RTL, then the patched
release synthesis against the fresh one register by register. Earlier candidates, clean
runs of 9eed367 and of 309f14d, failed ``equiv`` (24 registers mispaired, then 64
undecided) and are recorded in the same record. The ECO's frozen exceptions named the
swept gates by their numbered names, so they served that database alone.

From commit 3a18483 on, the sources hold release 1.1's RTL, bench, unit tests and
``design.json``, and the ECO machinery is gone from the tree. ``make signoff-eco`` at
ee03a73 still rebuilds release 1.1 and signs it off.

Release 2.0
-----------

Release 2.0 adds functional clock gating to release 1.1's RTL (Specification, Clock
gating) and is laid out again from synthesis, on release 1.1's outline and pins. The banks
were chosen from a power census of release 1.1 (runs record "Census of release 1.1"), and
the plan was reviewed before the layout (Design review, rows G1 to G6). The first whole
sign-off run failed ``rtl`` on the gated arrays, and the first clean ``make signoff``
stopped in the OCC simulations on a crossing that the bench's stimulus made. The clean
``make signoff`` of f55ea54 gave SIGNOFF PASS with 29 checks passed, every own check
passing and the logic power at 83.8% of release 1.1's against a goal of 85% (runs record
"Release 2.0"). Its figures were committed at bfca3ec. The release run on that build was
cut off with its machine, before its verdict. On a new machine, a clean ``make signoff`` of
3203982 (the layout and scripts of f55ea54, with later commits that change only records,
documents and unit tests) gave SIGNOFF PASS with the same 29 checks and the same figures
(``runs/signoff.csv`` unchanged), and ``signoff run signoff/flit_dll.toml --release`` on
its build, at 3203982, gave SIGNOFF PASS with 30 checks passed, the lock and the record
(18 of 18) among them, and nothing pending (runs record "Release 2.0", "Release run").

The RTL of release 2.0 was frozen at bd6ba52, once the gating passed the bench. After the
freeze it changed only at cf5effa, where the gated banks became packed arrays so that
sign-off's RTL reader could map them. The bench (``tb/flit_dll_tb.sv``, the reference
model, its test and the SRAM models) is the one that sign-off's lock holds, and release 2.0
did not change it. ``signoff/pending`` was empty at the release. From release 2.0 on, the
unit testbenches run in CI and in ``make signoff``.

CI was tried in a fresh clone with an empty HOME and an empty build folder three times, and
each trial passed 8 of 8 steps:

.. list-table:: CI trials of release 2.0
   :header-rows: 1
   :widths: 20 20 60

   * - Commit
     - Time
     - Beside
   * - cf5effa
     - 15 min (897 s)
     - not recorded
   * - 678e181
     - 14 min (865 s)
     - the release run on the build of f55ea54
   * - 3203982
     - 14 min (840 s)
     - the flow stages of the clean ``make signoff`` of 3203982, on a new machine
   * - db1702b
     - 12 min (699 s)
     - the flow stages of the clean ``make signoff`` of db1702b
   * - 79835b3
     - 8 min (482 s)
     - the base sign-off of a clean ``make signoff`` of ad59be0

Release 2.1
-----------

Release 2.1 is release 2.0's RTL and function laid out again from synthesis with 162
clusters of spare cells (2,268 cells) in the base layers, on release 2.0's outline and with
every pin at its release 1.1 place and in its order (Specification, Spare cells). The plan
was reviewed before the layout (Design review, rows P1 to P7). A flow stage after global
placement places the clusters, and the floorplan check holds each planned cluster at its
site and every kind of spare within its reach bound. Four placements were tried and set
aside before the kept one, a coarse grid of 13 x 5 boxes with a cluster on the free rows of
each box without cells and a control grid of 26 x 10 boxes over the registers of the
control units (runs record "Release 2.1").

A clean ``make signoff`` of db1702b in a fresh clone, with an empty build folder and 8
threads, gave SIGNOFF PASS for ``flit_dll`` with 29 checks passed and every own check
passing, the floorplan check with its spares (2,634 items) among them. Its figures were
committed at 1e3e0c2. At that commit ``signoff run signoff/flit_dll.toml --release`` on the
same build gave SIGNOFF PASS with 30 checks passed, the lock and the record (18 of 18) among
them, and ``signoff/pending`` was empty.

Against release 2.0 the setup slack went from +66.8 to +65.9 ps and the hold slack from
+14.8 to +9.7 ps. The logic power rose from 27.82 to 28.10 mW, 0.11 mW under the goal of
28.218 mW, almost all of it in the clock cells, and the ``pclk`` capture insertion grew
from 338.4 to 344.0 ps against the limit of 350 ps. The RTL is release 2.0's, and sign-off's
lock held the bench. Release 2.1 is the base layout of release 2.2.

Release 2.2
-----------

Release 2.2 removes the second ``script_done`` pulse that release 2.1 gives when a stop
arrives in the very cycle in which a script finishes (Specification, Script engine and flit
packing). It is a metal-only ECO on release 2.1's routed database. The RTL fix and its unit
test case are patches in ``eco/`` that make applies to a copy of the sources. The case
fails on the frozen RTL with two pulses and passes on the patched copy (runs record "Script
done after a stop in the finishing cycle").

The equivalence check of the patched synthesis against the routed release names one
register input that differs, the D of ``u_script_engine.state[2]``. The fix D = D(old) and
not h takes an INVx2 and a NOR2x1 of the cluster ``spare_143``, 6.8 um from the register.
The layout stage reconnects the two spares and routes the five nets whose pins changed on
M1 to M3, with every other net's wiring held. No cell is added, removed, moved or resized,
and M4 to M9 and V3 to V8 are unchanged (runs record "Release 2.2"). ``make eco-views``
writes its views.

The same clean ``make signoff`` of db1702b built release 2.2 from release 2.1's layout and
ran every own check of the ECO layout, all of which passed: the clocks, scan enable, pins
and cells checks, the scan shift, OCC and capture runs at both corners, the four-state
reset check, the unit tests on the patched copy with the case failing on the frozen RTL,
the floorplan check with two spares in use, and the proof of the patched layout against
the patched synthesis (EQUIVALENT). It then ran sign-off's configuration ``flit_dll_metal``,
which freezes the base layers, ports, pins, pin order, outline and clock tree of release
2.1 and the layers M4 to M9 and V3 to V8. It gave SIGNOFF FAIL with 29 checks passed, the
frozen check (18 items) among them. ``equiv`` compared the ECO layout with a fresh
synthesis of the patched RTL and left the next states of 64 receive CRC term registers
(``u_rx_line.crc_term``) undecided, as the receive CRC trees were for release 1.1.

From 66874b0 on, the configuration's synthesis netlist is release 2.1's synthesis with the
fix's two spare cells and the reconnected register input, written from the patched
layout's connections. On the build of db1702b, ``make eco-equiv-synth`` proved it equal
to the synthesis of the patched RTL (EQUIVALENT), and ``signoff run
signoff/flit_dll_metal.toml --record`` on that build gave SIGNOFF PASS with 30 checks passed,
equiv and frozen among them. Its figures were committed at ad59be0, and at that commit ``signoff
run signoff/flit_dll_metal.toml --release`` on the same build gave SIGNOFF PASS with 31
checks passed, the lock, the frozen check and the record (18 of 18) among them. Release 2.2
is signed off. A clean ``make signoff`` of ad59be0 then gave SIGNOFF PASS for both
configurations in one run (29 and 30 checks passed), with every own check of both layouts
passing and the recorded figures unchanged.

Release 3.0
-----------

Release 3.0 folds release 2.2's ``script_done`` fix into the sources and mends two packer
faults that show only while the FIFO is full: a TLP held in the packer now keeps its own
burst's length and template lines, and a source's gap holds across the wait
(Specification, Script engine and flit packing). It is a new layout from synthesis, not an
ECO; release 2.2's ECO scripts and patches stay in the tree, outside the build, and run at
8bf5552. The first clean ``make signoff`` of the mended RTL (2c194cc) stopped at the
``pclk`` capture insertion, 353.6 ps against 350 ps. The clock tree stage now aims the trees
at a slew of 48 ps, four fifths of sign-off's clock-pin limit, which took it to 343.5 ps
(runs record "Release 3.0").

A clean ``make signoff`` of 8bf7b9a gave SIGNOFF PASS with 29 checks passed and every own
check passing. Its figures were committed to ``runs/signoff.csv`` at 57f96b5, and at that
commit the release run (``signoff run signoff/flit_dll.toml --release``) on the build of
that run gave SIGNOFF PASS with 30 checks passed, the lock and the record (18 of 18) among
them, with nothing pending. A clean ``make signoff`` of 8e79079 on a new machine gave
SIGNOFF PASS again with the same figures, and the release run at 8886868 on its build
SIGNOFF PASS with 30 checks passed. Release 3.0 is signed off. ``make views`` writes its views.

Release 3.1
-----------

Release 3.1 mends the replay sequencer: a replay chosen in the cycle of its own request
holds the replay timer at 0, and a full replay requested by the timer or ``force_replay``
stands over a NAK of the same cycle, which before could send one flit twice
(Specification, Next-flit choice). It is a new layout from synthesis with release 3.0's
flow, on the same outline, pins and pin order. ``make signoff`` of f950713 in a fresh clone
with an empty build folder stopped in ``make dft-cases`` on a bad case that the new
netlist no longer failed. The case and the gating proof's reference were mended (6ebf932,
0865539), and the run was resumed in the same clone and build, where every own check
passed and sign-off gave SIGNOFF PASS with 29 checks passed (runs record "Release 3.1").
Its figures were committed to ``runs/signoff.csv`` at 192bb86, and at that commit the
release run (``signoff run signoff/flit_dll.toml --release``) on the same build gave SIGNOFF
PASS with 30 checks passed, the lock and the record (18 of 18) among them, with nothing
pending. Release 3.1 is signed off. ``make views`` writes its views.
