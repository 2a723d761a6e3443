Integration notes
=================

flit_dll is delivered as one hard block with its GDS, LEF, a Liberty timing model for
each mode, the SDC of each mode and the pin order. This chapter tells the chip
integrator what the block expects at its boundary.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Made by
   * - GDS
     - ``make gds``, the routed layout merged with the kit's cell and macro layouts
   * - LEF
     - ``make views``, abstract of the routed block, pins on M4 to M7
   * - Liberty
     - ``make views``, one timing model for each mode (func, shift, capture) at the slow
       and fast corners, written from an SDC without driving cells, one corner a session
   * - netlist, SPEF
     - ``make views``, the routed netlist and its extracted parasitics
   * - SDC
     - ``constraints/``, one file per mode
   * - pin order
     - ``make views`` writes it from the routed database

Clocks and resets
-----------------

``core_clk`` (north edge) and ``pclk`` (south edge) each enter an on-chip clock controller
next to their pin, which is the root of that domain's tree. The block's insertion delay,
port to sink, is at most 350 ps in functional and capture modes. The top must not balance
its own trees against the block's internal sinks: port timing is given against the mean
clock arrival at the port registers, as the timing models state.

``core_rst_n`` and ``pclk_rst_n`` are asynchronous and may be asserted in any order; each
is synchronized inside the block. A reset of either domain alone leaves the other
domain running, as the specification states. ``test_mode`` is static in each mode and is
changed only while ``scan_en`` is high, with ``scan_clk`` low and both fast clocks
stopped low.

Test
----

Scan is eight mux-D chains, ``scan_in[i]`` to ``scan_out[i]``, shifted by ``scan_clk`` at
up to 100 MHz with ``test_mode`` and ``scan_en`` high. Capture follows the protocol of the
specification (Clocks and test): ``scan_clk`` low from 4 ns before to 4 ns after each
``scan_en`` edge, and ``scan_en`` low for at least 16 ns per capture. Each OCC then gives
one launch and capture pulse pair at its domain's rate. The OCC controllers are not in
the chains.

Power
-----

The supply pins are the M8 and M9 top straps of the block's grid. The block's own static
drop is part of the chip's budget of 3% per rail, so the top must leave room for it; its
figure is in the README with the run that gave it.
