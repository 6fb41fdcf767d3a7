Release runs
============

Release 1.0 is one ``make signoff`` of both outlines: synthesis once, each
outline to GDS with its four ECO rounds, the supply feed points, the full
``signoff run --record`` and the own checks, then the views of both and the
pin comparison. Four such runs were made, 7 threads for each outline.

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
- ``release-4``: a clean clone of commit ``7392a2c`` in an empty build
  folder, brought to commit ``9d99d8f`` before its fourth round (those
  commits change only ``flow/eco_late.tcl`` and the plan), ``make signoff``
  started again from that round after the first attempt stopped (below).

The narrow outline's ECO inputs in ``release-1`` equal those of run
``narrow-channels`` to the last digit (round 1: -1.854 ns, -89.730 ns,
-0.194 ns hold), so the flow repeated itself at a pinned thread count
there; ``release-4`` did not, for a cause found in ``release-5``'s record
below.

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

Run ``release-4``
-----------------

The fourth round of this run also moves a register that is still late, or
has a slow clock pin, alone onto a nearby leaf net of its own clock branch
(plan, ECO rounds). Its first version stopped at the round's first split
with ``[ERROR EST-0104] inconsistent parasitics state``, since the
insertion followed the move with no estimate between them. The make was
stopped in both outlines, the estimate was added (commit ``9d99d8f``), and
``make signoff`` was started again in the same folder, from the fourth
round as the content stamps decide.

The build did not repeat ``release-3``. The synthesized netlists differ only
in their source-path attributes and the floorplan's DEF is the same, but
global placement ended at another point (legalized HPWL 3,549,196 um
against 3,551,580 in the base outline), and every later figure differs. The
cause was not found in this run; it is in the floorplan script (``release-5``
below). Round inputs, in ns::

    base    round 1  -2.062 WNS  -59.098 TNS  -0.126 hold   (release-3: -2.291, -68.328, -0.137)
    base    round 4  -0.312 WNS   -1.414 TNS  +0.042 hold   (release-3: -0.114, -0.327, +0.045)
    narrow  round 1  -2.162 WNS  -76.469 TNS  -0.732 hold   (release-3: -1.854, -89.730, -0.194)
    narrow  round 4  +0.052 WNS   +0.000 TNS  +0.028 hold   (release-3: +0.046, 0, -0.038)

In this build the net edits of the fourth round left no late register in
either outline, so the single-register moves served only slow clock pins
(2 kept in the base outline, 4 in the narrow one). The moves aimed at in
``release-3``'s base build (the serializer output registers of channels 4
and 5) were tried there on a copy of its third round's database: the
output register of channel 5 moved 0.215 ns earlier on the estimates, and
the others found no nearby net that could take them until the split onto a
delay cell's net was added, which that copy did not reach before the
session's time ran out. It is not known whether the moves would have
brought ``release-3``'s base outline into the window.

Sign-off printed::

    cirque_cep-base
      FAIL  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.33537 ns (at least 0), u_control/register_access_reg/Q to u_control/u_bridge.held_read_data[23]_reg/D; 8 of 27115 endpoints miss, by 1.528 ns in all
      FAIL  clocks       14 of 17 items passed
        fail slew/func/typ_1p20V_25C: 344.45 ps (at most 150), g_channel[0].u_serializer/pb_credit_reg/CLK; 1 of 12703 pins over
        fail pending/port_skew/*: nothing fails under the pending row cirque_cep-base:clocks:port_skew/*: remove the row
    Killed
    cirque_cep-narrow
      FAIL  electrical   13 of 19 items passed
        fail fanout/func/slow_1p08V_125C: 1 pins over; worst g_channel[3].u_jb/_1641_/Y 9 (at most 8)
      FAIL  clocks       14 of 17 items passed
        fail pending/port_skew/*: nothing fails under the pending row cirque_cep-narrow:clocks:port_skew/*: remove the row
        fail slew/func/typ_1p20V_25C: 170.61 ps (at most 150), g_channel[5].u_jb/active_q_reg/CLK; 2 of 12703 pins over
    SIGNOFF FAIL cirque_cep-narrow (not signed off): 27 passed; failed: clocks, electrical

The base outline's sign-off was ended by the kernel's out-of-memory killer
(a 11.8 GB python3 process) while both outlines' sign-off runs and own
checks ran side by side, so it printed no verdict, and its checks after
``sdc`` (DRC, LVS and IR drop among them) did not report. Port-register
skew passed in both outlines and both modes; the pending rows for it were
taken out, and rows were added for the base outline's setup and slew and
the narrow outline's fanout (``signoff/pending``). The narrow outline
passed setup, hold, DRC, LVS and IR drop.

.. list-table:: Own checks and views of ``release-4``
   :header-rows: 1

   * - Check
     - Base
     - Narrow
   * - four-state, scan shift
     - pass, pass
     - pass, pass
   * - idle ratio, typical, sign-off's extraction
     - 11.58% (4.048 mW)
     - 11.07% (3.802 mW)
   * - flops behind clock gates
     - 98.35%
     - 98.35%
   * - final floorplan
     - pass, utilization 0.461
     - pass, utilization 0.554
   * - views: Liberty model gap (tolerance 40 ps), hand-off constraints gap
     - 32.1 ps, 1.1 ps, pass
     - 38.1 ps, 0.6 ps, pass
   * - pin comparison
     - pass: 0 of 223 west, north and south pins moved, 84 east pins moved 656.16 um
     -

The base idle figure rests on the base sign-off's typical extraction, which
was written before the run was killed.

Run ``release-5``
-----------------

Why ``release-4``'s placement differed. The floorplan script joins every
clock gate's test enable to ``scan_en`` and deletes the tie nets that fed
them, in the order of ``lsort -unique`` over the nets' handles. Those
handles are memory addresses, so the order changed from run to run, and
with it the database slots that ``repair_tie_fanout`` gave its new tie
cells: the floorplans of ``release-3`` and ``release-4`` list three tie
cells and two nets in another order, their DEFs (sorted by name) are the
same. Global placement sums in database order, and its first iteration
read 8.941536e+06 um in ``release-3`` and 8.941535e+06 in ``release-4``.
Global placement itself repeated: ``release-4``'s database placed with 7, 7
and 1 threads gave the same 392 iterations and HPWL 2.406120e+06 each time,
and ``release-3``'s database gave its own figure (2.405994e+06). Three
floorplans of one synthesized netlist by the old script gave two orders.
The script now deletes the nets in the order of their names (commit
``269a42e``); two runs of the new script to global placement wrote
identical databases, and ``release-5``'s global placement, from its own
checkout and synthesis, ended at the same iteration and HPWL as those
(391, 2.404897e+06). The ECO rounds were not checked for the same fault.

``release-5`` is a clean clone of commit ``ac13ca5`` in an empty build
folder; from that commit on, ``make signoff`` runs the two sign-offs one
after the other. The clone was brought
to commit ``54f0f88`` before either outline's fourth round began; the
commits between change only ``flow/eco_late.tcl`` and the plan. The fourth
round gained four steps (plan, ECO rounds), each aimed at a miss of
``release-4``: fanout over 8 split behind buffers, the round's new buffers
sized on estimated wires before its setup repair, a clone of a slow clock
net's buffer where its loads lie far apart, and a slow net's buffer moved
among its loads when nothing else is kept.

Trials of the new round on copies of ``release-4``'s third-round databases
(2 threads each, not carried to sign-off):

- narrow: the fanout step put ``g_channel[3].u_jb/_1185_``'s two loads with
  the most slack (4.633 ns) behind one buffer. Every clone of the net that
  spans channel 5's jitter buffer and line slice (1,261 um between its
  groups) mended its slew on the estimates (one pin over 0.14 ns, at
  0.148) but delayed registers by up to 0.16 ns and broke hold on their
  paths; the move of its buffer among the loads was kept instead (0.222 to
  0.190 ns at the worst pin). A clone was kept on another net (314 um).
  The round predicted 2 clock pins over 0.14 ns, worst 0.190 ns, where
  ``release-4``'s round predicted 5, worst 0.222 ns.
- base: the new-buffer step took ``fanout20343``, the ``sg13g2_buf_2`` of
  ``release-4``'s setup miss, to ``sg13g2_buf_16`` (-0.458 to -0.068 ns of
  slack at its output on the estimates). No clone of the net that spans the
  serializers of channels 0 and 4 (1,895 um) held timing: fed beside its
  buffer, the longer input wire delayed the delay chain above it, and so
  the registers below, and fed higher it did the same one level up. The
  round predicted 7 clock pins over 0.14 ns, worst 0.343 ns, as in
  ``release-4``. This trial was stopped by an edit of the script during
  its run and did not write its database.

Round inputs of ``release-5``, in ns, from the flow's own extraction::

    base    round 1  -1.588 WNS  -34.589 TNS  -0.139 hold
    base    round 2  -0.012 WNS   -0.012 TNS  -0.468 hold
    base    round 3  -0.440 WNS   -2.078 TNS  -0.048 hold
    base    round 4  +0.048 WNS   +0.000 TNS  +0.051 hold
    narrow  round 1  -2.084 WNS  -71.129 TNS  -0.399 hold
    narrow  round 2  -0.055 WNS   -0.060 TNS  -0.026 hold
    narrow  round 3  -0.026 WNS   -0.043 TNS  +0.001 hold
    narrow  round 4  +0.037 WNS   +0.000 TNS  +0.044 hold

Narrow outline. The fourth round found no signal net over the fanout limit
and put in no buffer. It started with 15 registers outside 0.55 ns of the
mean (worst 0.716 ns) and 17 clock pins over 0.14 ns (worst 0.229 ns), and
predicted 4 registers (worst 0.620 ns) and 6 pins (worst 0.213 ns) at its
end. It kept three net edits, two single-register moves, one split and two
clones (nets 510 and 377 um between their groups). The four registers left
late are channel 6's ``u_jb/active_q_reg``, ``u_jb/play_missing_reg`` and
two ``u_framer_e3.confirmed`` registers, 0.06 to 0.07 ns beyond the round's
bound, with no nearby net of their branch to move to alone. The net that
spans channel 5's jitter buffer and line slice came back
(``clock_eco22446``, 1,257 um between its groups); each clone of it broke
hold or moved 6 to 8 registers out of the window on the estimates.

The narrow outline's sign-off was run once by hand on the release's final
database as soon as it was written, with its own output folder
(``signoff run signoff/cirque_cep.toml -D outline=narrow -j 6 --out
build/signoff/narrow-early``), while the base outline was still in its
fourth round, so that its figures were read before the session's time ran
out; ``make signoff`` runs the same command again on the same database
later. It printed::

    FAIL  electrical   19 of 20 items passed
      fail pending/fanout/*: nothing fails under the pending row cirque_cep-narrow:electrical:fanout/*: remove the row
    FAIL  clocks       13 of 16 items passed
      fail port_skew/shift/slow_1p08V_125C/clk_core: 0.64027 ns (at most 0.6), g_channel[6].u_jb/active_q_reg/CLK at 3.934, mean 3.294; 4 of 12633 port registers over
      fail slew/func/typ_1p20V_25C: 160.24 ps (at most 150), g_channel[5].u_jb/active_q_reg/CLK; 2 of 12703 pins over
      fail slew/shift/typ_1p20V_25C: 160.24 ps (at most 150), g_channel[5].u_jb/active_q_reg/CLK; 2 of 12703 pins over
    SIGNOFF FAIL cirque_cep-narrow (not signed off): 28 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The fanout miss of ``release-4`` is gone (worst fanout 6), and its pending
row was taken out after this run. Setup +0.037 ns and hold +0.044 ns pass,
port skew in func passes at 0.412 ns, and DRC (main deck, 590 rules), LVS
(705,660 instances), routing, antennas and static IR drop (0.126%) pass.
The own checks were run by hand the same way on the same database, with
the idle power read on that sign-off's typical extraction (``make
own-checks OUTLINE=narrow POWER_SPEF=build/signoff/narrow-early/parasitics/typ_1p20V_25C.spef``):
four-state and scan shift pass, idle ratio 11.70% (4.055 mW), 98.35% of the
flops behind clock gates, utilization 0.554 in the final floorplan check,
no clock net over 8 loads, jitter-buffer leads 0.654 to 0.757 ns at the
slow corner. ``make views OUTLINE=narrow`` passed: every view read back,
the Liberty model within 32.5 ps of the block (tolerance 40), the hand-off
constraints within 2.2 ps (tolerance 10).

.. image:: release5_narrow_route.png

Base outline. The fourth round put in one new buffer (left as it was) and
started with 46 registers outside 0.55 ns of the mean (worst 0.688 ns) and
14 clock pins over 0.14 ns (worst 0.208 ns). The late registers are the
serializers of channels 4 and 5 (their byte queues, read and write
positions, output and credit registers), as in ``release-3``. The net edits
left 41 of them late, and the single-register moves brought the count to
38 (worst 0.673 ns): most moves that would take a queue register far
enough broke its paths by a nanosecond. The slow-pin edits kept four
clones and three moves and predicted no clock pin over 0.14 ns (worst
0.140 ns). After the reroute, OpenROAD crashed with signal 11 inside the
antenna repair::

    2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
    3# grt::RepairAntennas::setDiodeLoc(...)
    4# grt::RepairAntennas::insertDiode(...)
    5# grt::RepairAntennas::repairAntennas(odb::dbMTerm*)
    Segmentation fault
    make[1]: *** [flow/backend.mk:107: build/flow/base/9_eco4.odb] Error 1

The round had written nothing, so the crash is not the accepted one at exit
(README). The clones of that version take the slow net's antenna diodes off
it and delete them, 8 in this round; the narrow round deleted 3 and a trial
12 without a crash, so this is a guess at the cause, not a finding. The
clones now keep the diodes, each with the nearer group (commit after
``54f0f88``, not yet run). ``make signoff`` went on: its base sign-off
target asked for the final database again and so started the fourth round
a second time from the same input; that second attempt was still running
when this record was written, and nothing of the base outline from
``release-5`` (sign-off, own checks, views, pin comparison) was read.

Run ``release-6``
-----------------

``release-6`` is a clean clone of commit ``1d81ec8`` in an empty build
folder. From that commit on, ``make signoff`` runs each outline's flow,
sign-off, own checks and views on a line of its own, the two lines side by
side, with a lock that keeps the two sign-off runs apart; the narrow
outline's checks then run while the base outline's fourth round does. The
clone was brought to commit ``858ebaa`` while both outlines were in their
first ECO round, and to commit ``81a9722`` in their third, before either
fourth round began; the commits between change only ``flow/eco_late.tcl``,
the plan, this record and ``signoff/pending``, from which the base
outline's two rows of ``release-4`` were taken out: a row with nothing
under it fails sign-off, and the trial below predicted neither miss.

The fourth round gained the late units' edit (plan, ECO rounds): one delay
cell of every chain above the late units' registers takes a shorter master,
all together, judged corner by corner and path by path; and its edits of
late registers count a clock pin as slow over 0.16 ns at the slow corner.
Trials of that round on copies of ``release-5``'s third-round databases (3
threads each):

- base: the late units were the serializers of channels 4 and 5 and
  ``u_ingress`` (339 registers). Their chains gave 24 cells whose registers
  all belong to those units. Taken to ``sg13g2_buf_2`` the edit broke hold
  (``g_channel[4].u_serializer/active_q_reg``, -0.024 ns at the fast
  corner); taken to ``sg13g2_dlygate4sd1_1`` or ``sg13g2_dlygate4sd2_1`` it
  held, and the second was kept: 99 registers about 0.30 ns earlier at the
  slow corner and 0.13 ns at the fast one, 5 registers outside 0.55 ns
  (worst 0.569 ns) where 46 had been (0.688 ns). The net edits after it
  left none late, and the round predicted 0 registers outside 0.55 ns
  (worst 0.476 ns) and 0 clock pins over 0.14 ns (worst 0.140 ns) at its
  end, after two clones and a move for slew. Judged by the other edits'
  rule, the slow corner's move against either corner's worst slack, the
  same edit read up to -0.238 ns (a first version of this trial, run only to
  the end of the late units' edit).
- narrow: the late units are channel 5's and 6's jitter buffers, which hold
  SRAMs and keep their chains, and six units whose late registers sit
  behind no chain; the edit found nothing to take, and the net edits kept
  the same three moves as ``release-5``'s round. The move that would have
  brought channel 6's registers into the window adds 4 clock pins over
  0.16 ns as well as over 0.14 ns, and stays refused.

The base outline's placement, clock tree and first-round input repeated
``release-5``'s to the last digit (databases identical to the clock tree's;
round 1 started at -1.588 ns, -34.589 ns, -0.139 ns). The narrow outline's
did not: its databases match ``release-5``'s through legalization, and its
placement stage's detailed placement mirrored 27,009 cells where
``release-5`` mirrored 27,005 (HPWL 4,284,835.6 against 4,284,835.4 um), so
its later stages differ (round 1 started at -2.060 ns, -60.414 ns,
-0.458 ns, against -2.084, -71.129 and -0.399). The cause inside OpenROAD's
detailed placement was not looked for.

Round inputs of ``release-6``, in ns, from the flow's own extraction::

    base    round 1  -1.588 WNS  -34.589 TNS  -0.139 hold
    base    round 2  -0.012 WNS   -0.012 TNS  -0.468 hold
    base    round 3  -0.440 WNS   -2.078 TNS  -0.048 hold
    base    round 4  +0.048 WNS   +0.000 TNS  +0.051 hold
    narrow  round 1  -2.060 WNS  -60.414 TNS  -0.458 hold
    narrow  round 2  -0.127 WNS   -0.360 TNS  -0.083 hold
    narrow  round 3  +0.017 WNS   +0.000 TNS  +0.016 hold
    narrow  round 4  +0.070 WNS   +0.000 TNS  +0.039 hold

Base outline. The fourth round did what the trial did, edit for edit: the
late units' edit took 24 chain cells to ``sg13g2_dlygate4sd2_1``, one net
edit and two single-register moves followed, and two clones (their 8
antenna diodes moved with them) and one move mended the slow pins. It
predicted 0 registers outside 0.55 ns (worst 0.476 ns) and 0 clock pins
over 0.14 ns (worst 0.140 ns). The antenna repair after the reroute ran
twice (7 and 10 diodes) without a crash. The sign-off printed
``SIGNOFF PASS cirque_cep-base: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``: setup +0.045 ns
(``u_control/register_access_reg`` to ``u_bridge.held_read_data[31]``),
hold +0.048 ns, port skew 0.422 ns in func and 0.529 ns in shift, clock-pin
slew 103.7 ps, worst signal slew 0.485 ns against 0.595, IR drop 0.34%,
DRC (main deck, 590 rules) and LVS clean, utilization 46.13%, 74,361 cells
placed.

Narrow outline. The late units' edit found 2 chain cells whose registers
all belong to the late units and broke hold with each shorter master, so
it kept nothing; the late units that hold SRAMs (channels 5 and 6's jitter
buffers) kept their chains. The round started with 21 registers outside
0.55 ns (worst 0.685 ns) and 21 clock pins over 0.14 ns (worst 0.213 ns),
and predicted 6 registers (worst 0.590 ns) and 6 pins (worst 0.202 ns) at
its end. The sign-off printed::

    FAIL  clocks       15 of 17 items passed
      fail pending/slew/*: nothing fails under the pending row cirque_cep-narrow:clocks:slew/*: remove the row
      fail port_skew/func/slow_1p08V_125C/clk_core: 0.52736 ns (at most 0.5), g_channel[3].u_serializer/line_tx_valid_reg/CLK at 3.825, mean 3.298; 1 of 210 port registers over [open: ...]
    SIGNOFF FAIL cirque_cep-narrow (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

Clock-pin slew passed at 143.3 ps, and the pending row that
``release-5`` had left for it failed the check; it has been taken out. Port
skew in shift passed at 0.564 ns. The one register over in func,
``g_channel[3].u_serializer/line_tx_valid_reg``, was predicted 0.48 ns
after the mean, 0.03 ns beyond the round's bound for port registers, with
no nearby net of its branch to move it to alone. Setup +0.048 ns, hold
+0.034 ns, IR drop 0.13%, DRC and LVS pass; utilization 55.39%, 76,297
cells placed.

Own checks and views. Narrow: four-state and scan shift pass, idle ratio
11.70% (4.027 of 34.426 mW at the typical corner, on the sign-off's
extraction), 98.35% of the flops behind clock gates, utilization 0.554 in
the final floorplan check, no clock net over 8 loads, jitter-buffer leads
0.674 to 0.777 ns at the slow corner; every view read back, the Liberty
model within 31.5 ps of the block (tolerance 40), the hand-off constraints
within 0.9 ps (tolerance 10). Base: four-state and scan shift pass, idle ratio
10.14% (3.556 of 35.062 mW), 98.35% of the flops behind clock gates,
utilization 0.461 in the final floorplan check, no clock net over 8 loads,
jitter-buffer leads 0.622 to 0.780 ns; every view read back, the Liberty
model within 30.9 ps of the block, the hand-off constraints within 3.0 ps.
The pin comparison passed on the final databases and on the abstracts: 0
of 223 west, north and south pins moved, and the 84 east pins moved
656.16 um with the edge, in the same order and on the same layers.
``make signoff`` ended 5 hours 23 minutes after it started, with exit status 1
because the narrow sign-off failed.

.. image:: release6_base_route.png

.. image:: release6_narrow_route.png

Run ``release-7``
-----------------

``release-7`` is a clean clone of commit ``f4dd7bb`` in an empty build
folder: the RTL with the window's half range and the DS3 AIS order mended
(design review D1 and D2), and the flow with the clock trunk, the fitted
wire figures, the own mirroring and the wider narrow channels, none of them
through a release before. Synthesis ran once and each outline's
``make final power-sources`` ran with 7 threads, side by side. The clone was
then brought to commit ``e580965`` for the sign-offs; the commits between
change no input of a flow stage (the shift constraints, the bench, the
model, the documents and ``signoff/pending``, whose only row was taken out).

The clock trunk held through routing and extraction. The first ECO round
read every ``clk_core`` register within 0.27 ns (base) and 0.31 ns (narrow)
of the mean and met setup without repair in both outlines, where
``release-6`` started its rounds 1.6 to 2.3 ns short::

    Clock before the ECO: clk_core 12634 registers, slow arrivals 3.322 to 3.754 ns, mean 3.487 ns
    Clock ECO: 0 tree buffers resized, 1 buffers for slew, 0 cells for skew, 0 for SRAM leads
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 101 hold buffers.

The fourth round started with no register outside 0.55 ns (worst 0.256 ns
base, 0.398 ns narrow) and made no clock edit. The narrow outline's
sign-off printed ``SIGNOFF PASS cirque_cep-narrow: 29 passed`` (setup
+0.189 ns, hold +0.037 ns, port skew 0.211 ns in func and 0.398 ns in
shift, clock-pin slew 80.6 ps), and its own checks passed but one: the
final floorplan check read 54.38% of the core against 55% +- 0.5::

    MISS utilization 0.544 against 0.550 +- 0.005 (narrow, final)

The narrow width had been scaled from the base target of 46%, and the new
tree left fewer cells than the skew cells of ``release-6`` (the base read
45.66%). The narrow core is now sized from the narrow layout's own final
area (plan, floorplan), and the narrow outline was built again as run
``release-8``. The narrow figures of this run are not the release's.

The base sign-off failed on slew at two jitter-buffer inputs::

    fail slew/func/slow_1p08V_125C: 7 pins over; worst g_channel[3].u_jb/u_sram.u_macro/A_DIN[57] 0.859 ns (at most 0.5952)

``A_DIN[57]`` of channels 2 and 3 is one net from a ``sg13g2_buf_8`` at
x 1,969 um across the pin channel between the two SRAMs and on to a buffer
at x 2,771 um. The fourth round had read it within its limit; its repair of
the neighbouring ``A_DIN`` nets judged its new buffers with no wire
(EST-0027), and the net came out of the reroute at 0.86 ns. A fifth round
that repairs design rules on a fresh extraction of the fourth round's
layout (commit ``ab8dd1d``) went on from the fourth round's database in the
same build: it found 10 violations, put in 9 buffers and routed clean. Its
sign-off failed again, on other bits of the same bus::

    fail slew/func/slow_1p08V_125C: 6 pins over; worst g_channel[3].u_jb/u_sram.u_macro/A_DIN[60] 0.8039 ns (at most 0.5952)

The write data of the jitter buffers is one net per bit for the two SRAMs
that face each other across a pin channel, and every reroute in that
crowded channel moves their slew by tenths of a nanosecond, so a round that
judges its edits before routing cannot settle them. The stage after the
fifth round (``flow/eco_pins.tcl``, commit ``67f1257``) reads the fifth
round's extraction and puts a ``sg13g2_buf_4`` in front of every SRAM input
over 0.45 ns. The extraction listed 41 such pins, the sign-off's worst among
them (``A_DIN[60]`` at 0.802 and 0.804 ns); all 41 buffers were legalized
in place and the nets routed with no violation. That layout was signed
off::

    SIGNOFF PASS cirque_cep-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst SRAM input then read 0.527 ns against 0.595 at the slow corner.
Sign-off's shift mode timed chain 7's lockup step with the phase window at
+0.668 ns of setup (slow) and +3.638 ns of hold (fast).

.. list-table:: Base outline, ``release-6`` and ``release-7``
   :header-rows: 1

   * - Figure
     - ``release-6``
     - ``release-7``
   * - setup, hold (ns, worst over modes and corners)
     - +0.045, +0.048
     - +0.069, +0.050
   * - port skew, func and shift, slow (ns)
     - 0.422, 0.529
     - 0.173, 0.254
   * - clock-pin slew, typical (ps)
     - 103.7
     - 79.5
   * - clk_core insertion, slow (ns)
     - 3.223 to 4.048
     - 3.316 to 3.739
   * - skew cells added by the clock passes
     - 691
     - 0
   * - worst SRAM input slew, slow (ns, limit 0.595)
     - 0.485
     - 0.527
   * - placed cells, utilization
     - 74,361, 46.13%
     - 71,456, 45.67%
   * - power at full load, sign-off (mW)
     - 36.91
     - 34.74

Run ``release-8``
-----------------

``release-8`` is a clean clone of commit ``adbc36f`` (the narrow core at
3,315.84 um) in an empty build folder, the narrow outline alone with 7
threads. It was brought to commit ``12b8855`` during its fourth round, and
its first ``make`` was stopped as it began the final stage, so that the
fifth round and the SRAM pin buffers ran ahead of it. While its sign-off
ran, the clone moved on to commits that change only the idle power check's
files, which sign-off does not read. Its base outline was
started too, to show that the base repeats at the new commit, and stopped
in placement to give the narrow outline the cores; it was not run again.

The narrower core changed little upstream of the ECO. Global route's
repair took setup from -0.999 to +0.002 ns, and the first ECO round read
every ``clk_core`` register within 0.28 ns of the mean (3.009 to 3.502 ns,
mean 3.230) and met setup without repair. The fifth round found nothing to
fix and wrote its input unchanged; the pin-buffer stage put buffers in
front of 12 SRAM inputs. The final floorplan check read 55.0%::

    ok   utilization 0.550 against 0.550 +- 0.005 (narrow, final)
    SIGNOFF PASS cirque_cep-narrow: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Narrow outline, ``release-6``, ``release-7`` and ``release-8``
   :header-rows: 1

   * - Figure
     - ``release-6``
     - ``release-7``
     - ``release-8``
   * - core width (um), utilization
     - 3,353.8, 55.39%
     - 3,353.8, 54.38%
     - 3,315.8, 54.99%
   * - setup, hold (ns)
     - +0.048, +0.034
     - +0.189, +0.037
     - +0.109, +0.050
   * - port skew, func and shift, slow (ns)
     - 0.527, 0.564
     - 0.211, 0.398
     - 0.183, 0.429
   * - clock-pin slew, typical (ps)
     - 143.3
     - 80.6
     - 85.6
   * - worst SRAM input slew, slow (ns, limit 0.595)
     - 0.488
     - 0.570
     - 0.436
   * - lockup step in shift, setup (slow) and hold (fast) (ns)
     - bounded as a crossing
     - +0.976, +3.383
     - +1.257, +3.341
   * - power at full load, sign-off (mW)
     - 36.27
     - 32.91
     - 32.87
   * - sign-off
     - FAIL (port skew)
     - PASS
     - PASS

Own checks and views. Both outlines pass the four-state check, the scan
shift at all three phases of the window, the gated flops (98.35%), the
final floorplan check and the clock report (jitter-buffer leads 0.568 to
0.800 ns base, 0.585 to 0.771 ns narrow). The idle power check first could
not be built for the base: Verilator 5.046 stopped with an internal error
(V3Localize) on the forked clock loops of its testbench and of the design's
bench, though the narrow netlist of ``release-7`` had built. With the loops
in blocks of their own (commit ``767f600``) both built, and the check ran
for both outlines at that commit::

    base:   idle_ratio_pct 16.01   failure idle power 16.01% of load, above 15%
    narrow: idle_ratio_pct 14.54   verdict PASS

The base misses its idle target; ``release-6`` read 10.14% with gated
trunks. The views of both outlines were written, and their read-back
missed on the APB ports::

    base:   MISS Liberty model against the block ... worst gap 0.0528 ns, tolerance 0.040 ns, 6 of 54 outside
    narrow: MISS Hand-off constraints against the project's ... worst gap 0.0181 ns, tolerance 0.010 ns, 7 of 46 outside

The ``clk_apb`` port net of the base runs 1,291 um from the pin to its
balance buffer and its root buffer, and a model pin holds it as one
capacitance. Neither miss was examined further.

The pin comparison of ``release-7``'s base and ``release-8``'s narrow final
databases passed: 0 of 223 west, north and south pins moved, and the 84
east pins moved 694.56 um with the edge, in the same order and on the same
layers, and so did that of their abstracts. ``make signoff`` was not run
as one command in either release: the steps it calls were run by hand in
the order it runs them, and the pin comparison with
``flow/compare_pins.py`` on the two builds' files.

.. image:: release7_base_route.png

.. image:: release8_narrow_route.png

Run ``release-9``
-----------------

``release-9`` is a build of commit ``eadc1b0`` in an empty build folder:
release 1.1's design and flow with a diode beside every SRAM input and
every gate that an SRAM output drives, placed before global routing, and a
diode round after the pin buffers (plan, closure on the routed layout).
Synthesis ran once and both outlines ran side by side with 7 threads.

The routing stage placed 2,600 diodes at SRAM inputs (tied pins included)
and 608 at the read-data registers in each outline. Legalization with
every other cell held left 82 pins (base) and 2 (narrow) beyond their
reach of 80 um (SRAM input) or 30 um (load), at up to 86 um and 44 um;
after the stage's repair at global route, 93 and 8, where repair had put a
buffer between pin and diode (narrow ``u_egress`` ``A_DIN[19]``: none left
on the pin's net). The flow's timer counts a diode as a load of 1 against
Liberty's fanout limit of 8, unlike sign-off, so that repair found 70
(base) and 62 (narrow) fanout violations, among them the egress SRAM's
byte-mask nets, each of which drives eight ``A_BM`` pins and now their
eight diodes. Global route had no overflow, and setup after its repair
read -0.234 ns (base) and -0.093 ns (narrow), where ``release-7`` read
+0.001 and ``release-8`` +0.002; extracted, the routed stage read -0.292
and +0.339 ns. OpenROAD's antenna check passed the base's routed stage and
left two nets of the narrow one over its limit after three repair rounds.

The routed stages were streamed (``flow/stream.py`` on their DEF) and read
with the strict antenna check (``checks/antenna_check.py``, 2 threads,
about 50 minutes each)::

    base:   gates over the antenna limit: 0
    narrow: gates over the antenna limit: 10
      ratio 452.1 at (360.62, 595.83) um: Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
      ratio 355.1 at (1106.61, 701.92) um: Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2

(one line each for the first of the six and four gates). The six are gates
of ``u_control/u_registers.g_channel[0].u_sequencer.clock_enable_reg``
(``sg13g2_sdfrbpq_2``) on its reset net, the four of the NOR gate ``_16_``,
the two nets OpenROAD's check listed. No gate at an SRAM is over the limit
in either outline.

The last round was tried on the narrow routed stage, with that stage's
strict-check summary as its list (``flow/eco_antenna.tcl`` with
``ECO_STAGE=9_route`` in a scratch build folder, 7 threads; in the chain it
reads the diode round's layout). It found the two cells, put 7 diodes on
their signal inputs and routed the 7 nets again; OpenROAD's check then
listed one net, its repair added one diode, and after that it listed none.
The same stage written with the shared steps of ``flow/diode_round.tcl``
(commit ``eee63f2``) wrote the same DEF byte for byte. The strict check of
that layout's GDS (5 threads, about 45 minutes) read::

    gates over the antenna limit: 0
    PASS: no gate over the antenna limit

This layout is a trial from the routed stage, not a stage of the chain,
and was not signed off.

The stages ran long: routing took 92 minutes (base) and 105 (narrow),
and the first two ECO rounds 42 to 69 minutes each. Each round's reroute
and each round of OpenROAD's antenna repair runs the detailed router's
passes again (the base's first round rerouted 727 nets after repairing
setup from -0.292 ns, then ran two antenna repair rounds), and the two
outlines and the strict checks shared the 15 cores. With five ECO rounds,
two diode rounds, the strict check and sign-off still ahead, the base
outline was stopped in its second round and the narrow one in its third.
No final layout of this run exists, and nothing of it is signed off.

What was not run
----------------

The kit's extra DRC rules were left out of the sign-off runs, as in every
earlier run (README). ``release-1`` has no own checks and no views.
``release-4``'s base sign-off ended before its layout checks (above). ``release-5``'s base outline did not reach its final database in this
record (above), and its narrow sign-off, own checks and views were run by
hand on the release's database rather than read from ``make signoff``. ``release-6``'s narrow sign-off was run again by hand
after ``make signoff`` ended, on the same final database with the pending
file of commit ``2ac75aa`` (no slew row) and its own output folder
(``signoff run signoff/cirque_cep.toml -D outline=narrow -j 6 --out
build/signoff/narrow-pending6``). It printed ``SIGNOFF OPEN
cirque_cep-narrow (not signed off): 29 passed; open: clocks``; that run is
not recorded in ``runs/signoff.csv``.
