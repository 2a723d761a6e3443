Replay model
============

The replay protocol and the replay sequencer's pipeline are model-checked in Murphi
before the sequencer's RTL is written. Two models are kept under ``model/``. The protocol
model (``replay_protocol.m``) follows whole flits between the sequencer, a lossy line and
the link partner's receiver. The pipeline model (``replay_pipeline.m``) steps the
sequencer one pclk cycle at a time with its tables, the replay store's four banks and the
FIFO's output register. ``make model`` (defined in ``model/model.mk``) builds both with
rumur, compiles them with ``gcc -O2 -mcx16``, runs each on 4 threads and fails on any
error or on a run longer than five minutes. It installs nothing, so the Debian package
rumur must be present. The models are not run in CI.

Model sizes
-----------

Both models use sequence numbers 1 to 7 with 0 skipped, a window of 3 flits and 3 slots.
With a window of 3 a flit released, a flit being replayed and a new scripted flit can
own slots at the same time, which is the smallest window in which an Ack, a replay and
the window compare collide. The receiver must tell a duplicate, up to 3 behind E, from a
flit up to 2 ahead of E, which takes 6 numbers with E itself. A seventh number is kept
free, so a flit outside the window is reported as an error instead of being taken for a
duplicate. The numbering wraps every 7 flits against a window of 3, so every phase of
the wrap is reached many times over. The design has 1023 numbers for 256 such offsets.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Size
     - Protocol model
     - Pipeline model
   * - Sequence numbers
     - 1 to 7
     - 1 to 7
   * - Window and slots
     - 3
     - 3
   * - Beats per flit
     - 1 (whole flits)
     - 8
   * - Flits in flight to the partner
     - 2
     - not modelled
   * - Ack/Nak fields in flight back
     - 2
     - not modelled
   * - Payload data values
     - 4
     - not modelled
   * - Cycles between Ack/Nak inputs
     - not modelled
     - at least 8
   * - FIFO lag before a store write
     - not modelled
     - 2 cycles

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Model
     - States
     - Rules fired
     - Time on 4 threads
   * - Protocol
     - 3,875,844
     - 24,249,372
     - 56 s
   * - Pipeline
     - 1,470,967
     - 6,072,945
     - 157 s

The pipeline model spends about four fifths of its time on the drain check. The
protocol model with three flits in flight to the partner had 11.5 million states and took
172 s, which leaves too little margin under five minutes, so two are used.

Protocol model
--------------

The sequencer sends one flit per step in the decided order: full replay, selective
replay, a scripted flit while fewer than 3 are outstanding, an idle flit, or nothing.
The FIFO can be empty at any step, and an idle flit can be sent at any step with no
replay due. The line to the partner delivers flits in order, corrupts or loses any of
them, and the line back loses Ack/Nak fields, which also stands for a corrupted flit
whose field is not used. The replay timer may expire at any step while a flit is
outstanding. The properties therefore hold for any nonzero timeout value, including one
shorter than the round trip.

The partner's receiver is modelled in both configurations (NAK and selective NAK). It
keeps one Ack/Nak field waiting to be sent. A pending NAK is never replaced by an ACK of
the same E-1, because the receiver sends no second NAK until a good in-order flit
arrives. An accepted flit replaces the waiting field with ACK(E-1).

Any message that a state does not expect stops the check: an Ack/Nak outside
``[oldest-1, newest]``, a payload outside the receive window, or a field of kind NONE.
The properties are the following.

* A slot holds a flit exactly while that flit is outstanding, and the flit held is the
  one whose sequence number maps to it.
* A scripted flit never overwrites an outstanding slot, and a replay never reads a
  released slot.
* The partner accepts every payload once, in order, with the data written for its
  sequence number.
* E at the partner always lies in ``[oldest, newest+1]``.
* From every reachable state, a state with nothing outstanding, nothing in flight and no
  replay due can be reached.

The protocol model leaves out beats, cycles, the bank structure, transmission numbers,
the partner's own payload traffic, counters of ignored fields and the value of the
replay timeout.

Pipeline model
--------------

One rule is one pclk cycle. In each cycle the environment chooses an Ack/Nak input, whether
the FIFO holds a flit, whether an idle flit is wanted and whether the timer expires. At a
flit boundary the choice is made in the same cycle from the registered tables. The beats
of a replayed flit are read one per cycle from bank ``beat[2:1]`` at address
``{slot, beat[0]}``, and the address of beat 0 is presented in the choice cycle. A scripted flit's beats are read from
the FIFO from the choice cycle on and written to the store two cycles later, so beat k of
a flit chosen in cycle c is written at edge c+3+k.

An Ack/Nak input is at least 8 cycles after the one before. It can acknowledge a flit
only after the flit's first transmission has left the line, which may be before the
flit's last two beats are written. The model applies every field at the edge after the
choice of its cycle. This is the design's timing for an Ack, so the choice can start a
flit that an Ack of the same cycle releases, and that flit is completed on the line. The
design applies a NAK, and a selective NAK whose flit is outstanding, in the choice of its
own cycle, so a NAK of the model stands for one that reaches the design a cycle later.

The model keeps the sequencer's tables (oldest sequence number and slot, next sequence
number and slot, count, replay pointer and end, pending replay kind and selective
sequence number, one transmission number per slot) and, beside them, a reference record
of each slot's owner and the beats written into it. The properties are the following.

* No bank is read and written in one cycle (R1 in :doc:`design_review`).
* A replay never starts a flit that is not outstanding and never reads a beat from a
  reused slot or before that beat is written.
* A store write goes to the slot of its own flit, beats in order.
* A scripted flit never takes an outstanding slot.
* The count equals the distance from the oldest to the next sequence number in the
  0-skipped numbering, and the outstanding slots and their owners follow from the oldest
  slot, across every wrap (R4 in :doc:`design_review`).
* The replay pointer and end stay inside the window.
* From every reachable state the sequencer can drain to nothing outstanding, an idle
  line and an empty FIFO pipeline.

The pipeline model leaves out the partner's receiver, the line's losses, the data
values (a slot's owner and beat count stand for them), the timer's count and the replay
timeout's value, the FIFO's depth and the store's read latency after the bank access.
The transmission numbers are kept per slot, but the only check on them is that a replay
counts up the number of an outstanding slot. Acks are limited to flits whose first
transmission has ended, with no further round-trip delay, which is earlier than any
partner can answer.

Decisions
---------

The models had to fix the following points, which the protocol as written leaves open.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Point
     - Rule
   * - E-1 when E is 1
     - The predecessor of 1 is 1023. An Ack or NAK sent while E is 1 names 1023.
   * - Window distance
     - Every distance between sequence numbers is taken modulo 1023, never as a 10-bit
       difference. This applies to the ``[oldest-1, newest]`` check, the release count and
       the slot of a selective replay.
   * - Range of a SELECTIVE_NAK(S)
     - S-1 must lie in ``[oldest-1, newest]``. Otherwise the field is ignored and counted.
   * - Selective replay of a flit not outstanding
     - SELECTIVE_NAK(S) requests a replay only if flit S is outstanding in the registered
       tables when the field arrives, after the release up to S-1. Otherwise it acts as
       ACK(S-1). At the flit boundary where the selective replay would start, flit S must
       still be outstanding, or the request is dropped and the next choice is made.
   * - Pending full replay with nothing outstanding
     - Dropped at the boundary, and the next choice is made in the same cycle.
   * - Replay pointer and a release
     - The release is applied after the choice's advance of the same cycle. If the
       advanced pointer lies in the released range, it moves to the new oldest flit. If
       nothing stays outstanding, the replay ends.
   * - Timer expiry during a replay
     - The replay in progress is cancelled and a full replay starts at the next boundary,
       as for a NAK.
   * - A waiting NAK at the receiver
     - A pending NAK is not replaced by an ACK. A newly accepted flit replaces it.

Counterexamples
---------------

Each decided rule above that a check depends on is a switch in its model, and
``make -f model/model.mk model-counterexamples`` turns each one off and requires the
counterexample below. On several threads the checker can report a different trace of
the same fault from run to run. The traces below are short ones that it reported. M7 is
the bank layout that R1 replaced, kept as a switch to show that the bank check fails on
it.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Id
     - Trace
     - Rule that fixed it
   * - M1
     - Protocol model, NAK mode. Flit 1 is sent and corrupted. The partner sends
       NAK(E-1) with E = 1 as NAK(0), which lies outside ``[1023, newest]``, so the
       NAK is ignored and recovery rests on the replay timer.
     - The predecessor of 1 is 1023.
   * - M2
     - Protocol model. Flit 1 is sent and accepted, and ACK(1) returns. With the 10-bit
       difference the distance from ``oldest-1`` (1023) to 1 is 2, more than the 1 flit
       outstanding, so the first ACK after reset, and every ACK across the wrap, is
       ignored.
     - Distances modulo 1023.
   * - M3
     - Protocol model, selective NAK mode. Nothing is outstanding and an idle flit is
       corrupted. The partner sends SELECTIVE_NAK(1), which releases up to 1023 (nothing)
       and then replays flit 1, which was never sent, from a slot that holds no flit.
     - A selective replay is requested only if flit S is outstanding when the field
       arrives, and starts only if it still is at the boundary.
   * - M4
     - Protocol model, NAK mode. Flits 1 and 2 are sent, the timer expires and a full
       replay starts. The first transmission of flit 1 arrives, and ACK(1) returns
       before the replay sends its first flit. The replay pointer still names flit 1,
       whose slot is released.
     - A release moves the replay pointer to the new oldest flit when the pointer lies
       in the released range.
   * - M5
     - Pipeline model. SELECTIVE_NAK(1) arrives with nothing outstanding. At the next
       cycle the sequencer starts a replay of slot 0, which has no owner.
     - As M3.
   * - M6
     - Pipeline model. Flits 1, 2 and 3 are sent back to back, and the timer expires in
       the last cycle of flit 3. At the next boundary the full replay starts flit 1 and
       advances the pointer to flit 2, and ACK(2) arrives in the same cycle. If the
       pointer advance overrides the skip, the pointer names flit 2, which is released,
       and the next boundary replays it.
     - The release is applied to the pointer after the choice's advance.
   * - M7
     - Pipeline model with banks by slot. Flit 1 is sent, and SELECTIVE_NAK(1) arrives
       or the timer expires while it is on the line. The replay chosen at the next
       boundary reads beat 0 of slot 0 in the cycle that beat 6 of the same flit is
       written.
     - Banks by beat pair (R1).

No counterexample was found for R1 or R4 with the rules above. With the banks
interleaved by beat pair, the last two writes of a scripted flit (bank 3) meet only the
first two reads of a replay chosen at the next boundary (bank 0).
``make -f model/model.mk model-fifo-lag`` repeats the pipeline model with FIFO lags of 3
and 4 cycles, and both pass.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - FIFO lag
     - States
     - Rules fired
     - Time on 4 threads
   * - 3 cycles
     - 1,567,424
     - 6,602,052
     - 180 s
   * - 4 cycles
     - 1,712,492
     - 7,281,865
     - 184 s

Testbench cases
---------------

Each counterexample gives one directed case. The outcome is checked with the partner
emulation's received stream and the line registers in :doc:`interface`.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Case
     - Stimulus
     - Expected outcome
   * - M1
     - After a line reset, corrupt the first payload flit (sequence 1) with an
       uncorrectable error. Selective NAKs off. Repeat with the partner at E = 1 after
       1023 accepted flits.
     - The partner sends NAK(1023). The sequencer replays from flit 1 within the NAK
       bound, before the replay timer expires. ``REPLAY_TIMEOUTS`` does not count.
   * - M2
     - After a line reset, send one payload flit and let the partner accept it. Then run
       a full window across the wrap, acknowledging 1020 to 3 with one ACK.
     - ACK(1) releases flit 1. The ACK across the wrap releases exactly the flits 1020
       to 3, and the outstanding count in ``TX_STATUS`` drops by that number. No field is
       counted as ignored.
   * - M3
     - Selective NAKs on. With nothing outstanding, send an idle flit and corrupt it so
       the partner sends SELECTIVE_NAK(E).
     - No flit is replayed and ``TX_REPLAYED`` does not count. The next scripted flit
       gets sequence E and the store slot after the last one used.
   * - M4
     - Send three payload flits with the replay timeout set short so the timer expires
       before any Ack returns. Let the partner's ACK(2) arrive while the replayed flit 1
       is on the line.
     - Flit 1 is completed. Flit 2 is not replayed. Flit 3 follows flit 1 with
       transmission number 1.
   * - M5
     - Drive the sequencer's Ack/Nak input directly with SELECTIVE_NAK(next sequence
       number) while nothing is outstanding, and in a second run in the cycle that a
       scripted flit is chosen. Check the store's read enables.
     - The store is not read and no replayed flit is sent. The scripted flit is sent
       once.
   * - M6
     - Send three payload flits back to back with a short replay timeout so the timer
       expires during the third. Drive ACK(2) into the sequencer in the cycle that the
       full replay chooses flit 1.
     - Flit 1 is replayed and completed. Flit 2 is not replayed. Flit 3 is replayed
       next with transmission number 1.
   * - M7
     - Send one payload flit and drive SELECTIVE_NAK for it while its beats are still on
       the line. Repeat for every slot across two wraps at a full window.
     - The replayed flit matches the original beat for beat. The assertion in
       ``replay_store`` on a read and a write of one bank in a cycle never fires.
