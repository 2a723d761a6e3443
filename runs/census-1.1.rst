Power census of release 1.1
===========================

No register of release 1.1 is clock gated, so every one of its 13,685 registers takes its
clock on every cycle whether its value changes or not. This census splits the logic power
of the release 1.1 sign-off run by register bank, with the fraction of cycles in which each
bank changes, so that banks can be chosen for functional clock gating in the RTL. The logic
power (power less macro power) must come down to at most 85% of release 1.1's, which is
4.98 mW less than its 33.20 mW.

Run
---

The figures come from the sign-off release run of release 1.1 at commit 60b6adf, on the
build of the clean ``make signoff-eco`` of cd50803. The census read that run's folder and
the routed netlist of its layout, whose DEF has the checksum that the run's report gives
for its input (``8ec4f57e``). The script ran on one thread in 36 s:

.. code-block:: text

   python3 scripts/census.py /var/cache/flit_dll/clean5/signoff/eco_release \
       /var/cache/flit_dll/clean5/eco/flow/final/flit_dll.v runs/census-1.1.tsv

It reads ``power/instances.tsv`` (the power of each instance), ``power/clocks.log`` (how
sign-off classed each instance as register or clock cell, and the clocks),
``activity/activity.tcl`` (the toggle rate and duty of each pin at the workload of
4,555 ns), the Liberty files that ``power/power.tcl`` names, the drop runs' instance powers
in ``ir/`` and ``report.json``. ``runs/census-1.1.tsv`` is its bank table, one row per
bank. The script fails with a message on a missing file, on any line of these files that
it cannot read, on a register without activity on its output or clock pin, on a register
whose clock does not trace to exactly one clock, and when its sums of register, clock cell
or macro power differ from the run's figures.

What is counted
---------------

A register is every instance that sign-off classed as sequential, less the ten macros, and
the count equals the run's 13,685. A bank is the register name without the synthesis
suffix (``$_DFFE_PP_`` and the like) and without every bracketed index, in one clock, so
``u_rx_line.u_trace.stage_data[380]`` belongs to ``u_rx_line.u_trace.stage_data``. Note
that generate copies fall into one bank as well (``u_script_engine.g_source[0]`` to
``[3]``). The unit is the first part of the name.

The clock of a register is traced up from its clock pin through the cells that sign-off
classed as clock cells (tree buffers, the OCC mode and test muxes, the capture gate and
the port buffers) to the clock port that it reaches. Every register reaches exactly one of
``core_clk`` and ``pclk``.

The change fraction of a register is the toggle rate of its QN pin divided by the rate of
rising edges at its CLK pin (half that pin's toggle rate). A register output moves at most
once a cycle, so this is the fraction of its cycles in which the register changes, and a
bit that takes a random value every cycle gives about 0.5. The table gives the mean over
the bank and its busiest bit. The workload ran ``core_clk`` at 1,126 MHz and ``pclk`` at
1,000 MHz.

Flop power is the sum of ``total_w`` over the bank. Its clock pin part is estimated from
the registers whose QN and D never toggled in the workload. Their internal power is almost
only that of the clock pin, and it is tight (0.951 to 0.962 uW for the 2,835 such SDFHx1 on
``pclk``, 1.07 to 1.08 uW for the 1,426 on ``core_clk``). Each register is given the median
of such registers of its own cell and clock, or the lowest internal power of its cell and
clock where none is quiet, and never more than its own internal power. A leaf buffer is a
clock cell that drives register clock pins and no other clock cell. Its power is shared
equally among its sinks, which are all registers. The ten OCC controller registers are
clocked from the port buffers and take no share.

Power split
-----------

.. list-table:: Power of release 1.1 at the workload, slow corner, from the run's report
   :header-rows: 1
   :widths: 60 20

   * - Figure
     - mW
   * - Power
     - 104.85
   * - Macro (SRAM)
     - 71.65
   * - Logic (power less macro)
     - 33.20
   * - Clock cells
     - 5.98
   * - Registers (sequential)
     - 17.16
   * - Combinational
     - 10.06
   * - Logic goal, 85% of 33.20
     - 28.22

.. list-table:: Clock cells and register power by clock, from the census
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - ``core_clk``
     - ``pclk``
     - Both
   * - Registers
     - 4,340
     - 9,345
     - 13,685
   * - Mean change fraction
     - 3.8%
     - 22.2%
     - 16.3%
   * - Flop power (mW)
     - 4.815
     - 12.345
     - 17.161
   * - Of it, clock pins (mW)
     - 4.561
     - 8.920
     - 13.481
   * - Leaf buffers (mW)
     - 1.754
     - 3.219
     - 4.973
   * - Rest of the tree (mW)
     -
     -
     - 1.004

The rest of the tree is 0.782 mW in the 42 trunk buffers, port buffers and OCC cells and
0.222 mW in the 14 buffers that clock only the macros. So 18.45 mW of the 33.20 mW logic
power is register clock pins and the leaf buffers in front of them, and it is spent in
every cycle.

.. list-table:: Registers by unit
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Unit
     - Banks
     - Registers
     - Mean change
     - Flops (mW)
     - Clock pins (mW)
     - Leaf (mW)
   * - ``u_cfg_bridge``
     - 20
     - 289
     - 0.0%
     - 0.294
     - 0.293
     - 0.106
   * - ``u_cfg_decoder``
     - 57
     - 1,737
     - 0.4%
     - 1.860
     - 1.849
     - 0.704
   * - ``u_core_reset``
     - 2
     - 2
     - 0.0%
     - 0.002
     - 0.002
     - 0.001
   * - ``u_line_regs``
     - 11
     - 449
     - 0.3%
     - 0.430
     - 0.427
     - 0.155
   * - ``u_line_reset``
     - 2
     - 2
     - 0.0%
     - 0.002
     - 0.002
     - 0.001
   * - ``u_link_reset``
     - 21
     - 31
     - 0.0%
     - 0.031
     - 0.031
     - 0.013
   * - ``u_occ_core``
     - 4
     - 5
     - 0.0%
     - 0.005
     - 0.005
     - 0.000
   * - ``u_occ_pclk``
     - 4
     - 5
     - 0.0%
     - 0.005
     - 0.005
     - 0.000
   * - ``u_replay_seq``
     - 49
     - 656
     - 1.7%
     - 0.637
     - 0.618
     - 0.229
   * - ``u_replay_store``
     - 2
     - 272
     - 0.0%
     - 0.261
     - 0.260
     - 0.102
   * - ``u_rx_line``
     - 73
     - 4,629
     - 32.1%
     - 6.874
     - 4.422
     - 1.570
   * - ``u_script_engine``
     - 62
     - 2,417
     - 6.4%
     - 2.754
     - 2.513
     - 0.980
   * - ``u_tx_fifo``
     - 15
     - 301
     - 30.4%
     - 0.419
     - 0.287
     - 0.115
   * - ``u_tx_line``
     - 27
     - 2,890
     - 16.8%
     - 3.586
     - 2.765
     - 0.999

Banks
-----

The table is sorted by flop and leaf power. Enable tells how many of the bank's registers
synthesis mapped with an enable (``$_DFFE_``), that is, whether the RTL already holds a
load condition for it. A bank is marked as mostly held when its mean change fraction is
under 20%.

.. list-table:: The 40 banks with the most flop and leaf power, release 1.1 at the workload
   :header-rows: 1
   :widths: 34 8 7 7 7 7 6 6 6 6 6

   * - Bank
     - Clock
     - Registers
     - Enable
     - Changes (mean)
     - Changes (busiest bit)
     - Flops (mW)
     - Clock pins (mW)
     - Leaf (mW)
     - Flops and leaf (mW)
     - Mostly held
   * - ``u_rx_line.u_trace.stage_data``
     - ``pclk``
     - 3,072
     - all
     - 35.1%
     - 37.0%
     - 4.706
     - 2.936
     - 1.018
     - 5.724
     - no
   * - ``u_script_engine.u_flit_packer.first_line``
     - ``core_clk``
     - 1,024
     - all
     - 0.0%
     - 0.1%
     - 1.039
     - 1.035
     - 0.415
     - 1.454
     - yes
   * - ``u_tx_line.u_fault_inject.live``
     - ``pclk``
     - 712
     - all
     - 0.0%
     - 0.0%
     - 0.682
     - 0.680
     - 0.247
     - 0.929
     - yes
   * - ``u_tx_line.u_fault_inject.shadow``
     - ``pclk``
     - 712
     - all
     - 0.0%
     - 0.0%
     - 0.682
     - 0.680
     - 0.243
     - 0.925
     - yes
   * - ``u_rx_line.input_data``
     - ``pclk``
     - 256
     - none
     - 35.2%
     - 37.1%
     - 0.437
     - 0.247
     - 0.092
     - 0.529
     - no
   * - ``u_line_regs.counter``
     - ``pclk``
     - 384
     - all
     - 0.1%
     - 8.8%
     - 0.367
     - 0.365
     - 0.131
     - 0.499
     - yes
   * - ``u_tx_line.data_t2``
     - ``pclk``
     - 256
     - none
     - 34.4%
     - 40.9%
     - 0.401
     - 0.246
     - 0.090
     - 0.490
     - no
   * - ``u_script_engine.u_flit_packer.out_data``
     - ``core_clk``
     - 256
     - all
     - 30.6%
     - 36.3%
     - 0.384
     - 0.276
     - 0.105
     - 0.489
     - no
   * - ``u_tx_line.data_t3``
     - ``pclk``
     - 256
     - none
     - 34.5%
     - 40.9%
     - 0.396
     - 0.245
     - 0.085
     - 0.481
     - no
   * - ``u_tx_line.data_t4``
     - ``pclk``
     - 256
     - none
     - 34.5%
     - 40.9%
     - 0.393
     - 0.245
     - 0.088
     - 0.481
     - no
   * - ``u_tx_line.data_t1``
     - ``pclk``
     - 256
     - none
     - 34.4%
     - 40.9%
     - 0.388
     - 0.245
     - 0.092
     - 0.479
     - no
   * - ``u_tx_fifo.read_data``
     - ``pclk``
     - 256
     - none
     - 34.4%
     - 40.9%
     - 0.370
     - 0.245
     - 0.098
     - 0.468
     - no
   * - ``u_tx_line.pipe_tx_data``
     - ``pclk``
     - 256
     - none
     - 34.6%
     - 40.7%
     - 0.367
     - 0.245
     - 0.086
     - 0.454
     - no
   * - ``u_script_engine.u_flit_packer.held_line``
     - ``core_clk``
     - 256
     - all
     - 17.4%
     - 34.4%
     - 0.347
     - 0.276
     - 0.104
     - 0.451
     - yes
   * - ``u_rx_line.u_trace.trace_data``
     - ``pclk``
     - 256
     - none
     - 35.1%
     - 37.0%
     - 0.361
     - 0.245
     - 0.081
     - 0.442
     - no
   * - ``u_cfg_decoder.cache``
     - ``core_clk``
     - 256
     - all
     - 0.0%
     - 0.1%
     - 0.277
     - 0.276
     - 0.107
     - 0.384
     - yes
   * - ``u_cfg_decoder.u_in_queue.entries``
     - ``core_clk``
     - 260
     - all
     - 0.6%
     - 0.8%
     - 0.276
     - 0.274
     - 0.107
     - 0.383
     - yes
   * - ``u_cfg_decoder.mem_write_data``
     - ``core_clk``
     - 256
     - all
     - 0.6%
     - 0.9%
     - 0.274
     - 0.273
     - 0.105
     - 0.379
     - yes
   * - ``u_cfg_decoder.u_out_queue.entries``
     - ``core_clk``
     - 260
     - all
     - 0.0%
     - 0.3%
     - 0.278
     - 0.277
     - 0.098
     - 0.376
     - yes
   * - ``u_replay_store.read_data``
     - ``pclk``
     - 256
     - none
     - 0.0%
     - 0.0%
     - 0.246
     - 0.245
     - 0.091
     - 0.337
     - yes
   * - ``u_replay_seq.transmissions``
     - ``pclk``
     - 256
     - all
     - 0.0%
     - 0.0%
     - 0.245
     - 0.244
     - 0.088
     - 0.333
     - yes
   * - ``u_rx_line.c_hit``
     - ``pclk``
     - 249
     - none
     - 0.7%
     - 18.0%
     - 0.243
     - 0.238
     - 0.088
     - 0.331
     - yes
   * - ``u_cfg_decoder.line_buffer``
     - ``core_clk``
     - 192
     - all
     - 0.4%
     - 0.7%
     - 0.202
     - 0.201
     - 0.080
     - 0.282
     - yes
   * - ``u_script_engine.tlp_counts``
     - ``core_clk``
     - 128
     - all
     - 0.5%
     - 5.1%
     - 0.136
     - 0.135
     - 0.050
     - 0.185
     - yes
   * - ``u_replay_seq.index_zero``
     - ``pclk``
     - 128
     - all
     - 0.0%
     - 0.0%
     - 0.122
     - 0.122
     - 0.045
     - 0.168
     - yes
   * - ``u_script_engine.u_flit_packer.u_scheduler.whole_sum``
     - ``core_clk``
     - 105
     - none
     - 0.1%
     - 0.2%
     - 0.105
     - 0.105
     - 0.040
     - 0.145
     - yes
   * - ``u_rx_line.d_remainder``
     - ``pclk``
     - 71
     - none
     - 34.4%
     - 37.2%
     - 0.112
     - 0.068
     - 0.031
     - 0.144
     - no
   * - ``u_tx_line.crc_t2``
     - ``pclk``
     - 64
     - none
     - 34.2%
     - 35.9%
     - 0.117
     - 0.063
     - 0.024
     - 0.141
     - no
   * - ``u_rx_line.crc_term``
     - ``pclk``
     - 64
     - all
     - 35.3%
     - 36.8%
     - 0.102
     - 0.061
     - 0.028
     - 0.129
     - no
   * - ``u_rx_line.c_crc``
     - ``pclk``
     - 64
     - none
     - 35.2%
     - 36.4%
     - 0.102
     - 0.061
     - 0.022
     - 0.124
     - no
   * - ``u_rx_line.crc_sum``
     - ``pclk``
     - 64
     - all
     - 35.2%
     - 36.4%
     - 0.092
     - 0.061
     - 0.024
     - 0.116
     - no
   * - ``u_script_engine.g_source.u_source.remaining``
     - ``core_clk``
     - 64
     - all
     - 2.4%
     - 19.3%
     - 0.070
     - 0.068
     - 0.027
     - 0.097
     - yes
   * - ``u_cfg_decoder.out_word``
     - ``core_clk``
     - 65
     - all
     - 0.2%
     - 1.3%
     - 0.070
     - 0.070
     - 0.026
     - 0.096
     - yes
   * - ``u_cfg_decoder.in_data_q``
     - ``core_clk``
     - 64
     - none
     - 2.2%
     - 2.9%
     - 0.070
     - 0.069
     - 0.026
     - 0.096
     - yes
   * - ``u_cfg_decoder.bridge_write_data``
     - ``core_clk``
     - 64
     - all
     - 0.0%
     - 0.0%
     - 0.069
     - 0.069
     - 0.026
     - 0.096
     - yes
   * - ``u_script_engine.command``
     - ``core_clk``
     - 64
     - none
     - 0.0%
     - 0.4%
     - 0.068
     - 0.068
     - 0.027
     - 0.095
     - yes
   * - ``u_cfg_decoder.scratch``
     - ``core_clk``
     - 64
     - all
     - 0.0%
     - 0.0%
     - 0.069
     - 0.069
     - 0.025
     - 0.094
     - yes
   * - ``u_cfg_bridge.held_write_data``
     - ``core_clk``
     - 64
     - all
     - 0.0%
     - 0.0%
     - 0.069
     - 0.069
     - 0.025
     - 0.094
     - yes
   * - ``u_cfg_bridge.read_data``
     - ``core_clk``
     - 64
     - all
     - 0.0%
     - 0.1%
     - 0.069
     - 0.069
     - 0.024
     - 0.093
     - yes
   * - ``u_cfg_decoder.host_out_data``
     - ``core_clk``
     - 64
     - all
     - 0.3%
     - 1.8%
     - 0.068
     - 0.068
     - 0.024
     - 0.092
     - yes
   * - the other 309 banks
     - both
     - 1,971
     - 1,215
     - 10.1%
     -
     - 2.290
     - 1.953
     - 0.737
     - 3.027
     - 267 of 309
   * - all 349 banks
     - both
     - 13,685
     - 9,944
     - 16.3%
     -
     - 17.161
     - 13.483
     - 4.972
     - 22.134
     - 292 of 349

292 of the 349 banks (7,522 registers, 10.56 mW of flop and leaf power) change in fewer
than 20% of their cycles. Most of them hold for the whole workload: configuration, queues,
caches and counters, led by ``u_script_engine.u_flit_packer.first_line`` and the fault
injection registers (``live`` and ``shadow``), which never change here. The data path of
``u_rx_line`` and ``u_tx_line`` and its CRC registers change in about 35% of their cycles
per bit, which is what random data loaded on about 70% of cycles would give. Many of those
banks (``data_t1`` to ``data_t4``, ``pipe_tx_data``, ``input_data``, ``trace_data``,
``u_tx_fifo.read_data``) have no synthesis enable, so a condition such as the beat's valid
would have to be taken for their gate. ``u_replay_store.read_data`` and
``u_rx_line.c_hit`` hold without an enable, and ``read_data`` holds only because the
workload has no replay, so the replay store is never read.

Gating
------

The saving of gating every bank that changes in fewer than X of its cycles rests on these
assumptions:

* In a held cycle a gated register draws only its data pin, output and leakage power. Its
  clock pin power (the estimate above) and its share of the leaf buffers are removed for
  the held fraction of its cycles.
* The held fraction is taken in two ways. The first is one less the bank's mean change
  fraction. The second is one less twice the change fraction of its busiest bit, and never
  below zero, because the bank must load whenever that bit changes and a bit of random
  data changes on half of the loads. An RTL enable that is on without a change (a load of
  the same value) holds fewer cycles than either figure, and the saving shrinks with it.
* Each bank takes one clock gate, whose clock pin toggles in every cycle at about one
  register's clock pin power (the median of its clock, 1.08 uW on ``core_clk`` and
  0.96 uW on ``pclk``). This cost is subtracted.
* The leaf buffers below a gate stop with it. This holds when the tree is built with the
  gates in place, as the layout does after a new synthesis.
* Not counted are the enable muxes in front of the ``$_DFFE_`` registers, which synthesis
  can drop once the clock is gated, the new enable logic and its timing, and glitches,
  which the zero-delay activity leaves out.

.. list-table:: Saving of gating every bank that changes in fewer than X of its cycles
   :header-rows: 1
   :widths: 8 10 12 12 14 14 15 15

   * - X
     - Banks
     - Registers
     - Gates (mW)
     - Saved, mean (mW)
     - Saved, busiest bit (mW)
     - Logic after, mean
     - Logic after, busiest bit
   * - 10%
     - 244
     - 7,093
     - 0.248
     - 9.49
     - 9.06
     - 23.71 mW (71.4%)
     - 24.13 mW (72.7%)
   * - 25%
     - 296
     - 7,533
     - 0.300
     - 9.97
     - 9.29
     - 23.23 mW (70.0%)
     - 23.91 mW (72.0%)
   * - 50%
     - 349
     - 13,685
     - 0.352
     - 15.17
     - 11.17
     - 18.03 mW (54.3%)
     - 22.03 mW (66.4%)

No bank changes in more than 36% of its cycles on average, so X = 50% gates every bank.
Gating can reach the goal of 4.98 mW. At X = 10% the saving is 9.1 to 9.5 mW, about twice
the goal, and the data path need not be touched. The goal is met by fewer banks as well.
The eight largest held banks, all with a synthesis enable, save 5.30 mW (5.20 mW by the
busiest bit): ``u_script_engine.u_flit_packer.first_line``,
``u_tx_line.u_fault_inject.live`` and ``shadow``, ``u_line_regs.counter``, and
``u_cfg_decoder.cache``, ``mem_write_data``, ``u_in_queue.entries`` and
``u_out_queue.entries``. With ``u_replay_seq.transmissions`` and
``u_cfg_decoder.line_buffer`` ten gates save 5.91 mW (5.81 mW), which leaves some margin.

SRAM power
----------

The run's 71.65 mW of macro power has two parts. 41.15 mW is the kit's own Liberty power
of the ten fakeram macros as sign-off computes it at the workload. 30.50 mW is
``power.macro_mw`` of the sign-off limits (5.0 mW for each fakeram7_256x256, 1.5 mW for
fakeram_256x64 and 1.0 mW for each fakeregfile_64x64, stated there as macro powers for the
drop analysis), which sign-off adds to each instance on top of its Liberty power. The
drop runs show the sum per instance (``ir/VDD.tcl`` gives 7.823 mW for
``u_replay_store.u_bank0.u_macro``, whose Liberty power in ``power/instances.tsv`` is
2.823 mW), and the power check notes that the macro power is "only what Liberty and
power.macro_mw state".

Nearly all of the Liberty part is clock pin power. The kit's model charges 1.345 pJ on
each rise and each fall of a macro clock pin, with no condition on the chip or write
enable, and the macro clocks are not gated. Each clock pin therefore costs 2.69 pJ a cycle
in every cycle, 2.69 mW at ``pclk`` and 3.03 mW at ``core_clk`` as the workload ran it.
The enables are high for much less of the time (``ce_in`` 17.2% for the replay store and
16.8% for the template store, 0.8% for the command list, ``wen_in`` 61.0% and ``ren_in``
68.7% for the FIFO banks). The data, address and enable pins and the outputs add 0.16 mW,
and leakage is 0.129 mW a macro.

.. list-table:: SRAM power of release 1.1 at the workload, by macro (mW)
   :header-rows: 1
   :widths: 24 16 10 10 9 9 9 9 10

   * - Instances
     - Macro
     - Clocks
     - Clock pins
     - Other pins
     - Leakage
     - Liberty
     - Added
     - Sign-off
   * - ``u_replay_store.u_bank0`` to ``u_bank3``
     - fakeram7_256x256
     - ``pclk``
     - 10.76
     - 0.02
     - 0.52
     - 11.29
     - 20.00
     - 31.29
   * - ``u_script_engine.u_template_store``
     - fakeram7_256x256
     - ``core_clk``
     - 3.03
     - 0.10
     - 0.13
     - 3.26
     - 5.00
     - 8.26
   * - ``u_script_engine.u_command_list``
     - fakeram_256x64
     - ``core_clk``
     - 3.03
     - 0.00
     - 0.13
     - 3.16
     - 1.50
     - 4.66
   * - ``u_tx_fifo.u_bank0`` to ``u_bank3``
     - fakeregfile_64x64
     - both
     - 22.88
     - 0.05
     - 0.52
     - 23.44
     - 4.00
     - 27.44
   * - All ten
     -
     -
     - 39.69
     - 0.16
     - 1.29
     - 41.15
     - 30.50
     - 71.65

The stated macro powers are estimates of the whole macro, and the Liberty power is
another, so the macro figure counts the SRAM power about twice. None of it is logic power,
and the goal above is unchanged by it. A gate on a macro clock would also lower the
sign-off macro figure, because the model charges the clock whether or not the macro is
enabled.

Bad input
---------

``tests/cases/census`` holds a tiny run of three registers and one leaf buffer
(``run/``), which the census reads without a fault, and ``truncated_activity.tcl``, its
activity file cut in the middle of a rate line. With it the census stops:

.. code-block:: text

   $ python3 scripts/census.py tests/cases/census/run tests/cases/census/run/flit_dll.v \
         build/census/truncated.tsv --activity tests/cases/census/truncated_activity.tcl
   FAIL tests/cases/census/truncated_activity.tcl:13 cannot be read
   $ echo $?
   1

A file cut at a line boundary fails as well, because the rates must end with the loop that
applies them, and so does an activity file without the QN rate of one register.

Not checked
-----------

* The clock pin power is estimated from quiet registers and not taken from a per-pin power
  report. For the cells with no quiet register on a clock (48 registers of SDFHx2, SDFHx3,
  the LVT DFFHQNx1 and the LVT SDFHx1 on ``core_clk``) the lowest internal power of the
  cell stands in.
* The enable conditions in the RTL were not read. The held fractions come from output
  changes only.
* The workload is one scenario of 4.56 us with no replay and no armed fault, so banks such
  as ``u_tx_line.u_fault_inject.live`` and ``u_replay_store.read_data`` may change more
  in other traffic.
* No gated netlist was run through sign-off's power check, so the savings are estimates.
* The real-5 run, whose figures the integration chapter quotes, was not read. Its macro
  power (71.6 mW) matches that of this run.
