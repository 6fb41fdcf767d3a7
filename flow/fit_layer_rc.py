import argparse
import itertools
import re
import sys
import traceback

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUT_LAYERS = ["Cont", "Via1", "Via2", "Via3", "Via4", "TopVia1"]
KINDS = ["signal", "clock"]


class Unreadable(Exception):
    pass


# ROUTED LENGTH BY LAYER
def routed_nets(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    if block is None:
        raise Unreadable(f"{path} holds no block")
    dbu = block.getDbUnitsPerMicron()
    decoder_ops = odb.dbWireDecoder
    nets = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        lengths = dict.fromkeys(ROUTING_LAYERS, 0.0)
        cuts = dict.fromkeys(CUT_LAYERS, 0)
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer = None
        point = None
        while True:
            op = decoder.next()
            if op == decoder_ops.END_DECODE:
                break
            if op in (decoder_ops.PATH, decoder_ops.JUNCTION, decoder_ops.SHORT, decoder_ops.VWIRE):
                layer = decoder.getLayer()
                point = None
            elif op in (decoder_ops.POINT, decoder_ops.POINT_EXT):
                x, y = decoder.getPoint()[:2]
                if point is not None:
                    name = layer.getName()
                    if name not in lengths:
                        raise Unreadable(f"{path}: net {net.getName()} has wire on {name}")
                    lengths[name] += (abs(x - point[0]) + abs(y - point[1])) / dbu
                point = (x, y)
            elif op in (decoder_ops.TECH_VIA, decoder_ops.VIA):
                via = decoder.getTechVia() if op == decoder_ops.TECH_VIA else decoder.getVia()
                bottom, top = via.getBottomLayer(), via.getTopLayer()
                cut = bottom.getUpperLayer().getName()
                if cut not in cuts:
                    raise Unreadable(f"{path}: net {net.getName()} has a via on {cut}")
                cuts[cut] += 1
                layer = top if layer is not None and layer.getName() == bottom.getName() else bottom
        kind = "clock" if net.getSigType() == "CLOCK" else "signal"
        nets[plain(net.getName())] = (kind, lengths, cuts)
    return nets


# EXTRACTED TOTALS
def plain(name):
    return name.replace("\\", "")


def extracted_nets(path):
    """Each net's total capacitance (pF) and the sum of its resistors (ohm), from a SPEF."""
    names = {}
    totals = {}
    units = {}
    net = None
    section = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                units[line[1]] = float(value) * {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*D_NET"):
                _, key, capacitance = line.split()
                net = plain(names.get(key, key))
                totals[net] = [float(capacitance), 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = None
                section = None
            elif line.startswith("*CONN") or line.startswith("*CAP"):
                section = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) != 4:
                    raise Unreadable(f"{path}:{number}: cannot parse resistor '{line.strip()}'")
                totals[net][1] += float(fields[3])
            elif net is None and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(maxsplit=1)
                names[key] = name.strip()
    if set(units) != {"C", "R"} or not totals:
        raise Unreadable(f"{path} has no units or no nets")
    return {name: (c * units["C"], r * units["R"]) for name, (c, r) in totals.items()}


def write_table(arguments):
    routed = routed_nets(arguments.database)
    extracted = extracted_nets(arguments.spef)
    missing = [name for name in routed if name not in extracted]
    if len(missing) > 0.001 * len(routed):
        raise Unreadable(f"{len(missing)} of {len(routed)} routed nets are not in {arguments.spef}, e.g. {missing[:3]}")
    with open(arguments.table, "w") as table:
        table.write("\t".join(["net", "kind", *ROUTING_LAYERS, *CUT_LAYERS, "capacitance", "resistance"]) + "\n")
        for name, (kind, lengths, cuts) in sorted(routed.items()):
            if name not in extracted:
                continue
            capacitance, resistance = extracted[name]
            row = [name, kind] + [f"{lengths[layer]:.3f}" for layer in ROUTING_LAYERS]
            row += [str(cuts[cut]) for cut in CUT_LAYERS] + [f"{capacitance:.6e}", f"{resistance:.4f}"]
            table.write("\t".join(row) + "\n")
    print(f"{arguments.table}: {len(routed) - len(missing)} nets, {len(missing)} not extracted")


# FIT
def read_table(path):
    rows = []
    with open(path) as table:
        header = table.readline().split()
        if header[:2] != ["net", "kind"] or header[-2:] != ["capacitance", "resistance"]:
            raise Unreadable(f"{path} is not a net table")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or fields[1] not in KINDS:
                raise Unreadable(f"{path}:{number}: cannot parse the row")
            values = dict(zip(header[2:], map(float, fields[2:])))
            rows.append((fields[1], values))
    return rows


def nonnegative_least_squares(matrix, target):
    """The least-squares solution with every term at or above zero, by trying each active set."""
    import numpy

    columns = matrix.shape[1]
    best = None
    for count in range(columns, 0, -1):
        for subset in itertools.combinations(range(columns), count):
            solution, *_ = numpy.linalg.lstsq(matrix[:, subset], target, rcond=None)
            if (solution < 0).any():
                continue
            residual = float(((matrix[:, subset] @ solution - target) ** 2).sum())
            if best is None or residual < best[0]:
                full = numpy.zeros(columns)
                full[list(subset)] = solution
                best = (residual, full)
    if best is None:
        raise Unreadable("no non-negative fit")
    return best[1]


def fit_kind(rows, cut_resistances):
    """Per-layer resistance (ohm/um) and capacitance (fF/um), with the rows weighted by
    1/sqrt(length), since a net's deviation from the per-layer sum grows with its length."""
    import numpy

    lengths = numpy.array([[values[layer] for layer in ROUTING_LAYERS] for _, values in rows])
    total = lengths.sum(axis=1)
    keep = total > 1.0
    lengths, total = lengths[keep], total[keep]
    capacitance = numpy.array([values["capacitance"] * 1e3 for _, values in rows])[keep]
    cut_ohms = numpy.array([sum(values[cut] * cut_resistances[cut] for cut in CUT_LAYERS) for _, values in rows])[keep]
    resistance = numpy.array([values["resistance"] for _, values in rows])[keep] - cut_ohms
    weight = 1.0 / numpy.sqrt(total)
    used = lengths.sum(axis=0) > 0
    fitted = {}
    for name, target in (("capacitance", capacitance), ("resistance", resistance)):
        terms = numpy.zeros(len(ROUTING_LAYERS))
        terms[used] = nonnegative_least_squares(lengths[:, used] * weight[:, None], target * weight)
        error = lengths @ terms - target
        fitted[name] = terms
        fitted[name + "_error"] = float(numpy.sqrt((error ** 2).sum() / (target ** 2).sum()))
    fitted["mix"] = lengths.sum(axis=0) / lengths.sum()
    fitted["nets"] = int(keep.sum())
    fitted["length"] = float(total.sum())
    fitted["cut_share"] = float(cut_ohms.sum() / (resistance + cut_ohms).sum())
    fitted["cut_ohms_per_um"] = float(cut_ohms.sum() / total.sum())
    return fitted


def layer_table(result):
    """Layer, resistance (kohm/um) and capacitance (pF/um) as set_layer_rc takes them. A layer with no
    routed wire takes the figures of the layer above it."""
    lines = []
    figures = {}
    for index in reversed(range(len(ROUTING_LAYERS))):
        layer = ROUTING_LAYERS[index]
        if result["mix"][index] > 0 or index == len(ROUTING_LAYERS) - 1:
            figures[layer] = (result["resistance"][index], result["capacitance"][index])
        else:
            figures[layer] = figures[ROUTING_LAYERS[index + 1]]
    for layer in ROUTING_LAYERS:
        resistance, capacitance = figures[layer]
        lines.append(f"  {layer} {resistance * 1e-3:.5e} {capacitance * 1e-3:.5e}")
    return lines


def read_cut_resistances(path):
    with open(path) as parasitics:
        match = re.search(r"^set CUT_RESISTANCES \{([^}]*)\}", parasitics.read(), re.MULTILINE)
    if not match:
        raise Unreadable(f"{path} sets no CUT_RESISTANCES")
    fields = match.group(1).split()
    found = dict(zip(fields[::2], map(float, fields[1::2])))
    if any(cut not in found for cut in CUT_LAYERS):
        raise Unreadable(f"{path}: CUT_RESISTANCES lacks one of {CUT_LAYERS}")
    return found


def fit(arguments):
    cut_resistances = read_cut_resistances(arguments.parasitics)
    tables = dict(item.split("=", 1) for item in arguments.tables)
    rows = [row for path in tables.values() for row in read_table(path)]
    fits = {kind: fit_kind([row for row in rows if row[0] == kind], cut_resistances) for kind in KINDS}
    fits["all"] = fit_kind(rows, cut_resistances)
    empty = [layer for layer, share in zip(ROUTING_LAYERS, fits["all"]["mix"]) if share == 0]
    with open(arguments.output, "w") as out:
        out.write(f"# Generated by flow/fit_layer_rc.py from run {arguments.run}, outline {' and '.join(tables)}: routed "
                  "length by layer against the nominal extraction of the routed stage.\n")
        for kind in ["all", *KINDS]:
            result = fits[kind]
            out.write(f"# {kind} nets: {result['nets']}, {result['length'] / 1e6:.3f} m routed, relative error of the "
                      f"net totals {result['capacitance_error']:.3f} (capacitance), {result['resistance_error']:.3f} "
                      "(resistance).\n")
        if empty:
            out.write(f"# No routed wire on {', '.join(empty)}, which takes the figures of the layer above.\n")
        out.write("# Nominal resistance in kohm/um and capacitance in pF/um, by layer and by kind of net.\n")
        for kind in ["all", *KINDS]:
            name = "LAYER_RC" if kind == "all" else f"LAYER_RC_{kind.upper()}"
            out.write(f"set {name} {{\n" + "\n".join(layer_table(fits[kind])) + "\n}\n")
        out.write("# Share of routed length by layer, and the wire of that mix per um (kohm, pF).\n")
        for kind in KINDS:
            result = fits[kind]
            mix = " ".join(f"{layer} {share:.4f}" for layer, share in zip(ROUTING_LAYERS, result["mix"]))
            # The cuts stay out of the wire: spread over each um, they made the placement estimate
            # of clock arrivals 455 ps late on average (run trial-cuts).
            resistance = float(result["mix"] @ result["resistance"])
            capacitance = float(result["mix"] @ result["capacitance"])
            out.write(f"set LAYER_MIX_{kind.upper()} {{{mix}}}\n")
            out.write(f"set WIRE_RC_{kind.upper()} {{{resistance * 1e-3:.5e} {capacitance * 1e-3:.5e}}}\n")
    for kind in ["all", *KINDS]:
        result = fits[kind]
        print(f"{kind}: {result['nets']} nets, cuts {result['cut_ohms_per_um']:.3f} ohm per routed um, "
              f"{result['cut_share']:.3f} of the resistance")
        for index, layer in enumerate(ROUTING_LAYERS):
            print(f"  {layer:10s} {result['resistance'][index]:9.4f} ohm/um {result['capacitance'][index]:8.5f} fF/um"
                  f"  {result['mix'][index]:.4f} of length")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table")
    table.add_argument("database")
    table.add_argument("spef")
    table.add_argument("table")
    fitting = commands.add_parser("fit")
    fitting.add_argument("--run", required=True)
    fitting.add_argument("--parasitics", required=True, help="flow/parasitics.tcl, for the kit's cut resistances")
    fitting.add_argument("--output", required=True)
    fitting.add_argument("tables", nargs="+", help="OUTLINE=TABLE")
    arguments = parser.parse_args()
    try:
        {"table": write_table, "fit": fit}[arguments.command](arguments)
    except (Unreadable, OSError, ValueError, KeyError):
        traceback.print_exc()
        sys.exit(1)
    sys.exit(0)


if __name__ == "__main__":
    main()
