Integration notes
=================

Cirque-CEP is delivered as one hardened block, ``cirque_cep``, in two
outlines: ``base`` and ``narrow``. Both have the same netlist, the same pins on
the west, north and south edges, and the same supply straps. The narrow
outline gives the packet neighbor a strip of the east edge, and its east pins
keep their order and layers. This note gives what the chip needs from the
block and what the block assumes of the chip.

Outlines
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Narrow
   * - die (um)
     - 4,033.08 x 2,029.86
     - 3,376.92 x 2,029.86
   * - core (um), from (11.52, 11.34)
     - 4,009.92 x 2,007.18
     - 3,353.76 x 2,007.18
   * - pins, west / east / north / south
     - 40 / 84 / 161 / 22
     - 40 / 84 / 161 / 22

West pins (line interface, in channel order from the south) and east pins
(packet streams) are on Metal3; north pins (APB and ``fill_level``) and south
pins (clocks, resets, scan) are on Metal2, all within x 2,515.6 um, so they
have the same position in both outlines. The east pins keep their height and
order and move 656.16 um west with the edge. ``make views-compare-pins``
lists every pin of both outlines.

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
     - held high, and ``scan_mode`` holds every other reset off

In functional mode the two clocks need no phase relation. The block keeps its
own crossings, and the chip must not time paths between the clocks. Scan shift
bounds their phase (Scan). A reset of one domain alone is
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
no more than 150 um, with a via stack at every crossing; the feed points are
generated from the routed grid into the sign-off configuration. The block's
TopMetal1 straps are 4 um wide at a 75.6 um pitch. A chip grid that is sparser than that must be checked again
with its own crossings as sources.

.. list-table:: Power and drop at the typical corner, from each outline's extracted final layout (run ``release-10``)
   :header-rows: 1

   * - Figure
     - Base
     - Narrow
   * - full load, sign-off (eight DS3 channels)
     - 34.79 mW
     - 32.90 mW
   * - full load, own check (standard cells)
     - 32.92 mW
     - not measured (the check stopped, see the README)
   * - idle, own check (standard cells; all channels disabled, both clocks running)
     - 5.25 mW, 15.96% of full load (limit 15%)
     - not measured
   * - flops behind clock gates
     - 98.35%
     - 98.35%
   * - static drop, VDD and VSS
     - 0.05% and 0.04%
     - 0.07% and 0.07%

The two full-load figures differ in what they count. Sign-off's is the whole
block, SRAMs included, over its workload run. The own check's is the standard
cells alone over a 20 us window of the same workload, and its idle figure is
taken the same way from the same netlist and extraction, as the idle target
is set for standard-cell power.

Scan
----

Eight scan chains of equal length run from ``scan_in[i]`` to ``scan_out[i]``,
shifted with ``scan_en`` high and ``scan_mode`` high at 50 MHz on both clocks.
The ``clk_apb`` flops end chain 7 behind a lockup latch, which is open while
``clk_core`` is low. In shift, ``clk_apb`` must rise from 4 ns before to 8 ns
after ``clk_core`` at the pins. Each chain then moves one bit
per cycle, and its latency is its number of flops. Outside that window the
first ``clk_apb`` flop can take the bit that the last ``clk_core`` flop took in
the same cycle, and chain 7 comes out one bit short. In functional use
``scan_en`` and ``scan_mode`` must be held low.

Hand-off views
--------------

For each outline the build writes the GDS, an abstract LEF, Liberty timing
models at the slow, typical and fast corners (each written in a session with
only that corner loaded), the constraints per mode and the final netlist. A
``make`` of the hand-off target rebuilds them from the repository.

Building the views
~~~~~~~~~~~~~~~~~~

``make views OUTLINE=base`` (or ``OUTLINE=narrow``) writes the views of an
outline from its final database into the outline's ``views`` folder under
``build/flow`` and then reads each of them back. If the final database is missing, the final stage runs first.
An existing final database is taken as it is, so after a change to the flow we
run ``make final`` before ``make views``. The build runs up to four sessions at
once, each on one thread, and takes about three and a half minutes on the base
outline, of which the read-back takes one and a half.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Made from
   * - Layout
     - ``cirque_cep.gds``
     - a copy of the final GDS
   * - Abstract
     - ``cirque_cep.lef``
     - OpenROAD's abstract of the final database: the signal pins at the die
       edge on Metal2 and Metal3, ``VDD`` and ``VSS`` on the TopMetal1 straps,
       obstructions on Metal1 to TopMetal1 and nothing on TopMetal2
   * - Timing models
     - ``cirque_cep_slow.lib``, ``_typ``, ``_fast``
     - OpenSTA's model of the extracted block in functional mode
   * - Netlist
     - ``cirque_cep.v``
     - a copy of the final netlist, without fill cells
   * - Parasitics
     - ``cirque_cep_slow.spef``, ``_typ``, ``_fast``
     - the final extraction, its capacitance scaled by 1.12 and 0.88 for the
       slow and fast corners as sign-off scales it
   * - Constraints
     - ``cirque_cep_func.sdc``, ``cirque_cep_shift.sdc``
     - the project's constraints of each mode, evaluated on the final layout

The hand-off constraints stand alone. They hold the clocks, case analysis,
derates, exceptions, drivers and loads, and every port delay as a number, and
they call no file of the sign-off tools and use no variable. The project's
budgets count from the clock arrival at a register near the mean of the tree.
The hand-off delays count from the clock port instead, so each is the budget
plus that register's clock arrival, late at the slow corner for ``-max`` delays
and early at the fast corner for ``-min`` delays. They are meant for setup at
the slow corner and hold at the fast one. At any other corner the port delays
do not follow the block's clock latency, and hold on the input ports read at
the slow corner comes out about 1.9 ns too pessimistic.

The timing models are made from the hand-off constraints of the functional
mode, with each input driver replaced by the slew it gives at the pin, since the
chip's own driver adds its delay at the model's pin. They have three limits
that the chip must allow for.

- OpenSTA leaves the 5% derates out of the model. The clock-to-output arcs take
  the chip's derates like any cell, but the setup and hold constraints of the
  inputs do not, and read up to 0.26 ns more slack than the block does at the
  slow corner (table below).
- The model turns the resets' delay bound into a setup constraint counted from
  the clock with its latency. On ``rst_core_n`` it reads 3.3 ns more slack than
  the block at the slow corner, so the chip keeps the 10 ns bound from each
  reset port itself.
- A model pin carries its port net as one capacitance. The chip's driver sees
  all of the long ``clk_apb`` port net, where in the block the net's resistance
  shields part of it, and the APB ports read up to 32 ps off.

What the read-back checks
~~~~~~~~~~~~~~~~~~~~~~~~~

The read-back fails on any miss and on any session that does not run to its
end. ``make views-check`` runs it alone, and ``make views-check-cases`` shows
it failing on an abstract without one pin, on constraints that source a
missing file and on the slow model read at the fast corner.

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - Checked
   * - Netlist
     - OpenROAD
     - links with the cell and SRAM LEFs, with 9 macros
   * - Abstract
     - OpenROAD
     - a pin for each netlist port, of the same direction, on its side's layer
       at the die edge, and no other; both supply pins only on TopMetal1;
       obstructions on each layer from Metal1 to TopMetal1 and none on
       TopMetal2; every pin where the final database has it
   * - GDS
     - KLayout
     - one top cell, ``cirque_cep``, whose box is the abstract's size
   * - Parasitics
     - OpenSTA
     - each corner read on the netlist without a warning
   * - Constraints
     - OpenSTA
     - read alone on the netlist without a warning, no sign-off code loaded,
       ``check_setup`` clean; slack of 10 named ports in functional mode and 13
       in scan shift within 10 ps of the project's constraints, setup at the
       slow corner and hold at the fast one
   * - Timing models
     - OpenSTA
     - slack of 9 named ports under the hand-off constraints within 40 ps of
       the block, from its netlist and parasitics, at each corner, with the
       derates unset on both sides

On the base outline of run ``eco-clock`` the hand-off constraints come within
0.6 ps of the project's. The table gives the worst gap in slack between the
models and the block. The gap with the derates is shown but not judged.

.. list-table::
   :header-rows: 1

   * - Corner
     - Line, fill and packet ports
     - APB ports
     - Input constraints with the derates
   * - slow
     - 0.5 ps
     - 31.7 ps
     - 260 ps
   * - typical
     - 0.4 ps
     - 21.6 ps
     - 164 ps
   * - fast
     - 0.5 ps
     - 13.2 ps
     - 110 ps

The read-back does not check the GDS beyond its top cell and size (DRC and LVS
are sign-off's), nor the parasitics against a fresh extraction. It compares the
timing of named ports, not of every port, and the models' arcs to the
remaining ports are not compared.

Pins between the outlines
~~~~~~~~~~~~~~~~~~~~~~~~~

``make views-compare-pins`` compares the final databases of both outlines and
then their abstracts, and lists every pin's side, position and layer in each.
It fails on any west, north or south pin that moves and on an east pin that
changes its order or layer or does not move with the east edge. It waits for a
narrow final database. ``make views-compare-pins-cases`` makes a narrow outline
from the base by moving its east edge 200 um west, which must pass, and the same
with two moved pins, two east pins exchanged and one on another layer, which
must fail on each.

Open items
----------

Release 1.2 is run ``release-10`` for both outlines, both signed off.
Port-register skew keeps at least 0.29 ns of margin in func and
0.14 ns in shift, and clock-pin slew 62 ps, in both outlines; a
chip that re-times the block with other parasitics should still expect
those figures to move. The clock latency of the models and hand-off
constraints is that of the ungated trunk: a mean ``clk_core`` arrival of
3.46 ns (base) and 3.22 ns (narrow) at the slow corner. The trunk runs in
idle, and the base outline's idle power is 15.96% of full load against
the 15% the chip's budget allows (table above); the narrow outline's was
not measured in this release. The views of both outlines miss their
read-back on the APB ports: the base Liberty model is 44.5 ps off the
block at the slow corner (tolerance 40), and the narrow hand-off
constraints 13.8 ps off the project's at fast-corner hold (tolerance 10).
The Liberty models leave out the derate on input constraints (see above).
The final GDS of both outlines passes the strict antenna check; release
1.1's base GDS broke the kit's antenna rule at three SRAM inputs, so a chip
should not take release 1.1's GDS. The README keeps the current list.
