Timed capture through each OCC
==============================

The OCC simulations with SDF captured a state of zeros with both resets held, so no data
crossed a gated bank at speed in any timed run. ``make dft-capture`` now loads one
pseudo-random pattern through the eight chains, gives one capture request to one OCC, unloads
the chains and compares every captured bit with the same sequence at zero delay. Each domain
runs with the slow SDF on its late delays and the fast SDF on its early ones, with the timing
checks on, under the same policy as the OCC runs. ``make dft`` calls it, so ``make signoff``
runs it as well.

The runs took the netlist, chain listing, scan chain description and both SDFs of the clean
release 2.0 build in ``/var/cache/flit_dll/clean21/flow`` (the netlist of sha256 be987b71f932,
81,718 cells in the SDF), whose ``make signoff`` ended in SIGNOFF PASS with 29 checks. They
were given on the command line, so that nothing of the build was made again:

.. code-block:: text

   F=/var/cache/flit_dll/clean21/flow
   make -j4 dft FLOW=<unused folder> DFT=/var/cache/flit_dll/dft_capture \
       DFT_CHAINS=$F/5_stitch.chains DFT_NETLIST=$F/final/flit_dll.v \
       DFT_SDF_slow=$F/final/flit_dll_slow.sdf DFT_SDF_fast=$F/final/flit_dll_fast.sdf \
       DFT_DESCRIPTION=$F/views/flit_dll_scan_chains.txt
   make dft-cases (same variables)

The whole of ``make -j4 dft`` took 3 min 51 s and passed. Each timed capture run took about
2 min and each zero-delay run a few seconds.

The capture sequence
--------------------

``tb/capture_tb.sv`` enters test mode with every clock stopped, raises both reset pins, starts
the fast clocks and loads 1,865 shifts, which fill the longest chain. The pattern is the
xorshift stream of the scan shift bench with seed 1. While one domain captures, the other
domain's fast clock is stopped low, as in the OCC bench, and ``scan_en`` is low for 20 ns with
``scan_clk`` low for 4 ns or more around both of its edges. The bench counts exactly two pulses
at the capturing OCC's output and none at the other, and it records which pulses each clock
gate passed. Then it unloads 1,865 shifts and writes the bits shifted in and the bits
unloaded. ``scripts/capture.py`` maps both streams onto the flops of the description.

In test mode each reset pin reaches its registers directly, so a pin held low makes its
domain capture reset values. Both pins are therefore held high from before the load to after
the unload, and no reset is asserted during the capture. The design has no asynchronous
reset.

Masks
-----

A bit is masked when a source that the pattern does not set, or whose value differs between
the two runs, reaches it within the two pulses. ``tb/capture_masks.txt`` lists these sources
in groups, each with its reason. The zero-delay sequence runs once for each group with its
sources unknown, and every bit of the capturing domain that comes out X is masked.
``capture_<occ>_masked.txt`` lists each masked flop with its groups and the reason of the
first.

.. list-table:: Groups of unknown sources
   :header-rows: 1
   :widths: 12 30 58

   * - Group
     - Sources
     - Reason
   * - other
     - the chains of the stopped domain, loaded with X
     - The capture constraints cut the paths between the domains, so patterns must mask
       captures launched in the other domain.
   * - sram
     - read data of the 10 SRAMs, forced to X through the capture
     - The contents come from writes at ``scan_clk`` during the load, not from the pattern.
   * - sync
     - both stages of the 15 synchronizers between the domains (30 flops), forced to X
       through the capture
     - The first stage samples a flop that the same ``scan_clk`` edge changes in the other
       domain, and its timing checks are off.

The zero-delay run with no unknown source must give every unmasked bit as 0 or 1, and every
flop of the stopped domain must unload what it loaded. Both held, which also checks the
mapping of the streams onto the flops.

Results
-------

Every unmasked bit was captured as at zero delay in all four timed runs, with no
timing-check violation. Both SDFs annotated in full (81,718 of 81,718 cells, every cell
delay, 245,543 of 246,152 wire delays, the rest into output ports).

.. list-table:: Captured bits, identical in the slow and the fast run of each domain (``capture_<occ>_<corner>_compare.log``)
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - ``u_occ_core``
     - ``u_occ_pclk``
   * - bits of the capturing domain
     - 4,317
     - 9,324
   * - compared
     - 3,986
     - 7,855
   * - masked, other
     - 267
     - 1,469
   * - masked, sram
     - 64
     - 448
   * - masked, sync
     - 242
     - 380
   * - masked, all groups
     - 331
     - 1,469
   * - changed from the bit shifted in
     - 515
     - 2,294
   * - of them below a clock gate
     - 151
     - 766
   * - captured as 1
     - 1,810
     - 3,192
   * - bits of the stopped domain, compared
     - 9,324
     - 4,317
   * - timing-check violations, slow / fast
     - 0 / 0
     - 0 / 0

A bit can be masked by several groups, so the counts of the groups add up to more than the
total. Every
bit that ``sync`` masks is also masked by ``other``, because those synchronizers take their
value from the other domain.

.. list-table:: Clock gates by the capture pulses they passed, the same at zero delay and at both corners
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Domain
     - both
     - the first only
     - the second only
     - none
   * - ``core_clk``
     - 0
     - 2
     - 1
     - 5
   * - ``pclk``
     - 5
     - 7
     - 6
     - 23

Gates whose enable changed between the two pulses (16 of them) had their enable launched by
the first pulse and latched for the second, which is the at-speed path of the gates. The
gates that passed no pulse are the 16 fault slot gates, the transmission numbers, six trace
stages and the packer's four first lines and the decoder's input queue.

.. code-block:: text

   COMPARE u_occ_pclk: 9324 bits of pclk, 7855 compared, 1469 masked (other 1469, sram 448, sync 380), 2294 changed by the capture (766 below clock gates), 3192 captured as 1
   COMPARE PASS u_occ_pclk: 12172 bits as at zero delay
   TCHK /var/cache/flit_dll/dft_capture/capture_pclk_slow.tchk: 0 violations on 0 instances, 0 of them on 0 flops with checks off

The bad input
-------------

A late clock at one gate was tried first. With 400 ps added to the CLK to GCLK delay of
``u_rx_line.u_trace.g_stage[7].u_gate.u_cell`` in the slow SDF, the bank's flops also
sampled late in shift, after the flops that feed their scan inputs had changed. The run gave
28,167 timing-check violations on 213 flops of the trace stages (25,799 setup, 2,368 hold),
from 6.1 us, during the load, until the unload, and 2,420 wrong bits across the chains. The shift
failed as well as the capture, and the timed scan shift runs already catch such a fault.

``dft-cases`` therefore makes the enable of one gate late, which only capture can see, since
``scan_en`` holds every gate open in shift. ``tests/cases/dft/sdf_late_gate.py`` picks the
largest bank whose gate passed only the second pulse in the zero-delay pclk capture, and adds
1,000 ps (a whole ``pclk`` period) to the wire into its ENA pin, so that the enable misses the
second pulse on any path. The bank then keeps what it loaded.

.. code-block:: text

   sdf_late_gate: the wire into u_rx_line.u_trace.g_stage[10].u_gate.u_cell.ENA (256 flops below) made 1000 ps later
   COMPARE FAIL u_rx_line.u_trace.stage_data[2776]$_DFFE_PP_ (chain 5 position 1835): captured 1, expected 0
   COMPARE FAIL 108 bits wrong below u_rx_line.u_trace.g_stage[10].u_gate.u_cell
   COMPARE FAIL 108 of 12172 bits differ from the zero-delay capture
   case_late failed as expected: COMPARE FAIL 108 bits wrong below u_rx_line.u_trace.g_stage[10].u_gate.u_cell

All 108 wrong bits lie in that bank, the 108 of its 256 flops whose second-pulse value differs
from the loaded one. Smaller delays were tried by hand before the case was fixed. With 900 ps
on ``g_stage[8]`` (also passing the second pulse only) 133 bits of its bank were wrong, and the
timing checks reported no violation, because the enable changed after the second pulse had
begun and no later edge came to check it. With 700 ps the same gate passed the compare with two
setup violations on the gate, and a gate that passed only the first pulse (``g_stage[2]``, 900
ps) passed the compare.

Two more bad inputs check the bench and the masks. The OCC that gives three pulses
(``tests/cases/dft/occ_break.py``) fails the capture bench at zero delay, and a list of unknown
sources without the group ``sram``, read against the zero-delay run whose SRAM read data was
unknown, leaves 64 X bits unmasked in ``u_occ_core``:

.. code-block:: text

   case_capture_three failed as expected: CAPTURE FAIL 3 pulses of core_clk_occ and 0 of pclk_occ, expected 2 of core_clk_occ only
   case_masks failed as expected: MASK FAIL u_script_engine.command[60]$_DFF_P_ (chain 0 position 1302) is unknown in the zero-delay capture and no group masks it

``make dft-cases`` took 3 min 54 s, and every other bad input failed with its expected line
as before.

Not checked
-----------

- One pattern a domain, seed 1. The transmission numbers, the fault slots, six trace stages,
  four first lines and the decoder's input queue passed no pulse, so their banks captured
  nothing at speed.
- Captures across the domains and out of the SRAMs are masked, and the stopped domain's clock
  is held low, so no crossing is exercised at speed. The SRAM contents are not tested.
- The compare is against the zero-delay netlist, so a logic fault that both runs share is not
  seen. No ATPG tool read the description, and fault coverage is not measured.
- The late-clock bad input ran once by hand. It is not part of ``dft-cases``.
- ``make signoff`` was not run.
