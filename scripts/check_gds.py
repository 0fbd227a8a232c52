#!/usr/bin/env python3
# =============================================================================
# check_gds.py
# Hold the hand-off GDS to the final layout
# =============================================================================

import argparse
import collections
import json
import os
import subprocess
import sys


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {detail}")
        if not passed:
            self.failed += 1


# ---- Layout -----------------------------------------------------------------

def layout_counts(path):
    """Die, top name and instances by master of the database, via OpenROAD."""
    script = (
        "import json, odb, sys\n"
        "db = odb.dbDatabase.create()\n"
        f"odb.read_db(db, {path!r})\n"
        "block = db.getChip().getBlock()\n"
        "die = block.getDieArea()\n"
        "counts = {}\n"
        "for inst in block.getInsts():\n"
        "    name = inst.getMaster().getName()\n"
        "    counts[name] = counts.get(name, 0) + 1\n"
        "print('COUNTS ' + json.dumps({'top': block.getName(), 'units': block.getDbUnitsPerMicron(),\n"
        "      'die': [die.xMin(), die.yMin(), die.xMax(), die.yMax()], 'counts': counts}))\n"
    )
    with open(path, "rb") as handle:
        if handle.read(8) != b"EHTABDAN":
            raise ValueError(f"{path} is not an OpenROAD database")
    result = subprocess.run(["openroad", "-python", "-exit", "-no_init", "-no_splash", "-threads", "1"],
                            input=script, capture_output=True, text=True, timeout=600)
    lines = [line for line in result.stdout.splitlines() if line.startswith("COUNTS ")]
    if result.returncode != 0 or len(lines) != 1:
        raise RuntimeError(f"reading {path} failed: {(result.stderr or result.stdout)[-400:]}")
    return json.loads(lines[0][7:])


# ---- GDS --------------------------------------------------------------------

def gds_counts(path):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    top = tops[0]
    counts = collections.Counter()
    for instance in top.each_inst():
        counts[layout.cell(instance.cell_index).name] += instance.size() if instance.is_regular_array() else 1
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index())
    box = top.bbox()
    return {"top": top.name, "box": [box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu,
                                     box.top * layout.dbu], "counts": counts, "empty": empty}


# ---- Main -------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="GDS of the block against its final layout")
    parser.add_argument("gds")
    parser.add_argument("layout")
    args = parser.parse_args()

    report = Report()
    try:
        gds = gds_counts(args.gds)
        block = layout_counts(os.path.abspath(args.layout))
        units = block["units"]
        die = [value / units for value in block["die"]]
        report.item("top", gds["top"] == block["top"], f"top cell {gds['top']}, layout {block['top']}")
        report.item("outline", all(abs(a - b) < 1e-3 for a, b in zip(gds["box"], die)),
                    f"GDS extent {[round(value, 3) for value in gds['box']]} um against the die {die}")

        # Every placed instance, fill and taps included, is a cell reference
        differing = {name: (count, gds["counts"].get(name, 0)) for name, count in block["counts"].items()
                     if gds["counts"].get(name, 0) != count}
        physical = sum(count for name, count in block["counts"].items()
                       if name.startswith(("FILLER", "DECAP", "TAPCELL")))
        report.item("instances", not differing,
                    f"{sum(block['counts'].values())} instances of {len(block['counts'])} masters, "
                    f"{physical} of them fill, decap and tap cells; {len(differing)} masters differ"
                    + (f", first {sorted(differing.items())[0]}" if differing else ""))
        report.item("fill", physical > 0, f"{physical} fill, decap and tap cells in the GDS")

        # Cells left empty by the merge must be the SRAM macros alone
        macros = sorted(name for name in block["counts"] if name.startswith("fakeram"))
        other = [name for name in gds["empty"] if name not in macros]
        report.item("empty cells", not other,
                    f"empty: {', '.join(gds['empty']) or 'none'}; the SRAM layouts come from the SoC's memory views"
                    + (f"; unexpected {other[:3]}" if other else ""))
    except Exception as error:
        report.item("run", False, f"check could not run: {type(error).__name__}: {error}")

    print(f"check_gds: {'FAIL' if report.failed else 'PASS'} ({report.failed} failed)")
    sys.exit(1 if report.failed else 0)


main()
