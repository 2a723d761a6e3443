Interface
=========

flit_dll is seen from outside through four interfaces: the PIPE transmit and receive
paths to the PHY, the receive trace to the trace and capture block, and the host stream,
which carries configuration packets in and responses and event records out. This chapter
gives every port, packet, register and field, and the outcome wherever two requests can
meet on one address or resource. The flit format, the CRC and the FEC are defined in
:doc:`specification`.

Ports
-----

Every port is registered next to its pin. Inputs are sampled and outputs launched on the
rising edge of the clock named in the table.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock, 1.125 GHz, north edge.
   * - ``pclk``
     - in
     -
     - Line clock from the PHY, 1.0 GHz, south edge.
   * - ``scan_clk``
     - in
     -
     - Scan shift clock, 100 MHz, west edge. Used only in shift mode.
   * - ``core_rst_n``
     - in
     - async
     - Core domain reset, active low. Synchronized to ``core_clk``.
   * - ``pclk_rst_n``
     - in
     - async
     - Line domain reset, active low. Synchronized to ``pclk``.
   * - ``test_mode``
     - in
     - static
     - 0 in functional mode, 1 in shift and capture modes.
   * - ``scan_en``
     - in
     - ``scan_clk``
     - Scan shift enable. Its falling edge in test mode is the capture request. It must be
       held low in functional mode, because it selects the scan input of every scan flop.
   * - ``scan_in[7:0]``
     - in
     - ``scan_clk``
     - Scan chain inputs, one a chain.
   * - ``scan_out[7:0]``
     - out
     - ``scan_clk``
     - Scan chain outputs. In the RTL they are tied low. In the layout each follows the last
       flop of its chain in every mode, so it toggles in functional mode too.
   * - ``pipe_tx_data[255:0]``
     - out
     - ``pclk``
     - Transmit beat. Beat k of a flit holds flit bytes 32k to 32k+31, byte 32k+i in bits
       8i+7 to 8i.
   * - ``pipe_tx_valid``
     - out
     - ``pclk``
     - High for each of the eight beats of a flit. The beats of a flit are consecutive.
   * - ``pipe_tx_flit_start``
     - out
     - ``pclk``
     - High with beat 0 of each flit.
   * - ``pipe_rx_data[255:0]``
     - in
     - ``pclk``
     - Receive beat, same byte order as transmit.
   * - ``pipe_rx_valid``
     - in
     - ``pclk``
     - Qualifies ``pipe_rx_data``. Beats of a flit may have gaps between them.
   * - ``pipe_rx_flit_start``
     - in
     - ``pclk``
     - High with beat 0 of each received flit.
   * - ``pipe_phy_ready``
     - in
     - ``pclk``
     - Link up. While low, no new flit is started on transmit and received beats are
       ignored.
   * - ``trace_data[255:0]``
     - out
     - ``pclk``
     - Received beat after FEC correction.
   * - ``trace_valid``
     - out
     - ``pclk``
     - Qualifies ``trace_data`` and ``trace_tag``. There is no ready: the capture block
       takes one beat a cycle.
   * - ``trace_tag[18:0]``
     - out
     - ``pclk``
     - Beat number, sequence number and status of the flit, see `Trace tag`_.
   * - ``host_in_data[63:0]``
     - in
     - ``core_clk``
     - Host stream word into the block.
   * - ``host_in_valid``
     - in
     - ``core_clk``
     - Qualifies ``host_in_data``. A word is taken in a cycle with valid and ready high.
   * - ``host_in_first``
     - in
     - ``core_clk``
     - Marks the first word (header) of a packet.
   * - ``host_in_ready``
     - out
     - ``core_clk``
     - The block can take a word. Low while the core domain is in reset.
   * - ``host_out_data[63:0]``
     - out
     - ``core_clk``
     - Host stream word out of the block.
   * - ``host_out_valid``
     - out
     - ``core_clk``
     - Qualifies ``host_out_data``. Held with the data until ready. Low during core reset.
   * - ``host_out_first``
     - out
     - ``core_clk``
     - Marks the first word of a response or event record.
   * - ``host_out_ready``
     - in
     - ``core_clk``
     - The host takes the word.

Timing at the ports is given in :doc:`specification` (port budgets).

PIPE transmit
-------------

The transmitter sends flits back to back while it has something to send: a replay, a
scripted flit or an acknowledgment. Otherwise it is quiet, with ``pipe_tx_valid`` low,
and the next flit may start in any cycle. A flit is never cut: once beat 0 is sent, beats
1 to 7 follow in the next seven cycles, whatever happens on the receive side or the host
stream. A pclk reset stops the transmitter at once, so a flit that is on the line when
``pclk_rst_n`` is asserted is cut, and ``pipe_tx_valid`` is low from the cycle after the
synchronized reset rises until the reset ends. No flit starts while ``pipe_phy_ready`` is low or
``LINE_CONTROL.tx_enable`` is 0; a flit already started is completed.

PIPE receive
------------

A flit is received as eight beats, beat 0 marked by ``pipe_rx_flit_start``. Beats are
counted on ``pipe_rx_valid``. A ``pipe_rx_flit_start`` before beat 7 of the current flit
drops the partial flit, which then appears nowhere (neither on the trace nor in a
counter), and starts a new one. Beats received without a preceding flit start are
ignored. While ``pipe_phy_ready`` is low or the line domain is in reset, received beats
are ignored, and a flit during which ``pipe_phy_ready`` is low in any cycle, between beats
too, is dropped. Beats sampled at the first two pclk edges after ``pclk_rst_n`` rises are
ignored, and the third as well when the synchronizer takes the rise an edge late. Beats
from the fourth edge on are received. A flit type other than payload
(0x01) is handled as an idle flit.

Receive trace
-------------

Every received flit, payload or idle, good or bad, is sent on the trace as eight
consecutive beats after the last beat has been checked, in the order received. The data
is the data after FEC correction. Each beat carries the tag of its flit.

Trace tag
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - beat
     - Beat number within the flit, 0 to 7.
   * - 12:3
     - sequence
     - Sequence number from the flit after correction (0 for an idle flit).
   * - 13
     - idle
     - The flit type is idle.
   * - 14
     - corrected
     - The FEC corrected at least one symbol.
   * - 15
     - uncorrectable
     - At least one interleave had an uncorrectable error. The other interleaves are still
       corrected, so bits 14 and 15 can both be set.
   * - 16
     - crc_error
     - The CRC check failed after correction, or the flit was uncorrectable.
   * - 17
     - seq_error
     - A good payload flit whose sequence number is ahead of the expected one (see
       :doc:`specification`, Receive path).
   * - 18
     - duplicate
     - A good payload flit whose sequence number is behind the expected one.

Host stream
-----------

Both directions carry packets of 64-bit words. The first word of a packet is the header
and is marked by the ``first`` flag; the flag is low on every other word. The block
answers every request packet with exactly one response packet, in request order. Event
records are single-word packets that the block inserts between response packets, never
inside one.

Request header
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 63:60
     - opcode
     - 1 write, 2 read. Any other value is answered with status BAD_OPCODE.
   * - 59:56
     - space
     - 0 core registers, 1 template store, 2 command list, 3 line registers, 4 fault slots.
       Spaces 5 to 15 have no words.
   * - 55:48
     - length
     - Number of words minus one (1 to 256 words).
   * - 47:16
     - reserved
     - Ignored.
   * - 15:0
     - address
     - Word address of the first word. Word k of the packet goes to address + k.

A write request is the header followed by length + 1 data words. A read request is the
header alone. If a new first word arrives before a write's data words are complete, the
new word starts the next packet. The words already received are written, except those of
a template line that the cut leaves incomplete, which fail as PARTIAL_LINE and are not
written. The response has the status of the first failing word, or TRUNCATED when no word
failed. A word without the first flag where a header is expected is discarded; this is how
the decoder finds the next packet start after a core reset.

Response header and event record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 63:60
     - opcode
     - 8 write response, 9 read response, 10 event record.
   * - 59:56
     - space
     - The request's space (0 in an event record).
   * - 55:48
     - length
     - The request's length field. In a read response, length + 1 data words follow.
   * - 47:40
     - status
     - 0 OK, 1 BUSY, 2 LINE_DOWN, 3 BAD_ADDRESS, 4 BAD_OPCODE, 5 PARTIAL_LINE,
       6 TRUNCATED. In an event record, the event code (1 script done).
   * - 39:16
     - reserved
     - 0.
   * - 15:0
     - address
     - The request's address (0 in an event record).

A write response is the header alone and is sent after the last word has been written. A
read response always has length + 1 data words; when the status is not OK they are zero.
For a line or fault space read the header leaves before the words are fetched, so if the
line side goes down part way through, the header says OK and the remaining words are zero.
The status of a packet is that of its first failing word, and a failing word is not
written. A read that runs past the end of its space is answered BAD_ADDRESS as a whole. A
BAD_OPCODE response is a write response (opcode 8) with length 0 and no data, and the rest
of the packet is discarded. Where one word fails several ways, BAD_ADDRESS wins over BUSY,
then LINE_DOWN, then PARTIAL_LINE (a word of a line that a write starts or ends inside, or
that a new first word cuts short). TRUNCATED is given only to a cut packet in which no
word failed.

Spaces and their rules
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Space
     - Addresses
     - Rules
   * - core registers
     - 0 to 11
     - `Core registers`_.
   * - template store
     - 0 to 1023
     - 256 lines of 256 bits, four words a line, word 4l + j in bits 64j+63 to 64j of line
       l. Writes must cover whole lines: a write packet that starts or ends inside a line
       writes the whole lines it covers and answers PARTIAL_LINE; the partial line is not
       written. Reads may start anywhere. BUSY while the script runs.
   * - command list
     - 0 to 255
     - One 64-bit command a word, see `Commands`_. BUSY while the script runs.
   * - line registers
     - 0 to 20 (7 reads 0)
     - `Line registers`_, reached through the clock-domain bridge. LINE_DOWN while the
       line side is in reset, and after a reset of either domain until the bridge has
       restarted, at most 29 pclk cycles after ``core_rst_n`` rises or 18 after
       ``pclk_rst_n`` rises. These bounds hold when every synchronizer on the way takes
       its input an edge late, and assume the nominal clock periods.
   * - fault slots
     - 0 to 2 x FAULT_SLOTS - 1
     - `Fault slots`_, through the bridge. LINE_DOWN as above.

BUSY, LINE_DOWN and BAD_ADDRESS are decided word by word, so a packet can fail part way:
the words before the first failing one are written. Every word past the end of its space,
and every word of spaces 5 to 15, fails with BAD_ADDRESS.

A host access meets traffic only on the template store and command list, which the
script engine reads while it runs, and on the line registers, which the line side updates
every cycle. The store and the list refuse host access with BUSY while
``SCRIPT_STATUS.running`` is 1, so a script never sees a half-written template. A write to
a line register takes effect in one line cycle; a write clears a counter even when the
counter counts in the same cycle. Counters show an event about three line cycles after
it. Fault slot writes go to a shadow copy and change
nothing on the line until the slot is armed.

Core registers
--------------

All registers are 64 bits. Unused bits read 0 and are ignored on write. RW registers reset
to 0 unless stated.

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 64

   * - Addr
     - Name
     - Access
     - Fields
   * - 0
     - ``ID``
     - RO
     - 0x464C_4954_444C_4C01.
   * - 1
     - ``SCRIPT_CONTROL``
     - RW
     - [0] start: writing 1 starts the script at ``SCRIPT_RANGE.first`` (ignored while
       running). [1] stop: writing 1 stops the script after the TLPs in progress. A stop
       while no script runs is ignored, also in the write that starts one. [2] loop:
       after the last command the script starts again at first. Bits 0 and 1 read 0.
   * - 2
     - ``SCRIPT_RANGE``
     - RW
     - [7:0] first command, [15:8] last command.
   * - 3
     - ``SCRIPT_STATUS``
     - RO
     - [0] running, [15:8] address of the command being issued.
   * - 4
     - ``EVENT_ENABLE``
     - RW
     - [0] send an event record when the script ends. Exactly one record is sent for every
       script, whether it ends by itself or is stopped, also when the stop arrives in the
       cycle in which the script finishes.
   * - 5 to 8
     - ``TLP_COUNT0`` to ``TLP_COUNT3``
     - RO
     - [31:0] TLPs fully written to the FIFO by source 0 to 3. Cleared when the script
       starts.
   * - 9
     - ``FLIT_COUNT``
     - RO
     - [31:0] flits written to the FIFO. Cleared when the script starts.
   * - 10
     - ``DROP_COUNT``
     - RO
     - [31:0] TLPs dropped by a FIFO reset, see :doc:`specification`. Cleared when the
       script starts.
   * - 11
     - ``SCRATCH``
     - RW
     - [63:0] no function.

Commands
--------

The script engine issues the commands from ``SCRIPT_RANGE.first`` to
``SCRIPT_RANGE.last`` in address order (the address wraps from 255 to 0).

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - opcode
     - 0 burst, 1 barrier (wait until every source is idle), 2 end (the script ends here),
       3 treated as end.
   * - 61:60
     - source
     - Burst: the traffic source, 0 to 3.
   * - 59:52
     - template
     - Burst: the first template line.
   * - 51:45
     - length
     - Burst: TLP length in dwords, 3 to 64. Other values are taken as 3 (below) or 64
       (above).
   * - 44:29
     - count
     - Burst: number of TLPs. A count of 0 issues nothing and does not wait for its
       source.
   * - 28:17
     - gap
     - Burst: least number of core cycles from the start of one TLP of this source to the
       start of its next.
   * - 16:0
     - reserved
     - Ignored.

A burst is handed to its source when the source is idle; until then the script waits.
Dword j of every TLP of the burst is dword j mod 8 (bits 32(j mod 8)+31 to 32(j mod 8)) of
template line template + j div 8, modulo 256. The templates are not interpreted, except
that a well-formed TLP starts with a non-zero dword: a zero dword between TLPs is a NOP
(see flit packing in :doc:`specification`).

Line registers
--------------

.. list-table::
   :header-rows: 1
   :widths: 8 22 8 62

   * - Addr
     - Name
     - Access
     - Fields
   * - 0
     - ``LINE_CONTROL``
     - RW
     - [0] tx_enable (resets to 1). [1] selective_nak: the receiver asks for selective
       NAKs instead of standard ones. [3] index_clear: writing 1 restarts the scripted
       flit index at 0 (reads 0). [4] force_replay: writing 1 requests a full replay
       (reads 0).
   * - 1
     - ``REPLAY_TIMEOUT``
     - RW
     - [15:0] replay timeout in pclk cycles, resets to 1024. The timer counts pclk cycles
       while flits are outstanding and no replay is requested or under way, and is held at
       0 otherwise. It restarts from 0 when an Ack/Nak field releases flits or requests a
       replay, and expires when the count reaches ``REPLAY_TIMEOUT``, at once if
       ``REPLAY_TIMEOUT`` is lowered below the count. An expiry stands even when a field of
       the same cycle releases flits. 0 turns the timer off, and a lost NAK is then
       recovered only by ``force_replay``, because the receiver sends no second NAK.
   * - 2
     - ``TX_STATUS``
     - RO
     - [9:0] next sequence number, [19:10] oldest outstanding sequence number, [27:20]
       outstanding flits, [28] replay in progress.
   * - 3
     - ``RX_STATUS``
     - RO
     - [9:0] expected sequence number, [19:10] sequence number of the Ack/Nak field being
       sent.
   * - 4
     - ``FAULT_ARM``
     - RW
     - Write: bit s arms slot s (the shadow is copied to the live slot at the next flit
       boundary). Read: armed slots.
   * - 5
     - ``FAULT_FIRED``
     - RO
     - Slots that fired since they were last armed.
   * - 6
     - ``FAULT_DISARM``
     - WO
     - Bit s disarms slot s at once. Reads 0.
   * - 8 to 19
     - counters
     - RW
     - 32-bit event counters, cleared by any write: 8 ``TX_FLITS``, 9 ``TX_SCRIPTED``,
       10 ``TX_REPLAYED``, 11 ``TX_IDLE``, 12 ``RX_FLITS``, 13 ``RX_CORRECTED``,
       14 ``RX_UNCORRECTABLE``, 15 ``RX_CRC_ERRORS``, 16 ``RX_SEQ_ERRORS``, 17 ``RX_NAKS``
       (NAKs of either kind received), 18 ``REPLAY_TIMEOUTS`` (timer expiries, each of
       which requests a full replay), 19 ``RX_DUPLICATES``.
   * - 20
     - ``FLIT_INDEX``
     - RO
     - [15:0] index of the last flit sent. Writes are ignored.

Arm and disarm in one packet: disarm wins for a bit set in ``FAULT_DISARM``. Re-arming
reloads the live slot from the shadow at the next flit boundary and clears its fired bit
then, so on a quiet line ``FAULT_FIRED`` keeps the old bit until the next flit starts. A
re-arm of a slot whose last match is still in the transmit pipeline waits one more flit
boundary, so a flit's pattern never changes while it is being applied. ``FAULT_ARM``
reads a slot as armed from the arm write on. A disarm also cancels an arm still waiting
for its flit boundary. The disarm itself leaves ``FAULT_FIRED`` as it was, but an arm whose
boundary falls in the cycle of the disarm or earlier has already cleared the bit.

Fault slots
-----------

There are FAULT_SLOTS slots (8 in this build). Slot s has two words in the fault space,
at addresses 2s and 2s + 1. Both are shadow registers: reading returns the shadow.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - word 0, 15:0
     - index
     - Scripted flit index to match.
   * - word 0, 17:16
     - transmission
     - 0 the first transmission, 1 the first replay, 2 the second, 3 the third and later.
   * - word 0, 20:18
     - beat
     - Beat for an FEC fault.
   * - word 0, 22:21
     - lane
     - 64-bit lane of the beat for an FEC fault.
   * - word 0, 25:24
     - class
     - 0 off, 1 sequence, 2 CRC, 3 FEC.
   * - word 1, 63:0
     - pattern
     - XOR pattern.

Unused bits of word 0 read 0 and are ignored on write.

A scripted flit gets its index when it is first sent: the index counts scripted flits
from 0 after a line reset or ``LINE_CONTROL.index_clear``, and wraps at 65536. A replay,
selective or full, carries the index that the flit got when it was first sent and counts
its transmission number up. An index clear changes only the index of flits sent after it,
and can be written at any time, with any number of flits outstanding. Idle flits have no
index and never match. (Release 1.0 replayed flits with wrong indices after two clears
while flits sent before the first were still outstanding.) A live, armed slot fires on the first flit whose index and transmission
number match; it then disarms itself and sets its ``FAULT_FIRED`` bit, so a slot fires
once per arm.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Class
     - Effect on the matching flit
   * - sequence
     - Pattern bits 9:0 are XORed into the sequence number before the CRC is computed. The
       partner sees a well-formed flit with a wrong number.
   * - CRC
     - Pattern bits 63:0 are XORed into CRC bytes 242 to 249 (pattern bits 8i+7 to 8i into
       byte 242 + i) after the CRC and before the FEC. FEC passes and the CRC fails.
   * - FEC
     - Pattern bits 63:0 are XORed into bits 64 lane + 63 to 64 lane of the given beat
       after the FEC, FEC bytes included. One symbol in one interleave is correctable;
       more are not.

Two slots that match one flit both fire. Their patterns are XORed together where their
classes and places coincide, so two FEC slots on the same beat and lane with equal
patterns cancel. The sequence and CRC classes act on beat 7 whatever the beat field says.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Host write to the template store or command list while the script runs
     - Refused with BUSY. Nothing is written.
   * - Host write to a line register in the cycle a counter counts
     - The written value wins.
   * - A NAK received during a replay
     - The rest of the replay is cancelled. The new replay starts at the next flit
       boundary. The flit on the line is completed.
   * - A full and a selective replay request
     - The later one stands, see :doc:`specification` (Next-flit choice). The flit on the
       line is completed.
   * - Ack and NAK in one flit
     - A flit carries one field. NAK(S) also acknowledges every flit up to S.
   * - Two fault slots on one flit and beat
     - Both fire. Patterns XOR together.
   * - Arm and disarm of one slot in one write
     - Disarm wins.
   * - Configuration write during a core reset
     - ``host_in_ready`` is low. The host holds its word. After the reset the decoder
       discards words until a word with ``host_in_first``.
   * - Configuration write to line space during a pclk reset
     - Answered LINE_DOWN. Nothing is written.
   * - A request in flight through the bridge when either reset starts
     - Answered LINE_DOWN. The write may or may not have been done.
   * - A read response or event record on host out when the core reset starts
     - Cut. The host drops a packet that a new first word cuts short.
