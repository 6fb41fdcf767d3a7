Balanced clock tree on the frozen outline
=========================================

This run, ``route-balanced``, takes the RTL with regional reset release flops
through the whole flow on the frozen base outline (core 4,010.40 x 2,007.18 um,
sized from the cell and macro area of ``route-pipelined`` at 46%), at 8
threads. It is the first run with the clock balance stage, the kit's cut
resistance in every estimate, the 1.5 ns slew limit, gated ``scan_out`` and
timing repair without gate cloning.

Placement met setup at the slow corner with 43.9% of the core in cells and
macros, and the floorplan check passed (utilization 0.439 against
0.434 +- 0.020 at placement, eight chains of 1,586 to 1,587 flops).

Clock tree
----------

The tree builder gives each gated net its own tree. The balance stage then
split 15 clock nets that had more than 8 loads and added delay from the top
down in two rounds:

.. code-block:: text

   clk_core: 12413 registers, arrivals 0.254 to 3.956 ns, target 3.317 ns
   Balance round 1: 1130 cells
   Balance round 2: 672 cells
   clk_core after balance: arrivals 0.245 to 3.876 ns, quantiles 0.02 2.837, 0.5 3.306, 0.98 3.366 ns
   clk_apb after balance: arrivals 0.617 to 1.238 ns, quantiles 0.02 0.617, 0.5 1.146, 0.98 1.237 ns

A trial of the same stage on the ``route-pipelined`` placement first stopped
on two faults of its own, both found from the chains it inserted: register
names from the timer kept their escapes and matched none of the database's,
and the clock gate counted as a register because its master is sequential, so
whole channel branches were invisible and the root took 3.4 ns of delay. With
both mended the trial held 90% of the flops between 3.95 and 4.09 ns.

The earliest 2% are the level-1 enable flops and their neighbours on the
root, which stay early by design. The SRAM clock taps were chosen as before,
from estimates, and came out worse than planned, because the balance chains
near the clock root are now also candidate taps and their long wire to the
SRAM was not estimated:

.. code-block:: text

   g_channel[1]: lead 0.684 ns    g_channel[5]: lead 0.529 ns    g_channel[6]: lead 0.709 ns
   g_channel[0]: lead 0.391 ns    g_channel[3]: lead 0.340 ns    g_channel[7]: lead 0.496 ns
   g_channel[2]: lead 0.130 ns    g_channel[4]: lead -0.043 ns

Repair after the tree left setup at -0.192 ns and hold at -0.241 ns with
placement estimates; 1,396 hold buffers went in.

Routing
-------

.. code-block:: text

   global route before repair: worst slack max -0.817  tns max -5.638  worst slack min -0.636
   global route after repair:  worst slack max -0.158  tns max -0.362  worst slack min 0.027
   Global route overflow: 0
   [INFO DRT-0199]   Number of violations = 21848.     (first pass)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 23 net violations.   then 2, 1 and 0 after three repair rounds
   Design area 3695318 um^2 46% utilization.

Setup at global route was within the 0.3 ns gate, so detailed routing started.
It converged to no violations, and three rounds of antenna repair with
re-routing left none.

What went wrong
---------------

The routed database holds two clones made in the clock stage,
``clone_1_clock_trunk14155`` (a copy of the trunk buffer) and
``clone_1_g_channel[6].u_jb/_2808_`` (a copy of a leaf clock gate), each with
its clock input open. Timing repair reports no cloned gate in any stage, so the
clock-net repair of the tree builder is the likely source; this was not
confirmed. The ECO stage now connects every open input of a clone to the net
of the same pin on its original and routes those nets again. The first ECO
attempt stopped with a crash of OpenSTA's fanout count
(``sta::CheckFanouts::check``), which the stage no longer calls; it reads the
design-rule report instead.

The second ECO attempt read, with the routed database extracted, setup
-0.753 ns (TNS -4.845 ns), hold -0.147 ns and 195 slew, capacitance and fanout
violations. Its repair was re-routing 846 nets when the machine running it was
replaced; the database was lost with it, and the run ``route-gated-balance``
rebuilt the flow from a clean checkout.
