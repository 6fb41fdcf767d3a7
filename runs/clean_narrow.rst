Narrow outline: clock lateness after routing
============================================

Run ``clean-narrow`` built the narrow outline (core 3,353.8 x 2,007.2 um) with
the flow scripts of run ``clean-base`` (6 threads from routing on). It routed
with no overflow (global-route setup -0.043 ns after repair), but its ECO
rounds did not close it, and its second round stopped.

What the run showed
-------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
     - clk_core at the slow corner
   * - clock pass on global routes
     - 
     - 
     - 
     - 3.238 to 3.983 ns, mean 3.565; 0 registers more than 0.5 ns late
   * - ECO round 1 input (extracted)
     - -3.556
     - -175.385
     - -0.684
     - 3.278 to 4.707 ns, mean 3.664; 127 registers more than 0.6 ns late
   * - ECO round 2 input
     - -1.388
     - -7.711
     - -0.045
     - 
   * - ECO round 2
     - 
     - 
     - 
     - stopped in antenna repair

The second round's antenna repair found 77 violations, and the repair could
not place three of its diodes::

    [INFO DPL-0035]  ANTENNA_513
    [INFO DPL-0035]  ANTENNA_405
    [INFO DPL-0035]  ANTENNA_512
    [ERROR DPL-0036] Detailed placement failed.

Why the tree read late
----------------------

The routed database was read five ways (arrivals in ns, slow corner). Most
late registers are in ``g_channel[4].u_jb`` and ``g_channel[6].u_jb``, beside
their SRAMs.

.. list-table::
   :header-rows: 1

   * - Reading
     - Mean
     - Latest
     - More than 0.4 ns late
   * - clock stage database, as the clock pass read it
     - 3.567
     - 3.986
     - 9
   * - clock stage database, global routes made again
     - 3.694
     - 4.795
     - 965
   * - routed database, global-route estimate
     - 3.640
     - 4.415
     - 31
   * - routed database, extraction at nominal
     - 3.562
     - 4.430
     - 196
   * - routed database, extraction scaled for the slow corner
     - 3.664
     - 4.707
     - 450

- The estimate under-reads clock wire. A fit over 3,503 clock nets gives
  Metal5 0.206 fF/um as extracted, against the platform's 0.0857 (0.172 on
  the base outline), and the estimate carries no corner scale, while the
  extraction is scaled by 1.12 at the slow corner.
- Channel 4's level-1 gate (``g_channel[4].u_gate/u_cell``, ``sg13g2_slgcp_1``)
  drove its branch's first buffer 1,376 um away with no buffer of its own:
  185 fF estimated and 275 fF extracted, 1.80 ns of slew at the gate, and
  0.40 ns more gate delay than estimated. On the base outline the same gate
  drives 17 um.
- The clock pass judged its own new cells on no wire: a slew buffer moved
  147 um by legalization read 0.156 ns in the pass and 0.270 ns as
  extracted.
- Routing itself changed little: the route stage touched no clock cell, and
  every clock net on the late paths is routed within a global-route cell of
  its guide.

Trial on the clock stage
------------------------

A trial of three changes was run from the narrow clock-tree database (4
threads): a strong buffer beside each clock gate whose output slew is over
0.3 ns, global-route estimates scaled by corner as the extraction is, and the
clock pass run a second time on estimates made again. Three gates took a
buffer (channel 4 at 1.449 ns of estimated slew, channels 5 and 6 at 0.584
and 0.394 ns).

.. list-table::
   :header-rows: 1

   * - Reading, clk_core at the slow corner
     - Arrivals
     - More than 0.6 ns early, late
   * - at global route
     - 2.794 to 4.205, mean 3.639
     - 102, 0
   * - after the first pass
     - 3.339 to 4.265, mean 3.663
     - 0, 7
   * - estimated again
     - 2.479 to 4.610, mean 3.576
     - 959, 32
   * - after the second pass (1,098 cells for skew)
     - 3.277 to 4.611, mean 3.647
     - 0, 26

The second estimate shows how far the first pass's own reading was off. The
passes only delay early registers, so the late ones stay. Routing of the
trial then stopped in the legalization after repair at global route, on
three cells near channel 4's jitter buffer and the ingress stage::

    [INFO DPL-0035]  g_channel\[4\].u_jb/u_slot_state.base_slot\[4\]_reg
    [INFO DPL-0035]  wire11768
    [INFO DPL-0035]  u_ingress/rx_data\[11\]_reg
    [ERROR DPL-0036] Detailed placement failed.

What followed
-------------

- Taken into the flow: antenna repair in every ECO round legalizes with every
  cell free when a diode cannot be placed, and routes the moved cells' nets
  again (``flow/antenna.tcl``). No run has reached that branch yet.
- Not taken: the trial's clock changes. The narrow core is too crowded
  around channel 4's jitter buffer and the ingress stage for the cells they
  add, so the narrow floorplan must first leave room there. The gate buffer
  and the corner-scaled estimates stay the next changes to the clock stage,
  with a calibration of the estimate's layer capacitances against the
  extraction.
- The narrow outline is not signed off.
