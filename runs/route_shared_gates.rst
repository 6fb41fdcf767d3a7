Shared-unit gates, balanced enables and trimmed SRAM leads
===========================================================

Two runs of the base outline from a clean build, both with the RTL of commit
``5f040c5``, which adds level-1 clock gates for the egress buffer and the
counters (design review rows S10 to S12).

- ``route-shared-gates`` (flow of commit ``2e540e0``, 6 threads): the gates'
  enable flops are clocked from the balanced trunk instead of the root, and a
  leaf gate behind a level-1 gate takes its balance chain ahead of it.
- ``route-lead-trim`` (commit ``a9530bc``, 8 threads): the same placement and
  tree, with the SRAM clock leads trimmed into their window, a second ECO
  round, and nets renamed apart from instances in the final stage, followed
  by a full ``signoff run`` with ``--record``.

Synthesis and placement
-----------------------

Synthesis of the new RTL leaves 209 flops and 80 leaf gates on the ungated
trunk, against 465 and 329 before. Placement reads setup -0.001 ns and hold
-0.382 ns (7_summary report); the CI floorplan check passed on the legalized
database, and ``signoff --early`` passed sdc, constrained and exceptions.

Clock tree
----------

.. code-block:: text

   Clock root: 10 gates, 277 trunk sinks behind clock_trunk       (769 in route-gated-balance)
   Balance round 1: 1080 cells
   Balance round 2: 498 cells
   clk_core after balance: arrivals 2.494 to 3.679 ns, quantiles 0.02 3.092, 0.5 3.564, 0.98 3.649 ns
   SRAM lead trim: 15 buffers

With leaf gates behind a level-1 gate taking their chains ahead, 29 chains
went after a gate and 1,107 ahead. The enable of the gate over channel 6's
unread-word and fill registers still missed by 3.19 ns before repair: its
data path runs 8.7 ns through the jitter-buffer channel's logic, which the
placer spreads over the whole pin channel (x 1,965 to 3,732 um) and which the
path crosses thirteen times. The chain change therefore did not remove it.

In ``route-shared-gates`` five SRAMs could choose only between leads near
0.3 ns and near 0.95 ns, since a branch's taps lie about 0.6 ns apart; three of
eight were in the 0.5 to 0.8 ns window. ``route-lead-trim`` takes the tap above
the window and puts buffers between it and the SRAM's clock buffer:

.. code-block:: text

   g_channel[0] 0.672  g_channel[1] 0.676  g_channel[2] 0.647  g_channel[3] 0.655
   g_channel[4] 0.630  g_channel[5] 0.623  g_channel[6] 0.600  g_channel[7] 0.587 ns

After the tree's repair: setup -0.002 ns, hold -0.207 ns (8_summary report),
with 1,878 hold buffers.

Routing and ECO
---------------

.. list-table::
   :header-rows: 1

   * - Step (``route-lead-trim``)
     - Setup (ns)
     - TNS (ns)
     - Hold (ns)
     - Notes
   * - global route, before repair
     - -0.159
     - -0.910
     - -0.567
     - overflow 0
   * - global route, after repair
     - -0.066
     - -0.066
     - -0.049
     -
   * - detailed route
     -
     -
     -
     - 23,309 violations in the first pass, then 0; 1 antenna net left
   * - ECO round 1 input (extracted)
     - -1.629
     - -3.432
     - -0.325
     - 173 rule violations; 252 hold buffers, 315 cells changed
   * - ECO round 2 input (extracted)
     - -0.046
     - -0.084
     - -0.332
     - 72 rule violations; 14 hold buffers, 26 cells changed; 0 router and
       0 antenna violations after it
   * - final (flow's own extraction)
     - -0.253
     - -1.974
     - -0.008
     - 46% utilization, 3,707,371 um2 at routing

The first ECO round took setup from -1.629 to -0.046 ns; ``route-shared-gates``
had only that round and ended at -0.448 ns (TNS -0.715 ns) by the flow's own
extraction. The worst endpoints before the ECO are gate enables and state
registers of the jitter-buffer channels 4, 5 and 7, all on the spread logic
described above.

Final netlist names
-------------------

Sign-off's netlist of ``route-shared-gates`` did not read in Yosys:

.. code-block:: text

   ERROR: Cannot add cell `\clock_fanout14266' because a signal with the same name was already created

The fanout split and the SRAM clock buffers name their cells and their output
nets alike. The final stage now renames such nets (27 in both runs), and the
netlist of ``route-lead-trim`` reads in Yosys and Icarus.

Sign-off of ``route-lead-trim``
-------------------------------

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  bench        15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    11 of 11 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   6 of 19 items passed
         fail slew/func/slow_1p08V_125C: 224 pins over; worst scan_out_gate_6/B 2.848 ns (at most 1.5)
         fail capacitance/func/slow_1p08V_125C: 21 pins over; worst g_channel[2].u_jb/u_sram.u_macro/A_DOUT[40] 85.59 fF (at most 64)
   FAIL  slack        32 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.94073 ns (at least 0), g_channel[5].u_jb/active_q_reg/Q to
              g_channel[5].u_jb/u_slot_state.g_row[0].bits[2]_reg/D; 133 of 27115 endpoints miss, by 47.16 ns in all
         fail hold/func/fast_1p32V_m40C: -0.050625 ns (at least 0), line_rx_valid[0] to g_channel[0].u_slice/line_valid_reg/D
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   FAIL  clocks       10 of 16 items passed
         fail port_skew/func/slow_1p08V_125C/clk_core: 0.97379 ns (at most 0.5), g_channel[3].u_serializer/line_tx_data_reg/CLK at 2.456, mean 3.43
         fail port_skew/shift/slow_1p08V_125C/clk_core: 1.3561 ns (at most 0.6), g_channel[7].u_jb/u_playout.running_reg/CLK at 2.074, mean 3.43
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed

Lock, design, size, antenna, coverage, grid, placement, macros, corners,
exceptions and sdc passed too. IR drop read 0.16% on VDD and 0.14% on VSS
(``Percentage drop`` in the ir logs), fed at the chip's TopMetal2 crossings.
Of the DRC decks, seven ended with no marker in their reports; the extra
NWell and latch-up decks were still running after 2.5 hours, and that run was
stopped without a verdict. The run was then repeated on the same layout with
the configuration of commit ``66bc2bf``, which leaves out the kit's extra
rules as a release of over 10,000 cells does. It took 44 minutes on 12 jobs,
reported the same figures for every group above, and wrote its line in
``runs/signoff.csv``:

.. code-block:: text

   FAIL  electrical   6 of 19 items passed
         fail port_buffers: 133 ports meet logic with no buffer or pad between: apb_paddr[10], apb_paddr[11], ...
   PASS  drc          3 of 3 items passed, 1870 s
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   SIGNOFF FAIL cirque_cep-base (not signed off): 26 passed; failed: electrical; open: slack, clocks; not applicable: frozen, rebuilt, levels, faults, record

The port-buffer item is new in this version of sign-off; it is listed in
``signoff/pending``. The others failed as in the first run.

Own checks on ``route-lead-trim``
---------------------------------

All passed: four-state (400 cycles after reset, no unknown control output),
gated flops, the final floorplan check (utilization 0.461, chains 1,587 to
1,588 traced from ``scan_in`` to ``scan_out``), idle power, and the scan shift
through every chain with each level-1 gate's region on some chain:

.. code-block:: text

   chain  flops  clk_apb    trunk   gate 0   gate 1   gate 2   gate 3   gate 4   gate 5   gate 6   gate 7  counters   egress     open
       3   1588        0      258        0       83       62       18        0        1       24       16     1126        0        0
       7   1587       69      156        0        0       19      255        0        0      525      563        0        0        0
   clk_apb 3000 ps behind clk_core, 3272 cycles, 213 s:
     chain 7: latency 1587 expected, 1587 measured, 0 of 1686 bits wrong at scan_out, 0 of 3174 flop states wrong
   idle_power_mw 3.157   load_power_mw 30.520   idle_ratio_pct 10.34   gated_flop_pct 98.35

The chain trace had missed on ``route-gated-balance`` because hold repair puts
delay cells on scan paths, which the trace did not pass; the clock report had
the same gap on channels 0 to 3. The clock report, extracted:

.. code-block:: text

   clock    corner  sinks    min_ns    max_ns   mean_ns   skew_ns
   clk_core slow   12634     1.971     4.215     3.337     2.244
   clk_core fast   12634     0.876     1.759     1.460     0.883
   PORT REGISTERS (limit 300 ps from the mean)
   clk_core slow     213     2.329     4.088     3.239     0.909  over
   g_channel\[3\].u_jb/u_sram.u_macro          76 slow      2.749     3.604     0.855  outside plan

The other seven SRAM leads read 0.641 to 0.756 ns at the slow corner.

What this run did not settle
----------------------------

- The preview of ``route-shared-gates`` (groups other than the decks) had
  already shown the port-register skew (0.92 ns in func against 0.5,
  1.37 ns in shift against 0.6, from registers that the top-down balance
  leaves early because a later register shares their leaf net), clock-pin slew
  at the typical corner (356 ps against 150), and slew on the ``scan_mode`` net
  to the ``scan_out`` gates (3.34 ns against 1.5).
- No placement region or slot-bus register was tried for the jitter-buffer
  channels.
