Cirque-CEP plan
===============

Cirque-CEP is the circuit-emulation engine of a multiservice edge chip. It
frames eight DS3 or E3 lines, cuts each into packets of one DS3 M-subframe or
two E3 quarter-frames, and queues them on one 32-bit egress stream. In the
other direction it checks the sequence of packets from one 32-bit ingress
stream, keeps them in a jitter buffer per channel and plays them out bit by bit
on the line neighbor's request. It is one flat block in IHP SG13G2 with nine
SRAM macros, closed at 100 MHz in a base outline and again in a narrower one.
What is seen at the ports and registers is in the interface note. This note
gives the structure, the clocking, the floorplan and the budgets.

Units
-----

We keep one module per file, in ``rtl/``. Per-channel units are instantiated
eight times in the top.

.. list-table::
   :header-rows: 1

   * - Module
     - Count
     - Clock
     - Function
   * - ``cirque_cep``
     - 1
     -
     - top: level-1 clock gates, units, port wiring
   * - ``cep_line_slice``
     - 8
     - channel
     - line receive registers, framer and packetizer of one channel
   * - ``cep_framer_candidate``
     - 8 x ``FRAMER_CANDIDATES``
     - channel
     - one DS3 bit phase of the search
   * - ``cep_framer``, ``cep_framer_e3``, ``cep_packetizer``
     - 8 each
     - channel
     - DS3 search and lock, E3 search and lock, byte slicing
   * - ``cep_egress``
     - 1
     - core
     - egress writer, slot queue, reader and ``pkt_tx`` output stage
   * - ``cep_ingress``
     - 1
     - core
     - ``pkt_rx`` input stage, parser and sequencer
   * - ``cep_jb_channel``
     - 8
     - channel
     - jitter-buffer port, SRAM, slot state and playout reader
   * - ``cep_serializer``
     - 8
     - core
     - transmit FIFO, shift register and request answer, never gated
   * - ``cep_control``
     - 1
     - core, apb
     - APB bridge, registers, counters, enable and disable sequences
   * - ``cep_clock_gate``
     - 8 + leaves
     -
     - wrapper of ``sg13g2_slgcp_1``
   * - ``cep_sync``, ``cep_reset_sync``
     - several
     -
     - two-flop synchronizer, reset synchronizer with scan bypass
   * - ``cep_reset_stage``
     - 19
     -
     - regional release flop of the core reset, with scan bypass
   * - ``cep_sram_jb``, ``cep_sram_egress``
     - 8, 1
     -
     - wrappers of RM_IHPSG13_1P_1024x64_c2_bm_bist and
       RM_IHPSG13_2P_512x32_c2_bm_bist

Internal interfaces
-------------------

All internal signals are active high and synchronous to ``clk_core`` (or to a
channel's gated branch of it) unless named ``_n``. The channel sequencers sit in
the control unit, about 2 mm from the far jitter-buffer channels, so every unit
registers ``clear``, ``active``, ``mode`` and the sampled settings once on
arrival. All units see them one cycle after the sequencer, in the same order,
and the sequencer closes the level-1 gate one cycle after its last clear cycle
so that every unit still gets four clear cycles with its clock running. ``rst_n`` is the core reset
after its synchronizer and the unit's regional release flop, asynchronous assertion. ``clear`` is a synchronous clear
that the enable and disable sequences hold for 4 cycles with the channel's clock
running. ``active`` is high while the channel is running. ``mode`` (0 DS3, 1 E3)
is stable while ``active`` is high.

Packetizer to egress writer, one byte link per channel (``pz_``):

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``pz_valid``
     - 1
     - a byte is offered; at most one every 8 cycles, except the last byte of a
       padded packet which may follow the previous byte at once
   * - ``pz_data``
     - 8
     - the byte, first bit in bit 7
   * - ``pz_first``, ``pz_last``
     - 1, 1
     - first and last byte of a packet
   * - ``pz_pad``
     - 1
     - with ``pz_last``: the packet ends early at a mark; the low bits of the
       last byte after the real bits are already 1, and the egress buffer
       completes the packet with 0xFF bytes
   * - ``pz_seq``, ``pz_lflag``, ``pz_rflag``, ``pz_offset``
     - 16, 1, 1, 3
     - control word fields, valid with ``pz_last``

The byte link has no back pressure. The egress writer keeps two byte pairs per
channel and writes each pair as a half word under the SRAM's bit mask. The
channels take the write port in fixed turns of one cycle, so a waiting pair is
written within 8 cycles. Whole bytes would not fit: eight channels at one byte
every 8 cycles already fill the port, and the control words come on top. When
``active`` of a channel falls, the writer discards that channel's open packet
and frees its slot.

Sequencer to jitter-buffer channels, the slot bus (``sb_``), broadcast along
the jitter-buffer block with a one-hot select:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``sb_select``
     - 8
     - one-hot channel of this cycle's operation, 0 when idle
   * - ``sb_query``
     - 1
     - control word of a new packet: ``sb_seq``, ``sb_lflag``, ``sb_rflag``
   * - ``sb_write``
     - 1
     - one 64-bit slot word: ``sb_word`` (0 to 11), ``sb_data``
   * - ``sb_commit``, ``sb_keep``
     - 1, 1
     - end of the packet; ``sb_keep`` clear when it was malformed. May come in
       the same cycle as the last ``sb_write``
   * - ``sb_seq``, ``sb_lflag``, ``sb_rflag``
     - 16, 1, 1
     - control word fields
   * - ``sb_word``, ``sb_data``
     - 4, 64
     - slot word index and data, first stream word in ``[63:32]``

For each channel, operations come in packet order: one query, writes, one
commit. The sequencer closes every packet it has opened with a commit, and
stops sending operations for a channel whose ``active`` falls. The channel acts
on them as they arrive. It decides at the query whether the packet is
accepted, writes only accepted packets, and re-checks the window at the
commit. ``sb_data`` holds from one write to the next, because writes come at
most every other cycle, so the SRAM data pins are driven from that register
and the channel keeps no write queue. Slot word w holds payload bytes 8w to
8w+7, byte 8w in bits 63:56. In the last slot word of a DS3 packet (bytes 80
to 87) the sequencer puts the OFFSET in bits 2:0 of byte 85 (other bits 0) and
0xFF in bytes 86 and 87.

Playout reader to serializer, one byte link per channel (``pb_``): ``pb_valid``
and ``pb_data`` (8 bits, first bit in bit 7) from the reader, ``pb_credit`` (one
pulse per byte taken) from the serializer. The reader starts with 4 credits
after ``clear``. The serializer drops its FIFO and any byte offered while
``active`` is low.

Events and status to the registers: one-cycle pulses per channel for each
counter and each EVENTS bit, and levels for STATUS. The egress buffer gives
``tx_packet``, ``tx_drop``, free slots and queued packets; the line slice
``in_frame``, ``remote_defect``, ``lof``, ``lock``, ``pbit_error``; the ingress
``rx_malformed``; the jitter-buffer channel ``rx_good``, ``rx_late``,
``rx_early``, ``rx_duplicate``, ``rx_lflag``, ``play_missing``, ``resync``,
``playing``, ``far_loss``, ``fill_level``; the serializer ``underrun``.

Line to packet
--------------

The line registers sample ``line_rx_*`` at the west pins. The DS3 framer holds
``FRAMER_CANDIDATES`` candidates. Each candidate is one 9-flop register bank
with its own leaf clock gate, enabled only in the cycle its phase's bit
arrives, and a one-hot phase ring selects it, so a bit in every cycle is
served. One next-state block per framer (``cep_framer_update``) reads the
selected bank and writes it back in the same cycle. The plan first gave every
candidate its own rule logic; that costs about 70 cells a candidate, or about
46,000 cells for the block at 85 candidates, while only one candidate can see
any one bit. ``fcount`` and ``sub`` share one field, and ``mcount`` needs no
flop because it reaches 2 only at the lock.

Because only the selected candidate can lock, the lock is known in a register
one cycle after its bit and needs no priority select. The bits reach the
packetizer through one stage of delay, so the lock marks the M3 bit itself,
the first bit of subframe 6. The plan allowed three stages for a pipelined
select over all candidates, which this structure does not need. For E3 the
mark lies 759 bits after the lock, so it needs no delay. While in frame the
candidates are held in their start state and their clocks stay off.

The packetizer shifts bits into a byte and offers each byte on its link. At a
mark it closes the open packet with its real bits and ``pz_pad``, so the egress
buffer, not the packetizer, supplies the padding. This keeps the packetizer at
one byte per 8 bits and needs no FIFO for the new packet's first bytes.

Egress buffer
-------------

The 512x32 two-port SRAM holds 20 slots of 25 words at word addresses 25 x s.
A packet takes a slot at its first write turn, from a 20-bit free map; with no
slot free the whole packet is dropped. Payload goes to words 1 onward, and the
control word is written last into word 0, with the channel, the mode and the
real byte length in its bits 10:0. The completion queue then holds only slot
numbers (20 x 5 bits). The reader reads word 0 first, takes those fields and
sends bits 10:0 as 0. It reads ahead through a three-entry FIFO that covers
the read latency and the output stage, and sends 0xFF for every byte beyond a
padded packet's real length. A slot is freed after its last word is read.

The first version assembled two whole words and two sets of control fields
per channel and queued wide entries; it came to about 8,200 cells. The byte
pairs and the fields kept in the SRAM brought the unit to about 3,400.

Packet to line
--------------

The ingress registers sample ``pkt_rx_*`` at the east pins. The parser checks
the format and pairs stream words into slot words. The sequencer sends the
slot bus operations and counts malformed packets. Each jitter-buffer channel
holds its base sequence number, base slot, slot-valid bitmap (93 bits), newest
count and run count beside its SRAM and reader. It evaluates d at the query,
so the sequencer needs no copy of these and no stall.

The reader commits a slot when it starts to read it: the base advances by one,
and the slot stays in use until its last word is read. Exactly one slot is
committed and unreleased while playing, which is why the window stops at
SLOTS - 2. At the SRAM port a write goes first and a read waits one cycle. The
reader reads each word well ahead of need, so the wait costs nothing. d is
taken at the query and the decision made one cycle later, in time for a first
write that follows its query at once. The base advance waits for a query in
flight, a commit and a write at the SRAM inputs, so a slot committed with its
last write becomes playable only after that write has reached the SRAM.

The plan first gave reads priority and every channel a two-entry write queue.
With writes first, the queue and the channel's 64-bit data register go, which
took the channel from about 2,800 to about 1,700 cells. Slot s uses words 8s
to 8s+7 and, for the rest, DS3 words 744+2s and 745+2s and 930+s, E3 words
680+4s to 683+4s, so no address needs a multiplier.

Control
-------

The APB bridge hands each access to ``clk_core`` by a four-phase handshake; an
access takes 6 to 7 ``clk_apb`` cycles. The 80 event counters would need 80
32-bit incrementers, about 9,500 cells. Instead each counter keeps its low bits
with a small incrementer of its own (7 bits for the five ingress fault
counters, which can count in every cycle, 3 for ``RX_GOOD``, 1 for the rest)
and sets a carry flag when they wrap. A sweep visits the 80 counters in turn
and adds the carries into the high bits through one shared, pipelined
incrementer (fetch, add, write back). A register read uses the same 80-to-1
mux and adds any carry still waiting, so software always reads the exact
count.

Clocks, resets and gating
-------------------------

- ``clk_core`` feeds everything except the APB side of the bridge. The only
  crossings are the bridge's request and acknowledge (two-flop synchronizers,
  four-phase handshake), the held address, write data and read data, which are
  qualified by them and have no reset, and the resets.
- ``rst_core_n`` and ``rst_apb_n`` are asserted asynchronously and released
  through a reset synchronizer in their own domain. Both reset ports are held
  high during scan shift, because they clear the synchronizers' flops, which
  are on the scan chains. ``scan_mode`` holds every other reset off. The core
  half of the bridge is cleared synchronously by a copy of ``rst_apb_n``
  synchronized into ``clk_core`` on assertion and release.
- The synchronized core reset drives one release flop per region: each
  channel's line slice, each jitter-buffer channel, the egress buffer, the
  ingress and the control unit. Each flop is cleared with the synchronizer and
  releases its region one cycle after it, so every region leaves reset on the
  same edge and its reset net stays inside the region. The first routed layout
  showed the need: one synchronizer driving about 12,600 reset pins across the
  die missed recovery by 2.1 ns after extraction. The serializers stay on the
  synchronizer itself, so that requests are answered from the third edge after
  ``rst_core_n`` rises, as the interface note states.
- Level 1: one ``sg13g2_slgcp_1`` per channel, fed by an enable flop in
  ``cep_control``. The branch clocks the channel's line slice and
  jitter-buffer channel, the SRAM included. Two more level-1 gates clock the
  egress buffer (writer, SRAM and reader) and the event counters. The clock
  stage gives each gate one copy for every clock region that holds at least
  eight of its loads, each copy with the gate's enable and test enable, and
  stands the copy at the centre of its loads. The enable flop stands beside
  the original cell and is clocked from its region's tap at the common depth
  of the tree, because in shift ``scan_en`` makes every scan flop a port
  register. With the enable flops on the root net (0.10 ns at the fast
  corner) the port-register skew read 1.18 ns against 0.6 ns in the partial
  sign-off run of ``route-gated-balance``, and an enable flop clocked at its
  gate's own input would sit 0.75 to 1.0 ns before the mean. The enable
  leaves about 1 ns after the gate's clock edge and still has over 8 ns to
  reach the furthest copy. The egress and counter enable flops are held open for 8 cycles after the unit's last
  activity: any channel clock running, a packet queued, in the read pipeline
  or on ``pkt_tx``, and for the counters also a synchronized register request
  or a pending carry. The request comes one cycle ahead of the access it
  starts, so the counters' clock is running when the access reaches them.
  Both gates are open during reset and for the hold after it. Level 2: leaf
  gates inferred by synthesis per register bank with an enable. Every gate
  has its test enable on ``scan_en``.
- Gate enables. A channel's enable flop is cleared by the core reset and stays
  low until software enables the channel. It rises with the first clear cycle
  of the enable sequence and falls one cycle after the last clear cycle of the
  disable sequence. The egress and counter enable flops take their activity
  one cycle late, so a shared gate is open in the cycle after the last activity
  and 8 more. The counters count the egress gate's enable as activity, so in a
  quiet idle their gate closes 9 cycles after the egress gate. With every
  channel disabled, no packet left on ``pkt_tx`` and no register access or
  ``pkt_rx`` word, both shared gates close within 128 cycles, which covers a
  full sweep of the 80 counters, its pipeline and the two holds.
- The serializers, the ingress, the registers, the channel sequencers and the
  bridge run on the ungated trunk and gate their banks on their own activity.
  The serializers must answer requests on a disabled channel, and the
  ingress must take and discard words while every channel is disabled.
- Clock trunk. An ungated trunk carries ``clk_core`` from its pin to one tap
  per clock region. The taps stand on two spines along the centre lines of
  the pin channels, the only rows that cross the jitter-buffer block, at the
  centres of eight equal columns of the core, so a region is one column on
  one side of the middle between the spines. Along a spine the trunk is a
  binary tree with a ``sg13g2_buf_16`` at every branch point and repeaters on
  segments over 550 um, and a stem from the clock pin rises in the centre
  band and feeds both spines through branches of equal length. Every tap
  sees the same stages and the same wire (taps within 60 ps of each other at
  the slow corner in run ``trunk-1``). Branches without loads are left out.
  Ungated registers and leaf gates of a region hang below a stage of their
  own on the region's tap, a ``sg13g2_buf_1`` where a gate copy stands and
  a ``sg13g2_buf_16`` where its buffer does, so that they reach the same
  depth as the gated registers. Without it the balance stage padded the
  ungated east regions with 2.3 ns of chains, and their estimate error grew
  with their length (run ``trunk-int``). The trunk, the gate copies and
  their buffers are fixed once placed, and the balance stage adds no delay
  on the trunk's nets.
- Below the taps. The tree builder builds each gated net and each tap's net
  on its own and counts the subtree below each gate when it builds the net
  above it. A flow stage then adds delay from the top down: a clock net whose
  latest flop arrives earlier than the target takes a chain of delay buffers
  ahead of its driver, which moves its whole subtree, and its children are
  judged with that delay counted. The target is the 98th percentile of the
  flops' arrivals at the slow corner, so that a few far flops do not delay
  every other one. Two rounds correct the estimates, and the new cells are
  legalized before each measurement. Clock nets with more than 8 loads are
  split first, since Liberty's fanout limit holds on clock nets too. The
  delay that remains is the offset between registers behind zero, one and
  two gates, and it is local to each region.
- Acceptance. In shift every scan flop is a port register, so the shift
  bar covers every register of the clock. A tree is accepted only when, at
  the slow corner, the port registers (func) and every scan flop (shift) lie
  within 0.3 ns of the mean and no clock pin is over 120 ps at the typical
  corner, with margin left for what routing adds to the 0.5 and 0.6 ns
  bars and 150 ps. The tree before this one missed the narrow outline's bars
  in three release runs, each time at other registers and with another
  version of the ECO rounds' clock edits: 0.531 ns in func and 0.663 ns in
  shift (``release-3``), 0.640 ns in shift (``release-5``), 0.527 ns in func
  (``release-6``). The own clock report gives the figures of each stage.
- Clock on global routes. Placement estimates leave out the detours of the
  routed tree, so a stage after the tree global-routes the design and runs
  the ECO's clock pass (below) on the routes' estimates. Detailed routing
  then starts from a tree balanced as routed, and the ECO rounds mend only
  what routing and extraction change. The trials behind both steps are in
  the clock-tree trials record.
- Strong gate outputs. A clock gate cell drives its net alone, and the
  estimates on global routes gave level-1 gates of the narrow outline up to
  2.59 ns of output slew at the slow corner. A gate whose output slew is over
  0.3 ns takes a ``sg13g2_buf_16`` beside it, which then drives the gate's
  net. The pass's estimates are scaled by corner as the extraction is, and a
  second pass runs on estimates made again with the first pass's cells in
  place, because the gate buffers change the branches below them (run
  ``narrow-channels``: 965 registers more than 0.6 ns late after the first
  pass, none after the second).

Scan
----

Eight chains of equal length, stitched after placement. Both clocks run at
50 MHz in shift. The ``clk_apb`` flops end chain 7 behind one lockup latch. No
chain ends on the first stage of a synchronizer. ``scan_out`` is tied low in
the RTL and the scan ports stand in the RTL so that RTL, netlist and LEF agree.
The stitch stage drives each ``scan_out`` from its chain's last flop through an
AND with ``scan_mode``, so it stays low in functional use as in the RTL.

Floorplan
---------

The outline is a rectangle of 2:1. Until the RTL was frozen the flow sized it
from the synthesized cell area, with 12% added for the clock tree, hold and
repair buffers. At the freeze it was fixed from the routed design of
``route-pipelined``: 3,702,749 um2 of cells and macros after routing, divided
by 46%, at 2:1, rounded to whole rows and sites. The narrow outline keeps the
height and takes the width at which its own final cells and macros fill 55%.
In run ``release-7`` they took 3,660,487 um2, and the width scaled from the
base target (3,353.76 um) gave 54.38%, so the width is now 3,315.84 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Narrow
   * - core (um)
     - 4,009.9 x 2,007.2
     - 3,315.8 x 2,007.2
   * - core area (mm2)
     - 8.05
     - 6.66
   * - die (um)
     - 4,033.1 x 2,029.9
     - 3,338.5 x 2,029.9
   * - macros (mm2)
     - 2.26
     - 2.26
   * - cells and macros, routed (``route-balanced``)
     - 45.9%
     - not yet placed on the frozen outline

The eight jitter buffers take 2.11 mm2 (784.48 x 336.46 um each) and the
egress buffer 0.15 mm2 (685.49 x 219.77 um). The narrow outline gives up a
strip of 694.08 um on the east edge (4,009.92 less 3,315.84 um of core
width, on the 0.48 um site grid). The east pins move with the edge, and the
jitter-buffer block, which the floorplan script places from the east edge,
moves 594 um west. The egress buffer, the clock root with the
level-1 gates, and the west, north and south pins are placed from the west
edge and stay. In the narrow outline the gap between the clock root's east
end (x 1,200 um) and the jitter-buffer block shrinks from 853 to 259 um.

From west to east:

- West band: the eight line slices in pin order, and the egress buffer along
  the south edge at x 312 to 997 um, mirrored so that its pins face north to
  the writer and reader.
- Centre band: control under the APB pins, and the clock root by the south
  pins at x 1,000 to 1,200 um, where the ten level-1 gates and their enable
  flops are placed by script before global placement. The clock stage then
  moves each gate and its copies to their loads, and the trunk's stem rises
  at the block's west edge, 80 um outside the SRAMs.
- Jitter-buffer block: two columns of four SRAMs at x 2,052.9 to 2,837.4 and
  2,907.3 to 3,691.8 um in the base outline, with a 70 um gap between the
  columns. In the narrow outline the columns stand 150 um apart, at x
  1,496.6 to 2,281.1 and 2,431.1 to 3,215.6 um. In each column the
  lower SRAM of a pair is mirrored (pins up) and the upper one is not (pins
  down), so the two face a pin channel of 150 um (230 um in the narrow
  outline). Pairs stand back to back
  with the 40 um halo between them. The pin channels hold the jitter-buffer
  channels' logic, the slot bus from the east and the byte links to the west.
- East band: 330 um in the base outline and 150 um in the narrow one, with
  the buffers of the east pins. It was meant for the ingress and the
  ``pkt_tx`` output stage, but global placement draws the ingress to the
  jitter-buffer channels and the output stage to the egress buffer, and the
  band's rows stay almost empty.

The pin channel width comes from the logic it holds. A jitter-buffer channel
has about 33,000 um2 of cells after synthesis (the area of the unit less its
SRAM), which at the 60% placement density over the 784 um SRAM edge needs
about 70 um of rows, so the two channels that face a pin channel need about
140 um. The slot bus and the byte links route over them on the upper metals.

The halos take 40 um off each side of a pin channel, so a 150 um channel has
only 70 um of rows, half of what its two channels need, and in the base
outline the rest of their logic spills into the wide centre band. The narrow outline has 656 um less of that
band. In run ``clean-narrow`` the clock pass then filled the lower pin
channel to 0.81 to 0.90 of its rows between x 1,800 and 2,700 um, and
legalization after repair at global route could not place three cells there
(DPL-0036). The narrow outline's pin channels were therefore widened to 190
um, with 110 um of rows, about 80% of what the two channels need, and at
placement the lower channel held 49% more cells at the same density (0.55
to 0.73 of its rows, run ``narrow-channels``).

Maps of the narrow placement of ``release-6`` (run ``floor-maps``) still
showed two crowded places. The lower pin channel held all of channel 4's
logic, most of channel 5's, part of channel 1's and most of the ingress,
on 0.61 of its rows with 0.87 in the densest 50 um window, where channel
4's SRAM meets the column gap (0.96 after the clock stage). Between the
clock root and the block, in the lower half of the core, cells covered 0.54
of the rows against 0.38 in the base, and Metal2 was full in 39% of the
GCells. Meanwhile the east band held cells on 3% of its rows and the strips
above and below the block on 1 to 3%. The narrow outline therefore moves
rows from those idle places to the crowded ones:

- pin channels of 230 um, with 150 um of rows, leaving 40 um of rows above
  and below the 1,846 um columns;
- an east band of 150 um, which moves the block 180 um east;
- columns 150 um apart, which opens 70 um of rows between them beside
  channel 4's SRAM and joins the two pin channels.

At placement (run ``floor-gap``) the lower channel then reads 0.49 with 0.66
in its densest window (0.57 and 0.82 after the clock stage), the centre's
lower half 0.46, and the largest part of the ingress (8,600 of 18,500 um2)
stands in the rows between the columns, halfway between the two pin
channels. Setup at placement is +0.064 ns and on global routes -0.094 ns,
against +0.004 and -0.333 ns, and the global-route wire is 2% shorter. The
clock tree of that run took 540 more hold buffers, and the routed design
fills 55.12% of the core against 55.04%, so the narrow outline's final
utilization is to be read against its 55.5% bound (record of the narrow
floorplan runs).

Pins. West pins are on Metal3 in channel order, channel 0 at the south end,
each group in the order rx_data, rx_valid, tx_req, tx_data, tx_valid. East
pins are on Metal3. North pins (APB and ``fill_level``) and south pins
(clocks, resets, scan) are on Metal2. The floorplan script places them
within x 2,515.6 um in die coordinates (0.75 x 46/55 of the base width), and
the furthest reaches x 2,459.2 um (``fill_level[79]``). The western three
quarters of the narrow edge end at x 2,503.9 um (0.75 x 3,338.52), so every
north and south pin lies inside them in both outlines and keeps its place.
The floorplan check holds each pin's far edge to the smaller of the two
bounds. 40 west, 84 east, 161 north and 22 south pins.

Power grid. Metal1 follow-pin rails, TopMetal1 straps north to south of 4 um
width at a 75.6 um pitch over the whole core (the block's supply pins), and
Metal5 straps over the SRAMs that cross their Metal4 supply pins. Metal5
straps over the whole core would run parallel to the Metal1 rails, and the
grid generator then reports every rail between them as unconnected, so the
rails join the TopMetal1 straps through via stacks instead. Nothing is drawn
on TopMetal2.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - core setup
     - 10 ns, less 0.3 ns uncertainty and 5% derate, slow corner
   * - APB setup
     - 20 ns, less 0.6 ns
   * - hold
     - 50 ps uncertainty, slow and fast corners
   * - line and fill ports
     - 4.0 ns outside, so 5.7 ns inside after uncertainty
   * - packet ports
     - 5.0 ns outside, 4.7 ns inside
   * - APB ports
     - 9.0 ns outside, 10.4 ns inside
   * - scan shift
     - 20 ns, 5.0 ns at every port
   * - ``line_tx_req`` to bit
     - 3 cycles, 4 allowed

SRAM read. The jitter buffer's clock-to-output is 7.3 to 7.6 ns at the slow
corner, 8.0 ns with the 5% derate. Of the 9.7 ns cycle this leaves about
1.7 ns for the wire to the capture flops and their setup, so the read data is
captured in flops beside the SRAM with no logic in front. The SRAM's clock pin
is taken from its channel branch ahead of the interface flops, by 0.5 to
0.8 ns at the slow corner, which the read path gains. The same lead is taken
from setup at the SRAM inputs, so a path from an interface flop to the SRAM
has 8.9 to 9.2 ns of the 9.7 ns cycle, less the SRAM's setup time.

SRAM hold. The SRAM inputs need 0.85 to 1.16 ns of hold at the slow corner
and about 0.4 ns at the fast corner. The same lead adds as much to hold slack
at the SRAM inputs, which the interface flops launch. The address, data and
enable flops sit on the same branch as the SRAM, and hold repair adds delay on
those nets only.

Idle power. Idle means every channel disabled with both clocks running. The
eight channel gates then stop the line slices and jitter-buffer channels,
which hold about three quarters of the flops, and the egress and counter gates
stop those units once their last packet has left and no carry is pending.
What still switches is the clock trunk up to the level-1 gates, the ingress,
the registers, the sequencers, the bridge and the serializers' request
pipelines, with the leaf gates of those units. The SRAMs take no clock edge
while their branch is stopped. Run ``route-pipelined``, with only the channel
gates, measured 24.60%: the trunk's buffers (3.84 mW), 502 flops outside any
gate (2.14 mW) and 329 leaf gates (0.52 mW) kept switching, most of them in
the egress buffer and the counters. Synthesis of the current RTL leaves 465
flops and 329 leaf gates on the trunk without the shared gates, and 209 flops
and 80 leaf gates with them. On the final netlist of run ``route-lead-trim``
the idle standard-cell power is 10.34% of the load (3.157 of 30.520 mW), and
on that of run ``eco-clock``, with its port buffers and clock ECO cells,
10.71% (3.639 of 33.981 mW); 98.35% of the flops are behind a gate.

Instances per unit, from the trial synthesis (43 candidates, area script):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - line slices (8)
     - 21,600
   * - jitter-buffer channels (8)
     - 13,700
   * - control
     - 12,200
   * - egress buffer
     - 4,000
   * - serializers (8)
     - 1,500
   * - ingress
     - 500

Closure on the routed layout
----------------------------

The full sign-off run of ``route-lead-trim`` showed four gaps between the
flow and sign-off. Each is closed in the flow as below; the figures that the
changes gave are in the record of run ``eco-clock``.

- Parasitics. Sign-off extracts with the kit's rules, which are nominal, and
  reads every capacitance times 1.12 at the slow corner and times 0.88 at the
  fast corner. The flow read one nominal extraction at both corners, so its
  final setup was 0.7 ns better than sign-off's (-0.253 against -0.941 ns).
  The ECO rounds and the final report now extract as sign-off does (the same
  rules and cut resistances) and read a scaled copy at each corner. Read with
  sign-off's own extraction of that layout, the flow's timer gives sign-off's
  -0.941 ns to the picosecond.
- Wire estimates. Every stage before extraction estimates wire with layer
  figures fitted to the routed layout and extraction of run ``release-6``
  (both outlines), with the capacitance scaled by corner as the extraction
  is. The platform's figures, fitted on small designs, read Metal5 at half
  its capacitance and took the cuts into the wire resistance, and left
  global route 1.6 ns (base) and 2.1 ns (narrow) of setup better than the
  extraction. The fit leaves 0.27 and 0.39 ns. Clock arrivals on the
  estimates still differ from the extracted ones by 160 to 330 ps at the
  95th percentile (record of the wire estimates).
- Port buffers. Sign-off asks for a buffer between each switching port and
  the logic, and 133 ports had none: inputs met their first register or gate
  directly, and port registers drove their pins. The placement stage now puts
  an ``sg13g2_buf_4`` at each port. ``scan_mode`` is held constant by case
  analysis in both modes, which hides its net from buffering and from
  design-rule repair; the case is lifted while the buffers go in and while
  design rules are repaired, since the net reaches the scan-out gates and the
  reset bypasses across the die and read 2.85 ns of slew unbuffered. The
  constant output ``pkt_tx_nbytes[1]`` keeps its tie cell, which the ECO
  moves beside its pin.
- Repair of new nets. A net that the ECO makes has no extracted parasitics,
  so repair sized its driver for pin loads alone and left ``sg13g2_buf_1``
  cells on nets of up to 291 fF (slew 1.8 ns after routing). The ECO leaves
  that cell out, repairs design rules with 20% slew and capacitance margins
  and setup with 0.05 ns, and runs three rounds: each measures what the one
  before it routed, and the third only sizes cells for setup. Estimating the
  new nets instead failed: from placement, every net was estimated again,
  extracted ones too; from global routing, the estimator stopped (RSZ-0074).
- Clock on the routed layout. Each ECO round first mends the clock tree as
  extracted, at the slow corner, in the order below (``flow/clock_eco.tcl``):

  - A tree buffer whose output slew is over 0.25 ns takes ``sg13g2_buf_8``. A
    balance buffer that had come to drive 228 fF made a channel's branch
    0.6 ns late, and three such buffers held 457 registers more than 0.6 ns
    after the mean.
  - A leaf net whose register pins see more than 0.14 ns of slew hands those
    registers to a buffer placed among them; sign-off holds clock pins to
    150 ps at the typical corner, about 0.93 of the slow figure. In the last
    round, whose new nets no later round measures, the net's buffer takes
    ``sg13g2_buf_16`` instead. Splits made in the last round of
    ``eco-clock`` left 4 clock pins at 198.5 ps.
  - Registers earlier than the mean by more than 0.3 ns get delay, to 0.15 ns
    short of the mean: the early ones of a leaf net are grouped by need
    (within 0.15 ns), and each group shares a chain of delay cells placed
    among its registers. Routed chains are slower than their estimate, and in
    ``eco-clock`` chains aimed at the mean made the latest registers, which
    set the port skew at 0.598 ns.
  - A jitter-buffer SRAM whose lead is over 0.8 ns, because its interface
    flops were delayed, takes buffers ahead of its clock buffer, about
    0.1 ns each, down toward 0.65 ns. ``eco-clock`` ended with three leads
    at 0.87 to 0.98 ns.
    In shift, ``scan_en`` reaches every scan flop, so every register is a
    port register there and sign-off holds all of them within 0.6 ns of the
    mean; in func, the 211 port registers within 0.5 ns. A chain for each
    register was tried first: in the crowded pin channels the legalizer put
    a chain's cells up to 190 um apart, and one register arrived 2.9 ns late.

A fourth round (``flow/eco_late.tcl``) mends what the third leaves, against
the third round's extraction:

- Design rules. The third round's antenna repair reroutes nets after its
  own design-rule repair, so a rerouted net can come out over a limit that
  no round measured (run ``clean-base``: a 1,090 um net to the output buffer
  of ``fill_level[26]`` at 1.669 ns against 1.5). The round repairs design
  rules once more, and a net that repair leaves over its limit gets a
  stronger buffer as driver (run ``clean-base-2``: two SRAMs' ``A_DIN[18]``
  at 0.608 ns against 0.595 through all three rounds).
- Fanout. A signal net that the repair leaves over Liberty's fanout limit
  of 8 (run ``release-4``, narrow: ``g_channel[3].u_jb/_1641_/Y`` drove 9
  loads from the second round on, though each round's repair reported it)
  keeps on its driver the loads with the least setup slack, and the others
  go behind ``sg13g2_buf_4`` buffers of at most 8 loads, each among its
  loads.
- New buffers. The buffers that the round's repair and the fanout step put
  in have no extracted wire, and the setup repair reads their nets as pin
  loads alone. In run ``release-4`` the base's repair put an
  ``sg13g2_buf_2`` on a 0.226 pF net and the path through it missed setup
  by 0.335 ns at sign-off, where the repair had read +0.065 ns. Each new
  buffer is therefore read on wires estimated from placement and goes one
  size up while its output has less than 0.1 ns of setup slack; the
  extraction is then read again.
- Setup. A round whose input misses setup repairs it by sizing, with the
  rounds' margin of 0.05 ns, before hold (with buffers allowed, the repair
  stopped on RSZ-0074 in run ``release-3``: a net whose global route reached
  one of its two pins after the third round's reroute). The third round only sizes, and in
  run ``release-1`` it left -0.114 ns at the enable of a jitter-buffer clock
  gate: the path's launching register is clocked 0.47 ns after the mean and
  the gate 1.0 ns before the launch, so the path has 1.0 ns less than a
  period. An outline whose input meets setup takes no edit here, so its
  cells and utilization stay as the third round left them (the narrow
  outline read 55.4987% at sign-off in run ``release-1``, against its limit
  of 55.5%).
- Late registers. A register more than 0.55 ns after the mean (the shift
  limit of 0.6 ns, less the step from estimate to extraction) is moved up
  its clock tree: onto the input net of its clock buffer, onto the net one
  buffer higher, with its whole buffer onto a net up to eight buffers
  higher, or through a shorter delay cell in the chain that an earlier
  round put ahead of it. A move only lands on a net with fewer than 8
  loads, the fanout limit.
- Late units. The clock passes delay a unit's early branches with chains of
  delay cells, and when the tree around them changes in a later round the
  chains can overshoot. In run ``release-5`` (base) every register of the
  serializers of channels 4 and 5 sat behind a chain of three
  ``sg13g2_dlygate4sd3_1`` on a dozen clock gates, 0.55 to 0.69 ns after the
  mean; their registers talk to each other, so each edit of one net, and a
  shorter delay cell in one chain alone, broke hold against the nets beside
  it by 0.2 to 1.9 ns. Before the edits of single nets, one delay cell of
  every chain above the late units' registers therefore takes a shorter
  master, all together, where every register below that cell belongs to
  those units (a chain on the trunk delays other units too) and no unit
  holds an SRAM (its chains set the SRAM's lead). This edit moves a few
  hundred registers by about 0.3 ns at the slow corner and half that at the
  fast one, so it is judged corner by corner: each moved register is read
  path by path at each corner on the extraction, and every path keeps
  0.02 ns once both its registers have moved by their estimated change at
  that corner. The rule of the other edits, the slow move against either
  corner's worst slack, read the serializers' hold paths into their jitter
  buffers as broken (up to -0.101 ns at
  ``g_channel[4].u_serializer/active_q_reg``, whose worst hold, 0.123 ns, is
  at the fast corner). On ``release-5``'s third-round base database the
  edit took 24 chain cells to ``sg13g2_dlygate4sd2_1``, moved 99 registers
  and left 5 registers outside 0.55 ns (worst 0.569 ns) where 46 had been
  (0.688 ns), as predicted on estimates; the net edits after it left none,
  and the round predicted none at its end (worst 0.476 ns).
- Late registers alone. Those edits move every late register of a net
  together, by a whole tree buffer or delay step (0.3 ns or more). In run
  ``release-3`` that left the output registers of the serializers of
  channels 4 and 5 0.56 ns after the mean, since their net-mates' paths
  lacked the slack for such a step. A register that is still late is
  therefore tried alone on each leaf net within 120 um that hangs from the
  same clock gate or port, arrives earlier, and has a load to spare: as it
  is, with the net's buffer one size up, or, where a delay cell drives the
  net, split off to a buffer of its own that later registers may share. A
  register with a slow clock pin is tried the same way on nets within
  0.1 ns of its arrival. These moves are judged against 0.16 ns of slew at
  the slow corner, about 120 ps at the typical corner where sign-off holds
  150 ps.
- Slow clock pins. The third round only sizes, so a net whose driver is
  already ``sg13g2_buf_16`` keeps its slow pins. Its buffer is moved among
  its loads, kept at once if that mends every slow pin of the net, and
  otherwise only when no clone or split below is kept (run ``release-4``,
  narrow: such a move read 0.190 ns at the worst pin against 0.222 but was
  dropped, and the net reached sign-off at 170.6 ps). Where the loads lie in
  two groups 100 um or more apart, the buffer gets a clone; otherwise the
  slow pins are split off to a buffer of their own. Copies of the driver fed
  from its own input net and placed at the middle of the slow pins, and
  stronger buffers above late registers, were tried in run ``release-1``:
  judged on placement estimates they looked better, but once extracted they
  left both outlines worse, and they were taken out again (runs record of
  the release). The copy read no better even on the estimate there, because
  the slow pins lay at both ends of the net and the copy between them. The
  worst slow pin at sign-off in runs ``release-3`` (narrow) and
  ``release-4`` (both outlines) was on such a net: one buffer driving
  registers of two units far apart (channel 5's jitter buffer and line
  slice, 1,350 um, in both narrow runs; channel 0's and channel 4's
  serializers, 2,000 um, in the base), left so by the clock passes. The
  clone therefore cuts the loads at the widest gap along the longer side of
  their box, puts a second cell of the driver's kind on the driver's input
  net among one group and moves the driver among the other, so that every
  register keeps one stage. The clone is fed beside the driver, or one
  buffer higher, with either group on it: the buffers above such a net are
  often a delay chain stacked at one spot, and a clone fed beside its driver
  delayed its group by 0.13 to 0.33 ns through the longer input wire, which
  broke hold or the window (a trial of the round on ``release-4``'s
  third-round databases). The net's antenna diodes, placed along its old
  route, each go with the nearer group. A first version deleted them and
  left the antenna repair after the reroute to place new ones; in run
  ``release-5`` the base outline's round (8 diodes deleted) then crashed
  with signal 11 inside OpenROAD's antenna repair (``dbInst::getBBox`` from
  ``RepairAntennas::setDiodeLoc``), while the narrow one (3) and a trial
  (12) did not. The cause was not found; no cell is deleted since, and that
  version has not yet run.

Each clock edit is judged before it is kept. Every net is estimated from
placement before and after the edit, and the change in each register's
arrival and clock-pin slew is added to its extracted figure. An edit is kept
when fewer registers lie outside the window and fewer pins over the slew
bound, and every register that it moves keeps 0.02 ns of hold and setup on
the paths that it launches and captures, read from the extraction. The
edits of late registers count a pin as slow over 0.16 ns at the slow
corner, as the single-register moves always did: about 120 ps at the
typical corner, where sign-off holds 150 ps (a pin predicted at 0.213 ns
read 160.2 ps at sign-off in run ``release-5``). The slow clock pins'
section keeps 0.14 ns. This did not decide channel 6 of the narrow outline,
whose late registers would all come into the window with one move that
adds four pins over 0.16 ns as well (trial on ``release-5``'s third-round
database). The first
version of the round judged no edit: in run ``clean-base`` its moved pins
made 3 registers 0.633 ns late and 9 clock pins 337.5 ps slow, and in run
``clean-base-2`` its edits, aimed at 0.45 ns, moved registers of the
serializers' byte queues up to 0.7 ns earlier and broke hold on 19 paths
(-0.223 ns).

A fifth round repairs design rules once more, on a fresh extraction of the
fourth round's layout, and only sizes for setup. The fourth round judges its
own new buffers on no wire (OpenROAD reports EST-0027 there), and in run
``release-7`` its routed base layout left the ``A_DIN[57]`` net of the
jitter buffers of channels 2 and 3, one net that runs from one column to the
other, at 0.86 ns of slew against 0.595. A layout with nothing left to
repair passes through the round unchanged.

Antennas at the SRAM edges. The kit's antenna rule is a cumulative ratio
of metal to gate area, and in the GDS a diode or a driver protects a gate
only from the metal layer that joins it; the SRAMs' own metal and gates
count too. OpenROAD's ``check_antennas`` reads an SRAM input as its LEF
gives it, a gate area and a partial metal area on Metal2, so its repair can
leave a net into an SRAM over the limit, and any new route moves such a
fault to another net. The routing stage therefore gives every SRAM input an
``sg13g2_antennanp`` of its own beside its pin, and every gate that an SRAM
output drives one beside it, before global routing, so that every route is
made with its diodes in place (``flow/diodes.tcl``): 2,600 diodes at the
SRAM inputs, tied pins included, and 608 at the read-data registers. Rows
are cut under the halos, so an SRAM pin's diode stands below the pin just
beyond the 40 um halo; legalization settles the diodes with every other
cell held. A last round after the pin buffers (``flow/eco_diodes.tcl``)
gives a diode to each such pin that has none on its net within 80 um (an
SRAM input) or 30 um (a load), since the ECO rounds put buffers in front of
SRAM inputs, and routes those nets again. The strict antenna check
(``checks/antenna_check.py``) is the kit's KLayout antenna deck, changed so
that a diode or driver counts for a layer only once that layer or one below
joins it, with every gate held to the ratio of 200 (metal) and 20 (cuts).
OpenROAD's check reads lower ratios than the strict one. It does not see
an SRAM's own Metal2, and it measures a standard cell's gate a little
larger. In run ``release-10`` (narrow) the strict check of the final GDS
read two gates over the limit that OpenROAD had passed:

.. list-table::
   :header-rows: 1

   * - Pin
     - OpenROAD, Metal3
     - Strict check, Metal3
   * - ``g_channel[2].u_jb/u_sram.u_macro/A_ADDR[5]``
     - 191.7
     - 262.2
   * - ``g_channel[0].u_jb/memory_address[0]_reg/D``
     - 199.7
     - 200.6

On the SRAM input, the route climbed to Metal4 for two short jogs, one on
the way to its diode 50 um off and one towards its driver, so 114 um of
Metal3 joined the pin with neither. The external metal read the same in
both checks (144.5 on Metal3). The difference, about 70, is the SRAM's own
Metal2, which is 35% of the limit here.

So the final round (``flow/eco_antenna.tcl``) reads OpenROAD's check of the
layout before it with the cumulative limit lowered on every routing layer,
to 190 for every pin and to 118 for SRAM inputs (200 less the SRAM's own
share of up to 41%). Each listed pin gets a diode beside it, and its net is
routed again from scratch. ``make check-antenna`` then judges the final
GDS. On the narrow outline's layout before that round, the two limits
listed 27 pins on 24 nets and one SRAM input, the one above. The flow does
not run the strict check before the round, since the check takes about an
hour (two and five threads took 46 and 48 minutes in run ``release-9``),
longer than the round it would steer.

Two more faults of ``eco-clock`` are fixed at their cause in placement:

- SRAM read data. Each SRAM data output drives one register, and global
  placement left those registers up to 344 um from their pins, so 7 outputs
  drove more than their 64 fF limit after routing. After global placement
  each such register is moved in front of its pin, just outside the halo,
  in two staggered rows, and legalization settles it 54 to 62 um from the
  pin. A buffer at the pin would have added a cell and a stage on the read
  path and left the register's own wire as long as before.
- Tie cells. The floorplan stage gives each tied pin its own tie cell
  (4,521 of them, mostly the reset pins of flops without reset), which
  took 0.4 point of the utilization. After global placement the ties of one
  kind within a 40 um square share one cell, up to 8 loads, which leaves
  1,043.

The ECO accepts one fault of OpenROAD 26Q2: a crash with signal 11 in
``GlobalRouter::endIncremental`` as a round's script exits. A round writes its
database and DEF, reads both back (cell and net counts, the DEF's component
count and its end), and only then writes its completion marker. The flow
keeps a round that crashed only if the log shows that signal and the marker
exists; any other failure stops it.

Two builds of one commit must give the same database at every stage, so
that a figure belongs to the commit and not to the run. In runs
``release-5`` and ``release-6``, the narrow outline's placement stage did
not repeat. ``optimize_mirroring``, the last step of detailed placement,
gives a result that depends on where the database objects lie in memory,
and the repair before it leaves that layout different from run to run. From
one placed database it mirrored 27,004 to 27,009 cells, and every later
stage followed. The placement stage therefore makes the same search in its
own script, in name order. A placed cell is flipped about its vertical axis
when that shortens its signal nets, in passes until one flips nothing. Two
runs of the stage now write the same database in each outline, and the
search ends about 0.1% shorter in HPWL than ``optimize_mirroring`` did. The
databases repeat byte for byte when their content does, and ``make
compare-builds`` compares two builds by them, stage by stage. Synthesis
repeats too. The netlists of two checkouts differ only in the source paths
that Yosys records, which the synthesized database leaves out.
