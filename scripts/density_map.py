#!/usr/bin/env python3
# =============================================================================
# density_map.py
# Cell density picture and worst bins
# =============================================================================

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from png_image import write_png  # noqa: E402

PIXELS_PER_UM    = 3
WORST_BINS       = 12
MIN_FREE_SHARE   = 0.3
SKIPPED_PREFIXES = ("TAPCELL", "FILL")


def overlap(low_a, high_a, low_b, high_b):
    return max(0.0, min(high_a, high_b) - max(low_a, low_b))


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def boxes(block):
    um = block.getDbUnitsPerMicron()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(SKIPPED_PREFIXES):
            continue
        box = inst.getBBox()
        yield master.isBlock(), (box.xMin() / um, box.yMin() / um, box.xMax() / um, box.yMax() / um)


# ---- Bins -------------------------------------------------------------------

def bin_densities(block, size):
    die = block.getDieArea()
    um = block.getDbUnitsPerMicron()
    columns = int(die.xMax() / um / size) + 1
    rows = int(die.yMax() / um / size) + 1
    cells = [[0.0] * columns for _ in range(rows)]
    free = [[size * size] * columns for _ in range(rows)]
    for is_macro, (left, bottom, right, top) in boxes(block):
        for row in range(int(bottom // size), min(rows, int(top // size) + 1)):
            for column in range(int(left // size), min(columns, int(right // size) + 1)):
                area = overlap(left, right, column * size, (column + 1) * size) * \
                    overlap(bottom, top, row * size, (row + 1) * size)
                if is_macro:
                    free[row][column] -= area
                else:
                    cells[row][column] += area
    found = []
    for row in range(rows):
        for column in range(columns):
            if free[row][column] > MIN_FREE_SHARE * size * size:
                found.append((cells[row][column] / free[row][column], column * size, row * size))
    return sorted(found, reverse=True)


def report(block, size):
    found = bin_densities(block, size)
    cell_area = sum((right - left) * (top - bottom) for is_macro, (left, bottom, right, top) in boxes(block)
                    if not is_macro)
    print(f"Cell area {cell_area:.0f} um2, {len(found)} bins of {size:g} um with free area")
    print(f"Densest bins (density, x and y of the lower left corner in um):")
    for density, x, y in found[:WORST_BINS]:
        print(f"  {density:5.2f}  {x:6.0f} {y:6.0f}")
    histogram = [0] * 11
    for density, x, y in found:
        histogram[min(10, int(density * 10))] += 1
    print("Bins by tenth of density, 0-10% first: " + " ".join(str(count) for count in histogram))


# ---- Picture ----------------------------------------------------------------

def picture(block, path):
    die = block.getDieArea()
    um = block.getDbUnitsPerMicron()
    width = int(die.xMax() / um) + 1
    height = int(die.yMax() / um) + 1
    area = [[0.0] * width for _ in range(height)]
    macro = [[False] * width for _ in range(height)]
    for is_macro, (left, bottom, right, top) in boxes(block):
        if is_macro:
            for y in range(int(bottom), min(height, int(top) + 1)):
                for x in range(int(left), min(width, int(right) + 1)):
                    macro[y][x] = True
            continue
        x = int((left + right) / 2)
        y = int((bottom + top) / 2)
        if 0 <= x < width and 0 <= y < height:
            area[y][x] += (right - left) * (top - bottom)

    lines = []
    for pixel_row in range(height * PIXELS_PER_UM):
        y = height - 1 - pixel_row // PIXELS_PER_UM
        line = bytearray([0])
        for pixel_column in range(width * PIXELS_PER_UM):
            x = pixel_column // PIXELS_PER_UM
            if macro[y][x]:
                line += bytes((150, 150, 150))
                continue
            density = min(1.0, area[y][x])
            line += bytes((int(255 - 235 * density), int(255 - 200 * density), int(255 - 80 * density)))
        lines.append(bytes(line))

    write_png(path, width * PIXELS_PER_UM, height * PIXELS_PER_UM, lines)


USAGE = """Usage: openroad -python -exit scripts/density_map.py DATABASE.odb OUT.png [BIN_UM]

The picture has 1 um bins by cell centre (white empty, dark blue full, macros
grey, 3 pixels per um). The report lists the densest BIN_UM bins (default
10 um), counting cell area against the area that macros leave free.
"""


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(USAGE)
    block = read_block(sys.argv[1])
    picture(block, sys.argv[2])
    report(block, float(sys.argv[3]) if len(sys.argv) == 4 else 10.0)


if __name__ == "__main__":
    main()
