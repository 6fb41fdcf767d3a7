# Cirque-CEP

Cirque-CEP is the eight-channel DS3/E3 circuit-emulation-over-packet engine of a
multiservice edge chip, in IHP SG13G2 at 100 MHz. Each channel is framed (DS3
C-bit parity or E3 G.751), cut into packets of one M-subframe or two
quarter-frames and queued on a 32-bit egress stream. Packets from the 32-bit
ingress stream are checked for sequence, held in a jitter buffer per channel
and played out bit by bit on the line neighbor's request. It is one flat block
with nine SRAM macros (eight 1024x64 jitter buffers, one 512x32 egress buffer),
to be closed in a base outline and again in a narrower one.

![Routed base outline, run eco-clock](runs/base_route.png)

The documents in `doc/` are the plan (the specification, with its floorplan
and clocking), the interface note (what is seen at the ports and registers),
the design review, the reference model and slot-protocol check, and the
integration notes. `runs/` holds the table of runs and a record of each run
that decided something.

## Status

The block is **not signed off**: its last full `signoff run` ends in
SIGNOFF OPEN, with two items open on 11 pins (below). The RTL is **frozen at
commit `5f040c5`** (level-1 clock gates for the egress buffer and the
counters); from then on an RTL change needs a reason from a report, a review
or a failing test, named in its commit. Figures below come from run
`eco-clock`: the frozen RTL with the flow scripts of commit `293cc26`, built
to GDS, and its full `signoff run` with the configuration and pending list of
commit `7599aa6`, recorded in `runs/signoff.csv`; a row that names another
run comes from that run. The record of the run is `runs/eco_clock.rst`.

The sign-off runs leave out the kit's extra DRC rules (the extra NWell and
latch-up decks), as a release of over 10,000 cells does: on this 8.2 mm2 die
they ran for more than three hours without ending (run `route-lead-trim`),
and sign-off prints on every run that they were not run. The kit's main deck
runs in full and finds nothing.

The base outline is placed with a buffer at each port, its clock tree
balanced, routed with no router or antenna violations, taken through three
scripted ECO rounds on the routed database (each mends the clock tree as
extracted and then repairs design rules and timing) and streamed to GDS.
Sign-off passes function (bench, coverage, mutants, gate simulation),
equivalence, structure, crossings, setup and hold in both modes at every
corner, skew at the port registers, the layout checks, IR drop, DRC and LVS.
It misses clock-pin slew on 4 pins at the typical corner and the output load
of 7 SRAM data pins. The previous full run (`route-lead-trim`, SIGNOFF FAIL:
setup -0.941 ns, hold -0.051 ns, port skew 1.356 ns) is in the runs table.

The block is one level: there are no partitions, so the flat timing that
`signoff` reports is the level's own timing.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Egress stream peak | 100% | 100% | bench `burst` |
| Ingress stream peak | 100% | 100% | bench `burst` |
| Eight-DS3 stream load | at most 15% | 12.11% | bench `workload` |
| Transmit bit after request | at most 4 cycles | 3 cycles, asserted on every request | every bench run |
| Bench, coverage, mutants | pass | pass: bench 15 of 15, coverage 3 of 3, mutants 2 of 2 (three survivors, listed below) | sign-off of `eco-clock` |
| Gate simulation, equivalence, structure, crossings | pass | pass: 22 of 22, 6 of 6, 7 of 7, 11 of 11 | sign-off of `eco-clock` |
| Instances | about 32,000 | 54,606 cells after synthesis (43 candidates); 79,007 in the final netlist with the 9 macros left out, fill left out | `eco-clock` |
| Setup, slow corner, extracted | met | pass: +0.042 ns in func (shift +5.155 ns); the flow's own extraction reads +0.042 ns too | sign-off of `eco-clock` |
| Hold, every corner, extracted | met | pass: +0.021 ns fast, +0.044 ns typical, +0.059 ns slow | sign-off of `eco-clock` |
| Skew at port registers | 0.5 ns func, 0.6 ns shift | pass: worst 0.598 ns (shift, where every scan flop is a port register), 2 ps inside the limit | sign-off of `eco-clock` |
| Clock skew and insertion, clk_core | balanced | slow 3.170 to 4.091 ns (mean 3.493), fast 1.293 to 1.700 ns (mean 1.448), extracted | own clock report on `eco-clock` |
| Clock-pin slew, typical | at most 150 ps | open: 198.5 ps, 4 of 12,703 pins | sign-off of `eco-clock` |
| Slew, capacitance, fanout | clean | open: 7 SRAM `A_DOUT` pins over their 64 fF limit (up to 76.4 fF, slow corner); slew and fanout pass | sign-off of `eco-clock` |
| Routing, antennas | no violation | overflow 0; 0 router and 0 antenna violations after each ECO round; sign-off routing and antenna pass | `eco-clock` |
| Useful skew at the jitter buffers | 0.5 to 0.8 ns lead, slow | 5 of 8 after extraction: 0.670 to 0.766 ns; channels 3, 6 and 7 at 0.906, 0.874 and 0.978 ns | own clock report on `eco-clock` |
| Base utilization | 46% | 46.6% of the core in cells and macros, 0.1 point outside the check's band of 46% +- 0.5 (final floorplan check) | `eco-clock` |
| Scan | eight equal chains, shift through each | 1,587 to 1,588 flops, traced in the final database; shift simulation passes every chain and level-1 gate | own checks on `eco-clock` |
| Four-state outputs after reset | none unknown | pass: 400 cycles, 0 unknown samples | own check on `eco-clock` |
| Idle power ratio | at most 15% | 10.71% (3.639 of 33.981 mW) at the typical corner with sign-off's extraction | own check on `eco-clock` |
| Gated flops | at least 85% | 98.35% (12,493 of 12,702) | own check on `eco-clock` |
| Static IR drop | at most 2% per rail (block share) | 0.34% VDD, 0.13% VSS, fed at the chip's TopMetal2 crossings | sign-off of `eco-clock` |
| DRC, LVS | clean | DRC pass (3 of 3, main deck; the extra rules not run, see above); LVS 11 of 11 | sign-off of `eco-clock` |
| Port buffers | a buffer at each switching port | pass (105 input and 179 output buffers) | sign-off of `eco-clock` |
| Narrow outline at 55% | placed, then signed off | placed at +0.033 ns, 54.0% on an earlier outline; not redone | `place-narrow` |
| Pins between outlines | west, north, south unmoved | 0 of 223 moved; 84 east pins moved with the edge | `place-narrow`, pin comparison |

Outline. The base core is 4,009.9 x 2,007.2 um and the die 4,033.1 x
2,029.9 um (8.19 mm2), sized at 46% and 2:1 from the cell and macro area of
run `route-pipelined`; the narrow core keeps the height at 3,354.2 um width
(55%). The plan's floorplan section gives the derivation. The frozen RTL's
final layout filled 46.1% of that core in run `route-lead-trim` and fills
46.6% in run `eco-clock`: the port buffers and the clock ECO's cells added
0.5 point, and the floorplan check's band of 46% +- 0.5% is missed by 0.1
point. The outline was not changed in that run.

What is closed: the specification, the reference model and its tests, the
Murphi models of the slot protocol, the whole RTL at full size (frozen), the
testbench with all its runs and coverage in CI, the flow to GDS with its own
checks and the three ECO rounds, the supply feed points, idle power and clock
gating, scan, routing, and for the base outline setup, hold, port-register
skew, port buffers, IR drop, DRC and LVS at sign-off.

What is open, in order (every sign-off miss and the SRAM lead stand in
`signoff/pending`):

- the output load of 7 SRAM `A_DOUT` pins (up to 76.4 fF against 64 fF at the
  slow corner): repair does not buffer a macro's output, so the next ECO step
  puts a buffer beside each such pin;
- clock-pin slew on 4 pins at the typical corner (198.5 ps against 150): the
  clock pass of the last ECO round splits far loads on an estimate that has
  no wire for the new nets;
- the SRAM leads of channels 3, 6 and 7 (0.906, 0.874, 0.978 ns against 0.5 to
  0.8): the ECO's clock pass delays early interface flops like any other
  register and does not hold the lead; setup and hold at the SRAMs pass;
- port-register skew passes with 2 ps to spare (0.598 ns in shift), and the
  utilization is 0.1 point over its band;
- the narrow outline, and the hand-off views.

Known weaknesses, found by reasoning or by the checks and not yet mended: the
mutants that survive the bench are the counters' hold count compare
(`cep_gate_enable`), the register request inverted in the counters' activity,
and a sequencer's `clock_enable` left without a reset; all three change only
when a clock stops or runs longer, which no port shows, so the bench cannot catch
them; the RTL does not compile in Icarus (an unpacked localparam array, a
variable part-select), so the four-state check runs on the netlist only;
`pkt_tx_data` has no reset and is judged only while `pkt_tx_valid` is high.
The block has 54,606 cells where the requirements estimated about 32,000; no
accepted setting of `FRAMER_CANDIDATES` brings it near that (trial synthesis
record).

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it counts as signed off. It also needs
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, the IHP SG13G2 kit (`$PDK_ROOT`) and,
for `make model` only, Rumur.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI test: model tests, `signoff --only lock,design,bench,coverage,mutants`, the flow through legalized global placement, the database, floorplan and early checks |
| `make bench` | `signoff --only lock,design,bench` |
| `make vectors` | writes the bench vectors in `tb/vectors` from the reference model |
| `make model` | runs the Murphi models of the slot protocol (not in CI) |
| `make place` | synthesis and the flow through placement (`OUTLINE=base` or `narrow`, `THREADS=8`) |
| `make check` | floorplan and scan check of the placed design |
| `make early` | `signoff --early` on the placed database |
| `make route`, `make final` | clock tree and routing; three ECO rounds on the routed database, each with a clock pass; final database, netlist, GDS and picture |
| `make power-sources` | writes `signoff/power_$OUTLINE.toml`, the supply feed points, from the final database (a generated, committed file) |
| `make signoff` | from a clean checkout: the flow to GDS, the feed points, the full `signoff run` and the own checks |
| `make own-checks` | four-state outputs after reset (Icarus), scan shift through every chain, idle power and gated flops, final floorplan, clock report |
| `make own-check-cases` | the bad cases of the own checks, each of which must fail |
| `make flow-compare-pins` | pin comparison of the two placed outlines |

Each flow stage reruns only when the content of its inputs changes.
