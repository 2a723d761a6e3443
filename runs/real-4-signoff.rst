real-4 sign-off: the whole run on the frozen RTL
================================================

``make signoff`` at commit 3caabc4 rebuilt the views and checks of the real-4 layout (RTL
806f7fb, frozen) and ran ``signoff run signoff/flit_dll.toml -j 8 --record --out
build/signoff/full``. It took 76 minutes, of which the static drop took 28.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 2599 s
   PASS  ir           2 of 2 items passed, 4292 s
   PASS  drc          3 of 3 items passed, 2990 s
   FAIL  gatesim      21 of 22 items passed, 1446 s
           fail final/test=config: fails from seed1, seed2, seed3, ones: BENCH FAIL,
           after: [5239000000 ps] config: pipe_tx_flit_start without valid
   setup_slack_ns=0.053217 hold_slack_ns=0.01009 ir_drop_pct=2.716 power_mw=104.53
   SIGNOFF FAIL flit_dll (not signed off): 26 passed; failed: coverage, gatesim, record

.. list-table:: real-3 against real-4
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - real-3
     - real-4
   * - setup slack, worst mode and corner (ps)
     - 37.5
     - 53.2
   * - hold slack (ps)
     - 10.7
     - 10.1
   * - static drop, worst rail
     - 39.9%
     - 2.72% (17.1 mV)
   * - DRC markers beyond a stock block's
     - 89 (V1.S.3)
     - 0
   * - ports without a buffer
     - 74
     - 0
   * - lines and branches covered
     - 84.8%, 80.4%
     - over 90% both (see below)
   * - mutants caught, all and control
     - 63%, 45%
     - passed both bars
   * - failed checks
     - coverage, mutants, crossings, ir, drc, clocks, electrical, record
     - coverage, gatesim, record

Cause and fix
-------------

The coverage and record failures are pending rows that nothing failed under any more:
the bench reached 93.8% of lines and 95.1% of branches and caught 29 of 30 and 20 of 20
mutants (``build/signoff/cov2``), and this run wrote ``runs/signoff.csv``. The rows were
removed after the run.

The gatesim failure was the bench's. Its config run ended with a capture in test mode,
and raised ``scan_en`` while the fast clocks still ran. In the final netlist a functional
edge with ``scan_en`` high shifts the chains, which the RTL has not, so PIPE TX came out of
the capture with a flit start and no valid. Commit 7e725fa stops the clocks before
``scan_en`` rises. The config run then passed on the final netlist in the simulator from a
random start. The repeat of gatesim, coverage and record is recorded in
``real-4-recheck.rst``.

Own checks
----------

.. code-block:: text

   mode     clock          sinks  insertion    skew
   func     core_clk        4337      247.9    13.0
   func     pclk            9232      306.9    24.7
   capture  core_clk_occ    4337      288.5    13.0
   capture  pclk_occ        9232      345.2    24.7

No cell is SLVT. Utilization is 50.3% placed and 51.4% routed. On this netlist the scan
shift simulation passed all eight chains (three of 1,439 flops in core_clk, five of 1,840
to 1,842 in pclk), and the OCC simulations, at zero delay since the flow writes no SDF,
gave two full-width pulses for each of 12 capture requests per OCC. The OCC runs with
slow-corner delays were made on real-3 only, with an SDF written outside the flow. The
reset X check passed, and each of these checks failed its bad input. Sign-off's own clock_skew figure (254 ps)
counts the OCC controller registers, which run ahead of the OCC by design; its clocks
check passed.
