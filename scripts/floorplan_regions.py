#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_regions.py
# Row area left to the cells in named regions
# ----------------------------------------------------------------------------
"""Usage: floorplan_regions.py FLOORPLAN.def --region NAME X0 Y0 X1 Y1 ...

Sums, for each region (in um), the area of the floorplan's rows inside it,
less the placement blockages, and prints one table row a region with the
share of all rows. Rows outside every region are reported as the rest.
Exits 1 when the DEF has no rows, a line of its rows or blockages cannot be
read, or two regions overlap.
"""

import argparse
import re
import sys

ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0\s*;")
BLOCK = re.compile(r"^-\s+PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;")


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def read_def(path, site_height):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise ValueError("%s has no UNITS" % path)
    scale = float(units.group(1))
    rows = []
    for line in text.splitlines():
        if line.startswith("ROW "):
            match = ROW.match(line)
            if not match:
                raise ValueError("cannot read row: %s" % line.strip())
            x, y, count, step = (int(value) for value in match.groups())
            rows.append((x / scale, y / scale, (x + count * step) / scale, y / scale + site_height))
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    blocks = []
    for line in (section.group(1).splitlines() if section else []):
        line = line.strip()
        if not line:
            continue
        match = BLOCK.match(line)
        if not match:
            raise ValueError("cannot read blockage: %s" % line)
        blocks.append(tuple(int(value) / scale for value in match.groups()))
    if not rows:
        raise ValueError("%s has no rows" % path)
    return rows, blocks


def free_area(rows, blocks, box):
    area = 0.0
    for row in rows:
        part = (max(row[0], box[0]), max(row[1], box[1]), min(row[2], box[2]), min(row[3], box[3]))
        if part[2] <= part[0] or part[3] <= part[1]:
            continue
        area += (part[2] - part[0]) * (part[3] - part[1])
        area -= sum(overlap(part, block) for block in blocks)
    return area


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip())
    parser.add_argument("def_file")
    parser.add_argument("--region", nargs=5, action="append", required=True,
                        metavar=("NAME", "X0", "Y0", "X1", "Y1"))
    parser.add_argument("--site-height", type=float, default=0.27)
    arguments = parser.parse_args()
    try:
        rows, blocks = read_def(arguments.def_file, arguments.site_height)
    except (OSError, ValueError) as error:
        print("floorplan_regions: FAIL, %s" % error)
        return 1
    regions = [(name, tuple(float(value) for value in box)) for name, *box in arguments.region]
    for index, (name, box) in enumerate(regions):
        for other, other_box in regions[index + 1:]:
            if overlap(box, other_box) > 0:
                print("floorplan_regions: FAIL, regions %s and %s overlap" % (name, other))
                return 1

    total = free_area(rows, blocks, (-1e9, -1e9, 1e9, 1e9))
    print("%-28s %22s %10s %7s" % ("region", "box (um)", "rows um2", "share"))
    counted = 0.0
    for name, box in regions:
        area = free_area(rows, blocks, box)
        counted += area
        print("%-28s %22s %10.1f %6.1f%%" % (name, "%.2f,%.2f-%.2f,%.2f" % box, area, 100.0 * area / total))
    print("%-28s %22s %10.1f %6.1f%%" % ("rest", "", total - counted, 100.0 * (total - counted) / total))
    print("%-28s %22s %10.1f %6.1f%%" % ("all rows", "", total, 100.0))
    return 0


if __name__ == "__main__":
    sys.exit(main())
