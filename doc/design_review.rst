Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked
from the requirements and the plan alone. Each row is a fault they showed with a concrete
case, the fix now in the specification, and the test or run that covers it. Rows S1 to S4
come from a second reading of the plan, after the RTL had started.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Store banked by sequence[6:5]: a scripted flit written with the FIFO's read lag and
       a replay chosen at the next boundary hit one bank in one cycle 29 times in 32 at a
       full window, and a beat is lost under a good CRC.
     - serious
     - Banks interleaved by beat pair (bank = beat[2:1], address = slot and beat[0]), so
       the overlap pairs bank 3 writes with bank 0 reads for any lag up to four cycles.
     - bench run ``window`` (selective NAK for a flit in the slot group just sent, full
       window); assertion in ``replay_store``; pipeline model in :doc:`replay_model`
   * - R2
     - The NAK-to-replay table left out the RX input register, so the plan had no
       margin on the 14-cycle bound.
     - moderate
     - Counted pin to pin: 13 of 14. The choice presents the first store address in its
       own cycle.
     - bench run ``replay``: assertion of the 14-cycle bound on every NAK with the
       transmitter quiet
   * - R3
     - A single-port template store gives one word a cycle, so 4-dword TLPs reach only
       one flit every 13.1 pclk cycles.
     - moderate
     - Per-source template registers and a packer that merges up to three TLPs a cycle.
     - bench run ``workload`` (shortest-TLP phase, ``FIGURE tx_pclk_per_flit``)
   * - R4
     - With slot = sequence[6:0] and 0 skipped, flits 960 and 64 are outstanding together
       in slot 64, and a NAK for 960 replays the wrong payload.
     - serious
     - A separate 7-bit slot counter; the sequencer keeps the oldest flit's slot; window
       distance in the 0-skipped numbering.
     - bench run ``window`` (two wraps at a full window, NAKs near the wrap); message
       model in :doc:`replay_model`
   * - R5
     - A glitch-free clock mux releases an input only on that input's edge. scan_clk is
       held low after shift, so the capture pair is lost or cut, and the stopped fast
       clock is never released on return to shift.
     - serious
     - A plain mux selected by scan_en, switched only while both inputs are low; the gate
       stays closed while the synchronized scan_en is high and after the pair; the test
       protocol is stated in :doc:`specification`.
     - OCC netlist simulations (two full-width pulses per request, no runt on entering
       or leaving shift)
   * - R6
     - The timer passes no rising edge through an ICG whose enable is held at 1, so with
       a gate in the functional clock path every register is unclocked in the flow.
     - serious
     - The OCC bypasses its ICG through a functional mux input. The flow's shift
       constraints leave scan_en free.
     - CI placement run (fails on unclocked or unconstrained endpoints); shift mode in the
       sign-off run
   * - R7
     - A core reset clears a Gray write pointer in one edge; the pclk side reads any mix,
       sees a full FIFO and can splice a cut flit under a good CRC.
     - serious
     - ``link_reset`` resets ``tx_fifo`` as one unit by a two-way handshake; the read side
       acts only at a flit boundary.
     - bench runs ``core_reset`` and ``pclk_reset``; unit test of ``link_reset``
   * - R8
     - After a pclk reset the acknowledge toggle clears while the request toggle stays
       set, so a held write (arming a fault slot) is done again.
     - serious
     - The same handshake resets both halves of ``cfg_bridge`` together.
     - bench run ``pclk_reset`` with a line write pending and a read-back
   * - R9
     - A slot is wider than a host word, so a new match can meet an old class and
       pattern, and a fault fires that was never programmed.
     - moderate
     - Writes go to a shadow; one arm write copies it into the live slot at a flit
       boundary.
     - bench run ``faults`` (armed slot reprogrammed across its match point)
   * - R10
     - Two columns of FIFO macros need 16.7 um with no pin channel and overlap the
       replay row.
     - serious
     - One column of four, pins facing east, in a slot of about 25 um.
     - floorplan check in CI; sign-off ``macros``
   * - R11
     - Template store and command list stacked on the west edge need 126 um of a 124 um
       core and leave no room for the scan, test and reset pins.
     - serious
     - Template store in the north-west, command list east of its pin channel, pins on
       the free part of the west edge.
     - floorplan check in CI (pin sides, macro places)
   * - R12
     - pclk's far sinks lie about 235 um from its pin; an RVT tree measures about 378 ps
       before the OCC.
     - serious
     - LVT tree and OCC cells, clock wires estimated on M5, a stage budget of OCC 70,
       trunk 130 and leaves 100 ps.
     - insertion delay and skew script, per domain, in func and capture
   * - R13
     - Utilization depends on where it is read (taps, routing growth).
     - minor
     - Read on the placed database after scan insertion and before the clock tree, taps
       included; the routed figure reported beside it.
     - floorplan check in CI; utilization script
   * - S1
     - A pclk reset while beats 0 to 3 of a flit are in the FIFO also resets the FIFO's
       core half. If the packer went on with beat 4, every later flit would be shifted by
       four beats and still carry a good CRC.
     - serious
     - The packer drops the flit it is writing and every TLP begun in it when the FIFO's
       core half is reset, counts them in ``DROP_COUNT``, and restarts at beat 0 with the
       next TLP.
     - bench run ``pclk_reset`` (reset during a FIFO write; every later TLP complete and
       in order)
   * - S2
     - Nine core cycles are exactly one flit time, so the packer had no margin over the
       line, and the throughput figure could not show a shortfall.
     - moderate
     - The packer's budget is one flit in 8 core cycles (7.11 ns). The figure counts
       scripted flits only, from after the FIFO's initial contents have drained, and the
       run fails on any idle flit while the sources are saturated.
     - bench run ``workload``; packer unit test over every TLP length
   * - S3
     - After a core reset the host, which was not reset, holds the next word of a
       template write valid; the decoder took it as a header and could decode data as a
       register write.
     - serious
     - A first-word flag on each host stream direction. After reset the decoder discards
       words until a flagged one; the host drops a response that a new first word cuts.
     - bench run ``core_reset`` (host holds its word through the reset)
   * - S4
     - The flit count that a fault slot matches was undefined: counting idle flits makes
       it depend on host timing, and the rule for replays was open.
     - moderate
     - The slot matches the scripted flit index (restarting at 0 after a line reset or
       ``index_clear``) and the transmission number (0 first, then replays), and fires
       once per arm.
     - bench run ``faults`` (a fault on the first transmission does not repeat on the
       replay; a fault on the first replay)

Release 1.1: scripted flit index
--------------------------------

The change of the scripted flit index (Specification, Scripted flit index) was reviewed
from the requirements, the specification and the RTL change alone, by a reviewer who had
no part in it. The reviewer worked Acks, NAKs and selective NAKs across several clears,
releases of the whole window with and without a scripted choice in the same cycle, clears
in the cycle of a NAK and a cycle either side, a full window, the index wrap, a line reset,
the pointer walk and its jump, and the 14-cycle bound, and found no wrong index. A
throwaway random test of the reviewer's own, checking every transmission's index against a
reference, failed on release 1.0 within 1,400 cycles and passed release 1.1 on 40 seeds.
The rows below are what the review found, with the change that followed.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - NAK chosen in its own cycle: the replayed flit's index needs the search in the macro
       stage. Synthesized alone at the slow corner, the path from the oldest slot register
       through the rotation, the priority tree, the compare and the multiplexers arrived at
       946 ps against 940 ps, with each slot bit loaded by 140 to 190 pins.
     - moderate
     - The rotation takes its amount from ``search_slot``, a copy of the oldest slot that
       nothing else loads, and the next full-replay index is taken a cycle later from the
       output register (``pointer_load``), so no increment follows the search.
     - sign-off setup at SS with OCV on the ECO layout; sequencer unit test
   * - E2
     - A scripted choice: the bits were written on ``go_scripted``, which then loaded 144
       pins against 5 in release 1.0, and the store address of the choice cycle arrived
       72 ps later through the loaded slot register.
     - moderate
     - The next free slot's bit is written at every edge while fewer than 128 flits are
       outstanding (``room``), so its last write is the one at its own choice, and the
       choice keeps its release 1.0 loads.
     - sign-off setup on the ECO layout; sequencer unit test; hand-made mutants of the
       write (``tests/cases/index_mutants``)
   * - E3
     - The state table read ``pointer_index`` at least seven cycles after it is written;
       a trace of a full replay shows six.
     - low
     - Table and text corrected.
     - none needed

Release 2.0: clock gating
-------------------------

The clock gating plan (Specification, Clock gating) was reviewed from the requirements,
the specification and the power census of release 1.1 alone, by a reviewer who had no
part in it. The reviewer worked the insertion budget with a gate in each gated path, the
gate's setup check for the longest enable at the slow corner, each reset and the change
from shift to capture, ``scan_en`` at the gates' test enables, and the saving against the
census, from the kit's slow-corner tables. Hold at the gate (about 120 ps of margin at the
fast corner), the reset and mode cases, the ``core_clk`` insertion and the gates' area held.
The rows below are what the review found, with the change that followed. The gate count
of the plan's text (22, against the 21 of its table) was found by the writer of the gating
unit test and corrected.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - G1
     - No bank can hang on a gate alone (192 flops are 86 fF of clock pins, an ICGx5 may
       drive 92 fF), so a leaf level stays below every gate and the gate's 28 to 69 ps
       add to the gated branch. ``pclk`` capture had 24.5 ps of margin: 353 to 395 ps
       against 350 ps.
     - serious
     - Banks of at most 256 flops (the fault slots, packer lines and counters gated one
       by one, 49 gates), each gate an ICGx8DC at its bank's centroid, the trees below the
       gates built first so that the trees above reach each gate that much earlier, and
       each gate driving its leaf buffers itself (flow README, Clock trees). ``pclk``
       capture insertion 338.4 ps.
     - ``make check-clocks`` on every layout, gated and ungated sinks together
   * - G2
     - The plan counted only the subtree (60 ps) as the lead of the gate's clock over the
       launching registers; with the gate's own delay it is 98 to 129 ps, and a ripple
       ``stage_leave`` over twelve valid bits closes only up to eleven levels.
     - moderate
     - The specification gives the lead as the gate's and the subtree's delay with the skew
       between them. ``stage_leave`` stays as written, because synthesis builds it as a
       tree; its slack is reported with the other gates' checks.
     - sign-off setup at SS with OCV in func and capture; worst clock-gating check in the
       run record (setup 154.3 ps at SS, hold 101.3 ps at FF)
   * - G3
     - ``make gating-equiv`` replaced the gates by wires, so an enable that the block
       itself did not use (the counters, the shadows, the queues) was never compared: a
       counter gate without ``rst`` passed.
     - serious
     - Every gated block now loads only under its gate's enable, so the stand-in proof
       compares each enable. A bad case leaves ``rst`` out of the counter gate's enable.
     - ``make gating-equiv`` (equivalent); ``make gating-equiv-case`` (fails on the
       counter registers)
   * - G4
     - The plan's figures: the gated banks' clock power is 9.5 mW, not 8.9 mW; the held
       line's gate is open about 70% of the time (its busiest bit changes in 34% of the
       cycles); the transmission numbers load once a flit. The saving is about 6.2 mW,
       not 6.3 mW.
     - minor
     - Figures corrected in the specification; the goal (28.2 mW) still holds with
       about 1.2 mW to spare before the cost of balancing the trees.
     - sign-off power at the workload, logic power against the goal
   * - G5
     - ``make check-scan-enable`` timed the SE pins of the scan flops, the OCC test muxes
       and the synchronizers, not the gates' test enables, and every sign-off mode holds
       ``scan_en`` constant.
     - minor
     - The gates' test enable pins join the check with their own setup times, and the
       bound goes into the flow constraints.
     - ``make check-scan-enable`` and its bad cases
   * - G6
     - A fault that holds a gate open changes no register, because the block also loads
       under its own enable, so the plan's claim that capture tests the enable paths holds
       only for faults that shut a gate.
     - minor
     - Stated in the specification: such faults are redundant, two or more for each gate.
       The gate's enable is checked instead by a unit test that counts gated edges.
     - ``make unit-test-clock_gates``; ``make gating-mutants`` (29 of 29 caught)

Releases 2.1 and 2.2: spare cells
---------------------------------

Rows P1 to P7 come from a review of the spare cell plan (Specification, Spare cells) for
releases 2.1 and 2.2, made from the requirements and the plan alone. Slacks were read with
the router's timer on the routed layouts of release 2.0 and of the 2.1 build with 156
clusters (setup at the slow corner, hold at the fast one), the cost of each fix as the
change that placement estimates show with its spares connected, and the logic of each fix
was proved on its cones, but no layout with a fix was routed.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - P1
     - Release 2.2 ``script_done`` fix. The plan judges it by ``script_done``'s D (274.6 ps,
       a cluster 3.6 um away), but the gates go in front of ``state[2]``'s D, which has
       170.3 ps on release 2.0 and 195.3 ps on the 2.1 build. Synthesis folded the stop
       override into the register's enable as well as its data, so a single NOR2 of
       ``state[1]`` and ``state[0]`` at the override fails. Stopped in STATE_FINISH while
       the packer is busy, the engine would then go idle with no ``script_done``. Two gates
       are needed, an INVx2 and an OA21x2 that give D = D(old) and (not next ``script_done``
       or not ``source_clear``), from the cluster beside the state register (``spare_137``
       on the 2.1 build, 14.4 um in the path, 4.7 um from the ``source_clear`` gate, 35.2 um
       from the driver of ``script_done``'s D and 2.4 um from that flop). The fix costs
       52 ps (the table gives 40 ps), which leaves 143 ps on 2.1 and 118 ps on 2.0. Hold at
       the fast corner gains 17 ps on 56.0 ps. Shift does not change.
     - minor
     - The specification names ``state[2]``'s D with its slack and the two gates. The
       scripted ECO chose an INVx2 and a NOR2x1 of ``spare_143``, 6.8 um from the
       register, giving D = D(old) and not h with h a routed net of the finishing logic,
       which the equivalence proof of the ECO layout accepts.
     - ``make eco-test-first``, ``make eco-unit-tests``, ``make eco-equiv`` and
       ``make signoff-metal`` (equivalence, setup and hold on the ECO layout)
   * - P2
     - ``EVENT_ENABLE[0]`` resetting to 1. Every control register is a scan flop without a
       reset pin, its reset being in the D logic, so no asynchronous cell is needed. One
       AO21x1 of the same cluster gives D = D(old) or reset, with its second input on the
       cluster's TIEHI and the third on a reset buffer beside the register (5.8 um in the
       path, 3.1 um from the reset buffer). The fix costs 42 ps of the 320.4 ps, which
       leaves 279 ps. Hold gains 17 ps on 55.8 ps, and the reset path has 134.3 ps. In test
       mode the reset comes from ``core_rst_n`` as before.
     - none
     - None needed.
     - a decoder unit test that reads ``EVENT_ENABLE`` after each reset;
       ``make signoff-metal``
   * - P3
     - ``TX_STATUS[29]`` reading ``full_active`` of the replay sequencer. The read mux of
       ``held_read_data[29]`` is a product of sums, so one OA21x2 adds the term (TX_STATUS
       not selected, or ``full_active`` low) in front of its AO32. ``full_active`` lies
       55.4 um from the AO32, and the nearest cluster (``spare_07``) puts 29.2 um and
       26.2 um in the new path. The new path has 559 ps (estimate) and the endpoint keeps
       143.2 ps. Hold on the new path is 111.8 ps, and shift does not change.
     - none
     - None needed.
     - a line register test that reads ``TX_STATUS`` during a full replay;
       ``make signoff-metal``
   * - P4
     - The reach bounds and the count of 7,543 endpoints that can take a one-gate fix take d
       from the endpoint to its nearest spare. A fix that brings in a signal from elsewhere
       has at least the driver-to-load distance in its path. For P3 the plan's way gives
       d = 3.7 um and about 29 ps, while the path holds 55.4 um, about 107 ps on the table.
       The tap also loads the driver, and the other paths of ``full_active`` lose 48 ps
       (351.7 ps on 2.1). The table's NAND2 is also 12 to 15 ps quicker than the OA21 and
       AO21 of P1 and P2.
     - moderate
     - The Reach section counts a fix's wire as driver to spare plus spare to load, at least
       the driver-to-load distance, and adds the loss on the tapped driver's own paths. Each
       fix is timed with its spares connected before it is routed.
     - ``make signoff-metal`` (setup and hold at both corners)
   * - P5
     - The spare register. Held in reset with a constant clock, it is not timed, since no
       path starts or ends at it. The router's check lists 156 register clock pins with no
       clock in every mode, but sign-off's constrained check passes (an early run on the 2.1
       placed layout found 0 register clock pins without a clock and passed 26 of 26 items).
       Put to use, the register takes its clock from a leaf of the tree, which adds a sink
       that the metal ECO's frozen ``clock_tree`` item does not allow. It is not a scan
       flop, so it stays outside the chains, and its reset is asynchronous where every
       control register has a synchronous one.
     - moderate
     - A fix that uses the register lists it under the ECO's frozen exceptions with its
       reason, puts SETN and RESETN on the cluster's TIEHI, builds a synchronous reset from
       spare gates and checks the leaf's skew. Its faults are not covered by scan.
     - ``make signoff-metal`` (frozen, clocks); ``make eco-clocks``
   * - P6
     - The spare stage counts the port pins as members of the coarse grid, while the plan
       says standard cells. Box (0,2) holds only ``scan_clk`` and ``test_mode`` at
       x = 0.042 um. The template store's halo starts at x = 0.08 um, so their centroid
       passes the test and the cluster is set at x = 1.08 um on the template store. Detailed
       placement then moves ``spare_25`` 15.1 um away, below the macro, and the floorplan
       check fails its site item (bound 10 um).
     - minor
     - The stage puts each cluster at the nearest place where its whole row keeps clear of
       every macro and its halo, and counts ports as members of the coarse grid, which the
       specification now says. A box without cells but with free rows also gets a cluster.
     - the floorplan check's spare site items, which ``make check-floorplan`` gives the
       spare stage's list
   * - P7
     - Floorplan gives a routed utilization of 51.4%, but the Cost table gives 52.2% for
       release 2.0, which its routed layout shows (52.19%). The other figures hold. A
       cluster is 103 sites, 1.5017 um2 and 18,247 pW (the Liberty leakage of the tied
       state), and 154 clusters add 0.43 points. The 2.1 build has 156 clusters (53 and
       103), 51.33% placed and 52.60% routed. Its farthest cell is 35.2 um from a spare and
       its farthest control register 15.7 um. At one gate the table is within 2 ps of a test
       netlist (22.3, 49.9 and 150.7 ps at 1, 10 and 40 um), and at three gates the plan is
       10 to 14 ps the safer.
     - minor
     - Floorplan gives 52.2% routed for release 2.0. Release 2.1's figures are in its run
       record.
     - ``make check-cells`` (utilization)
