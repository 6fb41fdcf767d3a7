Cirque-CEP interface
====================

Cirque-CEP carries eight DS3 or E3 circuits across a packet network. This note
gives what is seen at the block's ports and registers, with enough detail to
verify the block from it. Every number that a testbench needs is stated here
once. Internal structure is in the plan.

Ports
-----

All ports except the APB group and the scan and reset inputs are synchronous to
``clk_core`` (100 MHz). The APB group is synchronous to ``clk_apb`` (50 MHz),
which is asynchronous to ``clk_core``. Bit ``c`` of a per-channel vector belongs
to channel ``c``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 100 MHz
   * - ``clk_apb``
     - in
     - 1
     -
     - APB clock, 50 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_apb_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``line_rx_data``
     - in
     - 8
     - clk_core
     - received bit of channel c
   * - ``line_rx_valid``
     - in
     - 8
     - clk_core
     - ``line_rx_data[c]`` holds a received bit
   * - ``line_tx_req``
     - in
     - 8
     - clk_core
     - request for one transmit bit
   * - ``line_tx_data``
     - out
     - 8
     - clk_core
     - transmit bit, 0 when ``line_tx_valid[c]`` is low
   * - ``line_tx_valid``
     - out
     - 8
     - clk_core
     - answer to a request
   * - ``fill_level``
     - out
     - 80
     - clk_core
     - jitter-buffer level of channel c in ``[10c+9:10c]``, 64-bit words
   * - ``pkt_tx_valid``, ``pkt_tx_ready``
     - out, in
     - 1, 1
     - clk_core
     - egress stream handshake
   * - ``pkt_tx_data``
     - out
     - 32
     - clk_core
     - egress word, first byte in ``[31:24]``
   * - ``pkt_tx_sop``, ``pkt_tx_eop``
     - out
     - 1, 1
     - clk_core
     - first and last word of a packet
   * - ``pkt_tx_nbytes``
     - out
     - 3
     - clk_core
     - valid bytes of the word, 1 to 4
   * - ``pkt_tx_chan``
     - out
     - 3
     - clk_core
     - channel, held through the packet
   * - ``pkt_rx_valid``, ``pkt_rx_ready``
     - in, out
     - 1, 1
     - clk_core
     - ingress stream handshake
   * - ``pkt_rx_data``, ``pkt_rx_sop``, ``pkt_rx_eop``, ``pkt_rx_nbytes``, ``pkt_rx_chan``
     - in
     - 32, 1, 1, 3, 3
     - clk_core
     - ingress word and its qualifiers, as on the egress stream
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1, 1, 1
     - clk_apb
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - clk_apb
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - clk_apb
     - write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - clk_apb
     - transfer end and error
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     -
     - scan shift enable, test mode; held low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - clk_core
     - scan chains; ``scan_out`` is low in functional mode

A word moves on a stream in each cycle in which both valid and ready are high.
The block never drops ``pkt_rx_ready`` outside reset, so the ingress stream is
never stalled. Once a packet's first word has been offered on ``pkt_tx``, the
block offers a word in every cycle until the egress buffer has no complete
packet left, across packet boundaries too, so a full buffer drains at one word
per cycle while ``pkt_tx_ready`` is high. ``pkt_tx_valid`` never falls
without a transfer.

Line interface
--------------

Receive. Each cycle in which ``line_rx_valid[c]`` is high delivers one bit on
``line_rx_data[c]``. Bits may come in consecutive cycles. Bits are taken only
while the channel is active (``STATUS.ACTIVE``). The first bit taken after the
channel becomes active is bit 0 of the channel's bit count, which sets the
framing phase and the first packet boundary.

Transmit. When ``line_tx_req[c]`` is high in cycle n, ``line_tx_valid[c]`` is
high in cycle n+3 with one bit on ``line_tx_data[c]``. Requests may come in
every cycle, and ``line_tx_valid[c]`` is high in no other cycle. This holds on a
disabled channel too, where every bit is 1. An enabled channel that has no bit
ready also answers with 1 and sets ``EVENTS.UNDERRUN``. After an enable,
requests are answered with 1, without ``UNDERRUN``, until the first bit of the
slot of AIS sent after the enable, which answers a request made at most 20
clk_core cycles after ``STATUS.ACTIVE`` rises. Requests are answered from the
third clock edge after ``rst_core_n`` rises. Requests sampled at the first and
second clock edges after ``rst_core_n`` rises are not answered.

Packet format
-------------

A packet carries one channel's bits in order, the first bit in bit 7 of the
first payload byte. Its first word is the control word, then follow the
payload words. ``pkt_*_nbytes`` is 4 on every word except the last. Bytes
beyond ``nbytes`` in the last word carry no data and may have any value.

.. list-table::
   :header-rows: 1

   * - Mode
     - Payload
     - Words
     - Last word nbytes
   * - DS3
     - 85 bytes (680 bits, one M-subframe)
     - 23
     - 1
   * - E3
     - 96 bytes (768 bits, two quarter-frames)
     - 25
     - 4

Control word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:16
     - SEQ
     - sequence number, 0 for the first packet after enable, then +1 per
       packet modulo 2\ :sup:`16`, dropped packets included
   * - 15
     - L
     - local loss of frame: the packet was not cut on the frame (see
       Packetizing)
   * - 14
     - R
     - remote defect (DS3: both X-bits 0 in the last M-frame; E3: bit 11 of
       the last frame is 1); 0 when L is 1
   * - 13:11
     - OFFSET
     - DS3: subframe 0 to 6 that the packet's first bit opens; E3: quarter-frame
       0 or 2
   * - 10:0
     -
     - 0 on egress, ignored on ingress

Packetizing
-----------

From bit 0, the channel's bits are cut into packets of 680 (DS3) or 768 (E3)
bits. While the framer is out of frame the boundaries are arbitrary, L is set,
and OFFSET counts on from the previous packet (DS3 +1 modulo 7, E3 +2 modulo 4),
starting at 0 after enable.

When the framer declares in-frame, it marks one bit (see Framing). The packet
that is open at the mark ends with the bit before the mark and is completed to
full length with 1 bits. When the mark falls on a packet boundary nothing is
padded. The next packet starts with the marked bit, with the marked subframe
or quarter-frame as OFFSET. The far end therefore sees one step of less than
one packet in its bit timing at each lock. From then on, packets follow on at
full length. A loss of frame does not move the boundaries.

L is clear only for a packet that starts at a mark, or right after an L-clear
packet, and whose last bit arrives while the framer is in frame. Every other
packet has L set. An E3 packet that starts between the lock and the mark
therefore has L set.

Framing
-------

DS3 (C-bit parity). An M-frame has 4760 bits in seven subframes of 680 bits.
A subframe is eight blocks of one overhead bit and 84 information bits. The
overhead bits of a subframe are, in order: X/P/M, F1, C1, F2, C2, F3, C3, F4.
F1 to F4 are 1, 0, 0, 1. The first bits of subframes 0 to 6 are X1, X2, P1, P2,
M1, M2, M3, with M1 to M3 equal to 0, 1, 0.

The framer tests ``FRAMER_CANDIDATES`` bit phases at once. A phase is the bit
count modulo 85. With fewer than 85 candidates, candidate k tests phase
(base + k) modulo 85, base starts at 0, and base advances by the candidate
count (modulo 85) whenever 19,040 bits (four M-frames) pass with no lock since
the block was started. Every candidate then restarts from its start values.
The count starts again at enable, at each rotation and at each loss of frame. Every candidate sees the bits of its phase (its
overhead-bit hypotheses) and keeps:

* ``pos``, 0 to 7, the place of the next bit in the overhead sequence above;
* ``fcount``, 0 to 8, correct F-bits in a row;
* ``history``, the two previous bits seen at ``pos`` 0;
* ``sub``, none or 0 to 6, the subframe of the last bit seen at ``pos`` 0;
* ``mcount``, 0 to 2, M-frames with correct M-bits.

All start at 0 and none. On each bit b of its phase:

#. At an odd ``pos`` (an F-bit, expected 1 at ``pos`` 1 and 7, 0 at 3 and 5):
   if b is correct, ``fcount`` = min(``fcount`` + 1, 8) and ``pos`` advances;
   otherwise ``fcount``, ``sub`` and ``mcount`` are cleared and ``pos`` stays,
   so the next bit is tested at the same place.
#. At an even ``pos``, ``pos`` advances (modulo 8). At ``pos`` 0, with
   ``fcount`` at 8: if ``sub`` is set, it advances modulo 7; when it then
   names subframe 4, 5 or 6 and b is not the M-bit (0, 1, 0), ``sub`` and
   ``mcount`` are cleared; otherwise when it names subframe 6, ``mcount`` =
   min(``mcount`` + 1, 2). If ``sub`` was none before this bit and
   ``history`` followed by b reads 0, 1, 0, ``sub`` becomes 6 and ``mcount``
   1. Then b enters ``history``. At ``pos`` 0 with ``fcount`` under 8, b only
   enters ``history``.

In-frame is declared at the bit where a candidate ends step 2 with ``sub`` 6,
``mcount`` 2 and ``fcount`` 8. That bit is an M3 bit, the first bit of
subframe 6, and it is the marked bit. While in frame, F-bits and M-bits are
checked at the locked phase. Out-of-frame is declared at the F-bit that makes
3 wrong of the last 8 F-bits, or at the M-bit that makes 2 of the last 4
M-frames hold a wrong M-bit (the current M-frame counts as soon as one of its
M-bits is wrong). The candidates then restart from their start values with
base 0, and the bit after the one that declared the loss is the first they
see.

P-bits. In frame, the modulo-2 sum of the 4704 information bits of each
M-frame is compared with P1 and P2 of the next M-frame. Every M-frame in which
P1 or P2 differs adds one to ``PBIT_ERRORS``. The first comparison is of the
information bits of the first M-frame that starts after the lock with P1 and
P2 of the M-frame after it. R is 0 at the lock and is first
updated at the X2 bit that follows it.

E3 (G.751, 34.368 Mb/s). A frame has 1536 bits in four sets of 384; a
quarter-frame is one set. Bits 1 to 10 of set I are the alignment word
1111010000, bit 11 is the remote-alarm bit A. Out of frame, the framer compares
the last 10 bits with the alignment word at every bit. At a match it checks
the same place 1536 and 3072 bits later, and declares in-frame when both hold.
When a check fails, the search goes on from the next bit. The marked bit is the
first bit of quarter-frame 2 of the frame whose alignment word completed the
lock, 759 bits after the lock's last alignment bit. R follows every A bit
from bit 11 of the frame that completed the lock. In frame, four wrong
alignment words in a row declare out-of-frame and the search restarts at the
next bit.

Packet to line
--------------

Every packet that arrives for an active channel goes through the checks below.
The sequencer never stalls the stream, so the L and sequence checks are made
when the control word arrives and the format is known only at eop. A packet
can therefore be counted both late (or early, duplicate, L) and malformed. A
packet that ends on its control word (sop and eop together) carries no payload
and is counted only as malformed, with no L or sequence check.

#. Format. The control word has sop set, every word but the last has nbytes 4,
   the channel stays the same, and eop comes at word 23 with nbytes 1 (DS3) or
   word 25 with nbytes 4 (E3). A packet that breaks a rule is malformed and is
   counted in ``RX_MALFORMED`` at its eop, or when a new sop cuts it off. A
   word with no packet open and no sop is discarded and counted as malformed
   for its channel. A word for a channel that is not active is counted
   nowhere. A packet longer than its mode allows writes no more than a
   slot's payload and is malformed.
#. L. A packet with L set is counted only in ``RX_LFLAG``, in or out of the
   window, and clears the run count. It is not kept.
#. Sequence. The channel's base is the sequence number of the first slot that
   playout has not yet begun to read. d = (SEQ - base) modulo 2\ :sup:`16`,
   read as a signed number. A packet is accepted when 0 <= d <= SLOTS - 2,
   with SLOTS 93 for DS3 and 85 for E3. d < 0 is late (``RX_LATE``), d > SLOTS
   - 2 is early (``RX_EARLY``), and an accepted d whose slot already holds a
   packet is a duplicate (``RX_DUPLICATE``). The highest slot, SLOTS - 1, is
   kept free because it is the slot being read.
#. At eop, an accepted and well-formed packet is checked again against the base
   at that time. If it is still in the window it is committed (``RX_GOOD``) and
   becomes playable, otherwise it is late (``RX_LATE``). A packet whose slot
   playout begins to read before its eop is late from that moment, and none of
   its later words is written, so it can never land in a slot that has come
   round again.

The base is loaded from the first packet with L clear whose control word
arrives while the channel has no base, after enable or after a
resynchronization, so that packet has d = 0. This holds even when that packet
turns out to be malformed, and its number then still counts toward the start
depth. A resynchronization keeps the slot that the base maps to, so the new
window never covers the slot being read. A packet counted late or early adds
one to a run count, and an accepted, duplicate or L packet clears it. When the
run count reaches ``RESYNC_COUNT``, the channel resynchronizes: it drops every
kept packet, stops playing, clears its base and sets ``EVENTS.RESYNC``. The
packet that completed the run is not kept.

A packet whose control word arrives while its channel is not active is
discarded and counted nowhere, and so is the rest of a packet whose channel
stops being active before its eop. Such a packet is never used after the
channel is enabled again.

Playout and fill level
----------------------

A channel starts to play when the number of slots from the base up to and
including the newest sequence number accepted or received with L (in window)
reaches ``START_DEPTH``. The start, and the stop at a resynchronization, take
effect at the end of the slot's worth of AIS being sent, so they come at most
one slot late. After an enable the channel sends one slot of AIS before it can
play, even when START_DEPTH is reached before its first request. The channel
then plays one slot after another, and playout begins to read a slot at most
64 bits before the slot's first bit is sent. A committed slot plays its
payload. A slot with no committed packet plays as missing and counts in
``PLAY_MISSING`` when playout begins to read it. Before playing, after a
resynchronization and while a slot is missing, the channel sends:

* DS3: framed AIS. X-bits are 1, C-bits are 0, F-bits and M-bits are correct,
  and the information bits are 1010... starting with 1 after each overhead
  bit. P1 and P2 are the modulo-2 sum of the information bits sent in the
  previous M-frame (0 when there is none). Idle AIS starts at subframe 0 after
  an enable and after a resynchronization that stops playing. Every other slot
  of AIS, idle or missing, takes the subframe after the last one sent, across
  a resynchronization too.
* E3: all ones.

A DS3 slot's subframe is the OFFSET of its packet. The previous M-frame, for the
P-bits, is the bits sent from the start of the subframe 0 before last up to the
start of the last subframe 0.

``fill_level`` gives, in 64-bit words, the slots from the base up to and
including the newest sequence number accepted or received with L (in window),
times the slot's words (11 for DS3, 12 for E3), plus the words of the slot
being played that are not yet read. The slot being played is the last slot
that playout has begun to read. A missing slot counts the words it has not yet
sent. ``fill_level`` follows the event that changes it within 16 clk_core
cycles. It is 0 while the channel is not active and saturates at 1023.

Registers
---------

The APB port is APB3. The number of wait states is not fixed, and an access
outside the resets completes after at most 12 wait states. An unmapped address
completes with ``apb_pslverr`` high, read data 0, and no effect. Writes to
read-only registers are ignored without an error. The register file runs on
``clk_core``.

Global registers:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ID
     - RO
     - 0x43455001
   * - 0x004
     - EGRESS
     - RO
     - [4:0] free slots of the egress buffer (20 when empty), [12:8] packets
       queued
   * - 0x008
     - SUMMARY
     - RO
     - [7:0] ACTIVE, [15:8] IN_FRAME, [23:16] PLAYING, one bit per channel

Channel c has its registers at 0x100 x (c + 1):

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Content
   * - 0x00
     - CTRL
     - RW
     - [0] ENABLE, [1] MODE (0 DS3, 1 E3), [14:8] START_DEPTH (reset 4),
       [19:16] RESYNC_COUNT (reset 8)
   * - 0x04
     - STATUS
     - RO
     - [0] ACTIVE, [1] BUSY, [2] IN_FRAME, [3] REMOTE_DEFECT, [4] PLAYING,
       [5] FAR_LOSS, [6] MODE in use, [25:16] FILL_LEVEL
   * - 0x08
     - EVENTS
     - W1C
     - [0] LOSS_OF_FRAME, [1] LOCK, [2] RESYNC, [3] UNDERRUN
   * - 0x20 to 0x44
     - counters
     - RO, write clears
     - TX_PACKETS, TX_DROPS, RX_GOOD, RX_LATE, RX_EARLY, RX_DUPLICATE,
       RX_MALFORMED, RX_LFLAG, PLAY_MISSING, PBIT_ERRORS, in that order

Unused CTRL bits read 0. START_DEPTH 0 acts as 1, and a value above SLOTS - 1
acts as SLOTS - 1. RESYNC_COUNT 0 acts as 1. Every packet except one that ends
on its control word sets STATUS.FAR_LOSS to its L bit. REMOTE_DEFECT is the R
status that the packetizer sends. While a channel is not active, IN_FRAME,
REMOTE_DEFECT, PLAYING and FAR_LOSS read 0, and MODE keeps the mode of the last
enable. An EVENTS bit is set by its event and cleared by writing 1. EVENTS
bits, counters and STATUS follow the cycle of their cause within 10 clk_core
cycles. The counters are 32 bits and wrap around. Counters and events are
cleared by a core reset and by a write, never by a disable.

A packet is complete in the egress buffer at most 40 clk_core cycles after its
last line bit, and is offered by then when the stream is idle. TX_PACKETS
counts it then. TX_DROPS counts a packet when its first write finds no free
slot.

Enable and disable
------------------

Writing CTRL.ENABLE from 0 to 1 starts the enable sequence: the channel's clock
is started, its state is cleared, and STATUS.ACTIVE rises within 16 clk_core
cycles. MODE, START_DEPTH and RESYNC_COUNT are sampled at that time and hold
until the next enable. Writing them while the channel is enabled changes only
the register, and STATUS shows the mode in use.

Writing ENABLE from 1 to 0 starts the disable sequence. STATUS.ACTIVE falls at
once, and every request from two cycles later is answered with 1. The packet being cut is
abandoned and its egress slot freed, the open ingress packet is discarded, the
jitter buffer's slots and base are cleared, and then the channel's clock is
stopped. STATUS.BUSY is high during either sequence, which lasts at most 16
clk_core cycles. A write of ENABLE during a sequence takes effect when the
sequence ends. Packets that were complete in the egress buffer before the
disable are still sent.

Resets
------

``rst_core_n`` low clears all core state. The registers take their reset values,
so every channel is disabled. ``pkt_rx_ready``, ``pkt_tx_valid``,
``line_tx_valid`` and ``fill_level`` are 0 during the reset. A packet being sent
on ``pkt_tx`` is cut off with no eop, and a packet being received is lost.
``pkt_rx_ready`` rises within 4 clk_core cycles after ``rst_core_n`` rises.
An APB access that starts while the core is in reset, or that is waiting when
the core reset is asserted, completes with ``apb_pslverr`` high, read data 0 and
no effect. This also holds for an access that starts within 3 clk_apb cycles
after ``rst_core_n`` rises. An access that starts 12 or more clk_apb cycles
after it completes normally. Between the two the outcome is either.

``rst_apb_n`` low clears the APB side of the register bridge only. Traffic goes
on and the registers keep their values. ``apb_pready``, ``apb_pslverr`` and
``apb_prdata`` are 0 during the reset. A write that is in progress when
``rst_apb_n`` falls is either done completely or not at all. An access that
starts in the first cycle after ``rst_apb_n`` rises completes normally, with
wait states until the bridge is ready.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Requests on one resource
     - Outcome
   * - APB clear of a counter and its event in the same cycle
     - the counter reads 1 afterwards
   * - APB write of 1 to an EVENTS bit and its event in the same cycle
     - the bit stays set
   * - slot-valid set (commit) and clear (end of play) in one cycle
     - never on the same slot, because the slot being read is outside the
       window; on different slots both take effect
   * - commit and resynchronization in one cycle
     - the resynchronization wins and the packet is not kept
   * - playout starting a slot in the cycle a control word or an eop is checked
     - the check sees the new base, so the packet is late if it maps to the
       slot now being read
   * - jitter-buffer read and write in one cycle
     - the write goes first and the read follows in the next cycle; writes come
       at most every other cycle, so a read never waits longer
   * - several channels starting an egress packet in one cycle
     - slots are taken in round-robin order; a channel that finds no free slot
       drops that packet (``TX_DROPS``), and its sequence number is used
   * - egress packets of several channels completed
     - sent in the order they are complete, one word per cycle
       while ``pkt_tx_ready`` is high
   * - disable during a packet in flight
     - as in Enable and disable
   * - MODE or START_DEPTH write while enabled
     - takes effect at the next enable
   * - ENABLE write during a sequence
     - takes effect when the sequence ends
