Wire estimates against extraction
=================================

Every stage that estimates wire read the platform's RC figures, fitted on
small designs: Metal5 at 0.086 fF/um, Metal1 with no capacitance, Metal2 to
Metal4 at 0.6 to 2.5 ohm/um with 2 ohm cuts. Run ``release-6`` showed
the cost. Its first ECO round read setup 1.588 ns (base) and 2.060 ns
(narrow) below zero on the extraction of the routed database, where global
route had predicted -0.011 and +0.011 ns after its repair.

We fitted the layer figures to this block and measured the estimates
against extraction on ``release-6``'s routed databases. The measurements
are at the slow corner, on ``9_route.odb`` of each outline with the first
ECO round's extraction of it (``9_eco_input.spef``, read as sign-off scales
it). Each measurement ran ``flow/correlate.tcl`` with 3 threads. The flow itself has not
been run with the new figures.

Fit
---

``flow/fit_layer_rc.py`` reads each net's routed length by layer from the
database's wires and its total capacitance and resistor sum from the
nominal extraction. The kit's cut resistances (20 ohm on Via1 to Via4) are
taken out of the resistance. Each layer's figures then come from a weighted
least-squares fit with no negative term, and each row is weighted by
1/sqrt(length), since a net's departure from the per-layer sum grows with
its length. Clock nets (signal type CLOCK, 8,198 base and 10,088 narrow) and
signal nets are fitted apart, and all nets together for ``set_layer_rc``.
The router leaves no wire on Metal1, so Metal1 takes Metal2's figures.

Capacitance in fF/um and resistance in ohm/um, all nets:

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform C
     - Fit C, both
     - Fit C, base
     - Fit C, narrow
     - Platform R
     - Fit R, both
   * - Metal2
     - 0.169
     - 0.145
     - 0.145
     - 0.145
     - 2.54
     - 0.458
   * - Metal3
     - 0.183
     - 0.177
     - 0.176
     - 0.177
     - 1.54
     - 0.448
   * - Metal4
     - 0.166
     - 0.149
     - 0.143
     - 0.153
     - 0.63
     - 0.436
   * - Metal5
     - 0.086
     - 0.179
     - 0.179
     - 0.180
     - 0.68
     - 0.441
   * - TopMetal1
     - (LEF)
     - 0.116
     - 0.116
     - 0.116
     - (LEF)
     - 0.012

- The cuts carry 82% of the routed resistance (2.05 ohm per routed um). The
  platform's wire resistance had taken them in at 2 ohm per cut.
- The per-layer sums miss single nets by 21% of their capacitance (root
  mean square over the net totals) and 2% of their resistance. The spread
  is the coupling to neighbours, which a per-layer figure cannot follow.
  On the base outline's signal nets, capacitance per routed um is 0.156 to
  0.174 fF in every length class from 1 um to over 1 mm, so no per-pin term
  was needed.
- Clock nets run more on Metal3 and Metal5 (41% and 25% of their length)
  than signal nets (34% and 24%).

``load_stage`` sets each layer from the fit of all nets, and the placement
wire of each kind at its own layer mix: 0.441 ohm/um and 0.164 fF/um for
signals, 0.444 ohm/um and 0.168 fF/um for clocks. Capacitance is scaled
1.12 at the slow corner and 0.88 at the fast one, as sign-off scales its
extraction. The cuts keep the kit's figures.

The placement wire leaves the cuts out. Spread over each um at the routed
design's count (2.4 ohm/um for clocks), they made the placement estimate
of clock arrivals 455 ps late on average and 776 ps at the 95th percentile
on the base outline (run ``trial-cuts``).

Clock pass on global routes
---------------------------

The clock pass (``flow/clock_route.tcl``) writes its global-route
estimates to SPEF in a session of its own, one file per corner, and scaled
each file's capacitance by 1.12 or 0.88 before reading it. The platform's
figures carry no corner, so the two files were the same. With the scale in
``load_stage`` each file already carries its corner, and the pass now reads
them as written (``read_corner_spefs``). Scaling them again would have read
the slow corner at 1.25 times nominal.

Correlation
-----------

Estimate less extraction: clock arrivals of the clk_core registers in ps,
slack at the 200 worst extracted setup endpoints in ns (mean of the signed
errors, 95th percentile of the absolute ones). The aims are 50 ps for the
arrivals and 0.3 ns for the WNS gap. Runs ``corr-platform-base`` and
``corr-platform-narrow`` read the flow of commit ``d6151f1``. Runs
``corr-fit-base`` and ``corr-fit-narrow`` read the fit of both outlines,
and ``corr-fit-narrow-on-base`` and ``corr-fit-base-on-narrow`` read the
fit of the other outline alone.

Base outline (12,520 registers):

.. list-table::
   :header-rows: 1

   * - Figure
     - Platform
     - Fit of both
     - Fit of narrow
   * - arrivals, placement (mean, p95)
     - 207.6, 430.7
     - 73.1, 220.1
     - 75.9, 223.2
   * - arrivals, global route (mean, p95)
     - 81.0, 238.4
     - 191.5, 326.9
     - 200.4, 340.3
   * - endpoint slack, global route (mean, p95)
     - 0.760, 1.925
     - -0.189, 0.755
     - -0.226, 0.775
   * - WNS global route, extracted
     - -0.015, -1.588
     - -1.314, -1.588
     - -1.361, -1.588
   * - WNS gap
     - 1.573
     - **0.274**
     - 0.227

Narrow outline (12,634 registers):

.. list-table::
   :header-rows: 1

   * - Figure
     - Platform
     - Fit of both
     - Fit of base
   * - arrivals, placement (mean, p95)
     - 138.4, 338.5
     - 1.9, 159.4
     - -0.6, 162.0
   * - arrivals, global route (mean, p95)
     - 22.7, 268.2
     - 100.2, 181.7
     - 90.2, 173.6
   * - endpoint slack, global route (mean, p95)
     - 1.564, 2.839
     - 0.023, 0.453
     - 0.055, 0.450
   * - WNS global route, extracted
     - 0.011, -2.060
     - -1.673, -2.060
     - -1.635, -2.060
   * - WNS gap
     - 2.070
     - 0.387
     - 0.425

- The WNS gap falls from 1.6 and 2.1 ns to 0.27 and 0.39 ns. Global route
  now reads the worst endpoints within 0.19 ns on average, where it read
  them 0.76 and 1.56 ns too good.
- The fit carries over. A fit of one outline measured on the other lands
  within 14 ps (arrivals) and 0.05 ns (WNS gap) of the fit of both.
- Placement estimates of clock arrivals move from 208 and 138 ps late on
  average to 73 and 2 ps. The tree is built on these.

``make backend-correlate`` gave the same figures to the last digit on both
outlines with the fit of both (runs ``correlate-make-base`` and
``correlate-make-narrow``), and fails on both, on the arrivals and on the
narrow outline's WNS gap. ``make backend-correlate-case`` (an extraction of
one net) fails as it must, with 72,808 of 72,831 nets unannotated.

What is not met
---------------

Neither aim for the clock arrivals is met: the 95th percentile stays at
159 to 220 ps on placement estimates and 182 to 327 ps on global routes.
On the base outline global route reads the arrivals worse than the platform
did (327 against 238 ps). The platform's errors there cancelled: wire
resistance five times too high against Metal5 capacitance at half.

Global route overestimates short nets. Its capacitance of the base clock
nets against their extraction, both written to SPEF with the fit of both
outlines at the slow corner (run ``estimate-spef-base``), as the ratio of
the summed capacitance by routed length:

.. list-table::
   :header-rows: 1

   * - Routed length
     - Nets
     - Global route
     - Placement
   * - under 20 um
     - 3,340
     - 1.69
     - 1.00
   * - 20 to 50 um
     - 1,353
     - 1.33
     - 1.01
   * - 100 to 200 um
     - 1,183
     - 1.09
     - 0.96
   * - over 500 um
     - 271
     - 1.08
     - 1.01

The excess falls with length as a fixed length per pin would. The cause
inside the estimator was not looked for. The leaf nets of the tree are
short, so global route reads their registers late.

Scaling every layer down by the mean excess (1/1.135, run
``trial-global-scale``, base) brought the arrivals to 70 ps mean and 202 ps
at the 95th percentile, but left the WNS gap at 1.126 ns, so the fit is
kept as it is. Setting Metal1's capacitance to nothing changed none of the
global-route totals (run ``trial-metal1``). What remains once the mean
error is taken out, 147 ps (global route) and 180 ps (placement) at the
95th percentile on the base, varies from branch to branch.

The narrow outline's WNS gap (0.387 ns) is 0.087 ns over its aim.

Not run or not checked:

- The flow with the new figures. Placement repair, the tree, the clock
  pass, routing and the ECO rounds will build differently. The stage stamps
  hash the fit, so both outlines run again from the floorplan on. What the
  new figures do to closure is not known.
- The clock pass itself. Its estimate script alone was run on
  ``release-6``'s ``8_clock.odb`` (base, run ``estimate-corners``), and
  every net of the slow file reads 1.2727 times the fast file's
  capacitance, which is 1.12/0.88.
- ``flow/shift_hold.tcl`` now reads the fit and the kit's cuts, and was not
  run.
- One net of the base extraction does not reach the timer:
  ``clone_1_g_channel[6].u_jb/_2808_`` (a cloned clock gate's output) is
  named with escaped brackets in the SPEF and not found. The ECO rounds
  read the same file, so its registers read no wire there either. It was
  not looked into.
