Narrow outline: room around channel 4's jitter buffer and the ingress
=====================================================================

The narrow outline has missed its clock margins in three release runs, and
in run ``clean-narrow`` the legalizer could not place cells of channel 4's
jitter buffer and of the ingress after the clock tree (DPL-0036). We mapped
where its placement is crowded, moved the jitter-buffer block and opened its
pin channels and column gap, and built the outline again through routing.
The core, the cells and every pin stay as they were.

Runs
----

All runs start from ``release-6``'s synthesis and use 4 threads in all.

- ``floor-maps``: density and global-route maps of ``release-6``'s placed
  databases (``7_place``) of both outlines and of their clock stages
  (``8_cts``, ``8_clock``). Density is placed cell area over row area in
  50 um bins. Bins with less than half their area in rows are left out of
  the counts, since the SRAM read-data registers fill such slivers by design.
  GCell usage is the router's usage over capacity, which counts the layer
  adjustments and blockages, so an empty GCell reads about 0.5.
- ``floor-channels``, ``floor-east``, ``floor-gap``, ``floor-gap-east``: the
  narrow outline from floorplan through ``7_place`` with the settings in the
  trial table, then global routing as ``make flow-congestion`` does.
- ``floor-control``: the narrow outline placed again with the scripts of
  ``release-6``, to see how far placement alone moves the figures. Its
  detailed placement differs from ``release-6``'s in a few mirrored cells,
  and every figure below agrees with it to the last digit but the wire
  length (29 um more).
- ``floor-gap-clock``: ``floor-gap`` taken through the clock tree
  (``8_cts``), the clock pass on global routes (``8_clock``), the routing
  stage's global route with its repair (``make backend-global-route``) and
  the routing stage itself (``9_route``) with the flow's scripts.

Where the narrow placement is crowded
-------------------------------------

Two places stand out in ``release-6``'s narrow placement against the base.

- The lower pin channel holds all of channel 4's jitter-buffer logic
  (36,100 um2), 30,900 um2 of channel 5's, 13,400 of channel 1's and 11,600
  of the ingress's 18,500 um2. Its cells cover 0.61 of its rows, and 0.87 in
  the densest 50 um window across the channel (x 2,257 um), where channel
  4's SRAM meets the column gap. After the clock stage the channel reads
  0.73 and its densest window 0.96. The base channel reads 0.64 and 0.86 on
  fewer rows, and spills the rest into its wide centre band.
- Between the clock root's east end (x 1,200 um) and the block, in the lower
  half of the core, cells cover 0.54 of the rows (base 0.38) and Metal2 is at
  capacity in 38.5% of the GCells (base 25.5%). This is where channels 0 and
  1 spill out of the lower channel, beside channel 4's line slice and the
  control unit. After the clock stage it reads 0.63 and 44.7%.

Global routing had no overflow in either outline, so congestion shows as
usage rather than overflow. In the lower channel the 95th percentile of GCell
usage is 0.912, and Metal3 is at capacity in 18.7% of the GCells.

Meanwhile the east band, 330 um wide, held cells on 3.1% of its rows (the
serializers of channels 4 to 7 and the port buffers), and the strips above
and below the block on 1.2% and 3.1%. The ingress never stood in the east
band. Global placement pulls it west along the slot bus, into the lower
channel and its mouth (x 1,084 to 2,210 um, 10th to 90th percentile).

What changed
------------

Three settings of the narrow outline alone are read by
``flow/floorplan.tcl``. The base outline keeps its own, and its floorplan
database is unchanged to the byte (sha256 ``4f837453...``, rebuilt and
compared with ``release-6``'s).

- ``PIN_CHANNEL_NARROW`` 190 to 230 um: 150 um of rows in each pin channel
  instead of 110. The 40 um taken from each strip above and below the block
  was idle, and 40 um of rows remain there.
- ``EAST_BAND_NARROW`` 330 to 150 um: the block moves 180 um east, and the
  centre band by the lower channel's mouth widens by the same.
- ``COLUMN_GAP_NARROW`` 70 to 150 um: 70 um of rows between the columns,
  where the halos had left none, beside channel 4's SRAM and joining the two
  pin channels. The west column moves back 80 um, so the gap between the
  clock root and the block is 297 um (197 in ``release-6``).

The columns now stand at x 1,496.6 to 2,281.1 and 2,431.1 to 3,215.6 um, and
the block is 1,845.8 um tall. The utilization of the floorplan is the same
(the design area and core are unchanged).

Trials
------

Placement figures of each trial (``7_place``, then global routing of the
placed database). Density is in the lower pin channel and, for the centre,
between the clock root and the block in the lower half of the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Channel, gap, east band (um)
     - Lower channel, densest window
     - Centre, lower half
     - Setup WNS, placed (ns)
     - Setup at global route, WNS and TNS (ns)
     - Wire length (m)
   * - ``release-6``
     - 190, 70, 330
     - 0.61, 0.87
     - 0.54
     - +0.004
     - -0.333, -1.359
     - 6.19
   * - ``floor-control``
     - 190, 70, 330
     - 0.61, 0.87
     - 0.54
     - +0.004
     - -0.333, -1.359
     - 6.19
   * - ``floor-channels``
     - 230, 70, 330
     - 0.58, 0.75
     - 0.55
     - +0.039
     - -0.450, -3.177
     - 6.21
   * - ``floor-east``
     - 230, 70, 150
     - 0.46, 0.76
     - 0.46
     - -0.010
     - -0.101, -0.734
     - 6.12
   * - ``floor-gap``
     - 230, 150, 150
     - 0.49, 0.66
     - 0.46
     - +0.064
     - -0.094, -0.258
     - 6.05
   * - ``floor-gap-east``
     - 230, 150, 70
     - 0.42, 0.63
     - 0.43
     - +0.020
     - -0.398, -1.814
     - 6.06

Wider channels alone (``floor-channels``) took the peak out of the lower
channel but left the centre as crowded as before, and timing on global
routes read worse. Moving the block east (``floor-east``) relieved the
centre and shortened the wire, but channel 4's and 5's logic stayed where
the west pulls it, so the east column's channel emptied (0.31) and the west
column's kept a window of 0.76 by the column gap. Rows between the columns
(``floor-gap``) took that window down to 0.66 and drew the ingress there:
8,600 um2 of it now stands between the columns at mid-height, between the
two pin channels, 3,000 um2 in the lower channel and 6,800 um2 west of the
block. Taking the east band down to 70 um as well (``floor-gap-east``)
changed the density little and read 0.3 ns worse on global routes, so
``floor-gap`` was kept.

A fence for the ingress in the east band was tried on ``floor-east``'s
power-grid database and dropped. Global placement ignores a region without
a group, and with the ingress in a group it stopped at the first iteration
(GPL-0304, diverged).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-6``
     - ``floor-gap`` (clock stages: ``floor-gap-clock``)
   * - lower pin channel: cells over rows, densest window, placed
     - 0.61, 0.87
     - 0.49, 0.66
   * - the same after the clock stage (``8_clock``)
     - 0.73, 0.96
     - 0.57, 0.82
   * - lower channel: GCell usage, 95th percentile; Metal3 at capacity, placed
     - 0.912; 18.7%
     - 0.882; 12.4%
   * - centre, lower half: cells over rows; Metal2 at capacity, placed
     - 0.54; 38.5%
     - 0.46; 31.9%
   * - the same after the clock stage
     - 0.63; 44.7%
     - 0.55; 35.8%
   * - 50 um bins over 0.8 and over 0.9, placed
     - 10, 1
     - 3, 0
   * - the same after the clock stage
     - 109, 24
     - 90, 15
   * - worst bin, placed and after the clock stage
     - 0.90, 0.98
     - 0.85, 0.98
   * - global route: overflow, usage, wire length, placed
     - 0, 17.56%, 6.19 m
     - 0, 17.00%, 6.05 m
   * - setup WNS, TNS, placed (``7_place`` summary)
     - +0.004, 0.000 ns
     - +0.064, 0.000 ns
   * - setup WNS, TNS on global routes, placed
     - -0.333, -1.359 ns
     - -0.094, -0.258 ns
   * - design area, placed
     - 3,512,248 um2 (52.18%)
     - 3,512,569 um2 (52.18%)
   * - clock tree: hold buffers; design area
     - 1,313; 3,663,892 um2 (54.43%)
     - 1,853; 3,672,875 um2 (54.56%)
   * - after the second clock pass: registers more than 0.3 ns from the mean, estimated
     - 2,520
     - 1,408
   * - routing stage, global route: overflow, usage, wire length
     - 0, 20.03%, 7.07 m
     - 0, 19.47%, 6.94 m
   * - the same: setup WNS, TNS before repair
     - -0.994, -8.768 ns
     - -0.598, -7.337 ns
   * - the same after repair: setup WNS, TNS; hold
     - +0.011, 0.000 ns; -0.214 ns
     - -0.084, -0.084 ns; -0.104 ns
   * - the same: largest move of the legalization after repair
     - 407.9 um
     - 49.1 um
   * - routed: router and antenna violations; design area
     - 0, 0; 3,705,217 um2 (55.04%)
     - 0, 0; 3,710,678 um2 (55.12%)

After the clock pass the densest bins are still in the lower channel at x
2,062 to 2,212 um (0.93 to 0.98), with channel 5's logic, part of the
ingress and the clock stage's buffers and delay cells, but there are fewer
of them. Every legalization of the clock stages placed every cell. After
the repair at global route, where ``clean-narrow`` stopped on DPL-0036, the
largest move was 49 um against 408 um. One endpoint was left at -0.084 ns
there, ``u_control/u_bridge.held_read_data[30]_reg``, a register read path
of the control unit whose capture clock arrives 0.6 ns before its launch.
It is also ``release-6``'s worst endpoint at placement, and the ECO rounds
repair setup after routing.

The floorplan check passes on ``floor-gap``'s placed database (utilization
0.522 against 0.519 +- 0.020, pin channels, halos, pins, chains), and the
pin comparison of ``release-6``'s base placement with it moves no west, north
or south pin and every east pin by 656.16 um with the edge.

What was not checked
--------------------

- The ECO rounds and sign-off of the new floorplan, so port skew, clock-pin
  slew and the final utilization are not known. The clock tree of
  ``floor-gap`` took 540 more hold buffers than ``release-6``'s, and the
  routed design is 5,461 um2 larger (0.08 point). If the ECO rounds add as
  much as in ``release-6`` (3,705,217 to 3,728,868 um2, 55.39%), the final
  would read about 55.47%, 0.03 point under the 55.5% limit. The rebuild
  must be read for this before it is taken.
- Why the clock tree's hold repair went deeper. It repaired about as many
  endpoints (1,327 against 1,304, three quarters of them scan inputs), but
  its worst hold before repair read -1.070 ns against -0.462 ns, at the scan
  input of a read-data register of channel 2. The cause was not looked for.
- Each trial is one draw. ``floor-control`` shows that an unchanged
  floorplan places the same, but not how far a small change of the
  floorplan moves the figures by chance.
- Later stages of the base outline were not run again. Its floorplan
  database is unchanged, but the settings file's hash has changed, so every
  stage stamp of both outlines reads changed and rebuilds.
