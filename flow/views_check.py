import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import traceback

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift"]
PARTS = ["layout", "gds", "pins", "sdc", "model", "budgets"]

# One or two ports of each group; the APB bits are ones that the logic uses.
PROBES = ["line_rx_data[3]", "line_tx_data[3]", "fill_level[10]", "pkt_rx_data[7]", "pkt_tx_data[18]",
          "pkt_rx_ready", "apb_pwdata[0]", "apb_psel", "apb_prdata[5]", "rst_core_n"]
SHIFT_PROBES = PROBES + ["scan_in[0]", "scan_out[0]", "scan_out[7]"]

# The model holds each constraint and delay at the slews of the constraints' drivers, and each
# pin's load as one capacitance: a driver sees the whole of clk_apb's long port net, where in the
# block the net's resistance shields part of it (31 ps on the base outline at the slow corner).
# OpenSTA's write_timing_model leaves out the derates, so the model is held to the block's
# nominal timing; the gap with the derates is shown beside it.
MODEL_TOLERANCE_NS = 0.040
# The model turns a reset's max-delay bound into a setup constraint counted from the clock, with
# its latency; the bound itself is not in the model.
NOT_MODELED = {"rst_core_n"}
# The hand-off constraints count from the register that the project's picks for both corners
# together, where sign-off reads one corner at a time and may pick a neighbour.
BUDGET_TOLERANCE_NS = 0.010
GDS_TOLERANCE_UM = 0.001


class Report:
    def __init__(self):
        self.misses = []

    def good(self, text):
        print(f"ok   {text}")

    def miss(self, text):
        self.misses.append(text)
        print(f"MISS {text}")

    def judge(self, passed, text):
        (self.good if passed else self.miss)(text)


def run(name, command, work, environment):
    log = os.path.join(work, f"{name}.log")
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                 env={**os.environ, "PROJECT_ROOT": ROOT, **environment})
    with open(log) as handle:
        return name, status, handle.read(), log


def wrapper(netlist, path):
    """A top cell around the model, with the block's ports under their own names."""
    with open(netlist) as handle:
        text = handle.read()
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][\w$]*)\s*;", text, re.M)
    if not declarations:
        raise RuntimeError(f"{netlist}: no port declarations")
    names = [name for _, _, name in declarations]
    with open(path, "w") as handle:
        handle.write(f"module cirque_cep_model ({', '.join(names)});\n")
        for direction, width, name in declarations:
            handle.write(f"  {direction} {width or ''}{name};\n")
        handle.write("  cirque_cep block (" + ", ".join(f".{name}({name})" for name in names) + ");\n")
        handle.write("endmodule\n")


def probes(text, label):
    found = {}
    for port, side, slack in re.findall(rf"^PROBE {label} (\S+) (max|min) (\S+)$", text, re.M):
        found[(port, side)] = None if slack == "none" else float(slack)
    return found


def number(value):
    return f"{value:10.4f}" if value is not None else f"{'none':>10}"


def compare(report, title, names, rows, tolerance):
    """Rows of (label, port, side, left, right, shown): a gap over the tolerance, or a port
    constrained on one side alone, misses. Shown figures follow in their own columns."""
    print(f"\n{title}")
    print(f"  {'':10} {'port':18} {'check':5} " + " ".join(f"{name:>10}" for name in names))
    worst = 0.0
    wrong = []
    for label, port, side, left, right, shown in rows:
        check = "setup" if side == "max" else "hold"
        if (left is None) != (right is None):
            wrong.append(f"{label} {port} {check} one side")
            gap = None
        elif left is None:
            gap = None
        else:
            gap = right - left
            worst = max(worst, abs(gap))
            if abs(gap) > tolerance:
                wrong.append(f"{label} {port} {check} {gap:+.4f}")
        figures = [left, right, gap] + list(shown)
        print(f"  {label:10} {port:18} {check:5} " + " ".join(number(value) for value in figures))
    report.judge(rows and not wrong, f"{title}: worst gap {worst:.4f} ns, tolerance {tolerance:.3f} ns, "
                 f"{len(wrong)} of {len(rows)} outside {wrong[:4]}")


def main():
    parser = argparse.ArgumentParser(description="Reads back the hand-off views of an outline.")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--database", help="final database, for the pin comparison with the abstract")
    parser.add_argument("--work", required=True, help="folder for the sessions' logs")
    parser.add_argument("--only", default=",".join(PARTS), help=f"parts to check, of {','.join(PARTS)}")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--lef", help="abstract in place of the views'")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE", help="constraints in place of the views'")
    parser.add_argument("--model", action="append", default=[], metavar="CORNER=FILE", help="model in place of the views'")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--sta", default=os.environ.get("STA", "sta"))
    options = parser.parse_args()

    parts = options.only.split(",")
    unknown = set(parts) - set(PARTS)
    if unknown:
        raise RuntimeError(f"unknown parts {sorted(unknown)}")
    corners = options.corners.split(",")
    views = os.path.abspath(options.views)
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(views, "cirque_cep.v")
    lef = os.path.abspath(options.lef or os.path.join(views, "cirque_cep.lef"))
    sdc = {mode: os.path.join(views, f"cirque_cep_{mode}.sdc") for mode in MODES}
    sdc.update(dict(pair.split("=", 1) for pair in options.sdc))
    model = {corner: os.path.join(views, f"cirque_cep_{corner}.lib") for corner in CORNERS}
    model.update(dict(pair.split("=", 1) for pair in options.model))
    spef = {corner: os.path.join(views, f"cirque_cep_{corner}.spef") for corner in CORNERS}
    for path in [netlist, lef] + list(sdc.values()):
        if not os.path.exists(path):
            raise RuntimeError(f"{path} is missing")
    report = Report()

    # SESSIONS
    openroad = [options.openroad, "-no_init", "-threads", "1", "-exit"]
    sta = [options.sta, "-no_init", "-exit", os.path.join(HERE, "views_check.tcl")]
    sessions = []
    if "layout" in parts or "gds" in parts:
        sessions.append(("layout", openroad + [os.path.join(HERE, "views_check.tcl")],
                         {"VIEWS_CHECK": "layout", "VIEWS_NETLIST": netlist, "VIEWS_LEF": lef}))
    if "pins" in parts:
        if not options.database:
            raise RuntimeError("the pin comparison needs --database")
        sessions.append(("pins", openroad + ["-python", os.path.join(HERE, "compare_pins.py"),
                                             "--report", os.path.join(work, "pins.txt"), options.database, lef], {}))
    timing = {"VIEWS_CHECK": "timing", "VIEWS_NETLIST": netlist, "VIEWS_TOP": "cirque_cep", "VIEWS_ALONE": "0"}
    if "sdc" in parts:
        for mode in MODES:
            sessions.append((f"sdc_{mode}", sta, {**timing, "VIEWS_CORNER": "slow", "VIEWS_SDC": sdc[mode], "VIEWS_ALONE": "1"}))
    if "model" in parts or "budgets" in parts:
        blocks = [("func", corner) for corner in corners]
        if "budgets" in parts:
            blocks += [("shift", corner) for corner in ("slow", "fast") if corner in corners]
        for mode, corner in sorted(set(blocks)):
            listed = PROBES if mode == "func" else SHIFT_PROBES
            common = {**timing, "VIEWS_CORNER": corner, "VIEWS_SPEF": spef[corner], "VIEWS_PROBES": " ".join(listed)}
            nominal = {"VIEWS_NOMINAL": "1"} if mode == "func" and "model" in parts else {}
            sessions.append((f"block_{mode}_{corner}", sta, {**common, **nominal, "VIEWS_SDC": sdc[mode]}))
            if "budgets" in parts and corner in ("slow", "fast"):
                project = os.path.join(ROOT, "constraints", f"{mode}.sdc")
                sessions.append((f"project_{mode}_{corner}", sta, {**common, "VIEWS_SDC": project}))
    if "model" in parts:
        top = os.path.join(work, "model_top.v")
        wrapper(netlist, top)
        for corner in corners:
            sessions.append((f"model_{corner}", sta, {**timing, "VIEWS_CORNER": corner, "VIEWS_MODEL": model[corner],
                                                      "VIEWS_NETLIST": top, "VIEWS_TOP": "cirque_cep_model",
                                                      "VIEWS_SDC": sdc["func"], "VIEWS_PROBES": " ".join(PROBES),
                                                      "VIEWS_NOMINAL": "1"}))

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for name, status, text, log in pool.map(lambda session: run(session[0], session[1], work, session[2]), sessions):
            results[name] = text
            print(f"\n{name}")
            for line in re.findall(r"^(?:ok   |MISS ).*$", text, re.M):
                print(f"  {line}")
                if line.startswith("MISS"):
                    report.misses.append(f"{name}: {line[5:]}")
            if status and not re.search(r"^MISS ", text, re.M):
                report.miss(f"{name} stopped with status {status}, see {log}")

    # GDS
    if "gds" in parts:
        import klayout.db
        print("\ngds")
        size = re.search(r"^SIZE (\S+) (\S+)$", results.get("layout", ""), re.M)
        layout = klayout.db.Layout()
        layout.read(os.path.join(views, "cirque_cep.gds"))
        tops = [cell.name for cell in layout.top_cells()]
        report.judge(tops == ["cirque_cep"], f"GDS top cells {tops}")
        if size and len(tops) == 1:
            box = layout.top_cells()[0].dbbox()
            width, height = float(size.group(1)), float(size.group(2))
            report.judge(abs(box.left) <= GDS_TOLERANCE_UM and abs(box.bottom) <= GDS_TOLERANCE_UM
                         and abs(box.width() - width) <= GDS_TOLERANCE_UM and abs(box.height() - height) <= GDS_TOLERANCE_UM,
                         f"GDS box {box} against the LEF's size {width} x {height} um")
        else:
            report.miss("GDS box not compared: no size from the LEF or no single top cell")

    # LIBERTY MODEL
    if "model" in parts:
        rows = []
        for corner in corners:
            block, built = results[f"block_func_{corner}"], results[f"model_{corner}"]
            nominal = probes(block, "nominal"), probes(built, "nominal")
            derated = probes(block, "derated"), probes(built, "derated")
            for port in PROBES:
                if port in NOT_MODELED:
                    continue
                for side in ("max", "min"):
                    key = (port, side)
                    gap = None
                    if None not in (derated[0].get(key), derated[1].get(key)):
                        gap = derated[1][key] - derated[0][key]
                    rows.append((corner, port, side, nominal[0].get(key), nominal[1].get(key),
                                 (derated[0].get(key), derated[1].get(key), gap)))
        compare(report, "Liberty model against the block, func mode, slack in ns, nominal (judged) and derated",
                ["block", "model", "gap", "block OCV", "model OCV", "gap OCV"], rows, MODEL_TOLERANCE_NS)
        print(f"  not modeled: {', '.join(sorted(NOT_MODELED))} (a max-delay bound, counted by the model from the clock)")

    # PORT BUDGETS
    # Setup at the slow corner and hold at the fast one, where the hand-off numbers hold.
    if "budgets" in parts:
        rows = []
        for mode in MODES:
            listed = PROBES if mode == "func" else SHIFT_PROBES
            for corner, side in (("slow", "max"), ("fast", "min")):
                if corner not in corners:
                    continue
                project = probes(results[f"project_{mode}_{corner}"], "derated")
                handed = probes(results[f"block_{mode}_{corner}"], "derated")
                rows += [(f"{mode} {corner}", port, side, project.get((port, side)), handed.get((port, side)), ())
                         for port in listed]
        compare(report, "Hand-off constraints against the project's, slack in ns",
                ["project", "hand-off", "gap"], rows, BUDGET_TOLERANCE_NS)

    print("\nFAIL" if report.misses else "\nPASS")
    return 1 if report.misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
