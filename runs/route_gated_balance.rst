Clock balance behind the gates
==============================

This run, ``route-gated-balance``, rebuilds the base outline from a clean
checkout at commit ``bc3c11c`` (RTL of commit ``18b73c0``, unchanged since), at
8 threads, with two changes in the clock stage against ``route-balanced``:

- a balance chain behind a clock gate goes on the gate's output, with a strong
  buffer driving the gate's former loads, so that it stops with the gate when
  the channel or unit is idle; a chain ahead of a gate would switch in idle;
- each SRAM whose measured lead lies outside 0.5 to 0.8 ns tries one other tap,
  chosen with a wire delay per um fitted to all eight measured leads, and keeps
  it only if the measured lead comes nearer the 0.65 ns target.

Placement: setup +0.009 ns at the slow corner, hold -0.468 ns before the tree
(7_summary report).

Clock tree
----------

.. code-block:: text

   clk_core: 16 clock nets split for fanout
   Balance round 1: 1045 cells
   Balance round 2: 548 cells
   clk_core after balance: arrivals 0.244 to 5.021 ns, quantiles 0.02 2.988, 0.5 3.428, 0.98 3.518 ns
   clk_apb after balance: arrivals 0.608 to 1.134 ns, quantiles 0.02 0.608, 0.5 1.126, 0.98 1.134 ns
   SRAM tap wire delay fitted: 0.497 ps/um

343 chains were placed after a gate and 774 ahead of a buffer. The SRAM leads
after the one retry (slow corner, estimated parasitics):

.. code-block:: text

   g_channel[1] 0.628   g_channel[2] 0.582   g_channel[3] 0.543   g_channel[5] 0.503
   g_channel[6] 0.587   g_channel[0] 0.363   g_channel[4] 0.933   g_channel[7] 0.251 ns

Five of eight are in the window, against three in ``route-balanced``. The
retry moved channel 0 from 0.363 to 1.050 ns and channel 7 from 0.235 to
0.251 ns (kept), and channel 4 from -0.721 to 0.933 ns (kept, nearer). The
fitted wire delay is a single figure for every tap, so a second retry or a
measured trial per tap is the next step for the three misses.

After the tree's repair: setup -0.145 ns (TNS -0.635), hold -0.649 ns, at an
SRAM write enable of channel 7, whose clock arrives late.

Routing
-------

.. code-block:: text

   global route before repair: worst slack max -0.107  tns max -0.328  worst slack min -0.606
   global route after repair:  worst slack max 0.072   tns max 0.000   worst slack min 0.024
   Global route overflow: 0
   [INFO DRT-0199]   Number of violations = 22522.   (first pass), then 0
   [INFO ANT-0002] Found 29 net violations.   then 1 and 0
   Design area 3711348 um^2 46% utilization.

Global route met both setup and hold after repair. Detailed routing converged
to no violations, and antenna repair left none.

ECO
---

With the routed database extracted (the platform's rules and the kit's cut
resistances), the ECO stage read setup -1.010 ns (TNS -3.669 ns), hold
-0.268 ns and 223 slew, capacitance and fanout violations; the worst setup
endpoint is a clock gate's enable in channel 7's jitter buffer. Its repair
inserted 24 design-rule buffers, resized 45 cells and put in 86 hold buffers
(hold +0.050 ns by its own estimate). Detailed routing then stopped at once on
``DRT-1010 Unsupported non-orthogonal wire`` on the nets that tie SRAM inputs
(``A_BM``, ``A_BIST_*``) to their tie cells. Decoding one such wire from the
routed database showed orthogonal segments; the extraction run in the same
session had rewritten them. The stage now extracts in a session of its own
(``flow/extract.tcl``) and reads the SPEF. With that, the ECO's detailed
routing went from 1,227 violations to 0 and antenna repair found none.

Final stage
-----------

The final stage streamed the GDS and extracted again (10_summary report):

.. code-block:: text

   worst slack max -0.327
   tns max -1.280
   worst slack min 0.003
   Design area 3713257 um^2 46% utilization.

While reading the SPEF, OpenSTA warned ``net clone_1_g_channel\[6\].u_jb/_2808_
not found``: the clock-stage clone of a leaf clock gate appeared again in this
run. Its source is still not found.
