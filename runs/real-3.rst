real-3: first routed layout and first full sign-off
==================================================

This run took the RTL of commit ea054d9 from synthesis to GDS with the clock tree,
repair, routing, ECO and final stages, and then through the whole sign-off run. The flow
scripts were those of commit 0150e57 before its last three changes (port buffers, M2
rails, larger OCC cells), which came from this run. The layout had 90,497 placed cells and
a utilization of 51.2%.

Stage figures
-------------

.. list-table:: Slow-corner figures of the flow SDC (ps)
   :header-rows: 1
   :widths: 30 17 17 36

   * - Stage
     - Setup WNS
     - Hold WNS
     - Note
   * - 7 clock trees (before repair)
     - -100.6
     - -370.8
     - shift paths across the two trees, before scan_clk was buffered
   * - 8 repair after the tree
     - 0.0
     - 10.6
     - 3,391 hold buffers
   * - 9 global routing
     - 0.0
     - 20.5
     - no overflow (82 gcell edges over the adjusted capacity, all with free tracks)
   * - 10 detailed routing
     - 29.3
     - 16.6
     - 0 router markers after 16 rounds, 819 mm of wire
   * - 11 ECO
     - 29.3
     - 16.6
     - nothing to mend

From floorplan to routed DEF the flow took 2 min 34 s at 8 threads, detailed routing 15 s
of it. The ECO and final stages with extraction and the GDS merge took another 4 min 24 s.

Sign-off
--------

``signoff run signoff/flit_dll.toml -j 8 --out build/signoff/full`` took 87 minutes. It
timed the layout clean in every mode and corner:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 2928 s
   setup_slack_ns=0.037484 hold_slack_ns=0.010743 power_mw=106.68
   SIGNOFF FAIL flit_dll (not signed off): 21 passed; failed: coverage, mutants,
     crossings, ir, drc, clocks, electrical, record

.. list-table:: Failures and their fixes
   :header-rows: 1
   :widths: 15 40 45

   * - Check
     - Cause
     - Fix
   * - ir
     - 39.9% drop at (363.6, 8.9) um. M6 and M8 both run east-west, so the grid's only
       way from the top straps to M6 was the M7 straps over the macros.
     - M7 straps over the whole core at 10.8 um, M5 and M6 straps at 5.4 um
   * - drc
     - 89 markers of V1.S.3 beside the grid's via stacks, whose V1 cuts had no M2
       end-cap; the router does not know the rule
     - M2 rails under the M1 rails, with the stacks starting on M2
   * - electrical
     - 74 ports, the clocks among them, met logic with no buffer
     - a buffer at every port; clock ports by their own buffer
   * - clocks
     - each OCC's five controller registers hung on the clock pin with no tree
     - the clock port buffer now drives them
   * - crossings
     - no ``[[crossing]]`` entries
     - entries for every crossing in ``signoff/flit_dll.toml``
   * - record
     - ``runs/signoff.csv`` has no row yet
     - the next full run is made with ``--record``
   * - coverage, mutants
     - the bench reaches 84.8% of lines, 80.4% of branches and 63% of mutants
     - for the bench, not the layout

Clock trees
-----------

``make check-clocks`` read the extracted layout of this run. The OCC's capture branch made
pclk_occ miss its insertion limit, which the larger OCC cells and tree buffers of the next
run mend (figures in ps).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - Insertion, this run
     - Skew, this run
     - Insertion, LVT x2 OCC
     - Skew, LVT x2 OCC
   * - core_clk
     - 280.8
     - 15.8
     - 247.7
     - 11.6
   * - pclk
     - 334.4
     - 34.9
     - 304.7
     - 19.8
   * - core_clk_occ
     - 318.6
     - 15.8
     - 287.2
     - 11.6
   * - pclk_occ
     - 372.4
     - 34.9
     - 344.0
     - 19.8

Sign-off reports a clock skew of 292 ps because it counts the OCC controller registers,
which run on the clock ahead of the OCC, against the tree's registers. They exchange no
data with the tree, so the project's check leaves them out. Nothing here checked the
scan chains after routing beyond sign-off's equivalence with scan held off.
