Clock-tree trials on the eco-clock placement
============================================

Run ``eco-clock`` balanced its clock tree after the fact: 1,101 + 513 delay
cells at the clock-tree stage and 1,157 + 505 + 234 cells in the three ECO
clock passes. Before the next full run we measured where the spread comes
from and tried the tree builder's own balancing, all at the clock-tree stage
on the placed database of ``eco-clock`` (flow of commit ``293cc26``, 3 threads
each), and then a clock pass on global routes on its clock-tree database.
Arrivals are clk_core register clock pins at the slow corner with placement
estimates, in ns.

Where the spread comes from
---------------------------

Straight after the tree builder (``t0``, the flow as it was), the 12,621
clk_core registers arrive from 1.59 to 3.69 ns (2nd, 50th and 98th
percentiles 2.04, 2.85 and 3.55). By branch:

.. list-table::
   :header-rows: 1

   * - Branch
     - Median
     - Depth (cells up to the level-1 gate)
   * - channel 0, egress buffer
     - 2.23, 2.20
     - 7 to 8
   * - channels 1 to 4, 7, counters
     - 2.51 to 2.93
     - 8 to 10
   * - channels 5 and 6
     - 3.14, 3.28
     - 11 to 12
   * - ungated trunk
     - 2.89
     - 9 to 14

- The level-1 branches differ by about 1 ns. Each starts at the clock root by
  the south pins and reaches across the die, and the far channels need more
  buffer levels.
- Inside a branch, flops on the branch net itself (59 per channel) arrive
  about 0.45 ns before those behind a leaf gate.
- Leaf gates of one branch spread by 0.12 ns (channel 0) to 0.36 ns
  (channel 5) between the 10th and 90th percentile. Within one leaf net the
  spread is at most 0.13 ns.

So the balance stage adds one chain per branch and then one per early leaf
gate, about 1,100 chains in its first round. That is the structure of the
gated tree, not a fault of the stage.

Trials at the clock-tree stage
------------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - After the tree builder
     - Balance cells
     - After balance
   * - ``t0``
     - none
     - 1.59 to 3.69
     - 1,101 + 513
     - 2.49 to 3.68 (cells not yet legal)
   * - ``t1``
     - child insertion delay on (no ``-no_insertion_delay``)
     - 1.75 to 4.11
     - 1,061 + ...
     - not finished; the builder added no delay buffer (CTS-0036 on 11 nets)
   * - ``t2``
     - ``-balance_levels``
     - as ``t0``, to the picosecond
     - as ``t0``
     - as ``t0``
   * - ``t3``
     - both
     - as ``t1``
     - as ``t1``
     - as ``t1``
   * - ``t4``
     - cells legalized before each measurement
     - as ``t0``
     - 1,087 + 626
     - 2.70 to 3.70, percentiles 3.09, 3.58, 3.67 (legal)
   * - ``t5``
     - ``t4`` with a 0.15 ns step instead of 0.08
     - as ``t0``
     - 1,045 + 601
     - 2.55 to 3.68, percentiles 2.99, 3.48, 3.58

The tree builder's own options do not balance across the gates here: with
child insertion delay it spreads the registers further and adds no delay
buffer, and ``-balance_levels`` changes nothing. A coarser step saves 4% of
the cells and widens the spread, so the step stays at 0.08 ns. Legalizing
before each measurement (``t4``) costs 6% more cells but measures the chains
where they will stand; before, the final legalization of the stage moved
them after the last measurement. The flow takes ``t4``.

Clock pass on global routes
---------------------------

On the clock-tree database of ``eco-clock``, global routes put the registers
at 2.25 to 4.14 ns (mean 3.495; 1,209 more than 0.3 ns early and 516 more
than 0.3 ns late). The ECO's clock pass run there, against the routes'
estimates read from SPEF, resized 2 tree buffers, split 31 far loads, added
965 cells for skew and 3 buffers for SRAM leads, and left 3.18 to 3.92 ns
(mean 3.516; none more than 0.5 ns from the mean). Inserting a buffer in a
session whose estimates come from global routes stops the tool (EST-0104,
also after reading them back from SPEF), so the routes and their estimates
are made in a child session, as the ECO makes its extraction. This is stage
``8_clock`` of the flow.

Not tried: a tree built from one root across both gate levels, which the
tree builder cannot do with gates in the tree, and moving the level-1 gates
out of the clock root, which the port-register skew in shift forbids (every
scan flop is a port register there, so every branch must meet the trunk).
