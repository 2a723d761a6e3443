Scan enable timing on the release 1.0 layout
============================================

Every sign-off mode holds ``scan_en`` by case analysis, so no mode timed its arrival at the
SE pins of the scan flops, at the test mux selects of the two OCCs or at their ``scan_en``
synchronizers. The flow constraints time it only as a scan input against ``scan_clk``, and
their clock group leaves the synchronizers untimed. The capture protocol needs the falling
edge settled before the first capture pulse and the rising edge settled before the first
shift edge. The bounds are derived in the Specification under Clocks and test (Scan enable
timing).

.. list-table:: Bounds, from the edge at the ``scan_en`` pin (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Pins
     - Edge
     - ``core_clk``
     - ``pclk``
   * - SE, test mux inputs
     - falling, latest
     - 2,639.7
     - 2,970
   * - synchronizer first stage
     - falling, latest
     - 10,639.6
     - 9,970
   * - SE, test mux inputs
     - rising, latest
     - 3,700
     - 3,700
   * - all
     - either, earliest
     - 0
     - 0

How it was timed
----------------

``scripts/scan_enable_timing.tcl`` loads the final database with the capture constraints,
one corner a session, and reads the extracted SPEF without placement estimates, so that a
net left out of the SPEF shows as unannotated. It releases the case analysis on
``scan_en``, launches it from a virtual clock with no input delay behind the BUFx2 driver of
the constraints, and puts a ``set_max_delay -ignore_clock_latency`` on each edge and a
``set_min_delay`` of 0 on the pins of each group. The timer adds the library setup and hold
times and the 5% derates of the constraints. The domain of a scan flop is the capture
clock that reaches it, and every SDFH flop must fall in exactly one domain. The script
fails on a missed bound, on a pin without a path from ``scan_en`` on either edge, on a
missing group, on a net of the ``scan_en`` tree without parasitics, and when the capture
clock reaches a scan flop before the controller clock reaches the synchronizer, which the
first bound assumes. ``scan_enable.mk`` runs it at both corners into
``build/flow/checks/scan_enable_<corner>/`` (a table of every pin, the log and the worst
path of each bound).

The run took the release 1.0 real-5 final database (commit 339501f), read only, with
``FLOW_THREADS=4``. The final database and SPEF were given to make as old files, so that no
stage of the flow was considered:

.. code-block:: text

   make -f Makefile -f scan_enable.mk -o build/flow/final/flit_dll.odb \
       -o build/flow/final/flit_dll.spef FLOW_THREADS=4 check-scan-enable check-scan-enable-cases

Results
-------

Both corners passed every bound. The tree on ``scan_en`` holds 773 buffers and inverters,
inserted by repair (``rebuffer`` and ``load_slew`` cells), up to 22 deep. The latest pin is
an SE pin of the trace register in the north-east (``u_rx_line.u_trace.trace_data[127]``),
about 430 um (Manhattan) from the ``scan_en`` pin on the west edge.

.. code-block:: text

   scan_en slow: core capture clock at the scan flops from 208.2 ps, controller clock at the synchronizer by 44.7 ps
   scan_en slow: pclk capture clock at the scan flops from 252.5 ps, controller clock at the synchronizer by 42.2 ps
   scan_en slow: 773 buffers and inverters on scan_en, up to 22 deep
   scan_en slow: pclk SE, 9208 pins: fall by 1867.4 ps (bound 2970.0, slack 1023.1), rise by 2020.5 ps (bound 3700.0, slack 1613.8), earliest 389.4 ps (slack 382.0)
   scan_en PASS slow
   scan_en PASS fast

.. list-table:: Arrival of ``scan_en`` and slack against the bounds, from ``build/flow/checks/scan_enable_<corner>/timing.log`` (ps)
   :header-rows: 1
   :widths: 9 18 7 11 11 11 11 11 11

   * - Corner
     - Pins
     - Count
     - Latest fall
     - Slack
     - Latest rise
     - Slack
     - Earliest
     - Slack
   * - slow
     - ``core_clk`` SE
     - 4,317
     - 1,169.5
     - 1,394.4
     - 1,276.4
     - 2,363.5
     - 159.6
     - 152.3
   * - slow
     - ``pclk`` SE
     - 9,208
     - 1,867.4
     - 1,023.1
     - 2,020.5
     - 1,613.8
     - 389.4
     - 382.0
   * - slow
     - core synchronizer
     - 1
     - 637.0
     - 9,992.4
     - 683.0
     - no bound
     - 522.1
     - 504.7
   * - slow
     - pclk synchronizer
     - 1
     - 798.9
     - 9,163.4
     - 856.3
     - no bound
     - 666.5
     - 649.5
   * - slow
     - core test mux
     - 2
     - 637.0
     - 2,002.7
     - 683.0
     - 3,017.0
     - 522.1
     - 522.1
   * - slow
     - pclk test mux
     - 2
     - 798.9
     - 2,171.1
     - 856.3
     - 2,843.7
     - 585.8
     - 585.8
   * - fast
     - ``core_clk`` SE
     - 4,317
     - 588.3
     - 2,017.1
     - 589.1
     - 3,085.5
     - 80.9
     - 78.1
   * - fast
     - ``pclk`` SE
     - 9,208
     - 964.6
     - 1,969.7
     - 960.4
     - 2,712.6
     - 198.8
     - 195.4
   * - fast
     - core synchronizer
     - 1
     - 314.0
     - 10,322.5
     - 313.7
     - no bound
     - 262.4
     - 251.6
   * - fast
     - pclk synchronizer
     - 1
     - 398.1
     - 9,569.0
     - 395.9
     - no bound
     - 337.0
     - 327.0
   * - fast
     - core test mux
     - 2
     - 314.0
     - 2,325.7
     - 313.8
     - 3,386.2
     - 262.5
     - 262.5
   * - fast
     - pclk test mux
     - 2
     - 398.1
     - 2,571.9
     - 395.9
     - 3,304.1
     - 288.1
     - 288.1

The earliest arrival and its slack are the lower of the two edges. The test mux inputs have
no hold check, so their slack equals their arrival. Before this run no figure existed for
any of these pins.

In the same run ``make check-scan-enable-cases`` failed as expected on all four bad inputs:
``scan_en`` launched 3 ns late (``tests/cases/scan_enable/late_launch.sdc``, every SE pin
late on the falling edge, worst slack -1,605.6 ps), a SPEF without the ``scan_en`` net, a
missing SPEF and no corner.

Not checked
-----------

* The tester's own timing (4 ns of quiet ``scan_clk`` around each ``scan_en`` edge, 16 ns
  low after a capture request) is taken from the capture protocol, not checked.
* The clock insertion delay inside the block is left out of every bound, and jitter is
  covered only by the setup uncertainty of each clock. Crosstalk on the ``scan_en`` tree
  was not analysed.
* The rising edge at the synchronizers has no bound and is only reported.
* The OCC synchronizers' metastability settling time is not analysed.
* On the release 1.0 layout the flow constraints did not hold ``scan_en`` to these bounds.
  As a scan input it could take about 5.6 ns to an SE pin (the 10 ns ``scan_clk`` period
  less its 4 ns input delay, the 300 ps uncertainty and the setup time), so repair would
  not have reacted if a later layout missed the 2,639.7 ps bound. The margin here was
  1,023.1 ps on the falling edge at the slow corner. From release 2.0 on the flow
  constraints carry the bounds to the SE pins, the clock gates' test enables and the test
  muxes, and this check also times the gates' test enables (flow README, Scan enable).
