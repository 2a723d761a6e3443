Integration notes
=================

flit_dll is delivered to chip integration as one hard ASAP7 block with a die of 404.73 x
136.35 um, ten SRAM macros, two functional clocks (``core_clk`` at 1.125 GHz and ``pclk``
at 1.0 GHz) and a scan clock. 49 clock gates clock 7,128 of its 13,685 registers, and 157
clusters of spare cells are placed in the base layers for fixes in metal. The block is
handed over once it signs off in the func, shift and capture modes.

.. list-table:: Release handed over
   :header-rows: 0
   :widths: 25 75

   * - Release
     - 3.1, a new layout from synthesis of release 3.0's RTL with the replay sequencer
       mended, on release 3.0's outline, pins and pin order (Specification, Next-flit
       choice, and Interface, ``REPLAY_TIMEOUT``)
   * - Commit
     - 192bb86 (the sources and build scripts of 0865539 with the figures of the sign-off run)
   * - Sign-off run
     - Clean ``make signoff`` of f950713 in a fresh clone with an empty build folder and 8
       threads. It built the layout to GDS and the views and stopped in ``make
       dft-cases`` on a bad case that no longer failed. It was resumed in the same clone
       and build at 6ebf932 and 0865539, which mend that case and the gating proof's
       reference and leave the layout as built. Every own check passed, and ``signoff run
       signoff/flit_dll.toml -j 8 --record`` gave SIGNOFF PASS with 29 checks passed (not
       applicable: frozen, antenna, levels, faults and record).
   * - Release run
     - ``signoff run signoff/flit_dll.toml --release`` on the build of the sign-off run, at
       192bb86 where its figures are committed: SIGNOFF PASS with 30 checks passed, the
       lock and the record (18 of 18) among them.
   * - Views
     - ``make views``, from the final database of the layout

Every figure below comes from the clean ``make signoff`` of f950713. The figures of the
layout, the views and the project's own checks are read from its log and build folder, and
those of timing, power and static drop from its sign-off (``build/signoff/full``). Release
3.1 is laid out afresh, so none of them carries over from release 3.0.

Hand-off views
--------------

``make views`` writes the views to ``build/flow/views`` from the final database of the
layout. They are built again with each layout and are not committed. In the clean run of
f950713 every view in the table was written, each stand-alone SDC was read back, and the
fast timing model of each mode was checked to be faster than its slow one. The folder also
holds the logs and intermediate constraint files of these steps, which are not views.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``flit_dll.gds``
     - Routed layout merged with the kit's cell layouts. The SRAMs have no drawn layout
       and stay black boxes with their pins.
   * - ``flit_dll.lef``
     - Abstract of the block with its pins. Each layer that the block uses is obstructed
       over the whole outline.
   * - ``flit_dll.pins``
     - Place of every signal pin, one line per pin.
   * - ``flit_dll_<mode>_<corner>.lib``
     - Timing model for func, shift and capture at the slow and the fast corner, six in
       all, each written in a session of its own with one corner and the final SPEF
       loaded.
   * - ``flit_dll_<mode>.sdc``
     - Stand-alone constraints of func, shift and capture, with the port budgets as
       numbers.
   * - ``flit_dll.v``
     - Final netlist, with the scan chains, clock gates, clock trees, repair buffers and
       spare cells.
   * - ``flit_dll.spef``
     - Parasitics extracted from the final layout.
   * - ``flit_dll_slow.sdf``, ``flit_dll_fast.sdf``
     - Delays of the final netlist with the extracted parasitics, one corner a file.
   * - ``flit_dll_scan_chains.txt``
     - Scan chain description, traced in the final netlist.

The timing models are written from the SDC of their mode without its
``set_driving_cell`` lines, because a driving cell would be counted into every arc of the
model. The SRAM layouts must be merged into the chip's GDS separately.

The outline, every pin's shape, layer and place, and the pin order are fixed. ``make
check-pins`` holds the LEF and ``flit_dll.pins`` to the committed pin placement, and all
2,859 items passed in the clean run of f950713. ``flit_dll.pins`` is equal byte for byte
to the file from which that placement was generated (``flow/release-1.1/flit_dll.pins``).

``flit_dll.pins`` begins with a header line. Each further line holds the pin, its edge, its
layer and the x and y of the pin in um, separated by tabs. The pins are listed edge by edge
(north, south, west) in order along the edge.

Each stand-alone SDC holds the clocks, case analysis, exceptions, drivers and loads of its
mode. Every port budget that the constraints count from the clock tree is written as a
number in ps, taken from the clock arrival at the slow corner of the register whose
arrival lies nearest the mean of its domain. Each file is read back into a session of the
final netlist alone, where it must give the clocks and port delays of the session that
wrote it (336 input and 609 output ports in every mode in the clean run of f950713).
Because the numbers follow the tree, the files must be written again whenever the tree
changes. Release 3.1 has trees of its own, so its SDCs and timing models must be used
together and not mixed with those of an earlier release.

Each SDF entry gives the early and the late delay as the minimum and maximum of its triple,
with a time scale of 1 ps and ``.`` as the hierarchy divider.

``flit_dll_scan_chains.txt`` is written by ``scripts/scan_chains.py``. It begins with
comment lines (``#``) that name the generator and its inputs and give the two line formats
below. Each chain has one line of the form ``chain INDEX SCAN_IN SCAN_OUT CLOCK LENGTH
INVERTED``, followed by one line ``flop POSITION INVERTED INSTANCE`` for each of its flops
in order from scan in (position 0) to scan out. INVERTED is 1 on a chain line when scan out
gives the complement of the bit shifted in, and 1 on a flop line when the flop stores that
complement. INSTANCE is the flop's name in the final netlist.

Clocks
------

Each fast clock runs from its pin and port buffer to an on-chip clock controller (OCC),
which is placed at the centroid of the sinks that it clocks. The tree of its domain starts
at the output of the OCC's mode mux. The registers and SRAM clock pins of a domain
therefore hang below the OCC in all three modes. ``scan_clk`` is buffered from its pin to
the test muxes of both OCCs. Which clock reaches the registers in each mode is given in
the Specification under Clocks and test.

The 49 clock gates (Specification, Clock gating) sit between an OCC output and their
banks, 41 in the ``pclk`` domain and 8 in the ``core_clk`` domain. Each is an ICGx8DC
placed at the centroid of its bank, and it drives its bank's leaf buffers directly, so a
gated branch is the gate and one leaf buffer. The tree brings gated and ungated registers
to the same insertion delay, so each gate's clock pin is reached earlier than its
registers by the delay of the gate and its leaf buffer (60 ps at the slow corner in
sign-off on the worst setup path into a gated register, which ends below the script
engine's counter gate in func and capture alike). The trees hold 576 clock buffers,
counted as the buffers that the tree stage adds (named ``clkbuf_`` in the final DEF,
without the three clock pins' port buffers and the OCC cells), and no spare cell is a
sink.

.. list-table:: Insertion delay and skew, slow corner, extracted, from ``make check-clocks`` in the clean run of f950713
   :header-rows: 1
   :widths: 11 17 10 13 11 13 25

   * - Mode
     - Clock
     - Sinks
     - Insertion (ps)
     - Skew (ps)
     - Registers alone, skew (ps)
     - Latest sink
   * - func
     - ``core_clk``
     - 4,337
     - 270.2
     - 34.0
     - 34.0
     - ``u_script_engine.tlp_counts[86]``
   * - func
     - ``pclk``
     - 9,348
     - 302.0
     - 26.8
     - 23.4
     - ``u_line_regs.counter[90]``
   * - capture
     - ``core_clk_occ``
     - 4,337
     - 310.2
     - 34.0
     - 34.0
     - as in func
   * - capture
     - ``pclk_occ``
     - 9,348
     - 342.2
     - 26.8
     - 23.4
     - as in func
   * - shift
     - ``scan_clk``
     - not measured
     - not measured
     - not measured
     - not measured
     -

The insertion delay is the late arrival at a sink, counted from the clock pin with the OCC
and any clock gate included. The skew is the spread of the midpoints between early and
late arrival over the registers and the SRAM clock pins, gated and ungated alike. The
specification's limits are 350 ps and 80 ps per domain in func and capture. Capture takes
the longer way through the OCC (gate and test mux), so it sets the insertion, and
``pclk_occ`` has 7.8 ps left. The tree stage aims the trees at a slew of 48 ps
(``clock_slew_aim`` in ``flow/settings.tcl``, four fifths of sign-off's limit at the clock
pins), which keeps the ``pclk`` tree to six levels.

The OCC controller registers (the ``scan_en`` synchronizer, ``scan_en_last`` and
``pulse_state`` of ``u_occ_core`` and ``u_occ_pclk``) are left out of the skew figure.
They run on the port clock ahead of the OCC, because they open and close its gate, and
they feed only that gate. The skew figure of sign-off counts them and read 236.0 ps in
the clean run, where its clocks check passed. In the same sign-off the clock slew at the
register pins was 33.4 ps at the typical corner, against a limit of 60 ps.

Each gate's enable is launched on the ungated clock and captured by the gate's latch, so
the gate's setup check loses the lead of its clock pin. In sign-off the worst gate enable
had 189.1 ps of setup slack at the slow corner in both func and capture, at the script
engine's counter gate (``u_script_engine.u_count_gate``) from
``u_script_engine.state[2]``. The worst hold slack was 103.5 ps at the fast corner in both
modes, at the gate of line counter 9 (``u_line_regs.g_counter[9].u_counter_gate``). These
figures are the slacks at the gates' enable pins in the per-endpoint timing tables of
sign-off (``build/signoff/full/timing``).

.. list-table:: Port budgets, the specification's
   :header-rows: 1
   :widths: 44 8 14 18 16

   * - Ports
     - Dir
     - Clock
     - Modes
     - Max / min (ps)
   * - ``pipe_rx_data``, ``pipe_rx_valid``, ``pipe_rx_flit_start``, ``pipe_phy_ready``
     - in
     - ``pclk``
     - func, capture
     - 400 / 0
   * - ``pipe_tx_data``, ``pipe_tx_valid``, ``pipe_tx_flit_start``
     - out
     - ``pclk``
     - func, capture
     - 400 / 0
   * - ``trace_data``, ``trace_valid``, ``trace_tag``
     - out
     - ``pclk``
     - func, capture
     - 450 / 0
   * - ``host_in_data``, ``host_in_valid``, ``host_in_first``, ``host_out_ready``
     - in
     - ``core_clk``
     - func, capture
     - 440 / 0
   * - ``host_in_ready``, ``host_out_data``, ``host_out_valid``, ``host_out_first``
     - out
     - ``core_clk``
     - func, capture
     - 440 / 0
   * - ``scan_in[7:0]``
     - in
     - ``scan_clk``
     - shift
     - 4,000 / 1,000
   * - ``scan_out[7:0]``
     - out
     - ``scan_clk``
     - shift
     - 4,000 / 0

A budget is the part of the period spent outside the block, counted from the mean clock
arrival at the port registers of the built tree. In capture the clocks are
``pclk_occ`` and ``core_clk_occ``. Each port is registered next to its pin and is timed
with a BUFx2_ASAP7_75t_R driver and a 4 fF load. The shift budgets assume a tester that
drives inputs between 1 and 4 ns after the rising edge of ``scan_clk`` and strobes
outputs 6 ns after it. Ports that a mode does not time get a bound instead, listed under
`Timing exceptions`_.

Resets
------

``core_rst_n`` and ``pclk_rst_n`` are active low and can be asserted in any order. Each
passes a two-flop synchronizer of its domain on both edges, so a reset acts only while
its clock runs. A reset of one domain leaves the other domain running. A core reset alone
holds ``host_in_ready`` and ``host_out_valid`` low and cuts a response in progress, while
the line side keeps acknowledging and replaying but sends no scripted flit. A pclk reset
alone stops PIPE transmit at once, so a flit on the line is cut. Received beats are then
ignored, the trace is quiet and line-space host accesses are answered LINE_DOWN, while the
host stream keeps running. Either reset loses the flits waiting in the transmit FIFO. The
full behavior is given in the Specification under Resets and in the Interface under
Requests that meet. In test mode the reset pins reach the registers directly.

The clock gates of banks with a synchronous reset are open through the reset, so those
registers take their reset values. Every gated clock is known and low from about four
edges after a reset pin asserts.

Test
----

Capture protocol
~~~~~~~~~~~~~~~~

The test controller of the chip must keep to these rules:

* ``scan_en`` is held low in func mode. It drives the scan enable of each scan flop
  directly, so a clock edge with ``scan_en`` high shifts the chains whatever
  ``test_mode`` is.
* ``test_mode`` changes only while ``scan_en`` is high, ``scan_clk`` is low and both fast
  clocks are stopped low after a whole pulse. The mode mux is a plain mux, so a change
  while a fast clock is high cuts a pulse short.
* ``scan_clk`` is held low from at least 4 ns before to at least 4 ns after each edge of
  ``scan_en``.
* A capture request is a falling edge of ``scan_en`` in test mode with both fast clocks
  running. Each OCC synchronizes it into its domain and then passes exactly two
  full-width pulses at the domain's rate. ``scan_en`` stays low for at least 16 ns before
  it rises again.
* ``core_rst_n`` and ``pclk_rst_n`` are set during shift and held through the capture
  pulses.

The two OCCs pulse independently, so data launched in one domain and captured in the
other has no fixed timing, and the patterns must mask such captures.

A pattern that tests the data paths holds both reset pins high from before the load until
after the unload, and changes them only while every clock is stopped. In test mode each reset
pin reaches its registers directly, so a pin held low makes its domain capture its reset
values, and the gates whose enables include the reset open on every pulse.

``scan_en`` is also the test enable of every clock gate. In shift it opens every gate, so
the chains shift through gated and ungated flops alike. In capture ``scan_en`` is low and
the gates work as in func mode, so the enable paths are tested at speed by the two
pulses. ``test_mode`` does not reach the gates.

Scan enable timing
~~~~~~~~~~~~~~~~~~

``make check-scan-enable`` times ``scan_en`` from its pin to every load, at both corners,
against the bounds that the Specification derives from the capture protocol under Scan
enable timing.

.. list-table:: ``scan_en`` slack against its bounds in the clean run of f950713 (ps)
   :header-rows: 1
   :widths: 26 12 16 16 16

   * - Loads
     - Pins
     - Latest fall, slow
     - Latest rise, slow
     - Earliest, fast
   * - ``core_clk`` SE pins
     - 4,317
     - 1,420.1
     - 2,387.4
     - 62.5
   * - ``core_clk`` gates' test enables
     - 8
     - 1,469.7
     - 2,517.0
     - 334.1
   * - ``core_clk`` OCC test mux
     - 2
     - 1,846.0
     - 2,907.1
     - 302.2
   * - ``core_clk`` OCC synchronizer
     - 1
     - 9,918.4
     - no bound
     - 291.4
   * - ``pclk`` SE pins
     - 9,324
     - 1,330.4
     - 1,943.2
     - 139.1
   * - ``pclk`` gates' test enables
     - 41
     - 1,524.7
     - 2,113.3
     - 298.9
   * - ``pclk`` OCC test mux
     - 2
     - 1,807.5
     - 2,437.4
     - 270.9
   * - ``pclk`` OCC synchronizer
     - 1
     - 9,235.6
     - no bound
     - 304.9

Every latest slack is smaller at the slow corner and every earliest slack at the fast
one, so the table gives the worse corner of each.

OCC simulations
~~~~~~~~~~~~~~~

``make dft`` simulates each OCC in the final netlist twice, once with the slow SDF on its
late delays and once with the fast SDF on its early delays, with the timing checks of the
cell models on. Each run passes through functional mode, shift and 12 capture requests at
different phases of the fast clock, with the other domain's fast clock held low while one
domain captures. A run passes only when all of the following hold:

* The SDF gives a delay of its own cell type for each of the 9 cells of the OCC, and the
  simulator reports every cell of the SDF matched and every cell delay applied.
* The OCC output lags its clock in functional mode, shift and capture.
* Each capture request gives exactly two pulses. Each pulse is high, and the output is low
  between them, for 40% to 60% of the fast period, and their rising edges are one period
  apart within 5%.
* No high or low time anywhere in the run is shorter than 40% of the fast period, so no
  runt pulse comes when shift is entered or left.
* Every timing-check violation falls on one of the 19 synchronizer first stages, which are
  listed by instance.

In the clean run of f950713 all four runs passed, with two pulses for each of the 12
requests. Every timing-check violation fell on a listed first stage. Both slow runs
reported a hold violation on ``u_link_reset.u_core_ack_sync.stage1``, and both fast runs
one on ``u_cfg_bridge.u_acknowledge_sync.stage1``. The first stage of the OCC's own
synchronizer (``u_scan_en_sync.stage1``) reported two setup violations in the slow run of
``u_occ_core`` and two hold violations in each of the fast run of ``u_occ_core`` and the
slow run of ``u_occ_pclk``. Both SDFs were annotated in full, with 84,091 of 84,091 cells
matched and every cell delay applied. The 609 wire delays left out of 250,942 are those
into the block's output pins. At the simulator's 1 ps resolution the ``core_clk`` period
of 0.8889 ns gives rising edges 0.888 ns apart.

.. list-table:: OCC simulations in the clean run of f950713, from ``build/dft/occ_<occ>_<corner>.log`` (ns)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - core, slow
     - core, fast
     - pclk, slow
     - pclk, fast
   * - narrowest high, capture
     - 0.446
     - 0.443
     - 0.503
     - 0.499
   * - narrowest low between the pulses
     - 0.442
     - 0.445
     - 0.497
     - 0.501
   * - rising edges apart
     - 0.888
     - 0.888
     - 1.000
     - 1.000
   * - narrowest high / low, entering shift
     - 0.444 / 0.444
     - 0.445 / 0.443
     - 0.501 / 0.499
     - 0.500 / 0.500
   * - narrowest high / low, leaving shift
     - 0.444 / 0.444
     - 0.445 / 0.443
     - 0.501 / 0.499
     - 0.500 / 0.500
   * - clock edge to OCC output, functional
     - 0.075
     - 0.042
     - 0.076
     - 0.043
   * - ``scan_clk`` edge to OCC output, shift
     - 0.187
     - 0.114
     - 0.184
     - 0.113
   * - clock edge to OCC output, capture
     - 0.114
     - 0.063
     - 0.114
     - 0.063

The 19 bad inputs of ``make dft-cases`` failed as they should in the same run. They
include an SDF that leaves cells of the OCC untimed, an OCC whose gate has no latch (at
zero delay and with the fast SDF), an OCC that gives three pulses (at zero delay, with
both SDFs and in the capture bench), a missing entry in the list of synchronizer first
stages, an SDF limit made huge, a timing-check report cut short, a clock gate enable made
a whole period late and a zero-delay capture with one unknown bit that no group masks. The
zero-delay OCC runs of ``make dft-occ-zero`` are not part of ``make dft``.

Timed capture
~~~~~~~~~~~~~

The OCC runs capture a state of zeros with the resets held. ``make dft`` therefore also
loads one pseudo-random pattern through the eight chains, gives one capture request to one
OCC with both reset pins held high, unloads the chains and compares every bit with the
same sequence at zero delay, once with each SDF and the timing checks on (runs record
"Timed capture through each OCC"). The other domain's fast clock stays low. Bits that the
other domain, the SRAM read data or the synchronizers between the domains can reach within
the two pulses are masked, because the pattern does not set them. On the netlist of
release 3.1 every masked bit of the ``pclk`` capture can be reached from the other domain,
and the bits that the SRAMs or the synchronizers reach are among them. Of the 555 masked
bits of the ``core_clk`` capture, 295 can be reached from the other domain, 328 from the
SRAM read data and 263 from the synchronizers, and a bit can be reached from more than one
of them.

.. list-table:: Timed capture in the clean run of f950713, equal at both corners
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - ``u_occ_core``
     - ``u_occ_pclk``
   * - bits of the capturing domain
     - 4,317
     - 9,324
   * - compared
     - 3,762
     - 8,621
   * - masked
     - 555
     - 703
   * - changed by the capture
     - 655
     - 2,318
   * - of them below a clock gate
     - 236
     - 793
   * - bits of the stopped domain, unloaded as loaded
     - 9,324
     - 4,317
   * - timing-check violations, slow / fast
     - 0 / 0
     - 0 / 0

Every compared bit was captured as at zero delay. With one pattern a domain, 31 of the 49
gates passed no capture pulse, and their banks captured nothing at speed: the gates of the
fault slots, six trace stages, four line counters, three of the packer's four first lines
and both queues of the decoder. No crossing between the domains and no SRAM is exercised
at speed, and the compare is against the zero-delay netlist, so a logic fault shared by
both runs is not seen.

Scan chains
~~~~~~~~~~~

.. list-table:: Chains, from ``flit_dll_scan_chains.txt`` of the clean run of f950713
   :header-rows: 1
   :widths: 10 36 16 14 24

   * - Chain
     - Ports
     - Domain
     - Flops
     - Output against input
   * - 0 to 2
     - ``scan_in[i]`` to ``scan_out[i]``
     - ``core_clk``
     - 1,439 each
     - inverted
   * - 3 to 6
     - ``scan_in[i]`` to ``scan_out[i]``
     - ``pclk``
     - 1,865 each
     - inverted
   * - 7
     - ``scan_in[7]`` to ``scan_out[7]``
     - ``pclk``
     - 1,864
     - not inverted

Scan is mux-D on the kit's SDFH flops, whose only output is inverting, so a chain of odd
length inverts from ``scan_in`` to ``scan_out``. ``scan_clk`` shifts all eight chains at
up to 100 MHz with ``test_mode`` and ``scan_en`` high. The OCC controller registers, the
synchronizer flops and the spare registers are not in the chains, and the SRAMs are
neither in the chains nor tested by logic of the block. ``scan_out[i]`` follows the last
flop of chain i in each mode, func included.

In the clean run of f950713 the scan shift simulation of ``make dft`` passed all eight
chains at zero delay and with each SDF, timing checks on, with no violation. Every flop of
the description held its expected bit at each of the last 64 shifts. The description has
not been read by an ATPG tool. The capture path from D into the scan flops is simulated
only by the timed capture of one pattern (see `Timed capture`_).

A fault that holds a clock gate open (its enable or latch stuck at 1) changes no register,
because each gated bank also loads only under its own enable, so scan cannot test it. Such
faults are redundant, two or more for each gate. A fault that shuts a gate is seen in
capture.

Pins
----

.. list-table:: Signal pins by edge, region from the floorplan settings, place from ``flit_dll.pins`` of the clean run of f950713 (equal to release 1.1's)
   :header-rows: 1
   :widths: 9 8 17 22 44

   * - Edge
     - Layer
     - Region (um)
     - Placed (um)
     - Pins
   * - north
     - M5
     - x 0 to 92.3
     - x 63.3 to 88.0, ``core_clk`` at 68.41
     - ``core_clk``, ``host_in_*`` and ``host_out_*`` (135)
   * - north
     - M5
     - x 325.4 to 404.7
     - x 325.4 to 356.7
     - ``trace_*`` (276)
   * - south
     - M5
     - x 119.4 to 304.0
     - x 142.0 to 267.0, ``pclk`` at 266.99
     - ``pclk``, ``pipe_tx_*`` (259)
   * - south
     - M5
     - x 325.4 to 404.7
     - x 326.0 to 359.2
     - ``pipe_rx_*``, ``pipe_phy_ready`` (259)
   * - west
     - M4
     - y 0 to 61.4
     - y 0.7 to 61.3
     - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``, ``scan_clk``,
       ``core_rst_n``, ``pclk_rst_n`` (21)
   * - east
     -
     -
     -
     - none

Signal pins are spaced at least 0.096 um apart. Each clock pin keeps its fixed place on
its edge. Its OCC is placed at the centroid of the sinks that it clocks, each clock gate
counted once, which in release 3.1 is about 58 um inside the north edge for ``core_clk``
and 50 um inside the south edge for ``pclk``.

Power
-----

The supply pins are the top straps of the block's grid on M8 and M9, which carry the
supply alone. Signals are routed up to M7.

.. list-table:: Supply straps on M8 and M9 in the final DEF of the clean run of f950713, 1.6 um wide, 21.6 um pitch per net
   :header-rows: 1
   :widths: 10 18 10 10 26 26

   * - Layer
     - Direction
     - Net
     - Straps
     - Center of the first (um)
     - Extent (um)
   * - M9
     - north-south
     - VSS
     - 19
     - x 3.08
     - y 1.07 to 135.28
   * - M9
     - north-south
     - VDD
     - 19
     - x 5.68
     - y 1.07 to 135.28
   * - M8
     - east-west
     - VSS
     - 7
     - y 3.08
     - x 1.08 to 403.65
   * - M8
     - east-west
     - VDD
     - 6
     - y 5.68
     - x 1.08 to 403.65

Below the top straps the grid has rails on M1 and M2, straps on M5 and M6 at 5.4 um and
on M7 at 10.8 um, and M5 straps at 2.7 um over the macros.

.. list-table:: Power at the workload, slow corner, in the sign-off of the clean run of f950713 (mW)
   :header-rows: 1
   :widths: 60 40

   * - Group
     - Power
   * - Total
     - 98.94
   * - Logic (total less SRAMs)
     - 27.30
   * - Clock cells
     - 4.63
   * - Sequential
     - 12.65
   * - Combinational
     - 10.03
   * - SRAMs (Liberty and stated macro power)
     - 71.64
   * - Leakage
     - 1.53

The spare cells only leak, 2.87 uW in all by the instance power of sign-off (Specification,
Spare cells, Cost).

In the sign-off of the clean run the static drop at the workload's power was 2.68%
(16.9 mV) on VDD and 2.45% (15.4 mV) on VSS, against the specification's 3% per rail, both
worst at a transmit FIFO macro. Sign-off feeds each net at its pins on the highest layer,
so this figure holds with each M9 strap of both nets at the supply. The chip's grid
therefore has 0.32% (about 2.0 mV at 0.63 V) from its supply to the block's M9 straps.

SRAM estimates
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 24 8 38

   * - Instances
     - Macro
     - Count
     - Clocks
   * - ``u_script_engine.u_template_store.u_macro``
     - fakeram7_256x256
     - 1
     - ``core_clk``
   * - ``u_script_engine.u_command_list.u_macro``
     - fakeram_256x64
     - 1
     - ``core_clk``
   * - ``u_tx_fifo.u_bank0`` to ``u_bank3`` (``u_macro``)
     - fakeregfile_64x64
     - 4
     - write ``core_clk``, read ``pclk``
   * - ``u_replay_store.u_bank0`` to ``u_bank3`` (``u_macro``)
     - fakeram7_256x256
     - 4
     - ``pclk``

The SRAM timing views are typical only. They serve both corners and are derated by 10%
early and late in the constraints of each mode. The paths into and out of the SRAMs, the
arcs of the timing models through one, and the SRAM power are therefore estimates.

The FIFO macros are written under ``core_clk`` and read under ``pclk``. Their view has no
arc from the write clock to the read data, and ``pclk`` reads a word only under a
synchronized write pointer that covers it, so the words need no exception.

The SRAM power of 71.64 mW has two parts. 41.14 mW is the kit's Liberty power of the ten
macros at the workload. Nearly all of it is clock pin power, because the kit's SRAM models
charge 1.345 pJ on every edge of a macro clock, enabled or not, and the SRAM clocks are
not gated. That is 2.69 mW for a clock pin at ``pclk`` and 3.03 mW at ``core_clk``, about
39.7 mW for the fourteen clock pins. The other 30.50 mW is the macro power that the
specification states for the drop analysis (5.0 mW for each fakeram7_256x256, 1.5 mW for
the fakeram_256x64 and 1.0 mW for each fakeregfile_64x64), which sign-off adds to each
instance on top of its Liberty power. Both parts estimate the same power, so the SRAM
figure counts the SRAM power about twice, and the static drop rests on it as well.

.. list-table:: SRAM power in the sign-off of the clean run of f950713, from the instance power of its power check (mW)
   :header-rows: 1
   :widths: 40 15 15 15

   * - Macros
     - Liberty
     - Added
     - Sign-off
   * - fakeram7_256x256, replay store (4, ``pclk``)
     - 11.29
     - 20.00
     - 31.29
   * - fakeram7_256x256, template store (``core_clk``)
     - 3.24
     - 5.00
     - 8.24
   * - fakeram_256x64, command list (``core_clk``)
     - 3.16
     - 1.50
     - 4.66
   * - fakeregfile_64x64, transmit FIFO (4, both clocks)
     - 23.45
     - 4.00
     - 27.45
   * - All ten
     - 41.14
     - 30.50
     - 71.64

Timing exceptions
-----------------

The capture constraints define ``core_clk_occ`` and ``pclk_occ`` with
``create_generated_clock`` (divide by 1 from ``core_clk`` and ``pclk``) on the mode mux
outputs ``u_occ_core.u_mode_mux.u_cell/Y`` and ``u_occ_pclk.u_mode_mux.u_cell/Y``, the
roots of the trees. The constraints of the sign-off modes hold no ``set_clock_groups`` and
no ``set_multicycle_path``. Each exception is a ``set_max_delay -ignore_clock_latency``
with a ``set_false_path -hold`` on the same paths, so hold is not checked on them. In
capture the crossings are written between ``core_clk_occ`` and ``pclk_occ``. In shift both
domains are clocked by ``scan_clk``, so the crossings are timed as single-clock paths. The
three modes hold 58 exceptions in the sign-off of the clean run. The checks named in
quotes are error messages of the ``link_reset`` unit testbench.

.. list-table::
   :header-rows: 1
   :widths: 10 17 17 8 24 24

   * - Modes
     - From
     - To
     - Bound (ps)
     - Reason
     - Backing
   * - func, capture
     - ``core_clk`` (``u_tx_fifo.write_gray``)
     - ``pclk`` (first stages of ``g_write_gray_sync``)
     - 888.9
     - Gray write pointer of the FIFO. Bits that arrive within one ``core_clk`` period
       land less than one ``pclk`` period apart, so the pointer seen is at most one step
       behind.
     - Synchronizers ``u_tx_fifo.g_write_gray_sync[0:3].u_sync``, check "write pointer
       jumped"
   * - func, capture
     - ``pclk`` (``u_tx_fifo.read_gray``)
     - ``core_clk`` (first stages of ``g_read_gray_sync``)
     - 888.9
     - Gray read pointer of the FIFO, as above.
     - Synchronizers ``u_tx_fifo.g_read_gray_sync[0:3].u_sync``, check "read pointer
       jumped"
   * - func, capture
     - ``core_clk`` (``u_cfg_bridge.request_toggle``)
     - ``pclk`` (``u_request_sync``)
     - 888.9
     - Request toggle of the register bridge.
     - Synchronizer ``u_cfg_bridge.u_request_sync``, check "request toggled twice"
   * - func, capture
     - ``core_clk`` (``held_write``, ``held_space``, ``held_address``,
       ``held_write_data``)
     - ``pclk`` (``lreg_write``, ``lreg_space``, ``lreg_address``, ``lreg_write_data``)
     - 888.9
     - Request fields held from the toggle until the acknowledge returns, taken two
       ``pclk`` periods at the earliest after the toggle reaches the synchronizer.
     - Data held under the handshake and taken under ``u_request_sync``, the assertion
       in ``cfg_bridge`` against a request while busy, checks "request fields lost" and
       "repeated or out of order"
   * - func, capture
     - ``pclk`` (``u_cfg_bridge.acknowledge_toggle``)
     - ``core_clk`` (``u_acknowledge_sync``)
     - 888.9
     - Acknowledge toggle of the register bridge.
     - Synchronizer ``u_cfg_bridge.u_acknowledge_sync``, check "acknowledge toggled with
       no request"
   * - func, capture
     - ``pclk`` (``u_cfg_bridge.held_read_data``)
     - ``core_clk`` (``u_cfg_bridge.read_data``)
     - 888.9
     - Read data held with the acknowledge toggle.
     - Data held under the handshake and taken under ``u_acknowledge_sync``, check "read
       returned"
   * - func, capture
     - ``core_clk`` (``u_link_reset.core_flag``, ``core_ack``)
     - ``pclk`` (``u_core_flag_sync``, ``u_core_ack_sync``)
     - 888.9
     - Flag and acknowledge of the core side of the four-phase link reset handshake.
     - Synchronizers ``u_link_reset.u_core_flag_sync`` and ``u_core_ack_sync``, checks
       that neither half leaves its reset before the other has entered
   * - func, capture
     - ``pclk`` (``u_link_reset.line_hold``, ``line_flag``, ``line_ack``)
     - ``core_clk`` (``u_line_hold_sync``, ``u_line_flag_sync``, ``u_line_ack_sync``)
     - 888.9
     - Hold, flag and acknowledge of the line side of the same handshake.
     - Synchronizers ``u_link_reset.u_line_hold_sync``, ``u_line_flag_sync`` and
       ``u_line_ack_sync``, the same checks
   * - func
     - ``core_rst_n``, asynchronous
     - ``core_clk``
     - 888.9
     - Asynchronous reset into its two-flop synchronizer.
     - Synchronizer ``u_core_reset.u_sync``
   * - func
     - ``pclk_rst_n``, asynchronous
     - ``pclk``
     - 1,000
     - Asynchronous reset into its two-flop synchronizer.
     - Synchronizer ``u_line_reset.u_sync``
   * - capture
     - ``core_rst_n``, ``pclk_rst_n``
     - ``core_clk_occ``, ``pclk_occ``
     - 6,000
     - In test mode the pins reach the registers directly. The tester sets them while it
       shifts and holds them through the capture pulses.
     - The capture protocol alone. The synchronizer is bypassed, and no testbench checks
       the pins through a capture.
   * - func, capture
     - ``scan_in[7:0]``
     - ``core_clk`` (``core_clk_occ``)
     - 888.9
     - The pins reach only scan inputs, which a low ``scan_en`` ignores.
     - ``scan_en`` held at 0 by case analysis, budget in shift
   * - func, capture
     - last flop of each chain, ``core_clk`` or ``pclk``
     - ``scan_out[7:0]``, against ``core_clk`` (``core_clk_occ``)
     - 888.9
     - ``scan_out`` is strobed only in shift. For chains 3 to 7 this is a path from
       ``pclk`` to ``core_clk``.
     - Budget in shift
   * - shift
     - functional inputs, ``core_rst_n``, ``pclk_rst_n``
     - ``scan_clk``
     - 6,000
     - The tester holds them while it shifts, and the scan flops take their scan inputs.
       6 ns is the window of a scan input.
     - ``scan_en`` held at 1 by case analysis
   * - shift
     - ``scan_clk``
     - functional outputs
     - 6,000
     - The tester does not strobe them in shift.
     - The test protocol

``make unit-tests`` runs the ``link_reset`` unit testbench with the ten others. It is part
of CI and of ``make signoff``, and in the clean run of f950713 all eleven passed. The
crossings check of sign-off, which holds each crossing to its listed scheme, passed in that
run (13 of 13 items), and the bench runs ``core_reset`` and ``pclk_reset`` also passed on
the final netlist in gate simulation.

The flow constraints, which synthesis and layout read, leave ``test_mode`` and ``scan_en``
free and hold exceptions that no sign-off mode has. A logically exclusive clock group of
``scan_clk`` against ``core_clk`` and ``pclk`` covers the OCC muxes, which pass one of them
at a time, and leaves ``scan_en`` into the OCC synchronizers (``u_occ_core.u_scan_en_sync``,
``u_occ_pclk.u_scan_en_sync``) untimed. A false path from ``test_mode`` covers a static
pin. The inferred clock-gating checks on the OCC test muxes are disabled, because the
tester moves ``scan_en`` only while both inputs of the mux are low. ``scan_en`` is bounded
to the SE pins, the gates' test enables and the OCC test muxes by the bounds of
`Scan enable timing`_, so that repair holds them. The sign-off modes fix both pins by case
analysis instead.

Spare cells
-----------

Clusters of spare cells are placed in the base layers, so that a later logic fix can be
made by changing metal alone (Specification, Spare cells). A cluster is 14 cells of the
kit's RVT library side by side in one row, and the block holds 157 of them. Release 3.1
uses none of them.

.. list-table:: Spare cells in the final DEF of the clean run of f950713
   :header-rows: 1
   :widths: 50 25 25

   * - Cell
     - In a cluster
     - In the block
   * - INVx2_ASAP7_75t_R
     - 2
     - 314
   * - BUFx2_ASAP7_75t_R
     - 1
     - 157
   * - NAND2x1_ASAP7_75t_R
     - 2
     - 314
   * - NOR2x1_ASAP7_75t_R
     - 2
     - 314
   * - AO21x1_ASAP7_75t_R
     - 1
     - 157
   * - OA21x2_ASAP7_75t_R
     - 1
     - 157
   * - AO22x1_ASAP7_75t_R
     - 1
     - 157
   * - XOR2x1_ASAP7_75t_R
     - 1
     - 157
   * - DFFASRHQNx1_ASAP7_75t_R
     - 1
     - 157
   * - TIEHIx1_ASAP7_75t_R
     - 1
     - 157
   * - TIELOx1_ASAP7_75t_R
     - 1
     - 157
   * - All
     - 14
     - 2,198

A coarse grid of 13 x 5 boxes over the core placed 51 clusters at the centroids of the
cells and ports of its boxes and 6 on free rows of boxes that held no cell at global
placement. A finer grid of 26 x 10 boxes placed 100 over the registers of the script
engine, the configuration decoder, the replay sequencer, the fault slots and the receive
status. On the placed layout a free spare of every kind lies within 33.2 um of every
standard cell and within 16.7 um of every register of those units, against the
specification's 40 um and 20 um (``make check-floorplan``). The flow writes
``reports/spares.txt`` beside its stages (``build/flow/reports/spares.txt``), one line per
cluster with its name, the centre of its row in um as placed before legalization, its cell
count and the grid box that placed it.

The cluster ``spare_NN`` (``spare_00`` to ``spare_156``) holds the cells
``spare_NN_<cell>_<index>``, such as ``spare_141_nor2x1_0``, and the ties
``spare_NN_tie_low`` and ``spare_NN_tie_high`` on the nets ``spare_NN_low`` and
``spare_NN_high``. Every logic input of a cluster is on its low tie. The register's D,
CLK and RESETN are on the low tie too, so it is held in reset with QN high, and its SETN
is on the high tie. No output of a spare has a load. The gates are marked dont_touch. The
register's clock pin is constant, so it is a sink of no tree and is in no scan chain.

The spares are ordinary instances of the kit's cells. They are in ``flit_dll.v``,
``flit_dll.spef``, both SDFs and the GDS like any other cell, and the routed count of
91,001 cells includes them. The abstract LEF shows none of them, since it obstructs every
layer over the outline. Chip-level lint and timing can list their open outputs and the 157
spare registers without a clock, which is expected. The spares take 236 um2, 0.44 points
of utilization, and only leak (2.87 uW in all).

A fix on the spares leaves the base layers as they are, but changes the mask of every
metal and via layer that its wires touch. The spares' pins are on M1, so the lowest layers
always change. A fix that adds, removes, moves or resizes no cell and keeps the clock
trees and pins gives the same LEF and ``flit_dll.pins``. The GDS, netlist, SPEF, SDFs,
timing models and stand-alone SDCs are written again and must be taken as a set. A fix
that uses a spare register must take its clock from a nearby leaf, which adds a sink to a
tree that a metal fix otherwise leaves as it is.

Known limitations
-----------------

* A core reset with ``pclk`` stopped leaves the host stream closed until ``pclk`` runs,
  because the decoder keeps ``host_in_ready`` low until it has seen the line half of the
  link reset held.
* The CRC generator and the FEC code are the project's own, since the base
  specification's flit CRC and FEC were not available. The block interoperates with the
  testbench's reference model, and interoperability with a real PCIe 6.0 link partner is
  not verified.
* The Ack/Nak field follows the base specification's flit-mode rules only as far as the
  Replay model states them.
* The two FEC check bytes of an interleave stand side by side in bytes 250 to 255, so a
  burst that reaches them can hit one interleave twice.
* Faults that hold a clock gate open are untestable by scan (see `Scan chains`_). The
  gates' enables are covered by the clock gate unit test and its 106 enable mutants
  instead.
* At speed, one pseudo-random pattern a domain has been captured in simulation (see
  `Timed capture`_). No ATPG tool has read the scan chain description, and fault coverage
  is not measured.
* The logic power at the workload is 27.30 mW, 0.92 mW under its goal of at most
  28.218 mW, so a fix that adds switching logic has little room.
* The ``pclk`` capture insertion is 342.2 ps against the specification's 350 ps, 7.8 ps of
  margin for any change to that tree.

Release history
---------------

Release 1.0 is the layout real-5, built by the flow at commit 3d09bb8. With it, an index
clear (``LINE_CONTROL.index_clear``) does not change the index of flits already
outstanding. With two clears while flits sent before the first are still outstanding,
those flits are replayed with wrong indices, so with release 1.0 the index is cleared only
with the window drained or once per window.

Release 1.1 adds exact index tracking for replays (Specification, Scripted flit index). It
is a functional ECO made by a script on the routed release 1.0 database. It adds 2,496
cells beside the replay sequencer (136 of them flops on ``pclk``), removes 276, and moves
or resizes no release 1.0 cell. The outline, the pins and their order, the power grid and
the clock trees are those of release 1.0, so every view keeps its interface, and the
timing models and stand-alone SDCs are written again from the ECO database. At commit
ee03a73, ``make eco-views`` writes its views to ``build/eco/flow/views``, and its scan
chain description lists the new flops in chains 4 and 5. The ``core_clk`` tree, the OCC
pulse widths and the static drop are unchanged from release 1.0.

Release 2.0 is release 1.1's function with the 49 clock gates, laid out again from
synthesis on release 1.1's outline, with every pin at its release 1.1 place and in its
order. Its views are written by ``make views`` at commit 3203982. Clean ``make signoff``
runs of f55ea54 and of 3203982 gave SIGNOFF PASS with 29 checks passed, and the release run
at 3203982 gave SIGNOFF PASS with 30 (runs record "Release 2.0"). It met setup with
+66.8 ps and hold with +14.8 ps, and its logic power of 27.82 mW was 83.8% of release 1.1's.
It carries no spare cells, and its script engine gives the double ``script_done`` pulse.

Release 2.1 is release 2.0's RTL laid out again from synthesis with the 162 spare clusters
in the base layers, on the same outline and pins (runs record "Release 2.1"). Its views
are written by ``make views``. The clean ``make signoff`` of db1702b gave SIGNOFF PASS
with 29 checks passed, and the release run at 1e3e0c2 gave SIGNOFF PASS with 30. It is the
base layout of release 2.2.

Release 2.2 is a metal-only ECO on the routed database of release 2.1, which removes the
double ``script_done`` pulse. The fix D = D(old) and not h in front of
``u_script_engine.state[2]`` uses ``spare_143_invx2_0`` and ``spare_143_nor2x1_0`` and
changes five nets on the masks M1, V1, M2, V2 and M3. Every cell, the clock trees, the
pins and the power grid of release 2.1 are kept (runs record "Release 2.2"). Its sign-off
on the build of db1702b after 66874b0 gave SIGNOFF PASS with 30 checks passed, and the
release run at ad59be0 gave SIGNOFF PASS with 31. Its views are written by ``make
eco-views`` at 8bf5552, the last commit that builds the ECO (``eco.mk``, ``eco/``,
``flow/metal_eco.tcl`` and ``signoff/flit_dll_metal.toml``).

Release 3.0 is a new layout from synthesis, on the outline of the earlier releases with
every pin at its release 1.1 place and in its order, and with the 162 spare clusters in
the base layers. Its RTL carries release 2.2's ``script_done`` fix and mends the packer,
so that a TLP held while the FIFO is full keeps its own burst's length and template lines
and a source's gap holds across that wait (Specification, Script engine and flit packing,
and runs record "Release 3.0"). The clean ``make signoff`` of 2c194cc stopped in ``make
check-clocks`` with the ``pclk`` capture insertion at 353.6 ps, where the ``pclk`` tree
had a seventh level. The tree stage now aims the trees at a slew of 48 ps, which took that
insertion to 343.5 ps. Its views are written by ``make views``. The clean ``make signoff``
of 8bf7b9a gave SIGNOFF PASS with 29 checks passed and every own check passing, and the
release run at 57f96b5 gave SIGNOFF PASS with 30. A clean ``make signoff`` of 8e79079 gave
the same figures, and the release run at 8886868 on its build gave SIGNOFF PASS with 30.

Release 3.1 is release 3.0's RTL with the replay sequencer mended (``rtl/replay_seq.sv``).
The replay timer restarts from 0 on every replay request, a replay chosen in the cycle of
its own request included. A full replay that the timer or ``force_replay`` requests in the
cycle of a NAK or selective NAK stands over it, so that cycle chooses no replay and the
full replay alone starts in the next cycle from the oldest outstanding flit
(Specification, Next-flit choice). Release 3.1 is a new layout from synthesis on release
3.0's outline, pins and pin order, made with release 3.0's flow, constraints and scripts,
and it carries 157 spare clusters in the base layers. Its views are written by ``make
views``. The clean ``make signoff`` of f950713, completed at 6ebf932 and 0865539 on the
same build, gave SIGNOFF PASS with 29 checks passed and every own check passing, and the
release run at 192bb86 on that build gave SIGNOFF PASS with 30 (runs record "Release
3.1").

The figures of release 1.0 in the table below come from the clean ``make signoff`` of
3d09bb8 (runs record "real-5 sign-off"), those of release 1.1 from the clean ``make
signoff-eco`` of cd50803 and the ECO build before it (runs records "Release 1.1 sign-off"
and "ECO 1"), those of release 2.0 from the clean ``make signoff`` of f55ea54 and its
repetition at 3203982 (runs record "Release 2.0"), those of releases 2.1 and 2.2 from the
clean ``make signoff`` of db1702b and, for release 2.2's sign-off figures, its sign-off on
that build after 66874b0 (runs records "Release 2.1" and "Release 2.2"), those of
release 3.0 from the clean ``make signoff`` of 8bf7b9a, and those of release 3.1 from the
clean ``make signoff`` of f950713.

.. list-table:: Figures that differ between releases
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 2.0
     - Release 2.1
     - Release 2.2
     - Release 3.0
     - Release 3.1
   * - Setup / hold slack, every mode and corner (ps)
     - +46.8 / +15.1
     - +43.7 / +15.1
     - +66.8 / +14.8
     - +65.9 / +9.7
     - +65.9 / +9.7
     - +72.1 / +11.1
     - +69.3 / +12.2
   * - ``pclk`` insertion, func / capture (ps)
     - 285.9 / 325.2
     - 286.2 / 325.5
     - 298.2 / 338.4
     - 303.6 / 344.0
     - 303.6 / 344.0
     - 304.5 / 343.5
     - 302.0 / 342.2
   * - ``core_clk`` insertion, func / capture (ps)
     - 221.7 / 262.2
     - 221.7 / 262.2
     - 255.0 / 294.6
     - 250.8 / 290.1
     - 250.8 / 290.1
     - 260.4 / 299.9
     - 270.2 / 310.2
   * - Skew, ``pclk`` / ``core_clk`` (ps)
     - 24.0 / 11.2
     - 22.9 / 11.2
     - 31.3 / 9.5
     - 17.9 / 10.6
     - 17.9 / 10.6
     - 29.1 / 26.0
     - 26.8 / 34.0
   * - ``pclk`` sinks
     - 9,232
     - 9,348
     - 9,348
     - 9,348
     - 9,348
     - 9,348
     - 9,348
   * - Clock gates, clock buffers
     - none
     - none, 355
     - 49, 629
     - 49, 632
     - 49, 632
     - 49, 598
     - 49, 576
   * - ``pclk`` scan chains (flops)
     - 1,842, 1,842, 1,842, 1,842, 1,840
     - 1,842, 1,897, 1,897, 1,848, 1,840
     - 1,865, 1,865, 1,865, 1,865, 1,864
     - 1,865, 1,865, 1,865, 1,865, 1,864
     - 1,865, 1,865, 1,865, 1,865, 1,864
     - 1,865, 1,865, 1,865, 1,865, 1,864
     - 1,865, 1,865, 1,865, 1,865, 1,864
   * - ``scan_en`` worst slack, falling, slow (ps)
     - 1,023.1 (``pclk`` SE)
     - 1,020.6 (``pclk`` SE)
     - 910.3 (``core_clk`` SE)
     - 1,335.8 (``pclk`` SE)
     - 1,335.8 (``pclk`` SE)
     - 1,292.5 (``core_clk`` SE)
     - 1,330.4 (``pclk`` SE)
   * - Spare cells, free
     - none
     - none
     - none
     - 2,268
     - 2,266
     - 2,268
     - 2,198
   * - Power at the workload, slow corner (mW)
     - 104.6
     - 104.8
     - 99.5
     - 99.7
     - 99.7
     - 99.1
     - 98.9
   * - Logic power, total less SRAMs (mW)
     - 33.0
     - 33.2
     - 27.82
     - 28.10
     - 28.10
     - 27.48
     - 27.30
   * - Static drop, worst rail
     - 2.71% (17.1 mV)
     - 2.71% (17.1 mV)
     - 2.68% (16.9 mV)
     - 2.69% (16.9 mV)
     - 2.69% (16.9 mV)
     - 2.68% (16.9 mV)
     - 2.68% (16.9 mV)

The clock buffers of releases 3.0 and 3.1 are counted as stated under `Clocks`_. The
counts of the earlier releases come from their own notes, which do not say how they were
counted, so that row may not compare like with like.
