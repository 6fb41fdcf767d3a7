# Cirque-CEP

Cirque-CEP is the eight-channel DS3/E3 circuit-emulation-over-packet engine of a
multiservice edge chip, in IHP SG13G2 at 100 MHz. Each channel is framed (DS3
C-bit parity or E3 G.751), cut into packets of one M-subframe or two
quarter-frames and queued on a 32-bit egress stream. Packets from the 32-bit
ingress stream are checked for sequence, held in a jitter buffer per channel
and played out bit by bit on the line neighbor's request. It is one flat block
with nine SRAM macros (eight 1024x64 jitter buffers, one 512x32 egress buffer),
to be closed in a base outline and again in a narrower one.

![Routed base outline, run release-10](runs/release10_base_route.png)

The documents in `doc/` are the plan (the specification, with its floorplan
and clocking), the interface note (what is seen at the ports and registers),
the design review, the reference model and slot-protocol check, and the
integration notes. `runs/` holds the table of runs and a record of each run
that decided something.


## Status

Release 1.2 is run `release-10` for both outlines (`runs/release.rst`): a
build of the flow of commit `318e9d8`, in which the stages through the
base's first and the narrow's second ECO round were taken from run
`release-9`, since their inputs are the same and each stage hashes its
inputs' content. Every figure in the table below comes from `release-10`:
the full `signoff run --record` of each outline (recorded in
`runs/signoff.csv`), its own checks, its views and the pin comparison of
the two final layouts. A row that names a bench comes from the bench runs
inside those sign-offs.

- **Base outline: signed off.** `SIGNOFF PASS cirque_cep-base: 29 passed`, with the limits of the
  specification. Setup +0.033 ns, hold +0.049 ns, port skew
  0.208 ns in func and 0.419 ns in shift, clock-pin slew 80.9 ps.
- **Narrow outline: signed off.** `SIGNOFF PASS cirque_cep-narrow: 29 passed`.
  Setup +0.378 ns, hold +0.051 ns, port skew 0.158 ns in func and 0.456 ns
  in shift, clock-pin slew 87.5 ps.

Both outlines are signed off at the specification's limits, and the final GDS of each passes the strict antenna check. Targets that sign-off does not measure are missed, so the release is **not closed as a whole**: the base outline's idle power is 15.96% of full load against at most 15%, the narrow outline's idle power check did not run to the end (OpenSTA stopped on the idle activity file), and the hand-off views of both outlines miss their own read-back on the APB ports (see below).

**Antennas.** The final GDS of both outlines passes the strict antenna
check, which sign-off does not run: the kit's KLayout antenna deck, changed
so that a diode or driver counts only from the metal layer that joins it,
reading the SRAMs' own metal and gates, and failing at a ratio of 200
(`make check-antenna`). It read 0 gates over the limit in each
(`release-10`). Release 1.1's base GDS broke the rule at three SRAM inputs
(236 to 251 on Metal3, clean build of commit `9eab07e`); its narrow GDS was
not measured. The flow now puts a diode beside every SRAM input and every
gate that an SRAM output drives before global routing, tops them up after
the ECO rounds, and ends with a round that gives a diode to each pin that
OpenROAD's check lists with its limit lowered to 190, and to 118 at SRAM
inputs, since that check does not see the SRAMs' own metal (plan, closure
on the routed layout). Without the lowered limits the narrow outline's
first final GDS of `release-10` read an SRAM address input at 262.2 and a
flop input at 200.6, which OpenROAD had read at 191.7 and 199.7.

`signoff/pending` is empty.

The RTL is **frozen at commit `5f040c5`**; from then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. Two
such changes are in this release (commit `f4dd7bb`): a packet at d = +32767
after a base is counted early, not late, and idle DS3 AIS restarts at
subframe 0 only after an enable or a resynchronization that stops playing
(design review D1 and D2). The shift constraints now time chain 7's lockup step for a
stated phase window of the shift clocks (integration notes, scan; review
D3).

The sign-off runs leave out the kit's extra DRC rules (the extra NWell and
latch-up decks), as a release of over 10,000 cells does: on this 8.2 mm2 die
they ran for more than three hours without ending (run `route-lead-trim`),
and sign-off prints on every run that they were not run. The kit's main deck
runs in full.

The flow places the design with a buffer at each port, the SRAM read-data
registers in front of their pins and shared tie cells. The clock comes from
an ungated trunk of equal stages and wire from the `clk_core` pin to 16
taps on the pin channels' centre lines, with every level-1 gate copied per
clock region and standing at its loads (plan, clocks). Each SRAM input and
each gate that an SRAM output drives gets a diode beside it before global
routing. The design is routed and taken through five scripted ECO rounds
on the routed database (three that mend the clock tree as extracted and
repair design rules and timing, the third by sizing only, a fourth for
design rules, late registers and slow clock pins, and a fifth for design
rules on a fresh extraction), then a stage that puts a buffer in front of
every SRAM input that still reads over 0.45 ns of slew, a round that tops
up the SRAM diodes, and a last antenna round, and is streamed to GDS. Both
outlines are built the same way.

The block is one level: there are no partitions, so the flat timing that
`signoff` reports is the level's own timing.

| Target | Limit | Base | Narrow | Run |
|---|---|---|---|---|
| Signed off | `SIGNOFF PASS` | **yes**: `SIGNOFF PASS cirque_cep-base: 29 passed` | **yes**: `SIGNOFF PASS cirque_cep-narrow: 29 passed` | sign-offs of `release-10` |
| Egress stream peak | 100% | 100% | 100% | bench `burst` |
| Ingress stream peak | 100% | 100% | 100% | bench `burst` |
| Eight-DS3 stream load | at most 15% | 12.11% | 12.11% | bench `workload` |
| Transmit bit after request | at most 4 cycles | 3 cycles, asserted on every request | same | every bench run |
| Bench, coverage, mutants | pass | pass: bench 16 of 16, lines 99.9%, branches 99.5%, mutants 30 of 30 and control 20 of 20 | same | sign-offs |
| Gate simulation, equivalence, structure, crossings | pass | pass: 24 of 24, 6 of 6, 7 of 7, 11 of 11 | same | sign-offs |
| Instances | about 32,000 | 54,757 cells after synthesis (43 candidates); 74,823 placed, macros and fill left out | 73,625 placed | sign-offs |
| Setup and hold, every mode and corner, extracted | met | pass: setup +0.033 ns, hold +0.049 ns | pass: setup +0.378 ns, hold +0.051 ns | sign-offs |
| Lockup step of chain 7, shift, slow | met | setup +0.697 ns | setup +1.250 ns | sign-offs, shift mode |
| Skew at port registers, slow | 0.5 ns func, 0.6 ns shift | pass: 0.208 ns func, 0.419 ns shift | pass: 0.158 ns func, 0.456 ns shift | sign-offs |
| Clock-pin slew, typical | at most 150 ps | pass: 80.9 ps | pass: 87.5 ps | sign-offs |
| Slew, capacitance, fanout | clean | pass: 0 pins over; worst slew 0.514 ns against 0.595 (an SRAM input, slow), worst fanout 8 | pass: 0 pins over; worst slew 1.429 ns against 1.5 (slow), worst fanout 8 | sign-offs |
| Clock insertion, clk_core | balanced | slow 3.291 to 3.876 ns (mean 3.457), fast 1.399 to 1.678 ns (mean 1.478), extracted | slow 3.017 to 3.677 ns (mean 3.221), fast 1.281 to 1.587 ns (mean 1.375), extracted | own clock report |
| Routing, antennas | no violation | global route overflow 0; sign-off routing (0 of 70,728 nets open, 0 violations) and antennas pass; strict antenna check of the GDS: 0 gates over 200 | global route overflow 0; sign-off routing (0 of 69,826 nets open, 0 violations) and antennas pass; strict antenna check of the GDS: 0 gates over 200 | flow, sign-offs, strict antenna check |
| Useful skew at the jitter buffers | 0.5 to 0.8 ns lead, slow | 8 of 8 after extraction: 0.590 to 0.800 ns | 8 of 8: 0.585 to 0.772 ns | own clock report |
| Utilization | base 46%, narrow 55% +- 0.5 | 45.91% | 55.25% | sign-offs and final floorplan check |
| Scan | eight equal chains, shift through each | 1,587 to 1,588 flops, traced in the final database; shift simulation passes every chain and level-1 gate with `clk_apb` 4 ns ahead of, in phase with and 8 ns behind `clk_core` | same chains; shift passes at all three phases | own checks |
| Four-state outputs after reset | none unknown | pass: 400 cycles, 0 unknown samples | pass: 400 cycles, 0 unknown samples | own check |
| Idle power ratio | at most 15% | **miss**: 15.96% at the typical corner with sign-off's extraction | **not measured**: the check stopped, OpenSTA reading the idle activity file ended with `Error: stoll` | own check |
| Gated flops | at least 85% | 98.35% (12,493 of 12,702) | 98.35% (12,493 of 12,702) | own check |
| Static IR drop | at most 2% per rail (block share) | pass: 0.049% (VDD), 0.043% (VSS) | pass: 0.069% (VDD), 0.071% (VSS) | sign-offs |
| DRC, LVS | clean | DRC pass (3 of 3, main deck of 590 rules; the extra rules not run, see above); LVS 11 of 11 | same | sign-offs |
| Pins between outlines | west, north, south unmoved | final databases: 0 of 223 west, north and south pins moved; 84 east pins moved 694.56 um with the edge, same order and layer; abstracts: the same |  | pin comparison |
| Hand-off views | built and read back | **miss**: GDS, LEF, netlist, SPEF and the hand-off constraints (within 1.0 ps) read back; the Liberty model reads `apb_pwdata[0]` and `apb_psel` 44.5 ps off the block at the slow corner (tolerance 40) | **miss**: GDS, LEF, Liberty (worst gap 31.5 ps, tolerance 40), netlist and SPEF read back; the hand-off constraints are 13.8 ps off the project's at fast-corner hold on seven APB ports (tolerance 10) | views |

Outline. The base core is 4,009.9 x 2,007.2 um and the die 4,033.1 x
2,029.9 um (8.19 mm2), sized at 46% and 2:1 from the cell and macro area of
run `route-pipelined`. The narrow core keeps the height at 3,315.8 um width,
the width at which the narrow layout's own cells and macros fill 55% (plan,
floorplan). The final layout of `release-10` fills 45.91% of the base
core and 55.25% of the narrow one.

What is closed: the specification, the reference model and its tests, the
Murphi models of the slot protocol, the whole RTL at full size, the
design's bench and the gate bench, with coverage and mutants in CI, the flow
to GDS with its own checks, five ECO rounds, the SRAM pin buffers and the
diode rounds, the supply feed points, clock gating, scan, routing, the
antenna rule in the GDS, the pin comparison between the outlines, and
both outlines' sign-offs (`release-10`).

What is open:

- the base outline's idle power: 15.96% of full load (typical corner, sign-off's extraction) against 15%, where `release-6` read 10.14%. The clock trunk runs ungated in idle, and the base outline's trunk is the longer one; that it is the cause is found by reasoning, not by a per-cell power report;
- the narrow outline's idle power: the check built and ran both simulations and measured full load, but OpenSTA stopped while reading the idle activity file (`Error: stoll`, `build/check_power/narrow/idle_sta.log`), so no ratio was measured for `release-10` (release 1.1 read 14.54%). The cause was not traced;
- the hand-off views' read-back, on the APB ports in both outlines. The base Liberty model reads `apb_pwdata[0]` and `apb_psel` 44.5 ps off the block at the slow corner (tolerance 40), and the narrow hand-off constraints read seven APB ports 13.8 ps off the project's at fast-corner hold (tolerance 10). The `clk_apb` port net runs 1,291 um from the pin to its first two buffers (base, release 1.1), which a model pin carries as one capacitance; a root buffer at the pin is the likely cure, not yet tried;
- `release-10` took the stages through the base's first and the narrow's second ECO round from `release-9`; a build of the release commit from an empty folder was not run, and the build comparison was not run;
- margins that a rebuild can flip: base setup +0.033 ns and hold +0.049 ns, the base's channel 3 SRAM lead at 0.800 ns against its 0.8 ns plan, and the idle ratios (table).

Known weaknesses, found by reasoning or by the checks and not yet mended:
the three mutants that survived the design's bench (the counters' hold
count compare, the register request inverted in the counters' activity, and
a sequencer's `clock_enable` left without a reset) are caught only by the
gate bench, which reads the level-1 gates' enables in the netlist; the
Liberty models of the views leave out the 5% derate on input constraints,
since OpenSTA writes the model without it (integration notes); the RTL does
not compile in Icarus (an unpacked localparam array, a variable
part-select), so the four-state check runs on the netlist only;
`pkt_tx_data` has no reset and is judged only while `pkt_tx_valid` is high;
the interface note does not say what happens to a payload slot that is
playing when a resynchronization comes (the RTL finishes it) or whether the
P-bit parity carries across a resynchronization (the RTL carries it). The
block has 54,757 cells after synthesis where the requirements
estimated about 32,000; no accepted setting of `FRAMER_CANDIDATES` brings
it near that (trial synthesis record). The ECO accepts one fault of
OpenROAD 26Q2, a crash with signal 11 in `GlobalRouter::endIncremental` as
a round's script exits, and only when the round has written its database
and DEF, read both back and written its completion marker.
`flow/eco_pins.tcl` repeats the opening, reroute and output steps of the
ECO rounds' scripts; sharing them means editing scripts that every round
hashes, so it waits for a layout run that redoes the rounds anyway.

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
| `make route`, `make final` | clock tree, a clock pass on global routes, a diode beside every SRAM input and every gate an SRAM output drives, and routing; five ECO rounds on the routed database (three with a clock pass, a fourth for design rules, late registers and slow clock pins, a fifth for design rules on a fresh extraction), a buffer in front of every SRAM input still over 0.45 ns of slew, diodes where an ECO round left such a pin without one, and diodes at each pin that OpenROAD's antenna check lists with lowered limits; final database, netlist, GDS and picture |
| `make power-sources` | writes `signoff/power_$OUTLINE.toml`, the supply feed points, from the final database (a generated, committed file) |
| `make signoff` | from a clean checkout: synthesis once, then each outline on its own line of steps, the two side by side: the flow to GDS and the feed points (7 threads, log `build/flow_OUTLINE.log`), the full `signoff run` (8 cores; the two sign-off runs never overlap), the own checks and the views (logs `build/signoff_OUTLINE.log`, `build/own_checks_OUTLINE.log`, `build/views_OUTLINE.log`); then the pin comparison |
| `make signoff-run` | the full `signoff run` of `OUTLINE` alone, recorded in `runs/signoff.csv` |
| `make signoff-outline` | the flow to GDS, the feed points, the full `signoff run` and the own checks for `OUTLINE` alone |
| `make own-checks` | four-state outputs after reset (Icarus), scan shift through every chain, idle power and gated flops, final floorplan, clock report, strict antenna check of the final GDS |
| `make check-antenna` | the strict antenna check of `OUTLINE`'s final GDS (KLayout, about an hour); `make check-antenna-cases` is its bad case, which must fail |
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
