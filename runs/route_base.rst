Clock tree and route of the pipelined placement
===============================================

This run takes ``place-pipelined`` through the back-end stages as committed:
the clock tree with a buffer beside each SRAM clock pin, repair after the tree,
removal of rebuffer strings, global route with antenna repair, then detailed
route, at 8 threads.

.. code-block:: text

   8_cts:   worst slack max -0.168   tns max -0.245   worst slack min -0.344
   global route, after repair:
            worst slack max -0.168   tns max -0.267   worst slack min 0.050
   Total          4561573        766093           16.79%             0 /  0 /  0
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``backend-first``
     - this run
   * - setup WNS / TNS after the tree (ns)
     - -1.371 / -53.0
     - -0.168 / -0.245
   * - setup WNS / TNS at global route after repair (ns)
     - -0.303 / -39.8
     - -0.168 / -0.267
   * - hold at global route after repair (ns)
     - +0.046
     - +0.050
   * - global-route overflow
     - 0
     - 0
   * - SRAM lead over interface flops, slow (ns)
     - 0.62 to 0.78
     - 0.22 to 0.77

The pipelined RTL removes most of the setup misses of the first run. The
buffer beside each SRAM clock pin cleared its slew, but channel 4's SRAM now
leads its flops by only 0.22 ns and channels 3 and 6 by 0.48 and 0.41 ns,
under the planned 0.5 ns. The tree still clocks the ingress slot-bus
registers at 5.3 ns and the jitter-buffer interface flops at 1.9 ns, so the
branches are far from balanced; port-register skew is not yet measured for
this run.

Detailed routing converged to no violations, and antenna repair with the
re-route that follows it left none either. The final stage wrote the routed
database, DEF, netlist, GDS and the picture below, and timed the design with
the parasitics it extracted:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   worst slack max -2.136
   tns max -151.307
   worst slack min -0.184
   u_ingress/_565_/GATE                    2.51    3.59   -1.08 (VIOLATED)

.. image:: base_route.png

The worst setup paths are recovery checks from the core reset synchronizer to
the flops of the line slices, and 99 pins break the slew limit, the worst on a
leaf clock-gate enable in the ingress. Both come from high-fanout nets that
the routed wires made slower than the placement estimate. They are the first
work for the ECO stage and for the reset tree. Not run: ECO, sign-off.
