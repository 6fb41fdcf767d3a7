Sign-off of the first routed layout
===================================

The routed base layout of ``route-pipelined`` was put through ``signoff run``
group by group (timing, layout, decks, structure and crossings, equivalence,
gate simulation), each with its own output folder, to find what the next
layout must fix. This was the first run of the command on a routed database.

The netlist that sign-off writes from the database would not read: the scan
stitch stage had named a tie cell and its net ``scan_lockup_7_tie``, which
Verilog does not allow. The net was renamed in a copy of the database and the
groups that had stopped were run again. The stitch stage now names the net
``scan_lockup_7_high``.

.. code-block:: text

   FAIL  slack        32 of 39 items passed
         fail setup/func/slow_1p08V_125C: -3.2239 ns, u_ingress/sb_commit_reg/Q to
         g_channel[7].u_jb/u_slot_state.g_row[4].bits[7]_reg/D; 305 of 27025 endpoints miss
         fail hold/shift/slow_1p08V_125C: -0.24659 ns; 33 of 40606 endpoints miss
   FAIL  electrical   4 of 19 items passed
         fail slew/func/slow_1p08V_125C: 86 pins over; worst u_ingress/_565_/GATE 4.011 ns
         fail capacitance/func/slow_1p08V_125C: 54 pins over; worst hold17184/X 457.3 fF
         fail fanout/func/slow_1p08V_125C: 5 pins over; worst clkbuf_0_g_channel[1].u_slice/_2068_/X 16
   FAIL  structure    2 of 6 items passed
         fail undriven: clone_1_g_channel[6].u_jb._2808_.CLK
   FAIL  equiv        4 of 6 items passed
         fail registers: 15 of 12681 registers' next states differ from the synthesised netlist
   ERROR power        the workload test=workload fails on the final netlist:
         ERROR scan_out not low in functional mode
   PASS  placement, grid, macros, routing, antenna, parasitics, corners, sdc
   PASS  lvs          11 of 11 items passed, 3052 s

Causes and the fixes that followed:

- The slow setup path runs from the ingress slot bus into a jitter-buffer
  bitmap through cells with up to 3.2 ns of slew. Sign-off extracts cuts at the
  kit's 20 ohms, where the flow's estimates used the platform's 2 ohms, and
  Liberty's 2.5 ns slew limit let repair leave weak drivers on long nets. The
  flow now estimates with the kit's cut resistance and both modes set a 1.5 ns
  slew limit. The reset recovery miss that the flow's own extraction had shown
  (-2.136 ns) did not appear here (+1.11 ns), because the flow had read its
  nominal extraction with the platform's cut values.
- Timing repair had cloned a leaf clock gate and left the copy's clock pin
  open, which alone explains the structure, equivalence and 15 unclocked
  registers. Repair now runs without gate cloning.
- Each ``scan_out`` followed its chain's last flop in functional use, so the
  workload failed on the final netlist and a clk_apb flop reached a port timed
  on clk_core. The stitch stage now gates each ``scan_out`` with ``scan_mode``.
- Five leaf clock nets kept 16 loads. The clock stage now splits every clock
  net over 8 loads before balancing.
- Structure also listed the lockup latch, ``pkt_tx_nbytes[1]`` (always 0, since
  a last word holds 1 or 4 bytes) and 20 unread APB inputs. They are allowed in
  the sign-off configuration with their reasons. Crossings listed the reset,
  bridge handshake and held-data crossings, which now have entries.

The DRC deck had not finished when the next layout was started; its result is
not part of this record. Gate simulation passed all eleven runs on the
synthesized netlist before the final netlist stopped on the naming fault.
