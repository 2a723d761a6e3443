OCC simulations with SDF, and the scan chain order
==================================================

These runs took the final netlist of the real-4 flow, rebuilt at commit 623319a (85,554
cells, setup WNS 23.8 ps, hold WNS 11.2 ps, as in real-4), through ``make dft dft-cases``
with ``FLOW_THREADS=4``. The SDF summary check named by ``SDF_ANNOTATION`` was given on the
command line, since ``tools/tools.mk`` did not bind it yet.

Cause and fix
-------------

The flow wrote no SDF, so on real-4 the OCC netlist simulations ran at zero delay, where a
gate or mux cannot cut a pulse short. ``flow/sdf.tcl`` now writes an SDF of the final
database and its extracted parasitics for each corner, one corner a session, because with
both corners loaded the fast view gets slow delays. ``make dft-occ`` runs each OCC on the
final netlist with both SDFs, the slow corner on its late delays and the fast corner on its
early ones. Timing checks stay off, since the first stage of each synchronizer samples
``scan_en`` freely. A zero-delay run of each OCC remains as ``make dft-occ-zero``.

Each timed run must pass four checks. Every OCC cell that has an input must have an
entry of its own cell type with delays in the SDF (9 cells per OCC). The simulator must
report every cell of the SDF matched and every cell delay applied. The OCC output must lag
its clock in functional mode, shift and capture. Each capture request must give exactly two
pulses, each high and low between them for 40% to 60% of the fast period, with their rising
edges one period apart within 5%.

The scan shift check proved the length, inversion and continuity of each chain, but not
the order of its flops. ``scripts/scan_chains.py`` now traces each chain in the final
netlist from ``scan_out`` back to ``scan_in`` through buffers, inverters and scan flops,
holds the order to the stitch listing and each flop's clock to its domain's OCC, and writes
``build/flow/views/flit_dll_scan_chains.txt``. The file gives, for each chain, its ports,
clock, length and inversion at scan out, and its flops from scan in to scan out, each with
the inversion of the bit it stores. The scan shift simulation reads every described flop in
place at each of the last 64 shifts and compares it with the bit that must have reached it.

Results
-------

Both SDFs annotated in full. The 609 wire delays left out are those into the block's 609
output pins.

.. code-block:: text

   SDF build/flow/final/flit_dll_slow.sdf: 78958 of 78958 cells matched, 0 not found, 0 of another cell type, 1254256 of 1254256 cell delays, 241360 of 241969 wire delays, 0 unresolved, 0 skipped, 0 parse errors
   SDF build/flow/final/flit_dll_fast.sdf: 78958 of 78958 cells matched, 0 not found, 0 of another cell type, 1265920 of 1265920 cell delays, 241360 of 241969 wire delays, 0 unresolved, 0 skipped, 0 parse errors

Every one of the four timed runs passed, with two pulses for each of its 12 capture
requests. The widths in the table are the narrowest of the 24 capture pulses of each run,
and the low time is the narrowest between the two pulses of a request. The zero-delay
figures come from ``make dft-occ-zero`` on the same netlist. The bench's ``core_clk``
period is 888 ps at the simulator's 1 ps resolution.

.. list-table:: Capture pulses, from ``build/dft/occ_<occ>_<corner>.log``
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure (ns)
     - core, zero delay
     - core, slow
     - core, fast
     - pclk, zero delay
     - pclk, slow
     - pclk, fast
   * - narrowest high
     - 0.444
     - 0.442
     - 0.442
     - 0.500
     - 0.502
     - 0.496
   * - narrowest low between the pulses
     - 0.444
     - 0.446
     - 0.446
     - 0.500
     - 0.498
     - 0.504
   * - rising edges apart
     - 0.888
     - 0.888
     - 0.888
     - 1.000
     - 1.000
     - 1.000
   * - clock edge to OCC output, capture
     - 0
     - 0.119
     - 0.061
     - 0
     - 0.099
     - 0.053
   * - clock edge to OCC output, functional
     - 0
     - 0.081
     - 0.041
     - 0
     - 0.063
     - 0.034
   * - scan_clk edge to OCC output, shift
     - 0
     - 0.207
     - 0.123
     - 0
     - 0.190
     - 0.116

No runt pulse came on entering or leaving shift. The narrowest high and low around those
changes were those of whole fast clock pulses (0.441 and 0.447 ns for core at the slow
corner, 0.497 and 0.503 ns for pclk at the fast corner), and over each whole run nothing
was narrower than 0.441 ns on core or 0.496 ns on pclk.

.. code-block:: text

   OCC capture pulses: narrowest high 0.442 ns, narrowest low 0.446 ns, 0.888 to 0.888 ns apart, 12 of 12 requests
   OCC in entering shift: narrowest high 0.441 ns, narrowest low 0.447 ns, delay from the clock edge not measured
   OCC in leaving shift: narrowest high 0.441 ns, narrowest low 0.447 ns, delay from the clock edge not measured
   OCC PASS u_occ_core

The scan shift simulation passed all eight chains (three of 1,439 flops in core_clk, four
of 1,842 and one of 1,840 in pclk), and every described flop held its bit at each of the
last 64 shifts. The final netlist has 62 inverters and 1,818 buffers on the chains (port
buffers included), with an even number of inverters between any two flops, so each chain
still inverts exactly when its length is odd.

.. code-block:: text

   SCAN chain 3: length 1842, not inverting, 1843 bits back as shifted in
   SCAN chain 3 order: 1842 flops in their described places at each of the last 64 shifts
   SCAN PASS

Each bad input failed. The listing with a pclk chain labelled core is caught by the
description's check of each flop's clock. The bad SDF times only the core OCC, without its
mode mux and with its test mux under another cell type, and each of the three SDF checks
failed on it. The OCC whose gate has no latch passes at the slow corner, because its enable
then settles after the clock has fallen and the AND gives whole pulses one cycle late. At
the fast corner it cuts the first pulse to 0.243 ns, so its timed case runs there.

.. code-block:: text

   case_bypass failed as expected: SCAN FAIL chain 3: listed length 1842 not inverting, 901 bits wrong at that length, 1 matching offsets (length 1841, inverting)
   case_bypass_chains failed as expected: scan_chains: chain 3: the netlist gives 1841 flops and the listing 1842, first apart at position 500 (u_tx_line.data_t1[245]$_DFF_P_ in the netlist, u_tx_line.data_t1[193]$_DFF_P_ in the listing)
   case_domain failed as expected: scan_chains: chain 3 in core: flop u_tx_fifo.read_data[194]$_DFF_P_ is not clocked from u_occ_core
   case_swap failed as expected: SCAN FAIL chain 3: listed length 1842 not inverting, 907 bits wrong at that length, 1 matching offsets (length 1742, not inverting)
   case_order failed as expected: SCAN FAIL chain 3 order: 52 wrong reads, first at position 500 (u_tx_line.data_t1[245]$_DFF_P_) QN 1 at shift 3623, expected 0
   case_sdf_cells failed as expected: scan_shift: build/dft/case_sdf/flit_dll_slow.sdf gives no delay of their own cell type for 2 of the 9 cells of u_occ_core: u_occ_core.u_mode_mux.u_cell, u_occ_core.u_test_mux.u_cell
   case_sdf failed as expected: OCC FAIL at 973.110 ns in functional: the output follows its clock with no delay, so the SDF did not time the OCC
   case_sdf_summary failed as expected: SDF build/dft/case_sdf/flit_dll_slow.sdf: 7 of 8 cells matched, 0 not found, 1 of another cell type, 9 of 25 cell delays, 0 of 0 wire delays, 0 unresolved, 0 skipped, 0 parse errors
   case_three failed as expected: OCC FAIL at 113.000 ns in capture: request 0 gave 3 pulses
   case_three_slow failed as expected: OCC FAIL at 113.000 ns in capture: request 0 gave 3 pulses
   case_ungated failed as expected: OCC FAIL at 94.000 ns in capture: high for 0.000 ns only
   case_ungated_fast failed as expected: OCC FAIL at 92.540 ns in capture: high for 0.243 ns only

Writing each SDF took 22 to 25 s, and the description 5 s. On the shared machine each timed
OCC run took 10 to 12 s of simulation after about 6 s for the check of the OCC cells in the
SDF, the scan shift run 66 s and each scan case 71 to 111 s. The whole of ``make dft
dft-cases`` took 8 min 8 s.

What was not checked
--------------------

The OCC runs have no timing checks, so setup and hold inside the OCC rest on static timing.
The cells are the kit's typical RVT models under the SDF, with the LVT cells as renamed
copies. The SDF leaves out 21,847 arcs from one output to another (full adders' CON to SN),
which a specify path cannot hold and which no OCC cell has. In both capture gates the
conditional clock arcs carry no rising delay, so the rising edge takes the delay of the
unconditional arc. The scan shift run is at zero delay and checks the chains by function
alone. The description was not read by an ATPG tool, and the capture path from D into the
scan flops was not simulated.

On the real-5 netlist
---------------------

The clean ``make signoff`` of commit a6ed3dd stopped in ``make dft-cases``: the OCC giving
three pulses, timed with the slow SDF, gave two pulses a request and passed. It gave two at
the fast corner too, and three at zero delay. Taking the copy of the enable on the falling
edge instead, to rule out a race between the undelayed added cells and the gate's clock,
changed nothing. The likely cause, not confirmed, is that the simulator joins the gate's
enable pin to the driver that the SDF's wire entry names, past the added OR gate. Since then the
case runs at zero delay only, where it still fails with ``request 0 gave
3 pulses``. The OCC without a latch still fails timed at the fast corner (``high for 0.212
ns only``, real-5 netlist).

Three-pulse case timed on real-5
--------------------------------

The simulator does not join the gate's enable to the driver that the SDF's wire entry
names. A copy of the bench with monitors on the nets around the capture gate of
``u_occ_core``, run on the old bad netlist with the slow SDF, showed the gate's ENA pin
following the added OR gate 6 ps later. That is the SDF's wire delay from ``_073183_``,
applied at the pin to whatever drives it.

The third pulse was lost to a race that the bad case made itself. Its added flop copied
the enable on the rising edge of ``core_clk_buffered5471``, and neither the flop nor the
inverter and OR gate behind it has an entry in the SDF, so all three switched with no
delay. The gate's CLK pin has a wire delay of its own in the SDF (8 ps at the slow corner).
At the edge that should have given the third pulse, the copy fell and the enable reached
ENA 2 ps before the clock reached CLK (1 ps at the fast corner), so the latch was still
open and took the low value. At zero delay both happen in one time step, and the case
failed there as intended. A copy taken on the falling edge cannot work either, because it
changes as the latch opens.

The case now widens the enable at its start instead. An XOR of the D pins of the two
``pulse_state`` flops is high when the next state is 1 or 2, and an OR gate adds it to the
enable, so the gate opens one fast cycle early and a request gives three pulses. The
enable still falls from the OCC's own timed cells, and the added cells switch with the
next state, whose D pins the clean sign-off run times with at least 507 ps of setup slack
at SS in capture (``u_occ_core.u_scan_en_sync.stage2`` to ``pulse_state[0]``).
``make dft-cases`` runs the case at zero delay and at both corners again, and each timed
run must also pass the SDF summary check.

.. list-table:: Pulses for each capture request of the core OCC, 12 requests a run, real-5 netlist
   :header-rows: 1
   :widths: 40 20 20 20

   * - Bad netlist
     - Zero delay
     - Slow SDF
     - Fast SDF
   * - enable copied on the clock (before)
     - 3, fails
     - 2, passes
     - 2, passes
   * - enable widened by the next state (now)
     - 3, fails
     - 3, fails
     - 3, fails

The first row was run by hand with the case script of 339501f and the unchanged bench. The
second comes from ``make dft-occ dft-cases`` on the real-5 netlist and SDFs of the clean
sign-off build, with ``DFT`` set to a folder of its own. That run took 5 min 43 s, every
good OCC run passed at both corners, and every bad case failed as expected. In the timed
case runs no pulse was narrower than 40% of the period, and each of the 12 requests gave
three pulses.

.. code-block:: text

   case_three failed as expected: OCC FAIL at 113.000 ns in capture: request 0 gave 3 pulses
   case_three_slow failed as expected: OCC FAIL at 113.000 ns in capture: request 0 gave 3 pulses
   SDF build/flow/final/flit_dll_slow.sdf: 78484 of 78484 cells matched, 0 not found, 0 of another cell type, 1253993 of 1253993 cell delays, 240923 of 241532 wire delays, 0 unresolved, 0 skipped, 0 parse errors
   SDF PASS
   case_three_fast failed as expected: OCC FAIL at 113.000 ns in capture: request 0 gave 3 pulses
   SDF build/flow/final/flit_dll_fast.sdf: 78484 of 78484 cells matched, 0 not found, 0 of another cell type, 1264437 of 1264437 cell delays, 240923 of 241532 wire delays, 0 unresolved, 0 skipped, 0 parse errors
   SDF PASS

The same script applied by hand to ``u_occ_pclk`` gave three pulses for each of the 12
requests at zero delay and at both corners. That OCC is not part of ``make dft-cases``.

Timing checks were off in every timed run. The simulator's summary of each SDF counts all
572,490 timing checks as applied whether the checks are on or off, so that count shows only
that their limits were read. Its line of timing-check results gave 0 violations in every
run with the checks off. The good core OCC run at the slow corner with the checks on gave
8,454 violations on 4,459 instances, none of them on an OCC cell, and still passed with the
same pulse figures, because in this mode the simulator reports a violation without driving
X. The 0 violations of the timed runs therefore say nothing about setup and hold.

The added cells of the bad case have no delays in the timed runs. A fault that depends on
the delay of a cell which the SDF does not time, such as a copy of the enable that must
change after the latch closes, cannot be judged in these runs.
