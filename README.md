# Cirque-CEP

Cirque-CEP is the eight-channel DS3/E3 circuit-emulation-over-packet engine of a
multiservice edge chip, in IHP SG13G2 at 100 MHz. Each channel is framed (DS3
C-bit parity or E3 G.751), cut into packets of one M-subframe or two
quarter-frames and queued on a 32-bit egress stream. Packets from the 32-bit
ingress stream are checked for sequence, held in a jitter buffer per channel
and played out bit by bit on the line neighbor's request. It is one flat block
with nine SRAM macros (eight 1024x64 jitter buffers, one 512x32 egress buffer),
to be closed in a base outline and again in a narrower one.

![Routed base outline, run route-gated-balance](runs/base_route.png)

The documents in `doc/` are the plan (the specification, with its floorplan
and clocking), the interface note (what is seen at the ports and registers),
the design review, the reference model and slot-protocol check, and the
integration notes. `runs/` holds the table of runs and a record of each run
that decided something.

## Status

The block is **not signed off**, and the RTL is **not frozen**. Figures below
come from commit `bc3c11c` (run `route-gated-balance`, rebuilt from a clean
checkout) unless a row names another run. The base outline is placed, its
clock tree balanced, routed with no router or antenna violations and taken
through a scripted ECO round on the routed database and streamed to GDS. After
the ECO and extraction the flow's own report reads setup -0.327 ns (TNS
-1.280 ns) at the slow corner and hold +0.003 ns at the fast corner
(10_summary report). The full `signoff run` of this layout was started and is
not recorded here. No full `signoff run` of the current layout has been recorded, so there
is no signoff/pending list yet: its rows come from that run.

The block is one level: there are no partitions, so the flat timing that
`signoff` reports is the level's own timing.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Egress stream peak | 100% | 100% | bench `burst` |
| Ingress stream peak | 100% | 100% | bench `burst` |
| Eight-DS3 stream load | at most 15% | 12.11% | bench `workload` |
| Transmit bit after request | at most 4 cycles | 3 cycles, asserted on every request | every bench run |
| Bench, coverage, mutants | pass | pass: bench 15 of 15, coverage 3 of 3, mutants 2 of 2 (one control survivor: a sequencer's `clock_enable` is never reset) | `make test` on a clean clone of `82e4834` |
| Constraints before routing | pass | sdc 21, constrained 19, exceptions 3 items pass | `signoff --early` on the legalized placement, same CI run |
| Instances | about 32,000 | 54,590 cells after synthesis (43 candidates); 75,023 placed cells after the tree | trial synthesis record, `route-gated-balance` |
| Setup after placement, slow corner | met | +0.009 ns | `route-gated-balance` |
| Setup and hold at global route | met | +0.072 ns, TNS 0, hold +0.024 ns | `route-gated-balance` |
| Setup and hold, routed and extracted | clean | open: -0.327 ns setup (TNS -1.280), +0.003 ns hold after the ECO (before it: -1.010, -0.268), flow's own extraction, not sign-off's | `route-gated-balance` |
| Routing | no violation | overflow 0; 0 router and 0 antenna violations after routing and after the ECO | `route-gated-balance` |
| Clock skew, clk_core | balanced | 96% of flops between 2.988 and 3.518 ns, slow corner, estimated parasitics | `route-gated-balance` |
| Useful skew at the jitter buffers | 0.5 to 0.8 ns lead, slow | 5 of 8 in the window; 0.251, 0.363 and 0.933 ns outside | `route-gated-balance` |
| Base utilization | 46% | 46% (3,711,348 um2 of cells and macros) | `route-gated-balance` |
| Scan | eight equal chains | 1,586 to 1,587 flops each | `route-balanced` |
| Idle power ratio | at most 15% | open: 24.60% (FAIL) | own check on the `route-pipelined` netlist |
| Gated flops | at least 85% | 96.36% (12,212 of 12,673) | own check on the `route-pipelined` netlist |
| Static IR drop | at most 2% per rail (block share) | open | |
| Narrow outline at 55% | placed, then signed off | placed at +0.033 ns, 54.0% on the earlier outline; not redone on the current one | `place-narrow` |
| Pins between outlines | west, north, south unmoved | 0 of 223 moved; 84 east pins moved with the edge | `place-narrow`, pin comparison |

Outline. The base core is 4,009.9 x 2,007.2 um and the die 4,033.1 x
2,029.9 um (8.19 mm2), sized at 46% and 2:1 from the cell and macro area of
run `route-pipelined`; the narrow core keeps the height at 3,354.2 um width
(55%). The plan's floorplan section gives the derivation.

What is closed: the specification, the reference model and its tests, the
Murphi models of the slot protocol, the whole RTL at full size, the testbench
with all its runs, the flow through placement with its own checks, and
routing of the base outline to no router or antenna violations.

What is open, in order:

- the netlist of `route-gated-balance` does not compile: the balance stage
  gave its cells and nets the same names (`clock_balance14234` is both), so
  Icarus and sign-off's netlist checks (rtl, structure, crossings, equiv,
  power, ir) stop on it. The stage now names its nets `clock_balance_net`;
  the flow has not been rerun with that. In the partial `signoff run` of this
  layout, lock, design, size, bench, coverage, mutants, antenna, grid,
  placement, macros, corners, constrained, exceptions, sdc and routing
  passed; slack (32 of 39), clocks (8 of 16, port skew in shift mode 1.18 ns
  against 0.6), electrical (6 of 19) and parasitics failed. The own final
  floorplan check passed every item but the chain trace (chains 1,586 to
  1,587 flops, utilization 0.461), and gated flops read 96.34% on this
  netlist;

- the final stage, GDS and the full `signoff run` of the base outline, with a
  pending row for every miss;
- timing after extraction: the routed design misses setup by 0.327 ns after
  the ECO (1.010 ns before it, at a clock gate's enable in channel 7's jitter
  buffer);
- idle power: 24.60% of the eight-DS3 load, against at most 15%. The clock
  trunk's buffers (3.84 mW), 502 flops outside any gate (2.14 mW) and 329
  gates (0.52 mW) stay switching when every channel is disabled. This calls
  for a clock gate over the shared units, an RTL change, before the RTL is
  frozen; balance chains now sit behind the gates, so they no longer add to it;
- three SRAM clock leads outside 0.5 to 0.8 ns;
- the own checks on the final netlist (four-state, scan shift, idle power,
  gated flops, final floorplan, clock report); their bad cases run in CI;
- the narrow outline, and the hand-off views.

Known weaknesses, found by reasoning or by the checks and not yet mended:
the source of two clock-stage clones with an open clock input
(`route-balanced`; the ECO stage connects them); the RTL does not compile in
Icarus (an unpacked localparam array, a variable part-select), so the
four-state check runs on the netlist only; `pkt_tx_data` has no reset and is
judged only while `pkt_tx_valid` is high; the control mutant that leaves a
sequencer's `clock_enable` unreset survives the bench. The block has 54,590
cells where the requirements estimated about 32,000; no accepted setting of
`FRAMER_CANDIDATES` brings it near that (trial synthesis record).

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
