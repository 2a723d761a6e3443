Release 2.1
===========

Release 2.1 is release 2.0's RTL and function laid out again with spare-cell clusters in the
base layers (Specification, Spare cells), on release 2.0's outline and with every pin at its
release 1.1 place and in its order. A stage after global placement (``flow/spares.tcl``)
places the clusters by query, and the floorplan check holds them to the plan.

.. image:: spare-clusters.png
   :alt: The release 2.1 layout with its 162 spare clusters coloured by the grid that placed them

The picture is drawn by ``scripts/spare_picture.py`` (``make spare-picture``) from the final
DEF of the clean run below.
The coarse grid placed 53 clusters at the centroids of the cells and ports of its boxes and 6
on the free rows of boxes that held no cell at global placement, and the control grid placed
103 over the registers of the script engine, the configuration decoder, the replay
sequencer, the fault slots and the receive status.

Placement of the clusters
-------------------------

Each attempt below ran the flow from synthesis to the routed layout at 8 threads in the
working build folder, and was judged by the floorplan check on the placed layout (reach to
the nearest free spare of each kind, bounds 40 um for any cell and 20 um for a control
register) and by the router's final summary.

.. list-table:: Attempts (flow figures of the final stage: setup and hold in ps, utilization routed)
   :header-rows: 1
   :widths: 40 16 14 30

   * - Clusters
     - Setup / hold
     - Utilization
     - Result
   * - 52: a coarse grid of 13 x 5 boxes with at least 20 cells, and one cluster at the
       register centroid of each control unit
     - +27.9 / +14.4
     - 52.4%
     - reach 64.5 um: the port buffers in the south-west corner lie in a box of fewer than
       20 cells, which got no cluster
   * - 156: boxes with one cell or port or more, and the control grid of 26 x 10 boxes
       over the control registers in place of the unit centroids (from the plan's data)
     - +53.8 / +5.8
     - 52.6%
     - reach 35.2 um placed, but the cluster of box (0,2), whose only members were two
       ports on the west edge, was set on the template store and moved 15.1 um by
       legalization (design review P6)
   * - 156: each cluster at the nearest place where its whole row keeps clear of every
       macro and its halo
     - +37.9 / +12.0
     - 52.6%
     - reach 40.9 um at a repair buffer in the channel between replay banks 2 and 3:
       that box held no cell at global placement
   * - 165: the coarse grid made 14 x 6
     - not kept
     - not kept
     - reach 40.9 um at the same buffer: the finer grid still left the channel empty
   * - 162: the 13 x 5 grid, and a cluster on the free rows of each box without cells
     - +39.6 / +11.2
     - 52.6%
     - reach 34.6 um at most over the kinds (a slew repair buffer on the south edge),
       control reach 15.7 um at most: kept

Release 2.0 against release 2.1
-------------------------------

Figures of release 2.0 come from the clean ``make signoff`` of f55ea54 (runs record
"Release 2.0"), and those of release 2.1 from the clean ``make signoff`` of db1702b below.

.. list-table:: Mission figures (ps unless stated; slow corner for setup, fast for hold)
   :header-rows: 1
   :widths: 40 15 15 30

   * - Figure
     - 2.0
     - 2.1
     - Note
   * - Setup / hold slack, every mode
     - +66.8 / +14.8
     - +65.9 / +9.7
     - hold at the fast corner in every mode
   * - pclk insertion, func / capture
     - 298.2 / 338.4
     - 303.6 / 344.0
     - limit 350; latest sink a fault slot register, no longer a FIFO SRAM
   * - core_clk insertion, func / capture
     - 255.0 / 294.6
     - 250.8 / 290.1
     -
   * - Skew, pclk / core_clk
     - 31.3 / 9.5
     - 17.9 / 10.6
     - limit 80
   * - Clock slew at register pins
     - 34.7
     - 33.9
     - limit 60
   * - scan_en slack, slow, worst group
     - 910.3
     - 1,335.8
     - pclk scan flops, falling edge
   * - SLVT share of cells
     - 0%
     - 0%
     - limit 25%
   * - Static IR drop, worst rail
     - 2.68%
     - 2.69%
     - limit 3%
   * - Utilization, placed / routed
     - 50.9% / 52.2%
     - 51.3% / 52.5%
     - target 50%; the spares take 243 um2 (0.45 points)
   * - Cells, routed (taps included, fill not)
     - 88,314
     - 89,619
     - 2,268 spare cells
   * - Wire length (um)
     - 697,971
     - 705,930
     -
   * - Logic power, power less SRAMs (mW)
     - 27.82
     - 28.10
     - goal at most 28.218; clock cells 5.10 to 5.40 mW
   * - Total / sequential / combinational / leakage (mW)
     - 99.46 / 12.64 / 10.08 / 1.52
     - 99.74 / 12.66 / 10.05 / 1.53
     -
   * - Throughput, pclk cycles per flit, TX and RX
     - 8.0
     - 8.0
     - limit 8.0
   * - DRC beyond a stock block, LVS, routing
     - clean
     - clean
     -

The spares leak only. Their Liberty leakage at the slow corner is 18.2 nW a cluster (the
specification's table), 2.95 uW for the 162 clusters, which is 0.01% of the logic power.
The logic power rose by 0.28 mW, almost all of it in the clock cells (5.10 to 5.40 mW). The
clusters changed the placement, the tree built on it came out otherwise, and the wiring
grew by 1.1% (697,971 to 705,930 um). That leaves 0.11 mW under the goal, where release 2.0
left 0.40 mW.

The pclk capture insertion grew by 5.6 ps to 344.0 ps, 6.0 ps under the limit. Its latest
sink is now ``u_tx_line.u_fault_inject.live[126]`` behind a fault slot gate, where the
control grid set clusters among the fault slots. The clusters were not kept out of the
tree's path by any rule of their own, and no attempt was made to move them.

Sign-off
--------

A clean ``make signoff`` of db1702b in a fresh clone, with an empty build folder and 8
threads, started at 18:00 and finished release 2.1's part at 19:30. Every own check passed
in the same run: the floorplan check with its spares (2,634 items), the clocks, cells, scan
enable and pins checks and their bad cases, the scan shift, OCC and nonzero capture runs at
both corners with their bad cases, the four-state reset check, the unit tests, the gating
proof and its bad case, the gating and index mutants. The sign-off report ends::

   PASS  clocks       21 of 21 items passed, 3631 s
   PASS  constrained  26 of 26 items passed, 3631 s
   PASS  exceptions   3 of 3 items passed, 3631 s
   PASS  sdc          31 of 31 items passed, 3632 s
   PASS  routing      5 of 5 items passed, 3756 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS flit_dll: 29 passed; not applicable: frozen, antenna, levels, faults, record

One sign-off mutant survives the bench, as in release 2.0 (``u_line_regs.last_flit_index[15]``
stuck at 0, caught by the line registers' unit test); coverage is 94.0% of lines and 95.2% of
branches.

Release run
-----------

After the figures were committed (1e3e0c2), ``signoff run signoff/flit_dll.toml --release``
ran on the build of the clean run at 1e3e0c2, with 6 threads, beside the sign-off of the
ECO, and took 74 minutes. It ends::

   PASS  sdc          31 of 31 items passed, 4428 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS flit_dll: 30 passed; not applicable: frozen, antenna, levels, faults

The lock (3 of 3) and the pending list, which is empty, are among the passed checks.
Release 2.1 is signed off.
