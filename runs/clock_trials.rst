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
     - 1,061 + 478
     - 3.21 to 4.07, percentiles 3.60, 3.67, 3.75 (cells not yet legal)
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
   * - ``t6``
     - ``t4`` with child insertion delay on
     - as ``t1``
     - 1,058 + 673
     - 3.11 to 4.19, percentiles 3.58, 3.67, 3.77 (legal)

The tree builder does not balance across the gates by itself: with child
insertion delay it spreads the registers a little further and adds no delay
buffer (CTS-0036 on 11 nets), and ``-balance_levels`` changes nothing. But
with child insertion delay the leaf gates of a branch come out alike, so the
balance stage that follows leaves 96% of the registers within 0.19 ns
(``t6``) instead of 0.58 ns (``t4``), for about the same number of cells. A
coarser step saves 4% of the cells and widens the spread, so the step stays
at 0.08 ns. Legalizing before each measurement costs a few percent more
cells but measures the chains where they will stand; before, the final
legalization of the stage moved them after the last measurement. The flow
takes ``t6``. Insertion at the slow corner rises by about 0.1 ns.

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

Two changes to the clock pass were tried on the final layout of
``eco-clock`` (arrivals extracted, 3.170 to 4.091 ns, mean 3.493, 8
registers more than 0.5 ns late):

- Lifting the skew target to the latest arrival less 0.45 ns, so that the
  early registers raise the mean: 1,035 cells in 485 groups moved the mean
  by 0.03 ns only. Dropped.
- Giving the strong master to every tree buffer over 0.16 ns of output slew
  instead of 0.25 ns: 14 buffers, and the registers more than 0.5 ns late
  fell from 8 to 1. Taken.

Not tried: a tree built from one root across both gate levels, which the
tree builder does not do with gates in the tree, and moving each level-1
gate from the clock root toward its branch, which would change the enable
paths to the gates and the trunk's balance and needs a run of its own.
