"""Writes the bad case of the strict antenna check: a small GDS of three bare gates, each
joined to one long Metal3 wire (ratio about 400 against the kit's 200).

- gate_open: no diode on its net, so it breaks the rule;
- gate_diode: a diode joined on Metal1, so it is protected;
- gate_late: a diode joined only through Metal4, so at Metal3 the gate stands alone and breaks
  the rule, though the kit's own deck counts the diode and passes it.

Usage: antenna_case.py OUTPUT.gds (with the klayout Python module).
"""
import sys

import klayout.db as db

LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0),
    "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0), "Via3": (49, 0), "Metal4": (50, 0),
}


def main(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    index = {name: layout.layer(*number) for name, number in LAYERS.items()}

    def box(name, x1, y1, x2, y2):
        top.shapes(index[name]).insert(db.DBox(x1, y1, x2, y2))

    def stack(x, y, upto):
        """Contact to the named metal at (x, y), from Cont up."""
        box("Cont", x - 0.08, y - 0.08, x + 0.08, y + 0.08)
        box("Metal1", x - 0.2, y - 0.2, x + 0.2, y + 0.2)
        for via, metal in (("Via1", "Metal2"), ("Via2", "Metal3"), ("Via3", "Metal4")):
            box(via, x - 0.1, y - 0.1, x + 0.1, y + 0.1)
            box(metal, x - 0.2, y - 0.2, x + 0.2, y + 0.2)
            if metal == upto:
                break

    for row, name in enumerate(("gate_open", "gate_diode", "gate_late")):
        y = row * 20.0
        # A 0.5 x 0.5 um gate (0.25 um2), its poly run out to a contact beside the active area.
        box("Activ", 0.0, y, 1.5, y + 0.5)
        box("GatPoly", 0.5, y - 0.5, 1.0, y + 2.0)
        stack(0.75, y + 1.7, "Metal3")
        # 100 um2 of Metal3: a ratio of 400.
        box("Metal3", 0.55, y + 1.5, 200.55, y + 2.0)
        if name == "gate_diode":
            # 1 um2 of active area, joined to the gate's net on Metal1.
            box("Activ", 3.0, y + 3.0, 4.0, y + 4.0)
            box("Cont", 3.42, y + 3.42, 3.58, y + 3.58)
            box("Metal1", 0.55, y + 1.5, 3.8, y + 1.9)
            box("Metal1", 3.2, y + 1.5, 3.8, y + 3.8)
        if name == "gate_late":
            # The same diode, joined to the wire's far end only through Metal4.
            box("Activ", 205.0, y + 3.0, 206.0, y + 4.0)
            stack(205.5, y + 3.5, "Metal4")
            box("Via3", 200.2, y + 1.65, 200.4, y + 1.85)
            box("Metal4", 200.1, y + 1.55, 205.7, y + 3.7)
    layout.write(path)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
