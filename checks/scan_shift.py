#!/usr/bin/env python3
import argparse
import fnmatch
import random
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from sim_library import (SRAM_MODELS, CheckError, compile_messages, delayed_cell_models,
                         require_files, require_tools, run_logged)

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "checks/scan_shift_tb.sv"
CHAINS = 8
MARGIN = 32
LEVEL1_GATES = "*u_gate*"
CLOCK_PORTS = ("clk_core", "clk_apb")
# clk_apb may rise from 4 ns before to 8 ns after clk_core in shift; both edges and the middle run
LAGS_PS = (-4000, 0, 8000)
OPEN_CLOCK = "open"

INSTANCE = re.compile(r"^[ \t]*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)?\s*\)")
ASSIGN = re.compile(r"^[ \t]*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*;", re.M)
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def plain(name):
    return name.strip().lstrip("\\")


def escaped(name):
    return "\\" + name + " "


# NETLIST
def read_netlist(text):
    cells = {}
    pins = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), plain(match.group(2))
        connections = {pin: plain(net) for pin, net in PIN.findall(match.group(3)) if net}
        cells[name] = cell
        pins[name] = connections
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    aliases = {plain(left): plain(right) for left, right in ASSIGN.findall(text)}
    return cells, pins, drivers, aliases


def statement_span(text, instance):
    match = re.search(r"^[ \t]*\w+\s+" + re.escape(escaped(instance).rstrip()) + r"\s*\(.*?\)\s*;",
                      text, re.S | re.M)
    if match is None:
        match = re.search(r"^[ \t]*\w+\s+" + re.escape(instance) + r"\s*\(.*?\)\s*;",
                          text, re.S | re.M)
    if match is None:
        raise CheckError(f"edit names an instance that is not in the netlist: {instance}")
    return match.span()


def connection_text(statement, pin):
    match = re.search(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)", statement)
    if match is None:
        raise CheckError(f"pin {pin} is not connected in: {statement[:80]}")
    return match


def apply_netlist_edits(text, edits):
    for words in edits:
        if words[0] == "tie-low":
            start, end = statement_span(text, words[1])
            statement = text[start:end]
            match = connection_text(statement, words[2])
            statement = statement[:match.start()] + f".{words[2]}(1'b0)" + statement[match.end():]
            text = text[:start] + statement + text[end:]
        elif words[0] == "bypass":
            # The loads of the instance's Q are moved to its D net, so the cell drops out.
            start, end = statement_span(text, words[1])
            statement = text[start:end]
            source = connection_text(statement, "D").group(1).strip()
            target = connection_text(statement, "Q").group(1).strip()
            load = re.compile(r"\(\s*" + re.escape(target) + r"\s*\)")
            replacement = f"({source} )"
            text = (load.sub(lambda _: replacement, text[:start]) + statement +
                    load.sub(lambda _: replacement, text[end:]))
    return text


def clock_region(flop, cells, pins, drivers, aliases):
    cell = flop
    net = pins[flop].get("CLK")
    region = None
    for _ in range(64):
        if net is None:
            return OPEN_CLOCK, cell
        if net in CLOCK_PORTS:
            return region or net, None
        if net in aliases:
            net = aliases[net]
            continue
        cell = drivers.get(net)
        if cell is None:
            raise CheckError(f"clock of {flop} stops at undriven net {net}")
        if cells[cell].startswith("sg13g2_slgcp"):
            if region is None and fnmatch.fnmatchcase(cell, LEVEL1_GATES):
                region = cell
            net = pins[cell].get("CLK")
        elif cells[cell].startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")):
            net = pins[cell].get("A")
        else:
            raise CheckError(f"clock of {flop} passes through {cells[cell]} {cell}")
    raise CheckError(f"clock of {flop} does not reach a clock port")


# CHAIN TABLE
def read_chains(path, cells, edits):
    chains = {chain: [] for chain in range(CHAINS)}
    clocks = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:4] != ["chain", "position", "instance", "clock"]:
        raise CheckError(f"{path} has no chain table header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or int(fields[0]) not in chains:
            raise CheckError(f"{path}:{number} cannot be read: {line}")
        chain, position, instance, clock = fields
        instance = re.sub(r"\\(.)", r"\1", instance)
        if instance not in cells:
            raise CheckError(f"{path}:{number} names {instance}, which is not in the netlist")
        # The lockup latch is closed while clk_core is high, so the clk_apb flop behind it
        # takes in the same edge the bit the last clk_core flop held before. It adds no cycle,
        # and the latency of a chain is its number of flops.
        if position == "-":
            continue
        if int(position) != len(chains[int(chain)]):
            raise CheckError(f"{path}:{number} is out of order")
        chains[int(chain)].append(instance)
        clocks[instance] = clock
    for words in edits:
        if words[0] == "swap":
            members = chains.get(int(words[1]), [])
            first, second = int(words[2]), int(words[3])
            if max(first, second) >= len(members):
                raise CheckError(f"swap names a position beyond chain {words[1]}")
            members[first], members[second] = members[second], members[first]
    empty = [chain for chain, members in chains.items() if not members]
    if empty:
        raise CheckError(f"{path} has no flops in chain {empty[0]}")
    return chains, clocks


# STIMULUS
def make_stimulus(longest):
    generators = [random.Random(1000 + chain) for chain in range(CHAINS)]
    random_length = longest + MARGIN
    alternating_length = longest + MARGIN
    phases = [("random", random_length), ("ones", MARGIN), ("alternating", alternating_length)]
    bits = []
    for phase, length in phases:
        for index in range(length):
            if phase == "random":
                bits.append([generators[chain].getrandbits(1) for chain in range(CHAINS)])
            elif phase == "alternating":
                bits.append([(index + chain) % 2 for chain in range(CHAINS)])
            else:
                bits.append([1] * CHAINS)
    # Snapshot after the last random bit and after the last alternating bit, when every
    # flop holds a bit of that pattern.
    snapshots = [random_length - 1, random_length + MARGIN + alternating_length - 1]
    return bits, snapshots


def write_stimulus(path, bits, snapshots):
    with open(path, "w") as stream:
        for cycle, row in enumerate(bits):
            value = sum(bit << chain for chain, bit in enumerate(row))
            if cycle in snapshots:
                value |= 1 << 8
            stream.write(f"{value:03x}\n")


def write_snapshot_task(path, chains):
    lines = ["task automatic write_snapshot(input int file, input int cycle);"]
    for chain, members in chains.items():
        lines.append(f'  $fwrite(file, "%0d {chain} ", cycle);')
        lines += [f'  $fwrite(file, "%b", dut.{escaped(flop)}.Q);' for flop in members]
        lines.append('  $fwrite(file, "\\n");')
    lines.append("endtask")
    Path(path).write_text("\n".join(lines) + "\n")


# COMPARISON
def compare_shift(response_path, bits, chains):
    outputs = Path(response_path).read_text().split()
    if len(outputs) != len(bits) or any(len(line) != CHAINS for line in outputs):
        raise CheckError(f"{response_path} holds {len(outputs)} of {len(bits)} cycles")
    results = {}
    for chain, members in chains.items():
        length = len(members)
        observed = [line[CHAINS - 1 - chain] for line in outputs]

        def mismatches(latency):
            return sum(observed[cycle] != str(bits[cycle - latency + 1][chain])
                       for cycle in range(latency - 1, len(bits)))

        errors = mismatches(length)
        measured = length if errors == 0 else None
        if measured is None:
            for latency in range(max(1, length - 16), length + 17):
                if mismatches(latency) == 0:
                    measured = latency
                    break
        results[chain] = (length, measured, errors, len(bits) - length + 1)
    return results


def compare_snapshots(snapshot_path, bits, chains):
    errors = {chain: [] for chain in chains}
    taken = 0
    for line in Path(snapshot_path).read_text().splitlines():
        cycle, chain, values = line.split()
        cycle, chain = int(cycle), int(chain)
        taken += 1
        for position, value in enumerate(values):
            expected = bits[cycle - position][chain]
            if value != str(expected):
                errors[chain].append((cycle, position, value, expected))
    if taken != 2 * CHAINS:
        raise CheckError(f"{snapshot_path} holds {taken} of {2 * CHAINS} chain snapshots")
    return errors


# SIMULATION
def phase(lag):
    return f"{lag} ps behind" if lag >= 0 else f"{-lag} ps ahead of"


def simulate(args, out_dir, cycles):
    files = delayed_cell_models(out_dir) + SRAM_MODELS + [out_dir / "netlist.v", TESTBENCH]
    require_files(files)
    image = out_dir / "scan_shift.vvp"
    command = [args.iverilog, "-g2012", "-DFUNCTIONAL", "-I", out_dir,
               f"-Pscan_shift_tb.CYCLES={cycles}", "-s", "scan_shift_tb", "-o", image] + files
    code, compile_seconds = run_logged(command, out_dir / "compile.log", args.timeout)
    if code != 0:
        raise CheckError(f"compile failed: {compile_messages(out_dir / 'compile.log')}")

    def run(lag):
        prefix = out_dir / f"lag_{lag}ps"
        command = [args.vvp, "-n", image, f"+stimulus={out_dir / 'stimulus.hex'}",
                   f"+response={prefix}_response.txt", f"+snapshot={prefix}_snapshot.txt",
                   f"+apb_lag_ps={lag}"]
        code, seconds = run_logged(command, f"{prefix}.log", args.timeout)
        log = Path(f"{prefix}.log").read_text()
        if code != 0 or "TESTBENCH END" not in log:
            raise CheckError(f"simulation with clk_apb {phase(lag)} clk_core ended early, see {prefix}.log")
        return lag, seconds

    with ThreadPoolExecutor(max_workers=len(LAGS_PS)) as pool:
        runs = list(pool.map(run, LAGS_PS))
    return compile_seconds, runs


def region_label(region):
    if region == "clk_core":
        return "trunk"
    region = re.sub(r".*g_channel\[(\d+)\].*", r"gate \1", region)
    return re.sub(r".*u_gate_(\w+).*", r"\1", region)


def check(args, out_dir, report, failures):
    require_tools([args.iverilog, args.vvp])
    require_files([args.netlist, args.chains] + ([args.edits] if args.edits else []))
    edits = []
    if args.edits:
        edits = [line.split() for line in Path(args.edits).read_text().splitlines() if line.strip()]
        unknown = [words for words in edits if words[0] not in ("tie-low", "bypass", "swap")]
        if unknown:
            raise CheckError(f"unknown edit: {' '.join(unknown[0])}")
        report.append(f"edits from {args.edits}: " + "; ".join(" ".join(w) for w in edits))

    text = apply_netlist_edits(Path(args.netlist).read_text(), edits)
    (out_dir / "netlist.v").write_text(text)
    cells, pins, drivers, aliases = read_netlist(text)
    chains, clocks = read_chains(args.chains, cells, edits)
    level1 = sorted(name for name, cell in cells.items()
                    if cell.startswith("sg13g2_slgcp") and fnmatch.fnmatchcase(name, LEVEL1_GATES))
    if not level1:
        raise CheckError(f"no level-1 clock gate matches {LEVEL1_GATES}")

    # CLOCK REGIONS
    regions = ["clk_apb", "clk_core"] + level1 + [OPEN_CLOCK]
    counts = {chain: dict.fromkeys(regions, 0) for chain in chains}
    region_of = {}
    open_gates = {}
    misplaced = []
    for chain, members in chains.items():
        for flop in members:
            region, cell = clock_region(flop, cells, pins, drivers, aliases)
            counts[chain][region] += 1
            region_of[flop] = region_label(region)
            if cell:
                open_gates.setdefault(cell, []).append(flop)
            elif (region == "clk_apb") != (clocks[flop] == "clk_apb"):
                misplaced.append(flop)

    report.append("scan flops per chain and clock region:")
    report.append("chain  flops  " + "  ".join(f"{region_label(r):>7}" for r in regions))
    for chain in chains:
        report.append(f"{chain:5d}  {len(chains[chain]):5d}  " +
                      "  ".join(f"{counts[chain][r]:7d}" for r in regions))
    for cell, flops in open_gates.items():
        failures.append(f"{len(flops)} scan flops are clocked through {cell}, whose clock "
                        f"input is unconnected (first {flops[0]})")
    if misplaced:
        failures.append(f"{len(misplaced)} flops are in another clock domain than the chain table "
                        f"says (first {misplaced[0]})")
    for gate in level1:
        if sum(counts[chain][gate] for chain in chains) == 0:
            failures.append(f"no scan flop lies behind {gate}")

    # SHIFT
    longest = max(len(members) for members in chains.values())
    bits, snapshots = make_stimulus(longest)
    write_stimulus(out_dir / "stimulus.hex", bits, snapshots)
    write_snapshot_task(out_dir / "scan_snapshot.svh", chains)
    compile_seconds, runs = simulate(args, out_dir, len(bits))
    report.append(f"compile {compile_seconds:.0f} s")

    for lag, seconds in runs:
        prefix = out_dir / f"lag_{lag}ps"
        shift = compare_shift(f"{prefix}_response.txt", bits, chains)
        held = compare_snapshots(f"{prefix}_snapshot.txt", bits, chains)
        report.append(f"clk_apb {phase(lag)} clk_core, {len(bits)} cycles, {seconds:.0f} s:")
        for chain, (length, measured, errors, compared) in shift.items():
            wrong = held[chain]
            line = (f"  chain {chain}: latency {length} expected, {measured or 'none'} measured, "
                    f"{errors} of {compared} bits wrong at scan_out, {len(wrong)} of "
                    f"{2 * length} flop states wrong")
            if wrong:
                cycle, position, value, expected = min(wrong, key=lambda item: item[1])
                flop = chains[chain][position]
                line += (f", first at position {position} ({flop}, {region_of[flop]}) "
                         f"holding {value} for {expected}")
            report.append(line)
            if errors or wrong:
                failures.append(f"chain {chain} with clk_apb {phase(lag)} clk_core: {errors} bits wrong "
                                f"at scan_out, {len(wrong)} flop states wrong")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/base/final/cirque_cep.v")
    parser.add_argument("--chains", default="build/flow/base/scan_chains.tsv")
    parser.add_argument("--edits", help="netlist or chain table edits of a bad case")
    parser.add_argument("--expect", action="append", default=[],
                        help="bad case: pass only if the check fails with a line matching this")
    parser.add_argument("--out", required=True)
    parser.add_argument("--iverilog", default="iverilog")
    parser.add_argument("--vvp", default="vvp")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    out_dir = Path(args.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    report = [f"scan shift check of {args.netlist} with {args.chains}"]
    failures = []
    try:
        check(args, out_dir, report, failures)
    except (CheckError, OSError, ValueError) as error:
        failures.insert(0, str(error))

    report += [f"failure: {failure}" for failure in failures]
    report.append(f"scan shift: FAIL {failures[0]}" if failures else "scan shift: PASS")
    passed = not failures
    if args.expect:
        missing = [pattern for pattern in args.expect
                   if not any(re.search(pattern, line) for line in report)]
        passed = bool(failures) and not missing
        report.append("bad case: failed as expected" if passed else
                      "bad case: expected failure not seen (" +
                      ("; ".join(missing) if failures else "check passed") + ")")
    (out_dir / "result.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
