Clock trunk and gates at their loads
====================================

Release 1.0 (run ``release-6``) kept all ten level-1 gates at the clock root by
the south pins. A channel's gate then drove its line slice in the centre band
and its jitter-buffer channel in a pin channel over up to 1.4 mm of gated wire,
and the balance stage and four ECO rounds added delay after the fact. The
narrow outline missed port skew in three release runs, each time at other
registers.

The revised tree (``flow/clock_trunk.tcl``, sourced by the clock stage) works
from the floorplan by query:

- Two spines run along the centre lines of the two pin channels, the only rows
  that cross the jitter-buffer block. Each spine carries a binary tree over
  eight equal columns of the core, with a ``sg13g2_buf_16`` at every branch
  point and repeaters on segments over 550 um. A stem from the clock pin rises
  in the centre band, west of the SRAM halo, and feeds both spines through
  branches of equal length. Every tap therefore sees the same stages and the
  same wire. Branches without loads are left out.
- A level-1 gate keeps one copy for every tap region that holds at least eight
  of its loads (one leaf cluster). Fewer loads join the nearest copy. Copies
  share the gate's enable and test enable and stand at the centre of their
  loads. The enable flop moves beside the original cell and is clocked from
  its region's tap like every other register.
- Ungated registers and leaf gates hang on their region's tap. The tree
  builder builds below the taps only, and the balance, fanout and SRAM-lead
  steps follow as before.

Both trials started from the placed databases of ``release-6`` (stage
``7_place``) with the platform's wire RC, at 4 threads.

Trials
------

``trunk-1`` gave a gate a copy only for 24 loads or more in a region. The
trunk arrived at its taps within 60 ps of each other at the slow corner
(1.87 to 1.93 ns in the base outline), but a channel's jitter-buffer logic
lies thinly along the 784 um SRAM edge, so most of it joined one far copy. The
narrow outline's channel 4 had one copy with 146 loads, and its slice
registers came out 0.43 ns late. ``trunk-2`` lowered the threshold to eight
loads: 33 copies in the base outline and 32 in the narrow one, 16 taps each.

.. list-table:: Clock at the slow corner, ``clk_core``, after the clock stage (placement estimates)
   :header-rows: 1

   * - Figure
     - ``release-6`` base
     - ``trunk-2`` base
     - ``release-6`` narrow
     - ``trunk-2`` narrow
   * - register arrivals (ns)
     - 3.266 to 4.309
     - 3.674 to 4.510
     - 2.840 to 3.856
     - 3.827 to 4.322
   * - mean arrival (ns)
     - 3.687
     - 4.205
     - 3.434
     - 4.066
   * - port registers, furthest from the mean (ns)
     - 0.309
     - 0.199
     - 0.579
     - 0.256
   * - every register, furthest from the mean (ns)
     - 0.622
     - 0.531
     - 0.594
     - 0.256
   * - SRAM leads (ns)
     - 0.636 to 0.790
     - 0.657 to 0.767
     - 0.524 to 0.743
     - 0.632 to 0.744
   * - setup WNS after the stage's repair (ns)
     - +0.002
     - -0.145
     - +0.011
     - +0.039

.. list-table:: Clock on global routes (``flow/clock_route.tcl``), registers more than 0.3 ns from the mean
   :header-rows: 1

   * - Step
     - ``release-6`` base
     - ``trunk-2`` base
     - ``release-6`` narrow
     - ``trunk-2`` narrow
   * - tree as built, early / late
     - 470 / 3
     - 143 / 80
     - 1,172 / 708
     - 0 / 0
   * - after the first pass, routed again
     - 698 / 4
     - 84 / 0
     - 2,895 / 2,155
     - 86 / 0
   * - after the second pass
     - 90 / 4
     - 0 / 0
     - 1,402 / 1,118
     - 0 / 0
   * - delay cells for skew, both passes
     - 691
     - 160
     - 2,822
     - 43

.. list-table:: Setup at global route, slow corner (ns)
   :header-rows: 1

   * - Figure
     - ``release-6`` base
     - ``trunk-2`` base
     - ``release-6`` narrow
     - ``trunk-2`` narrow
   * - WNS / TNS before repair
     - -0.825 / -15.1
     - -0.787 / -7.79
     - -0.994 / -8.77
     - -1.026 / -10.15
   * - WNS after repair
     - -0.011
     - -0.002
     - +0.011
     - -0.066
   * - hold WNS after repair
     - +0.024
     - +0.048
     - -0.214
     - +0.028
   * - overflow
     - 0
     - 0
     - 0
     - 0

The insertion delay is about 0.5 ns longer, since the trunk takes nine stages
of ``sg13g2_buf_16`` (1.9 ns at the slow corner in the base outline), but the
stem's first 0.86 ns is common to every register. What matters is that the
tree now holds when it is routed: the narrow outline's tree read within
0.3 ns on global routes as built, where ``release-6`` had 1,880 registers
outside. The base outline's early registers are one leaf group
(``g_channel[1].u_jb/u_slot_state.g_row[2]``), which the clock pass mends.

Fitted wire estimates
---------------------

The layer figures fitted to ``release-6``'s extraction (record of the wire
estimates) replaced the platform's while the tree was tried. ``trunk-3``
ran ``trunk-2``'s tree on them, still from ``release-6``'s placements. A
copy of channel 6's gate in the base outline stood at the centre of its
loads, which lay on both sides of an SRAM, and the legalizer put the gate
east of the SRAM and the tree's first buffer in the column gap, 900 um away
(``trunk-4``: 0.195 pF and 1.22 ns of slew on the gate's output at the slow
corner, and the channel's SRAM capture flops 0.76 ns late). ``trunk-5``
puts a ``sg13g2_buf_16`` beside every copy, which drives the copy's loads,
and stands each copy at the load nearest its group's centre.

.. list-table:: ``trunk-5``, slow corner, fitted estimates, ``release-6``'s placements
   :header-rows: 1

   * - Figure
     - Base
     - Narrow
   * - copies and gate buffers
     - 33, 43
     - 32, 42
   * - clock stage: port registers, furthest from the mean (ns)
     - 0.250
     - 0.256
   * - clock stage: every register, furthest from the mean (ns)
     - 0.452
     - 0.475
   * - clock stage: worst clock-pin slew, typical corner (ps)
     - 271.4 (6 pins over 120)
     - 101.4
   * - global routes as built: registers early / late by 0.3 ns
     - 101 / 68
     - 100 / 24
   * - after the second clock pass
     - 0 / 24
     - 0 / 12
   * - delay cells for skew, both passes
     - 155
     - 75
   * - setup WNS / TNS at global route before repair (ns)
     - -2.455 / -213.2
     - -1.891 / -107.5
   * - setup WNS at global route after repair (ns)
     - -0.315
     - -0.135

The setup figures are not comparable with ``trunk-2``'s: the fitted
estimates read wire as the extraction does, and the placements were
repaired on the platform's figures, which read it 1.6 to 2.1 ns short.

The base outline's slow clock pins are leaf nets of channel 6's jitter
buffer, whose banks global placement split across 1.8 mm (one leaf gate's
six flops at x 1,904 to 1,976 um and 3,767 um). ``trunk-6`` copies a leaf
gate whose loads spread over 400 um once for every region that holds any of
them, beside its loads (205 copies in the base outline, 212 in the narrow
one; 124 and 112 leaf gates of 1,019 were so spread).

.. list-table:: ``trunk-6``, slow corner, fitted estimates, ``release-6``'s placements
   :header-rows: 1

   * - Figure
     - Base
     - Narrow
   * - level-1 copies, gate buffers, leaf copies
     - 37, 47, 205
     - 35, 45, 212
   * - clock stage: port registers, furthest from the mean (ns)
     - 0.209
     - 0.409 (one early group, ``g_channel[1].u_jb/u_slot_state``)
   * - clock stage: every register, furthest from the mean (ns)
     - 0.442
     - 0.530
   * - clock stage: worst clock-pin slew, typical corner (ps)
     - 117.9
     - 86.9
   * - global routes as built: registers early / late by 0.3 ns
     - 85 / 57
     - 304 / 24
   * - after the second clock pass, early / late by 0.3 ns
     - 0 / 0
     - 35 / 0
   * - delay cells for skew, both passes
     - 202
     - 341

In the narrow outline the early registers that the clock pass leaves lie
within 0.5 ns of the mean. They are left to the ECO rounds' clock pass,
which adds delay ahead of a register more than 0.3 ns before the mean once
the layout is extracted.

Routed
------

``trunk-2``'s tree was also routed in both outlines with the routing stage
of its commit (platform wire figures, no leaf copies) and extracted as the
first ECO round extracts. The clock held: every port register within
0.34 ns of the mean and every register within 0.43 ns, before any ECO round.
``release-6``'s routed tree, read by the same report on its own
extraction, had the narrow outline's registers 0.58 ns from the mean and
519 clock pins over 120 ps.

.. list-table:: Routed, extracted, before the ECO rounds, slow corner (own clock report; slew at typical)
   :header-rows: 1

   * - Figure
     - ``release-6`` base
     - ``trunk-2`` base
     - ``release-6`` narrow
     - ``trunk-2`` narrow
   * - clk_core arrivals (ns)
     - 3.057 to 3.903
     - 3.496 to 4.325
     - 2.758 to 3.841
     - 3.584 to 4.309
   * - port registers, furthest from the mean (ns)
     - 0.382
     - 0.315
     - 0.489
     - 0.336
   * - every register, furthest from the mean (ns)
     - 0.430
     - 0.424
     - 0.577
     - 0.378
   * - registers more than 0.3 ns early / late (first ECO round's count)
     - 438 / 21
     - 289 / 332
     - 1,592 / 180
     - 35 / 78
   * - clock pins over 120 ps, worst (ps)
     - 103, 356.1
     - 16, 159.2
     - 519, 523.1
     - 5, 169.4
   * - setup WNS of the first round's repair, start (ns)
     - -1.588
     - -1.264
     - -1.627
     - -0.565

The remaining slow pins of ``trunk-2`` are leaf nets of spread banks (a
framer candidate of channel 2, slot state of channel 7), which
``trunk-6``'s leaf copies address.

``trunk-2`` then went through the four ECO rounds and the final stage in
both outlines, with the scripts of its commit. Its final databases were
judged by the ``signoff`` command's ``slack`` and ``clocks`` checks alone,
through a scratch configuration that names them as the layout and holds
the project's limits (run ``trunk-2-final``). This is not the project's
sign-off, and no other check ran on these databases.

.. code-block:: text

   t2-base    PASS  slack   39 of 39;  PASS  clocks  16 of 16
              setup +0.055 ns, hold +0.049 ns
              port skew func 0.325 ns (u_ingress/rx_data[8]_reg), shift 0.412 ns, slew 119.39 ps
   t2-narrow  PASS  slack   39 of 39;  PASS  clocks  16 of 16
              setup +0.065 ns, hold +0.051 ns
              port skew func 0.333 ns (u_ingress/rx_data[9]_reg), shift 0.333 ns, slew 91.85 ps

The narrow outline's port skew, which missed in ``release-3``, ``-5`` and
``-6`` (0.527 to 0.663 ns), read 0.333 ns in both modes, 0.17 ns under the
func bar, and every figure keeps the margins that the plan asks of a
release (0.05 ns of port skew, 10 ps of slew, 0.03 ns of setup and hold).

Integrated build
----------------

Run ``trunk-int`` built both outlines from the floorplan with everything
above together: the fitted wire figures, the placement stage's own
mirroring, the narrow floorplan of run ``floor-gap`` (narrow only) and the
tree of ``trunk-6`` (commits ``1e1f098`` for the base outline and
``95922c9`` for the narrow one, which differ only in the narrow
floorplan), with ``make`` at 4 threads and 6 for routing. Figures are at the
slow corner; the clock stage's are on placement estimates.

.. list-table:: ``trunk-int``
   :header-rows: 1

   * - Figure
     - Base
     - Narrow
   * - placement stage setup WNS / hold WNS (ns)
     - +0.032 / -0.376
     - +0.015 / -0.440
   * - clock stage: arrivals (ns)
     - 3.941 to 4.710, mean 4.329
     - 3.565 to 3.997, mean 3.854
   * - clock stage: port registers / every register from the mean (ns)
     - 0.292 / 0.388
     - 0.227 / 0.290
   * - clock stage: worst clock-pin slew, typical (ps)
     - 117.9
     - 83.1
   * - global routes as built: registers over 0.3 ns early / late
     - 121 / 57
     - 0 / 0
   * - after the second clock pass
     - 3 / 53
     - 14 / 0
   * - setup WNS at global route, before and after its repair (ns)
     - -2.844, -0.074
     - -1.364, -0.274
   * - routed and extracted, first ECO round's input: setup WNS / TNS, hold (ns)
     - -0.229 / -0.544, -0.244
     - still routing
   * - routed and extracted: port registers / every register from the mean (ns)
     - 0.526 / 0.602
     - still routing

.. list-table:: Clock cells by kind after the clock pass (``8_clock``)
   :header-rows: 1

   * - Kind
     - ``release-6`` base
     - ``trunk-int`` base
     - ``release-6`` narrow
     - ``trunk-int`` narrow
   * - trunk buffers
     - 
     - 38
     - 
     - 37
   * - level-1 gates and copies
     - 10
     - 47
     - 10
     - 45
   * - buffers beside the level-1 gates
     - 
     - 47
     - 
     - 45
   * - leaf gates and copies
     - 1,020
     - 1,224
     - 1,019
     - 1,234
   * - tree builder's buffers and loads
     - 5,648
     - 5,944
     - 5,610
     - 5,901
   * - balance stage
     - 1,134
     - 1,181
     - 1,058
     - 1,231
   * - clock pass on global routes
     - 774
     - 228
     - 2,897
     - 61
   * - fanout splits
     - 22
     - 22
     - 24
     - 24

The narrow tree passes the acceptance bars at the clock stage (0.227 and
0.290 ns against 0.3, 83.1 ps against 120). The base tree does not: one
early leaf group of channel 1's slot state lies 0.388 ns before the mean.

The first extracted round of the base outline started 0.155 ns below global
route's WNS, where ``release-6``'s started 1.58 ns below it, so the fitted
estimates hold for timing. The clock did not hold as well: the ingress
registers came out 0.53 ns (ports) to 0.60 ns after the mean. Their path
runs through two balance chains, one of three cells ahead of the south
spine's east half and one of six cells below tap ``south_5``, 2.3 ns of
added delay in all, because the ungated east regions are shallower than the
gated ones. Each ``sg13g2_buf_2`` of such a chain reads about 0.16 ns as
extracted against the 0.10 ns that the balance stage counts. The trunk is
matched by construction, but the depth below the taps is not: ungated
regions still take long chains, and their error grows with their length.
Runs ``trunk-7`` to ``trunk-9`` below give an ungated region the same
stages below its tap as a gated one, so that the balance stage is left with
the leaf-gate offsets alone, and keep the balance stage off the trunk's
nets. ``trunk-int``'s routed figures belong to the tree before that change.

Matched depth below the taps
----------------------------

Runs ``trunk-7`` to ``trunk-9`` start from ``trunk-int``'s placed databases
(``7_place``) of both outlines. ``trunk-7`` gives each region's ungated
registers and leaf gates a stage of their own on the tap, a
``sg13g2_buf_1`` where a gate copy stands and a ``sg13g2_buf_16`` where its
buffer does, and keeps the balance stage off the trunk's nets. The narrow
tree tightened (0.193 and 0.254 ns), but a base copy's buffer again stood
900 um from its gate after the stage's later legalizations. ``trunk-8``
moved such a copy beside its buffer, which did not reach that case, and
``trunk-9`` fixes the trunk, the copies and their buffers once placed.

.. list-table:: Clock stage, slow corner, placement estimates (slew at typical)
   :header-rows: 1

   * - Figure
     - ``trunk-int`` base
     - ``trunk-9`` base
     - ``trunk-int`` narrow
     - ``trunk-9`` narrow
   * - arrivals (ns)
     - 3.941 to 4.710
     - 3.411 to 3.741
     - 3.565 to 3.997
     - 3.251 to 3.512
   * - mean (ns)
     - 4.329
     - 3.519
     - 3.854
     - 3.344
   * - port registers from the mean (ns)
     - 0.292
     - 0.096
     - 0.227
     - 0.156
   * - every register from the mean (ns)
     - 0.388
     - 0.222
     - 0.290
     - 0.168
   * - worst clock-pin slew (ps)
     - 117.9
     - 118.1
     - 83.1
     - 83.1
   * - balance cells, both rounds
     - 1,525
     - 1,371
     - 1,651
     - 1,408
   * - setup WNS / TNS after the stage's repair (ns)
     - -0.774 / -0.881
     - -1.093 / -29.26
     - -0.462 / -5.60
     - -0.386 / -5.30

On global routes the clock held as built: no register of either outline
lay more than 0.3 ns from the mean, and both clock passes added no delay
cell for skew (``release-6``: 691 base, 2,822 narrow).

.. list-table:: ``trunk-9`` on global routes, slow corner
   :header-rows: 1

   * - Figure
     - Base
     - Narrow
   * - arrivals as built (ns)
     - 3.496 to 3.895, mean 3.623
     - 3.334 to 3.601, mean 3.431
   * - after the second clock pass (ns)
     - 3.495 to 3.815, mean 3.622
     - 3.340 to 3.717, mean 3.434
   * - cells of both clock passes: resized, slew, skew, SRAM leads
     - 1, 2, 0, 4
     - 0, 3, 0, 0
   * - setup WNS / TNS before repair (ns)
     - -2.064 / -258.7
     - -1.473 / -105.7
   * - setup WNS after repair (ns)
     - -0.089 (hold +0.049)
     - -0.268 (hold +0.050)

Both trees pass the acceptance bars at the clock stage. The mean insertion
is now below ``release-6``'s (3.687 and 3.434 ns at its clock stage). The
stage's own setup repair ends further from zero in the base outline, which
global route's repair then takes up.

Not yet run on the new tree: the project's sign-off of any version, the
routing of ``trunk-9``, and the idle ratio (the matched trunk runs
ungated).
