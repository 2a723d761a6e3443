standin-1: placement flow on a stand-in netlist
===============================================

This run tried the flow from synthesis to detailed placement before most RTL units had
landed. Only ``replay_store`` and ``line_regs`` were real. The other eight units were
stand-ins with registers, random logic, the ten macros and synchronizers in the places of
the RTL's crossings, kept in the build folder and never committed. Its timing says
nothing about the design. It shows that the stages, checks and targets work.

The stand-in had 23,545 cells after synthesis (2,805 registers) and 30,008 placed cells
after the scan swap and repair. The floorplan stage sized the core to 338.6 x 112.9 um
from it, at the same 3:1 and 50%.

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Figure
     - Value
   * - placed utilization, as defined
     - 50.3%
   * - worst setup slack (flow SDC, slow corner)
     - -416.1 ps
   * - worst hold slack
     - 43.9 ps
   * - global placement overflow
     - 0.099
   * - scan flops in eight chains
     - 2,783 of 2,783
   * - whole flow, 8 threads
     - 19 s

The worst setup paths lie in the stand-in's random logic (``u_cfg_bridge`` into
``u_cfg_decoder``), which was never meant to meet timing.

The first run failed its own supply check: the scan twins created by the swap were not on
VDD and VSS. The swap now runs ``global_connect``. Hold first read -3,755 ps on inferred
gating checks of the OCC test muxes, where ``scan_en`` is the select. The flow SDC now
disables those inferred checks, because the tester moves ``scan_en`` only while both mux
inputs are low, and hold went to 43.9 ps.

``make equiv`` proved the placed netlist equal to the RTL and stand-ins (exit 0, mode
settled, ``scan_en`` held at 0) in 8 s. Register-by-register pairing failed on registers
that synthesis drops because nothing reads them. ``make check-floorplan`` passed 180
items, and the bad layout in ``tests/cases/floorplan`` failed as it must.

Not checked: routing, clock trees, IR drop, and timing in the three sign-off modes beyond
sign-off's early run.
