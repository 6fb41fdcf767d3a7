import argparse
import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Unreadable, load_database, side_of  # noqa: E402


def pins(path):
    block = load_database(path).getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    found = {}
    for bterm in block.getBTerms():
        shapes = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                  for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not shapes:
            raise Unreadable(f"{path}: pin {bterm.getName()} has no shape")
        found[bterm.getName().replace("\\", "")] = sorted(shapes)
    return found, dbu, die


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("narrow")
    options = parser.parse_args()
    base, dbu, base_die = pins(options.base)
    narrow, _, narrow_die = pins(options.narrow)
    misses = []

    # SAME PORTS
    if set(base) != set(narrow):
        misses.append(f"ports differ: {sorted(set(base) ^ set(narrow))[:6]}")

    # WEST, NORTH AND SOUTH PINS STAY
    kept = [name for name in base if side_of(name) in ("west", "north", "south")]
    moved = [name for name in kept if name in narrow and base[name] != narrow[name]]
    print(f"{'ok  ' if not moved else 'MISS'} west, north and south pins moved: {len(moved)} of {len(kept)} {moved[:6]}")
    misses += moved

    # EAST PINS FOLLOW THE EDGE
    shift = (base_die.xMax() - narrow_die.xMax())
    east = [name for name in base if side_of(name) == "east"]
    wrong = []
    for name in east:
        if name not in narrow:
            continue
        expected = [(layer, x0 - shift, y0, x1 - shift, y1) for layer, x0, y0, x1, y1 in base[name]]
        if narrow[name] != expected:
            wrong.append(name)
    print(f"{'ok  ' if not wrong else 'MISS'} east pins not moved with the edge by {shift / dbu:.2f} um, same layer and height: {len(wrong)} of {len(east)} {wrong[:6]}")
    misses += wrong

    if not kept or not east:
        misses.append("no pins found on a side")
    print("FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
