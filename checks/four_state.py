#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

from sim_library import (SRAM_MODELS, STDCELL_DIR, CheckError, compile_messages,
                         delayed_cell_models, require_files, require_tools, run_logged)

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "checks/four_state_tb.sv"


def sources(design, netlist, out_dir):
    if design == "rtl":
        spec = json.loads((ROOT / "design.json").read_text())
        files = [ROOT / name for name in spec["files"]]
        cells = [STDCELL_DIR / "sg13g2_stdcell.v", STDCELL_DIR / "sg13g2_udp.v"]
    else:
        files = [Path(netlist)]
        cells = delayed_cell_models(out_dir)
    return cells + SRAM_MODELS + files + [TESTBENCH]


def simulate(args, out_dir):
    require_tools([args.iverilog, args.vvp])
    files = sources(args.design, args.netlist, out_dir)
    require_files(files)

    # Concurrent assertions are left to the bench, because Icarus cannot compile them.
    image = out_dir / "four_state.vvp"
    compile_log = out_dir / "compile.log"
    command = [args.iverilog, "-g2012", "-gsupported-assertions", "-DFUNCTIONAL",
               "-s", "four_state_tb", "-o", image] + files
    code, compile_seconds = run_logged(command, compile_log, args.timeout)
    if code != 0:
        raise CheckError(f"compile failed: {compile_messages(compile_log)}")

    run_log = out_dir / "simulation.log"
    code, run_seconds = run_logged([args.vvp, "-n", image], run_log, args.timeout)
    lines = run_log.read_text().splitlines()
    if code != 0:
        raise CheckError(f"simulation exited with {code}, see {run_log}")
    ends = [line for line in lines if line.startswith("TESTBENCH END")]
    if not ends:
        raise CheckError(f"simulation ended before the testbench finished, see {run_log}")
    findings = [line for line in lines
                if line.startswith(("UNKNOWN", "TIMEOUT", "READ", "checked", "read", "scan_out", "data"))]
    return ends[-1] == "TESTBENCH END PASS", findings, compile_seconds, run_seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", choices=["rtl", "netlist"], default="netlist")
    parser.add_argument("--netlist", default="build/flow/base/final/cirque_cep.v")
    parser.add_argument("--expect", action="append", default=[],
                        help="bad case: pass only if the check fails with a line matching this")
    parser.add_argument("--out", required=True)
    parser.add_argument("--iverilog", default="iverilog")
    parser.add_argument("--vvp", default="vvp")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    out_dir = Path(args.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    subject = "RTL" if args.design == "rtl" else args.netlist
    report = [f"four-state check of {subject}"]
    try:
        passed, findings, compile_seconds, run_seconds = simulate(args, out_dir)
        report += findings
        report.append(f"compile {compile_seconds:.0f} s, simulation {run_seconds:.0f} s")
        reasons = [line for line in findings if re.match(r"UNKNOWN \S+ in |TIMEOUT|READ|scan_out was nonzero in [1-9]", line)]
        verdict = "PASS" if passed else "FAIL " + "; ".join(reasons or ["see the simulation log"])
    except (CheckError, OSError, ValueError) as error:
        passed = False
        verdict = f"FAIL {error}"
    report.append(f"four-state {args.design}: {verdict}")
    if args.expect:
        missing = [pattern for pattern in args.expect
                   if not any(re.search(pattern, line) for line in report)]
        expected = not passed and not missing
        report.append("bad case: failed as expected" if expected else
                      "bad case: expected failure not seen (" +
                      ("check passed" if passed else "; ".join(missing)) + ")")
        passed = expected

    (out_dir / "result.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
