#!/usr/bin/env python3
# =============================================================================
# congestion_map.py
# Global-route congestion picture and worst bins
# =============================================================================

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from png_image import write_png  # noqa: E402

LAYERS     = ["M2", "M3", "M4", "M5", "M6", "M7"]
WORST_BINS = 12


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def macro_boxes(block):
    found = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            found.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return found


def on_macro(boxes, x, y):
    return any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in boxes)


def colour(ratio):
    if ratio == "macro":
        return (150, 150, 150)
    if ratio is None:
        return (0, 0, 0)
    if ratio < 0.5:
        return (40, int(120 + 200 * ratio), 40)
    if ratio < 0.8:
        step = (ratio - 0.5) / 0.3
        return (int(40 + 215 * step), 220, 40)
    if ratio < 1.0:
        step = (ratio - 0.8) / 0.2
        return (255, int(220 - 180 * step), 40)
    return (200, 0, 0)


USAGE = """Usage: openroad -python -exit scripts/congestion_map.py DATABASE.odb OUT.png [BIN_UM]

Reads the usage and capacity that global routing leaves in each GCell of
the database. A pixel is one GCell, coloured by the usage of its signal
layers over their capacity (black for no capacity, green up to 50%, yellow
at 80%, red at 100% and over). The report lists the fullest BIN_UM bins
(default 10 um) with the usage of each layer over its capacity there.
"""


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(USAGE)
    database, block = read_block(sys.argv[1])
    size = float(sys.argv[3]) if len(sys.argv) == 4 else 10.0
    um = block.getDbUnitsPerMicron()
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit("error: the database holds no GCell grid; it is not globally routed")
    xs = grid.getGridX()
    ys = grid.getGridY()
    layers = [database.getTech().findLayer(name) for name in LAYERS]
    if any(layer is None for layer in layers):
        sys.exit("error: a routing layer is missing from the technology")

    # ---- GCells -------------------------------------------------------------
    macros = macro_boxes(block)
    cell_counts = {}
    total_capacity = 0
    pixels = []
    bins = {}
    for row in range(len(ys)):
        line = []
        for column in range(len(xs)):
            used = 0
            available = 0
            centre_x = xs[column] + (xs[1] - xs[0]) // 2
            centre_y = ys[row] + (ys[1] - ys[0]) // 2
            key = (int(xs[column] / um // size), int(ys[row] / um // size))
            counts = cell_counts.setdefault(key, [0, 0])
            counts[1] += 1
            if on_macro(macros, centre_x, centre_y):
                line.append(colour("macro"))
                continue
            counts[0] += 1
            sums = bins.setdefault(key, [[0, 0] for _ in layers])
            for index, layer in enumerate(layers):
                capacity = grid.getCapacity(layer, column, row)
                usage = grid.getUsage(layer, column, row)
                sums[index][0] += usage
                sums[index][1] += capacity
                total_capacity += capacity
                used += usage
                available += capacity
            line.append(colour(used / available if available else None))
        pixels.append(line)
    if total_capacity == 0:
        sys.exit("error: every GCell has zero capacity; global routing left no congestion data")
    lines = []
    for row in reversed(pixels):
        line = bytearray([0])
        for value in row:
            line += bytes(value)
        lines.append(bytes(line))
    write_png(sys.argv[2], len(xs), len(ys), lines)

    # ---- Report -------------------------------------------------------------
    rated = []
    for (column, row), sums in bins.items():
        free, total = cell_counts[(column, row)]
        if free < total / 2:
            continue
        ratios = [usage / capacity if capacity else 0.0 for usage, capacity in sums]
        rated.append((max(ratios), column * size, row * size, ratios))
    rated.sort(reverse=True)
    print(f"GCells {len(xs)} x {len(ys)}; fullest {size:g} um bins (usage over capacity, x and y in um):")
    print("  worst      x      y  " + "  ".join(f"{name:>4}" for name in LAYERS))
    for worst, x, y, ratios in rated[:WORST_BINS]:
        print(f"  {worst:5.2f} {x:6.0f} {y:6.0f}  " + "  ".join(f"{ratio:4.2f}" for ratio in ratios))
    for index, name in enumerate(LAYERS):
        usage = sum(sums[index][0] for sums in bins.values())
        capacity = sum(sums[index][1] for sums in bins.values())
        print(f"  {name}: usage {usage}, capacity {capacity}, {100.0 * usage / max(1, capacity):.1f}%")


if __name__ == "__main__":
    main()
