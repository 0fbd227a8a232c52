# =============================================================================
# check_targets.py
# Block targets that sign-off does not measure
# =============================================================================

import argparse
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import listed_misses

# The odb module lives inside OpenROAD, so a plain interpreter hands over
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_init", "-threads", "2",
                           os.path.abspath(__file__), *sys.argv[1:]])

# ---- Targets ----------------------------------------------------------------

UTILIZATION_PCT           = 46.0
UTILIZATION_TOLERANCE_PCT = 2.0
ASPECT_RANGE              = (1.0, 1.25)
SLVT_MAX_PCT              = 32.0
SCAN_CHAINS               = 12
SCAN_IMBALANCE            = 1

EDGES = [("host_*", "west"), ("sec_*", "east"), ("reg_*", "north"), ("scan_*", "north"),
         ("test_mode", "north"), ("clk", "north"), ("rst_n", "north")]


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


def has_signal_pins(master):
    return any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms())


# ---- Outline ----------------------------------------------------------------

def check_utilization(report, floorplan):
    core = floorplan.getCoreArea()
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in floorplan.getInsts())
    utilization = 100.0 * area / core.area()
    um = floorplan.getDbUnitsPerMicron()
    report.item("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                f"{utilization:.2f}% of {core.area() / um / um:.0f} um2 of core at the floorplan, cells, taps and "
                f"macros (target {UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE_PCT:.0f})")


def check_aspect(report, block):
    die = block.getDieArea()
    um = block.getDbUnitsPerMicron()
    aspect = max(die.dx(), die.dy()) / min(die.dx(), die.dy())
    report.item("aspect ratio", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
                f"{aspect:.3f}:1, die {die.dx() / um:.3f} x {die.dy() / um:.3f} um "
                f"(target {ASPECT_RANGE[0]:g} to {ASPECT_RANGE[1]:g})")


# ---- Threshold voltage mix --------------------------------------------------

def check_vt(report, block):
    # Taps, fillers and decaps have no signal pins and are no cells of the logic
    counts = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not has_signal_pins(master):
            continue
        flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", master.getName())
        key = flavour.group(1) if flavour else "other"
        counts[key] = counts.get(key, 0) + 1
    total = sum(counts.values())
    share = 100.0 * counts.get("SL", 0) / total if total else 100.0
    report.item("SLVT share", total > 0 and share <= SLVT_MAX_PCT and "other" not in counts,
                f"{share:.1f}% of {total} cells (at most {SLVT_MAX_PCT:.0f}); LVT {counts.get('L', 0)}, "
                f"RVT {counts.get('R', 0)}, SLVT {counts.get('SL', 0)}"
                + (f", {counts['other']} of no known flavour" if "other" in counts else ""))


# ---- Scan chains ------------------------------------------------------------

def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def is_repeater(inst):
    return not inst.getMaster().isBlock() and inst.getMaster().getName().startswith(("BUF", "INV", "HB"))


def scan_sinks(net, seen=None):
    """SI pins and output ports reached from a net through buffers and inverters."""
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
            for output in inst.getITerms():
                if output.isOutputSignal():
                    sinks += scan_sinks(output.getNet(), seen)
    return sinks


def trace_chain(block, index, visited):
    """Length of the chain from scan_in[index], and what went wrong on the way."""
    scan_in = block.findBTerm(f"scan_in[{index}]")
    if scan_in is None:
        return 0, f"no port scan_in[{index}]"
    first = [inst for kind, inst in scan_sinks(scan_in.getNet()) if kind == "flop"]
    if len(first) != 1:
        return 0, f"scan_in[{index}] reaches {len(first)} SI pins"
    flop = first[0]
    length = 0
    while True:
        if flop.getId() in visited:
            return length, f"chain {index} meets {flop.getName()} a second time"
        visited.add(flop.getId())
        length += 1
        sinks = scan_sinks(flop.findITerm("QN").getNet())
        ends = [name for kind, name in sinks if kind == "port" and name.startswith("scan_out")]
        following = [inst for kind, inst in sinks if kind == "flop"]
        if ends and not following:
            if ends != [f"scan_out[{index}]"]:
                return length, f"chain {index} ends at {', '.join(ends)}"
            return length, None
        if len(following) != 1:
            return length, f"{flop.getName()} feeds {len(following)} SI pins"
        flop = following[0]


def check_scan(report, block):
    flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
    chains = sorted(int(found.group(1)) for bterm in block.getBTerms()
                    if (found := re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())))
    visited = set()
    lengths = []
    problems = []
    for index in chains:
        length, problem = trace_chain(block, index, visited)
        lengths.append(length)
        if problem:
            problems.append(problem)
    stitched = sum(lengths)
    report.item("scan chains", len(chains) == SCAN_CHAINS and not problems and stitched == len(flops) > 0,
                f"{len(chains)} chains (target {SCAN_CHAINS}), {stitched} of {len(flops)} scan flops stitched"
                + (f"; {'; '.join(problems[:3])}" if problems else ""))
    spread = max(lengths) - min(lengths) if lengths else 0
    report.item("scan balance", bool(lengths) and not problems and spread <= SCAN_IMBALANCE,
                f"lengths {min(lengths, default=0)} to {max(lengths, default=0)}, {spread} apart "
                f"(at most {SCAN_IMBALANCE})")


# ---- Pin edges --------------------------------------------------------------

def planned_edge(name):
    for pattern, edge in EDGES:
        if re.fullmatch(pattern.replace("*", ".*"), name):
            return edge
    return None


def check_pins(report, block):
    die = block.getDieArea()
    on_edge = {"west": lambda box: box.xMin() == die.xMin(), "east": lambda box: box.xMax() == die.xMax(),
               "north": lambda box: box.yMax() == die.yMax()}
    counts = {}
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        edge = planned_edge(bterm.getName())
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if edge is None or not boxes or not all(on_edge[edge](box) for box in boxes):
            wrong.append(bterm.getName())
        else:
            counts[edge] = counts.get(edge, 0) + 1
    total = sum(counts.values()) + len(wrong)
    report.item("pin edges", total > 0 and not wrong,
                f"{total - len(wrong)} of {total} pins on their planned edge ("
                + ", ".join(f"{edge} {counts.get(edge, 0)}" for edge in ("west", "north", "east")) + ")"
                + (f", not: {', '.join(wrong[:4])}" if wrong else ""))


# ---- Clock tree -------------------------------------------------------------

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def check_clock(report, report_path, layout_path):
    # Reported without a bound. The tree's own targets hold after the clock
    # tree stage, and sign-off's clock check holds the port registers.
    targets = (("clock skew", "clock_skew_ns"), ("insertion delay", "clock_latency_ns"))
    try:
        with open(report_path) as handle:
            signoff = json.load(handle)
        layout_hash = sha256(layout_path)
    except Exception as error:
        for name, _ in targets:
            report.item(name, False, f"could not be read: {type(error).__name__}: {error}")
        return
    databases = [name for name, digest in signoff.get("inputs", {}).items() if name.endswith(".odb")]
    same = any(signoff["inputs"][name] == layout_hash for name in databases)
    figures = signoff.get("figures", {})
    for name, figure in targets:
        value = figures.get(figure)
        if not same:
            report.item(name, False, f"{report_path} was not made on {layout_path} "
                        f"(it read {', '.join(databases) or 'no database'})")
        elif value is None:
            report.item(name, False, f"{report_path} holds no {figure}; it needs sign-off's clocks check")
        else:
            report.item(name, True, f"{1000 * value:.1f} ps, worst over modes and corners (no bound set)")


# ---- Main -------------------------------------------------------------------

class Inputs:
    """Databases read once, with the error kept for every target that needs them."""
    def __init__(self):
        self.read = {}

    def database(self, path):
        if path not in self.read:
            try:
                self.read[path] = load(path)
            except Exception as error:
                self.read[path] = error
        if isinstance(self.read[path], Exception):
            raise self.read[path]
        return self.read[path]


def main():
    parser = argparse.ArgumentParser(description="Targets of the final block that sign-off does not measure")
    parser.add_argument("layout", nargs="?", default="build/flow/final.odb")
    parser.add_argument("--floorplan", help="database at the floorplan (default: floorplan.odb beside the layout)")
    parser.add_argument("--report", default="build/signoff/aare_amsdu/report.json",
                        help="sign-off report.json of the same database")
    parser.add_argument("--pending", default="signoff/pending",
                        help="pending list whose floorplan_ rows list misses of the floorplan items")
    args = parser.parse_args()
    if args.floorplan is None:
        args.floorplan = os.path.join(os.path.dirname(args.layout) or ".", "floorplan.odb")

    # Rows of items that only the floorplan check has are its own to judge
    try:
        report = listed_misses.Report(listed_misses.read(args.pending), 16)
    except Exception as error:
        report = listed_misses.Report({}, 16)
        report.item("pending list", False, f"could not be read: {error!r}")
    inputs = Inputs()
    targets = [
        ("utilization", lambda: check_utilization(report, inputs.database(args.floorplan))),
        ("aspect ratio", lambda: check_aspect(report, inputs.database(args.layout))),
        ("SLVT share", lambda: check_vt(report, inputs.database(args.layout))),
        ("scan chains", lambda: check_scan(report, inputs.database(args.layout))),
        ("pin edges", lambda: check_pins(report, inputs.database(args.layout))),
        ("clock", lambda: check_clock(report, args.report, args.layout)),
    ]
    for name, target in targets:
        try:
            target()
        except Exception as error:
            report.item(name, False, f"could not be read: {type(error).__name__}: {error}")

    print(f"check_targets: {report.verdict()} ({report.failed} failed, {report.opened} open)")
    sys.exit(1 if report.failed else 0)


main()
