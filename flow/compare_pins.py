import argparse
import os
import sys
import traceback

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Unreadable, load_database  # noqa: E402

SUPPLY = ("POWER", "GROUND")


class Outline:
    """The die and the signal pins of one outline: each pin's shapes as (layer, x0, y0, x1, y1)."""

    def __init__(self, path, dbu, die, pins):
        self.path = path
        self.dbu = dbu
        self.die = die
        self.pins = pins

    def side(self, name):
        x0, y0, x1, y1 = self.die
        sides = set()
        for _, left, bottom, right, top in self.pins[name]:
            touched = [side for side, hit in (("west", left == x0), ("east", right == x1),
                                              ("north", top == y1), ("south", bottom == y0)) if hit]
            sides.add(touched[0] if len(touched) == 1 else None)
        return sides.pop() if len(sides) == 1 else None

    def layers(self, name):
        return "/".join(sorted({shape[0] for shape in self.pins[name]}))

    def position(self, name):
        """The centre of the pin's shapes, in um."""
        shapes = self.pins[name]
        x = sum(left + right for _, left, _, right, _ in shapes) / (2 * len(shapes))
        y = sum(bottom + top for _, _, bottom, _, top in shapes) / (2 * len(shapes))
        return x / self.dbu, y / self.dbu


def from_database(path):
    block = load_database(path).getChip().getBlock()
    die = block.getDieArea()
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in SUPPLY:
            continue
        shapes = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                  for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not shapes:
            raise Unreadable(f"{path}: pin {bterm.getName()} has no shape")
        pins[bterm.getName().replace("\\", "")] = sorted(shapes)
    return Outline(path, block.getDbUnitsPerMicron(), (die.xMin(), die.yMin(), die.xMax(), die.yMax()), pins)


def from_abstract(path):
    """An abstract LEF, with the die at the macro's origin and size."""
    db = odb.dbDatabase.create()
    odb.read_lef(db, os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef"))
    library = odb.read_lef(db, path)
    masters = list(library.getMasters()) if library else []
    if len(masters) != 1:
        raise Unreadable(f"{path}: {len(masters)} macros, one expected")
    master = masters[0]
    pins = {}
    for mterm in master.getMTerms():
        if mterm.getSigType() in SUPPLY:
            continue
        shapes = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                  for mpin in mterm.getMPins() for box in mpin.getGeometry()]
        if not shapes:
            raise Unreadable(f"{path}: pin {mterm.getName()} has no shape")
        pins[mterm.getName()] = sorted(shapes)
    return Outline(path, db.getTech().getDbUnitsPerMicron(), (0, 0, master.getWidth(), master.getHeight()), pins)


def load(path):
    return from_abstract(path) if path.endswith(".lef") else from_database(path)


def apply_edits(outline, path):
    """Edits for the bad cases, applied to the second outline, one a line, in um:
    'narrow WIDTH' moves the east edge and the east pins west, 'move PIN DX DY' moves a pin,
    'layer PIN LAYER' puts it on another layer, 'swap PIN PIN' exchanges two pins."""
    dbu = outline.dbu
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            words = raw.split("#")[0].split()
            if not words:
                continue
            if words[0] == "narrow" and len(words) == 2:
                shift = round(float(words[1]) * dbu)
                east = [name for name in outline.pins if outline.side(name) == "east"]
                x0, y0, x1, y1 = outline.die
                outline.die = (x0, y0, x1 - shift, y1)
                for name in east:
                    outline.pins[name] = [(layer, left - shift, bottom, right - shift, top)
                                          for layer, left, bottom, right, top in outline.pins[name]]
            elif words[0] == "move" and len(words) == 4:
                dx, dy = round(float(words[2]) * dbu), round(float(words[3]) * dbu)
                outline.pins[words[1]] = [(layer, left + dx, bottom + dy, right + dx, top + dy)
                                          for layer, left, bottom, right, top in outline.pins[words[1]]]
            elif words[0] == "layer" and len(words) == 3:
                outline.pins[words[1]] = [(words[2],) + shape[1:] for shape in outline.pins[words[1]]]
            elif words[0] == "swap" and len(words) == 3:
                first, second = outline.pins[words[1]], outline.pins[words[2]]
                outline.pins[words[1]], outline.pins[words[2]] = second, first
            else:
                raise Unreadable(f"{path}:{number}: cannot read '{raw.strip()}'")


def main():
    parser = argparse.ArgumentParser(description="Compares the pins of the base and narrow outlines.")
    parser.add_argument("base", help="database, DEF or abstract LEF of the base outline")
    parser.add_argument("narrow", help="the same of the narrow outline")
    parser.add_argument("--report", help="file for the table of every pin in both outlines, else printed")
    parser.add_argument("--edits", help="edits applied to the narrow outline, for the bad cases")
    options = parser.parse_args()
    base = load(options.base)
    narrow = load(options.narrow)
    if options.edits:
        apply_edits(narrow, options.edits)
    dbu = base.dbu
    misses = []

    def judge(wrong, text):
        print(f"{'ok  ' if not wrong else 'MISS'} {text}: {len(wrong)} {sorted(wrong)[:6]}")
        misses.extend(wrong)

    # OUTLINES
    shift = base.die[2] - narrow.die[2]
    print(f"base die {base.die[2] / dbu:.2f} x {base.die[3] / dbu:.2f} um, narrow die "
          f"{narrow.die[2] / dbu:.2f} x {narrow.die[3] / dbu:.2f} um, east edge {shift / dbu:.2f} um west")
    judge([] if base.die[:2] == narrow.die[:2] and base.die[3] == narrow.die[3] else ["west, south or north edge"],
          "die edges other than east that differ")

    # SAME PORTS
    judge(sorted(set(base.pins) ^ set(narrow.pins)), "ports in one outline alone")
    common = sorted(set(base.pins) & set(narrow.pins))

    # SIDES
    sides = {name: (base.side(name), narrow.side(name)) for name in common}
    judge([name for name, pair in sides.items() if None in pair], "pins off every edge, or on two")
    judge([name for name, pair in sides.items() if None not in pair and pair[0] != pair[1]], "pins that change side")

    # WEST, NORTH AND SOUTH PINS STAY
    kept = [name for name in common if sides[name][0] in ("west", "north", "south")]
    judge([name for name in kept if base.pins[name] != narrow.pins[name]],
          f"west, north and south pins moved, of {len(kept)}")

    # EAST PINS FOLLOW THE EDGE
    east = [name for name in common if sides[name] == ("east", "east")]
    judge([name for name in east if base.layers(name) != narrow.layers(name)], f"east pins on another layer, of {len(east)}")
    judge([name for name in east if narrow.pins[name] != [(layer, left - shift, bottom, right - shift, top)
                                                          for layer, left, bottom, right, top in base.pins[name]]],
          f"east pins not moved with the edge by {shift / dbu:.2f} um")
    base_order = sorted(east, key=lambda name: base.position(name)[1])
    narrow_order = sorted(east, key=lambda name: narrow.position(name)[1])
    judge([name for name, other in zip(base_order, narrow_order) if name != other], "east pins out of their order")
    if not kept or not east:
        judge(["no pins"], "sides without pins")

    # TABLE
    heading = f"{'side':6} {'layer':9} {'x um':>10} {'y um':>10}"
    lines = [f"{'':20} {'base':^38}   {'narrow':^38}", f"{'pin':20} {heading}   {heading}"]
    for name in common:
        columns = []
        for outline in (base, narrow):
            x, y = outline.position(name)
            columns.append(f"{str(outline.side(name)):6} {outline.layers(name):9} {x:10.3f} {y:10.3f}")
        lines.append(f"{name:20} {columns[0]}   {columns[1]}")
    if options.report:
        with open(options.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"every pin in both outlines: {options.report}")
    else:
        print("\n".join(lines))

    print("FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
