# =============================================================================
# check_abstract.py
# LEF abstract and pin order against the layout
# =============================================================================

import argparse
import bisect
import csv
import fnmatch
import os
import sys
from collections import defaultdict

# The odb module lives inside OpenROAD, so a plain interpreter hands over
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_init", "-threads", "2",
                           os.path.abspath(__file__), *sys.argv[1:]])

# ---- Targets ----------------------------------------------------------------

M7_GROUP_UM    = 0.192
M7_RESERVED_UM = 0.144
EDGE_ORDER     = ["west", "north", "east", "south"]
PIN_COLUMNS    = ["pin", "edge", "index", "offset_um", "x_um", "y_um", "layer"]
PIN_EDGES      = [("host_*", "west"), ("sec_*", "east"), ("reg_*", "north"), ("scan_*", "north"),
                  ("test_mode", "north"), ("clk", "north"), ("rst_n", "north")]


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<16} {detail}")
        if not passed:
            self.failed += 1


# ---- LEF --------------------------------------------------------------------

def read_lef(path, um):
    """Size, pins and obstructions of the one macro, in database units."""
    tokens = open(path).read().split()
    macro = {"name": None, "size": None, "pins": {}, "obstructions": defaultdict(list), "other": []}
    pin = None
    in_obstruction = False
    layer = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if token == "MACRO":
            if macro["name"] is not None:
                raise ValueError(f"{path} holds more than one macro")
            macro["name"] = following
            index += 2
        elif token == "SIZE":
            macro["size"] = (round(float(following) * um), round(float(tokens[index + 3]) * um))
            index += 5
        elif token == "PIN":
            pin = {"direction": None, "use": None, "rects": []}
            macro["pins"][following] = pin
            pin_name = following
            index += 2
        elif token in ("DIRECTION", "USE") and pin is not None:
            pin[token.lower()] = following
            index += 3
        elif token == "OBS":
            in_obstruction = True
            pin = None
            index += 1
        elif token == "LAYER":
            layer = following
            index += 3
        elif token == "RECT":
            rect = tuple(round(float(value) * um) for value in tokens[index + 1:index + 5])
            if pin is not None:
                pin["rects"].append((layer, rect))
            elif in_obstruction:
                macro["obstructions"][layer].append(rect)
            index += 6
        elif token == "POLYGON":
            macro["other"].append(f"POLYGON on {layer}")
            index += 1
        elif token == "END" and pin is not None and following == pin_name:
            pin = None
            index += 2
        elif token == "END" and in_obstruction and following == "END":
            in_obstruction = False
            index += 1
        else:
            index += 1
    if macro["name"] is None:
        raise ValueError(f"{path} holds no macro")
    return macro


# ---- Layout -----------------------------------------------------------------

def load(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    # read_db aborts the whole process on a file that is no database
    with open(path, "rb") as handle:
        if handle.read(8) != b"EHTABDAN":
            raise ValueError(f"{path} is not an OpenROAD database")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    return db.getChip().getBlock()


VIA_SPANS = {}


def via_spans(via, placed):
    """Layer and x extent of each box of a placed via."""
    key = (via.getObjectType(), via.getId())
    if key not in VIA_SPANS:
        origin = via.getBBox().xMin()
        VIA_SPANS[key] = [(box.getTechLayer(), box.xMin() - origin, box.xMax() - origin) for box in via.getBoxes()]
    return [(layer, placed.xMin() + low, placed.xMin() + high) for layer, low, high in VIA_SPANS[key]]


def layer_spans(block):
    """Net, layer and x extent of every routed shape, vias by their layers."""
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            while paths.getNextPath(path):
                while paths.getNextShape(shape):
                    item = shape.shape
                    if item.isVia():
                        via = item.getTechVia() or item.getVia()
                        for layer, low, high in via_spans(via, item):
                            yield net.getName(), layer, low, high
                    else:
                        yield net.getName(), item.getTechLayer(), item.xMin(), item.xMax()
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    for layer, low, high in via_spans(via, box):
                        yield net.getName(), layer, low, high
                else:
                    yield net.getName(), box.getTechLayer(), box.xMin(), box.xMax()
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                yield bterm.getName(), box.getTechLayer(), box.xMin(), box.xMax()


def pin_edge(box, die):
    if box.xMin() == die.xMin():
        return "west", (box.yMin() + box.yMax()) / 2
    if box.yMax() == die.yMax():
        return "north", (box.xMin() + box.xMax()) / 2
    if box.xMax() == die.xMax():
        return "east", (box.yMin() + box.yMax()) / 2
    if box.yMin() == die.yMin():
        return "south", (box.xMin() + box.xMax()) / 2
    return None, None


# ---- Checks -----------------------------------------------------------------

def check_outline(report, macro, block):
    die = block.getDieArea()
    size = (die.dx(), die.dy())
    report.item("macro", macro["name"] == block.getName() and macro["size"] == size and not macro["other"],
                f"{macro['name']}, SIZE {macro['size']} against the die {size} (database units)"
                + (f", unexpected {macro['other'][:2]}" if macro["other"] else ""))


def check_pins(report, macro, block):
    expected = {bterm.getName(): bterm for bterm in block.getBTerms()}
    missing = sorted(set(expected) - set(macro["pins"]))
    extra = sorted(set(macro["pins"]) - set(expected))
    report.item("pins present", not missing and not extra,
                f"{len(set(expected) & set(macro['pins']))} of {len(expected)} ports are LEF pins"
                + (f", missing {missing[:4]}" if missing else "") + (f", extra {extra[:4]}" if extra else ""))

    wrong = []
    for name, bterm in expected.items():
        pin = macro["pins"].get(name)
        if pin is None:
            continue
        shapes = sorted((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                        for bpin in bterm.getBPins() for box in bpin.getBoxes())
        if not pin["rects"]:
            wrong.append(f"{name} has no shape")
        elif sorted(pin["rects"]) != shapes:
            wrong.append(f"{name} shapes differ from the layout")
        elif pin["direction"] != bterm.getIoType():
            wrong.append(f"{name} is {pin['direction']}, not {bterm.getIoType()}")
    report.item("pin shapes", not wrong, f"{len(wrong)} pins differ from the layout in shape or direction"
                + (f": {', '.join(wrong[:4])}" if wrong else ""))


def check_obstructions(report, macro, block):
    tech = block.getDb().getTech()
    die = block.getDieArea()
    m7 = tech.findLayer("M7")
    um = block.getDbUnitsPerMicron()
    width = m7.getWidth()
    half = width // 2
    group = round(M7_GROUP_UM * um)
    reserved_offset = round(M7_RESERVED_UM * um)
    reserved = list(range(reserved_offset, die.xMax() - half + 1, group))

    # A wire on a reserved track needs the layer's spacing from every shape
    clear = half + m7.getSpacing()
    strips = sorted(macro["obstructions"].get("M7", []))

    def near_reserved(strip):
        first = (strip[0] - clear - reserved_offset) // group
        last = (strip[2] + clear - reserved_offset) // group + 1
        centres = (reserved_offset + k * group for k in range(first, last + 1))
        return any(strip[0] < centre + clear and centre - clear < strip[2]
                   for centre in centres if centre in reserved_set)

    reserved_set = set(reserved)
    touching = [strip for strip in strips if near_reserved(strip)]
    report.item("M7 reserved", bool(strips) and not touching,
                f"{len(touching)} M7 obstructions within {clear / um:.3f} um of the {len(reserved)} reserved tracks"
                + (f", first at x {touching[0][0] / um:.3f}" if touching else ""))

    odd = [strip for strip in strips
           if strip[2] - strip[0] != width or strip[1] > die.yMin() or strip[3] < die.yMax()]
    overlapping = [pair for pair in zip(strips, strips[1:]) if pair[1][0] <= pair[0][2]]
    report.item("M7 strips", bool(strips) and not odd and not overlapping,
                f"{len(strips)} M7 obstructions, {len(odd)} not {width / um:.3f} um wide over the full height, "
                f"{len(overlapping)} touching their neighbour")

    # Everything the block draws on M7 must lie under a strip, and every
    # other layer that it draws on under a full obstruction
    starts = [strip[0] for strip in strips]
    uncovered = []
    used = set()
    for name, layer, low, high in layer_spans(block):
        used.add(layer.getName())
        if layer != m7:
            continue
        position = max(0, bisect.bisect_right(starts, low) - 1)
        if not strips or not (strips[position][0] <= low and high <= strips[position][2]):
            uncovered.append((name, low / um))
    report.item("M7 covered", bool(strips) and not uncovered,
                f"{len(uncovered)} M7 shapes of the layout outside the obstruction"
                + (f", first {uncovered[0][0]} at x {uncovered[0][1]:.3f}" if uncovered else ""))

    full = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    routing = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    others = [name for name in routing if name in used and name != "M7"]
    open_layers = [name for name in others if full not in macro["obstructions"].get(name, [])]
    report.item("other layers", bool(others) and not open_layers,
                f"{len(others) - len(open_layers)} of the {len(others)} other routing layers in use "
                f"({', '.join(others)}) obstructed over the die"
                + (f", not {', '.join(open_layers)}" if open_layers else ""))


def check_pin_order(report, path, block):
    um = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    expected = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if len(boxes) == 1:
            box = boxes[0]
            edge, offset = pin_edge(box, die)
            expected[bterm.getName()] = (edge, offset / um, (box.xMin() + box.xMax()) / 2 / um,
                                         (box.yMin() + box.yMax()) / 2 / um, box.getTechLayer().getName())
        else:
            expected[bterm.getName()] = (None, None, None, None, None)

    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    if not rows or list(rows[0].keys()) != PIN_COLUMNS:
        raise ValueError(f"{path} has columns {list(rows[0].keys()) if rows else None}, expected {PIN_COLUMNS}")
    names = [row["pin"] for row in rows]
    wrong = []
    for row in rows:
        edge, offset, x, y, layer = expected.get(row["pin"], (None,) * 5)
        if edge is None or row["edge"] != edge or row["layer"] != layer \
                or max(abs(float(row["offset_um"]) - offset), abs(float(row["x_um"]) - x),
                       abs(float(row["y_um"]) - y)) > 0.5 / um:
            wrong.append(row["pin"])
    keys = [(EDGE_ORDER.index(row["edge"]) if row["edge"] in EDGE_ORDER else -1, float(row["offset_um"]))
            for row in rows]
    ordered = keys == sorted(keys)
    counted = defaultdict(int)
    misnumbered = 0
    for row in rows:
        counted[row["edge"]] += 1
        misnumbered += int(row["index"]) != counted[row["edge"]]
    missing = sorted(set(expected) - set(names))
    repeated = len(names) - len(set(names))
    report.item("pin order", not wrong and not missing and not repeated and ordered and not misnumbered,
                f"{len(rows)} rows for {len(expected)} signal pins, {len(wrong)} differ from the layout, "
                f"{len(missing)} missing, {repeated} repeated, {misnumbered} misnumbered, "
                f"{'sorted' if ordered else 'not sorted'} by edge and offset"
                + (f", first wrong {wrong[0]}" if wrong else "") + (f", first missing {missing[0]}" if missing else ""))

    # Pin edges
    astray = [row["pin"] for row in rows
              if next((edge for pattern, edge in PIN_EDGES if fnmatch.fnmatchcase(row["pin"], pattern)), None)
              != row["edge"]]
    report.item("pin edges", bool(rows) and not astray,
                f"{len(rows) - len(astray)} of {len(rows)} pins on their planned edge"
                + (f", first astray {astray[0]}" if astray else ""))


# ---- Main -------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="LEF abstract and pin order against the layout")
    parser.add_argument("lef")
    parser.add_argument("layout")
    parser.add_argument("--pins", help="pin order CSV written with the abstract")
    args = parser.parse_args()

    report = Report()
    try:
        block = load(args.layout)
        macro = read_lef(args.lef, block.getDbUnitsPerMicron())
        check_outline(report, macro, block)
        check_pins(report, macro, block)
        check_obstructions(report, macro, block)
        if args.pins:
            check_pin_order(report, args.pins, block)
    except Exception as error:
        report.item("run", False, f"check could not run: {type(error).__name__}: {error}")

    print(f"check_abstract: {'FAIL' if report.failed else 'PASS'} ({report.failed} failed)")
    sys.exit(1 if report.failed else 0)


main()
