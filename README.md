# Cirque-CEP

Cirque-CEP is the eight-channel DS3/E3 circuit-emulation-over-packet engine of a
multiservice edge chip, in IHP SG13G2 at 100 MHz. Each channel is framed (DS3
C-bit parity or E3 G.751), cut into packets of one M-subframe or two
quarter-frames and queued on a 32-bit egress stream. Packets from the 32-bit
ingress stream are checked for sequence, held in a jitter buffer per channel
and played out bit by bit on the line neighbor's request. It is one flat block
with nine SRAM macros (eight 1024x64 jitter buffers, one 512x32 egress buffer),
to be closed in a base outline and again in a narrower one.

![Routed base outline, run clean-base](runs/base_route.png)

The documents in `doc/` are the plan (the specification, with its floorplan
and clocking), the interface note (what is seen at the ports and registers),
the design review, the reference model and slot-protocol check, and the
integration notes. `runs/` holds the table of runs and a record of each run
that decided something.

## Status

The block is **not signed off**. Its clean rebuild (run `clean-base`) ends
in SIGNOFF FAIL on three items of 12,703 clock pins and one net: port-register
skew 0.633 ns against 0.6 in shift (3 registers), clock-pin slew on 9 pins,
and slew on one output net; its record check fails too, since the run was
not written to `runs/signoff.csv` and its cell area moved. Setup and hold pass in both modes at every
corner, and so do the SRAM output loads that the previous run missed,
antennas, routing, IR drop, LVS and the rest (below). The narrow outline is
routed but not yet through its ECO rounds, and it is not signed off.

The RTL is **frozen at commit `5f040c5`**; from then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit.
Figures below come from run `clean-base`: the frozen RTL rebuilt from an
empty build folder with the flow scripts of commit `5fd5d04`, to GDS,
and its full `signoff run` with the configuration of the same commit (not
written to `runs/signoff.csv`, which still holds run `eco-clock`); a row that
names another run comes from that run. The record of the run is `runs/clean_base.rst`, and the trials that
shaped its clock tree are in `runs/clock_trials.rst`.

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
timing, the last of them by sizing only, and one that moves the last late
registers ahead of a clock buffer) and streamed to GDS.

The block is one level: there are no partitions, so the flat timing that
`signoff` reports is the level's own timing.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Egress stream peak | 100% | 100% | bench `burst` |
| Ingress stream peak | 100% | 100% | bench `burst` |
| Eight-DS3 stream load | at most 15% | 12.11% | bench `workload` |
| Transmit bit after request | at most 4 cycles | 3 cycles, asserted on every request | every bench run |
| Bench, coverage, mutants | pass | pass: bench 16 of 16, coverage 3 of 3, mutants 2 of 2 (30 of 30 with the gate bench; 93.3% by the design's bench alone) | sign-off of `clean-base` |
| Gate simulation, equivalence, structure, crossings | pass | pass: 24 of 24, 6 of 6, 7 of 7, 11 of 11 | sign-off of `clean-base` |
| Instances | about 32,000 | 54,606 cells after synthesis (43 candidates); 73,705 in the final netlist with the 9 macros and fill left out | `clean-base` |
| Setup and hold, every mode and corner, extracted | met | pass (slack 39 of 39); the flow's own extraction reads +0.052 ns setup and +0.044 ns hold | sign-off of `clean-base` |
| Skew at port registers | 0.5 ns func, 0.6 ns shift | open: 0.633 ns in shift, 3 of 12,633 registers; func passes | sign-off of `clean-base` |
| Clock-pin slew, typical | at most 150 ps | open: 337.5 ps, 9 of 12,703 pins | sign-off of `clean-base` |
| Slew, capacitance, fanout | clean | open: slew 1.669 ns against 1.5 on one net of 6 pins; capacitance (the SRAM outputs included) and fanout pass | sign-off of `clean-base` |
| Clock insertion, clk_core | balanced | slow 3.165 to 4.095 ns (mean 3.462), fast 1.309 to 1.679 ns (mean 1.448), extracted | own clock report on `clean-base` |
| Routing, antennas | no violation | overflow 0; 0 router and 0 antenna violations after each ECO round; sign-off routing and antenna pass | `clean-base` |
| Useful skew at the jitter buffers | 0.5 to 0.8 ns lead, slow | 8 of 8 after extraction: 0.588 to 0.783 ns | own clock report on `clean-base` |
| Base utilization | 46% | 46.0% of the core in cells and macros (final floorplan check) | `clean-base` |
| Scan | eight equal chains, shift through each | 1,587 to 1,588 flops, traced in the final database; shift simulation passes every chain and level-1 gate | own checks on `clean-base` |
| Four-state outputs after reset | none unknown | pass: 400 cycles, 0 unknown samples | own check on `clean-base` |
| Idle power ratio | at most 15% | 11.13% (3.824 of 34.363 mW) at the typical corner with sign-off's extraction | own check on `clean-base` |
| Gated flops | at least 85% | 98.35% (12,493 of 12,702) | own check on `clean-base` |
| Static IR drop | at most 2% per rail (block share) | pass | sign-off of `clean-base` |
| DRC, LVS | clean | DRC pass (3 of 3, main deck; the extra rules not run, see above); LVS 11 of 11 | sign-off of `clean-base` |
| Narrow outline at 55% | signed off | routed, ECO rounds running at the end of the session; not signed off | `clean-narrow` (not recorded) |
| Pins between outlines | west, north, south unmoved | 0 of 223 moved; 84 east pins moved with the edge | `place-narrow`, pin comparison |

Outline. The base core is 4,009.9 x 2,007.2 um and the die 4,033.1 x
2,029.9 um (8.19 mm2), sized at 46% and 2:1 from the cell and macro area of
run `route-pipelined`; the narrow core keeps the height at 3,353.8 um width
(55%). The plan's floorplan section gives the derivation. The final layout
of `clean-base` fills 46.0% of the base core; `eco-clock` filled 46.6%, and
the shared tie cells and the smaller clock ECO took the difference.

What is closed: the specification, the reference model and its tests, the
Murphi models of the slot protocol, the whole RTL at full size (frozen), the
design's bench and the gate bench, with coverage and mutants in CI, the flow
to GDS with its own checks and four ECO rounds, the supply feed points, idle
power and clock gating, scan, routing, the hand-off views and their
read-back (`make views`, tried on the `eco-clock` layout), and for the base
outline setup, hold, port buffers, SRAM output loads, IR drop, DRC and LVS at
sign-off.

What is open, in order (every sign-off miss stands in `signoff/pending`):

- port-register skew in shift, 0.633 ns on 3 registers: the ECO's fourth
  round moves a late register ahead of its clock buffer, and could not move
  these three, whose buffer's input net was full;
- clock-pin slew on 9 pins, made by the same round, which moves a pin onto a
  longer net and does not check the new slew; the next step splits late
  registers off with a strong buffer and judges the new net before keeping
  it;
- slew on one output net (`fill_level[26]`, 1,100 um from its register, with
  an antenna diode), which the ECO rounds did not repair;
- the own clock report finds 3 clock nets over the fanout limit of 8: two
  left by the clock-tree stage (11 and 9 loads) and one that the fourth
  round filled to 8 and its antenna repair gave a diode (sign-off counts a
  diode as capacitance, not fanout, and passes fanout);
- the run was not written to `runs/signoff.csv` (`make signoff` now passes
  `--record`);
- the narrow outline: placed, clock tree and routing done, ECO rounds and
  sign-off not finished; its views and the pin comparison on final
  databases wait for it.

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
| `make route`, `make final` | clock tree, a clock pass on global routes, and routing; three ECO rounds on the routed database, each with a clock pass; final database, netlist, GDS and picture |
| `make power-sources` | writes `signoff/power_$OUTLINE.toml`, the supply feed points, from the final database (a generated, committed file) |
| `make signoff` | from a clean checkout: the flow to GDS, the feed points, the full `signoff run` and the own checks |
| `make own-checks` | four-state outputs after reset (Icarus), scan shift through every chain, idle power and gated flops, final floorplan, clock report |
| `make own-check-cases` | the bad cases of the own checks, each of which must fail |
| `make flow-compare-pins` | pin comparison of the two placed outlines |
| `make views` | the hand-off views of `OUTLINE` from its final database (GDS, abstract LEF, Liberty at three corners, netlist, SPEF, SDC per mode), each read back by the tool that uses it |
| `make views-check-cases`, `make views-compare-pins-cases` | the bad cases of the view read-back and of the pin comparison, each of which must fail |
| `make views-compare-pins` | pin comparison of both outlines' final databases and abstracts |

Each flow stage reruns only when the content of its inputs changes.
