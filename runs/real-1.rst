real-1: first placement of the real RTL
=======================================

This run took the real RTL through synthesis, floorplan, scan swap, global placement,
stitching and detailed placement. It first ran at commit a85e1a1 with ``replay_seq``,
``tx_line`` and ``fault_inject`` taken from the working tree before they were committed.
The same flow on the RTL of commit 4356e04, where all units are committed, gave a
byte-identical netlist and placed DEF, so every figure below holds for that commit.

Synthesis gave 78,350 cells, 14,710 of them registers, and 26,660 um2 with the macros.
That is 60% more cells than the 49,000 of the plan, so the floorplan stage sized the core
to 413.91 x 137.97 um instead of 373 x 124.5 um, at the same 3:1 and 50%.

.. list-table:: Cells by unit (``make unit-cells``)
   :header-rows: 1
   :widths: 30 15 15 15 10

   * - Unit
     - Cells
     - Registers
     - Area (um2)
     - Macros
   * - tx_line (with fault_inject)
     - 26,141
     - 4,370
     - 3,757.6
     - 0
   * - rx_line (with the trace delay line)
     - 22,510
     - 4,288
     - 3,432.2
     - 0
   * - script_engine (with flit_packer)
     - 13,089
     - 2,417
     - 1,846.4
     - 2
   * - cfg_decoder
     - 5,893
     - 1,737
     - 922.2
     - 0
   * - replay_seq
     - 2,544
     - 540
     - 342.6
     - 0
   * - line_regs
     - 2,141
     - 465
     - 286.8
     - 0
   * - cfg_bridge
     - 2,061
     - 289
     - 285.8
     - 0
   * - replay_store
     - 871
     - 258
     - 152.6
     - 4
   * - tx_fifo
     - 667
     - 301
     - 119.9
     - 4
   * - link_reset, OCCs, reset synchronizers
     - 108
     - 45
     - 18.3
     - 0
   * - top level (port buffers and ties)
     - 2,095
     - 0
     - 112.1
     - 0
   * - total
     - 78,120
     - 14,710
     - 11,276.4
     - 10

The count by unit comes from a second synthesis that keeps the modules as groups of
cells, so its total differs from the flat netlist by 0.3%. The trace delay line of
``rx_line`` alone holds 3,376 registers, and ``fault_inject`` 2,960.

After the scan swap (14,666 flops, 44 kept out of the chains) and placement the layout
has 90,541 cells and a utilization of 50.1% as defined. Global placement ended at an
overflow of 0.0999. The chains hold 1,439 flops each in core_clk (three chains) and 2,070
in pclk (five). The units landed where the floorplan puts them: core_clk logic at x 39 to
90 um, the FIFO at 107 to 113 um, the transmit path and replay store at 150 to 260 um,
the replay sequencer at 276 um and the receive path at 318 to 377 um (medians and
deciles of the register positions).

Timing
------

All figures are from ``make timing``, at the slow corner with 5% OCV, 10% on the SRAMs,
the stated uncertainty and ideal clocks (no tree yet).

.. list-table:: Placed slack (ps)
   :header-rows: 1
   :widths: 16 22 16 16 16 14

   * - Mode
     - Clock
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold ends failing
   * - func
     - core_clk
     - 77.5
     - 0
     - 18.5
     - 0
   * - func
     - pclk
     - 1.2
     - 0
     - -7.3
     - 229
   * - capture
     - core_clk_occ
     - 77.5
     - 0
     - 18.5
     - 0
   * - capture
     - pclk_occ
     - 1.2
     - 0
     - -7.3
     - 229
   * - shift
     - scan_clk
     - 5,067.3
     - 0
     - 40.7
     - 0

Every bounded path (crossings, resets, idle ports) meets its bound with 256 ps or more.
The hold misses are the PIPE receive inputs into ``u_rx_line.input_data``, which the
repair after the clock tree is meant to take.

.. list-table:: Ten worst setup paths in func
   :header-rows: 1
   :widths: 32 32 10 8 10

   * - Start
     - End
     - Clock
     - Gates
     - Slack (ps)
   * - ``u_tx_line.data_t2``
     - ``u_tx_line.crc_t2``
     - pclk
     - 9
     - 1.2
   * - ``u_rx_line.input_data``
     - ``u_rx_line.crc_sum``
     - pclk
     - 10
     - 9.6
   * - ``u_rx_line.b_location``
     - ``u_rx_line.c_remainder``
     - pclk
     - 15
     - 15.2
   * - ``u_tx_line.u_fault_inject.live``
     - ``u_tx_line.data_t3``
     - pclk
     - 7
     - 45.8
   * - ``u_link_reset.line_hold``
     - ``u_cfg_bridge.held_read_data``
     - pclk
     - 8
     - 56.4
   * - ``u_rx_line.input_data``
     - ``u_rx_line.plain_sum``
     - pclk
     - 7
     - 58.7
   * - ``u_rx_line.weighted_sum``
     - ``u_rx_line.b_location``
     - pclk
     - 20
     - 67.8
   * - ``u_link_reset.core_hold``
     - ``u_tx_fifo.room_q``
     - core_clk
     - 11
     - 77.5
   * - ``u_script_engine.g_source[0].u_source.length``
     - ``u_script_engine.u_flit_packer.u_scheduler.whole_sum``
     - core_clk
     - 12
     - 80.2
   * - ``u_rx_line.rx_ack_type``
     - ``u_replay_store.u_bank0.u_macro/addr_in``
     - pclk
     - 13
     - 80.2

The CRC and FEC paths of the line units carry 580 to 730 ps of logic in 9 to 20 gates,
against about 850 ps that a pclk period leaves after launch, setup and uncertainty. They
meet at placement but have little room for the skew of a tree. The two link reset paths
are reset fan-outs (``line_hold`` and ``core_hold`` reach hundreds of registers through
six buffers and 354 um of wire). The path from ``rx_ack_type`` runs through the replay
sequencer into the address of a replay bank 110 um away.

Cause and fix
-------------

The first placement of the real RTL (at 05:50, with a stand-in for ``replay_seq``) read
-146.6 ps on core_clk and -233.7 ps on pclk in func. The worst paths had short logic but
long detours: ``u_tx_line.beat_t4`` to ``pipe_tx_data`` ran 264 um of wire between ends 65
um apart. Global placement now runs timing driven, which weights the late nets and buffers
and sizes them while it spreads the cells. The two runs below were synthesized a minute
apart from the same RTL, the second with the looser bound on the test-mode reset paths,
which no register-to-register path passes. The worst path left after the change was the
replay bank select, which reached its 256 read multiplexers through 12 buffers.

.. list-table:: Before and after (func, ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Routability driven
     - Timing and routability driven
   * - core_clk setup WNS
     - -146.6
     - 26.7
   * - pclk setup WNS
     - -233.7
     - -32.5
   * - pclk setup TNS
     - -32,192.7
     - -93.4
   * - placed cells
     - 84,234
     - 87,284

The chains were split by the share of flops in each domain, which gave two core_clk
chains of 2,145 flops. The split now picks the count that makes the longest chain
shortest (three and five, 1,980 flops at most on the netlist of that time).

Checks
------

``make equiv`` proved the placed netlist equal to the RTL of 4356e04 (exit 0, mode
settled, ``scan_en`` held at 0) in 40 s. ``make check-floorplan`` passed 180 items. Early
sign-off on the placed DEF passed the constrained and exceptions checks with 58
exceptions, and failed sdc only on the scan ports in shift, which need a port limit in
the sign-off configuration. With that entry added in a copy, the early run passed every
check it runs (SIGNOFF PARTIAL) in 709 s, and ``-j 8`` did not shorten it.

.. list-table:: Run times at 8 threads
   :header-rows: 1
   :widths: 50 20

   * - Step
     - Wall (s)
   * - synthesis
     - 30
   * - floorplan, scan swap, stitching
     - 6
   * - global placement
     - 17
   * - detailed placement and checks
     - 7
   * - timing in three modes
     - 10
   * - equivalence
     - 40 to 70
   * - floorplan check
     - 7
   * - early sign-off
     - 709 to 764

Not checked: the clock tree, hold after repair, routing, IR drop, and the committed
versions of the three units above.
