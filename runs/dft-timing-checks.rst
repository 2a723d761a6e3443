DFT simulations with timing checks
==================================

The OCC simulations with SDF and a new pair of scan shift simulations with SDF now run with
the timing checks of the cell models on. A run fails on any violation that does not fall on
a flop of ``tb/timing_checks_off.txt``, which lists the first stage of every synchronizer.
The runs took the release 1.1 layout (``/var/cache/flit_dll/clean5/eco/flow``, 80,704 cells
in the SDF), with the netlist, chain listing, scan chain description and both SDFs given to
``make dft dft-cases`` on the command line (``DFT=build/h_dft``).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Simulation
   * - ``dft-scan``
     - scan shift at zero delay, 3,794 shifts, as before
   * - ``dft-scan-slow``, ``dft-scan-fast``
     - scan shift with the slow SDF on its late delays and the fast SDF on its early ones,
       1,961 shifts (the longest chain and 64 bits more), timing checks on
   * - ``dft-occ-core-slow`` and the three others
     - each OCC with each SDF, timing checks on

The timed scan shift runs load and unload each chain once instead of twice, which halves
their time. Telling every offset apart over twice the longest chain is left to the
zero-delay run. ``make dft`` took 5 min 3 s one target at a time and 1 min 47 s with
``-j4``. Each timed scan shift run took about 107 s and each OCC run 11 to 14 s. The
simulator used about one core a run whatever its thread count (117 s at four threads
against 123 s at one). ``make dft-cases`` took 2 min 9 s.

Before
------

The unchanged testbenches were first run by hand with the checks on (reports in
``build/h_dft/base``). Every violation fell on a scan flop (SDFHx1 or SDFHx2), none on an
OCC cell or a clock gate, and a few on synchronizer first stages (DFFHQNx1). Both OCC runs
at a corner gave the same report, since the stimulus does not depend on the OCC under test.
The core OCC at the slow corner had given 8,454 violations on 4,459 instances on the real-5
netlist.

.. list-table:: Violations (instances) before the mend
   :header-rows: 1
   :widths: 24 16 16 16 14 14

   * - Run
     - all
     - start
     - scan_en
     - first stages
     - OCC or ICG
   * - OCC, slow (each)
     - 8,708 (4,434)
     - 1,641
     - 7,065
     - 2
     - 0
   * - OCC, fast (each)
     - 833 (762)
     - 562
     - 265
     - 6
     - 0
   * - scan shift, slow
     - 1,265 (1,209)
     - 1,026
     - 238
     - 1
     - 0
   * - scan shift, fast
     - 889 (679)
     - 600
     - 289
     - 0
     - 0

Two causes account for all of them, both in the testbenches' stimulus:

- Start. Both testbenches ran the fast clocks from time 0, so the first edges reached the
  flops while the tied inputs were still settling through the logic from X. The violations
  fell within the first 1.8 ns.
- scan_en. Both testbenches raised ``scan_en`` with ``test_mode`` low and the fast clocks
  running, and the OCC testbench also dropped it after leaving test mode. Outside test mode
  every scan flop is clocked by its functional clock, so ``scan_en`` reached the SE pins
  with no timing relation to it. The violations fell within 2 ns after each change (29, 479,
  503 and 953 ns in the OCC testbench, 20 ns in the scan shift testbench).

The reading of the core OCC's report at the slow corner, before the mend, shortened:

.. code-block:: text

   TCHK FAIL $setup on u_cfg_decoder.cache[171]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R): reference at 0.199 ns, data at 0.155 ns, limit 77 ps, short by 33 ps
   TCHK base/core_slow.tchk: 8708 violations on 4434 instances, 2 of them on 2 flops with checks off
   TCHK FAIL 7149 violations of SDFHx1_ASAP7_75t_R $setup on 3924 instances
   TCHK FAIL 1488 violations of SDFHx1_ASAP7_75t_R $hold on 660 instances
   TCHK FAIL 8706 violations on 4432 instances with checks on

The mend
--------

The OCC testbench now holds the fast clocks low for its first 5 ns. ``scan_en`` changes only
in the window in which the fast clocks and ``scan_clk`` are stopped low and ``test_mode``
changes. It rises ahead of ``test_mode`` on entering shift and falls after it on leaving.
The scan shift testbench starts the fast clocks only once ``scan_en`` and ``test_mode`` are
set. No change was made to the design, the SDF or the limits.

After
-----

.. list-table:: Violations after the mend
   :header-rows: 1
   :widths: 40 20 40

   * - Run
     - violations
     - on a flop with checks off
   * - OCC core, slow
     - 1
     - 1 (``u_link_reset.u_core_ack_sync.stage1``, hold)
   * - OCC pclk, slow
     - 1
     - 1 (the same)
   * - OCC core, fast
     - 0
     - 0
   * - OCC pclk, fast
     - 0
     - 0
   * - scan shift, slow
     - 0
     - 0
   * - scan shift, fast
     - 0
     - 0

The one remaining violation is on the first stage that samples the link reset's core
acknowledge on ``pclk``, at 7.27 ns, while that ``core_clk`` flop settles from X to its
reset value after the clocks start. Every run passed its own checks as before, with both
SDFs annotated in full, two full pulses for each of 12 capture requests, and all eight
chains of the right length, inversion and order.

.. code-block:: text

   TCHK build/h_dft/occ_core_slow.tchk: 1 violations on 1 instances, 1 of them on 1 flops with checks off
   TCHK checks off: 1 on u_link_reset.u_core_ack_sync.stage1$_DFF_P_ ($hold)
   TCHK PASS
   OCC capture pulses: narrowest high 0.448 ns, narrowest low 0.440 ns, 0.888 to 0.888 ns apart, 12 of 12 requests
   TCHK build/h_dft/scan_shift_slow.tchk: 0 violations on 0 instances, 0 of them on 0 flops with checks off
   TCHK PASS

Checks off
----------

The list holds the 19 first stages of the design's synchronizers, which are every instance
of ``sync_2ff`` (``reset_sync`` uses it too), and no other flop. ``rtl/`` has no other
two-flop synchronizer. Each must name exactly one instance of the netlist, or
``dft-netlist`` fails.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - First stage
     - Samples
   * - ``u_occ_core.u_scan_en_sync``, ``u_occ_pclk.u_scan_en_sync``
     - ``scan_en`` from the tester, on ``core_clk`` and ``pclk``
   * - ``u_core_reset.u_sync``, ``u_line_reset.u_sync``
     - ``core_rst_n`` and ``pclk_rst_n``
   * - ``u_cfg_bridge.u_request_sync``, ``u_link_reset.u_core_flag_sync``,
       ``u_link_reset.u_core_ack_sync``, ``u_tx_fifo.g_write_gray_sync[0..3].u_sync``
     - a ``core_clk`` flop, on ``pclk``
   * - ``u_cfg_bridge.u_acknowledge_sync``, ``u_link_reset.u_line_hold_sync``,
       ``u_link_reset.u_line_flag_sync``, ``u_link_reset.u_line_ack_sync``,
       ``u_tx_fifo.g_read_gray_sync[0..3].u_sync``
     - a ``pclk`` flop, on ``core_clk``

Bad inputs
----------

The thirteen expected failures of ``make dft-cases`` came with their expected lines as
before, and three new bad inputs failed as well:

.. code-block:: text

   case_checks_off failed as expected: scan_shift: tests/cases/dft/checks_off_missing.txt:2: u_occ_core.u_scan_en_sync.stage0* names 0 instances of build/h_dft/netlist/netlist.v, not one
   case_limit failed as expected: TCHK FAIL $setup on u_occ_core.scan_en_last$_SDFF_PP1_ (DFFHQNx1_ASAP7_75t_R): reference at 5.042 ns, data at 0.145 ns, limit 10000 ps, short by 5103 ps
   case_report failed as expected: TCHK FAIL cannot read report line 309: cut short

``case_limit`` runs the core OCC on a copy of the slow SDF whose setup limits on the D pin
of ``u_occ_core.scan_en_last`` are 10 ns. In a separate run, hold limits of 5 ns on the
address and data pins of one SRAM gave 224,096 violations in the timed scan shift
simulation, which shows that the checks of the macros reach the report too.

On the release 2.0 layout
-------------------------

The same runs on the first gated layout (commit 69a1def, ``make dft`` in the build of the
first whole sign-off of release 2.0), where 49 clock gates clock 7,128 of the flops and
every gate and gated flop is timed with its checks on:

.. code-block:: text

   TCHK build/dft/occ_core_slow.tchk: 2 violations on 1 instances, 2 of them on 1 flops with checks off
   TCHK build/dft/occ_core_fast.tchk: 5 violations on 3 instances, 5 of them on 3 flops with checks off
   TCHK build/dft/occ_pclk_slow.tchk: 2 violations on 1 instances, 2 of them on 1 flops with checks off
   TCHK build/dft/occ_pclk_fast.tchk: 5 violations on 3 instances, 5 of them on 3 flops with checks off
   TCHK build/dft/scan_shift_slow.tchk: 0 violations on 0 instances, 0 of them on 0 flops with checks off
   TCHK build/dft/scan_shift_fast.tchk: 0 violations on 0 instances, 0 of them on 0 flops with checks off

Every violation lies on a listed synchronizer first stage (the OCC ``scan_en``
synchronizer, a FIFO read-pointer synchronizer and the bridge's acknowledge synchronizer),
none on an OCC cell, a clock gate or a flop that one clocks. Each OCC gave two pulses for
each of 12 requests, the narrowest 0.442 ns (``core_clk``) and 0.498 ns (``pclk``) wide, and
the scan shift runs found every flop of the eight chains in its described place.

The first clean build of release 2.0 (commit cf5effa) then failed the core OCC run at the
slow corner with 74 violations on 19 flops, every one a ``u_cfg_bridge.lreg_*`` flop, 2 ns
after the pulse pair of the third request:

.. code-block:: text

   TCHK FAIL $setup on u_cfg_bridge.lreg_write_data[50]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R): reference at 217.302 ns, data at 217.289 ns, limit 22 ps, short by 9 ps
   TCHK FAIL 60 violations of SDFHx1_ASAP7_75t_R $hold on 15 instances
   TCHK FAIL 14 violations of SDFHx1_ASAP7_75t_R $setup on 4 instances

These flops take the bridge's held request fields across from ``core_clk`` to ``pclk``.
Both OCCs answer a capture request, and the bench ran both fast clocks, so the two pulse
pairs came at unrelated phases, and on this layout a ``core_clk`` pulse changed the held
fields within the window of a ``pclk`` pulse. The capture constraints cut the paths between
the two domains, so this was the bench's stimulus, not the design. The bench now holds the
other domain's fast clock low while one domain captures, as a tester may. On the same
layout the four timed OCC runs then passed with at most one violation, on a listed
synchronizer first stage, and ``make dft-cases`` failed every bad case as expected.

Not done
--------

- The OCC testbench captures a state of zeros with the resets held, so little data moves at
  speed, and crossings between ``core_clk`` and ``pclk`` in capture are not exercised.
- The simulator has no switch for the checks of one instance. The checks of the listed flops
  run and their violations are counted apart, which has the same effect because a violation
  drives no X.
- With the report on, the simulator applies negative limits through delayed signals that
  several checks share. At the slow corner 81,242 of 169,894 check offsets are looser than
  their own limit and 13,641 are reported infeasible, so those checks are weaker than the
  SDF.
