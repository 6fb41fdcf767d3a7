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

Release 1.0 is `make signoff` of both outlines from a clean checkout. Its
latest run, `release-5`, is a clean clone of commit `ac13ca5` brought to
commit `54f0f88` before its fourth ECO round (`runs/release.rst`). It
signs off **neither outline**, and it gives the narrow outline's figures
only: the base outline's fourth round crashed inside OpenROAD's antenna
repair (signal 11), and the second attempt that `make signoff` started was
still running when this README was written.

- Narrow: `SIGNOFF FAIL cirque_cep-narrow (not signed off): 28 passed;
  failed: clocks, electrical`, from the release's final database, run by
  hand with its own output folder while the base was still building. Port
  skew in shift reads 0.640 ns against 0.6 (4 registers of channel 6's
  jitter buffer and framer), and two clock pins 160.2 ps against 150
  (channel 5's jitter buffer, on a buffer that also drives its line slice
  1,257 um away). `electrical` fails only on the pending row of
  `release-4`'s fanout miss, which is now mended and has been taken out.
  Setup, hold, func port skew, DRC, LVS, IR drop, own checks and views pass.
- Base: before the crash, the fourth round predicted no slow clock pin
  but 38 registers of the serializers of channels 4 and 5 still 0.55 to
  0.67 ns after the mean, which, if the extraction agrees, misses port
  skew in shift (0.6) and, at the output registers, in func (0.5), as in
  `release-3` (0.561 ns).
  The last finished base sign-off is `release-4`'s, which missed setup
  (-0.335 ns) and one clock pin's slew (344.5 ps) and was killed for memory
  before its layout checks. The base pending rows still name `release-4`.
  The clones of the fourth round now keep the slow nets' antenna diodes
  instead of deleting them, a guess at the crash's cause that has not yet
  run.

The placement of `release-4` did not repeat `release-3`'s: the floorplan
script deleted some tie nets in the order of their memory addresses, so
the database order, and with it global placement, changed from run to run.
That is fixed (commit `269a42e`), and `release-5`'s global placement
repeated a trial run's to the last digit.

`signoff/pending` lists those misses with their figures. In `release-3`
the base outline missed only on port skew (0.561 ns), and the narrow one
on port skew and slew.

The base outline was signed off once, by run `clean-base-2` (`SIGNOFF PASS
cirque_cep-base: 29 passed`), with the clock stage of its time. The clock
stage changed for both outlines after it (commit `4eaaf1c`), and no rebuild
of the base since has passed: `clean-base-3b` missed on one clock pin's
slew (207.2 ps), `release-1` on setup, port skew and slew, and `release-3`
on port skew. That sign-off therefore stands for the scripts of
`clean-base-2` only.

The RTL is **frozen at commit `5f040c5`**; from then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit.
The table keeps the figures of run `release-3`, the latest run whose sign-off finished in both outlines; the narrow outline's `release-5` figures are in the list above and in its record, and `signoff/pending` follows `release-5` for the narrow outline and `release-4` for the base. Figures below come from run `release-3`: the full `signoff run --record` of
each outline (recorded in `runs/signoff.csv`) and the own checks. A row that
names another run comes from that run.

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
again, sizes for a setup miss that the third leaves, and moves, resizes or
splits clock cells where an estimate before and
after the edit shows that it helps without costing hold or setup) and
streamed to GDS.

The block is one level: there are no partitions, so the flat timing that
`signoff` reports is the level's own timing.

| Target | Limit | Base | Narrow | Run |
|---|---|---|---|---|
| Signed off | `SIGNOFF PASS` | no: FAIL on port skew (func) and a stale pending row | no: OPEN on port skew and clock-pin slew | sign-off of `release-3` |
| Egress stream peak | 100% | 100% | 100% | bench `burst` |
| Ingress stream peak | 100% | 100% | 100% | bench `burst` |
| Eight-DS3 stream load | at most 15% | 12.11% | 12.11% | bench `workload` |
| Transmit bit after request | at most 4 cycles | 3 cycles, asserted on every request | same | every bench run |
| Bench, coverage, mutants | pass | pass: bench 16 of 16, lines 99.9%, branches 99.5%, mutants 30 of 30 (93.3% by the design's bench alone, run `clean-base-2`) | same | sign-off of `release-3` |
| Gate simulation, equivalence, structure, crossings | pass | pass: 24 of 24, 6 of 6, 7 of 7, 11 of 11 | same | sign-off of `release-3` |
| Instances | about 32,000 | 54,606 cells after synthesis (43 candidates); 74,518 placed, macros and fill left out | 76,916 placed | sign-off of `release-3` |
| Setup and hold, every mode and corner, extracted | met | pass: setup +0.051 ns, hold +0.045 ns | pass: setup +0.039 ns, hold +0.021 ns | sign-off of `release-3` |
| Skew at port registers, slow | 0.5 ns func, 0.6 ns shift | **fail**: 0.561 ns func (`g_channel[5].u_serializer/line_tx_data_reg`, 5 registers); 0.561 ns shift passes | **fail**: 0.531 ns func (`u_ingress/rx_data[16]_reg`, 5 registers), 0.663 ns shift (6 registers) | sign-off of `release-3` |
| Clock-pin slew, typical | at most 150 ps | pass: 148.6 ps | **fail**: 174.9 ps, 3 pins | sign-off of `release-3` |
| Slew, capacitance, fanout | clean | pass: worst slew 0.525 ns against 0.595 (an SRAM input, slow) | pass: 0.578 ns against 0.595 | sign-off of `release-3` |
| Clock insertion, clk_core | balanced | slow 3.212 to 4.062 ns (mean 3.500), fast 1.354 to 1.838 ns (mean 1.469), extracted | slow 3.028 to 4.009 ns (mean 3.346), fast 1.270 to 1.708 ns (mean 1.404) | own clock report on `release-3` |
| Routing, antennas | no violation | overflow 0; 0 router and 0 antenna violations after each ECO round; sign-off routing and antenna pass | same | `release-3` |
| Useful skew at the jitter buffers | 0.5 to 0.8 ns lead, slow | 8 of 8 after extraction: 0.607 to 0.750 ns | 8 of 8: 0.600 to 0.755 ns | own clock report on `release-3` |
| Utilization | base 46%, narrow 55% +- 0.5 | 46.15% | 55.50% (55.4975) | sign-off of `release-3` |
| Scan | eight equal chains, shift through each | 1,587 to 1,588 flops, traced in the final database; shift simulation passes every chain and level-1 gate | same chains; shift passes | own checks on `release-3` |
| Four-state outputs after reset | none unknown | pass: 400 cycles, 0 unknown samples | pass: 400 cycles, 0 unknown samples | own check on `release-3` |
| Idle power ratio | at most 15% | 10.37% (3.613 of 34.859 mW) at the typical corner with sign-off's extraction | 12.15% (4.214 of 34.672 mW) | own check on `release-3` |
| Gated flops | at least 85% | 98.35% (12,493 of 12,702) | 98.35% (12,493 of 12,702) | own check on `release-3` |
| Static IR drop | at most 2% per rail (block share) | pass: 0.33% | pass: 0.35% | sign-off of `release-3` |
| DRC, LVS | clean | DRC pass (3 of 3, main deck; the extra rules not run, see above); LVS 11 of 11 | same | sign-off of `release-3` |
| Pins between outlines | west, north, south unmoved | final databases and abstracts: 0 of 223 west, north and south pins moved; 84 east pins moved 656.16 um with the edge, same order and layer | | `release-3` |
| Hand-off views | built and read back | GDS, LEF, Liberty at three corners (worst gap 28.1 ps against the block, tolerance 40), netlist, SPEF, SDC per mode (within 1.1 ps), each read back: pass | same views, pass: Liberty within 38.9 ps (tolerance 40), SDC within 1.7 ps | `release-3` |

Outline. The base core is 4,009.9 x 2,007.2 um and the die 4,033.1 x
2,029.9 um (8.19 mm2), sized at 46% and 2:1 from the cell and macro area of
run `route-pipelined`; the narrow core keeps the height at 3,353.8 um width
(55%). The plan's floorplan section gives the derivation. The final layout
of `release-3` fills 46.15% of the base core and 55.50% of the narrow one
(55.4975%, against the bound of 55.5%).

What is closed: the specification, the reference model and its tests, the
Murphi models of the slot protocol, the whole RTL at full size (frozen), the
design's bench and the gate bench, with coverage and mutants in CI, the flow
to GDS with its own checks and four ECO rounds, the supply feed points, idle
power and clock gating, scan, routing, the hand-off views and their
read-back (`make views` on both outlines), and the pin comparison between
the outlines. In run `release-3` every sign-off check but `clocks` passes
on both outlines.

What is open:

- the base outline's sign-off: the output registers of the serializers of
  channels 4 and 5 are clocked 0.56 ns after the mean (0.5 allowed in
  func). Every move of the late round that would bring them up their clock
  tree leaves a path of their own at -0.047 ns or worse, so the round keeps
  none (`runs/release.rst`);
- the narrow outline's sign-off: in `release-5`, 4 registers of channel
  6 are clocked 0.64 ns after the mean in shift (0.6 allowed) and two clock
  pins of channel 5 read 160.2 ps. Both sit on clock nets that the clock
  passes left spanning two units far apart; the fourth round's clones of
  such a buffer mend the slew on the estimates but delay the registers
  through the longer input wire and break hold (`runs/release.rst`);
- release 1.0: one `make signoff` of both outlines from a clean checkout,
  with the views and the pin comparison, must end with both signed off.
  `release-3` came closest, and needed the base outline's fourth round run
  again after an OpenROAD error (`RSZ-0074`) in its first version of the
  setup repair;
- the clock-pin slew and the late registers move from build to build: the
  base outline read 134.0 ps (`clean-base-2`), 207.2 ps (`clean-base-3b`),
  243.2 ps (`release-1`) and 148.6 ps (`release-3`) with small changes of
  the scripts, so a pass by 1.4 ps, as in `release-3`, is no margin.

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
| `make views` | the hand-off views of `OUTLINE` from its final database (GDS, abstract LEF, Liberty at three corners, netlist, SPEF, SDC per mode), each read back by the tool that uses it |
| `make views-check-cases`, `make views-compare-pins-cases` | the bad cases of the view read-back and of the pin comparison, each of which must fail |
| `make views-compare-pins` | pin comparison of both outlines' final databases and abstracts |

Each flow stage reruns only when the content of its inputs changes.
