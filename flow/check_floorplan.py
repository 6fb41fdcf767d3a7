import argparse
import csv
import fnmatch
import glob
import os
import re
import sys
import traceback

import odb

ALLOWED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SIDES = {
    "west": ["line_*"],
    "east": ["pkt_*"],
    "north": ["apb_*", "fill_level*"],
    "south": ["clk_*", "rst_*", "scan_*"],
}
LINE_GROUP = ["line_rx_data", "line_rx_valid", "line_tx_req", "line_tx_data", "line_tx_valid"]


class Unreadable(Exception):
    pass


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^set\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\{[^{}]*\}|[^\s;{}]+)\s*(;#.*)?$")
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            match = pattern.match(line)
            if not match:
                raise Unreadable(f"{path}:{number}: cannot parse '{line}'")
            name, value = match.group(1), match.group(2)
            if value.startswith("{"):
                settings[name] = value[1:-1].split()
            else:
                settings[name] = value
    return settings


def number(settings, name):
    try:
        return float(settings[name])
    except (KeyError, ValueError):
        raise Unreadable(f"setting {name} is missing or not a number")


def base_outline_width(settings):
    words = settings.get("BASE_OUTLINE", [])
    if not words:
        return None
    try:
        return float(words[0])
    except ValueError:
        raise Unreadable("setting BASE_OUTLINE is not a width and a height")


def load_database(path):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    elif path.endswith(".def"):
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
        sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
        odb.read_lef(db, os.path.join(platform, "sg13g2_tech.lef"))
        odb.read_lef(db, os.path.join(platform, "sg13g2_stdcell.lef"))
        for lef in sorted(glob.glob(os.path.join(sram, "*.lef"))):
            odb.read_lef(db, lef)
        if odb.read_def(db.getTech(), path) is None:
            raise Unreadable(f"{path}: DEF not read")
    else:
        raise Unreadable(f"{path}: neither .odb nor .def")
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise Unreadable(f"{path}: no design in it")
    return db


def side_of(name):
    for side, patterns in SIDES.items():
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return side
    return None


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def plain(name):
    return name.replace("\\", "")


class Checker:
    def __init__(self, settings, outline, stage):
        self.settings = settings
        self.outline = outline
        self.stage = stage
        self.misses = []

    def miss(self, text):
        self.misses.append(text)
        print(f"MISS {text}")

    def good(self, text):
        print(f"ok   {text}")

    def settings_layers(self):
        used = {
            "MIN_ROUTING_LAYER": self.settings.get("MIN_ROUTING_LAYER"),
            "MAX_ROUTING_LAYER": self.settings.get("MAX_ROUTING_LAYER"),
        }
        adjustments = self.settings.get("LAYER_ADJUSTMENTS", [])
        if not isinstance(adjustments, list) or len(adjustments) % 2:
            raise Unreadable("LAYER_ADJUSTMENTS must be layer and value pairs")
        for layer in adjustments[0::2]:
            used[f"LAYER_ADJUSTMENTS {layer}"] = layer
        for side in ("WEST", "EAST", "NORTH", "SOUTH"):
            used[f"{side}_LAYER"] = self.settings.get(f"{side}_LAYER")
        bad = {key: layer for key, layer in used.items() if layer not in ALLOWED_LAYERS}
        if bad:
            self.miss(f"settings use layers outside Metal1 to Metal5 and TopMetal1: {bad}")
        else:
            low = ALLOWED_LAYERS.index(used["MIN_ROUTING_LAYER"])
            high = ALLOWED_LAYERS.index(used["MAX_ROUTING_LAYER"])
            if low > high:
                self.miss("MIN_ROUTING_LAYER lies above MAX_ROUTING_LAYER")
            else:
                self.good(f"signal layers {used['MIN_ROUTING_LAYER']} to {used['MAX_ROUTING_LAYER']}")
        wanted = {"UTILIZATION_BASE": 0.46, "UTILIZATION_NARROW": 0.55}
        for name, value in wanted.items():
            if abs(number(self.settings, name) - value) > 1e-9:
                self.miss(f"{name} is {self.settings[name]}, the target is {value}")

    def database(self, block, chains_path):
        dbu = block.getDbUnitsPerMicron()
        core = block.getCoreArea()
        die = block.getDieArea()
        core_width = (core.xMax() - core.xMin()) / dbu
        core_height = (core.yMax() - core.yMin()) / dbu
        insts = list(block.getInsts())
        macros = [inst for inst in insts if inst.getMaster().isBlock()]
        cells = [inst for inst in insts if not inst.getMaster().isBlock()
                 and not inst.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap"))]

        # utilization
        area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells + macros)
        utilization = area / ((core.xMax() - core.xMin()) * (core.yMax() - core.yMin()))
        target = number(self.settings, "UTILIZATION_NARROW" if self.outline == "narrow" else "UTILIZATION_BASE")
        if self.stage == "placed":
            target /= number(self.settings, "PLACED_GROWTH")
            tolerance = number(self.settings, "UTILIZATION_TOLERANCE")
        else:
            tolerance = number(self.settings, "FINAL_UTILIZATION_TOLERANCE")
        text = f"utilization {utilization:.3f} against {target:.3f} +- {tolerance:.3f} ({self.outline}, {self.stage})"
        (self.good if abs(utilization - target) <= tolerance else self.miss)(text)
        aspect = core_width / core_height
        if self.outline == "base":
            wanted = number(self.settings, "ASPECT_RATIO")
            (self.good if abs(aspect - wanted) <= 0.05 * wanted else self.miss)(
                f"core {core_width:.1f} x {core_height:.1f} um, aspect {aspect:.2f}")

        # placement
        unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
        (self.miss if unplaced else self.good)(f"unplaced instances: {len(unplaced)} {unplaced[:5]}")

        # macros and keep-outs
        halo = number(self.settings, "MACRO_HALO") * dbu
        jitter = sorted((inst for inst in macros if inst.getMaster().getName() == self.settings["JITTER_MASTER"]),
                        key=lambda inst: inst.getName())
        egress = [inst for inst in macros if inst.getMaster().getName() == self.settings["EGRESS_MASTER"]]
        if len(jitter) != 8 or len(egress) != 1 or len(macros) != 9:
            self.miss(f"macros: {len(jitter)} jitter buffers, {len(egress)} egress buffers, {len(macros)} in all")
        boxes = {inst.getName(): inst.getBBox() for inst in macros}
        for name, box in boxes.items():
            if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
                self.miss(f"macro {plain(name)} leaves the core")
        names = sorted(boxes)
        close = []
        for first in range(len(names)):
            for second in range(first + 1, len(names)):
                a, b = boxes[names[first]], boxes[names[second]]
                gap_x = max(a.xMin() - b.xMax(), b.xMin() - a.xMax())
                gap_y = max(a.yMin() - b.yMax(), b.yMin() - a.yMax())
                if max(gap_x, gap_y) < halo:
                    close.append(f"{plain(names[first])}/{plain(names[second])}")
        (self.miss if close else self.good)(f"macros closer than the {halo / dbu:.0f} um halo: {len(close)} {close[:4]}")
        intruders = []
        for inst in cells:
            if not inst.isPlaced():
                continue
            cell = inst.getBBox()
            for box in boxes.values():
                if (cell.xMax() > box.xMin() - halo and cell.xMin() < box.xMax() + halo
                        and cell.yMax() > box.yMin() - halo and cell.yMin() < box.yMax() + halo):
                    intruders.append(plain(inst.getName()))
                    break
        (self.miss if intruders else self.good)(f"cells inside a macro keep-out: {len(intruders)} {intruders[:5]}")

        # macro orientation: facing pairs in two columns, egress buffer pins up
        columns = {}
        for inst in jitter:
            columns.setdefault(inst.getBBox().xMin(), []).append(inst)
        orientation_misses = []
        if len(columns) != 2 or any(len(column) != 4 for column in columns.values()):
            orientation_misses.append(f"columns {[len(column) for column in columns.values()]}")
        for column in columns.values():
            column.sort(key=lambda inst: inst.getBBox().yMin())
            for index, inst in enumerate(column):
                wanted = "MX" if index % 2 == 0 else "R0"
                if inst.getOrient() != wanted:
                    orientation_misses.append(f"{plain(inst.getName())} {inst.getOrient()} (wants {wanted})")
            for lower, upper in zip(column[0::2], column[1::2]):
                channel = (upper.getBBox().yMin() - lower.getBBox().yMax()) / dbu
                if channel < 0.8 * number(self.settings, "PIN_CHANNEL"):
                    orientation_misses.append(f"pin channel {channel:.0f} um above {plain(lower.getName())}")
        for inst in egress:
            if inst.getOrient() != "MX":
                orientation_misses.append(f"{plain(inst.getName())} {inst.getOrient()} (wants MX)")
        (self.miss if orientation_misses else self.good)(f"macro orientation and pairs: {orientation_misses}")

        # pins
        base_width = base_outline_width(self.settings) or core_width * (
            number(self.settings, "UTILIZATION_NARROW") / number(self.settings, "UTILIZATION_BASE")
            if self.outline == "narrow" else 1.0)
        window = number(self.settings, "PIN_WINDOW_FRACTION") * number(self.settings, "UTILIZATION_BASE") \
            / number(self.settings, "UTILIZATION_NARROW") * base_width
        # The western three quarters of this outline's own edges bind too
        window = min(window, number(self.settings, "PIN_WINDOW_FRACTION") * (die.xMax() - die.xMin()) / dbu)
        pins = {}
        layer_misses, side_misses, window_misses = [], [], []
        for term in block.getBTerms():
            name = term.getName()
            if term.getSigType() in ("POWER", "GROUND"):
                for pin in term.getBPins():
                    for box in pin.getBoxes():
                        if box.getTechLayer().getName() not in ALLOWED_LAYERS:
                            layer_misses.append(f"{name} on {box.getTechLayer().getName()}")
                continue
            side = side_of(name)
            boxes_of_pin = [box for pin in term.getBPins() for box in pin.getBoxes()]
            if side is None or not boxes_of_pin:
                side_misses.append(f"{name} {'has no side' if side is None else 'is not placed'}")
                continue
            box = boxes_of_pin[0]
            x = (box.xMin() + box.xMax()) / 2
            y = (box.yMin() + box.yMax()) / 2
            pins[name] = (x, y)
            found = {
                "west": box.xMin() <= die.xMin(), "east": box.xMax() >= die.xMax(),
                "south": box.yMin() <= die.yMin(), "north": box.yMax() >= die.yMax(),
            }
            if not found[side]:
                side_misses.append(f"{name} not on the {side} edge")
            layer = box.getTechLayer().getName()
            if layer != self.settings[f"{side.upper()}_LAYER"]:
                layer_misses.append(f"{name} on {layer}")
            if side in ("north", "south") and box.xMax() / dbu > window:
                window_misses.append(f"{name} to x {box.xMax() / dbu:.2f}")
        (self.miss if side_misses else self.good)(f"pin sides: {len(side_misses)} misses {side_misses[:5]}")
        (self.miss if layer_misses else self.good)(f"pin layers: {len(layer_misses)} misses {layer_misses[:5]}")
        (self.miss if window_misses else self.good)(
            f"north and south pins beyond x {window:.2f} um: {len(window_misses)} {window_misses[:5]}")
        west = sorted((name for name in pins if side_of(name) == "west"), key=lambda name: pins[name][1])
        wanted = [f"{signal}[{channel}]" for channel in range(8) for signal in LINE_GROUP]
        (self.good if west == wanted else self.miss)("west pins in channel order, channel 0 at the south end")

        # supplies and TopMetal2
        top_metal2 = []
        for net in block.getNets():
            for swire in net.getSWires():
                for wire in swire.getWires():
                    layer = wire.getTechLayer()
                    if wire.isVia():
                        via = wire.getTechVia() or wire.getBlockVia()
                        layer = via.getTopLayer()
                    if layer.getName() not in ALLOWED_LAYERS:
                        top_metal2.append(net.getName())
                        break
            wire = net.getWire()
            if wire is not None and not net.isSpecial():
                decoder = odb.dbWireDecoder()
                decoder.begin(wire)
                while True:
                    op = decoder.next()
                    if op == odb.dbWireDecoder.END_DECODE:
                        break
                    layer = decoder.getLayer()
                    if layer is not None and layer.getName() not in ALLOWED_LAYERS:
                        top_metal2.append(net.getName())
                        break
        for grid in block.getTrackGrids():
            if grid.getTechLayer().getName() == "TopMetal2":
                top_metal2.append("routing tracks")
        (self.miss if top_metal2 else self.good)(f"shapes or tracks on TopMetal2: {sorted(set(top_metal2))[:5]}")

        # clock gate test enables
        gate_master = self.settings["CLOCK_GATE_MASTER"]
        enable_port = self.settings["SCAN_ENABLE_PORT"]
        gates = [inst for inst in insts if inst.getMaster().getName() == gate_master]
        loose = [plain(inst.getName()) for inst in gates if self.source_port(inst.findITerm("SCE").getNet()) != enable_port]
        (self.miss if loose or not gates else self.good)(
            f"clock gates with SCE off {enable_port}: {len(loose)} of {len(gates)} {loose[:3]}")

        self.chains(block, chains_path)

    def source_port(self, net):
        # the port that drives a net, through repair buffers
        for _ in range(64):
            if net is None:
                return None
            terms = list(net.getBTerms())
            if terms:
                return terms[0].getName()
            drivers = [term for term in net.getITerms() if term.isOutputSignal()]
            if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("sg13g2_buf_"):
                return None
            net = drivers[0].getInst().findITerm("A").getNet()
        return None

    def next_scan_cell(self, net, sink):
        # next scan flop or lockup latch behind repair buffers and hold delay cells, and whether
        # scan_out is reached
        lockup = self.settings["LOCKUP_MASTER"]
        found, reached, queue, seen = None, False, [net], set()
        while queue:
            current = queue.pop()
            if current.getName() in seen:
                continue
            seen.add(current.getName())
            if any(term.getName() == sink.getName() for term in current.getBTerms()):
                reached = True
            for term in current.getITerms():
                if not term.isInputSignal():
                    continue
                inst = term.getInst()
                pin = term.getMTerm().getName()
                master = inst.getMaster().getName()
                if pin == "SCD" or (pin == "D" and master == lockup):
                    found = inst
                elif master.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")) or (
                        pin == "A" and inst.getName().startswith("scan_out_gate_")):
                    for output in inst.getITerms():
                        if output.isOutputSignal() and output.getNet() is not None:
                            queue.append(output.getNet())
        return found, reached

    def chains(self, block, path):
        count = int(number(self.settings, "SCAN_CHAINS"))
        recorded = {}
        with open(path, newline="") as handle:
            reader = csv.reader(handle, delimiter="\t")
            header = next(reader, None)
            if header != ["chain", "position", "instance", "clock"]:
                raise Unreadable(f"{path}: unexpected header {header}")
            for row in reader:
                if len(row) != 4 or not row[0].isdigit():
                    raise Unreadable(f"{path}: cannot parse row {row}")
                recorded.setdefault(int(row[0]), []).append((row[2], row[3]))
        if sorted(recorded) != list(range(count)):
            self.miss(f"recorded chains {sorted(recorded)}, wanted 0 to {count - 1}")
            return
        lengths = [sum(1 for _, clock in recorded[chain] if clock != "lockup") for chain in range(count)]
        (self.good if max(lengths) - min(lengths) <= 1 else self.miss)(f"chain lengths {lengths}")

        # trace each chain in the database from scan_in to scan_out
        sync = self.settings["SYNC_FIRST_STAGE_PATTERN"]
        apb = self.settings["APB_CLOCK_PORT"]
        trace_misses = []
        for chain in range(count):
            source = block.findBTerm(f"scan_in[{chain}]")
            sink = block.findBTerm(f"scan_out[{chain}]")
            if source is None or sink is None or source.getNet() is None:
                trace_misses.append(f"chain {chain} has no scan_in or scan_out port")
                continue
            net = source.getNet()
            traced = []
            reached_sink = False
            while net is not None and len(traced) <= len(recorded[chain]):
                follower, reached_sink = self.next_scan_cell(net, sink)
                if follower is None:
                    break
                traced.append(follower.getName())
                output = follower.findITerm("Q")
                net = output.getNet() if output is not None else None
            if not reached_sink:
                trace_misses.append(f"chain {chain} does not reach scan_out[{chain}]")
            if traced != [name for name, _ in recorded[chain]]:
                trace_misses.append(f"chain {chain} in the database differs from the record")
            members = [(name, clock) for name, clock in recorded[chain] if clock != "lockup"]
            if members and fnmatch.fnmatchcase(members[-1][0], sync):
                trace_misses.append(f"chain {chain} ends on synchronizer stage {plain(members[-1][0])}")
            clocks = [clock for _, clock in recorded[chain]]
            if apb in clocks:
                if chain != count - 1:
                    trace_misses.append(f"chain {chain} holds {apb} flops")
                first = clocks.index(apb)
                if clocks[first - 1] != "lockup" or clocks.count("lockup") != 1 or "clk_core" in clocks[first:]:
                    trace_misses.append(f"chain {chain}: {apb} flops are not one run behind one lockup latch")
        (self.miss if trace_misses else self.good)(f"scan chains traced: {trace_misses[:5]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--outline", choices=["base", "narrow"], default="base")
    parser.add_argument("--stage", choices=["placed", "final"], default="placed")
    arguments = parser.parse_args()
    try:
        settings = read_settings(arguments.settings)
        checker = Checker(settings, arguments.outline, arguments.stage)
        checker.settings_layers()
        db = load_database(arguments.database)
        checker.database(db.getChip().getBlock(), arguments.chains)
    except Unreadable as error:
        print(f"FAIL cannot check: {error}")
        return 2
    except Exception:
        traceback.print_exc()
        print("FAIL cannot check: the checker stopped")
        return 2
    if checker.misses:
        print(f"FAIL {len(checker.misses)} misses")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
