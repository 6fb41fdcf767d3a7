# Cirque-CEP

Cirque-CEP is the eight-channel DS3/E3 circuit-emulation-over-packet engine of a
multiservice edge chip, in IHP SG13G2 at 100 MHz. Each channel is framed (DS3
C-bit parity or E3 G.751), cut into packets of one M-subframe or two
quarter-frames and queued on a 32-bit egress stream. Packets from the 32-bit
ingress stream are checked for sequence, held in a jitter buffer per channel
and played out bit by bit on the line neighbor's request. It is one flat block
with nine SRAM macros (eight 1024x64 jitter buffers, one 512x32 egress buffer),
to be closed in a base outline and again in a narrower one.

![Routed base outline, run release-6](runs/release6_base_route.png)

The documents in `doc/` are the plan (the specification, with its floorplan
and clocking), the interface note (what is seen at the ports and registers),
the design review, the reference model and slot-protocol check, and the
integration notes. `runs/` holds the table of runs and a record of each run
that decided something.

## Status

Release 1.0 is run `release-6`: `make signoff` of both outlines from a
clean clone of commit `1d81ec8`, brought to commit `81a9722` before either
outline's fourth ECO round (`runs/release.rst`). Its figures are in the
table below.

- **Base outline: signed off.** `SIGNOFF PASS cirque_cep-base: 29 passed`,
  with the limits of the specification. Setup +0.045 ns, hold +0.048 ns,
  port skew 0.422 ns in func and 0.529 ns in shift, clock-pin slew
  103.7 ps, DRC (main deck), LVS and IR drop pass.
- **Narrow outline: not signed off.** `SIGNOFF FAIL cirque_cep-narrow (not
  signed off): 28 passed; failed: clocks`. One port register,
  `g_channel[3].u_serializer/line_tx_valid_reg`, is clocked 0.527 ns after
  the mean in func at the slow corner, against 0.5. The pending row for
  port skew covered it. `clocks` also failed on the pending row for
  clock-pin slew, because slew now passes (143.3 ps against 150) and that
  row was stale. The row has been taken out since. Port skew in shift
  passes at 0.564 ns, and everything else passes: setup +0.048 ns, hold
  +0.034 ns, DRC, LVS, IR drop and the own checks.

The design is therefore **not signed off as a whole**. The narrow
outline's port skew has missed in three release runs, each with a
different version of the fourth ECO round's clock edits: 0.531 ns in func
(`release-3`), 0.640 ns in shift (`release-5`) and 0.527 ns in func
(`release-6`). `signoff/pending` keeps it, with its figure and cause.

What closed the base outline is the fourth round's late-units edit (commit
`858ebaa`; plan, ECO rounds). In the base outline the clock passes had put
chains of delay cells above the serializers of channels 4 and 5. The tree
changed around those chains in later rounds, and they left 46 registers
0.55 to 0.69 ns after the mean. The edit shortens one delay cell in every
such chain at once, judged corner by corner, and the round then predicted
no late register and no slow clock pin. `release-5`'s base round had
crashed in OpenROAD's antenna repair after its clones deleted antenna
diodes. The clones now keep the diodes. Since then a trial and this
release have each run the base round through two antenna repairs without
a crash; that settles nothing about the cause.

The base outline's placement, clock tree and ECO inputs repeated
`release-5`'s to the last digit. The narrow outline's did not: its
placement stage's detailed placement mirrored 4 more cells, so every stage
after it differs, and the narrow figures of `release-5` and `release-6` are
two draws rather than one design. The cause was found since. What
OpenROAD's `optimize_mirroring` does depends on where the database objects
lie in memory, so the placement stage now mirrors cells in its own script,
in name order, and two runs of it give the same database in each outline
(record of repeatable builds). No release has run with it yet.

Since release 1.0 the flow on `main` has changed in four places that no
release run has yet taken to sign-off. The figures in the table below are
therefore still `release-6`'s, and the design is not signed off as a whole.

- Clock distribution (plan, clocks): an ungated trunk of equal stages and
  wire from the `clk_core` pin to 16 taps on the pin channels' centre
  lines, every level-1 gate copied per clock region and standing at its
  loads behind a strong buffer, leaf gates with banks spread over 400 um
  copied per region, and the ungated registers of a region below a stage
  that matches a gate copy's depth. On the placements of the integrated
  build (run `trunk-9`), port registers lie within 0.096 ns (base) and
  0.156 ns (narrow) of the mean at the clock stage and every register
  within 0.222 and 0.168 ns, clock pins stay under 120 ps at the typical
  corner, and on global routes the clock passes needed no skew cell where
  `release-6`'s added 691 and 2,822 (record of the clock trunk). The
  copies pass sign-off's `equiv`, `rtl` and `structure` checks on a clock
  stage netlist (`trunk-2`, narrow). Routed, an earlier version of the
  tree (`trunk-int`, base) started its first ECO round 0.155 ns below
  global route's WNS, against 1.58 ns in `release-6`, but its ingress
  registers came out 0.6 ns late through balance chains, which led to the
  matched depth of `trunk-9`; `trunk-9` has not been routed. The first
  version (`trunk-2`, on `release-6`'s placements) went through all four
  ECO rounds to a final layout in both outlines, and the `signoff`
  command's `slack` and `clocks` checks alone, run on those layouts
  through a scratch configuration, passed in both: narrow port skew
  0.333 ns in func and shift, base 0.325 and 0.412 ns, clock-pin slew 91.9
  and 119.4 ps, setup +0.065 and +0.055 ns, hold +0.051 and +0.049 ns (run
  `trunk-2-final`). That is no sign-off of the design.
- Wire estimates (record of the wire estimates): every stage's layer RC is
  fitted to both outlines' extraction, and the gap between global route's
  and extraction's WNS fell from 1.6 and 2.1 ns to 0.27 and 0.39 ns on
  `release-6`'s routed layouts. Clock arrivals still differ by 160 to
  330 ps at the 95th percentile, against the 50 ps aimed at.
- Repeatable builds (record of repeatable builds): the placement stage
  mirrors cells in its own script, and two runs of it give the same
  database in each outline; `make compare-builds` compares two builds
  stage by stage.
- Narrow floorplan (record of the narrow floorplan): pin channels of
  230 um, a column gap of 150 um and an east band of 150 um give room
  around channel 4's jitter buffer and the ingress. The lower channel's
  densest window fell from 0.96 to 0.82 of its rows after the clock stage
  (run `floor-gap`), with the core, the cells and every pin unchanged.

`release-6`'s sign-off verdict for the narrow outline was `SIGNOFF FAIL`
with 28 passed. The rerun by hand on the same database gave 29 passed
because it ran without `--record`; with `--record` the count is 28 and the
`record` check is not applicable.

The RTL is **frozen at commit `5f040c5`**; from then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit.
Every figure in the table below comes from run `release-6` (commit
`81a9722` for its fourth rounds and sign-offs): the full `signoff run
--record` of each outline (recorded in `runs/signoff.csv`), its own checks
and its views, all run by that one `make signoff`. A row that names a bench
comes from the bench runs inside those sign-offs.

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
again, sizes for a setup miss that the third leaves, shortens the delay
chains above late units together, and moves, resizes or splits clock cells
where an estimate before and after the edit shows that it helps without
costing hold or setup) and streamed to GDS. The narrow outline is built the
same way.

The block is one level: there are no partitions, so the flat timing that
`signoff` reports is the level's own timing.

| Target | Limit | Base | Narrow | Run |
|---|---|---|---|---|
| Signed off | `SIGNOFF PASS` | **yes**: `SIGNOFF PASS cirque_cep-base: 29 passed` | no: FAIL on port skew in func (one register, under its pending row) and a stale pending row for slew | sign-off of `release-6` |
| Egress stream peak | 100% | 100% | 100% | bench `burst` |
| Ingress stream peak | 100% | 100% | 100% | bench `burst` |
| Eight-DS3 stream load | at most 15% | 12.11% | 12.11% | bench `workload` |
| Transmit bit after request | at most 4 cycles | 3 cycles, asserted on every request | same | every bench run |
| Bench, coverage, mutants | pass | pass: bench 16 of 16, lines 99.9%, branches 99.5%, mutants 30 of 30 and control 20 of 20 (93.3% and 95.0% by the design's bench alone) | same | sign-off of `release-6` |
| Gate simulation, equivalence, structure, crossings | pass | pass: 24 of 24, 6 of 6, 7 of 7, 11 of 11 | same | sign-off of `release-6` |
| Instances | about 32,000 | 54,606 cells after synthesis (43 candidates); 74,361 placed, macros and fill left out | 76,297 placed | sign-off of `release-6` |
| Setup and hold, every mode and corner, extracted | met | pass: setup +0.045 ns, hold +0.048 ns | pass: setup +0.048 ns, hold +0.034 ns | sign-off of `release-6` |
| Skew at port registers, slow | 0.5 ns func, 0.6 ns shift | pass: 0.422 ns func (`u_ingress/rx_data[8]_reg`), 0.529 ns shift | **fail** in func: 0.527 ns (`g_channel[3].u_serializer/line_tx_valid_reg`, 1 of 210 registers); shift passes at 0.564 ns | sign-off of `release-6` |
| Clock-pin slew, typical | at most 150 ps | pass: 103.7 ps | pass: 143.3 ps | sign-off of `release-6` |
| Slew, capacitance, fanout | clean | pass: worst slew 0.485 ns against 0.595 (an SRAM input, slow), worst fanout 5 | pass: 0.488 ns against 0.595, worst fanout 6 | sign-off of `release-6` |
| Clock insertion, clk_core | balanced | slow 3.223 to 4.048 ns (mean 3.519), fast 1.357 to 1.772 ns (mean 1.483), extracted | slow 2.998 to 3.861 ns (mean 3.298), fast 1.250 to 1.635 ns (mean 1.382), extracted | own clock report on `release-6` |
| Routing, antennas | no violation | global route overflow 0; sign-off routing (0 of 73,746 nets open, 0 violations) and antennas pass | global route overflow 0; sign-off routing (0 of 75,707 nets open, 0 violations) and antennas pass | `release-6` |
| Useful skew at the jitter buffers | 0.5 to 0.8 ns lead, slow | 8 of 8 after extraction: 0.622 to 0.780 ns | 8 of 8: 0.674 to 0.777 ns | own clock report on `release-6` |
| Utilization | base 46%, narrow 55% +- 0.5 | 46.13% | 55.39% | sign-off of `release-6` |
| Scan | eight equal chains, shift through each | 1,587 to 1,588 flops, traced in the final database; shift simulation passes every chain and level-1 gate | same chains; shift passes | own checks on `release-6` |
| Four-state outputs after reset | none unknown | pass: 400 cycles, 0 unknown samples | pass: 400 cycles, 0 unknown samples | own check on `release-6` |
| Idle power ratio | at most 15% | 10.14% (3.556 of 35.062 mW) at the typical corner with sign-off's extraction | 11.70% (4.027 of 34.426 mW) | own check on `release-6` |
| Gated flops | at least 85% | 98.35% (12,493 of 12,702) | 98.35% (12,493 of 12,702) | own check on `release-6` |
| Static IR drop | at most 2% per rail (block share) | pass: 0.34% (VDD), 0.13% (VSS) | pass: 0.13% (VDD and VSS) | sign-off of `release-6` |
| DRC, LVS | clean | DRC pass (3 of 3, main deck of 590 rules; the extra rules not run, see above); LVS 11 of 11 | same | sign-off of `release-6` |
| Pins between outlines | west, north, south unmoved | final databases and abstracts: 0 of 223 west, north and south pins moved; 84 east pins moved 656.16 um with the edge, same order and layer |  | `release-6` |
| Hand-off views | built and read back | GDS, LEF, Liberty at three corners (worst gap 30.9 ps against the block, tolerance 40), netlist, SPEF, SDC per mode (within 3.0 ps), each read back: pass | same views, pass: Liberty within 31.5 ps (tolerance 40), SDC within 0.9 ps | `release-6` |

Outline. The base core is 4,009.9 x 2,007.2 um and the die 4,033.1 x
2,029.9 um (8.19 mm2), sized at 46% and 2:1 from the cell and macro area of
run `route-pipelined`; the narrow core keeps the height at 3,353.8 um width
(55%). The plan's floorplan section gives the derivation. The final layout
of `release-6` fills 46.13% of the base core and 55.39% of the narrow one.

What is closed: the specification, the reference model and its tests, the
Murphi models of the slot protocol, the whole RTL at full size (frozen), the
design's bench and the gate bench, with coverage and mutants in CI, the flow
to GDS with its own checks and four ECO rounds, the supply feed points, idle
power and clock gating, scan, routing, the hand-off views and their
read-back (`make views` on both outlines), the pin comparison between
the outlines, and the base outline's sign-off (`release-6`).

What is open:

- the narrow outline's sign-off. In `release-6` one port register,
  `g_channel[3].u_serializer/line_tx_valid_reg`, is clocked 0.527 ns after
  the mean in func, where 0.5 is allowed. The fourth round predicted it
  0.48 ns after the mean, 0.03 ns beyond the round's own bound for port
  registers, and found no net of its branch close by to move it to. Port
  skew missed in `release-3` (0.531 ns, func)
  and `release-5` (0.640 ns, shift) as well, each with another version of
  the fourth round; it stays in `signoff/pending`;
- the stale pending row in `release-6`'s narrow sign-off. Clock-pin slew
  had missed in every earlier narrow release run (174.9, 170.6 and
  160.2 ps), so its row was kept, but this run passed it at 143.3 ps, and
  a row with nothing under it fails sign-off. The row is gone now. A
  second narrow sign-off was run by hand on the same final database,
  with the corrected pending file and its own output folder, after
  `make signoff` ended. It printed `SIGNOFF OPEN cirque_cep-narrow (not
  signed off): 29 passed; open: clocks`, the verdict that `release-6`
  would have given without the stale row;
- the late registers and the clock-pin slew move from build to build, and
  in `release-6` the narrow outline's placement did not repeat from run to
  run (detailed placement's mirroring, since replaced). The base outline
  passes with 0.071 ns of margin on port skew in shift and 46.3 ps on
  slew, and the narrow outline's slew with 6.7 ps.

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
| `make signoff` | from a clean checkout: synthesis once, then each outline on its own line of steps, the two side by side: the flow to GDS and the feed points (7 threads, log `build/flow_OUTLINE.log`), the full `signoff run` (8 cores; the two sign-off runs never overlap), the own checks and the views (logs `build/signoff_OUTLINE.log`, `build/own_checks_OUTLINE.log`, `build/views_OUTLINE.log`); then the pin comparison |
| `make signoff-run` | the full `signoff run` of `OUTLINE` alone, recorded in `runs/signoff.csv` |
| `make signoff-outline` | the flow to GDS, the feed points, the full `signoff run` and the own checks for `OUTLINE` alone |
| `make own-checks` | four-state outputs after reset (Icarus), scan shift through every chain, idle power and gated flops, final floorplan, clock report |
| `make own-check-cases` | the bad cases of the own checks, each of which must fail |
| `make clock-check-case` | the clock report on a copy of the final database with one clock net over 8 loads, which must fail |
| `make flow-compare-pins` | pin comparison of the two placed outlines |
| `make compare-builds BUILD_B=dir` | compares the databases of two builds (`BUILD_A`, by default `build/flow`) stage by stage, from synthesis to each outline's final database, names the first stage that differs and fails on any difference |
| `make compare-builds-case` | the build comparison on a copy of the build with one cell of the placed database mirrored, which must fail |
| `make views` | the hand-off views of `OUTLINE` from its final database (GDS, abstract LEF, Liberty at three corners, netlist, SPEF, SDC per mode), each read back by the tool that uses it |
| `make views-check-cases`, `make views-compare-pins-cases` | the bad cases of the view read-back and of the pin comparison, each of which must fail |
| `make views-compare-pins` | pin comparison of both outlines' final databases and abstracts |
| `make backend-correlate` | clock arrivals and setup slack of the routed stage on placement and global-route estimates against its extraction, at the slow corner; fails beyond 50 ps (arrivals, 95th percentile) or 0.3 ns (WNS) |
| `make backend-correlate-case` | the correlation on an extraction of one net, which must fail |
| `make backend-layer-rc` | fits `flow/layer_rc.tcl`, the wire figures of every stage (a generated, committed file), to both outlines' routed stage and its extraction; `LAYER_RC_RUN` names the run |

Each flow stage reruns only when the content of its inputs changes.
