Integration notes
=================

Cirque-CEP is delivered as one hardened block, ``cirque_cep``, in two
outlines: ``base`` and ``narrow``. Both have the same netlist, the same pins on
the west, north and south edges, and the same supply straps. The narrow
outline gives the packet neighbor a strip of the east edge, and its east pins
keep their order and layers. This note gives what the chip needs from the
block and what the block assumes of the chip.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
     - Functional mode
     - Scan shift
   * - ``clk_core``
     - core clock
     - 100 MHz
     - 50 MHz
   * - ``clk_apb``
     - APB clock, asynchronous to ``clk_core``
     - 50 MHz
     - 50 MHz
   * - ``rst_core_n``, ``rst_apb_n``
     - active-low resets, asserted asynchronously
     - released through the block's own synchronizers
     - held off by ``scan_mode``

The two clocks need no phase relation. The block keeps its own crossings, and
the chip must not time paths between the clocks. A reset of one domain alone is
allowed at any time, and its effect is given in the interface note.

Port timing
-----------

The budgets below count from the mean clock arrival at the block's port
registers. The block is signed off against them, so the chip owns the rest of
each cycle.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Driver and load
   * - ``line_*``, ``fill_*``
     - ``clk_core``
     - 4.0 ns
     - 4.0 ns
     - ``sg13g2_buf_2``, 15 fF
   * - ``pkt_*``
     - ``clk_core``
     - 5.0 ns
     - 5.0 ns
     - ``sg13g2_buf_4``, 60 fF
   * - ``apb_*``
     - ``clk_apb``
     - 9.0 ns
     - 9.0 ns
     - ``sg13g2_buf_2``, 30 fF
   * - ``scan_*``, ``rst_*``
     - ``clk_core``
     - 5.0 ns
     - 5.0 ns
     - ``sg13g2_buf_2``, 20 fF

In scan shift every port has 5.0 ns in and out at 50 MHz.

Power
-----

The block's supply pins are its TopMetal1 straps, ``VDD`` and ``VSS``, which
run north to south over the whole core. The chip feeds them from its TopMetal2
grid, which runs east to west and crosses every block strap. Nothing of the
block is drawn on TopMetal2.

The chip's supply-noise budget is 3% of the supply per rail, and the static
drops of the chip grid and the block grid add. We split it as follows:

- the block grid takes at most 2% per rail, measured from the TopMetal2
  crossings to every cell and macro pin;
- the chip grid keeps 1% per rail, up to those crossings.

The block's IR-drop figure assumes TopMetal2 straps of each rail at a pitch of
no more than the figure given with the sign-off sources, with a via stack at
every crossing. A chip grid that is sparser than that must be checked again
with its own crossings as sources.

Scan
----

Eight scan chains of equal length run from ``scan_in[i]`` to ``scan_out[i]``,
shifted with ``scan_en`` high and ``scan_mode`` high at 50 MHz on both clocks.
The ``clk_apb`` flops end chain 7 behind a lockup latch. In functional use
``scan_en`` and ``scan_mode`` must be held low.

Hand-off views
--------------

For each outline the build writes the GDS, an abstract LEF, Liberty timing
models at the slow, typical and fast corners (each written in a session with
only that corner loaded), the constraints per mode and the final netlist. A
``make`` of the hand-off target rebuilds them from the repository.
