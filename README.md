# Cirque-CEP

Cirque-CEP is the eight-channel DS3/E3 circuit-emulation-over-packet engine of a
multiservice edge chip, in IHP SG13G2 at 100 MHz. Each channel is framed (DS3
C-bit parity or E3 G.751), cut into packets of one M-subframe or two
quarter-frames and queued on a 32-bit egress stream. Packets from the 32-bit
ingress stream are checked for sequence, held in a jitter buffer per channel
and played out bit by bit on the line neighbor's request. It is one flat block
with nine SRAM macros (eight 1024x64 jitter buffers, one 512x32 egress buffer),
to be closed in a base outline and again in a narrower one.

![Routed base outline, run route-lead-trim](runs/base_route.png)

The documents in `doc/` are the plan (the specification, with its floorplan
and clocking), the interface note (what is seen at the ports and registers),
the design review, the reference model and slot-protocol check, and the
integration notes. `runs/` holds the table of runs and a record of each run
that decided something.

## Status

The block is **not signed off**. The RTL is **frozen at commit `5f040c5`**
(level-1 clock gates for the egress buffer and the counters); from then on an
RTL change needs a reason from a report, a review or a failing test, named in
its commit. Figures below come from commit `a9530bc`, run `route-lead-trim`
(rebuilt to GDS from that commit's scripts), and from its full `signoff run`,
unless a row names another run. The full sign-off run is recorded in
`runs/signoff.csv` (configuration of commit `66bc2bf`, whose flow scripts are
those of `a9530bc`); its verdict is SIGNOFF FAIL, and every miss stands in
`signoff/pending` with its figure and is the next work. That run leaves out
the kit's extra DRC rules (the extra NWell and latch-up decks), as a release
of over 10,000 cells does: on this 8.2 mm2 die they ran for more than three
hours without ending, and sign-off prints that they were not run. The kit's
main deck ran in full and found nothing.

The base outline is placed, its clock tree balanced (all eight SRAM leads in
their window at the clock stage, seven after extraction), routed with no router or antenna violations, taken through
two scripted ECO rounds on the routed database and streamed to GDS. Sign-off
passes function (bench, coverage, mutants, gate simulation), equivalence,
structure, crossings, the layout checks, IR drop and LVS, and misses setup, hold, clock
skew at the port registers, clock-pin slew and some design rules.

The block is one level: there are no partitions, so the flat timing that
`signoff` reports is the level's own timing.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Egress stream peak | 100% | 100% | bench `burst` |
| Ingress stream peak | 100% | 100% | bench `burst` |
| Eight-DS3 stream load | at most 15% | 12.11% | bench `workload` |
| Transmit bit after request | at most 4 cycles | 3 cycles, asserted on every request | every bench run |
| Bench, coverage, mutants | pass | pass: bench 15 of 15, coverage 3 of 3, mutants 2 of 2 (three survivors, listed below) | sign-off of `route-lead-trim` |
| Gate simulation, equivalence, structure, crossings | pass | pass: 22 of 22, 6 of 6, 7 of 7, 11 of 11 | sign-off of `route-lead-trim` |
| Instances | about 32,000 | 54,606 cells after synthesis (43 candidates); 76,115 in the final netlist, fill left out | `route-lead-trim` |
| Setup, slow corner, extracted | met | open: -0.941 ns, 133 of 27,115 endpoints (flow's own extraction -0.253 ns) | sign-off of `route-lead-trim` |
| Hold, every corner, extracted | met | open: -0.051 ns fast, -0.039 ns slow, -0.038 ns typical; 6 to 11 endpoints | sign-off of `route-lead-trim` |
| Skew at port registers | 0.5 ns func, 0.6 ns shift | open: 0.974 ns func, 1.356 ns shift (slow corner) | sign-off of `route-lead-trim` |
| Clock skew and insertion, clk_core | balanced | slow 1.971 to 4.215 ns (mean 3.337), fast 0.876 to 1.759 ns (mean 1.460), extracted | own clock report on `route-lead-trim` |
| Clock-pin slew, typical | at most 150 ps | open: 329 ps, 37 of 12,703 pins | sign-off of `route-lead-trim` |
| Slew, capacitance, fanout | clean | open: 224 slew and 21 capacitance misses at the slow corner | sign-off of `route-lead-trim` |
| Routing, antennas | no violation | overflow 0; 0 router and 0 antenna violations after the ECO; sign-off routing and antenna pass | `route-lead-trim` |
| Useful skew at the jitter buffers | 0.5 to 0.8 ns lead, slow | 7 of 8 after extraction: 0.641 to 0.756 ns, channel 3 at 0.855 ns (8 of 8 at the clock stage) | own clock report on `route-lead-trim` |
| Base utilization | 46% | 46.1% of the core in cells and macros (final floorplan check) | `route-lead-trim` |
| Scan | eight equal chains, shift through each | 1,587 to 1,588 flops, traced in the final database; shift simulation passes every chain and level-1 gate | own checks on `route-lead-trim` |
| Four-state outputs after reset | none unknown | pass: 400 cycles, 0 unknown samples | own check on `route-lead-trim` |
| Idle power ratio | at most 15% | 10.34% (3.157 of 30.520 mW) at the typical corner with sign-off's extraction; the flow's extraction gives the same | own check on `route-lead-trim` |
| Gated flops | at least 85% | 98.35% (12,493 of 12,702) | own check on `route-lead-trim` |
| Static IR drop | at most 2% per rail (block share) | 0.16% VDD, 0.14% VSS, fed at the chip's TopMetal2 crossings | sign-off of `route-lead-trim` |
| DRC, LVS | clean | DRC pass (3 of 3, main deck; the extra rules not run, see above); LVS 11 of 11 | sign-off of `route-lead-trim` |
| Port buffers | a buffer at each switching port | open: 133 ports meet logic with no buffer (sign-off 1.6d checks this) | sign-off of `route-lead-trim` |
| Narrow outline at 55% | placed, then signed off | placed at +0.033 ns, 54.0% on an earlier outline; not redone | `place-narrow` |
| Pins between outlines | west, north, south unmoved | 0 of 223 moved; 84 east pins moved with the edge | `place-narrow`, pin comparison |

Outline. The base core is 4,009.9 x 2,007.2 um and the die 4,033.1 x
2,029.9 um (8.19 mm2), sized at 46% and 2:1 from the cell and macro area of
run `route-pipelined`; the narrow core keeps the height at 3,354.2 um width
(55%). The plan's floorplan section gives the derivation. The frozen RTL's
final layout fills 46.1% of that core (run `route-lead-trim`), inside the
check's 46% +- 0.5% band, so the outline stands.

What is closed: the specification, the reference model and its tests, the
Murphi models of the slot protocol, the whole RTL at full size (frozen), the
testbench with all its runs and coverage in CI, the flow to GDS with its own
checks and the ECO stage, the supply feed points, idle power and clock
gating, scan, routing, IR drop and LVS of the base outline.

What is open, in order (every sign-off miss and the SRAM lead stand in
`signoff/pending`):

- setup: the jitter-buffer channels' slot-state, port and playout logic is
  spread by placement over its whole pin channel (about 1.8 mm), and the
  worst paths cross it up to thirteen times; a placement region per channel
  or a register on the slot bus is the next step;
- skew at the port registers: the balance stage moves a leaf net by its
  latest register, so by its logic a register that shares a net with a
  later one stays early
  (serializer outputs at 2.456 ns against a mean of 3.43 ns); in shift,
  `scan_en` makes every scan flop a port register;
- channel 3's SRAM lead, 0.855 ns after extraction against 0.8, which the
  clock stage trims on estimated parasitics;
- hold misses of 0.04 to 0.05 ns at sign-off's corners, clock-pin slew at the
  typical corner, and design rules: the `scan_mode` net into the `scan_out`
  gates (2.85 ns slew; both modes hold `scan_mode` constant, and no repair
  has buffered it) and
  the SRAM data pins' own limits;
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
| `make route`, `make final` | clock tree and routing; the ECO round on the routed database; final database, netlist, GDS and picture |
| `make power-sources` | writes `signoff/power_$OUTLINE.toml`, the supply feed points, from the final database (a generated, committed file) |
| `make signoff` | from a clean checkout: the flow to GDS, the feed points, the full `signoff run` and the own checks |
| `make own-checks` | four-state outputs after reset (Icarus), scan shift through every chain, idle power and gated flops, final floorplan, clock report |
| `make own-check-cases` | the bad cases of the own checks, each of which must fail |
| `make flow-compare-pins` | pin comparison of the two placed outlines |

Each flow stage reruns only when the content of its inputs changes.
