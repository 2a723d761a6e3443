Release 2.0
===========

Release 2.0 is release 1.1's RTL with functional clock gating (Specification, Clock
gating), laid out again from synthesis on release 1.1's outline, with every pin at its
release 1.1 place and in its order. The banks were chosen from the power census of
release 1.1 (runs record "Census of release 1.1").

Clock trees with gates
----------------------

The flow's clock tree stage was built for ungated registers, so each gate first got a tree
of its own and the trees above were balanced against it. The runs below were made on the
gated RTL in a build folder of their own, at 4 threads, from synthesis to the routed
layout, and measured by ``make check-clocks`` (extracted, slow corner). Insertion is from
the clock pin to the latest sink, in func and capture.

.. list-table:: Clock tree attempts (ps)
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Tree
     - ``core_clk`` func / capture
     - ``pclk`` func / capture
     - skew ``core_clk``
     - skew ``pclk``
   * - 21 gates, trees from the OCC outputs only, as in release 1.1: nothing is built
       behind a gate, so each ICGx1 drove its bank and the root tree was padded to match
     - 4,300 and more
     - 3,400 and more
     - 625
     - 613
   * - 21 gates, the gates' nets named in the same call as the OCC outputs
     - 349.9 / 389.0
     - 403.0 / 443.4
     - 134.8
     - 135.2
   * - Trees below the gates built first, then from the OCC outputs (ICGx4). The second
       call reaches each gate early by the time behind it. The SRAM clock buffers were fed
       from nets that drive gates, which are early (SRAM skew 144 ps)
     - 244.8 / 284.0
     - 309.0 / 348.9
     - 24.6
     - 144.0
   * - As above, the gates' nets left out of the SRAM feeds, ICGx5, and the root buffer
       below each gate taken out
     - 252.9 / 292.2
     - 315.0 / 355.4
     - 19.8
     - 20.6
   * - As above with the root buffer kept as a BUFx12f
     - 260.0 / 298.9
     - 330.9 / 370.5
     - 15.1
     - 28.2
   * - 49 gates (fault slots, packer lines and counters gated one by one, banks of at most
       256 flops), ICGx5, BUFx24 root buffer below each gate
     - 265.7 / 306.2
     - 321.0 / 360.3
     - 18.2
     - 38.5
   * - 49 gates, ICGx8DC, root buffer taken out
     - 256.8 / 297.5
     - 307.4 / 346.8
     - 21.6
     - 23.4
   * - 49 gates, ICGx8DC, the tree below each gate flattened so that the gate drives its
       leaf buffers (38 of 49 trees; the rest had only leaves)
     - 249.2 / 290.0
     - 300.4 / 340.2
     - 9.3
     - 26.3
   * - As above, with the gated banks held as packed arrays (commit cf5effa), the release
       layout, built by the clean ``make signoff`` of f55ea54 at 8 threads
     - 255.0 / 294.6
     - 298.2 / 338.4
     - 9.5
     - 31.3

The stage breakdown of the last layout's latest ``pclk`` sink in capture
(``scripts/clock_stages.tcl``): port buffer 26 ps, OCC capture gate, test mux and mode mux
89 ps, three trunk levels 116 ps, the gate 45 ps with 14 ps of wire behind it, and the leaf
buffer 33 ps. Gated and ungated registers land within 24 ps of each other in both domains.
The gate delay itself is what the trees pay: ``pclk`` capture insertion was 325.5 ps in
release 1.1 and is 338.4 ps in the release layout, 11.6 ps inside the limit. The latest
``pclk`` sink of that layout is a FIFO SRAM's read clock; its registers lie within 27.7 ps
of each other and those of ``core_clk`` within 9.5 ps.

Whole sign-off runs
-------------------

The first whole run (``signoff run signoff/flit_dll.toml``, without ``--record``, on the
build of commit 69a1def) gave SIGNOFF FAIL with 27 checks passed. ``rtl`` could not read
the RTL: the banks gated element by element were unpacked arrays, each element written on
a clock of its own, and the RTL reader took them as memories with several write clocks
that it could not map (``$mem_v2`` in no Liberty file). Commit cf5effa holds them as packed
arrays, which keeps every register name. ``record`` failed because ``runs/signoff.csv``
still held release 1.0's figures, which only a run with ``--record`` renews. Every other
check passed, ``equiv`` and ``gatesim`` among them, and the logic power goal was met
(27.71 mW against 28.218 mW).

The first clean ``make signoff``, of commit cf5effa, stopped in ``make dft``: the core OCC
run at the slow corner gave 74 timing-check violations on the bridge's ``lreg`` flops,
data crossing from ``core_clk`` at the unrelated ``pclk`` pulses (runs record "Timed DFT
runs with timing checks on"). The OCC bench now holds the other domain's fast clock low
while one domain captures (commit f55ea54).

The clean ``make signoff`` of commit f55ea54 (a fresh clone beside the lock, an empty build
folder, with only short timing queries and unit simulations beside it) took 2 h 0 min
and gave SIGNOFF PASS with 29 checks passed, the lock and ``rebuilt`` among them, and
every own check of the chain passing: clocks, pins (2,859 items), scan enable, SLVT,
floorplan, the timed DFT runs with timing checks on, the four-state reset check, the unit
tests, the gating proof and its bad case, the gating mutants (106 of 106) and the index
mutants (14 of 14). Its clock and scan enable figures equal those of the build of the same
inputs in the working folder.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 328 s
   PASS  rtl          7 of 7 items passed, 2292 s
   PASS  power        4 of 4 items passed, 2744 s
   PASS  mutants      2 of 2 items passed, 3537 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS flit_dll: 29 passed; not applicable: frozen, antenna, levels, faults, record

Sign-off's mutants caught 29 of 30 and 20 of 20. It proved the five survivors of the
first whole run equivalent, a gate's enable stuck at 1 among them. The one survivor,
``u_line_regs.last_flit_index[15]`` stuck at 0, needs a flit index of 32,768 or more, which
the bench never reaches. The line registers' unit test catches it (72 failures on a
mutated copy).

.. list-table:: Power at the workload, slow corner, release 1.1's release run against the clean make signoff of f55ea54 (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Release 1.1
     - Release 2.0
     - Change
   * - Total
     - 104.85
     - 99.46
     - -5.39 (-5.1%)
   * - Logic (total less SRAMs)
     - 33.20
     - 27.82
     - -5.38 (-16.2%)
   * - Clock cells
     - 5.98
     - 5.10
     - -0.88 (-14.7%)
   * - Sequential
     - 17.16
     - 12.64
     - -4.52 (-26.3%)
   * - Combinational
     - 10.06
     - 10.08
     - +0.02 (+0.2%)
   * - SRAMs (Liberty and stated macro power)
     - 71.65
     - 71.64
     - -0.01 (-0.0%)
   * - Leakage
     - 1.52
     - 1.52
     - -0.01 (-0.4%)

The goal on the logic power is at most 85% of release 1.1's, 28.218 mW. The gated banks'
flops went from 17.16 to 12.64 mW of sequential power, and the clock cells from
5.98 to 5.10 mW, although the trees hold 629 clock buffers against 355: the leaf
buffers below a shut gate do not switch. The census expected about 6.2 mW, the run gave
5.38 mW. The trace stages load in more cycles than the census assumed, and the 49 gates
and the balancing buffers of the trees cost their own power.

.. figure:: flit_dll-placed.png

   The release layout's placed cells coloured by unit (``make unit-picture`` on the final DEF
   of the clean build of f55ea54), with the ten SRAM macros and the pin groups.

.. list-table:: Clock trees, ``make check-clocks`` (extracted, slow corner, ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 2.0
   * - ``pclk`` insertion, func / capture
     - 286.2 / 325.5
     - 298.2 / 338.4
   * - ``core_clk`` insertion, func / capture
     - 221.7 / 262.2
     - 255.0 / 294.6
   * - Skew, ``pclk`` / ``core_clk``
     - 22.9 / 11.2
     - 31.3 / 9.5
   * - Clock gates
     - none
     - 49 ICGx8DC (7,128 registers)
   * - Clock buffers
     - 355
     - 629

.. list-table:: Worst path of each mode, corner and check in the clean make signoff of f55ea54 (ps)
   :header-rows: 1
   :widths: 10 7 24 26 11 7 15

   * - Mode, corner
     - Check
     - Start point
     - End point
     - Clocks
     - Slack (ps)
     - Units
   * - func, SS
     - setup
     - ``u_replay_seq.index_zero[35]``
     - ``u_replay_seq.output_index[6]``
     - pclk to pclk
     - +66.8
     - replay_seq
   * - func, SS
     - hold
     - ``u_script_engine.u_flit_packer.lane_owner2[19]``
     - ``u_script_engine.u_flit_packer.first_line[368]``
     - core_clk to core_clk
     - +43.5
     - script_engine
   * - func, FF
     - setup
     - ``host_out_ready``
     - ``u_cfg_decoder.u_out_queue.count[0]``
     - core_clk to core_clk
     - +245.3
     - port to cfg_decoder
   * - func, FF
     - hold
     - ``u_tx_line.u_fault_inject.shadow[685]``
     - ``u_cfg_bridge.held_read_data[43]``
     - pclk to pclk
     - +14.8
     - fault_inject to cfg_bridge
   * - shift, SS
     - setup
     - ``u_occ_pclk.pulse_state[1]``
     - ``u_occ_pclk.u_capture_gate.u_cell``
     - pclk to pclk
     - +254.4
     - occ_pclk
   * - shift, SS
     - hold
     - ``u_script_engine.u_flit_packer.lane_owner2[19]``
     - ``u_script_engine.u_flit_packer.first_line[368]``
     - scan_clk to scan_clk
     - +43.5
     - script_engine
   * - shift, FF
     - setup
     - ``u_occ_pclk.pulse_state[1]``
     - ``u_occ_pclk.u_capture_gate.u_cell``
     - pclk to pclk
     - +618.7
     - occ_pclk
   * - shift, FF
     - hold
     - ``u_tx_line.u_fault_inject.shadow[685]``
     - ``u_cfg_bridge.held_read_data[43]``
     - scan_clk to scan_clk
     - +14.8
     - fault_inject to cfg_bridge
   * - capture, SS
     - setup
     - ``u_replay_seq.index_zero[35]``
     - ``u_replay_seq.output_index[6]``
     - pclk_occ to pclk_occ
     - +66.8
     - replay_seq
   * - capture, SS
     - hold
     - ``u_script_engine.u_flit_packer.lane_owner2[19]``
     - ``u_script_engine.u_flit_packer.first_line[368]``
     - core_clk_occ to core_clk_occ
     - +43.5
     - script_engine
   * - capture, FF
     - setup
     - ``host_out_ready``
     - ``u_cfg_decoder.u_out_queue.count[0]``
     - core_clk_occ to core_clk_occ
     - +254.4
     - port to cfg_decoder
   * - capture, FF
     - hold
     - ``u_tx_line.u_fault_inject.shadow[685]``
     - ``u_cfg_bridge.held_read_data[43]``
     - pclk_occ to pclk_occ
     - +14.8
     - fault_inject to cfg_bridge

The clock-gating checks (the setup and hold of each gate's enable against its clock pin)
are among the setup and hold figures above. Timed alone on the final database with its
parasitics, the worst gate enable has 154.3 ps of setup slack at the slow corner (a line
counter's gate, from ``u_cfg_bridge.lreg_write``) and 101.3 ps of hold slack at the fast
corner, in func and capture alike.

Release run
-----------

The release run on the build of f55ea54 (at bfca3ec) was cut off with its machine about
1,450 s in, with every check ended by then passed (``grid`` the last), and gave no verdict. The build was lost with the machine.

On a new machine (15 cores, 47 GB), a clean ``make signoff`` of commit 3203982 (a fresh
clone beside the lock, an empty build folder, 8 threads; the commits after f55ea54 change
only records, documents, unit tests and the survivor target) took 1 h 15 min, the flow
stages about 3 min of it, beside a CI trial for its first 14 min. It gave SIGNOFF PASS with
29 checks passed and every own check passing, and wrote the same 16 figures:
``runs/signoff.csv`` came out unchanged. Then ``signoff run signoff/flit_dll.toml -j 8
--release`` on that build, at 3203982, took 53 min:

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        54 of 54 items passed, 1638 s
   PASS  mutants      2 of 2 items passed, 2293 s
   PASS  clocks       21 of 21 items passed, 2834 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS flit_dll: 30 passed; not applicable: frozen, antenna, levels, faults

Its mutant check reports the same one survivor (``u_line_regs.last_flit_index[15]`` stuck
at 0, rtl/line_regs.sv:178). Release 2.0 is the layout of this build.

Not done
--------

- The insertion delay of ``pclk`` in capture keeps 11.6 ps to the 350 ps limit; a
  trunk level less, or gates hung one level higher, was not tried.
- The banks of the decoder's state machine (its cache, line buffer and write data, about
  0.8 mW of clock power in the census) load under conditions spread over its states and
  were left ungated.
- Mutants that hold a gate open cannot fail the locked bench; the gating unit test and its
  106 mutants cover them instead.
