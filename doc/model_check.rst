Cirque-CEP reference model and slot protocol check
==================================================

We keep a Python reference model of what the interface note specifies for one
channel, and two Murphi models of the slot protocol between the sequencer and
a jitter-buffer channel. The reference model produces the testbench vectors.
The Murphi models were run before the jitter-buffer RTL, and what they found
is listed below with the rule that each finding calls for.

Reference model
---------------

``model/cep_model.py`` covers the DS3 framer with any candidate count from 1
to 85, the E3 framer, the packetizer, the sequence check at the control word
and at eop, the slot window, resynchronization, playout with framed DS3 AIS
and E3 all ones, and the fill level. It also generates DS3 C-bit parity and
G.751 line streams with settable remote defect and inverted bits for F-bit,
M-bit and P-bit errors.

Its tests (``model/test_cep_model.py``, pytest) check the model against
figures typed in from the DS3 and G.751 frame definitions and from the
interface note: the M-frame layout, the AIS pattern, the G.751 frame and
alignment word, packet word counts, the window of SLOTS - 2, resynchronization
after RESYNC_COUNT, lock at the M3 bit with 85 and with 43 candidates, and the
loss rules. Each test was run once on the wrong input named in its docstring
and failed.

Where the interface note leaves a choice open, the model takes the following
reading. The first three affect the vectors.

- The E3 packet that is open at the mark is sent with L set, even when its
  first bit came after the lock. With the vector stream this is the packet
  with SEQ 6, which starts 491 bits after the lock.
- In the last word of a DS3 packet the three bytes beyond ``nbytes`` are 0 in
  the vectors. The testbench compares only the valid bytes.
- L uses the framer state after the packet's first and last bit, so the DS3
  marked bit is in frame and the bit that declares a loss is out of frame.
- R is taken at the last bit of the packet. For DS3 it is 0 from the lock
  until both X-bits of the first M-frame after the lock have been seen.
- With fewer than 85 candidates, every candidate restarts from its start
  values when the block rotates, and the 19,040-bit count restarts at each
  rotation and at each loss of frame.
- The F-bit and M-frame histories start empty at the lock.
- The newest sequence number moves at the control word of an accepted or
  in-window L packet, with the L and sequence counts and the run count. A
  packet that then turns out malformed has still loaded the base, if it was
  the first one, and still counts in the start depth.
- The fill level counts a 64-bit word as read once all its bits are played.
  The RTL reads ahead, so the testbench should allow one or two words of
  difference.

Vectors
-------

``python3 model/cep_model.py vectors tb/vectors`` writes the files below in
under one second. Each begins with one comment line and is read with
``$readmemh``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``ds3_stream.mem``
     - 40,000 DS3 bits from bit 1234 of an M-frame, random payload seed 1
   * - ``ds3_packets.mem``
     - 59 packets (1,357 words) of channel 0 with 85 candidates, 40-bit words
   * - ``ds3_lock.mem``
     - lock and mark at bit 7,606 (0x1db6)
   * - ``e3_stream.mem``
     - 20,000 E3 bits from bit 500 of a frame, random payload seed 1
   * - ``e3_packets.mem``
     - 26 packets (650 words)
   * - ``e3_lock.mem``
     - lock at bit 4,117 (0x1015), then the marked bit 4,876 (0x130c)
   * - ``ds3_ais.mem``
     - one AIS M-frame of 4,760 bits from subframe 0 with P1 = P2 = 0

Slot protocol models
--------------------

Both models hold one channel with 4 slots, sequence numbers modulo 8 under the
same signed rule (window 0 to 2, late -4 to -1, early 3), RESYNC_COUNT 2 and
START_DEPTH 2. As in the interface note, the L and sequence checks and the run
count act at the control word, and the second window check at eop. The far
end is free: every packet may carry any sequence number, L or not, and may
end malformed at any point. Sequence numbers are
held relative to the base and slot numbers relative to the base slot, and both
shift when the reader commits a slot. This removes the 32 copies of every
state that absolute values give, and it is exact because the protocol only
uses differences.

``model/slot_protocol.m`` works at message level. The sequencer sends query,
write and commit messages through a channel queue of three entries, so two
packets can be in flight. The channel takes one message at a time, and the
reader commits, reads and releases a slot at any interleaving. A message that
the channel's state does not expect is an error.

``model/slot_pipeline.m`` is cycle by cycle. One rule firing is one clock
cycle in which the sequencer, the channel queue (two entries) and the reader
act on the registered state. A slot has two SRAM words. Queries and commits
never wait, a write waits while the reader has the SRAM port, slot words come
at least two cycles apart, a commit may come with the last write, and reads
come at least two cycles apart.

Both check:

- ownership: no write into the slot being read or into a committed slot, no
  valid bit set on the slot being read, and a slot the reader finds committed
  is never read as missing;
- data: a committed slot lies in the window and holds the packet whose
  sequence number it stands for, and in the cycle model every word the
  reader reads belongs to that packet;
- order: the slot being read is outside the window, so the base and the read
  position advance together;
- deadlock: from every state the queue can drain and the reader can release
  its slot (liveness properties), and in the cycle model the queue never
  overflows.

To write the models we had to decide the following, which the plan implies
but does not state:

- The reader begins a slot only after it has released the previous one, so at
  most one slot is held.
- A slot held at a resynchronization keeps its valid bit and data until the
  reader releases it.
- Queue entries are taken in order. A query or commit behind a waiting write
  waits with it, although neither uses the SRAM.
- A valid bit set by a commit and another cleared by a release in the same
  cycle both take effect.

Left out: more than one channel, disable and enable, the fill level, START_DEPTH
values other than 2, the bit timing of playout, E3 against DS3 (only SLOTS
differs), and sequence-number aliasing at 2\ :sup:`16` other than as the same
effect modulo 8.

Results
-------

``make -f model/model.mk model`` builds both models with ``cc -O2 -mcx16`` and
passes only when the checker reports no error. ``model-faults`` runs each
fault variant below and passes only when the checker stops with the expected
message.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - slot_protocol
     - 240,924
     - 783,029
     - 2 s
     - no error
   * - slot_pipeline
     - 128,352
     - 917,248
     - 15 s
     - no error

Counterexamples
---------------

.. list-table::
   :header-rows: 1

   * - Case
     - What the checker found
     - Rule adopted
     - Test case
   * - Overtaken packet
     - A packet accepted at its query is still open when the reader begins
       its slot as missing. Its later writes go into the slot being read.
     - When the reader begins the slot of the open packet, the packet becomes
       late and its remaining writes are dropped.
     - ``slot_overtaken_write``
   * - Overtaken packet after a wrap
     - Without that rule, a packet held open while the base runs through half
       the sequence space comes back into the window and is committed at its
       eop, although its slot has been played and released. The checker
       reports this once the write check above is removed. With 16-bit
       numbers it takes a stall of about 65,450 slots (1.0 s for DS3).
     - The same rule. The eop check of the window alone is not enough.
     - ``slot_overtaken_wrap``
   * - Resynchronization with a slot in play
     - If the resynchronization loads the base slot afresh, the new window can
       cover the slot that the reader still holds, and the next packet is
       written into it.
     - A resynchronization keeps the base slot, so the new base maps to the
       slot after the one in play.
     - ``slot_resync_held_slot``
   * - Query in the reader's commit cycle
     - A control word taken in the cycle in which the reader commits the base
       slot is checked against the old base, accepted at d = 0, and its
       writes go into the slot being read.
     - The window check at a query and at a commit uses the base after a
       reader commit of the same cycle.
     - ``slot_same_cycle_query``
   * - Eop in the reader's commit cycle
     - With the same timing at eop, the packet is committed against the old
       base and its valid bit is set on the slot that the reader has just
       begun as missing. The packet counts as good and never plays.
     - The same bypass.
     - ``slot_same_cycle_commit``

Two more variants confirm that checks can fail. With reads allowed in
consecutive cycles the two-entry queue overflows, which is why the read rate
of one per 64 bits matters (``slot_write_queue``). With the reader unable to
release, the liveness check fails.
