# =============================================================================
# check_floorplan.py
# Placed block against its floorplan and scan targets
# =============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import listed_misses

# The odb module lives inside OpenROAD, so a plain interpreter hands over
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

# ---- Targets ----------------------------------------------------------------

UTILIZATION_PCT           = 46.0
UTILIZATION_TOLERANCE_PCT = 2.0
ASPECT_RANGE              = (1.0, 1.25)
CHANNEL_RANGE_UM          = (12.0, 26.0)
SCAN_CHAINS               = 12
TOP_SIGNAL_LEVEL          = 7
M7_GROUP_UM               = 0.192
M7_RESERVED_UM            = 0.144

MACRO_COUNTS = {"fakeram_256x128": 16, "fakeram7_256x32": 5, "fakeram_256x64": 2}
EDGES = [("host_*", "west"), ("sec_*", "east"), ("reg_*", "north"), ("scan_*", "north"),
         ("test_mode", "north"), ("clk", "north"), ("rst_n", "north")]


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def load(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    return db, db.getChip().getBlock()


def index_of(inst):
    numbers = re.findall(r"\[(\d+)\\?\]", inst.getName())
    return int(numbers[-1]) if numbers else -1


def inside(box, area):
    return (area.xMin() <= box.xMin() and box.xMax() <= area.xMax()
            and area.yMin() <= box.yMin() and box.yMax() <= area.yMax())


def boxes_overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


# ---- Outline and utilization ------------------------------------------------

def check_outline(report, block, floorplan_block, um):
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    report.item("aspect", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
                f"{die.dx() / um:.2f} x {die.dy() / um:.2f} um, {aspect:.3f}:1")

    core = floorplan_block.getCoreArea()
    cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in floorplan_block.getInsts())
    utilization = 100.0 * cells / core.area()
    report.item("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                f"{utilization:.2f}% of {core.area() / um / um:.0f} um2 at the floorplan "
                f"(target {UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE_PCT:.0f})")


# ---- Macros -----------------------------------------------------------------

def check_macros(report, block, settings, um):
    core = block.getCoreArea()
    grid = block.getDb().getTech().getManufacturingGrid()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

    counts = {}
    for inst in macros:
        counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
    report.item("macro count", counts == MACRO_COUNTS, ", ".join(f"{n} {m}" for m, n in sorted(counts.items())))

    outside = [inst.getName() for inst in macros
               if not inst.isPlaced() or not inside(inst.getBBox(), core)]
    report.item("macro inside", not outside, f"{len(macros) - len(outside)} of {len(macros)} placed inside the core"
                + (f", not: {outside[:3]}" if outside else ""))

    off_grid = [inst.getName() for inst in macros
                if inst.getBBox().xMin() % grid or inst.getBBox().yMin() % grid]
    report.item("macro grid", not off_grid, f"{len(off_grid)} off the manufacturing grid")

    overlaps = [(a.getName(), b.getName()) for i, a in enumerate(macros) for b in macros[i + 1:]
                if boxes_overlap(a.getBBox(), b.getBBox())]
    report.item("macro overlap", not overlaps, f"{len(overlaps)} overlapping pairs" +
                (f", first {overlaps[0]}" if overlaps else ""))

    banks = sorted((inst for inst in macros if inst.getMaster().getName() == "fakeram_256x128"), key=index_of)
    smalls = [inst for inst in macros if inst.getMaster().getName() == "fakeram7_256x32"]
    queue = [inst for inst in smalls if "queue" in inst.getName()]
    links = sorted((inst for inst in smalls if inst not in queue), key=index_of)
    tables = [inst for inst in macros if inst.getMaster().getName() == "fakeram_256x64"]
    problems = []

    # Bank rows in facing pairs, 0 to 7 flush north and 8 to 15 flush south
    if [index_of(bank) for bank in banks] != list(range(16)):
        problems.append("bank indices are not 0 to 15")
    else:
        for first, edge in ((0, "north"), (8, "south")):
            row = banks[first:first + 8]
            for bank in row:
                box = bank.getBBox()
                flush = box.yMax() == core.yMax() if edge == "north" else box.yMin() == core.yMin()
                if not flush:
                    problems.append(f"bank {index_of(bank)} not flush with the {edge} core edge")
            problems += facing_pairs(row, f"{edge} bank row", um)

    # Link row, two facing pairs and the queue table back to back,
    # AARE_LINK_GAP above the south row
    if len(links) == 4 and len(queue) == 1 and len(banks) == 16:
        link_y = banks[8].getBBox().yMax() + round(float(settings["AARE_LINK_GAP"]) * um)
        for inst in links + queue:
            if inst.getBBox().yMin() != link_y:
                problems.append(f"{inst.getName()} not AARE_LINK_GAP above the south bank row")
        problems += facing_pairs(links, "link row", um)
        if queue[0].getOrient() != "MY" or queue[0].getBBox().xMin() != links[3].getBBox().xMax():
            problems.append("queue table not MY and back to back with link bank 3")
    else:
        problems.append("no four indexed link banks and one queue table")

    # Station tables stacked in the north-east corner, R0, AARE_TABLE_GAP apart
    if len(tables) == 2:
        upper, lower = sorted(tables, key=lambda inst: -inst.getBBox().yMax())
        table_gap = round(float(settings["AARE_TABLE_GAP"]) * um)
        if any(inst.getOrient() != "R0" or inst.getBBox().xMax() != core.xMax() for inst in tables):
            problems.append("station tables not R0 against the east core edge")
        if upper.getBBox().yMax() != core.yMax() or lower.getBBox().yMax() != upper.getBBox().yMin() - table_gap:
            problems.append("station tables not stacked from the north core edge, AARE_TABLE_GAP apart")
    report.item("macro plan", not problems, "bank rows, link row and station tables as planned" if not problems
                else "; ".join(problems[:4]))


def facing_pairs(row, what, um):
    problems = []
    for pair in range(len(row) // 2):
        left, right = row[2 * pair], row[2 * pair + 1]
        if left.getOrient() != "MY" or right.getOrient() != "R0":
            problems.append(f"{what} pair {pair} is {left.getOrient()}/{right.getOrient()}, not MY/R0")
        channel = (right.getBBox().xMin() - left.getBBox().xMax()) / um
        if not CHANNEL_RANGE_UM[0] <= channel <= CHANNEL_RANGE_UM[1]:
            problems.append(f"{what} pair {pair} channel {channel:.2f} um")
    return problems


# ---- Keep-outs --------------------------------------------------------------

def check_keepouts(report, block, um):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    missing = [inst.getName() for inst in macros if inst.getHalo() is None]
    report.item("halo", not missing, f"{len(macros) - len(missing)} of {len(macros)} macros carry a halo")

    # A halo counts in the master's frame, so a mirrored macro swaps its sides
    zones = []
    for inst in macros:
        box, halo = inst.getBBox(), inst.getHalo()
        if halo is None:
            continue
        left, bottom, right, top = halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()
        if inst.getOrient() in ("MY", "R180"):
            left, right = right, left
        if inst.getOrient() in ("MX", "R180"):
            bottom, top = top, bottom
        zones.append(odb.Rect(box.xMin() - left, box.yMin() - bottom, box.xMax() + right, box.yMax() + top))
    intruders = [inst.getName() for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and inst.isPlaced()
                 and any(boxes_overlap(zone, inst.getBBox()) for zone in zones)]
    report.item("keep-out", bool(zones) and not intruders, f"{len(intruders)} cells inside macro halos"
                + (f", first {intruders[0]}" if intruders else ""))


# ---- Pins -------------------------------------------------------------------

def planned_edge(name):
    for pattern, edge in EDGES:
        if re.fullmatch(pattern.replace("*", ".*"), name):
            return edge
    return None


def check_pins(report, block):
    die = block.getDieArea()
    wrong = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        edge = planned_edge(bterm.getName())
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if edge is None or not boxes:
            wrong.append(f"{bterm.getName()} ({'no plan' if edge is None else 'unplaced'})")
            continue
        on_edge = {"west": lambda b: b.xMin() == die.xMin(), "east": lambda b: b.xMax() == die.xMax(),
                   "north": lambda b: b.yMax() == die.yMax()}[edge]
        if not all(on_edge(box) for box in boxes):
            wrong.append(f"{bterm.getName()} (not {edge})")
    report.item("pin edges", count > 0 and not wrong, f"{count - len(wrong)} of {count} pins on their planned edge"
                + (f", not: {', '.join(wrong[:4])}" if wrong else ""))


# ---- Routing layers and reserved tracks -------------------------------------

class Span:
    def __init__(self, x_low, x_high):
        self.low, self.high = x_low, x_high

    def xMin(self):
        return self.low

    def xMax(self):
        return self.high


VIA_BOXES = {}


def via_boxes(shape):
    """Layer and x extent of each metal and cut box of a placed via."""
    via = shape.getTechVia() or (shape.getBlockVia() if hasattr(shape, "getBlockVia") else shape.getVia())
    if not via:
        return []
    key = (via.getObjectType(), via.getId())
    if key not in VIA_BOXES:
        origin = via.getBBox().xMin()
        VIA_BOXES[key] = [(box.getTechLayer(), box.xMin() - origin, box.xMax() - origin) for box in via.getBoxes()]
    return [(layer, Span(shape.xMin() + low, shape.xMin() + high)) for layer, low, high in VIA_BOXES[key]]


def wire_boxes(net):
    """Layer and box of every shape of a net's routing, vias by their layers."""
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if shape.shape.isVia():
                    yield from via_boxes(shape.shape)
                else:
                    yield shape.shape.getTechLayer(), shape.shape
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                yield from via_boxes(box)
            else:
                yield box.getTechLayer(), box


def check_routing(report, block, settings, um):
    top = settings.get("MAX_ROUTING_LAYER", "")
    bottom = settings.get("MIN_ROUTING_LAYER", "")
    layers_ok = top == f"M{TOP_SIGNAL_LEVEL}" and re.fullmatch(r"M[1-7]", bottom or "") is not None
    report.item("layer setting", layers_ok, f"MIN_ROUTING_LAYER {bottom or 'unset'}, MAX_ROUTING_LAYER {top or 'unset'}")

    tech = block.getDb().getTech()
    m7 = tech.findLayer("M7")
    die = block.getDieArea()
    group = round(M7_GROUP_UM * um)
    reserved_offset = round(M7_RESERVED_UM * um)
    half = m7.getWidth() // 2
    reserved = list(range(reserved_offset, die.xMax() - half + 1, group))

    # A wire on a reserved track needs the layer's spacing from every shape
    clear = half + m7.getSpacing()

    def on_reserved(x_low, x_high):
        first = (x_low - reserved_offset) // group
        for k in (first - 1, first, first + 1, first + 2):
            centre = reserved_offset + k * group
            if x_low < centre + clear and centre - clear < x_high:
                return True
        return False

    grid = block.findTrackGrid(m7)
    tracks = grid.getGridX() if grid is not None else []
    bad_tracks = [x for x in tracks if (x - reserved_offset) % group == 0]
    report.item("M7 tracks", bool(tracks) and not bad_tracks,
                f"{len(tracks)} M7 tracks, {len(bad_tracks)} on reserved positions")

    blocked = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() == m7 and box.yMin() <= die.yMin() and box.yMax() >= die.yMax():
            for centre in range(box.xMin() + half, box.xMax() - half + 1):
                if (centre - reserved_offset) % group == 0:
                    blocked.add(centre)
    unblocked = [x for x in reserved if x not in blocked]
    report.item("M7 blockage", not unblocked, f"{len(reserved) - len(unblocked)} of {len(reserved)} reserved tracks "
                f"blocked over the full height")

    high = []
    on_track = []
    for net in block.getNets():
        special = net.getSigType() in ("POWER", "GROUND")
        for layer, box in wire_boxes(net):
            if not special and layer.getRoutingLevel() > TOP_SIGNAL_LEVEL:
                high.append(net.getName())
            if layer == m7 and on_reserved(box.xMin(), box.xMax()):
                on_track.append(net.getName())
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > TOP_SIGNAL_LEVEL:
                    high.append(bterm.getName())
                if box.getTechLayer() == m7 and on_reserved(box.xMin(), box.xMax()):
                    on_track.append(bterm.getName())
    report.item("signal layers", not high, f"{len(set(high))} signal nets or pins above M{TOP_SIGNAL_LEVEL}"
                + (f", first {high[0]}" if high else ""))
    report.item("M7 reserved", not on_track, f"{len(set(on_track))} nets with shapes on or beside reserved M7 tracks"
                + (f", first {on_track[0]}" if on_track else ""))


# ---- Scan chains ------------------------------------------------------------

def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def is_repeater(inst):
    name = inst.getMaster().getName()
    return name.startswith(("BUF", "INV", "HB")) and not inst.getMaster().isBlock()


def scan_sinks(net, seen=None):
    """SI pins and scan_out ports reached from a net through buffers and inverters."""
    seen = seen if seen is not None else set()
    if net is None or net.getId() in seen:
        return []
    seen.add(net.getId())
    sinks = [("port", bterm.getName()) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_scan_flop(inst) and iterm.getMTerm().getName() == "SI":
            sinks.append(("flop", inst))
        elif is_repeater(inst):
            for out in inst.getITerms():
                if out.isOutputSignal():
                    sinks += scan_sinks(out.getNet(), seen)
    return sinks


def check_scan(report, block):
    flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
             and not is_scan_flop(inst) and not inst.getMaster().getName().startswith("ICG")]
    report.item("scan flops", flops and not plain, f"{len(flops)} SDFH flops, {len(plain)} flops without scan"
                + (f", first {plain[0]}" if plain else ""))

    lengths = []
    problems = []
    visited = set()
    for bterm in sorted(block.getBTerms(), key=lambda b: b.getName()):
        if not re.fullmatch(r"scan_in\[\d+\]", bterm.getName()):
            continue
        sinks = [sink for sink in scan_sinks(bterm.getNet()) if sink[0] == "flop"]
        if len(sinks) != 1:
            problems.append(f"{bterm.getName()} reaches {len(sinks)} SI pins")
            continue
        flop = sinks[0][1]
        length = 0
        while True:
            if flop.getId() in visited:
                problems.append(f"{bterm.getName()} loops back")
                break
            visited.add(flop.getId())
            length += 1
            sinks = scan_sinks(flop.findITerm("QN").getNet())
            ends = [name for kind, name in sinks if kind == "port" and name.startswith("scan_out")]
            nexts = [inst for kind, inst in sinks if kind == "flop"]
            if ends and not nexts:
                break
            if len(nexts) != 1:
                problems.append(f"{flop.getName()} feeds {len(nexts)} SI pins")
                break
            flop = nexts[0]
        lengths.append(length)

    stitched = sum(lengths)
    balanced = lengths and max(lengths) - min(lengths) <= 1
    report.item("scan chains", len(lengths) == SCAN_CHAINS and not problems and balanced and stitched == len(flops),
                f"{len(lengths)} chains (target {SCAN_CHAINS}), lengths {min(lengths, default=0)} to "
                f"{max(lengths, default=0)}, {stitched} of {len(flops)} flops stitched"
                + (f"; {'; '.join(problems[:3])}" if problems else ""))


# ---- Main -------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check of a placed block")
    parser.add_argument("placed")
    parser.add_argument("config", nargs="?", default="flow/config.mk")
    parser.add_argument("--floorplan", help="database at the floorplan, for utilization "
                        "(default: floorplan.odb beside the placed one)")
    parser.add_argument("--pending", default="signoff/pending",
                        help="pending list whose floorplan_ rows list misses of the check")
    args = parser.parse_args()
    if args.floorplan is None:
        args.floorplan = os.path.join(os.path.dirname(args.placed) or ".", "floorplan.odb")

    try:
        report = listed_misses.Report(listed_misses.read(args.pending), 14)
    except Exception as error:
        report = listed_misses.Report({}, 14)
        report.item("run", False, f"pending list could not be read: {error!r}")
    try:
        settings = read_config(args.config)
        _, block = load(args.placed)
        um = block.getDbUnitsPerMicron()
        floorplan_block = load(args.floorplan)[1]
        check_outline(report, block, floorplan_block, um)
        check_macros(report, block, settings, um)
        check_keepouts(report, block, um)
        check_pins(report, block)
        check_routing(report, block, settings, um)
        check_scan(report, block)
    except Exception as error:
        report.item("run", False, f"check could not run: {error!r}")

    report.unmatched()
    print(f"check_floorplan: {report.verdict()} ({report.failed} failed, {report.opened} open)")
    sys.exit(1 if report.failed else 0)


main()
