Clean rebuild of the base outline
=================================

Run ``clean-base``: the base outline rebuilt in an empty build folder from
the frozen RTL of commit ``5f040c5`` with the flow scripts of commit
``5fd5d04``, 8 threads, and its full ``signoff run``. The stages up to
placement ran once; from the clock tree on, stages were run again as the
scripts below changed during the run, each time from the first stage whose
inputs changed (the flow's content stamps decide), so every stage of the
result was made by the committed scripts.

What changed against run ``eco-clock``, and why, is in the plan's sections
on clocking and on closure on the routed layout, and in the clock-tree
trials record:

- SRAM output loads placed in front of their pins after global placement
  (608 loads, 54 to 62 um from the pin);
- tie cells shared, up to 8 loads each (4,521 cells to 1,041);
- the tree builder counts each gate's subtree, and the balance stage
  legalizes before each measurement;
- a clock pass on global routes (stage ``8_clock``);
- clock nets named apart from their buffers, and clones renamed, so that
  SPEF annotates them;
- the ECO aims its skew chains 0.15 ns short of the mean, trims SRAM leads
  into their window, gives the strong master to tree buffers over 0.16 ns of
  slew, and in its last round sizes slewed clock drivers instead of
  splitting their nets;
- setup repair inside an incremental route keeps every buffer;
- a fourth round (``flow/eco_late.tcl``) moves registers still more than
  0.5 ns after the mean ahead of their clock buffer.

Stages
------

Setup at the slow corner and hold at the fast corner, in ns. From the ECO on,
the figures are from the flow's own extraction, scaled as sign-off scales it.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
     - Notes
   * - placement (estimated)
     - +0.012
     - 0.000
     - -0.389
     - 105 input and 179 output buffers at the ports
   * - clock tree (estimated)
     - -0.032
     - -0.048
     - +0.001
     - balance 1,046 + 570 cells; clk_core 3.106 to 3.905 ns, 96% within
       3.504 to 3.693; SRAM leads 0.561 to 0.722 ns
   * - clock pass on global routes
     - 
     - 
     - 
     - clk_core 2.887 to 3.990 ns (mean 3.499) to 3.190 to 3.943 ns (mean
       3.511); 2 buffers resized, 34 for slew, 504 for skew, 42 for the lead
       of channel 6 (0.391 to 0.581 ns)
   * - global route, before and after repair
     - -0.957, -0.102
     - -11.852, -0.139
     - -0.338, -0.031
     - overflow 0; detailed route 0 violations
   * - ECO round 1 input
     - -2.306
     - -37.815
     - -0.436
     - 239 design-rule misses; clk_core 2.865 to 4.301 ns, mean 3.463;
       clock pass 18 resized, 45 for slew, 58 for skew, 6 for leads
   * - ECO round 2 input
     - -0.041
     - -0.041
     - -0.433
     - 5 design-rule misses; clk_core 3.121 to 4.188 ns; clock pass 13
       resized, 19 for slew, 73 for skew, 2 for leads
   * - ECO round 3 input (size only)
     - +0.010
     - 0.000
     - +0.001
     - clk_core 3.164 to 4.207 ns, 12 registers more than 0.6 ns after the
       mean; 3 resized and 23 slewed drivers sized up: one left
   * - ECO round 4 input (late registers)
     - +0.056
     - 0.000
     - +0.029
     - 3.163 to 4.105 ns, mean 3.462; 11 registers moved ahead of their clock buffer and one emptied
       buffer taken out; 3.163 to 4.022 ns predicted; one antenna diode
   * - final
     - +0.052
     - 0.000
     - +0.044
     - 6 slew misses on one net; fanout over 8 on three clock nets
       (11 and 9 loads left by the tree stage, 9 by the fourth round)

The fourth round's first attempt moved every load of one ECO buffer ahead
of it, and the router stopped on the buffer's empty output net (DRT-0222,
no guide); the round now takes such a buffer out with its net.

Sign-off
--------

``make signoff`` ran the full ``signoff run`` (without ``--record``, which
the target now passes) and the own checks. Its lines:

.. code-block:: text

   FAIL  electrical   17 of 20 items passed
         fail slew/func/slow_1p08V_125C: 6 pins over; worst output4688/A 1.669 ns (at most 1.5)
         fail pending/capacitance/*: nothing fails under the pending row ...: remove the row
   PASS  slack        39 of 39 items passed
   FAIL  clocks       13 of 16 items passed
         fail port_skew/shift/slow_1p08V_125C/clk_core: 0.63349 ns (at most 0.6),
              g_channel[5].u_jb/u_slot_state.stage1_sum[5]_reg/CLK at 4.095, mean 3.462; 3 of 12633 port registers over
         fail slew/func/typ_1p20V_25C: 337.54 ps (at most 150), g_channel[0].u_serializer/line_tx_data_reg/CLK; 9 of 12703 pins over
   PASS  antenna, routing, grid, ir, lvs, placement, macros, corners, parasitics, power
   PASS  drc          3 of 3 items passed
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   FAIL  record       18 of 19 items passed
         fail cell_area_um2: 1.4426e+06, recorded as 1.4876e+06 (within 2.98e+04)
   SIGNOFF FAIL cirque_cep-base (not signed off): 27 passed; failed: clocks, electrical, record

The record check compares the run's figures with those of ``eco-clock`` in
``runs/signoff.csv``: the cell area fell by 45,000 um2 (shared tie cells and
fewer clock and hold cells), and since the run was not recorded the check
fails on it. Setup and hold pass in both modes at every corner, and the SRAM
output loads that ``eco-clock`` missed now pass. Three design items fail,
and two of them were made by the fourth ECO round:

- Port skew. The three registers still 0.63 ns after the mean are the ones
  the fourth round left because their buffer's input net had 8 loads
  already. The round has no other move for them.
- Clock-pin slew. The fourth round moved
  ``g_channel[0].u_serializer/line_tx_data_reg`` and eight more ahead of
  their buffer, onto a longer net, and the pins now see 337.5 ps at the
  typical corner. The round checks neither slew nor the new wire. Before it,
  the same pins were within the limit but 0.52 to 0.64 ns late.
- Slew on ``net4687``: ``g_channel[2].u_jb/fill_level[6]_reg`` at y 926 um
  drives the output buffer of ``fill_level[26]`` at the north edge, 1,100 um
  away, with an antenna diode on the net, and reads 1.669 ns against 1.5.
  The flow's own final report shows it too; the three ECO rounds repaired
  design rules with margins and still left it. Why repair passed over this
  net was not found in this run.

The own checks on the same build: four-state outputs pass (400 cycles, 0
unknown samples), the scan shift passes through all eight chains (1,587 to
1,588 flops), the idle ratio is 11.13% (3.824 of 34.363 mW) with 98.35% of the
flops gated, the final floorplan check passes at 46.0% utilization, and the
clock report puts all eight SRAM leads inside their window (0.588 to 0.783
ns at the slow corner; clk_core 3.165 to 4.095 ns, mean 3.462). The clock
report fails on 3 clock nets over 8 loads: 11 and 9 loads on two nets of the
clock-tree stage, and 9 on ``clock_eco_net19259``, which the fourth round
filled to 8 and whose antenna repair added a diode.

The next step is a late round that splits the late registers off with a
strong buffer placed among them instead of moving them up, judged on the
new net before it is kept, and a design-rule pass on that net; it was not
run, for lack of time to run the sign-off again.

Against run eco-clock
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco-clock``
     - ``clean-base``
   * - setup, hold at sign-off (ns)
     - +0.042, +0.021
     - pass in every mode and corner (flow final +0.052, +0.044)
   * - clk_core arrivals, slow, before the first ECO round (ns)
     - 2.032 to 4.458, mean 3.439
     - 2.865 to 4.301, mean 3.463
   * - clk_core arrivals, slow, final as the ECO predicts (ns)
     - 3.170 to 4.091, mean 3.493 (clock report)
     - 3.163 to 4.022, mean 3.461
   * - port skew at sign-off (ns)
     - 0.598
     - 0.633 (3 registers over 0.6)
   * - clock-pin slew, typical (ps)
     - 198.5, 4 pins over
     - 337.5, 9 pins over
   * - SRAM ``A_DOUT`` loads over 64 fF
     - 7
     - 0
   * - cells for balance at the clock-tree stage
     - 1,101 + 513
     - 1,046 + 570
   * - cells added by clock passes after the tree
     - 1,157 + 505 + 234 (three ECO rounds)
     - 580 at global route; 109, 94 and 0 in the three ECO rounds
   * - clock cells in the final netlist, by name
     - 556 tree buffers, 1,196 tree dummy loads, 1,614 balance, 2,092 ECO,
       28 fanout, 24 trunk and SRAM (5,510 cells, 60,400 um2)
     - 701 tree buffers, 1,056 tree dummy loads, 1,616 balance, 782 ECO,
       22 fanout, 20 trunk and SRAM (4,197 cells, 48,700 um2)
   * - hold cells (``sg13g2_dlygate4sd3_1``)
     - 3,088
     - 2,613
   * - tie cells
     - 4,523
     - 1,030
   * - standard cells in the final netlist, fill left out
     - 79,033
     - 73,705
   * - utilization (final floorplan check)
     - 46.6%
     - 46.0%

Not checked in this run: the kit's extra DRC rules (left out, as for every
release of over 10,000 cells), and the narrow outline.
