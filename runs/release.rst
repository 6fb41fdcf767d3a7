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
launching flop. The fourth round repairs design rules and hold, not setup,
so this miss reaches sign-off in both release runs.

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

What was not run
----------------

The kit's extra DRC rules were left out of the sign-off runs, as in every
earlier run (README). ``release-1`` has no own checks and no views.
