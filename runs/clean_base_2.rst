Second clean rebuild of the base outline
========================================

Run ``clean-base-2``: the base outline rebuilt by ``make signoff`` in an
empty build folder from the frozen RTL of commit ``5f040c5``, 8 threads. The
stages up to the third ECO round were made by the scripts of commit
``6310cdb``; their scripts have not changed since. The fourth ECO round
(``flow/eco_late.tcl``) was changed after its first sign-off, and each time
``make signoff`` ran again from that round on, as the flow's content stamps
decide: the round, the final stage, the supply feed points, the full
``signoff run --record`` and the own checks. Two of those runs were stopped
once their sign-off showed a miss, to save the rest of their time. The
figures below name the round's commit.

What changed against run ``clean-base``:

- The ECO rounds' antenna repair is shared (``flow/antenna.tcl``), and a diode
  that cannot be placed makes the legalizer run with every cell free.
- The fourth round repairs design rules again, and moves, resizes or splits
  clock cells only where a placement estimate before and after the edit says
  it helps, with the hold and setup of every moved register checked (the
  plan's section on closure on the routed layout).
- The own clock report counts no antenna diode as fanout, as sign-off does.

Yosys did not give the same netlist twice: the synthesized netlist of this
run has the same 12,702 flops and 54,606 cells as ``clean-base``, but the file
differs, and its layout differs from there on.

Stages
------

Setup at the slow corner and hold at the fast corner, in ns; from the ECO on,
the flow's own extraction, scaled as sign-off scales it.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
     - Notes
   * - clock tree (estimated)
     - 
     - 
     - 
     - clk_core 3.125 to 4.327 ns, 96% within 3.534 to 3.726
   * - clock pass on global routes
     - 
     - 
     - 
     - 2.752 to 3.981 ns (mean 3.511) to 3.206 to 3.937 ns (mean 3.521);
       389 cells for skew, 64 for SRAM leads
   * - global route, after repair
     - -0.679
     - -3.261
     - -0.440
     - overflow 0
   * - ECO round 1 input
     - -1.633
     - -67.400
     - -0.063
     - 273 design-rule misses; clk_core 1.083 to 3.959 ns, 99 registers more
       than 0.6 ns early
   * - ECO round 2 input
     - -0.169
     - -0.592
     - -0.411
     - 12 design-rule misses; 3.154 to 4.058 ns
   * - ECO round 3 input (size only)
     - -0.072
     - -0.105
     - -0.014
     - 7 design-rule misses; 3.188 to 4.068 ns
   * - ECO round 4 input
     - +0.051
     - 0.000
     - +0.044
     - 4 slew misses at SRAM ``A_DIN`` pins (0.61 ns against 0.60);
       clk_core 3.197 to 4.085 ns, mean 3.508 (0.577 ns after the mean at
       worst); 13 clock pins over 0.14 ns, worst 0.252 ns

First sign-off: the late round unjudged for timing
--------------------------------------------------

The late round of commit ``6310cdb`` aimed at registers more than 0.45 ns
after the mean and judged each edit by the registers outside that window and
the slow clock pins, but not by timing. It kept 18 edits, most of them moving
an ECO buffer ahead of the delay cell of a chain that an earlier round had
put in front of it. Port skew then passed (0.448 ns in shift against 0.6),
but:

.. code-block:: text

   FAIL  slack        33 of 39 items passed
         fail hold/func/slow_1p08V_125C: -0.22341 ns (at least 0), g_channel[4].u_serializer/fifo_byte[1][5]_reg/Q
              to g_channel[4].u_serializer/fifo_byte[0][5]_reg/SCD; 19 of 27084 endpoints miss, by 2.172 ns in all
   FAIL  clocks       14 of 17 items passed
         fail slew/func/typ_1p20V_25C: 193.24 ps (at most 150), g_channel[5].u_jb/u_slot_state.open_accepted_reg/CLK; 2 of 12703 pins over
   OPEN  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 4 pins over; worst g_channel[1].u_jb/u_sram.u_macro/A_DIN[18] 0.6084 ns (at most 0.5952)
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row cirque_cep:record:*: remove the row
   SIGNOFF FAIL cirque_cep-base (not signed off): 26 passed; failed: slack, clocks, record; open: electrical

- Hold. The serializers' byte queues shift from one register to the next;
  moving a register's clock 0.3 to 0.7 ns earlier made it launch into its
  neighbour before the neighbour's clock.
- Clock-pin slew. The two pins were already at 0.252 ns (slow) after the
  third round, on an 8-load net of ``sg13g2_buf_16``, which a size-only round
  cannot mend.
- ``A_DIN`` slew. ``fanout10838`` (``sg13g2_buf_4``) drives 280 fF: two SRAMs'
  ``A_DIN[18]`` and a wire 800 um east. All three rounds' design-rule repair
  left it 0.01 ns over.
- The own checks on this layout passed, the clock report included (no clock
  net over 8 loads once diodes are left out).

Fixes in the late round
-----------------------

- Every register that an edit moves must keep 0.02 ns of hold and setup on
  the paths it launches and captures, read from the extraction before the
  edit and moved by the predicted change. The round aims only at registers
  more than 0.55 ns after the mean. On this layout it then kept no late edit:
  the 8 registers between 0.55 and 0.577 ns sit behind chains, and every edit
  broke hold (for example 0.375 ns earlier, leaving -0.198 ns).
- A net that repair leaves over its slew limit gets a stronger buffer:
  ``fanout10838`` and ``fanout10760`` to ``sg13g2_buf_8``.
- Slow clock pins on a net whose driver is already the largest buffer: the
  buffer is moved among its loads if that mends every slow pin of the net,
  else the slow pins are split off to a buffer of their own, all of them,
  those near the limit only, or all but the registers with little hold to
  spare. A trial round on a copy kept a partial move of ``clock_eco19702``
  and then a split, and its two remaining slow pins read 0.195 ns (slow) when
  extracted, against 0.176 before; the move is now kept only when it mends
  the whole net.
- Estimates are made again after each trial, since an insertion after an
  undone one stopped on EST-0104.

Final sign-off
--------------

The second run (round of commit ``0cbe78d``) was stopped after its timing
checks: clock-pin slew, slew and hold now passed, but one port register
missed in func::

   fail port_skew/func/slow_1p08V_125C/clk_core: 0.5058 ns (at most 0.5), u_ingress/rx_data[8]_reg/CLK at 4.013,
        mean 3.507; 1 of 211 port registers over

The round had aimed at 0.55 ns for every register, from the shift limit,
while sign-off holds the 211 port registers of func to 0.5 ns. The round of
commit ``bb035ae`` holds registers on port paths (294 as the round finds
them, ``scan_en`` left out) to 0.45 ns. On this layout it kept one late edit
(registers of ``clock_eco_net19690`` ahead of ``clock_eco19699``), the split
of the two slowest pins of ``clock_eco_net19693`` and a move of
``clock_eco19719`` among its loads; the other late registers sit behind
chains or on hold-critical paths, and every edit for them broke hold or
setup. No edit moved the ingress registers; ``u_ingress/rx_data[8]_reg`` reads
4.003 ns in this run against 4.013 in the one before, a change that the
round did not aim at.

The full run, with the pending list emptied:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS cirque_cep-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clean-base``
     - ``clean-base-2``, first sign-off
     - ``clean-base-2``, final
   * - setup, slow (ns)
     - +0.052 (flow)
     - +0.052
     - +0.051
   * - hold, worst corner (ns)
     - +0.044 (flow)
     - -0.223 (19 endpoints)
     - +0.044 (fast)
   * - port skew, func / shift, slow (ns)
     - pass / 0.633
     - 0.446 / 0.448
     - 0.496 / 0.573
   * - clock-pin slew, typical (ps)
     - 337.5 (9 pins over)
     - 193.2 (2 pins over)
     - 134.0
   * - worst data slew against its limit, slow (ns)
     - 1.669 / 1.5
     - 0.608 / 0.595
     - 0.552 / 0.595
   * - utilization
     - 46.0%
     - 46.07%
     - 46.07%
   * - cell area (um2)
     - 1,442,600
     - 1,445,792
     - 1,446,113
   * - power, eight-DS3 workload (mW)
     - 
     - 36.21
     - 36.25
   * - IR drop
     - pass
     - 0.35%
     - 0.35%

The port skew in func passes by 4 ps, on an ingress register that the round
could not move without breaking hold, so a rebuild of this outline with
other tools or settings can land on either side of the limit.

The own checks on the same build, by the same ``make signoff``, all pass:
four-state outputs (400 cycles, 0 unknown samples), the scan shift through
all eight chains (1,587 to 1,588 flops), the idle ratio at 10.44% (3.592 of
34.393 mW) with 98.35% of the flops gated, the final floorplan check at 46.1%
utilization, and the clock report: clk_core 3.196 to 4.080 ns at the slow
corner (mean 3.507) and 1.326 to 1.832 ns at the fast one, the eight SRAM
leads 0.576 to 0.747 ns, and no clock net over 8 loads. The clock report's
fanout count, which now leaves antenna diodes out, was seen to fail on its
bad case (the script of ``make clock-check-case`` on a final database of the
``clean-base`` build with a trial late round): a leaf clock net given more registers, 1 net over the
limit.

Not run on this build: the hand-off views and the pin comparison on final
databases, which wait for the narrow outline, and the kit's extra DRC rules
(as on every run of this size).
