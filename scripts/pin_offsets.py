#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_offsets.py
# West and east pins at identical offsets
# ----------------------------------------------------------------------------
"""Holds the west and east pins of the final DEF to the pin order file.

Usage: pin_offsets.py FINAL.def PIN_ORDER.csv

Each west pin must face the east pin of the same order at the same offset
and on the same layer, so that abutted copies connect, and both must stand
where the pin order file says. Exits 1 on any difference and when an input
is missing or unreadable.
"""

import csv
import re
import sys

TOLERANCE_UM = 0.0005


def read_def_pins(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        raise ValueError("%s has no UNITS, DIEAREA or PINS" % path)
    scale = float(units.group(1))
    width = (int(die.group(3)) - int(die.group(1))) / scale
    pins = {}
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\b", entry)
        if not name or "+ SPECIAL" in entry:
            continue
        if not shape or not place:
            raise ValueError("pin %s has no single placed shape in orientation N" % name.group(1))
        x = (int(place.group(1)) + (int(shape.group(2)) + int(shape.group(4))) / 2.0) / scale
        y = (int(place.group(2)) + (int(shape.group(3)) + int(shape.group(5))) / 2.0) / scale
        pins[name.group(1)] = (shape.group(1), x, y)
    return width, pins


def read_order(path):
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    order = {"west": {}, "east": {}}
    for row in csv.DictReader(rows):
        if row["edge"] in order:
            order[row["edge"]][int(row["order"])] = (row["pin"], row["layer"], float(row["offset_um"]))
    if not order["west"] or not order["east"]:
        raise ValueError("%s lists no west or east pin" % path)
    return order


def main(arguments):
    if len(arguments) != 2:
        print(__doc__)
        return 1
    try:
        width, pins = read_def_pins(arguments[0])
        order = read_order(arguments[1])
    except (OSError, ValueError, KeyError) as error:
        print("pin_offsets: FAIL, %s" % error)
        return 1

    problems = []
    if sorted(order["west"]) != sorted(order["east"]):
        problems.append("the edges list %d and %d pins" % (len(order["west"]), len(order["east"])))
    for index in sorted(order["west"]):
        west_name, west_layer, west_offset = order["west"][index]
        east_name, east_layer, east_offset = order["east"].get(index, ("", "", None))
        if east_offset is None or abs(west_offset - east_offset) > TOLERANCE_UM or west_layer != east_layer:
            problems.append("order %d: %s %s at %s, %s %s at %s in the pin order file"
                            % (index, west_name, west_layer, west_offset, east_name, east_layer, east_offset))
        for name, layer, offset, edge_x in ((west_name, west_layer, west_offset, 0.0),
                                            (east_name, east_layer, east_offset, width)):
            if name not in pins:
                problems.append("%s is not a pin of the DEF" % name)
                continue
            pin_layer, x, y = pins[name]
            if pin_layer != layer or abs(y - offset) > TOLERANCE_UM or abs(x - edge_x) > 0.25:
                problems.append("%s is %s at (%.3f, %.3f) in the DEF, %s at offset %.3f in the file"
                                % (name, pin_layer, x, y, layer, offset))

    if problems:
        print("pin_offsets: FAIL, %d problems" % len(problems))
        for problem in problems[:20]:
            print("  " + problem)
        return 1
    print("pin_offsets: PASS, %d west and east pairs at identical offsets" % len(order["west"]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
