Sign-off extraction, port buffers and the clock ECO
===================================================

Run ``eco-clock``: the base outline with the frozen RTL of commit ``5f040c5``,
the flow scripts of commit ``293cc26``, 8 threads. It reuses the synthesis,
floorplan, scan and global placement of run ``route-lead-trim`` (their inputs
did not change) and runs again from the placement repair stage onward. The
changes, and why each was made, are in the plan's section on closure on the
routed layout:

- the placement stage puts a buffer at each port, ``scan_mode`` included,
  and repairs the ``scan_mode`` net;
- the ECO rounds and the final report extract as sign-off does and read the
  capacitance times 1.12 at the slow corner and 0.88 at the fast corner;
- each ECO round first mends the routed clock tree (weak tree buffers, far
  clock-pin loads, early registers), repairs with margins and without
  ``sg13g2_buf_1``, and a third round only sizes cells for setup;
- the ECO moves the tie cell of the constant output ``pkt_tx_nbytes[1]``
  beside its pin, and legalizes with every cell free where a crowded spot
  leaves no room.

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
     - -0.001
     - -0.003
     - -0.382
     - 105 input and 179 output buffers at the ports
   * - clock tree (estimated)
     - -0.040
     - -0.040
     - -0.199
     - balance 1,101 + 513 cells; SRAM lead trim 15 buffers
   * - global route, before and after repair
     - -0.404, 0.000
     - -1.228, 0.000
     - -0.638, -0.128
     - overflow 0; detailed route 0 violations
   * - ECO round 1 input
     - -2.807
     - -29.837
     - -0.297
     - 316 design-rule misses; clk_core 2.032 to 4.458 ns, mean 3.439
   * - ECO round 2 input
     - -0.779
     - -78.294
     - -0.548
     - 16 design-rule misses
   * - ECO round 3 input
     - +0.013
     - 0.000
     - +0.019
     - 9 design-rule misses
   * - final
     - +0.042
     - 0.000
     - +0.021
     - 1 fanout (9 against 8) and 7 SRAM A_DOUT capacitance misses

The worst path into round 1 was a jitter-buffer clock-gate enable launched
from a late branch (4.68 ns) and captured at an early gate (2.79 ns): a
balance buffer (``sg13g2_buf_2``) had come to drive 228 fF and made its
branch late. The clock pass of each round (``flow/clock_eco.tcl``):

.. code-block:: text

   round 1: 3 tree buffers resized, 61 buffers for slew, 1157 cells for skew; 1862 new or resized cells, 2917 nets rerouted
   round 2: 7 tree buffers resized, 95 buffers for slew, 505 cells for skew; 881 new or resized cells, 1431 nets rerouted
   round 3: 5 tree buffers resized, 40 buffers for slew, 234 cells for skew; 381 new or resized cells, 614 nets rerouted

Registers of clk_core more than 0.6 ns from the mean at the slow corner, as
each round found them: 212 early and 457 late before round 1, 0 and 5 before
round 2, 0 and 4 before round 3.

Two earlier tries of round 1 were discarded. In the first, a chain of delay
cells for each early register (4,123 cells) left 17 of them without room in
the pin channels, and the legalizer stopped (DPL-0036); the ECO now
legalizes again with every cell free and reroutes what moved. In the second,
those chains were placed, but the legalizer put the cells of one chain up to
190 um apart: ``u_ingress/sb_data[60]_reg`` arrived 2.9 ns late, and the
round left setup at -2.63 ns and hold at -2.49 ns. Early registers of a leaf
net now share one chain for each group of needs within 0.15 ns: in round 1,
1,157 cells for 1,256 early registers in 358 groups.

Sign-off
--------

A first full run of this layout was stopped after its timing groups, since
rows of ``signoff/pending`` that no longer failed made it fail; the list was
brought up to date (commit ``7599aa6``) and the run started again with
``--record``. Its lines are below, and its figures are in
``runs/signoff.csv``.

.. code-block:: text

   signoff 1.6d: cirque_cep-base (block, ihp-sg13g2)
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  bench        15 of 15 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 65 s
   PASS  crossings    11 of 11 items passed, 138 s
   PASS  coverage     3 of 3 items passed, 210 s
   PASS  antenna      1 of 1 items passed, 249 s
   PASS  gatesim      22 of 22 items passed, 415 s
   PASS  placement    3 of 3 items passed, 492 s
   PASS  parasitics   3 of 3 items passed, 620 s
   OPEN  electrical   15 of 19 items passed, 621 s
   PASS  slack        39 of 39 items passed, 634 s
   PASS  corners      12 of 12 items passed, 652 s
   PASS  grid         7 of 7 items passed, 653 s
   PASS  mutants      2 of 2 items passed, 733 s
   PASS  rtl          6 of 6 items passed, 775 s
   PASS  routing      6 of 6 items passed, 860 s
   PASS  constrained  19 of 19 items passed, 891 s
   PASS  exceptions   3 of 3 items passed, 891 s
   OPEN  clocks       14 of 16 items passed, 892 s
   PASS  sdc          21 of 21 items passed, 892 s
   PASS  macros       11 of 11 items passed, 897 s
   PASS  power        4 of 4 items passed, 935 s
   PASS  lvs          11 of 11 items passed, 1267 s
   PASS  ir           2 of 2 items passed, 1296 s
   PASS  drc          3 of 3 items passed, 1789 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN cirque_cep-base (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Its misses, each on the pending list:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 7 pins over; worst g_channel[2].u_jb/u_sram.u_macro/A_DOUT[14] 76.44 fF (at most 64), g_channel[2].u_jb/u_sram.u_macro/A_DO
   fail capacitance/func/typ_1p20V_25C: 2 pins over; worst g_channel[2].u_jb/u_sram.u_macro/A_DOUT[14] 68.71 fF (at most 64), g_channel[2].u_jb/u_sram.u_macro/A_DOUT
   fail capacitance/shift/slow_1p08V_125C: 7 pins over; worst g_channel[2].u_jb/u_sram.u_macro/A_DOUT[14] 76.44 fF (at most 64), g_channel[2].u_jb/u_sram.u_macro/A_D
   fail capacitance/shift/typ_1p20V_25C: 2 pins over; worst g_channel[2].u_jb/u_sram.u_macro/A_DOUT[14] 68.71 fF (at most 64), g_channel[2].u_jb/u_sram.u_macro/A_DOU
   fail slew/func/typ_1p20V_25C: 198.52 ps (at most 150), g_channel[5].u_jb/u_slot_state.stage1_sum[6]_reg/CLK; 4 of 12703 pins over
   fail slew/shift/typ_1p20V_25C: 198.52 ps (at most 150), g_channel[5].u_jb/u_slot_state.stage1_sum[6]_reg/CLK; 4 of 12703 pins over

Setup and hold at each corner (``timing/MODE/CORNER/sta.tsv``), in ns:

.. code-block:: text

   func  slow  setup +0.042  hold +0.059     shift slow  setup +5.155  hold +0.059
   func  typ   setup +2.802  hold +0.044     shift typ   setup +9.118  hold +0.044
   func  fast  setup +3.459  hold +0.021     shift fast  setup +11.353 hold +0.021

The flow's final report read +0.042 and +0.021 ns. Port-register skew was
0.598 ns at worst, IR drop 0.34% on VDD and 0.13% on VSS, clock-pin slew
198.5 ps, and the run took 30 minutes on 12 jobs. No ECO round of the run
stopped on OpenROAD's crash on exit.

Own checks
----------

.. code-block:: text

   four-state netlist: PASS (400 clk_core cycles, 0 unknown samples)
   scan shift: PASS
   gated_flop_pct 98.35 (12,493 of 12,702), verdict PASS
   idle_power_mw 3.639, load_power_mw 33.981, idle_ratio_pct 10.71, verdict PASS (sign-off's typical extraction)
   MISS utilization 0.466 against 0.460 +- 0.005 (base, final)
   ok   chain lengths [1588, 1588, 1588, 1588, 1588, 1588, 1587, 1587]
   ok   scan chains traced: []

The clock report of the final database, with each corner's scaled extraction:

.. code-block:: text

   clock    corner  sinks    min_ns    max_ns   mean_ns   skew_ns
   clk_apb  slow      69     0.917     1.011     0.955     0.094
   clk_apb  fast      69     0.392     0.421     0.399     0.029
   clk_core slow   12634     3.170     4.091     3.493     0.921
   clk_core fast   12634     1.293     1.700     1.448     0.407

   JITTER-BUFFER USEFUL SKEW, slow: lead 0.670 to 0.978 ns; channels 3 (0.906), 6 (0.874) and 7 (0.978) outside 0.5 to 0.8

The utilization rose from 46.1% (run ``route-lead-trim``) to 46.6%: the port
buffers, the clock cells of the three rounds and their repairs. The floorplan
check's band of 46% +- 0.5% is missed by 0.1 point; the outline was not
changed in this run.
