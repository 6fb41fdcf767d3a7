Runs
====

One row per run that decided something. WNS and TNS are setup at the slow
corner (1.08 V, 125 C) with 5% derate and 0.3 ns uncertainty, hold is the worst
hold slack at the fast corner; both with ideal clocks before the clock tree.
Area is the core; utilization counts cells and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Core (um), utilization
   * - ``trial85`` .. ``trial43d``
     - 85 and 43 candidates
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - see the trial synthesis record
   * - ``place-repair-first``
     - 43 candidates
     - placement
     - -0.708
     - -78.5
     - -0.411
     - 
     - 
     - 3922 x 1966, 45.3%
   * - ``place-legalize-first``
     - 43 candidates
     - placement, global route
     - -0.279 (global route -0.864)
     - -0.95 (global route -206)
     - -0.411
     - 0
     - 
     - 3922 x 1966, 45.3%
   * - ``place-pipelined``
     - 43 candidates, pipelined control, slot address and counters
     - placement
     - +0.007
     - 0.000
     - -0.440
     - 
     - 
     - 3949 x 1977, 45.2%
   * - ``place-narrow``
     - as ``place-pipelined``
     - placement, narrow outline
     - +0.033
     - 0.000
     - -0.409
     - 
     - 
     - 3303 x 1977, 54.0%
   * - ``backend-first``
     - as ``place-legalize-first``
     - detailed route (antenna repair not finished)
     - -0.303 (global route)
     - -39.8 (global route)
     - +0.046
     - 0
     - 0 after detailed route
     - 3922 x 1966
   * - ``route-pipelined``
     - as ``place-pipelined``
     - detailed route, final views (extracted)
     - -2.136 (global route -0.168)
     - -151.3 (global route -0.267)
     - -0.184
     - 0
     - 0 (router)
     - 3949 x 1977
   * - ``route-balanced``
     - regional reset release (commit ``18b73c0``)
     - detailed route, ECO not finished (database lost with its machine)
     - -0.753 extracted (global route -0.158)
     - -4.845 extracted (global route -0.362)
     - -0.147 extracted
     - 0
     - 0 (router), 0 antenna
     - 4010 x 2007, 46%
   * - ``route-gated-balance``
     - as ``route-balanced``
     - ECO and final views (extracted); first ECO stopped on DRT-1010
     - -0.327 final (before ECO -1.010, global route +0.072)
     - -1.280 final (before ECO -3.669, global route 0.000)
     - +0.003 final (before ECO -0.268, global route +0.024)
     - 0
     - 0 (router), 0 antenna
     - 4010 x 2007, 46%
   * - ``route-shared-gates``
     - shared-unit gates (commit ``5f040c5``, frozen)
     - final views (extracted), one ECO round; sign-off groups but the decks
     - -0.448 final (before ECO -1.434, global route +0.043)
     - -0.715 final (before ECO -3.930, global route 0.000)
     - -0.094 final (before ECO -0.356, global route +0.041)
     - 0
     - 0 (router), 0 antenna
     - 4010 x 2007, 46%
   * - ``route-lead-trim``
     - as ``route-shared-gates``
     - final views, two ECO rounds, full ``signoff run`` (recorded)
     - -0.941 sign-off (final -0.253, before ECO -1.629, global route -0.066)
     - -47.16 sign-off (final -1.974, before ECO -3.432, global route -0.066)
     - -0.051 sign-off (final -0.008, before ECO -0.325, global route -0.049)
     - 0
     - 0 (router), 0 antenna; sign-off DRC in its record
     - 4010 x 2007, 46.1%
   * - ``eco-clock``
     - as ``route-shared-gates``
     - port buffers, sign-off's corner extraction, three ECO rounds with a clock pass; full ``signoff run`` (recorded)
     - +0.042 sign-off (final +0.042, before ECO -2.807, global route 0.000)
     - 0.000 sign-off (final 0.000, before ECO -29.837)
     - +0.021 sign-off (final +0.021, before ECO -0.297, global route -0.128)
     - 0
     - 0 (router), 0 antenna; sign-off DRC in its record
     - 4010 x 2007, 46.6%
   * - ``t0`` .. ``t6``
     - as ``route-shared-gates``
     - clock tree and balance on the placement of ``eco-clock``; clock-tree trials record
     - 
     - 
     - 
     - 
     - 
     - 4010 x 2007
   * - ``clean-base``
     - as ``route-shared-gates``
     - clean rebuild to GDS with a clock pass on global routes and four ECO rounds; full ``signoff run`` (not recorded)
     - sign-off pass (final +0.052, before ECO -2.306, global route -0.102)
     - sign-off pass (final 0.000, before ECO -37.815)
     - sign-off pass (final +0.044, before ECO -0.436, global route -0.031)
     - 0
     - 0 (router), 0 antenna; sign-off DRC in its record
     - 4010 x 2007, 46.0%
   * - ``clean-narrow``
     - as ``route-shared-gates``
     - narrow outline with the scripts of ``clean-base`` (6 threads from routing on): routed; second ECO round stopped on DPL-0036 in antenna repair (record)
     - -1.388 at the second ECO round's input (first -3.556, global route -0.043)
     - -7.711 at the second ECO round's input
     - -0.045 at the second ECO round's input
     - 0
     - 0 (router)
     - 3354 x 2007
   * - ``clean-narrow`` trial
     - as ``route-shared-gates``
     - clock stage with gate buffers, corner-scaled estimates and a second pass: routing stopped on DPL-0036 in the legalization after repair (record)
     - 
     - 
     - 
     - 
     - 
     - 3354 x 2007
   * - ``clean-base-2``
     - as ``route-shared-gates``
     - second clean rebuild; late round without a timing check: SIGNOFF FAIL on hold (19 endpoints), clock-pin slew (2 pins) and SRAM ``A_DIN`` slew (4 pins)
     - sign-off pass (+0.052)
     - sign-off pass (0.000)
     - sign-off -0.223 (slow corner)
     - 0
     - 0 (router), 0 antenna; sign-off DRC pass
     - 4010 x 2007, 46.1%
   * - ``clean-base-2`` final
     - as ``route-shared-gates``
     - the same build, fourth ECO round of commit ``bb035ae`` run again; full ``signoff run --record``: SIGNOFF PASS; own checks pass
     - sign-off pass (+0.051)
     - sign-off pass (0.000)
     - sign-off pass (+0.044)
     - 0
     - 0 (router), 0 antenna; sign-off DRC pass
     - 4010 x 2007, 46.1%
   * - ``narrow-channels``
     - as ``route-shared-gates``, netlist of ``clean-base-2``
     - narrow outline with 190 um pin channels and the clock stage's gate buffers, corner-scaled estimates and second pass (7 threads): routed and taken through four ECO rounds to GDS; SIGNOFF FAIL on hold (-0.007 ns at one port register), port skew (0.659 ns func, 0.996 shift) and clock-pin slew (175.9 ps); every own check passes (record)
     - sign-off +0.041 (global route +0.033)
     - sign-off 0.000
     - sign-off -0.007 (slow corner)
     - 0
     - 0 (router), 0 antenna; sign-off DRC pass
     - 3354 x 2007, 55.5%
   * - ``clean-base-3``
     - as ``route-shared-gates``, netlist of ``clean-base-2``
     - base outline beside ``narrow-channels`` with the same scripts (7 threads): four ECO rounds to GDS, fourth round's input +0.038 setup and +0.049 hold as extracted; its first sign-off run was stopped during DRC together with another run's processes and was started again (record); own checks pass (idle 11.43%, utilization 46.1%)
     - +0.038 at the fourth round's input (global route -0.191)
     - 0.000 there
     - +0.049 there
     - 0
     - 0 (router)
     - 4010 x 2007, 46.1%
   * - ``clean-base-3b``
     - as ``route-shared-gates``, netlist of ``clean-base-2``
     - ``clean-base-3`` with the late round of commit ``564a2af`` run again: SIGNOFF FAIL on one clock pin's slew (207.2 ps, ``g_channel[0].u_serializer/line_tx_data_reg``); port skew 0.358 ns func and 0.508 ns shift (record)
     - sign-off +0.046
     - sign-off 0.000
     - sign-off +0.049
     - 0
     - 0 (router), 0 antenna; sign-off DRC pass
     - 4010 x 2007, 46.1%
   * - ``narrow-late``
     - as ``route-shared-gates``, netlist of ``clean-base-2``
     - ``narrow-channels`` with the late round of commit ``564a2af`` run again: SIGNOFF FAIL on port skew (0.531 ns func, 0.663 ns shift) and clock-pin slew (174.9 ps, 3 pins); hold met (record)
     - sign-off +0.039
     - sign-off 0.000
     - sign-off +0.021
     - 0
     - 0 (router), 0 antenna; sign-off DRC pass
     - 3354 x 2007, 55.5%
   * - ``release-1``
     - as ``route-shared-gates``, frozen RTL synthesized again
     - ``make signoff`` of both outlines, the fourth round with driver copies and stronger buffers (commit ``2df15b2``): base SIGNOFF FAIL on setup (-0.112 ns, 4 endpoints at a jitter-buffer clock gate), port skew 0.586 ns and clock-pin slew 243.2 ps; narrow SIGNOFF OPEN on port skew 0.686 ns and slew 174.9 ps (record of the release runs)
     - sign-off -0.112 base, +0.039 narrow
     - 
     - sign-off +0.041 base, +0.021 narrow
     - 0
     - 0 (router), 0 antenna; sign-off DRC pass
     - 4010 x 2007, 46.1%; 3354 x 2007, 55.5%
   * - ``release-2``
     - as ``route-shared-gates``, frozen RTL synthesized again
     - ``make signoff`` at commit ``999412a`` (the fourth round of commit ``564a2af`` again) on ``release-1``'s build up to the third round; lost with the machine during its sign-off runs, no figure read (record of the release runs)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``release-3``
     - as ``route-shared-gates``, frozen RTL synthesized again
     - ``make signoff`` from a clean clone of commit ``51eaac9``; the base outline's fourth round, which now repairs setup left by the third, went on at commit ``5f03afa`` (sizing only) after RSZ-0074: base SIGNOFF FAIL on port skew 0.561 ns (func) and an emptied pending row, OPEN with the rows of commit ``ff6c6e8``; narrow SIGNOFF OPEN with the figures of ``narrow-late``; own checks and views of both pass (record of the release runs)
     - sign-off +0.051 base, +0.039 narrow
     - 
     - sign-off +0.045 base, +0.021 narrow
     - 0
     - 0 (router), 0 antenna; sign-off DRC pass
     - 4010 x 2007, 46.15%; 3354 x 2007, 55.50%
   * - ``release-4``
     - as ``route-shared-gates``, frozen RTL synthesized again
     - ``make signoff`` from a clean clone of commit ``7392a2c``, the fourth round of commit ``9d99d8f`` (single-register moves); placement did not repeat ``release-3``: base setup -0.335 ns and clock-pin slew 344.5 ps, sign-off killed for memory before its layout checks; narrow SIGNOFF FAIL on fanout 9 and slew 170.6 ps; port skew passes in both; own checks and views of both pass (record of the release runs)
     - sign-off -0.335 base, narrow met
     - -1.528 base (8 endpoints)
     - met in both
     - 0
     - 0 (router); narrow sign-off DRC pass, base not reported
     - 4010 x 2007, 46.1%; 3354 x 2007, 55.4%
   * - ``release-5``
     - as ``route-shared-gates``, frozen RTL synthesized again
     - ``make signoff`` from a clean clone of commit ``ac13ca5`` (floorplan order fixed, sign-offs one after the other), brought to ``54f0f88`` before the fourth round (fanout split, new buffers sized, clones, fallback moves); narrow SIGNOFF FAIL on shift port skew 0.640 ns and slew 160.2 ps (and the stale fanout row), own checks and views pass, run by hand on the release's database; base fourth round crashed in OpenROAD's antenna repair, no base figures read (record of the release runs)
     - narrow +0.037
     - narrow 0
     - narrow +0.044
     - 0
     - narrow 0 (router), sign-off DRC pass
     - 3354 x 2007, 55.43%
   * - ``release-6``
     - as ``route-shared-gates``, frozen RTL synthesized again
     - ``make signoff`` from a clean clone of commit ``1d81ec8`` (each outline on its own line, sign-offs kept apart by a lock), brought to ``81a9722`` before the fourth rounds (late units moved together, slow-pin bound 0.16 ns for late-register edits, base pending rows taken out): base SIGNOFF PASS (29 passed); narrow SIGNOFF FAIL on port skew 0.527 ns in func (one register, under its pending row) and the stale pending row for slew (143.3 ps, passes); own checks, views and pin comparison of both pass (record of the release runs)
     - sign-off +0.045 base, +0.048 narrow
     - 
     - sign-off +0.048 base, +0.034 narrow
     - 0
     - 0 (router), 0 antenna; sign-off DRC pass in both
     - 4010 x 2007, 46.13%; 3354 x 2007, 55.39%
   * - ``corr-platform-*``, ``corr-fit-*``
     - ``release-6``'s routed databases
     - wire estimates at placement and global route against the first ECO round's extraction, with the platform's figures and with the fit of commit ``c6be78d``: WNS gap 1.573 ns (base) and 2.070 ns (narrow) before, 0.274 and 0.387 after; clock arrivals off by 220 and 159 ps (placement) and 327 and 182 ps (global route) at the 95th percentile after (record of the wire estimates)
     - extracted -1.588 base, -2.060 narrow
     - 
     - 
     - 
     - 
     - 
   * - ``repeat-base-1``, ``-2``, ``repeat-narrow-1``, ``-2``
     - as ``release-6``
     - placement stage twice per outline from ``release-6``'s legalized databases, 3 threads, cells mirrored in name order instead of by ``optimize_mirroring``: the two runs of each outline wrote the same database (record of repeatable builds)
     - +0.066 base, +0.003 narrow
     - 0.000
     - -0.370 base, -0.477 narrow
     - 
     - 
     - 4010 x 2007, 44%; 3354 x 2007, 52%
   * - ``trunk-1`` .. ``trunk-9``, ``trunk-int``
     - as ``release-6``
     - clock stage, clock pass on global routes and global route with the matched trunk and gate copies; ``trunk-1`` to ``-6`` on ``release-6``'s placements (``-1``, ``-2`` on the platform's wire figures), ``trunk-int`` built from the floorplan with the fitted figures, own mirroring and the narrow floorplan (base routed to the first ECO round), ``trunk-7`` to ``-9`` on its placements; ``trunk-9``: port registers within 0.096 ns (base) and 0.156 ns (narrow) of the mean at the clock stage, clock-pin slew 118.1 and 83.1 ps typical, no skew cell on global routes (record of the clock trunk)
     - global route after repair, ``trunk-9``: -0.089 base, -0.268 narrow
     - 
     - +0.049 base, +0.050 narrow
     - 0
     - 
     - 4010 x 2007; 3354 x 2007
   * - ``floor-maps``
     - as ``release-6``
     - density and global-route maps of ``release-6``'s placed and clock-stage databases, both outlines: the narrow lower pin channel at 0.61 of its rows (densest 50 um window 0.87), the centre's lower half at 0.54 (base 0.38), the east band at 3% (record of the narrow floorplan runs)
     - 
     - 
     - 
     - 0
     - 
     - 3354 x 2007
   * - ``floor-channels``, ``floor-east``, ``floor-gap-east``
     - as ``release-6``
     - narrow floorplan trials through placement and global routing (230 um pin channels; east band 150 um; east band 70 um with columns 150 um apart); not kept (record)
     - +0.039, -0.010, +0.020 (global route -0.450, -0.101, -0.398)
     - 0, -0.070, 0
     - -0.519, -0.570, -0.418
     - 0
     - 
     - 3354 x 2007, 52.2% placed
   * - ``floor-control``
     - as ``release-6``
     - narrow outline placed again with ``release-6``'s scripts: a few cells mirrored otherwise, every placement and global-route figure the same (record)
     - +0.004 (global route -0.333)
     - 0.000 (global route -1.359)
     - -0.477
     - 0
     - 
     - 3354 x 2007, 52.2% placed
   * - ``floor-gap``
     - as ``release-6``
     - narrow outline with 230 um pin channels, columns 150 um apart and a 150 um east band, through placement, global routing, the clock stages (``8_cts``, ``8_clock``) and routing (``floor-gap-clock``): lower channel 0.49 (densest window 0.66), floorplan check and pin comparison pass; 540 more hold buffers than ``release-6`` at the clock tree; after repair at global route -0.084 ns at one endpoint, largest legalization move 49 um (release-6 408 um); routed with no router or antenna violation at 55.12%; no ECO round or sign-off (record)
     - +0.064 (global route -0.094)
     - 0.000 (global route -0.258)
     - -0.441
     - 0
     - 
     - 3354 x 2007, 52.2% placed, 55.12% routed
   * - ``trunk-2-final``
     - as ``release-6``
     - ``trunk-2``'s tree routed and taken through the four ECO rounds and the final stage in both outlines on ``release-6``'s placements; the ``signoff`` command's ``slack`` and ``clocks`` checks alone, through a scratch configuration with the project's limits, pass in both: port skew 0.325 and 0.412 ns (base, func and shift), 0.333 ns (narrow, both), slew 119.4 and 91.9 ps (record of the clock trunk); not a sign-off
     - +0.055 base, +0.065 narrow
     - 
     - +0.049 base, +0.051 narrow
     - 
     - 
     - 4010 x 2007; 3354 x 2007
   * - ``release-7``
     - window's half range and DS3 AIS order mended (commit ``f4dd7bb``)
     - clean clone of commit ``f4dd7bb``, both outlines through four ECO rounds with the clock trunk (no setup repair needed at the first extracted round, no skew cell), brought to ``e580965`` for sign-off: narrow SIGNOFF PASS (29 passed) but 54.38% utilization against 55% +- 0.5; base failed sign-off on SRAM ``A_DIN`` slew (0.859 ns against 0.595), then took a fifth round and SRAM pin buffers (commit ``67f1257``) on the same build: base SIGNOFF PASS (29 passed) (record of the release runs)
     - global route after repair +0.001 base, -0.094 narrow; sign-off +0.069 base, +0.189 narrow
     - 
     - sign-off +0.050 base, +0.037 narrow
     - 0
     - 0 (router), 0 antenna; sign-off DRC pass in both
     - 4010 x 2007, 45.67%; 3354 x 2007, 54.38%
   * - ``release-8``
     - as ``release-7``
     - clean clone of commit ``adbc36f`` (narrow core 3,315.84 um), narrow outline alone, brought to ``12b8855`` for the fifth round and the SRAM pin buffers: utilization 55.0%, narrow SIGNOFF PASS (29 passed); pin comparison with ``release-7``'s base passes (record of the release runs)
     - global route after repair +0.002; sign-off +0.109
     - 
     - sign-off +0.050
     - 0
     - 0 (router), 0 antenna; sign-off DRC pass
     - 3316 x 2007, 54.99%
   * - ``release-9``
     - as ``release-7``
     - clean build of commit ``eadc1b0`` (diodes at the SRAM edges), both outlines side by side with 7 threads; stopped in the ECO rounds (base in its second, narrow in its third); the strict antenna check of the routed stage's GDS: base no gate over the limit, narrow 10 gates on two nets away from the SRAMs (record of the release runs); not a sign-off
     - global route after repair -0.234 base, -0.093 narrow; routed stage, extracted: -0.292 base, +0.339 narrow
     - 
     - routed stage, extracted: -0.022 base, -0.037 narrow
     - 0
     - 0 (router); OpenROAD antenna check: narrow 2 nets after three repair rounds
     - 4010 x 2007; 3316 x 2007
   * - ``release-10``
     - as ``release-7``
     - ``release-9``'s build continued at commit ``318e9d8`` (its stages through the base's first and the narrow's second ECO round kept, their inputs unchanged): all ECO rounds, the diode round, the last antenna round at lowered limits, final layouts; both outlines SIGNOFF PASS (29 passed); base idle power 15.96% (miss), narrow idle power not measured (the check stopped in OpenSTA); views miss on the APB ports; pin comparison passes; strict antenna check of both final GDS: 0 gates over the limit (record of the release runs)
     - sign-off +0.033 base, +0.378 narrow
     - 
     - sign-off +0.049 base, +0.051 narrow
     - 0
     - 0 (router), 0 antenna; sign-off DRC pass in both; strict antenna check 0 gates in both
     - 4010 x 2007, 45.91%; 3315 x 2007, 55.25%
