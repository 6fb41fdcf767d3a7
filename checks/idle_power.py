#!/usr/bin/env python3
import argparse
import glob
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKS = os.path.join(ROOT, "checks")
IDLE_LIMIT_PCT = 15.0
GATED_LIMIT_PCT = 85.0
ANNOTATED_LIMIT_PCT = 90.0
POWER_GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]


class CheckError(Exception):
    pass


def require_file(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{what} not found: {path or '(none given)'}")
    return os.path.abspath(path)


# LIBERTY
def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise CheckError("unbalanced braces in Liberty")


def read_liberty_cells(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        body = text[match.end() - 1:block_end(text, match.end() - 1) + 1]
        test_cell = re.search(r"\btest_cell\s*\(\s*\)\s*\{", body)
        if test_cell:
            body = body[:test_cell.start()] + body[block_end(body, test_cell.end() - 1) + 1:]
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = body[pin.end() - 1:block_end(body, pin.end() - 1) + 1]
            top_level = re.sub(r"\{[^{}]*\}", "", pin_body[1:-1])
            while re.search(r"\{[^{}]*\}", top_level):
                top_level = re.sub(r"\{[^{}]*\}", "", top_level)
            attributes = dict(re.findall(r"(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;", top_level))
            pins[pin.group(1)] = attributes
        kind = "logic"
        if "clock_gating_integrated_cell" in body:
            kind = "clock_gate"
        elif re.search(r"\bff\s*\(", body):
            kind = "flop"
        elif re.search(r"\blatch\s*\(", body):
            kind = "latch"
        else:
            inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
            outputs = [name for name, pin in pins.items() if pin.get("direction") == "output"]
            if len(inputs) == 1 and len(outputs) == 1:
                function = re.sub(r"[\s()]", "", pins[outputs[0]].get("function", ""))
                if function == inputs[0]:
                    kind = "buffer"
                elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
                    kind = "inverter"
        cells[match.group(1)] = {"kind": kind, "pins": pins}
    if not cells:
        raise CheckError(f"no cells read from {path}")
    return cells


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?<!\\)//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        if tokens[position] == "{":
            take()
            bits = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    take()
                    continue
                bits += expression()
            take()
            return bits
        token = take()
        if re.match(r"\d+'", token):
            return ["<constant>"]
        name = net_name(token)
        if position < len(tokens) and tokens[position] == "[":
            take()
            high = take()
            if tokens[position] == ":":
                take()
                low = take()
                take()
                step = -1 if int(high) >= int(low) else 1
                return [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
            take()
            return [f"{name}[{high}]"]
        return [name]

    modules = []
    while position < len(tokens):
        if take() != "module":
            continue
        module = {"name": net_name(take()), "ports": {}, "assigns": {}, "instances": []}
        while take() != ";":
            pass
        while tokens[position] != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                width = None
                if tokens[position] == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    width = (high, low)
                while True:
                    name = net_name(take())
                    if keyword != "wire":
                        module["ports"][name] = (keyword, width)
                    if take() == ";":
                        break
            elif keyword == "assign":
                target = expression()
                take()
                source = expression()
                take()
                for target_bit, source_bit in zip(target, source):
                    module["assigns"][target_bit] = source_bit
            else:
                name = net_name(take())
                take()
                connections = {}
                while tokens[position] != ")":
                    if take() == ",":
                        continue
                    pin = take()
                    take()
                    connections[pin] = expression() if tokens[position] != ")" else []
                    take()
                take()
                take()
                module["instances"].append((keyword, name, connections))
        take()
        modules.append(module)
    if not modules:
        raise CheckError(f"no module read from {path}")
    return modules[-1]


# GATED FLOPS
def gated_flops(netlist_path, liberty_path):
    cells = read_liberty_cells(liberty_path)
    module = read_netlist(netlist_path)

    drivers = {}
    for cell, name, connections in module["instances"]:
        pins = cells.get(cell, {}).get("pins", {})
        for pin, bits in connections.items():
            if pins.get(pin, {}).get("direction") == "output" and len(bits) == 1:
                drivers[bits[0]] = (cell, name, connections)
    inputs = set()
    for port, (direction, width) in module["ports"].items():
        if direction == "input":
            if width:
                step = -1 if width[0] >= width[1] else 1
                inputs.update(f"{port}[{bit}]" for bit in range(width[0], width[1] + step, step))
            else:
                inputs.add(port)

    def pin_of(cell, attribute):
        return next(name for name, pin in cells[cell]["pins"].items() if pin.get(attribute) == "true")

    def source(net):
        gated = False
        for _ in range(200):
            if net in inputs:
                return net, gated
            if net in module["assigns"]:
                net = module["assigns"][net]
                continue
            if net not in drivers:
                return "undriven", gated
            cell, name, connections = drivers[net]
            kind = cells[cell]["kind"]
            if kind in ("buffer", "inverter"):
                pin = next(p for p, a in cells[cell]["pins"].items() if a.get("direction") == "input")
            elif kind == "clock_gate":
                pin = pin_of(cell, "clock_gate_clock_pin")
                gated = True
            else:
                return f"{cell} output", gated
            if not connections.get(pin):
                return f"open {pin} of {name}", gated
            net = connections[pin][0]
        return "loop", gated

    counts = {}
    latches = 0
    for cell, name, connections in module["instances"]:
        kind = cells.get(cell, {}).get("kind")
        if kind == "latch":
            latches += 1
        if kind != "flop":
            continue
        clock_pin = pin_of(cell, "clock")
        bits = connections.get(clock_pin) or ["open"]
        root, gated = source(bits[0]) if bits[0] != "open" else (f"open {clock_pin} of {name}", False)
        gated = gated and root in inputs
        total, behind = counts.get(root, (0, 0))
        counts[root] = (total + 1, behind + (1 if gated else 0))
    return counts, latches, inputs


def gated_lines(counts, latches, inputs):
    flops = sum(total for total, _ in counts.values())
    gated = sum(behind for _, behind in counts.values())
    share = 100.0 * gated / flops if flops else 0.0
    lines = [f"flops {flops}", f"gated_flops {gated}"]
    for root in sorted(counts):
        label = root if re.match(r"^[\w\[\]]+$", root) else "'" + root + "'"
        lines.append(f"flops_by_clock {label} {counts[root][0]} gated {counts[root][1]}")
    lines += [f"latches_not_counted {latches}", f"gated_flop_pct {share:.2f}",
              f"gated_flop_limit_pct {GATED_LIMIT_PCT:.0f}"]
    failures = []
    for root in sorted(set(counts) - inputs):
        failures.append(f"{counts[root][0]} flip-flops take no clock from a port ({root})")
    if not flops:
        failures.append("no flip-flop found in the netlist")
    elif share < GATED_LIMIT_PCT:
        failures.append(f"gated flops {share:.2f}% below {GATED_LIMIT_PCT:.0f}%")
    return lines, failures


# POWER REPORT
def parse_power_report(path):
    require_file(path, "power report")
    text = open(path).read()
    figures = {}
    number = r"([-+]?\d+\.?\d*(?:[eE][-+]?\d+)?)"
    for group in POWER_GROUPS:
        match = re.search(rf"^{group}\s+{number}\s+{number}\s+{number}\s+{number}\s", text, re.M)
        if not match:
            raise CheckError(f"{path}: no '{group}' line in the power report")
        figures[group] = [float(value) for value in match.groups()]
    macros = re.findall(rf"^macro_instance\s+(\S+)\s+(\S+)\s+{number}\s*$", text, re.M)
    annotated = re.search(r"^annotated_pins\s+(\d+)\s+of\s+(\d+)\s*$", text, re.M)
    clocks = re.search(r"^annotated_clock_pins\s+(\d+)\s+of\s+(\d+)\s*$", text, re.M)
    if not annotated or not clocks:
        raise CheckError(f"{path}: no annotation count in the power report")
    if not re.search(r"^power_report_end\s*$", text, re.M):
        raise CheckError(f"{path}: the power report is cut short")
    return {
        "total_w": figures["Total"][3],
        "macro_group_w": figures["Macro"][3],
        "sram_w": sum(float(power) for _, _, power in macros),
        "srams": len(macros),
        "annotated": (int(annotated.group(1)), int(annotated.group(2))),
        "clock_annotated": (int(clocks.group(1)), int(clocks.group(2))),
    }


def power_lines(side, report, srams_expected):
    cell_power = report["total_w"] - report["sram_w"]
    annotated, pins = report["annotated"]
    clock_annotated, clock_pins = report["clock_annotated"]
    annotated_pct = 100.0 * annotated / pins if pins else 0.0
    clock_pct = 100.0 * clock_annotated / clock_pins if clock_pins else 0.0
    lines = [
        f"{side}_power_mw {1e3 * cell_power:.3f}",
        f"{side}_total_with_sram_mw {1e3 * report['total_w']:.3f}",
        f"{side}_sram_mw {1e3 * report['sram_w']:.3f} ({report['srams']} instances,"
        f" macro group {1e3 * report['macro_group_w']:.3f})",
        f"{side}_annotated_pct {annotated_pct:.2f} ({annotated} of {pins} pins)",
        f"{side}_clock_annotated_pct {clock_pct:.2f} ({clock_annotated} of {clock_pins} clock pins)",
    ]
    failures = []
    if report["srams"] != srams_expected:
        failures.append(f"{side}: {report['srams']} SRAM instances, expected {srams_expected}")
    if annotated_pct < ANNOTATED_LIMIT_PCT:
        failures.append(f"{side}: {annotated_pct:.2f}% of pins annotated, below {ANNOTATED_LIMIT_PCT:.0f}%")
    if clock_pct < ANNOTATED_LIMIT_PCT:
        failures.append(f"{side}: {clock_pct:.2f}% of clock pins annotated, below {ANNOTATED_LIMIT_PCT:.0f}%")
    if cell_power <= 0:
        failures.append(f"{side}: standard-cell power {cell_power} W is not positive")
    return cell_power, lines, failures


def ratio_lines(idle_path, load_path, srams_expected):
    idle_power, idle_lines, failures = power_lines("idle", parse_power_report(idle_path), srams_expected)
    load_power, load_lines, load_failures = power_lines("load", parse_power_report(load_path), srams_expected)
    failures += load_failures
    ratio = 100.0 * idle_power / load_power if load_power > 0 else float("inf")
    if ratio > IDLE_LIMIT_PCT:
        failures.append(f"idle power {ratio:.2f}% of load, above {IDLE_LIMIT_PCT:.0f}%")
    lines = idle_lines + load_lines + [f"idle_ratio_pct {ratio:.2f}", f"idle_ratio_limit_pct {IDLE_LIMIT_PCT:.0f}"]
    return lines, failures


# SIMULATION
def run(command, log, cwd=ROOT, env=None, timeout=3600):
    start = time.time()
    with open(log, "w") as stream:
        stream.write(" ".join(command) + "\n")
        stream.flush()
        process = subprocess.Popen(command, cwd=cwd, env=env, stdout=stream, stderr=subprocess.STDOUT)
    return process, start, timeout, log


def wait_all(jobs, what):
    failures = []
    for process, start, timeout, log in jobs:
        try:
            code = process.wait(timeout=max(1, timeout - (time.time() - start)))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            failures.append(f"{what}: time-out, see {log}")
            continue
        print(f"  {os.path.basename(log)}: exit {code} after {time.time() - start:.0f} s", flush=True)
        if code != 0:
            failures.append(f"{what}: exit {code}, see {log}")
    if failures:
        raise CheckError("; ".join(failures))


def cell_models(liberty, directory):
    models = os.path.join(directory, "cells.v")
    # The clock gate has no function that the Liberty reader can use, and its lockup latch
    # model would be an incomplete always @*, so both come from power_cells.sv.
    script = f"read_liberty -ignore_miss_func {liberty}; delete sg13g2_dllrq_1 sg13g2_slgcp_1; " \
             f"write_verilog -noattr {models}"
    wait_all([run(["yosys", "-q", "-p", script], os.path.join(directory, "cells.log"), timeout=600)],
             "cell models")
    return models


def simulator(top, sources, directory, jobs):
    binary = os.path.join(directory, top, "simulation")
    stamp = os.path.join(directory, top, "sources.sha256")
    digest = hashlib.sha256()
    for path in sources:
        digest.update(path.encode())
        digest.update(open(path, "rb").read())
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--trace",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--build-jobs", str(jobs),
               "-MAKEFLAGS", "OPT_FAST=-O1", "--Mdir", os.path.join(directory, top),
               "--top-module", top, "-o", "simulation"] + sources
    digest.update(" ".join(command).encode())
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
        print(f"  {top}: sources unchanged, simulator kept", flush=True)
        return None, binary, stamp, digest.hexdigest()
    shutil.rmtree(os.path.join(directory, top), ignore_errors=True)
    os.makedirs(os.path.join(directory, top))
    job = run(command, os.path.join(directory, f"{top}_build.log"), timeout=5400)
    return job, binary, stamp, digest.hexdigest()


def log_value(path, key, pattern=r"(\S+)"):
    match = re.search(rf"^{key}\s+{pattern}", open(path).read(), re.M)
    if not match:
        raise CheckError(f"{path}: no '{key}' line")
    return match.group(1)


def idle_verdict(log):
    text = open(log).read()
    if not re.search(r"^IDLE PASS$", text, re.M):
        raise CheckError(f"idle testbench did not pass, see {log}")
    return float(log_value(log, "WINDOW from_ns")), float(log_value(log, "WINDOW to_ns"))


def load_verdict(run_log, dump_log):
    text = open(run_log).read()
    failures = []
    if not re.search(r"^FIGURE stream_load_pct", text, re.M):
        failures.append(f"the workload never reached its stream-load measurement, see {run_log}")
    scan_out_errors = int(log_value(run_log, "WINDOW scan_out_errors", r"(\d+)"))
    verdict = re.search(r"^BENCH (PASS|FAIL \((\d+) errors\))$", text, re.M)
    if not verdict:
        failures.append(f"no bench verdict in {run_log}")
        other = None
    else:
        other = int(verdict.group(2) or 0) - scan_out_errors
        if other > 0:
            failures.append(f"workload bench fails on the netlist with {other} errors besides scan_out, see {run_log}")
    window = (float(log_value(dump_log, "WINDOW from_ns")), float(log_value(dump_log, "WINDOW to_ns")))
    if log_value(dump_log, "WINDOW load_measure_end") != "1":
        failures.append("the dump window runs past the bench's stream-load measurement")
    return window, scan_out_errors, other, failures


# STATIC POWER ANALYSIS
def power_analysis(side, arguments, netlist, spef, vcd, scope, directory):
    report = os.path.join(directory, f"{side}_power.rpt")
    libraries = [arguments.liberty] + [require_file(os.path.join(arguments.sram_lib_dir, f"{macro}_typ_1p20V_25C.lib"),
                                                    "SRAM Liberty") for macro in arguments.macros]
    env = dict(os.environ, POWER_LIBERTY=" ".join(libraries), POWER_NETLIST=netlist, POWER_SPEF=spef,
               POWER_SDC=os.path.join(ROOT, "constraints", "func.sdc"), POWER_VCD=vcd, POWER_SCOPE=scope,
               POWER_TOP="cirque_cep", POWER_MACROS=" ".join(arguments.macros), POWER_REPORT=report)
    # Sign-off holds scan_en at 0, which the SDC does only without this variable.
    env.pop("FLOW_SCAN_FREE", None)
    if os.path.exists(report):
        os.remove(report)
    command = ["sta", "-no_init", "-no_splash", "-exit", os.path.join(CHECKS, "idle_power.tcl")]
    return run(command, os.path.join(directory, f"{side}_sta.log"), env=env, timeout=3600), report


# COMMANDS
def write_result(path, lines, failures):
    verdict = "FAIL" if failures else "PASS"
    with open(path, "w") as stream:
        for line in lines:
            stream.write(line + "\n")
        for failure in failures:
            stream.write(f"failure {failure}\n")
        stream.write(f"verdict {verdict}\n")
    print(open(path).read(), end="")
    return 1 if failures else 0


def command_gated(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    result = os.path.join(arguments.out, "gated_flops.txt")
    if os.path.exists(result):
        os.remove(result)
    try:
        netlist = require_file(arguments.netlist, "netlist")
        liberty = require_file(arguments.liberty, "Liberty")
        lines, failures = gated_lines(*gated_flops(netlist, liberty))
        lines = [f"netlist {netlist}"] + lines
    except (CheckError, StopIteration, IndexError, ValueError, KeyError) as error:
        lines, failures = [], [f"gated-flop count failed: {error!r}"]
    return write_result(result, lines, failures)


def command_summary(arguments):
    os.makedirs(os.path.dirname(os.path.abspath(arguments.result)), exist_ok=True)
    try:
        lines, failures = ratio_lines(arguments.idle, arguments.load, arguments.srams)
    except CheckError as error:
        lines, failures = [], [str(error)]
    return write_result(arguments.result, lines, failures)


def command_power(arguments):
    started = time.time()
    out = os.path.abspath(arguments.out)
    simulation = os.path.join(out, "simulation")
    os.makedirs(simulation, exist_ok=True)
    result = os.path.join(out, "result.txt")
    for stale in glob.glob(os.path.join(out, "result.txt")) + glob.glob(os.path.join(out, "*.vcd")) + \
            glob.glob(os.path.join(out, "*_power.rpt")):
        os.remove(stale)
    lines, failures = [], []
    try:
        netlist = require_file(arguments.netlist, "netlist")
        spef = require_file(arguments.spef, "SPEF")
        liberty = require_file(arguments.liberty, "Liberty")
        lines += [f"netlist {netlist}", f"spef {spef}", f"liberty {liberty}"]

        # gated flop share
        gated, gated_failures = gated_lines(*gated_flops(netlist, liberty))
        lines += gated
        failures += gated_failures

        # simulator builds
        print("building simulators", flush=True)
        memories = [require_file(os.path.join(arguments.sram_verilog_dir, name), "SRAM model") for name in (
            "RM_IHPSG13_1P_1024x64_c2_bm_bist.v", "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
            "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
        models = [cell_models(liberty, simulation), os.path.join(CHECKS, "power_cells.sv")] + memories
        jobs = max(1, arguments.threads // 2)
        idle = simulator("idle_tb", models + [netlist, os.path.join(CHECKS, "idle_tb.sv")], simulation, jobs)
        load = simulator("load_window", models + [netlist, os.path.join(ROOT, "tb", "cirque_cep_tb.sv"),
                                                  os.path.join(CHECKS, "load_window.sv")], simulation, jobs)
        wait_all([job for job, _, _, _ in (idle, load) if job], "simulator build")
        for job, binary, stamp, digest in (idle, load):
            require_file(binary, "simulator")
            open(stamp, "w").write(digest)

        # switching activity
        print("simulating", flush=True)
        idle_vcd = os.path.join(out, "idle.vcd")
        load_vcd = os.path.join(out, "load.vcd")
        idle_log = os.path.join(simulation, "idle.log")
        run_log = os.path.join(simulation, "load_workload.log")
        dump_log = os.path.join(simulation, "load_window.log")
        period = ["+period_ns=10"]
        wait_all([
            run([idle[1], f"+dump={idle_vcd}", f"+settle_ns={arguments.idle_settle_ns}",
                 f"+window_ns={arguments.window_ns}"], idle_log, timeout=1800),
            run([load[1], "+test=workload"] + period, run_log, timeout=3600),
            run([load[1], "+test=workload"] + period + [f"+dump={load_vcd}", f"+start_ns={arguments.load_start_ns}",
                f"+window_ns={arguments.window_ns}"], dump_log, timeout=3600),
        ], "simulation")
        idle_window = idle_verdict(idle_log)
        load_window, scan_out_errors, other_errors, load_failures = load_verdict(run_log, dump_log)
        failures += load_failures
        lines += [f"idle_window_ns {idle_window[0]:.0f} {idle_window[1]:.0f}",
                  f"load_window_ns {load_window[0]:.0f} {load_window[1]:.0f} (inside the bench's stream-load measurement)",
                  f"load_bench_errors {other_errors} (besides {scan_out_errors} scan_out monitor errors)"]

        # power analysis
        print("analysing power", flush=True)
        idle_job, idle_report = power_analysis("idle", arguments, netlist, spef, idle_vcd, "idle_tb/dut", out)
        load_job, load_report = power_analysis("load", arguments, netlist, spef, load_vcd,
                                               "load_window/bench/dut", out)
        wait_all([idle_job, load_job], "power analysis")
        ratio, ratio_failures = ratio_lines(idle_report, load_report, arguments.srams)
        lines += ratio
        failures += ratio_failures
    except (CheckError, OSError, StopIteration, IndexError, ValueError, KeyError) as error:
        failures.append(str(error) if isinstance(error, CheckError) else repr(error))
    lines.append(f"run_time_s {time.time() - started:.0f}")
    return write_result(result, lines, failures)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    liberty = os.path.join(flow_home, "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")

    gated = commands.add_parser("gated")
    gated.add_argument("--netlist", required=True)
    gated.add_argument("--liberty", default=liberty)
    gated.add_argument("--out", required=True)

    summary = commands.add_parser("summary")
    summary.add_argument("--idle", required=True)
    summary.add_argument("--load", required=True)
    summary.add_argument("--srams", type=int, default=9)
    summary.add_argument("--result", required=True)

    power = commands.add_parser("power")
    power.add_argument("--netlist", required=True)
    power.add_argument("--spef", default="")
    power.add_argument("--liberty", default=liberty)
    power.add_argument("--sram-lib-dir", default=os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_sram/lib"))
    power.add_argument("--sram-verilog-dir", default=os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"))
    power.add_argument("--macros", nargs="+",
                       default=["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"])
    power.add_argument("--srams", type=int, default=9)
    power.add_argument("--idle-settle-ns", type=float, default=5000)
    power.add_argument("--load-start-ns", type=float, default=5000)
    power.add_argument("--window-ns", type=float, default=20000)
    power.add_argument("--threads", type=int, default=4)
    power.add_argument("--out", required=True)

    arguments = parser.parse_args()
    sys.setrecursionlimit(10000)
    handler = {"gated": command_gated, "summary": command_summary, "power": command_power}
    sys.exit(handler[arguments.command](arguments))


if __name__ == "__main__":
    main()
