Design review
=============

The plan was reviewed against the requirements before the RTL was written, by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. A second pass over the plan and the requirements added
rows S1 to S6, the first routed layout and its sign-off run added S7 to S9,
the level-1 gates of the shared units added S10 to S12, and the closure of
the base outline on the layout of run ``eco-clock`` added C1 to C5, and a
review of the narrow outline's floorplan and clock changes, by reading the
plan, added N1 to N4. The clock distribution revised after release 1.0 was
read against the requirements, the plan and the records of ``release-3``,
``release-5`` and ``release-6``, and added K1 to K7. Faults found in the RTL
and the shift constraints after layout, by reading them against the interface
note and the integration notes, added D1 to D3. A fault found in the GDS of
release 1.1 with the strict antenna check added A1. Every case below failed on the
plan or the design as first written, and it was changed. The last column names the bench run (``+test=NAME``) or the
flow step that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The play position had no start value and only early packets resynchronized.
       A far end restarting at 0 against a position of 30,000 gives d = -30,000
       for ever; enabling during a far-end stream at 40,000 drops 25,536 packets.
     - serious
     - Base loaded from the first packet with L clear after enable or resync;
       a run of ``RESYNC_COUNT`` late or early packets resynchronizes.
     - ``sequence``: restart in both halves of the number space, enable in
       mid-stream
   * - R2
     - The level-1 gate closed on disable with ``line_tx_valid`` possibly high,
       an egress slot open and the bitmap full, and all of it resumed on enable,
       perhaps in the other mode.
     - serious
     - Disable and enable are sequences that clear the channel with its clock
       running before the gate closes and again after it opens.
     - ``disable``: disable mid-packet, re-enable in the other mode
   * - R3
     - Base and bitmap sat in the sequencer, gated on stream valid, while the
       readers advance and clear them. At eight-DS3 load the stream is idle 88%
       of cycles, so most slot ends were lost.
     - serious
     - Base and bitmap live with each reader; the sequencer reaches them over
       the slot bus. Every gated bank's enable covers all its writers.
     - ``workload``: no duplicate or early counts over 100 slots; gate-level
       simulation of the final netlist
   * - R4
     - Fill pins at x = 2,700 um are inside the western three quarters of the
       base edge (2,910) but not of the narrow one (2,434), and pins must not
       move.
     - serious
     - Every north and south pin at x <= 0.75 x 46/55 of the base core width.
     - floorplan check script; pin comparison of the outlines
   * - R5
     - A packet accepted at d = 1 and stalled 3,100 cycles mid-packet sets its
       valid bit after play has passed the slot; seq + 93 is then dropped as a
       duplicate and stale data plays.
     - moderate
     - The window is checked again at eop; an overtaken packet is late.
     - ``window``: long mid-packet gap
   * - R6
     - The reader reads word 0 of the next slot about 143 cycles before the slot
       boundary while d = 1 is still accepted, so a packet landing then is lost
       or plays 1.41 ms-old data.
     - moderate
     - The window starts at the first slot not yet read into; packets for
       committed slots are late.
     - ``window``: eop inside the read-ahead window
   * - R7
     - Playout waited for the start depth with nothing to send, so about 2,700
       requests went unanswered.
     - moderate
     - A channel that is not playing sends framed DS3 AIS or E3 all ones.
     - latency assertion on every request in every run
   * - R8
     - An L packet 323 bits long is open at the lock. Closing it short makes a
       malformed packet or sends stale slot words.
     - moderate
     - The open packet is completed to full length with 1 bits and the next
       starts at the marked bit; the one-time step is specified.
     - ``reframe``: packet lengths and the first in-frame bit against the
       reference model
   * - R9
     - The bridge's core half was cleared asynchronously by ``rst_apb_n``; an
       assertion 9.9 ns after a ``clk_core`` edge clears the write strobe inside
       the registers' capture window.
     - moderate
     - The core-side copy of ``rst_apb_n`` is synchronized on assertion and
       release and acts as a synchronous clear.
     - ``resets``: ``rst_apb_n`` during a write at several phases; crossings
       check
   * - R10
     - A DS3 packet with 24 payload words writes its last pair into word 0 of the
       next slot, which may hold a valid packet.
     - moderate
     - Writes stop at the slot's word count and the packet is malformed.
     - ``sequence``: overlong packet after an out-of-order neighbour
   * - R11
     - The 3% limit is the chip's supply-noise budget and drops add across
       levels; a block at 2.5% leaves 0.5% for the chip grid.
     - moderate
     - The block takes 2% per rail, measured from the chip's TopMetal2
       crossings; the integration notes state the split.
     - sign-off ir check with the crossings as sources
   * - R12
     - Level-1 gates had no test enable, so in shift a channel's flops missed
       shift clocks and every chain through it broke.
     - moderate
     - Every gate is an ``sg13g2_slgcp_1`` with its test enable on ``scan_en``.
     - scan shift simulation through every chain
   * - S1
     - DS3, 93 slots: with the buffer nearly full, packet N+93 arrives at d = 92
       and maps to the slot still being played. It is dropped as a duplicate,
       or written and then cleared at the end of play.
     - serious
     - The window ends at SLOTS - 2; a slot and its valid bit are released
       together after its last read; START_DEPTH is at most SLOTS - 1.
     - ``window``: d = SLOTS - 2 with the buffer nearly full; slot-protocol
       model
   * - S2
     - A payload repeating FF 00 00 FF passes the F-bit rule at every payload
       phase. With only the first F-passing candidate checked on M-bits, a false
       phase can win each time and the channel may never lock.
     - serious
     - Every candidate checks both F-bits and M-bits; in-frame needs both.
     - ``reframe`` and the reference model's lock test with that payload
   * - S3
     - While the far end sends L packets on time, a level that counts only kept
       packets falls to 0 in 0.7 ms and clock recovery slows the line.
     - moderate
     - The level counts every slot up to the newest in-window packet, L and
       missing slots included; the start depth uses the same count.
     - ``fill``: level with L packets arriving on time
   * - S4
     - The plan both answered requests on a disabled channel with AIS and
       stopped that channel's clock, so one of the two could not hold.
     - moderate
     - The serializer runs on the ungated clock and answers every request on a
       disabled or empty channel with 1.
     - ``disable`` and the latency assertion
   * - S5
     - A reset of one domain cleared held address, write or read data while the
       other domain was still capturing it; a core write of 0 to address 0
       could follow.
     - moderate
     - Held bridge data has no reset and is loaded only at the start of its
       handshake phase.
     - ``resets``; crossings check
   * - S6
     - A packet open at a disable had part of its payload lost, then completed
       after the enable and was accepted as the first good packet.
     - moderate
     - A packet whose control word arrived while its channel was not active is
       discarded, and so is the rest of one whose channel stops.
     - ``disable``: packet spanning a disable and an enable
   * - S7
     - One core reset synchronizer drove the reset pin of about 12,600 flops
       across the die. After routing and extraction its recovery path missed by
       2.136 ns (run ``route-pipelined``), through a string of 14 small
       buffers with up to 1.67 ns of slew.
     - serious
     - The synchronized reset feeds one release flop per region (each channel
       slice, each jitter-buffer channel, egress, ingress, control), which drives
       that region alone and releases one cycle later. The serializers stay on
       the synchronizer, so requests are still answered from the third edge.
     - ``resets``; recovery in the timing check
   * - S8
     - After stitching, each ``scan_out`` followed its chain's last flop in
       functional use, where the RTL holds it at 0. The sustained workload failed
       on the final netlist and a clk_apb flop reached a port timed on clk_core.
     - moderate
     - The stitch stage drives each ``scan_out`` through an AND with
       ``scan_mode``.
     - workload on the final netlist; crossings check
   * - S9
     - Timing repair cloned a channel's leaf clock gate and left the copy's
       clock pin unconnected, so 15 flops of a slot bitmap had no clock.
     - serious
     - Timing repair runs without gate cloning in every stage.
     - structure, equivalence and crossings checks on the final netlist
   * - S10
     - With every channel disabled, the egress buffer and the counters stayed
       on the ungated trunk: the trunk, 502 flops outside any gate and 329 leaf
       gates kept switching, and idle power read 24.60% of the eight-DS3 load
       (run ``route-pipelined``).
     - serious
     - Level-1 gates for the egress buffer and the counters, each enable held
       for 8 cycles after the unit's last activity.
     - idle-power check on the final netlist; two assertions that a stopped
       unit has no input waiting, in every bench run
   * - S11
     - A shared gate closed through reset gave its unit no clock edge there.
       In the two-state bench the egress registers never took their reset
       values, EGRESS read 0 at reset and 9 of 15 runs failed.
     - moderate
     - The shared gates are open during reset and for the hold after it.
     - ``registers``: reset values
   * - S12
     - A register access reaches the counters' select in the cycle after the
       bridge's synchronized request. An enable taken from the access itself
       would open the counters' clock one cycle late, and a counter clear
       would be lost.
     - moderate
     - The counters' enable takes the synchronized request, one cycle ahead
       of the access.
     - ``registers``: counters count and clear; assertion on every access
   * - C1
     - The clock tree was balanced after the fact by about 3,500 delay cells
       (1,614 at the clock-tree stage, 1,896 in three ECO passes). The ECO's
       chains, aimed at the mean and slower as routed than estimated, made
       the latest registers, so the port skew read 0.598 ns against 0.6 in
       shift; the pass delayed SRAM interface flops and pushed three SRAM
       leads out of their window; the cells took 0.5 point of utilization.
     - serious
     - The tree builder counts each gate's subtree; the balance stage
       legalizes before it measures; a stage after the tree runs the clock
       pass on global routes; the ECO aims chains 0.15 ns short of the mean,
       trims SRAM leads over 0.8 ns and only sizes clock drivers in its last
       round. Tie cells are shared, up to 8 loads each.
     - clock-tree trials record; own clock report, sign-off skew and
       utilization check of run ``clean-base``
   * - C2
     - Global placement left each SRAM read-data register up to 344 um from
       its ``A_DOUT`` pin, and 7 pins drove more than 64 fF after routing.
     - moderate
     - After global placement each SRAM output's load is moved in front of
       its pin, just outside the halo, and legalized there.
     - sign-off capacitance check of run ``clean-base``
   * - C3
     - An ECO round accepted OpenROAD's crash on exit once a marker was
       written, but the marker did not prove that the round's outputs were
       whole.
     - moderate
     - The round reads its database and DEF back before it writes the
       marker, and the flow keeps a crashed round only on that crash
       (signal 11) with the marker present.
     - every ECO round of run ``clean-base``
   * - C4
     - Three mutants survived the bench (the counters' hold compare, the
       inverted register request in the counters' activity, a sequencer's
       ``clock_enable`` without reset): each changes only when a clock gate
       opens or closes, which no port shows.
     - moderate
     - The gate enables are specified in the plan, and a second bench reads
       the ten level-1 gate cells' enables in the netlist. The RTL is
       unchanged.
     - gate bench runs ``gating``, ``resets``, ``registers``, ``disable``;
       sign-off mutants 30 of 30
   * - C5
     - CI ran the function checks and then the flow through global
       placement one after the other.
     - minor
     - The two halves run side by side and both run to the end.
     - CI on a clean clone: 4 min 1 s (commit ``5e27e8f``)
   * - N1
     - The narrow outline keeps the base's 150 um pin channels (70 um of rows
       for two jitter-buffer channels that need about 140) and loses 656 um of
       the centre band. Run ``clean-narrow``: the lower channel filled to 0.81
       to 0.90 after the clock pass and legalization failed (DPL-0036).
     - serious
     - Narrow pin channels of 190 um (110 um of rows); the plan's channel
       arithmetic is corrected. 220 um was not taken, since it leaves 50 um
       of rows above and below the block.
     - legalization after repair at global route, runs ``narrow-channels``
       and ``release-3``
   * - N2
     - The plan had no rule for a slow clock gate output: a gate drives its
       net alone, and level-1 gates of the narrow outline read up to 2.59 ns
       at the slow corner on global-route estimates.
     - moderate
     - A ``sg13g2_buf_16`` beside each gate over 0.3 ns, and a second clock
       pass on estimates made again with it in place.
     - clock stage log and sign-off clock slew of run ``release-3``
   * - N3
     - The late round's moves put a register or buffer on a net higher up;
       on a net with 8 loads that breaks the fanout limit, and the plan did
       not say that a move is barred there.
     - minor
     - The plan states the rule that the script already keeps: a move lands
       only on a net with fewer than 8 loads.
     - sign-off fanout and the own clock report of run ``release-3``
   * - N4
     - The plan gave the narrow core as 3,354.2 um in its table and
       3,353.76 um in its text, and the pin window as 0.75 x 46/55 x
       4,010.4 um without a frame, so a pin's bound could not be checked
       against the western three quarters of the narrow edge.
     - minor
     - One width (core 3,353.76 um, die 3,376.92 um) and the window in die
       coordinates, 2,515.6 um, inside the narrow edge's 2,532.7 um.
     - floorplan check of the pins on both final layouts
   * - K1
     - The revision first put each level-1 enable flop at its gate's tap. In
       shift every scan flop is a port register, and every other register
       sits below a gate, a strong buffer and a leaf gate (about 0.75 ns at
       the slow corner), so all ten enable flops would miss the 0.6 ns bar.
       The same arrangement at the root read 1.18 ns in run
       ``route-gated-balance``.
     - serious
     - Each enable flop stands beside its gate and is clocked from its
       region's tap like every other register. The enable leaves about 1 ns
       after the gate's clock and still has over 8 ns to the furthest copy.
     - shift port skew of the clock stage (own clock report, all registers)
       in runs ``trunk-2``; sign-off shift port skew still to run
   * - K2
     - Release-5 and release-6 gave equal narrow databases through
       legalization, then the placement stage's detailed placement mirrored
       27,009 cells against 27,005, and the first ECO round's input
       differed by 24 ps of WNS and 59 ps of hold, as much as the narrow
       miss. Making the inputs repeat does not reach this step.
     - serious
     - The step is named: OpenROAD 26Q2's ``optimize_mirroring``, whose
       result depends on where the database objects lie in memory. The
       placement stage mirrors cells in its own script instead, in name
       order. Synthesis already repeats (its netlist differs only in source
       attributes naming the checkout). ``make compare-builds`` compares two
       builds stage by stage.
     - runs ``repeat-base-1`` and ``-2``, ``repeat-narrow-1`` and ``-2``
       (identical placed databases), ``make-repeat-1`` and ``-2``; the build
       comparison fails on a copy with one cell mirrored
       (``compare-builds-case``, in CI)
   * - K3
     - The revision said that one register stayed late through three
       versions of the ECO edits. The records show other registers in each
       run: 0.531 ns func and 0.663 ns shift (``release-3``), 0.640 ns shift
       (``release-5``), 0.527 ns func (``release-6``), so the shift bar over
       every scan flop failed in two of three.
     - minor
     - The history is restated in the plan, and a tree is accepted only when
       the port registers (func) and every scan flop (shift) lie within
       0.3 ns of the mean at the clock stage.
     - own clock report of the clock stage, ports and all registers
   * - K4
     - Wire estimates came from the platform's layer RC, fitted on small
       designs (Metal5 0.086 fF/um against 0.206 extracted here, Metal1 nil).
       The first ECO round started 1.6 to 2.3 ns of WNS below global route,
       and the latest clock arrival moved 0.7 ns between the clock stage and
       extraction (run ``clean-narrow``).
     - serious
     - Each layer's resistance and capacitance, signal and clock, is fitted
       to both outlines' routed layout and extraction (a generated file with
       its generator) and used at every stage that estimates wire, with
       sign-off's corner scale on capacitance.
     - runs ``corr-platform-*`` and ``corr-fit-*``: the gap between global
       route's and extraction's WNS fell from 1.573 and 2.070 ns to 0.274
       and 0.387 ns. Clock arrivals stay 159 to 327 ps apart at the 95th
       percentile, against the 50 ps aimed at
   * - K5
     - All ten level-1 gates stood at the clock root by the south pins, so a
       channel's gate drove its slice and its jitter-buffer channel over up
       to 1,376 um of gated wire (1.80 ns of slew in the narrow outline, run
       ``clean-narrow``), and the tree was balanced by delay added after
       routing.
     - serious
     - An ungated trunk of equal stages and wire to 16 taps on the pin
       channels' centre lines, and a copy of each level-1 gate for every
       region with eight of its loads, standing at their centre. The copies
       pass the equivalence and RTL checks (run ``trunk-2``, narrow, clock
       stage netlist).
     - clock on global routes of runs ``trunk-1`` and ``trunk-2``: no
       narrow register outside 0.3 ns as built, against 1,880 in
       ``release-6``
   * - K6
     - The narrow core is crowded around channel 4's jitter buffer and the
       ingress: the trial of gate buffers there stopped on DPL-0036.
     - moderate
     - The narrow pin channels widen from 190 to 230 um, the column gap from
       70 to 150 um (70 um of rows beside channel 4's SRAM) and the east
       band narrows from 330 to 150 um, where cells covered 3% of the rows.
       The core, the cells and every pin stay.
     - density and congestion maps of runs ``floor-maps`` and ``floor-gap``:
       the lower channel's densest window from 0.87 to 0.66 placed and from
       0.96 to 0.82 after the clock stage; largest legalizer move at the
       routing stage 49 um against 408; final utilization 54.99% at the
       narrower core of run ``release-8``
   * - K7
     - Margins were thin where the checks passed (base shift port skew
       0.071 ns, narrow clock-pin slew 6.7 ps in ``release-6``), and a
       rebuild that differs by tens of picoseconds can flip a verdict.
     - moderate
     - Every sign-off figure keeps margin that survives a rebuild: port skew
       0.05 ns under the bar in both modes, clock-pin slew 10 ps under 150,
       setup and hold 0.03 ns.
     - the sign-offs of runs ``release-7`` (base) and ``release-8``
       (narrow) keep them: port skew 0.17 ns or more under the bars, slew
       64 ps, setup 0.069 ns and hold 0.050 ns or more
   * - D1
     - A packet at d = +32767 after a base was counted late. The sequence
       check forms d + 1, and its top bit was read as the sign of d.
     - moderate
     - Late is d + 1 from 0x8001 through 0xFFFF to 0. The count 0x8000
       (d = +32767) is early.
     - ``window``: d = +32767 and d = -32768 after a base, DS3 and E3, with
       the counters read
   * - D2
     - DS3 AIS restarted at subframe 0 at every resynchronization, also while
       not playing and for a missing slot, so the far end saw an M-frame of
       the wrong length.
     - serious
     - Idle AIS restarts at subframe 0 only after an enable or a
       resynchronization that stops playing. Every other unit of AIS takes
       the subframe after the last one sent.
     - ``fill``: a resynchronization in idle AIS and in the first idle unit,
       and missing slots after a resynchronization while playing, each
       decoded from the line bits
   * - D3
     - The shift constraints let the two shift clocks run at any phase and
       bounded chain 7's lockup step as an unrelated crossing. With
       ``clk_apb`` about 12 ns behind, the first ``clk_apb`` flop samples
       the latch while it changes.
     - moderate
     - The integration notes give the window (``clk_apb`` from 4 ns before
       to 8 ns after ``clk_core``). The lockup step is timed on the shared
       edge with the window as inter-clock uncertainty, setup and hold.
     - sign-off ``slack`` in shift; the own scan shift check at 4 ns ahead,
       in phase and 8 ns behind
   * - A1
     - The GDS broke the kit's antenna rule at SRAM inputs where sign-off and
       OpenROAD's check passed (base, commit ``9eab07e``: three address nets
       at 236 to 251 on Metal3 against 200). OpenROAD reads an SRAM input
       without the macro's own metal and gates, and a driver or diode
       protects a gate only from the metal layer that joins it.
     - serious
     - A diode beside every SRAM input and every gate that an SRAM output
       drives, placed before global routing and topped up after the ECO
       rounds; a last round puts a diode beside each pin that OpenROAD's
       check lists with its limit lowered to 190, and to 118 at SRAM inputs,
       because that check does not see the SRAMs' own metal.
     - ``make check-antenna`` on the final GDS: 0 gates over the limit in
       both outlines of run ``release-10``
