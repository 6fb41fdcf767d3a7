"""Strict antenna check of a GDS, with the kit's KLayout antenna deck made stricter.

The kit's deck flags a gate's cumulative metal ratio only against 200 when no diode is on its
net, and against 20,000 when one is, wherever on the net that diode is joined. A diode or a
driver protects a gate only from the metal layer that joins it, however. The strict copy
counts each layer's ratio as zero once a diode (any contacted active area over 0.16 um2,
drivers included) is joined at or below that layer, and as the full ratio otherwise, and
judges every gate against 200 (Ant.b) and the via ratio against 20 (Ant.d). It sees the metal
and gates inside the SRAMs, which OpenROAD's check_antennas does not.

  antenna_check.py deck --kit-deck KIT/antenna.drc --out strict.drc
  antenna_check.py run --kit-deck KIT/antenna.drc --gds FILE --top CELL --out DIR
                       [--threads N] [--timeout S]

'run' writes the strict deck, runs KLayout on the GDS into DIR/antenna.lyrdb, and writes
DIR/summary.txt: each gate over a limit, with its worst cumulative ratio, the rule and the
gate's place. It fails on any marker of any antenna rule, and when the deck cannot be made,
KLayout fails, times out or does not finish, or the report lacks a rule or cannot be read.
"""
import argparse
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# Each edit of the kit's deck, with the number of times it must apply.
EDITS = [
    # The diode flag is always 0, so every gate is judged against the limits without a diode.
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    # Each layer's ratio sees the diodes joined so far...
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    # ...and is zero once one is.
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})", 1),
]
SCRIPT_DIR = re.compile(r"^ *script_dir = .*$", re.M)

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
REQUIRED = [f"Ant.b_{m}" for m in METALS] + [f"Ant.d_{v}" for v in VIAS] + ["Ant.a", "Ant.c"]
LAST_STEP = "Executing rule Ant.i"


class CheckError(Exception):
    pass


def make_deck(kit_deck, out):
    kit_deck = Path(kit_deck)
    if not kit_deck.is_file():
        raise CheckError(f"kit deck not found: {kit_deck}")
    text = kit_deck.read_text()
    for pattern, replacement, count in EDITS:
        text, made = re.subn(pattern, lambda _m, r=replacement: r, text)
        if made != count:
            raise CheckError(f"kit deck edit '{pattern}' applied {made} times, expected {count}")
    text, made = SCRIPT_DIR.subn(f"script_dir = '{kit_deck.parent}'", text)
    if made != 1:
        raise CheckError(f"kit deck's script_dir set {made} times, expected 1")
    Path(out).write_text(text)


def read_report(path):
    """Returns (categories, markers): markers maps a gate polygon to [(rule, ratio), ...]."""
    if not Path(path).is_file():
        raise CheckError(f"no report {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"report {path} unreadable: {error}")
    categories_node = root.find("categories")
    items_node = root.find("items")
    if categories_node is None or items_node is None:
        raise CheckError(f"report {path} has no categories or items")
    categories = {node.findtext("name").strip("'") for node in categories_node}
    markers = {}
    for item in items_node:
        rule = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.find("values")]
        shapes = [v for v in values if v.startswith(("polygon:", "box:", "edge-pair:", "edge:"))]
        if not shapes:
            raise CheckError(f"marker of {rule} with no shape: {values}")
        ratio = None
        step = rule.split("_", 1)[1] if "_" in rule else ""
        wanted = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
                  "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
                  "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1", "Via2": "sum_v1_v2",
                  "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
                  "TopVia2": "sum_v1_tv2"}.get(step)
        for value in values:
            found = re.match(r"\[#(\w+)\] float: (\S+)", value)
            if found and found.group(1) == wanted:
                ratio = float(found.group(2))
        if wanted and ratio is None:
            raise CheckError(f"marker of {rule} without its ratio {wanted}: {values}")
        markers.setdefault(shapes[0], []).append((rule, ratio))
    return categories, markers


def shape_place(shape):
    numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", shape.split(":", 1)[1])]
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def run(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    deck = out / "strict.drc"
    make_deck(args.kit_deck, deck)
    gds = Path(args.gds)
    if not gds.is_file():
        raise CheckError(f"GDS not found: {gds}")
    report = out / "antenna.lyrdb"
    log = out / "klayout.log"
    if report.exists():
        report.unlink()
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds.resolve()}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report.resolve()}", "-rd", f"threads={args.threads}"]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except FileNotFoundError:
        raise CheckError("klayout not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"KLayout did not finish within {args.timeout} s")
    if result.returncode != 0:
        raise CheckError(f"KLayout ended with code {result.returncode}, see {log}")
    if LAST_STEP not in log.read_text():
        raise CheckError(f"KLayout's log does not reach '{LAST_STEP}', see {log}")
    categories, markers = read_report(report)
    missing = [rule for rule in REQUIRED if rule not in categories]
    if missing:
        raise CheckError(f"report lacks the rules {missing}")
    lines = []
    worst = []
    for shape, found in markers.items():
        ratios = [r for _, r in found if r is not None]
        peak = max(ratios) if ratios else float("nan")
        first = found[0][0]
        x, y = shape_place(shape)
        worst.append((peak, first, x, y, sorted({rule for rule, _ in found})))
    worst.sort(key=lambda w: -w[0] if w[0] == w[0] else 0)
    lines.append(f"GDS: {gds}")
    lines.append(f"rules read: {len(categories)}")
    lines.append(f"gates over the antenna limit: {len(markers)}")
    for peak, first, x, y, rules in worst:
        lines.append(f"  ratio {peak:.1f} at ({x:.2f}, {y:.2f}) um: {', '.join(rules)}")
    text = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(text)
    sys.stdout.write(text)
    if markers:
        print(f"FAIL: {len(markers)} gates over the antenna limit")
        return 1
    print("PASS: no gate over the antenna limit")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    deck = sub.add_parser("deck")
    deck.add_argument("--kit-deck", required=True)
    deck.add_argument("--out", required=True)
    check = sub.add_parser("run")
    check.add_argument("--kit-deck", required=True)
    check.add_argument("--gds", required=True)
    check.add_argument("--top", required=True)
    check.add_argument("--out", required=True)
    check.add_argument("--threads", type=int, default=4)
    check.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()
    try:
        if args.command == "deck":
            make_deck(args.kit_deck, args.out)
            return 0
        return run(args)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
