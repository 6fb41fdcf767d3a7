# Cirque-CEP

Cirque-CEP is the eight-channel DS3/E3 circuit-emulation-over-packet engine of a
multiservice edge chip, in IHP SG13G2 at 100 MHz. Each channel is framed (DS3
C-bit parity or E3 G.751), cut into packets of one M-subframe or two
quarter-frames and queued on a 32-bit egress stream. Packets from the 32-bit
ingress stream are checked for sequence, held in a jitter buffer per channel
and played out bit by bit on the line neighbor's request. It is one flat block
with nine SRAM macros (eight 1024x64 jitter buffers, one 512x32 egress buffer),
to be closed in a base outline and again in a narrower one.

![Placed base outline](runs/base_place.png)

The documents in `doc/` are the plan (the specification, with its floorplan
and clocking), the interface note (what is seen at the ports and registers),
the design review, the reference model and slot-protocol check, and the
integration notes. `runs/` holds the table of runs and a record of each run
that decided something.

## Status

The block is **not signed off**. It is placed in both outlines, and the base
outline is routed with no router or antenna violations and streamed to GDS.
After extraction it misses setup by 2.136 ns on reset recovery paths and has
99 slew violations; the clock branches are not yet balanced, and no full
`signoff run` has been made. Figures below come from the
commit that added this file unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Egress stream peak | 100% | 100% | bench `burst` |
| Ingress stream peak | 100% | 100% | bench `burst` |
| Eight-DS3 stream load | at most 15% | 12.11% | bench `workload` |
| Transmit bit after request | at most 4 cycles | 3 cycles, asserted on every request | every bench run |
| Bench, coverage, mutants | pass | pass: lines 99.85%, branches 99.5%, mutants 28 of 30 and 17 of 20 | `signoff --only lock,design,bench,coverage,mutants` |
| Constraints before routing | pass | sdc, constrained, exceptions pass | `signoff --early` on the legalized placement |
| Instances | about 32,000 | 54,590 cells after synthesis (43 candidates) | `place-pipelined`, trial synthesis record |
| Setup after placement, slow corner | at least -0.5 ns at this stage | +0.007 ns | `place-pipelined`, placement record |
| Setup and hold in every mode | clean | open: -2.136 ns setup, -0.184 ns hold after routing and extraction (global route: -0.168, +0.050) | `route-pipelined` |
| Routing | no violation | 0 router violations, 0 antenna violations | `route-pipelined` |
| Useful skew at the jitter buffers | 0.5 to 0.8 ns lead, slow | 0.22 to 0.77 ns (three SRAMs under 0.5) | `route-pipelined` |
| Base utilization | 46% | 45.2% after placement | `place-pipelined` |
| Scan | eight equal chains | 1,584 to 1,585 flops each | `place-pipelined` |
| Idle power ratio, gated flops | at most 15%, at least 85% | open | |
| Static IR drop | at most 2% per rail (block share) | open | |
| Narrow outline at 55% | placed, then signed off | placed at +0.033 ns, 54.0%; sign-off open | `place-narrow` |
| Pins between outlines | west, north, south unmoved | 0 of 223 moved; 84 east pins moved with the edge | `place-narrow`, pin comparison |

What is closed: the specification, the reference model and its tests, the
Murphi models of the slot protocol, the whole RTL at full size, the testbench
with all its runs, and the flow through placement with its own checks.

What is open: a balanced clock tree, routing, GDS and the full sign-off of
the base outline, then the narrow outline, and the hand-off views. The block has 54,590 cells where the
requirements estimated about 32,000; no accepted setting of
`FRAMER_CANDIDATES` brings it near that (trial synthesis record).

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it counts as signed off. It also needs
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, KLayout, Python 3 with pytest, the IHP SG13G2 kit (`$PDK_ROOT`) and,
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
| `make route`, `make final` | clock tree and routing; final database, netlist, GDS and picture |
| `make flow-compare-pins` | pin comparison of the two placed outlines |

Each flow stage reruns only when the content of its inputs changes.
