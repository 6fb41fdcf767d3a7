Narrow outline: wider pin channels and a buffered gate output
==============================================================

Run ``narrow-channels`` built the narrow outline again from the netlist of run
``clean-base-2``, with two changes after run ``clean-narrow`` (7 threads,
``make signoff OUTLINE=narrow`` from an empty build folder but for the copied
synthesis). Run ``clean-base-3`` built the base outline beside it with the
same scripts and netlist, so that the clock-stage changes are seen on both.

What changed
------------

- Pin channels of 190 um in the narrow outline, against 150 in the base. In
  run ``clean-narrow`` the clock pass filled the lower channel to 0.81 to 0.90
  of its rows between x 1,800 and 2,700 um, and legalization after repair at
  global route could not place three cells there::

      [INFO DPL-0035]  g_channel\[4\].u_jb/u_slot_state.base_slot\[4\]_reg
      [INFO DPL-0035]  wire11768
      [INFO DPL-0035]  u_ingress/rx_data\[11\]_reg
      [ERROR DPL-0036] Detailed placement failed.

  The halos leave 110 um of rows in a 190 um channel, against 70 um. At
  placement the lower channel holds 49% more cells at the same density (0.55
  to 0.73 of its rows).
- The clock stage of the narrow trial, taken into the flow for both outlines:
  a ``sg13g2_buf_16`` beside each clock gate whose output slew is over 0.3 ns
  at the slow corner, global-route estimates scaled by corner as the
  extraction is, and a second clock pass on estimates made again with the
  first pass's cells in place.

Clock stage
-----------

Four level-1 gates took a buffer in the narrow outline, and two in the base.

.. code-block:: text

   clock driver: g_channel[2].u_gate/u_cell/GCLK, slew 1.767 ns, buffer beside the gate
   clock driver: g_channel[3].u_gate/u_cell/GCLK, slew 2.590 ns, buffer beside the gate
   clock driver: g_channel[4].u_gate/u_cell/GCLK, slew 1.562 ns, buffer beside the gate
   clock driver: g_channel[5].u_gate/u_cell/GCLK, slew 0.436 ns, buffer beside the gate

.. list-table:: clk_core at the slow corner, narrow outline
   :header-rows: 1

   * - Reading
     - Arrivals (ns)
     - More than 0.5 ns early, late
     - More than 0.6 ns late
   * - at global route
     - 2.571 to 4.507, mean 3.571
     - 369, 965
     - 965
   * - after the first pass
     - 3.213 to 4.315, mean 3.531
     - 0, 965
     - 682
   * - estimated again, with the gate buffers
     - 2.406 to 4.088, mean 3.261
     - 2,548, 42
     - 18
   * - after the second pass (2,510 cells for skew)
     - 2.988 to 3.783, mean 3.364
     - 0, 0
     - 0
   * - extracted after routing (ECO round 1 input)
     - 2.761 to 4.091, mean 3.326
     - 63, 59
     - 27

In run ``clean-narrow`` the extracted tree had 127 registers more than 0.6 ns
late. The first pass's reading is still off where the gate buffers change the
branches, which the second pass mends.

Routing and the ECO rounds
--------------------------

Legalization after repair at global route placed every cell, and the run
routed with no overflow and no router violation. Setup at global route was
+0.033 ns after repair (hold +0.020 ns). Each ECO round ended with no router
and no antenna violation, and the second round's antenna repair, which
stopped run ``clean-narrow``, placed its diode.

.. list-table:: Input of each ECO round, extracted (ns)
   :header-rows: 1

   * - Round
     - ``narrow-channels`` WNS
     - TNS
     - Hold
     - ``clean-narrow`` WNS
     - TNS
     - Hold
   * - 1
     - -1.854
     - -89.730
     - -0.194
     - -3.556
     - -175.385
     - -0.684
   * - 2
     - -0.227
     - -0.847
     - -0.010
     - -1.388
     - -7.711
     - -0.045
   * - 3
     - +0.027
     - 0.000
     - -0.041
     - stopped
     -
     -
   * - 4
     - +0.046
     - 0.000
     - -0.038
     -
     -
     -

Sign-off
--------

The full ``signoff run`` of the final layout printed::

    FAIL  slack        37 of 39 items passed
            fail hold/func/slow_1p08V_125C: -0.006975 ns (at least 0), pkt_rx_data[11] to u_ingress/rx_data[11]_reg/D
    FAIL  clocks       11 of 16 items passed
            fail port_skew/func/slow_1p08V_125C/clk_core: 0.65851 ns (at most 0.5), u_ingress/rx_data[9]_reg/CLK at 4.005, mean 3.347; 16 of 211 port registers over
            fail slew/func/typ_1p20V_25C: 175.9 ps (at most 150), g_channel[5].u_jb/active_q_reg/CLK; 3 of 12703 pins over
            fail port_skew/shift/slow_1p08V_125C/clk_core: 0.99581 ns (at most 0.6), g_channel[4].u_jb_reset/release_q_reg/CLK at 4.343, mean 3.347; 22 of 12633 port registers over
    SIGNOFF FAIL cirque_cep-narrow (not signed off): 27 passed; failed: slack, clocks

Setup is +0.041 ns, and DRC, LVS, antennas, routing, IR drop, the bench,
equivalence and crossings pass. Every own check passes: utilization 55.50%
of the core (the bound is 55.5%), idle ratio 12.22% (4.242 of 34.714 mW),
98.35% of flops gated, scan shift through all eight chains (1,587 to 1,588
flops), four-state outputs, and the clock report (SRAM leads 0.600 to 0.755
ns, no clock net over 8 loads).

Why the tree reads late
-----------------------

The latest registers are the ungated ones of the control block and the
jitter-buffer reset stages, and the ingress port registers. Above
``u_control/u_registers.g_channel[7].u_sequencer.state[2]_reg`` the tree
has a delay cell of the clock-tree stage (0.646 ns) and then seven buffers
that the clock passes and the ECO rounds added (1.15 ns), on a branch that
the estimates read early and the extraction reads 0.95 ns late. The fourth
round moved nothing:

- each edit moves a register one or two buffers up, about 0.1 ns, and is
  kept only if the count of registers outside the window falls or the worst
  one improves, so registers 0.6 to 1.0 ns late never qualify;
- its timing guard counted a path whose two registers move together, as a
  register's path to its own input, as losing the whole move (0.268 ns of
  hold on ``state[2]_reg`` barred its net);
- its comparison rejected candidates that read 0.1 ps worse on an unchanged
  figure.

Views and pins
--------------

``make views OUTLINE=narrow`` on this run's final database and ``make views
OUTLINE=base`` on that of run ``clean-base-2`` both passed their read-back.
The worst gap between the Liberty model and the block is 38.9 ps on the
narrow outline and 37.9 ps on the base (tolerance 40 ps, an APB port in both),
and the hand-off constraints come within 1.5 and 1.0 ps of the project's.
The pin comparison (``flow/compare_pins.py``) was run on the two final
databases and on the two abstracts::

    ok   west, north and south pins moved, of 223: 0 []
    ok   east pins on another layer, of 84: 0 []
    ok   east pins not moved with the edge by 656.16 um: 0 []
    ok   east pins out of their order: 0 []
    PASS

Base outline with the same scripts
----------------------------------

Run ``clean-base-3`` built the base outline beside ``narrow-channels`` with
the same scripts and netlist. Two of the level-1 gates took a buffer
(channels 5 and 6, 0.369 and 0.561 ns of estimated slew), and the extracted
tree at the first ECO round read 3.001 to 4.077 ns with no register more than
0.5 ns from the mean, against 99 more than 0.6 ns early in ``clean-base-2``.
Its full sign-off run was stopped during DRC, when the processes of another
run were stopped by a pattern that matched it too, and was started again
from the same final database.

Run ``clean-base-3b`` is the same build with the fourth round of this
record's late-round change run again on it. Its sign-off run printed::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 207.19 ps (at most 150), g_channel[0].u_serializer/line_tx_data_reg/CLK; 1 of 12703 pins over
    SIGNOFF FAIL cirque_cep-base (not signed off): 28 passed; failed: clocks

.. list-table:: Base outline, sign-off figures
   :header-rows: 1

   * - Figure
     - ``clean-base-2``
     - ``clean-base-3b``
   * - setup, hold (ns)
     - +0.051, +0.044
     - +0.046, +0.049
   * - port skew, func and shift, slow (ns)
     - 0.496, 0.573
     - 0.358, 0.508
   * - clock-pin slew, typical (ps)
     - 134.0
     - 207.2 (one pin)

The slow pin is on a buffer of the ECO rounds' clock pass that drives the
serializers of channels 0 and 4. The late round tried to move the buffer
and to split the pin off, and both would have left a path with -0.19 to
-0.26 ns of hold, so it kept neither; the fourth round of ``clean-base-3``
predicted the same pin (0.267 ns at the slow corner). The base outline's
sign-off therefore stands for the scripts of ``clean-base-2``, and its
rebuild with the current clock stage misses one clock pin.

Late round changed: run narrow-late
-----------------------------------

Three faults of the fourth round were mended (commit ``564a2af``): its
timing guard reads each late register's paths one by one from the
extraction, so that a path whose two registers move together keeps its
slack; a tree buffer may move up to eight buffers up its chain, and the
buffers that the move leaves without load are released; an edit that brings
registers nearer the window counts as better even when they stay outside,
and comparisons allow 2 ps. The round also repairs hold misses left by the
third round, against its extraction, to 0.02 ns. Run ``narrow-late`` is the
build of ``narrow-channels`` with the fourth round run again.

.. code-block:: text

   Late round start: 46 registers outside 0.55 ns of the mean, worst 0.996 ns; 15 clock pins over 0.14 ns, worst 0.233 ns
   Late round end (predicted): 21 registers outside 0.55 ns of the mean, worst 0.694 ns; 8 clock pins over 0.14 ns, worst 0.233 ns

   FAIL  clocks       12 of 16 items passed
           fail port_skew/func/slow_1p08V_125C/clk_core: 0.53126 ns (at most 0.5), u_ingress/rx_data[16]_reg/CLK at 3.878, mean 3.346; 5 of 211 port registers over
           fail slew/func/typ_1p20V_25C: 174.86 ps (at most 150), g_channel[5].u_jb/active_q_reg/CLK; 3 of 12703 pins over
           fail port_skew/shift/slow_1p08V_125C/clk_core: 0.66289 ns (at most 0.6), g_channel[4].u_jb_reset/release_q_reg/CLK at 4.009, mean 3.346; 6 of 12633 port registers over
   SIGNOFF FAIL cirque_cep-narrow (not signed off): 28 passed; failed: clocks

.. list-table:: Narrow outline, sign-off figures
   :header-rows: 1

   * - Figure
     - ``narrow-channels``
     - ``narrow-late``
   * - setup, hold (ns)
     - +0.041, -0.007
     - +0.039, +0.021
   * - port skew, func and shift, slow (ns)
     - 0.659 (16 registers), 0.996 (22)
     - 0.531 (5), 0.663 (6)
   * - clock-pin slew, typical (ps)
     - 175.9 (3 pins)
     - 174.9 (3 pins)

The registers still outside are the ingress port registers and channel 4's
reset stage, whose moves stop where a launched path would lose its hold, and
the slow pins are on one buffer that drives registers of channel 5's jitter
buffer and of its line slice, hundreds of microns apart. Both need hold
buffers placed with the clock edit, or a clock stage whose estimate reads
these branches as extracted; neither is in the flow yet.

Every own check passes on ``narrow-late``: utilization 55.5% (within its
bound), idle ratio 12.15% (4.214 of 34.672 mW), 98.35% of flops gated, scan
shift through all eight chains, four-state outputs, and the clock report
with no clock net over 8 loads.
