Release runs
============

Release 1.0 is one ``make signoff`` of both outlines: synthesis once, each
outline to GDS with its four ECO rounds, the supply feed points, the full
``signoff run --record`` and the own checks, then the views of both and the
pin comparison. Three such runs were made, 7 threads for each outline.

- ``release-1``: a clean clone of commit ``27b0c51`` in an empty build
  folder, through synthesis and the third ECO round of both outlines. The
  clone was then brought to commit ``2df15b2``, whose only flow change is
  the fourth round (``flow/eco_late.tcl``), and ``make signoff`` went on from
  that round, as the content stamps decide.
- ``release-2``: a clean clone of commit ``999412a``, which takes the fourth
  round back to commit ``564a2af``, with a copy of ``release-1``'s build
  folder up to the third round. No input of those stages differs in content
  between the two commits, so ``make signoff`` started at the fourth round.
  The machine that held it was replaced while both outlines were in their
  sign-off runs, and its build folder went with it: none of its figures was
  read, and nothing of it is recorded.
- ``release-3``: a clean clone of commit ``51eaac9`` in an empty build
  folder, the whole ``make signoff`` in one go. Its fourth round also
  repairs a setup miss that the third leaves (below).

The narrow outline's ECO inputs in ``release-1`` equal those of run
``narrow-channels`` to the last digit (round 1: -1.854 ns, -89.730 ns,
-0.194 ns hold), so the flow repeats itself at a pinned thread count.

Stages
------

Global routing ended with no overflow in both outlines, and every ECO round
with no router and no antenna violation. Setup at the slow corner and hold at
the fast corner, in ns, from the flow's own extraction at each round's input:

.. list-table::
   :header-rows: 1

   * - Round input
     - Base WNS
     - TNS
     - Hold
     - Narrow WNS
     - TNS
     - Hold
   * - 1
     - -2.291
     - -68.328
     - -0.137
     - -1.854
     - -89.730
     - -0.194
   * - 2
     - -0.631
     - -2.353
     - -0.374
     - -0.227
     - -0.847
     - -0.010
   * - 3
     - -0.213
     - -0.741
     - -0.055
     - +0.027
     - 0.000
     - -0.041
   * - 4
     - -0.114
     - -0.327
     - +0.045
     - +0.046
     - 0.000
     - -0.038

The base outline's third round, which only sizes, left setup at -0.114 ns,
where run ``clean-base-3`` had +0.038 ns at the same point. The worst path
runs from ``g_channel[6].u_jb/u_port.write_first_reg``, clocked 0.47 ns after
the mean, through 8.26 ns of logic to the enable of the clock gate
``g_channel[6].u_jb/_2807_``, which is clocked 1.0 ns earlier than the
launching flop. The fourth round of ``release-1`` repaired design rules and
hold, not setup, so this miss reached its sign-off. ``release-3`` repeated
every round input of the table to the last digit, in both outlines, and its
fourth round repairs the miss (below).

Fourth round of ``release-1``
-----------------------------

Commit ``588838a`` gave the late round two more edits: a copy of a slow
net's driver, fed from the driver's own input and placed among the slow
pins (a split adds a stage and broke hold in run ``clean-base-3b``), and a
stronger buffer at up to four levels above late registers. Judged on
placement estimates, the round predicted::

    base    start: 15 registers outside 0.55 ns of the mean, worst 0.628 ns; 18 clock pins over 0.14 ns, worst 0.210 ns
            end:    7 registers outside, worst 0.537 ns;  9 clock pins over 0.14 ns, worst 0.192 ns
    narrow  start: 46 registers outside, worst 0.996 ns; 15 clock pins over 0.14 ns, worst 0.233 ns
            end:   21 registers outside, worst 0.693 ns;  8 clock pins over 0.14 ns, worst 0.233 ns

It kept three copies and one split on the base, and on the narrow outline
two splits and one stronger buffer. Sign-off printed::

    cirque_cep-base
      fail setup/func/slow_1p08V_125C: -0.11156 ns (at least 0), g_channel[6].u_jb/u_port.write_first_reg/Q to g_channel[6].u_jb/_2807_/GATE; 4 of 27115 endpoints miss
      fail port_skew/func/slow_1p08V_125C/clk_core: 0.58603 ns (at most 0.5), g_channel[5].u_serializer/line_tx_data_reg/CLK at 4.086, mean 3.5; 5 of 211 port registers over
      fail slew/func/typ_1p20V_25C: 243.15 ps (at most 150), g_channel[5].u_jb/u_slot_state.open_accepted_reg/CLK; 2 of 12703 pins over
    SIGNOFF FAIL cirque_cep-base (not signed off): 27 passed; failed: slack, clocks
    cirque_cep-narrow
      fail port_skew/func/slow_1p08V_125C/clk_core: 0.68601 ns (at most 0.5), u_ingress/rx_data[16]_reg/CLK at 4.032, mean 3.346; 10 of 211 port registers over
      fail port_skew/shift/slow_1p08V_125C/clk_core: 0.68601 ns (at most 0.6); 16 of 12633 port registers over
      fail slew/func/typ_1p20V_25C: 174.86 ps (at most 150), g_channel[5].u_jb/active_q_reg/CLK; 3 of 12703 pins over
    SIGNOFF OPEN cirque_cep-narrow (not signed off): 28 passed; open: clocks

Both outlines came out worse than the estimates said. On the narrow outline
the copy of the buffer that drives channel 5's jitter buffer and line slice
was placed at the middle of its slow pins, which lie at both ends of the
net, and read no better even on the estimate. The stronger buffer moved
the ingress registers the wrong way once extracted (0.686 ns against 0.531
in run ``narrow-late``). The two edits were taken out again (commit
``999412a``), and the own checks and views of this run were stopped so that
``release-2`` had the cores.

Run ``release-3``
-----------------

A clean clone of commit ``51eaac9`` and an empty build folder, ``make
signoff`` with 7 threads for each outline, started at 02:56 UTC.

- The base outline's fourth round found -0.114 ns at its input and
  repaired it with buffers allowed; ``repair_timing`` stopped on RSZ-0074
  (``Failed to build tree from global routes`` for net
  ``g_channel[6].u_jb/_1227_``: the route reached one of its two pins), and
  the base outline's make stopped. The repair was changed to size only, as
  the third round does (commit ``5f03afa``), the clone was brought to that
  commit, whose only flow change is that block of ``flow/eco_late.tcl``,
  and ``make signoff-outline OUTLINE=base`` went on from the fourth round.
  The narrow outline's branch went on as it was: its input met setup
  (+0.046 ns), so the block did not run there.
- The top-level ``make signoff`` was stopped at the same time, so that its
  views step would not build the base outline's stages beside the running
  branch. The views of both outlines and the pin comparison were then made
  by hand with the targets that ``make signoff`` calls (``make views
  OUTLINE=base``, ``make views OUTLINE=narrow``, ``make
  views-compare-pins``).
- The narrow outline's own checks asked for its final database again, and
  since ``flow/eco_late.tcl`` had changed in content its fourth round ran a
  second time (it wrote a database whose content equals the first one's, so the final stage did not run again).

The base outline's fourth round, sizing only::

    Setup at the round's input: -0.114 ns; repairing
    [INFO RSZ-0051] Resized 6 instances: 6 up, 0 up match, 0 down, 0 VT
    Setup after repair, new nets unmeasured: 0.067 ns

Sign-off printed::

    cirque_cep-base
      PASS  slack        39 of 39 items passed
      FAIL  clocks       15 of 17 items passed
        fail port_skew/func/slow_1p08V_125C/clk_core: 0.56136 ns (at most 0.5), g_channel[5].u_serializer/line_tx_data_reg/CLK at 4.062, mean 3.5; 5 of 211 port registers over
        fail pending/slew/*: nothing fails under the pending row cirque_cep-base:clocks:slew/*: remove the row
    SIGNOFF FAIL cirque_cep-base (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record
    cirque_cep-narrow
      OPEN  clocks       12 of 16 items passed
        fail port_skew/func/slow_1p08V_125C/clk_core: 0.53126 ns (at most 0.5), u_ingress/rx_data[16]_reg/CLK at 3.878, mean 3.346; 5 of 211 port registers over
        fail slew/func/typ_1p20V_25C: 174.86 ps (at most 150), g_channel[5].u_jb/active_q_reg/CLK; 3 of 12703 pins over
        fail port_skew/shift/slow_1p08V_125C/clk_core: 0.66289 ns (at most 0.6), g_channel[4].u_jb_reset/release_q_reg/CLK at 4.009, mean 3.346; 6 of 12633 port registers over
        fail slew/shift/typ_1p20V_25C: 174.86 ps (at most 150), g_channel[5].u_jb/active_q_reg/CLK; 3 of 12703 pins over
    SIGNOFF OPEN cirque_cep-narrow (not signed off): 28 passed; open: clocks; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed in both outlines, DRC (main deck), LVS and IR drop
among them. The narrow outline's figures are those of run ``narrow-late``.
On the base outline the clock-pin slew now passes (148.6 ps at
``g_channel[5].u_jb/u_slot_state.open_accepted_reg``), and the pending row
that named it fails because nothing fails under it; the row was taken out
after this run, and a row for the base outline's port skew was added (commit
``ff6c6e8``). ``signoff run --only clocks`` on the same database with the
new rows printed::

    OPEN  clocks       15 of 16 items passed, 462 s
    SIGNOFF PARTIAL cirque_cep-base (not signed off): 0 passed; open: clocks; not run: ...

The full sign-off was not run again.

.. list-table:: Sign-off figures of ``release-3``
   :header-rows: 1

   * - Figure
     - Base
     - Narrow
   * - setup, hold (ns, worst over modes and corners)
     - +0.051, +0.045
     - +0.039, +0.021
   * - port skew, func and shift, slow (ns)
     - 0.561, 0.561
     - 0.531, 0.663
   * - clock-pin slew, typical
     - 148.6 ps
     - 174.9 ps, 3 pins
   * - utilization
     - 46.15%
     - 55.50% (55.4975)
   * - cells placed
     - 74,518
     - 76,916
   * - static IR drop
     - 0.33%
     - 0.35%
   * - DRC, router violations
     - 0, 0
     - 0, 0

The base outline's late registers are the serializers' output registers of
channels 4 and 5, clocked 0.56 ns after the mean. Every edit of the late
round that would move them up their clock tree left a path of their own at
-0.047 ns or worse (``line_tx_data_reg`` of channel 5 moved 0.298 ns
earlier), so the round kept none.

Own checks and views
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Own checks of ``release-3``, on each outline's final database and netlist
   :header-rows: 1

   * - Check
     - Base
     - Narrow
   * - four-state outputs after reset
     - pass, 400 cycles, 0 unknown samples
     - pass, 400 cycles, 0 unknown samples
   * - scan shift, eight chains, clk_apb 0 and 3 ns behind
     - pass, 1,587 to 1,588 flops, 0 bits wrong
     - pass, 1,587 to 1,588 flops, 0 bits wrong
   * - idle ratio, typical, sign-off's extraction
     - 10.37% (3.613 of 34.859 mW)
     - 4.21 mW, 12.15% of full load
   * - flops behind clock gates
     - 98.35% (12,493 of 12,702)
     - 98.35% (12,493 of 12,702)
   * - final floorplan
     - pass, utilization 0.461
     - pass, utilization 0.555
   * - clock report, clk_core slow (extracted)
     - 3.212 to 4.062 ns, mean 3.500; SRAM leads 0.607 to 0.750 ns; no clock net over 8 loads
     - 3.028 to 4.009 ns, mean 3.346; SRAM leads 0.600 to 0.755 ns; no clock net over 8 loads

``make views OUTLINE=base`` passed: every view read back, the Liberty model
within 28.1 ps of the block at the named ports (tolerance 40), the hand-off
constraints within 1.1 ps (tolerance 10). ``make views OUTLINE=narrow``
passed with the Liberty model within 38.9 ps and the constraints within
1.7 ps. ``make views-compare-pins`` passed on the final databases and the
abstracts: none of the 223 west, north and south pins moved, and the 84 east
pins moved 656.16 um with the edge, in the same order and on the same
layers.

What was not run
----------------

The kit's extra DRC rules were left out of the sign-off runs, as in every
earlier run (README). ``release-1`` has no own checks and no views.
