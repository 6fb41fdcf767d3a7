Placement of the base outline
=============================

Both runs placed the 43-candidate RTL (53,562 cells after synthesis) in the
base outline of 3,922 x 1,966 um, sized from the synthesized area at 46% with
12% allowed for the clock tree and repair. The jitter buffers stand in two
columns of four in facing pairs, the egress buffer along the south edge of the
west band.

Repair first (``place-repair-first``). The first version repaired timing on the
global placement and legalized afterwards. The legalizer then moved cells and
repair buffers that global placement had left over the SRAMs and in the rows
between them by up to 395 um, which undid the repair:

.. code-block:: text

   max displacement          395.4 u
   [INFO RSZ-0038] Inserted 9290 buffers in 1549 nets.
   [INFO RSZ-0094] Found 4242 endpoints with setup violations.
   worst slack max -0.708
   tns max -78.457

Legalize first (``place-legalize-first``). The stage now legalizes before any
repair, runs three rounds of design repair, timing repair and legalization, and
removes the strings of small rebuffer cells that timing repair leaves on side
paths before the third round. A last round only sizes and swaps, so the
legalizer has no new buffers to move.

.. list-table::
   :header-rows: 1

   * - Figure
     - Repair first
     - Legalize first
   * - worst setup slack, slow corner
     - -0.708 ns
     - -0.279 ns
   * - total negative slack
     - -78.5 ns
     - -0.95 ns
   * - worst hold slack, fast corner, ideal clocks
     - -0.411 ns
     - -0.411 ns

Global routing of the legalize-first placement had no overflow (Metal2 at 31%
use, 6.2 m of wire), and its setup read -0.864 ns, with TNS -206 ns. The
remaining paths are long wires from the channel sequencers in the control unit
to the SRAM address registers of the jitter-buffer channels, about 2 mm, and
the slot-address logic inside each jitter-buffer channel, about 45 gates deep.
Hold was not repaired in these runs, because it waits for the clock tree.

Pipelined RTL (``place-pipelined``). Every unit now registers the channel
control signals on arrival, the jitter-buffer channel computes the slot index
and tail-word bases a cycle ahead, and the counter sweep is split into fetch,
add and write-back stages. Synthesis gave 54,590 cells (from 53,562), and the
outline grew to 3,949 x 1,977 um with it.

.. code-block:: text

   worst slack max 0.007
   tns max 0.000
   worst slack min -0.440
   ok   utilization 0.452 against 0.46 +- 0.02 (base)
   ok   chain lengths [1585, 1584, 1584, 1584, 1584, 1584, 1584, 1584]

.. list-table::
   :header-rows: 1

   * - Figure
     - Legalize first
     - Pipelined RTL
   * - worst setup slack, slow corner
     - -0.279 ns
     - +0.007 ns
   * - total negative slack
     - -0.95 ns
     - 0
   * - worst hold slack, fast corner, ideal clocks
     - -0.411 ns
     - -0.440 ns

Not checked in these runs: shift mode after placement, the narrow outline on
the real RTL, and IR drop.
