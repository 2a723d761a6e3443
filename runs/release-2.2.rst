Release 2.2
===========

Release 2.2 is a metal-only ECO on release 2.1's routed database. It removes the second
``script_done`` pulse that the script engine gave when it was stopped in the very cycle in
which a script finished (Specification, Script engine and flit packing). The RTL fix and the
unit-test case are patches in ``eco/``, which make applies to a copy of the sources (runs
record "Script done after a stop in the finishing cycle"). Only two spare cells and five
nets change; every cell of release 2.1, fill included, stays where it is.

.. image:: eco-metal.png
   :alt: The fix: two spare cells of cluster spare_143 in use, the state register whose input
         changed, and the five rerouted nets by layer

The picture is drawn by ``make eco-picture`` from the two final DEFs of the clean run below.

The fix
-------

``make eco-edits`` synthesizes the patched sources and proves them against the routed
release (golden the patched synthesis, candidate the routed netlist without fill). The proof
finds one register input that differs, ``u_script_engine.state[2]``'s D, and no other. Its
witness named 64 leaves of the two cones, and no random pattern near it showed the
difference, so ``scripts/eco_rectify.py`` takes a SAT model of the two cones over all 126
leaves and simulates 4,096 patterns near it (2,957 of them show the difference) besides
4,096 random ones. It then searches the routed nets of the script engine for a net h and a
form of two inputs that gives the patched function on every pattern, nearest first::

   eco_rectify: candidate and_not(D, _069773_): 2 spare cells, driver 4.8 um from the register
   eco_rectify: candidate and(D, _069774_): 2 spare cells, driver 5.1 um from the register
   eco_rectify: candidate and_not(D, _064926_): 2 spare cells, driver 32.2 um from the register
   eco_rectify: u_script_engine.state[2]: D = and_not(D, _069773_) on spare_143 (spare_143_invx2_0,
     spare_143_nor2x1_0), um to the register, D's driver and h's driver: 6.8, 5.7, 2.0

The fix D = D(old) and not h is an INVx2 on the old D and a NOR2x1 of that and h, from the
cluster ``spare_143``, which the control grid placed beside the engine's state register. The
equivalence check then proves the patched layout against the patched synthesis (``make
eco-equiv``: EQUIVALENT, register by register with scan held off).

Routing the fix
---------------

The layout stage (``flow/metal_eco.tcl``) reconnects the two spares and the register's D pin,
removes the wires of the five nets whose pins changed and routes them again. The attempts
were made on the working build of release 2.1 and compared with ``scripts/eco_compare.py``,
which lists the nets whose wiring differs between two DEFs and the layers of the difference.

.. list-table:: Routing attempts
   :header-rows: 1
   :widths: 50 50

   * - Routing
     - Result
   * - The router on the whole database, the five nets' guides on M2 to M7
     - only the five nets rerouted, but on M1 to M5 (one piece on M5)
   * - Guides of the five nets on M2 and M3 alone
     - the detailed router left the guides and climbed to M6 over the dense engine
   * - The detailed router limited to M2 and M3
     - 394,660 markers: it judges every other net's wires above M3 as out of range
   * - Every other net marked special, with its wires near the fix copied into special wires
     - 67,091 cut shorts between the copies and the nets' own wires, which the router
       also reads
   * - Every other net marked special for the routing alone, the detailed router limited to
       M2 and M3
     - kept: the five nets on M1 to M3 with vias V1 and V2, no marker, every other net's
       wiring unchanged

.. list-table:: What the ECO changed (``scripts/eco_compare.py`` on the two final DEFs, and the
   sign-off's frozen check)
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Change
   * - Spare cells in use
     - ``spare_143_invx2_0`` (A on ``_065021_``, the old D) and ``spare_143_nor2x1_0``
       (A on the inverter's output, B on ``_069773_``); 2,266 spare cells left, every
       kind still in every other cluster
   * - Nets rerouted
     - five: ``_065021_`` (loses the register, gains the inverter), ``_069773_`` (gains
       the NOR2), ``eco_u_script_engine_state_2_n0`` and ``eco_u_script_engine_state_2_d``
       (new), ``spare_143_low`` (the cluster's tie, which loses two inputs)
   * - Layers changed
     - M1, V1, M2, V2 and M3: 14, 80 and 25 pieces of wiring on M1, M2 and M3; M4 to M9 and
       V3 to V8 unchanged
   * - Cells added, removed, moved, resized
     - none, fill included

.. list-table:: The changed path, ``u_script_engine.state[2]``'s D (the router's timer on the
   extracted layouts, setup at the slow corner, hold at the fast one, ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Release 2.1
     - Release 2.2
   * - Setup slack (from ``u_core_reset.u_sync.stage2``)
     - 150.1
     - 93.2
   * - Hold slack (from the register itself)
     - 53.6
     - 77.1

The two spares add 44 ps of gates (INVx2 18.4 ps, NOR2x1 25.6 ps) and 13 ps of wire to the
setup path, 57 ps of the 150.1 ps that release 2.1 had at the register, close to the
specification's 49 ps for one gate at 10 um. The hold slack grows, since the path gains two
gates.

Sign-off
--------

The clean ``make signoff`` of db1702b built release 2.1 and signed it off (runs record
"Release 2.1"), then built the ECO from its database: the patched sources and synthesis, the
difference, the fix, the layout stage and the views, all as in the trial above, with the
same spare cells, nets and layers. Every own check of the ECO layout passed: the clocks
(insertion and skew as in release 2.1), the scan shift, OCC and nonzero capture runs at both
corners (0 timing-check violations, every compared bit as at zero delay), the scan enable,
SLVT (0%) and pins (2,859 items) checks, the floorplan check against release 2.1's (no item
that the release passes fails, two spares in use), the four-state reset check on the
patched sources, the unit tests of the patched copy, the test-first case failing on the
frozen RTL with its two pulses, the proof of the ECO layout against the patched synthesis
(EQUIVALENT) and the cases of the floorplan comparison, the source copy and the pictures.

Sign-off of ``signoff/flit_dll_metal.toml`` then failed on one check::

PASS  frozen       18 of 18 items passed, 492 s ERROR equiv        5 of 6 items passed, 1660
s error registers: 64 of 13685 registers' next states are undecided: u_rx_line.crc_term[0],
u_rx_line.crc_term[10], u_rx_line.crc_term[11], u_rx_line.crc_term[12],
u_rx_line.crc_term[13] and 59 more PASS  goals        9 of 9 items passed, 0 s SIGNOFF FAIL
flit_dll_metal (not signed off): 29 passed; failed: equiv; not applicable: antenna, levels,
faults, record

The configuration's synthesis netlist was a fresh synthesis of the patched RTL, which builds
the receive CRC terms otherwise than release 2.1's synthesis did, and sign-off's proof of the
unchanged ECO layout against it could not decide those 64 registers. Release 1.1's ECO met
the same terms (runs record "Release 1.1 sign-off"). The synthesis netlist is now release
2.1's synthesis with the fix's two spare cells and the reconnected register input, written
from the patched layout's connections by ``scripts/eco_synth.py`` (66874b0), and ``make
eco-equiv-synth`` proves it equal to the synthesis of the patched RTL (EQUIVALENT, register
by register), which joins it to the RTL as before.

With that netlist, ``signoff run signoff/flit_dll_metal.toml --record`` ran on the same build
at 66874b0 (10 threads, 36 minutes); the layout, the views and the own checks were those of
the clean run, which the change does not touch. It ends::

   PASS  equiv        6 of 6 items passed, 194 s
   PASS  frozen       18 of 18 items passed, 282 s
   PASS  routing      5 of 5 items passed, 2148 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS flit_dll_metal: 30 passed; not applicable: antenna, levels, faults, record

.. list-table:: Release 2.1 against release 2.2 (sign-off figures of the runs above; ps unless stated)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 2.1
     - 2.2
   * - Setup / hold slack, every mode
     - +65.9 / +9.7
     - +65.9 / +9.7
   * - Logic power, power less SRAMs (mW)
     - 28.104
     - 28.104
   * - Static IR drop, worst rail
     - 2.69%
     - 2.69%
   * - Wire length (um)
     - 705,930
     - 705,947
   * - Synthesized cells
     - 69,814
     - 69,816
   * - Line and branch coverage of the bench on the RTL
     - 94.0%, 95.2%
     - 93.9%, 95.0%
   * - Mutants caught, all and control
     - 29/30, 20/20
     - 29/30, 20/20
   * - Cells added, removed, moved, resized; nets rerouted
     -
     - 0, 0, 0, 0; 5 (goals 0 and 5)

The block's worst setup and hold slacks are release 2.1's, and the fix's path keeps 93 ps
(above). The bench's coverage fell by 0.1 points. The patched RTL adds a condition that the
locked bench, which never stops a script in its finishing cycle, is not expected to reach;
the coverage report itself was not read line by line. The unit test's case covers it. The
clock trees, the pins (2,859 items) and the scan chains are release 2.1's, and the own
checks gave the same figures on both layouts. A clean ``make signoff`` at 66874b0 or later,
which would give both sign-offs in one run, had not finished when this record was written.

Release run
-----------

After the figures were committed (ad59be0), ``signoff run signoff/flit_dll_metal.toml
--release`` ran on the same build at ad59be0, with 10 threads, beside a new clean run in
another clone, and took 36 minutes. It ends::

   PASS  sdc          31 of 31 items passed, 1953 s
   PASS  routing      5 of 5 items passed, 2139 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS flit_dll_metal: 31 passed; not applicable: antenna, levels, faults

The lock, the frozen check, the goals (0 cells added, removed, moved or resized, 5 nets
rerouted, logic power 28.104 mW) and the record are among the passed checks, and the pending
list is empty. Release 2.2 is signed off.

Clean run at ad59be0
--------------------

A clean ``make signoff`` of ad59be0 in another fresh clone, with an empty build folder and 6
threads, built both layouts and ran both sign-offs and every own check of both in one run
(132 minutes, partly beside the release run above). The fix, its spare cells, nets and
layers were those of the first clean run, every own check passed, and ``runs/signoff.csv``
came out unchanged::

   SIGNOFF PASS flit_dll: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS flit_dll_metal: 30 passed; not applicable: antenna, levels, faults, record
