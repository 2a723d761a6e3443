real-4: the sign-off failures of real-3 mended
=============================================

This run took the RTL of commit 806f7fb, with the receive and transmit CRC paths shortened,
from synthesis to GDS with the flow of commit 5eaf3b6. Synthesis gave 67,641 cells (13,569 registers, 8 fault slots), and
the layout has 85,554 cells and a utilization of 51.4% (50.3% when placed).

Cause and fix
-------------

real-3 failed sign-off on four things that the layout owns. The grid joined its top
straps to M6 only over the macros, because M6 and M8 both run east-west, so the south and
east of the core dropped 40%. M7 straps now run over the whole core at 10.8 um, and the
M5 and M6 straps are at 5.4 um. The grid's V1 cuts had no M2 end-cap, and signal vias beside
them broke V1.S.3, a rule the router does not know. The rails are now doubled on M2 and
the stacks start there. 74 ports met logic without a buffer, and the OCC controllers hung
on the bare clock pins. Every port now has a buffer, the clock pins an LVT x16 of their own.

The OCC cells are LVT at twice their drive and the tree uses BUFx8 to BUFx24, which keeps
pclk_occ within its 350 ps of insertion. Each SRAM clock buffer is fed from the nearest net
above the leaves, which took the FIFO's read clock from 350.6 to 345.2 ps in capture.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - real-3
     - real-4
   * - worst drop, estimate at 0.2 activity
     - 125%
     - 4.0%
   * - V1.S.3 markers in eight sample windows
     - 11
     - 0
   * - ports with no buffer
     - 74
     - 0
   * - pclk_occ insertion, capture (ps)
     - 372.4
     - 345.2
   * - core_clk_occ insertion, capture (ps)
     - 318.6
     - 288.5
   * - skew, pclk and core_clk (ps)
     - 34.9, 15.8
     - 24.7, 13.0
   * - setup and hold WNS, extracted, flow SDC (ps)
     - 29.3, 16.6
     - 23.8, 11.2
   * - cells, SLVT
     - 90,497, none
     - 85,554, none

The drop estimate comes from the router's own analysis with an even activity of 0.2 and
the M8 and M9 resistances of sign-off. It read 125% where sign-off read 40%, so it only
ranks layouts.

.. code-block:: text

   mode     clock          sinks  insertion    skew  registers  latest sink
   func     core_clk        4337      247.9    13.0        9.9  u_script_engine.u_template_store.u_macro/clk
   func     pclk            9232      306.9    24.7       24.7  u_tx_line.data_t2[102]$_DFF_P_/CLK
   capture  core_clk_occ    4337      288.5    13.0        9.9  u_script_engine.u_template_store.u_macro/clk
   capture  pclk_occ        9232      345.2    24.7       24.7  u_tx_line.data_t2[102]$_DFF_P_/CLK

Stage times
-----------

.. list-table:: Seconds at 4 threads (``build/flow/*.seconds``)
   :header-rows: 1
   :widths: 50 25

   * - Stage
     - Time (s)
   * - floorplan, scan swap, global placement, stitching, detailed placement
     - 29
   * - clock trees
     - 23
   * - repair after the tree
     - 37
   * - global routing
     - 39
   * - detailed routing and fill
     - 40
   * - ECO
     - 20
   * - final, with extraction
     - 23

Synthesis takes about a minute, the GDS merge about a minute, the six timing models a
minute and a half, and the checks one. From RTL to GDS, views and checks the flow takes
about 8 minutes. The whole sign-off run took 87 minutes on real-3.

What went unchecked
-------------------

This layout has had only sign-off's crossings check, which passes, and a partial run of
slack, electrical, drc, ir and clocks. The full run with ``--record`` is still to be made.
pclk_occ has 4.8 ps left under its insertion limit.
