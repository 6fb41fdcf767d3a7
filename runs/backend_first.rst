First clock tree and route of the base outline
==============================================

This run took the ``place-legalize-first`` placement (the RTL before the
control, slot-address and counter pipelining) through the clock tree, global
route and detailed route, at 8 threads. It was stopped during the antenna
repair that follows detailed routing, so it wrote no routed database and no
GDS, and no sign-off check was run on it. It decided the clock-tree settings
and showed the clock balance problem that the next runs must solve.

Clock tree. With the tree builder's insertion-delay balancing of the gated
branches, it added 614 delay buffers and stretched insertion to 5 to 7 ns, so
the tree is built with ``-no_insertion_delay``. The level-1 gates stay at the
root, each jitter-buffer SRAM takes its clock from its channel branch ahead of
its interface flops, and setup and hold are repaired at both corners after
the tree.

.. code-block:: text

   clock    corner  sinks    min_ns    max_ns   mean_ns   skew_ns
   clk_core slow   12077     0.254     4.651     3.184     4.397
   clk_core fast   12077     0.109     2.424     1.550     2.315
   PORT REGISTERS (limit 300 ps from the mean)
   clk_core slow     220     0.257     4.174     3.221     2.963  over
   g_channel\[6\].u_jb/u_sram.u_macro          76 slow      3.604     4.387     0.783

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns), slow
     - Hold WNS (ns), fast
     - Other
   * - after the tree, before repair
     - -1.115 / -362
     - -1.964
     -
   * - after the tree and repair
     - -1.371 / -53.0
     - -0.046
     - 1,891 hold buffers
   * - global route, before repair
     - -3.668 / -2,781
     - -0.393
     - no overflow, 16.4% of resources used
   * - global route, after repair
     - -0.303 / -39.8
     - +0.046
     - antenna violations 261 to 0
   * - detailed route
     -
     -
     - violations 22,338, 3,833, 3,339 ... 0 in 31 minutes

What it showed:

- The SRAMs lead their interface flops by 0.62 to 0.78 ns at the slow corner
  (0.27 to 0.35 ns fast), inside the planned 0.5 to 0.8 ns. Three SRAM clock
  pins broke the slew limit (0.60 to 0.67 ns against 0.38 ns); a buffer beside
  each SRAM clock pin cleared that in a tree-only rerun, with leads of 0.41 to
  0.65 ns.
- The gated branches and the trunk are about 2 ns apart at the slow corner.
  The port registers spread 2.96 ns from their mean against the 300 ps limit,
  and the level-1 enable flops sit 3 ns before the deepest sinks. Sign-off's
  clocks and port checks will fail until the trunk is balanced against the
  branches.
- Four root nets of the gated branches drive 16 loads, over the kit's fanout
  limit of 8.
- Setup repair strung about 50 rebuffer cells on one counter path; the route
  stage removes such strings before global routing.
- Shift-mode hold read -0.110 ns after the tree, at ``fill_level[1]``.

Not run: the ECO stage, the final views, any sign-off check.
