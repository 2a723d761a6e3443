Integration notes
=================

flit_dll is delivered to chip integration as one hard ASAP7 block with a die of 404.73 x
136.35 um, ten SRAM macros, two functional clocks (``core_clk`` at 1.125 GHz and ``pclk``
at 1.0 GHz) and a scan clock. It is handed over once it signs off in the func, shift and
capture modes. The layout figures in this chapter come from real-5 (commit 3d09bb8, clean
make signoff), the layout of release 1.0, and the sign-off verdict is given in the README
under Status.

Release 1.1 is a functional ECO of real-5 (Specification, Scripted flit index), made by a
script on the routed release 1.0 database. It keeps the outline, the pins and their order,
the place and size of every release 1.0 cell, and the clock trees, and adds the new logic
in free sites beside the replay sequencer. At commit ee03a73, ``make eco-views`` writes its
views to ``build/eco/flow/views``, with the same files and formats as below. Where a
figure of this chapter differs for release 1.1, the section says so. The sources now hold
release 1.1's RTL, and ``make views`` builds the views of whatever layout the flow last
made from them.

Hand-off views
--------------

``make views`` writes the views to ``build/flow/views`` from the final database. They are
built again with each layout and are not committed. In real-5 (commit 3d09bb8, clean make
signoff) every view in the table was written, each stand-alone SDC was read back, and the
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
     - Final netlist, with the scan chains, clock trees and repair buffers.
   * - ``flit_dll.spef``
     - Parasitics extracted from the final layout.
   * - ``flit_dll_slow.sdf``, ``flit_dll_fast.sdf``
     - Delays of the final netlist with the extracted parasitics, one corner a file.
   * - ``flit_dll_scan_chains.txt``
     - Scan chain description, traced in the final netlist.

The timing models are written from the SDC of their mode without its
``set_driving_cell`` lines, because a driving cell would be counted into every arc of the
model. The SRAM layouts must be merged into the chip's GDS separately.

``flit_dll.pins`` begins with a header line. Each further line holds the pin, its edge, its
layer and the x and y of the pin in um, separated by tabs. The pins are listed edge by edge
(north, south, west) in order along the edge.

Each stand-alone SDC holds the clocks, case analysis, exceptions, drivers and loads of its
mode. Every port budget that the constraints count from the clock tree is written as a
number in ps, taken from the clock arrival of the built tree at the slow corner. Each file
is read back into a session of the final netlist alone, where it must give the clocks and
port delays of the session that wrote it (336 input and 609 output ports in every mode).
Because the numbers follow the tree, the files must be written again whenever the tree
changes.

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

.. list-table:: Insertion delay and skew, slow corner, extracted, from ``make check-clocks`` in real-5 (commit 3d09bb8, clean make signoff)
   :header-rows: 1
   :widths: 14 20 14 20 16

   * - Mode
     - Clock
     - Sinks
     - Insertion (ps)
     - Skew (ps)
   * - func
     - ``core_clk``
     - 4,337
     - 221.7
     - 11.2
   * - func
     - ``pclk``
     - 9,232
     - 285.9
     - 24.0
   * - capture
     - ``core_clk_occ``
     - 4,337
     - 262.2
     - 11.2
   * - capture
     - ``pclk_occ``
     - 9,232
     - 325.2
     - 24.0
   * - shift
     - ``scan_clk``
     - not measured
     - not measured
     - not measured

The insertion delay is the late arrival at a sink, counted from the clock pin with the OCC
included. The skew is the spread of the midpoints between early and late arrival over the
registers and the SRAM clock pins. The specification's limits are 350 ps and 80 ps per
domain in func and capture. Capture takes the longer way through the OCC (gate and test
mux), so it sets the insertion, and ``pclk_occ`` has 24.8 ps left.

The OCC controller registers (the ``scan_en`` synchronizer, ``scan_en_last`` and
``pulse_state`` of ``u_occ_core`` and ``u_occ_pclk``) are left out of the skew figure.
They run on the port clock ahead of the OCC, because they open and close its gate, and
they feed only that gate. The skew figure of sign-off counts them and read 221 ps in the
real-5 sign-off run, where its clocks check passed.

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

OCC simulations
~~~~~~~~~~~~~~~

``make dft`` simulates each OCC in the final netlist twice, once with the slow SDF on its
late delays and once with the fast SDF on its early delays. Each run passes through
functional mode, shift and 12 capture requests at different phases of the fast clock. A
run passes only when all of the following hold:

* The SDF gives a delay of its own cell type for each of the 9 cells of the OCC, and the
  simulator reports every cell of the SDF matched and every cell delay applied.
* The OCC output lags its clock in functional mode, shift and capture.
* Each capture request gives exactly two pulses. Each pulse is high, and the output is low
  between them, for 40% to 60% of the fast period, and their rising edges are one period
  apart within 5%.
* No high or low time anywhere in the run is shorter than 40% of the fast period, so no
  runt pulse comes when shift is entered or left.

In real-5 (commit 3d09bb8, clean make signoff) all four runs passed, with two pulses for
each of the 12 requests. Both SDFs were annotated in full, with 78,484 of 78,484 cells
matched and every cell delay applied. The 609 wire delays left out of 241,532 are those
into the block's output pins. At the simulator's 1 ps resolution the ``core_clk`` period of
0.8889 ns gives rising edges 0.888 ns apart.

.. list-table:: OCC simulations of real-5 (commit 3d09bb8, clean make signoff), from ``build/dft/occ_<occ>_<corner>.log`` (ns)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - core, slow
     - core, fast
     - pclk, slow
     - pclk, fast
   * - narrowest high, capture
     - 0.448
     - 0.444
     - 0.503
     - 0.498
   * - narrowest low between the pulses
     - 0.440
     - 0.444
     - 0.497
     - 0.502
   * - rising edges apart
     - 0.888
     - 0.888
     - 1.000
     - 1.000
   * - narrowest high / low, entering shift
     - 0.445 / 0.443
     - 0.444 / 0.444
     - 0.500 / 0.500
     - 0.500 / 0.500
   * - narrowest high / low, leaving shift
     - 0.445 / 0.443
     - 0.444 / 0.444
     - 0.500 / 0.500
     - 0.500 / 0.500
   * - clock edge to OCC output, functional
     - 0.075
     - 0.042
     - 0.073
     - 0.040
   * - ``scan_clk`` edge to OCC output, shift
     - 0.176
     - 0.107
     - 0.180
     - 0.110
   * - clock edge to OCC output, capture
     - 0.113
     - 0.062
     - 0.109
     - 0.061

The bad inputs of ``make dft-cases`` failed in the same run. They include an SDF that
leaves cells of the OCC untimed, an OCC whose gate has no latch (at zero delay and with
the fast SDF) and an OCC that gives three pulses (at zero delay and with both SDFs). The
simulations have no timing checks, so setup and hold inside the OCC rest on static timing. The zero-delay runs of ``make dft-occ-zero``
were not part of this run.

Scan chains
~~~~~~~~~~~

.. list-table:: Chains of real-5 (commit 3d09bb8, clean make signoff), from ``flit_dll_scan_chains.txt``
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
     - 1,842 each
     - not inverted
   * - 7
     - ``scan_in[7]`` to ``scan_out[7]``
     - ``pclk``
     - 1,840
     - not inverted

Scan is mux-D on the kit's SDFH flops, whose only output is inverting, so a chain of odd
length inverts from ``scan_in`` to ``scan_out``. ``scan_clk`` shifts all eight chains at
up to 100 MHz with ``test_mode`` and ``scan_en`` high. The OCC controller registers and
the synchronizer flops are not in the chains, and the SRAMs are neither in the chains
nor tested by logic of the block. ``scan_out[i]`` follows the last flop of chain i in
each mode, func included.

In the same run the scan shift simulation of ``make dft`` passed all eight chains at zero
delay, and every flop of the description held its expected bit at each of the last 64
shifts. The description has not been read by an ATPG tool, and the capture path from D
into the scan flops has not been simulated.

Pins
----

.. list-table:: Signal pins by edge, region from the floorplan settings, place from ``flit_dll.pins`` of real-5 (commit 3d09bb8, clean make signoff)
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

Signal pins are spaced at least 0.096 um apart. Each clock pin is placed at the centroid
of its sinks along its edge. Its OCC is placed at the centroid of the same sinks, about
60 um inside the edge. The place of each pin is listed in ``flit_dll.pins``.

Power
-----

The supply pins are the top straps of the block's grid on M8 and M9, which carry the
supply alone. Signals are routed up to M7.

.. list-table:: Supply straps of real-5 (commit 3d09bb8, clean make signoff), 1.6 um wide, 21.6 um pitch per net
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

In the real-5 sign-off run the static drop at the workload's power (104.6 mW at the slow
corner) was 2.71% (17.1 mV) on the worst rail, against the specification's 3% per rail.
Sign-off feeds each net at its pins on the highest layer, so this figure holds with each
M9 strap of both nets at the supply. The chip's grid therefore has 0.29% (about 1.8 mV
at 0.63 V) from its supply to the block's M9 straps.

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
arcs of the timing models through one, and the SRAM power are therefore estimates. Of the
104.8 mW in the release 1.1 sign-off run, 71.6 mW is SRAM power, in two parts (runs
record "Census of release 1.1"). 41.1 mW is the kit's Liberty power of the ten macros at
the workload. Nearly all of it (39.7 mW) is clock pin power, because the kit's SRAM models
charge 1.345 pJ on every edge of a macro clock, enabled or not, and the SRAM clocks are
not gated. The other 30.5 mW is the macro power that the specification states for the
drop analysis (5.0 mW for each fakeram7_256x256, 1.5 mW for the fakeram_256x64 and 1.0 mW
for each fakeregfile_64x64), which sign-off adds to each instance on top of its Liberty
power. Both parts estimate the same power, so the SRAM figure is high, and the static drop
rests on it as well.

.. list-table:: SRAM power in the release 1.1 sign-off run (mW)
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
     - 3.26
     - 5.00
     - 8.26
   * - fakeram_256x64, command list (``core_clk``)
     - 3.16
     - 1.50
     - 4.66
   * - fakeregfile_64x64, transmit FIFO (4, both clocks)
     - 23.44
     - 4.00
     - 27.44 The FIFO macros are written under
``core_clk`` and read under ``pclk``. Their view has no arc from the write clock to the
read data, and ``pclk`` reads a word only under a synchronized write pointer that covers
it, so the words need no exception.

Timing exceptions
-----------------

The capture constraints define ``core_clk_occ`` and ``pclk_occ`` with
``create_generated_clock`` (divide by 1 from ``core_clk`` and ``pclk``) on the mode mux
outputs ``u_occ_core.u_mode_mux.u_cell/Y`` and ``u_occ_pclk.u_mode_mux.u_cell/Y``, the
roots of the trees. The constraints of the sign-off modes hold no ``set_clock_groups``
and no ``set_multicycle_path``. Each exception is a ``set_max_delay -ignore_clock_latency``
with a ``set_false_path -hold`` on the same paths, so hold is not checked on them. In
capture the crossings are written between ``core_clk_occ`` and ``pclk_occ``. In shift both
domains are clocked by ``scan_clk``, so the crossings are timed as single-clock paths. The
checks named in quotes are error messages of the ``link_reset`` unit testbench.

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

``make unit-tests`` runs the ``link_reset`` unit testbench with the nine others, outside
CI, and all ten passed (runs/unit-tests.rst). The crossings check of sign-off, which holds
each crossing to its listed scheme, passed in the real-5 sign-off run, where the bench runs
``core_reset`` and ``pclk_reset`` also passed on the final netlist in gate simulation.

The flow constraints, which synthesis and layout read, hold two exceptions that no
sign-off mode has. A logically exclusive clock group of ``scan_clk`` against ``core_clk``
and ``pclk`` covers the OCC muxes, which pass one of them at a time, and leaves
``scan_en`` into the OCC synchronizers (``u_occ_core.u_scan_en_sync``,
``u_occ_pclk.u_scan_en_sync``) untimed. A false path from ``test_mode`` covers a static
pin. The sign-off modes fix both pins by case analysis instead.

Release 1.1
-----------

The ECO of release 1.1 adds 2,496 cells beside the replay sequencer (136 of them flops on
pclk) and removes 276, and moves or resizes no release cell. The outline, the pins and
their order, the power grid and the clock trees are those of release 1.0, so every view
keeps its interface, and the timing models and stand-alone SDCs are written again from the
ECO database by ``make eco-views``. In the clean build of commit 9eed367 the figures that
differ from the rest of this chapter were:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.0
     - Release 1.1
   * - pclk insertion, func / capture
     - 285.9 / 325.2 ps
     - 286.2 / 325.5 ps
   * - pclk skew
     - 24.0 ps
     - 22.9 ps
   * - pclk sinks
     - 9,232
     - 9,348
   * - pclk scan chains
     - 4 x 1,842 and 1,840 flops
     - 1,842, 1,897, 1,897, 1,848 and 1,840 flops
   * - ``scan_en`` worst slack (pclk SE, fall, slow)
     - 1,023.1 ps
     - 1,020.6 ps
   * - Power at the workload (slow corner)
     - 104.6 mW
     - 104.8 mW

The core_clk tree, the OCC pulse widths and the static drop are unchanged. The scan chain
description in ``build/eco/flow/views`` lists the new flops in chains 4 and 5.

Release 2.0
-----------

Release 2.0 is release 1.1's function with 49 clock gates (Specification, Clock gating),
laid out again from synthesis. Its abstract is release 1.1's: the outline, every pin's
shape, layer and place, and the pin order are equal, and the LEF and ``.pins`` that
``make views`` writes were equal to release 1.1's byte for byte. The power grid and the
macro places follow from the same floorplan scripts. Every view is written again by
``make views`` from the release 2.0 database. The figures that differ from the rest of
this chapter come from the clean ``make signoff`` of commit f55ea54:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.1
     - Release 2.0
   * - pclk insertion, func / capture
     - 286.2 / 325.5 ps
     - 298.2 / 338.4 ps
   * - core_clk insertion, func / capture
     - 221.7 / 262.2 ps
     - 255.0 / 294.6 ps
   * - Skew, pclk / core_clk
     - 22.9 / 11.2 ps
     - 31.3 / 9.5 ps
   * - Clock gates, clock buffers
     - none, 355
     - 49 ICGx8DC, 629
   * - pclk scan chains
     - 1,842, 1,897, 1,897, 1,848 and 1,840 flops
     - 1,865, 1,865, 1,865, 1,865 and 1,864 flops
   * - ``scan_en`` worst slack (pclk SE, fall, slow)
     - 1,020.6 ps
     - 913.7 ps (the gates' test enables 1,020.8 ps)
   * - Power at the workload (slow corner), of which SRAMs
     - 104.8 mW, 71.6 mW
     - 99.5 mW, 71.6 mW
   * - Static drop, worst rail
     - 2.71%
     - 2.68%

A gate's clock pin is reached earlier than its bank by the gate and the leaf buffers below
it, about 80 ps, which the insertion figures count to the registers. The OCC pulse widths
and the timed OCC and scan shift simulations are in the runs record "Timed DFT runs with
timing checks on".

Known limitations
-----------------

* Release 1.0 only: an index clear (``LINE_CONTROL.index_clear``) does not change the
  index of flits already outstanding. With two clears while flits sent before the first
  are still outstanding, those flits are replayed with wrong indices, so with release 1.0
  the index is cleared only with the window drained or once per window. Release 1.1 has
  no such rule.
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
