real-5: pclk_occ insertion brought under its limit with margin
===============================================================

real-4 clocked its latest pclk sink 345.2 ps after the pclk pin in capture mode, against the
specification's 350 ps, so a first hold or metal ECO could have taken it over. This run
breaks the insertion of both domains down by stage, and changes the clock tree where the
breakdown shows time to gain. RTL 806f7fb, layout from the same floorplan and placement.

Breakdown
---------

``scripts/clock_stages.tcl`` walks back from the latest register and the latest SRAM clock
pin of each domain to the clock pin, on the final database with the extracted parasitics,
capture SDC, slow corner. Each stage holds its cells and the wires into them.

.. list-table:: pclk_occ, latest sink, capture, slow corner (ps)
   :header-rows: 1
   :widths: 40 20 20

   * - Stage
     - real-4
     - real-5
   * - pin wire and port buffer
     - 34.2
     - 35.3
   * - OCC (wire in, capture gate, test mux, mode mux)
     - 69.1
     - 80.2
   * - trunk (root and levels above the leaves, with wires)
     - 189.1
     - 163.3
   * - leaf buffer and wires
     - 52.8
     - 41.2
   * - SRAM branch (instead of the leaf)
     - 50.2
     - 41.7
   * - latest register / latest SRAM
     - 345.2 / 342.5
     - 320.0 / 325.2

In real-4 the OCC sat beside the pclk pin on the south edge, 55 um below the centroid of
the 9,232 sinks that it clocks. The tree had to climb from the edge before it could
branch, and took five levels above its 326 leaves. The leaves and the fourth level were
BUFx8, the slowest size on the list (49 to 51 ps each), and the SRAM clock pins hung on
BUFx24 or BUFx16f branches whose own delay was larger than a leaf's.

.. code-block:: text

   real-4   [INFO CTS-0901]  Latency 236.3 - 249.3 ps, skew 12.9 ps, largest slew at a register 38.5 ps, wire 11072 um
   real-5   [INFO CTS-0901]  Latency 203.3 - 210.5 ps, skew 7.2 ps, largest slew at a register 37.6 ps, wire 10801 um

Changes
-------

Before the tree is built, each OCC moves with its controller to the centroid of the sinks
that it clocks. The wire from the port buffer to the OCC then grows to about 55 um (7.7 ps,
and 3 ps more in the capture gate from the slower edge), and the tree saves a level. The
clock buffer list loses BUFx8, so the leaves are BUFx12f with up to about 45 sinks each
(207 leaves for pclk in place of 326), and each SRAM clock pin gets a BUFx12f branch, the
leaves' own size, in place of the largest buffer on the list.

The skew target of the tree (60 ps) was left as it was. It did not bind: the tree builder
reported nothing to gain by skew within 20 ps, and both trees came out near 10 ps. Clock
wires were already routed on M4 to M7 with a non-default rule on the upper levels, and the
extracted wire share of the trunk is 33 ps of 163, so the layer was not changed either.

Attempts
--------

.. list-table:: Attempts, judged by the clock tree report and then on the routed database
   :header-rows: 1
   :widths: 40 30 30

   * - Change
     - pclk tree latency (CTS-0901)
     - pclk_occ insertion, capture
   * - real-4 as built
     - 236.3 - 249.3
     - 345.2
   * - no BUFx8 alone
     - 247.2 - 252.4
     - not routed, dropped
   * - OCCs at their sinks' centroid
     - 201.1 - 215.9
     - 328.3
   * - and no BUFx8
     - 203.3 - 210.5
     - 333.1 (SRAM branch on BUFx24 now)
   * - and BUFx12f SRAM branches (real-5)
     - 203.3 - 210.5
     - 325.2

Results
-------

.. list-table:: real-4 against real-5, final database, flow SDC and check-clocks
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - real-4
     - real-5
   * - pclk_occ insertion, capture (ps)
     - 345.2
     - 325.2
   * - core_clk_occ insertion, capture (ps)
     - 288.5
     - 262.2
   * - pclk and core_clk insertion, func (ps)
     - 306.9, 247.9
     - 285.9, 221.7
   * - skew, pclk and core_clk (ps)
     - 24.7, 13.0
     - 24.0, 11.2
   * - setup and hold WNS, extracted, flow SDC (ps)
     - 23.8, 11.2
     - 31.2, 13.3
   * - cells
     - 85,554
     - 85,080

pclk_occ now has 24.8 ps left under its 350 ps. The attempts ran in copies of the build
folder with the tree change applied by hand. The flow of commit 51c950d, which carries the
last of them, rebuilt the same layout from synthesis with the same summary (setup 31.2 ps,
hold 13.3 ps, 85,080 cells). The whole sign-off run of real-5 is recorded in
runs/real-5-signoff.rst.
