Specification
=============

flit_dll is the data link layer of the emulated PCIe 6.0 endpoint in the x4 exerciser. It
packs scripted TLPs into 256-byte flits, adds the data link bytes, the CRC and the FEC,
injects programmed faults, keeps 128 flits for replay, and checks, corrects and traces
every received flit. It is one flat block with two functional clock domains: the core
domain (``core_clk``, 1.125 GHz), which takes configuration from the host stream and runs
the script engine, and the line domain (``pclk``, 1.0 GHz), which transmits, receives and
replays flits. The ports, packets and registers are in :doc:`interface`.

.. toctree::
   :maxdepth: 1

   interface
   replay_model
   design_review
   integration

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Unit
     - Domain
     - Function
   * - ``cfg_decoder``
     - core
     - Parses host packets, holds the core registers, writes the template store and
       command list, sends line-space accesses through ``cfg_bridge``, returns responses
       and event records.
   * - ``script_engine``
     - core
     - Steps the command list, runs four traffic sources with their own pacing, and packs
       their TLPs into flit payloads (``flit_packer``) written to ``tx_fifo``. Owns the
       template store and the command list.
   * - ``cfg_bridge``
     - both
     - Request and acknowledge crossing for line registers and fault slots, with held
       data and toggle synchronizers.
   * - ``tx_fifo``
     - both
     - Eight-flit crossing on four 64x64 two-clock macros with Gray flit pointers.
   * - ``link_reset``
     - both
     - Resets ``tx_fifo`` and ``cfg_bridge`` as one unit, see `Resets`_.
   * - ``replay_seq``
     - line
     - Sequence window, store slots, Ack/Nak handling, selective and full replay, replay
       timer and the next-flit choice.
   * - ``replay_store``
     - line
     - 128 flits of eight beats in four 256x256 macros.
   * - ``tx_line``
     - line
     - Source select, data link bytes, CRC, FEC, fault injection (``fault_inject``) and
       the PIPE output register.
   * - ``rx_line``
     - line
     - Input register, FEC syndromes and correction, CRC check with the correction folded
       in, sequence check, Ack/Nak decode, the Ack/Nak to send back, and the trace.
   * - ``line_regs``
     - line
     - Line control, status, counters and access to the fault slots.
   * - ``occ``
     - each
     - On-chip clock controller at each fast clock root.

Flit format
-----------

A flit is 256 bytes sent as eight 256-bit beats. Beat k holds bytes 32k to 32k+31, and
byte 32k+i is in bits 8i+7 to 8i of the beat.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bytes
     - Content
   * - 0 to 235
     - TLP payload, 59 dwords. Dword d is bytes 4d to 4d+3, byte 4d in its bits 7 to 0.
   * - 236
     - Flit type: 0x00 idle, 0x01 payload.
   * - 237, 238
     - Sequence number: byte 237 holds bits 7 to 0, byte 238 bits 1 to 0 hold bits 9 to 8.
       Idle flits carry 0.
   * - 239
     - Ack/Nak type in bits 1 to 0: 0 none, 1 Ack, 2 NAK, 3 selective NAK.
   * - 240, 241
     - Ack/Nak sequence number, laid out as bytes 237 and 238.
   * - 242 to 249
     - CRC over bytes 0 to 241, most significant byte first.
   * - 250 to 255
     - FEC check symbols, two for each of three interleaves.

Unused bits of bytes 238, 239 and 241 are sent as 0 and ignored on receive. An idle flit
has a zero payload.

CRC
~~~

The CRC is 64 bits with the generator 0x42F0_E1EB_A9EA_3693 (the x^64 term implied). The
message is bytes 0 to 241 in order, each byte most significant bit first. The register
starts at all ones, is shifted left one bit a message bit (the feedback bit is the
register's bit 63 XOR the message bit, and the generator is XORed in when it is 1), and is
neither reflected nor inverted at the end. Byte 242 holds CRC bits 63 to 56 and byte 249
bits 7 to 0. Because the CRC is linear, the receive path adds the CRC of the corrected
error pattern to the CRC of the received bytes instead of computing it again.

FEC
~~~

The FEC is three interleaved codes over GF(2^8) with the primitive polynomial
x^8 + x^4 + x^3 + x^2 + 1 and alpha = 0x02. Interleave i (0, 1 or 2) takes the flit bytes
j < 250 with j mod 3 = i in increasing order as symbols c_0 to c_(n-1), with n = 84 for
interleave 0 and 83 for the others, and its check bytes p = byte 250 + 2i and q = byte
251 + 2i as symbols c_n and c_(n+1). A codeword has both syndromes zero:

* S0 = c_0 + c_1 + ... + c_(n+1)
* S1 = c_0 + alpha c_1 + ... + alpha^(n+1) c_(n+1)

The transmitter computes D0 and D1, the two sums over the data symbols, and then
q = (D1 + alpha^n D0) / (alpha^n (1 + alpha)) and p = D0 + q.

The receiver computes both syndromes of each interleave. Both zero means no error. Both
non-zero with S1 / S0 = alpha^k for a position k within the codeword means one symbol
error of value S0 at position k, which is corrected. Anything else is uncorrectable. The
code corrects one symbol an interleave, so a burst of up to three consecutive bytes within
bytes 0 to 249 is corrected. The two check bytes of an interleave stand side by side in
bytes 250 to 255, so a burst that reaches them can hit one interleave twice.

The CRC generator and the FEC code are the project's own. The base specification's flit
CRC and FEC were not available, so matching them is not verified: the block interoperates
with the testbench's reference model, not yet with a real PCIe 6.0 link partner.

Sequence numbers
~~~~~~~~~~~~~~~~

Payload flits are numbered 1 to 1023, and 0 is skipped: the number after 1023 is 1. A
window distance is counted in this numbering, so the distance from a to b is b - a when
b is not below a and b - a + 1023 otherwise. The number before 1 is 1023, so a NAK sent
before any flit has been accepted names 1023. The transmitter and the receiver both start
at 1 after a line reset. The Ack/Nak field follows the base specification's flit-mode
rules only as far as :doc:`replay_model` states them.

Transmit path
-------------

Next-flit choice
~~~~~~~~~~~~~~~~

``replay_seq`` chooses the next flit once per flit boundary, in one pclk cycle, window
compare included:

1. full replay, in progress or requested (by a NAK, the replay timer or
   ``LINE_CONTROL.force_replay``)
2. selective replay, requested by a selective NAK whose flit is outstanding
3. a scripted flit from the FIFO, if one is complete there and fewer than 128 flits are
   outstanding
4. an idle flit, if the receiver has a new Ack or a NAK waiting to be sent
5. nothing: the transmitter is quiet and the choice is made again next cycle

A full and a selective replay request replace each other, and the later one stands. A NAK
or ``force_replay`` cancels a pending selective replay, and a selective NAK whose flit is
outstanding cancels a full replay that is requested or under way, one requested by
``force_replay`` or the timer included. When both are requested in one cycle, the full
replay stands. The flit on the line is completed in every case.

A NAK, and a selective NAK whose flit is outstanding, act in the choice of their own
cycle, so that a replay can start in that cycle. Every other field, an Ack or a selective
NAK whose flit is not outstanding, acts at the edge after the choice. A timer expiry or a
``force_replay`` also acts at the edge after the choice, and its cycle chooses no replay,
so a NAK of the same cycle gives way and the full replay alone starts in the next cycle,
from the oldest outstanding flit.

Every flit carries the receiver's current Ack/Nak field, so a payload flit repeats the
standing Ack until the field changes. An idle flit is sent only for a field that has not
been sent yet, and a NAK is sent in one flit only.

In the cycle of the choice the first read address is presented, to the FIFO for a
scripted flit or to the replay store for a replay. The eight beats are then read in eight
consecutive cycles. The replay rules (which flits a NAK releases and replays, the timer,
what happens to a replay when another NAK arrives) are in :doc:`replay_model`.

A scripted flit gets the next sequence number, the next store slot from a 7-bit slot
counter, and the next scripted flit index. Its payload beats are written to the replay
store in the cycle after the FIFO's output register holds them, without data link bytes,
CRC and FEC, which are computed again on every transmission because the Ack/Nak field
changes. Store bank b holds beats 2b and 2b + 1 (bank = beat[2:1]) at address
{slot, beat[0]}. The write of a flit's beats 6 and 7 and the first reads of a replay
chosen right after it therefore fall in banks 3 and 0, and never meet in one bank.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - choice
     - Next-flit choice, first read address presented.
   * - read
     - Macro read (FIFO or replay store).
   * - output
     - FIFO or store output register. The replay store is written from the FIFO's output
       register here.
   * - T1
     - Source select (FIFO, store or zero for idle). Beat 7 takes the flit type, sequence
       number and the Ack/Nak field that the receiver offers (sampled here). Sequence
       faults.
   * - T2
     - CRC accumulation over beats 0 to 7 (bytes 0 to 241).
   * - T3
     - CRC inserted into beat 7. CRC faults.
   * - T4
     - FEC accumulation.
   * - T5
     - FEC inserted into beat 7. FEC faults. PIPE output register.

NAK to replay
~~~~~~~~~~~~~

The first replayed beat is at the PIPE output within 14 pclk cycles of the last input beat
of a flit that carries the NAK, when the transmitter is quiet at that time. Counted in pclk
edges from the cycle in which the last beat is at the pin:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Edges
   * - RX input register
     - 1
   * - FEC syndromes, correction, CRC with the correction folded in, sequence check, NAK
       decode, to the replay sequencer
     - 5
   * - next-flit choice, with the replayed flit's first store address presented
     - 1
   * - store output register
     - 1
   * - T1 to T5
     - 5
   * - total, against 14
     - 13

When a flit is on the line, the replay starts at its end, up to seven cycles later. When
the timer expires or ``force_replay`` arrives in the NAK's cycle, the full replay starts
a cycle later, at 14. No
stage is added on this path without taking it from another row.

Scripted flit index
~~~~~~~~~~~~~~~~~~~

A scripted flit gets its index in the cycle of its choice: the number of scripted flits
chosen since the last line reset or index clear, wrapping at 65536. An index clear takes
effect at the edge after the cycle in which the register write reaches the sequencer, so a
flit chosen in that cycle still gets the old count. Every replay, selective or full, carries
the index that the flit got when it was first sent, whatever clears, Acks, NAKs and replays
came in between. The fault slots match this index and the transmission number.

The sequencer keeps one bit for each store slot, set when the flit written into the slot
had index 0. A flit's index is then known from the oldest outstanding flit: it is the
distance back to the nearest flit with its bit set, or the oldest flit's index plus the
distance to the oldest flit when no set bit lies between them. The oldest flit's index is
kept in a register.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - State
     - Written
     - Read
   * - ``next_index`` (16 bits)
     - At the edge after a scripted choice (plus 1) or an index clear (0).
     - In the choice, as the index of a scripted flit.
   * - ``index_zero`` (128 bits)
     - At every edge while fewer than 128 flits are outstanding, bit of the next free slot:
       1 when ``next_index`` is 0. The last write before the slot is taken is the one at the
       edge after its flit's choice.
     - In the cycle after a field that releases flits, and in the output stage of a
       full-replay flit (bit of the next flit).
   * - ``release_pending``, ``release_count``
     - At the edge after an accepted Ack/Nak field: whether it released flits, and how
       many (k, 1 to 128).
     - In the next cycle.
   * - ``oldest_index`` (16 bits)
     - Every edge: ``next_index`` while no flit is outstanding, otherwise the index of the
       new oldest flit in the cycle after a release.
     - In the macro stage of a replay that starts at the oldest flit.
   * - ``search_slot`` (7 bits)
     - With the window's oldest slot, at the edge after an accepted field.
     - In the cycle after a release, as the rotation's amount.
   * - ``pointer_load``
     - At the edge after the macro stage of a full-replay flit.
     - In that flit's output stage.
   * - ``pointer_index`` (16 bits)
     - At the edge after the output stage of a full-replay flit: 0 if the next flit's bit
       is set, otherwise the flit's own index plus 1.
     - In the choice of the next flit of the full replay, six cycles later.

In the cycle after a release of k flits the new oldest slot is already in the window
register and in ``search_slot``, a copy of it that drives only the rotation. The 128 bits
are rotated so that bit i belongs to the flit i places before the
new oldest flit, and a priority tree finds the smallest such i with its bit set. If it is
below k, the new oldest flit's index is i; otherwise it is the old oldest index plus k.
Bits of slots that were never written are only searched beyond the first k places, where
their value is not used. A replay chosen in the cycle of a NAK reads this value in its
macro stage, which is the same cycle, so the NAK-to-replay bound is unchanged.

The search, the compare with k and the index multiplexer form the longest new path, from
the window's oldest slot register to ``oldest_index`` and the output index register. To
keep the increment for the next full-replay flit out of that cycle, ``pointer_index`` is
taken from the output index register a cycle later (``pointer_load``), and the next choice
of a full replay reads it six cycles after that. The bits are written from ``room``, a
register, and not from the choice, so the choice's own enable and the store address keep
their release 1.0 loads.

Release 1.0 kept the place of one index clear instead of the bits, so with two clears while
flits sent before the first were outstanding, those flits were replayed with wrong indices.
Release 1.1 changes only this bookkeeping: the choice, the window, the replay rules and the
pipeline are unchanged. The release 1.0 RTL synthesizes to 67,641 cells and 13,569
registers, and the release 1.1 RTL to 70,213 cells and 13,685 registers with the same
script. The 136 new registers are the 128 bits, ``search_slot`` and ``pointer_load``, with
the write decode, the rotation, the priority tree and the read of one bit, and the 20
registers of the old bookkeeping (``restart_valid``, ``restart_seq``, ``restart_distance``,
``clear_pending``) are removed.

The replay models in :doc:`replay_model` do not hold the index. The index never decides
which flit is chosen, released or replayed, nor when: it is data that travels with the
flit, so it cannot break ownership, order or progress, which are what the models check.
Its correctness is checked by simulation against references that keep the index of every
outstanding flit: the sequencer's unit test, with clears at random cycles (including while
flits from before an earlier clear are outstanding and with the window full), and the
top-level testbench's ``index_clear`` run.

Fault injection
~~~~~~~~~~~~~~~

The three fault classes act where :doc:`interface` (fault slots) says: a sequence fault
before the CRC, so the partner sees a well-formed flit out of order; a CRC fault after the
CRC and before the FEC, so FEC passes and CRC fails; an FEC fault after the FEC, which
emulates line errors. These are the link-layer error classes that an exerciser must inject
to test a partner's recovery, following "PCI Express Verification and Error Injection"
(PCI-SIG Developers Conference 2007), slides "Need for Error Injection" and "Phy Layer and
Link Layer Errors". A slot's fields are written to a shadow copy, and the arm write copies
the whole shadow into the live slot at the next flit boundary, so a slot never fires with
a mix of old and new fields. A slot matches the scripted flit index and the transmission
number, so a fault on the first transmission of a flit does not repeat on its replay
unless a second slot asks for it.

Receive path
------------

Beats are registered at the input. Each beat's CRC term (its contribution from a zero
register) and its FEC sums are formed in one stage and folded into the running values in
the next, so no stage holds more than about ten gates. After beat 7 the five stages are:
the CRC term of beat 7 and the complete syndromes; the logarithms of the syndromes and
the complete CRC; the error position of each interleave decoded to one bit per symbol,
and the corrected data link bytes; the correction decision and the CRC of the error
pattern; the CRC verdict, the sequence check and the Ack/Nak decode, registered into
``replay_seq``. The beats wait in a delay line until their flit's status is known, and then go to the
trace, corrected, eight in consecutive cycles.

A flit is good when no interleave is uncorrectable and the CRC of the corrected bytes 0 to
241 equals the corrected bytes 242 to 249. Only a good flit's Ack/Nak field is used. A
good payload flit is accepted when its sequence number is the expected one (E), dropped as
a duplicate when it is behind, and counted as a sequence error when it is ahead. A flit 1
to 512 numbers before E is behind, and one 1 to 510 numbers after E is ahead.

After a line reset the Ack/Nak field to send is none with sequence 0 until a flit is
accepted, apart from the one flit of a NAK. After its one flit a NAK gives way to ACK(E-1),
or to none with sequence 0 while no flit has been accepted since the line reset. A
duplicate makes the receiver send its field again. The rest of the receiver's answer
(Ack, NAK or selective NAK, and when each is sent) is in :doc:`replay_model`.

The cost of such recovery on a real link, and why an exerciser must provoke it, is
discussed in "The Impact of Bit Errors in PCI Express Links: The Painful
Realities of Low-Probability Events", in its paragraphs on data link layer NAKs and replay.

Script engine and flit packing
------------------------------

The script engine issues the commands of the range in order (see :doc:`interface`). Each
of four traffic sources runs one burst at a time: it offers a TLP when it has TLPs left
and its gap since its last TLP start has passed. The gap counts only the cycles in which
the packer advances, so it holds between TLP starts in the FIFO stream also across a flit
that waits for FIFO room. A source is idle, and can take its next burst, once its last TLP
has been picked and the packer's stage after the pick no longer holds that TLP. That stage
reads the burst's length and template line, and holds while beat 0 of a flit waits for
room, so every TLP is laid out with the fields of its own burst. The packer takes whole TLPs from the
offering sources in round-robin order, starting after the source served last, and lays
their dwords one after another into flit payloads of 59 dwords. A TLP may straddle two or
more flits. A flit is started when at least one TLP is offered and the FIFO has room for a
whole flit, and its eight beats are then written in eight consecutive core cycles. Payload
dwords that no offered TLP fills in time are NOPs (zero); they only stand between TLPs.
Bytes 236 to 255 are written as zero and filled by the line side.

With all four sources saturated the packer writes one flit every 8 core cycles (7.11 ns)
for every TLP length from 3 to 64 dwords, against one flit every 8 ns on the line. The
11% margin covers the two clocks' tolerance, so a saturated stream carries no idle flits.
Up to three short TLPs are merged into one 8-dword beat in a cycle, and each source keeps
the start of its template in registers, because a single-port template store delivers only
one line a cycle.

A script ends after its last command once every source is idle, or on an end command, or
when stopped. ``SCRIPT_STATUS.running`` is then 0, and an event record is sent if enabled.
The engine marks the end with a single-cycle ``script_done`` pulse to the decoder, exactly
one for every script, whether the script ends by itself or by a stop. This holds also for a
stop that arrives in the cycle in which the script finishes, and such a stop must not change
the state that the finishing step chose.

Resets
------

Each domain has its own reset pin and a two-flop reset synchronizer. Every control
register has a synchronous reset from its domain's synchronizer, because the kit's scan
flops have none. Data registers that a reset valid bit qualifies (pipeline beats, CRC and
FEC accumulators, the trace delay line) have no reset, and no output reads them before
their valid bit is set.
In test mode the synchronized resets are taken from the reset pins directly.

Each reset pin must be held low for at least four cycles of its clock. A reset acts at the
third edge of its clock after the pin falls, or at the fourth when the synchronizer takes
the fall an edge late, so it has acted before the pin rises. Until a core reset acts,
``host_in_ready`` can still be high, and a request not answered by then gets no response,
including one whose header is taken at that edge.

``tx_fifo`` and ``cfg_bridge`` span both domains and are reset as one unit by
``link_reset``. A reset of either domain raises that side's flag, and each side
synchronizes the other's flag. The line half goes into its hold first: at once on its own
reset, or at the next flit boundary when it takes the core side's flag, so a flit being
read from the FIFO is never cut. The core half is held only while it sees the line half
held, and the line half clears its Gray pointer and toggles four line cycles into its
hold, after the core half is held. Both flags follow a four-phase handshake, so a stale
acknowledge cannot release either half, and both halves restart with equal Gray pointers,
toggles and held data. A held write is therefore never repeated (design review R8).
After a core reset the decoder keeps ``host_in_ready`` low until it has seen the line
half held, so a script restarted at once cannot lose its first flits. This relies on a
running ``pclk``: with ``pclk`` stopped, a core reset leaves the host stream closed until
``pclk`` runs.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Effect
   * - core reset alone
     - The script stops and the core registers reset. ``host_in_ready`` and
       ``host_out_valid`` are low. A response on host out is cut. After the reset the
       decoder discards host words until one with ``host_in_first``. The FIFO and the
       bridge are reset as one unit, so the flits waiting in the FIFO are lost. The line
       side keeps running: it completes the flit on the line, sends no scripted flits,
       keeps acknowledging and replaying, and keeps its sequence window.
   * - pclk reset alone
     - The line side resets: sequence window, store slots, replay state, fault slots
       (disarmed), line registers and counters. The transmitter stops at once and the
       trace is quiet. The FIFO and the bridge are reset as one unit, so the flits waiting
       in the FIFO are lost, and line-space host accesses are answered LINE_DOWN. The
       script engine keeps running but sees no FIFO room. The packer drops the flit it is
       writing and every TLP begun in it, counts them in ``DROP_COUNT``, and starts again
       at beat 0 of a new flit with the next TLP of its sources. A TLP that began in a flit
       already in the FIFO and continues in the dropped flit is dropped as well.

No port accepts a transfer while the logic behind it is in reset: ``host_in_ready`` is low
during a core reset, received PIPE beats are ignored during a pclk reset, and
``pipe_tx_valid``, ``trace_valid`` and ``host_out_valid`` are low in their domain's reset.

Clocks and test
---------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
   * - ``core_clk``
     - port, north
     - 0.8889 ns
     - 27 / 8 ps
   * - ``pclk``
     - port, south
     - 1.000 ns
     - 30 / 8 ps
   * - ``scan_clk``
     - port, west
     - 10 ns, shift only
     - 300 / 8 ps

The three clocks are asynchronous. Each fast clock enters an OCC next to its pin. In
functional mode (``test_mode`` 0) the OCC passes the fast clock through a mux input of its
own, so no clock gate with a constant enable stands in the functional path. In test mode a
second mux, selected by ``scan_en``, chooses ``scan_clk`` or the fast clock through an
integrated clock gate. The falling edge of ``scan_en``, synchronized into the fast domain,
is the capture request: the OCC opens the gate for exactly two fast cycles, and keeps it
closed while the synchronized ``scan_en`` is high and after the pair. The OCC's own
registers run on the ungated fast clock and are not in the scan chains.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks at the registers
   * - func
     - 0
     - 0
     - ``core_clk``, ``pclk`` through the OCC bypass
   * - shift
     - 1
     - 1
     - ``scan_clk`` through both OCCs
   * - capture
     - 1
     - 0
     - ``core_clk_occ`` and ``pclk_occ``, one launch and capture pulse pair each

The test protocol makes the select change only while both mux inputs are low:

* ``test_mode`` changes only while ``scan_en`` is 1, ``scan_clk`` is low and both fast
  clocks are stopped low after a whole pulse. The mode mux is a plain mux, so a change
  while a fast clock is high cuts a pulse short (seen in the OCC netlist simulations as
  pulses of 26 to 361 ps).
* ``scan_clk`` is held low from at least 4 ns before to at least 4 ns after each edge of
  ``scan_en`` (four cycles of the slower fast clock).
* After ``scan_en`` falls it stays low for at least 16 ns, which covers the
  synchronizer, the pulse pair and the margin, before it rises again.

Scan is mux-D with the kit's scan flops in eight chains, each within one domain, split
between the domains by flop count and stitched by location. No chain ends on a
synchronizer's first stage.

Scan enable timing
~~~~~~~~~~~~~~~~~~

``scan_en`` reaches the SE pin of every scan flop, the select of each OCC's test mux (both
inputs of its AO22, one of them through an inverter) and the first stage of each OCC's
``scan_en`` synchronizer. Every sign-off mode holds it by case analysis, so these pins are
held to bounds of their own, derived here from the capture protocol at the fast clocks'
periods. Each bound counts from the edge at the ``scan_en`` pin, which is driven by
BUFx2_ASAP7_75t_R like every port, with no input delay on top. The library setup or hold
time of each pin is added to the bound. The clock insertion delay inside the block is not
counted, which only adds margin.

A capture request starts at the fast edge on which the synchronizer first takes
``scan_en`` low. The second stage passes the low level on the next edge, the controller
sets its pulse state on the edge after that, and the capture gate passes the third edge as
the first capture pulse. The synchronizer cannot take the new level before it arrives,
which is after the pin edge. The capture clock reaches every scan flop later than the
controller's clock reaches the synchronizer, because it passes the gate, both muxes and the
tree. The falling edge must therefore reach every SE pin and both test mux inputs of a
domain within three fast periods of the pin edge, less the setup uncertainty of the
domain's clock.

The pulse pair must be over before ``scan_en`` rises again, at least 16 ns after it fell.
The synchronizer takes the falling edge within one fast period of its arrival, the second
pulse rises four periods later, and a sixth period covers the high phase of that pulse and
the delay through the gate and the muxes. The falling edge must therefore reach the
synchronizer within 16 ns less six fast periods and the setup uncertainty.

When shift resumes, ``scan_clk`` stays low for at least 4 ns after ``scan_en`` rises. The
shift budgets take the tester to drive the scan inputs between 1 and 4 ns after a rising
edge of ``scan_clk`` at its 10 ns period, which would leave 6 ns to the next edge. The
capture protocol allows the rise as late as 4 ns before that edge, and this figure is
used. The rising edge must reach every SE pin and both test mux inputs within 4 ns less the
300 ps setup uncertainty of ``scan_clk``. The synchronizer has no bound on the rising edge,
because the next capture request comes only after a whole shift.

.. list-table:: Bounds on ``scan_en``, counted from the edge at its pin (ps)
   :header-rows: 1
   :widths: 34 18 24 24

   * - Pins
     - Edge
     - ``core_clk`` domain
     - ``pclk`` domain
   * - SE of the scan flops, test mux inputs
     - falling, latest
     - 2,639.7 (3 x 888.9 - 27)
     - 2,970 (3 x 1,000 - 30)
   * - synchronizer first stage
     - falling, latest
     - 10,639.6 (16,000 - 6 x 888.9 - 27)
     - 9,970 (16,000 - 6 x 1,000 - 30)
   * - SE of the scan flops, test mux inputs
     - rising, latest
     - 3,700 (4,000 - 300)
     - 3,700 (4,000 - 300)
   * - all of the above
     - either, earliest
     - 0
     - 0

The protocol also bounds the earliest arrival. A falling edge must not reach an SE pin
within the hold time of the last shift edge, which comes at least 4 ns before it. A rising
edge must not reach an SE pin within the hold time of the second capture pulse. Once the
synchronizer bound is met, that pulse reaches a scan flop at least one fast period before
``scan_en`` rises, less an insertion delay of at most 350 ps. Both bounds lie before the pin
edge, so 0 ps is used for every pin instead. At the synchronizer 0 ps is the exact bound,
because the first bound takes the first sample to come no earlier than the pin edge.

``make check-scan-enable`` times these bounds on the extracted final layout at the slow and
the fast corner.

Clock gating
------------

Registers that hold in most cycles are clocked through integrated clock gates, to save the
clock power of their flops and of the tree below the gate. The banks were chosen from the
power census of release 1.1 at the workload (runs record "Census of release 1.1"): the
quiet banks that load under one condition of the RTL, and the trace delay line, which
loads in about 70% of the cycles and holds a quarter of all registers. Every gate is an
instance of ``clock_gate`` (an ICGx1_ASAP7_75t_R in the RTL, resized by the flow) written
by hand in the unit that holds its bank, on that unit's clock. A bank is at most 256
flops, so the tree below its gate needs at most two levels. The fault slots, the packer's
first lines and the line counters are therefore gated slot by slot, source by source and
counter by counter.

.. list-table:: Gated banks
   :header-rows: 1
   :widths: 22 26 8 10 34

   * - Unit
     - Bank (gate)
     - Flops
     - Clock
     - Enable
   * - ``u_rx_line.u_trace``
     - ``stage_data[s]``, one gate each (``g_stage[s].u_gate``), s = 0 to 11
     - 12 x 256
     - ``pclk``
     - ``beat_valid`` for stage 0, ``stage_leave[s-1]`` for the others
   * - ``u_tx_line.u_fault_inject``
     - ``shadow[n]``, one gate each (``g_slot[n].u_shadow_gate``), n = 0 to 7
     - 8 x 89
     - ``pclk``
     - ``rst | (fault_write & address_slot == n)``
   * - ``u_tx_line.u_fault_inject``
     - ``live[n]``, one gate each (``g_slot[n].u_live_gate``)
     - 8 x 89
     - ``pclk``
     - ``load[n]``
   * - ``u_line_regs``
     - ``counter[n]``, one gate each (``g_counter[n].u_counter_gate``), n = 0 to 11
     - 12 x 32
     - ``pclk``
     - ``rst | counter_clear[n] | event_count[n]``
   * - ``u_replay_seq``
     - ``transmissions`` (``u_transmission_gate``)
     - 256
     - ``pclk``
     - ``macro_first & (flit_source != SRC_IDLE)``
   * - ``u_script_engine.u_flit_packer``
     - ``first_line[n]``, one gate each (``g_source[n].u_first_gate``), n = 0 to 3
     - 4 x 256
     - ``core_clk``
     - ``rst | (advance & refill2 & refill_source2 == n)``
   * - ``u_script_engine.u_flit_packer``
     - ``held_line`` (``u_held_gate``)
     - 256
     - ``core_clk``
     - ``rst | (advance & (hold_store2 | (|hold_source2)))``
   * - ``u_script_engine``
     - ``tlp_counts``, ``flit_count``, ``drop_count`` (``u_count_gate``)
     - 192
     - ``core_clk``
     - ``rst | taking_start | flit_done | drop``
   * - ``u_cfg_decoder.u_in_queue``, ``u_out_queue``
     - ``entries`` (``u_gate``), one gate each
     - 2 x 260
     - ``core_clk``
     - ``rst | push_taken``

The 49 gates hold 7,128 of the 13,685 registers: 5,136 of ``pclk`` and 1,992 of
``core_clk``. The census puts the clock-pin power of these flops and their share of the
leaf buffers at 9.5 mW of release 1.1's 33.2 mW of logic power (power less the SRAMs' at
the workload). The trace stages load in about 70% of the cycles, the held line in about
70% (its busiest bit changes in 34% of the cycles), the counters in about a quarter, the
transmission numbers once a flit (9%) and the other banks almost never. The gates then
save about 6.2 mW, which leaves about 27.0 mW (81%). The goal is 85% of release 1.1's
logic power, 28.2 mW. The other banks are left ungated for one of three reasons. The pipeline
registers of the line paths (the transmit stages, the receive stages a to d, the input
and trace registers) load in every cycle, and gating them would change what they hold
between flits. The register bridge's held fields are crossing data whose structure the
crossing checks read. The decoder's state machine loads its data registers under many
conditions spread over its states.

Enable and timing
~~~~~~~~~~~~~~~~~

Each enable is the condition under which its bank loads, computed in the cycle before the
edge that loads it. The gate's latch is transparent while its clock is low and holds the
enable while the clock is high, so an enable that is high in cycle N passes the rising edge
that ends cycle N. Each gated block in the RTL also loads only when its enable is high, so
the gate adds no function: a gate held open gives the same registers, and only more power.
``make gating-equiv`` proves this for the whole design. The RTL and the RTL of release 1.1
are synthesized with every ``clock_gate`` replaced by a stand-in that passes the clock
(``tests/cases/gating/clock_gate_open.sv``), and the two netlists are proved equal
register by register. A cycle in which a gate is shut while release 1.1 would change one
of its registers fails the proof.

An enable is launched by registers on the ungated clock and captured by the gate's latch.
The tree brings the gated and the ungated registers to the same insertion delay, so the
gate's clock pin leads the launching registers by the delay of the gate and of the subtree
below it, plus any skew between them. The gate's setup check loses that lead, about
80 ps in the release layout (the gate and one leaf buffer), and most enables are a few
gates deep for that reason. The worst gate's setup slack was 154.3 ps at the slow corner. The
longest is ``stage_leave``, a ripple over the twelve stage valid bits after ``pop``.

Reset, scan and capture
~~~~~~~~~~~~~~~~~~~~~~~

The enables of banks with a synchronous reset include ``rst``, so their gates are open
through reset and the registers take their reset values. The banks without a reset (the
trace stages, the live fault slots and the transmission numbers) have enables made of
reset registers. These are unknown until the reset, which is synchronized, reaches them
about four edges after the pin asserts, and low from the first edge of the reset on, so
every gated clock is known and low from then on. Each gate's test enable is the ``scan_en`` port. In shift it
opens every gate, so the chains shift through gated and ungated flops alike. In capture
``scan_en`` is low and every gate works as in functional mode, so the enable paths are
launched and captured by the two capture pulses and tested at speed. ``test_mode`` does
not reach the gates. Because each gated block also loads only under its own enable, a
fault that holds a gate open (its enable or latch stuck at 1) changes no register and is
untestable by scan. Such faults are redundant, two or more for each gate. A fault that
shuts a gate is seen in capture.

``scan_en`` reaches the test enable pin of every gate, as it reaches the SE pins of the
scan flops, and is held to the same bounds (see Scan enable timing) with the gate's own
setup time on SE added: the falling edge within three fast periods less the setup
uncertainty, and the rising edge within 3,700 ps. The gate's clock comes later than the
synchronizer's, because it passes the capture gate, both muxes and the trunk of the tree,
so the argument of that section holds for the gates too. ``make check-scan-enable`` times
the gates' test enable pins with the other loads of ``scan_en``.

Clock structure
~~~~~~~~~~~~~~~

A gate sits between the OCC's output and its bank. The tree builder makes one tree below
each gate's output to its bank, then one from the OCC output to the ungated sinks and the
gates' clock pins, which reaches each gate's clock pin early by the time behind it. Before
the trees, each gate becomes an ICGx8DC and is placed at the centroid of its bank's flops,
and after the first trees each gate drives its bank's leaf buffers directly, so that a
gated branch is the gate and one leaf buffer (flow README, Clock trees). The insertion delay target (350 ps, port to sink,
func and capture) and the skew target (80 ps a domain) count gated and ungated sinks
alike. The figures of the built trees are in the run records.

Timing targets
--------------

Timing is signed off at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip variation,
and hold at the slow and fast corners. The SRAM views are typical only and are derated by
10%, so every figure that depends on them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Interface
     - Budget against the mean clock arrival at the port registers
   * - PIPE, in and out (``pclk``)
     - 400 ps
   * - trace, out (``pclk``)
     - 450 ps
   * - host stream, in and out (``core_clk``)
     - 440 ps
   * - every port
     - driven by BUFx2_ASAP7_75t_R, loaded with 4 fF

Clock insertion delay, port to sink with the OCC included, is at most 350 ps, and skew at
most 80 ps per domain, in func and capture modes. SLVT cells are at most 25% of all cells.

Size
----

The plan estimated 49,000 cells before scan. The first synthesis of the whole design gave
78,350 cells at 16 fault slots: the transmit and receive paths hold 256-bit CRC and FEC
trees, the CRC of the error pattern and a twelve-beat trace delay line, and came to about
26,000 and 22,500 cells against 14,000 each. A fault slot costs about 1,000 cells, so
FAULT_SLOTS is set to 8, the bound of its range nearest the plan, and the planned size is
corrected to about 68,000 cells: the frozen RTL synthesizes to 67,641 cells, with 13,569
registers, and the routed layout holds 85,554 cells with the scan flops, the clock trees,
the repair buffers and the taps. The sign-off limit of 1.5 times the
locked figure of 98,000 cells is met.

Floorplan
---------

The block sits in a long, narrow slot between the PHY (south) and the trace and capture
block (north), with an outline of aspect 3:1, long side east-west. Utilization is the area
of standard cells (taps and tie cells included, fill and decap not) and macros over the
core area, read on the placed database after scan insertion and before the clock tree,
and the core is sized to 50% by that reading. The outline was fixed at RTL freeze: the
core is 402.57 x 134.19 um (497 rows of 0.27 um, 7,455 sites of 0.054 um) inside a die of
404.73 x 136.35 um, 55,185 um2. The routed utilization was 52.2% in release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Region, west to east
     - Contents
     - Pins
   * - x 0 to about 85 um
     - core domain: template store against the north-west, pins facing east; command list
       east of its pin channel; ``cfg_decoder`` and ``script_engine``
     - host stream and ``core_clk`` north; scan, test and reset on the lower west edge
   * - x about 85 to 110 um
     - the four FIFO macros in one column, pins facing east
     -
   * - x about 110 to 280 um
     - replay store, four macros against the north edge in two facing pairs; TX path in the
       band below them
     - PIPE TX and ``pclk`` south
   * - x about 280 to 300 um
     - ``replay_seq``, between the RX tail and the TX head
     -
   * - x about 300 to 370 um
     - RX path, south to north
     - PIPE RX south, trace north

Signals route on M1 to M7. M8 and M9 carry only the power grid, whose top straps are the
block's supply pins. Static IR drop is at most 3% per rail.

Spare cells
-----------

Release 2.1 carries clusters of spare cells in the base layers, so that a later logic fix
can be made by changing metal alone. The clusters are placed after global placement and
are never used by synthesis, repair or the clock tree builder. The figures in this section
come from the clean build of release 2.0 at 3203982, from its placed layout and from its
routed layout with extracted parasitics.

Clusters
~~~~~~~~

A cluster is 14 RVT cells side by side in one row, 5.562 um (103 sites) long. Leakage is
given at the slow corner (SS, 0.63 V, 100 C) in the tied state described below.

.. list-table:: Cells of one cluster
   :header-rows: 1
   :widths: 28 8 12 12 40

   * - Cell
     - Count
     - Area (um2)
     - Leakage a cell (pW)
     - Use in a fix
   * - INVx2_ASAP7_75t_R
     - 2
     - 0.0583
     - 906
     - inversion, or the select of a 2:1 mux
   * - BUFx2_ASAP7_75t_R
     - 1
     - 0.0729
     - 2,224
     - buffer
   * - NAND2x1_ASAP7_75t_R
     - 2
     - 0.0875
     - 361
     - NAND
   * - NOR2x1_ASAP7_75t_R
     - 2
     - 0.0875
     - 908
     - NOR
   * - AO21x1_ASAP7_75t_R
     - 1
     - 0.0875
     - 1,596
     - AND-OR
   * - OA21x2_ASAP7_75t_R
     - 1
     - 0.1021
     - 2,152
     - OR-AND
   * - AO22x1_ASAP7_75t_R
     - 1
     - 0.1312
     - 1,203
     - 2:1 mux with one of the inverters, since the kit has no MUX2 cell
   * - XOR2x1_ASAP7_75t_R
     - 1
     - 0.1750
     - 2,832
     - compare, parity
   * - DFFASRHQNx1_ASAP7_75t_R
     - 1
     - 0.3791
     - 3,887
     - register with asynchronous set and reset (pins CLK, D, RESETN, SETN, QN), the
       kit's only register with a reset
   * - TIEHIx1_ASAP7_75t_R
     - 1
     - 0.0437
     - 1
     - the cluster's high tie
   * - TIELOx1_ASAP7_75t_R
     - 1
     - 0.0437
     - 2
     - the cluster's low tie
   * - Cluster
     - 14
     - 1.5017
     - 18,247
     -

Every logic input of a cluster is tied to the cluster's own TIELO net. The register's D,
CLK and RESETN are on that net too, so it is held in reset with QN high, and SETN is on
TIEHI. The outputs are left open. The gates are marked dont_touch, so repair and sizing
leave them alone. The register has a constant clock pin, so the tree builder does not
count it as a sink. Note that DFFASRHQN* is on the flow's dont-use list, which keeps the
cell out of synthesis and repair but not out of the clusters, which are placed as
instances. A fix that uses the register must take its clock from a nearby leaf of the tree
and be timed on that branch, with the leaf's skew checked. It adds a sink to the tree, so
the ECO's sign-off lists it as an exception to the frozen clock tree, with the reason. Its
SETN and RESETN then go to the cluster's TIEHI and a reset is built from spare gates in
front of D, as every other control register has a synchronous reset, and it stays outside
the scan chains, so its faults are not covered by scan.

Placement
~~~~~~~~~

Two grids of boxes are laid over the core, with the origin at the core's lower left. A box
gets a cluster when it holds at least one of the grid's members. The cluster's row is
centred on the centroid of those members. Where the centroid falls on a macro or within
its 1 um halo, the member nearest to it is taken instead. The row is then put at the
nearest place inside the core where the whole row keeps clear of every macro and its halo,
since a row that reaches into a macro would be moved far by legalization. Detailed
placement legalizes it with the other cells and can move it by a few sites.

.. list-table:: Grids, with the clusters on the release 2.0 placement
   :header-rows: 1
   :widths: 14 12 22 36 16

   * - Grid
     - Boxes
     - Box (um)
     - Members
     - Clusters
   * - coarse
     - 13 x 5
     - 30.97 x 26.84
     - standard cells, taps excluded, and ports
     - 53 of 65
   * - control
     - 26 x 10
     - 15.48 x 13.42
     - registers of the control units below
     - 101
   * - total
     -
     -
     -
     - 154 (2,156 cells)

The 12 coarse boxes without a cluster hold no cells. They lie on macros or in the free
strip along the east edge. The control grid covers the densest control logic, where fixes
are most likely. A single cluster at each unit's register centroid would not serve it,
because a unit's registers lie a median of 17 to 37 um from their centroid. The trace
delay line (``u_rx_line.u_trace``, 3,376 registers) is data only and has at least 218 ps
of setup slack at its 1st percentile, so it is not counted as control logic.

.. list-table:: Control units, with the setup slack of their register D pins (func mode,
   slow corner, extracted)
   :header-rows: 1
   :widths: 26 16 10 14 10 24

   * - Registers under
     - Logic
     - Registers
     - Centroid (um)
     - Farthest register from a cluster (um)
     - Slack min / 1st percentile / median (ps)
   * - ``u_script_engine``
     - script engine
     - 2,417
     - 63.5, 50.7
     - 15.8
     - 83.7 / 97.1 / 206.3
   * - ``u_cfg_decoder``
     - configuration decoder
     - 1,737
     - 68.2, 104.2
     - 17.0
     - 71.7 / 87.5 / 200.9
   * - ``u_replay_seq``
     - replay sequencer
     - 656
     - 249.8, 36.2
     - 13.4
     - 56.5 / 64.3 / 145.5
   * - ``u_tx_line.u_fault_inject``
     - fault slots
     - 1,480
     - 193.5, 23.7
     - 14.2
     - 122.7 / 146.2 / 303.1
   * - ``u_rx_line``, less ``u_rx_line.u_trace``
     - receive status
     - 1,253
     - 326.0, 44.7
     - 14.1
     - 58.6 / 73.1 / 249.4

Reach
~~~~~

A metal fix takes the net from its driver to a spare's input and brings the spare's output
back to the sink, so a spare at distance d adds 2d of wire as well as its own delay. The
added delay below is the loss of setup slack that the router's static timing measured on a
test netlist at the slow corner with the 5% late derate. An INVx1 drives the net, the
spares are the cluster's x1 cells, and each wire is a distributed RC of the kit's signal
average (0.0323 kOhm/um, 0.173 fF/um). The wire's capacitance on the x1 drivers dominates,
so a fix loses about 3.3 ps for each um of d, and the routing layer (M2 and M3, or M4 and
M5) changes the figures by less than 3 ps.

.. list-table:: Added delay of a fix against the distance of its spares
   :header-rows: 1
   :widths: 20 40 40

   * - d (um)
     - One gate, NAND2x1 (ps)
     - Three gates, NAND2x1, NOR2x1, AO22x1 (ps)
   * - 1
     - 21
     - 86
   * - 10
     - 49
     - 113
   * - 20
     - 82
     - 146
   * - 30
     - 115
     - 178
   * - 40
     - 149
     - 210
   * - 60
     - 219
     - 275

The two grids are sized so that a fix fits the slack where it is needed. Distances are
Manhattan, between cell centres, to the nearest spare of each kind.

.. list-table:: Reach bounds
   :header-rows: 1
   :widths: 26 10 18 18 28

   * - Cells
     - Bound (um)
     - Release 2.0, placed / routed (um)
     - Fix at the bound
     - Control endpoints with more slack
   * - standard cells
     - 40
     - 33.3 / 34.9
     - one gate, 149 ps
     - 85% (90% of all register endpoints)
   * - registers of the control units
     - 20
     - 17.0 / 17.0
     - three gates, 146 ps
     - 86%

The farthest cells are buffers at the core's edges, a port buffer on the west edge when
placed and a repair buffer on the south edge when routed. Three gates at 20 um add less
than the median slack of each control unit except ``u_replay_seq`` (145.5 ps), whose
registers all lie within 13.4 um of a cluster, where three gates add 124 ps.

At the distance to its nearest cluster, each of the 7,543 control endpoints can take a
one-gate fix, and 7,222 (95.7%) a three-gate fix. Of the other 321, none of them in the
fault slots, 101 have less slack than three adjacent gates take (86 ps), most of them in
``u_rx_line`` and ``u_replay_seq``. These need a fix of fewer levels wherever the spares
are.

A fix whose new input comes from elsewhere carries at least the distance from that driver
to the load, whatever the spare's distance, and the tap loads the driver's other paths.
Each fix is therefore timed with its spares connected before it is routed, and its
sign-off times it again on the routed layout.

The release 2.2 fix of a second ``script_done`` pulse changes the next state of
``u_script_engine.state[2]``, not ``script_done`` itself. Synthesis folded the stop into the
register's enable as well as its data, so a single gate at the stop does not serve: the fix
takes an inverter and a NOR2 (D = D(old) and not h, with h a net of the engine's finishing
logic), from the cluster 6.8 um from the register on the release 2.1 layout. ``state[2]``
had 170.3 ps of setup slack in release 2.0.

The count of each kind is its count in a cluster times the number of clusters, which
follows the placement (154 on release 2.0's, 162 on release 2.1's). Until a fix uses them, every input of a spare
is on a tie cell of its cluster and no output of a spare has a load.

Cost
~~~~

The outline is unchanged, and the spares raise the utilization by 0.4 points against the
50% target. They only leak, 18.2 nW a cluster at the slow corner.

.. list-table:: Cost of the spares (utilization as defined in Floorplan)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - With 154 clusters
   * - Cells, routed (taps included, fill and decap not)
     - 88,314
     - 90,470
   * - Utilization, placed
     - 50.9%
     - 51.3%
   * - Utilization, routed
     - 52.2%
     - 52.6%
   * - Leakage, slow corner
     - 1.52 mW
     - 1.52 mW (+2.8 uW)
