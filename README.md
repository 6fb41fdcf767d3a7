# Cirque-CEP

Cirque-CEP is the eight-channel DS3/E3 circuit-emulation-over-packet engine of a
multiservice edge chip, in IHP SG13G2 at 100 MHz. Each channel is framed (DS3
C-bit parity or E3 G.751), cut into packets of one M-subframe or two
quarter-frames and queued on a 32-bit egress stream. Packets from the 32-bit
ingress stream are checked for sequence, held in a jitter buffer per channel
and played out bit by bit on the line neighbor's request. It is one flat block
with nine SRAM macros (eight 1024x64 jitter buffers, one 512x32 egress buffer),
to be closed in a base outline and again in a narrower one.

![Routed base outline, run clean-base-2](runs/base_route.png)

The documents in `doc/` are the plan (the specification, with its floorplan
and clocking), the interface note (what is seen at the ports and registers),
the design review, the reference model and slot-protocol check, and the
integration notes. `runs/` holds the table of runs and a record of each run
that decided something.

## Status

The base outline is **signed off**: its second clean rebuild (run
`clean-base-2`) gives `SIGNOFF PASS cirque_cep-base: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record`, with an empty pending
list, and its figures are recorded in `runs/signoff.csv`. Setup and hold
pass in both modes at every corner; port-register skew passes with little
to spare (0.496 ns against 0.5 in func, 0.573 against 0.6 in shift).

The narrow outline is **not signed off**. Run `narrow-channels` (wider pin
channels, a buffer beside slow clock gates, corner-scaled estimates and a
second clock pass) takes it to GDS, and run `narrow-late` runs its fourth
ECO round again with the late round of commit `564a2af`. Its full sign-off
run gives `SIGNOFF FAIL cirque_cep-narrow (not signed off): 28 passed;
failed: clocks`: port-register skew is 0.531 ns in func and 0.663 ns in
shift, and three clock pins read 174.9 ps. Setup, hold, DRC, LVS and IR drop
pass, and the views of both outlines and the pin comparison pass
(`runs/narrow_channels.rst`). Its misses stand in `signoff/pending`.

Run `release-1` (`make signoff` of both outlines, `runs/release.rst`)
tried driver copies and stronger buffers in the fourth ECO round; both
outlines came out worse once extracted, and the change was taken back. The
same run showed a setup miss on the rebuilt base outline, -0.112 ns at a
jitter-buffer clock gate's enable, which the third ECO round leaves.

Release 1.0 is not made: `make signoff` now builds both outlines side by
side, but no run of it from a clean checkout has been made with the current
scripts, which changed the clock stage for both outlines after
`clean-base-2`.

The RTL is **frozen at commit `5f040c5`**; from then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit.
Figures below come from run `clean-base-2`: the frozen RTL rebuilt by
`make signoff` from an empty build folder, 8 threads, with the flow scripts
of commit `6310cdb` up to the third ECO round (unchanged since) and the
fourth round of commit `bb035ae`, which `make signoff` ran again from that
round on after each change to it; then the full `signoff run --record` and
the own checks, with the configuration of commit `1d9f97c`. A row that names
another run comes from that run. The record is `runs/clean_base_2.rst`.
The narrow rows come from runs `narrow-channels` (the flow scripts of commit
`c08eaa0`, 7 threads, the netlist of `clean-base-2`) and `narrow-late` (the
same build, its fourth ECO round run again with the late round of commit
`564a2af`), recorded in `runs/narrow_channels.rst`.

The sign-off runs leave out the kit's extra DRC rules (the extra NWell and
latch-up decks), as a release of over 10,000 cells does: on this 8.2 mm2 die
they ran for more than three hours without ending (run `route-lead-trim`),
and sign-off prints on every run that they were not run. The kit's main deck
runs in full.

The base outline is placed with a buffer at each port, the SRAM read-data
registers in front of their pins and shared tie cells; its clock tree is
built with each gate's subtree counted, balanced by a flow stage, and
balanced again on global routes; it is routed with no router or antenna
violation, taken through four scripted ECO rounds on the routed database
(three that mend the clock tree as extracted and repair design rules and
timing, the last of them by sizing only, and one that repairs design rules
again and moves, resizes or splits clock cells where an estimate before and
after the edit shows that it helps without costing hold or setup) and
streamed to GDS.

The block is one level: there are no partitions, so the flat timing that
`signoff` reports is the level's own timing.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Egress stream peak | 100% | 100% | bench `burst` |
| Ingress stream peak | 100% | 100% | bench `burst` |
| Eight-DS3 stream load | at most 15% | 12.11% | bench `workload` |
| Transmit bit after request | at most 4 cycles | 3 cycles, asserted on every request | every bench run |
| Bench, coverage, mutants | pass | pass: bench 16 of 16, lines 99.9%, branches 99.5%, mutants 2 of 2 (30 of 30 with the gate bench; 93.3% by the design's bench alone) | sign-off of `clean-base-2` |
| Gate simulation, equivalence, structure, crossings | pass | pass: 24 of 24, 6 of 6, 7 of 7, 11 of 11 | sign-off of `clean-base-2` |
| Instances | about 32,000 | 54,606 cells after synthesis (43 candidates); 73,970 placed in the final layout, macros and fill left out | sign-off of `clean-base-2` |
| Setup and hold, every mode and corner, extracted | met | pass (slack 39 of 39): setup +0.051 ns (func, slow), hold +0.044 ns (fast) | sign-off of `clean-base-2` |
| Skew at port registers | 0.5 ns func, 0.6 ns shift | pass: 0.496 ns func (`u_ingress/rx_data[8]_reg`), 0.573 ns shift, slow corner | sign-off of `clean-base-2` |
| Clock-pin slew, typical | at most 150 ps | pass: 134.0 ps | sign-off of `clean-base-2` |
| Slew, capacitance, fanout | clean | pass: worst slew 0.552 ns against 0.595 (an SRAM input, slow), capacitance and fanout with room | sign-off of `clean-base-2` |
| Clock insertion, clk_core | balanced | slow 3.196 to 4.080 ns (mean 3.507), fast 1.326 to 1.832 ns (mean 1.467), extracted | own clock report on `clean-base-2` |
| Routing, antennas | no violation | overflow 0; 0 router and 0 antenna violations after each ECO round; sign-off routing and antenna pass | `clean-base-2` |
| Useful skew at the jitter buffers | 0.5 to 0.8 ns lead, slow | 8 of 8 after extraction: 0.576 to 0.747 ns | own clock report on `clean-base-2` |
| Base utilization | 46% | 46.1% of the core in cells and macros | sign-off of `clean-base-2` |
| Scan | eight equal chains, shift through each | 1,587 to 1,588 flops, traced in the final database; shift simulation passes every chain and level-1 gate | own checks on `clean-base-2` |
| Four-state outputs after reset | none unknown | pass: 400 cycles, 0 unknown samples | own check on `clean-base-2` |
| Idle power ratio | at most 15% | 10.44% (3.592 of 34.393 mW) at the typical corner with sign-off's extraction | own check on `clean-base-2` |
| Gated flops | at least 85% | 98.35% (12,493 of 12,702) | own check on `clean-base-2` |
| Static IR drop | at most 2% per rail (block share) | pass: 0.35% | sign-off of `clean-base-2` |
| DRC, LVS | clean | DRC pass (3 of 3, main deck; the extra rules not run, see above); LVS 11 of 11 | sign-off of `clean-base-2` |
| Narrow outline at 55% | signed off | not signed off: SIGNOFF FAIL on port skew (0.531 ns func, 0.663 ns shift) and clock-pin slew (174.9 ps, 3 pins); setup +0.039 ns, hold +0.021 ns, DRC, LVS pass | `narrow-late` |
| Narrow outline, own checks | pass | utilization 55.5% (bound 55.5), idle 12.15% (4.214 of 34.672 mW), 98.35% gated, scan shift and four-state pass, no clock net over 8 loads; sign-off IR 0.35% | `narrow-late` |
| Pins between outlines | west, north, south unmoved | 0 of 223 moved; 84 east pins moved 656.16 um with the edge, same order and layer, on final databases and abstracts | `clean-base-2` against `narrow-channels` |
| Hand-off views | built and read back | both outlines: GDS, LEF, Liberty (worst gap 37.9 and 38.9 ps, tolerance 40), netlist, SPEF, SDC (within 1.0 and 1.5 ps) | `clean-base-2`, `narrow-channels` |

Outline. The base core is 4,009.9 x 2,007.2 um and the die 4,033.1 x
2,029.9 um (8.19 mm2), sized at 46% and 2:1 from the cell and macro area of
run `route-pipelined`; the narrow core keeps the height at 3,353.8 um width
(55%). The plan's floorplan section gives the derivation. The final layout
of `clean-base-2` fills 46.1% of the base core; `eco-clock` filled 46.6%, and
the shared tie cells and the smaller clock ECO took the difference.

What is closed: the specification, the reference model and its tests, the
Murphi models of the slot protocol, the whole RTL at full size (frozen), the
design's bench and the gate bench, with coverage and mutants in CI, the flow
to GDS with its own checks and four ECO rounds, the supply feed points, idle
power and clock gating, scan, routing, the hand-off views and their
read-back (`make views` on both outlines), the pin comparison between the
outlines, and the base outline's sign-off.

What is open:

- the narrow outline's sign-off: 5 ingress port registers and 6 registers
  in all (channel 4's reset stage among them) remain late after the late
  round, whose moves stop where hold would break, and three clock pins are
  slow on a net that spans channel 5's jitter buffer and line slice. The
  cause is delay cells and buffers of the clock passes that read early on
  estimates and late once extracted (`runs/narrow_channels.rst`). Its
  utilization, 55.50%, is at the edge of its 55% +- 0.5 bound;
- release 1.0: one `make signoff` of both outlines from a clean checkout,
  with the views and the pin comparison, must end with both signed off;
- the base outline rebuilt with the current scripts (run `clean-base-3b`)
  misses sign-off on one clock pin, 207.2 ps against 150 at
  `g_channel[0].u_serializer/line_tx_data_reg`, on a buffer of the clock
  pass that drives the serializers of channels 0 and 4; the late round's
  edits there would have broken hold. Its port skew improved to 0.358 ns in
  func and 0.508 ns in shift. The base sign-off above stands for the
  scripts of `clean-base-2`;
- the base outline's port-register skew passes by 4 ps in func; the late
  round could not move the ingress registers further without breaking hold.

Known weaknesses, found by reasoning or by the checks and not yet mended:
the three mutants that survived the design's bench (the counters' hold
count compare, the register request inverted in the counters' activity, and
a sequencer's `clock_enable` left without a reset) are now caught only by
the gate bench, which reads the level-1 gates' enables in the netlist;
sign-off counts the design's own bench alone at a release, where mutants
stand at 93.3% (all) and 95.0% (control); the Liberty models of the views
leave out the 5% derate on input constraints, since OpenSTA writes the model
without it (integration notes); the RTL does not compile in Icarus (an
unpacked localparam array, a variable part-select), so the four-state check
runs on the netlist only; `pkt_tx_data` has no reset and is judged only
while `pkt_tx_valid` is high. The block has 54,606 cells where the
requirements estimated about 32,000; no accepted setting of
`FRAMER_CANDIDATES` brings it near that (trial synthesis record). The ECO
accepts one fault of OpenROAD 26Q2, a crash with signal 11 in
`GlobalRouter::endIncremental` as a round's script exits, and only when the
round has written its database and DEF, read both back and written its
completion marker.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it counts as signed off. It also needs
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, the IHP SG13G2 kit (`$PDK_ROOT`) and,
for `make model` only, Rumur.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI test: model tests, `signoff --only lock,design,bench,coverage,mutants` (the design's bench and the gate bench), and beside it the flow through legalized global placement with the database, floorplan and early checks |
| `make bench` | `signoff --only lock,design,bench` |
| `make vectors` | writes the bench vectors in `tb/vectors` from the reference model |
| `make model` | runs the Murphi models of the slot protocol (not in CI) |
| `make place` | synthesis and the flow through placement (`OUTLINE=base` or `narrow`, `THREADS=8`) |
| `make check` | floorplan and scan check of the placed design |
| `make early` | `signoff --early` on the placed database |
| `make route`, `make final` | clock tree, a clock pass on global routes, and routing; four ECO rounds on the routed database (three with a clock pass, the last for design rules, late registers and slow clock pins); final database, netlist, GDS and picture |
| `make power-sources` | writes `signoff/power_$OUTLINE.toml`, the supply feed points, from the final database (a generated, committed file) |
| `make signoff` | from a clean checkout: synthesis once, then both outlines side by side (7 threads each, logs in `build/signoff_base.log` and `build/signoff_narrow.log`), each through the flow to GDS, the feed points, the full `signoff run` and the own checks; then the views of both and the pin comparison |
| `make signoff-outline` | the same for `OUTLINE` alone |
| `make own-checks` | four-state outputs after reset (Icarus), scan shift through every chain, idle power and gated flops, final floorplan, clock report |
| `make own-check-cases` | the bad cases of the own checks, each of which must fail |
| `make clock-check-case` | the clock report on a copy of the final database with one clock net over 8 loads, which must fail |
| `make flow-compare-pins` | pin comparison of the two placed outlines |
| `make views` | the hand-off views of `OUTLINE` from its final database (GDS, abstract LEF, Liberty at three corners, netlist, SPEF, SDC per mode), each read back by the tool that uses it |
| `make views-check-cases`, `make views-compare-pins-cases` | the bad cases of the view read-back and of the pin comparison, each of which must fail |
| `make views-compare-pins` | pin comparison of both outlines' final databases and abstracts |

Each flow stage reruns only when the content of its inputs changes.
