#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_offsets.py
# West and east pins at identical offsets
# ----------------------------------------------------------------------------
"""Holds the west and east pins of the final DEF to the pin order file.

Usage: pin_offsets.py [--column] FINAL.def PIN_ORDER.csv

Each west pin must face the east pin of the same order at the same offset
and on the same layer, so that abutted copies connect, and both must stand
where the pin order file says. With --column (release 1.7) the same holds
for the north and south pins, with the offset taken in x: each north pin
faces the south pin of the same order at the same x, on the same layer.
Exits 1 on any difference and when an input is missing or unreadable.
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
    height = (int(die.group(4)) - int(die.group(2))) / scale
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
    return width, height, pins


def read_order(path, edges=("west", "east")):
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    order = {edge: {} for edge in edges}
    for row in csv.DictReader(rows):
        if row["edge"] in order:
            order[row["edge"]][int(row["order"])] = (row["pin"], row["layer"], float(row["offset_um"]))
    if not all(order.values()):
        raise ValueError("%s lists no %s or %s pin" % ((path,) + tuple(edges)))
    return order


def main(arguments):
    column = arguments[:1] == ["--column"]
    if column:
        arguments = arguments[1:]
    if len(arguments) != 2:
        print(__doc__)
        return 1
    first, second = ("north", "south") if column else ("west", "east")
    try:
        width, height, pins = read_def_pins(arguments[0])
        order = read_order(arguments[1], (first, second))
    except (OSError, ValueError, KeyError) as error:
        print("pin_offsets: FAIL, %s" % error)
        return 1

    # Where each edge's pins stand: (offset, across) from a DEF centre
    if column:
        edges = {first: height, second: 0.0}

        def place(x, y):
            return x, y
    else:
        edges = {first: 0.0, second: width}

        def place(x, y):
            return y, x

    problems = []
    if sorted(order[first]) != sorted(order[second]):
        problems.append("the edges list %d and %d pins" % (len(order[first]), len(order[second])))
    for index in sorted(order[first]):
        first_name, first_layer, first_offset = order[first][index]
        second_name, second_layer, second_offset = order[second].get(index, ("", "", None))
        if second_offset is None or abs(first_offset - second_offset) > TOLERANCE_UM or first_layer != second_layer:
            problems.append("order %d: %s %s at %s, %s %s at %s in the pin order file"
                            % (index, first_name, first_layer, first_offset, second_name, second_layer,
                               second_offset))
        for name, layer, offset, edge in ((first_name, first_layer, first_offset, edges[first]),
                                          (second_name, second_layer, second_offset, edges[second])):
            if name not in pins:
                problems.append("%s is not a pin of the DEF" % name)
                continue
            pin_layer, x, y = pins[name]
            found, across = place(x, y)
            if pin_layer != layer or abs(found - offset) > TOLERANCE_UM or abs(across - edge) > 0.25:
                problems.append("%s is %s at (%.3f, %.3f) in the DEF, %s at offset %.3f in the file"
                                % (name, pin_layer, x, y, layer, offset))

    if problems:
        print("pin_offsets: FAIL, %d problems" % len(problems))
        for problem in problems[:20]:
            print("  " + problem)
        return 1
    print("pin_offsets: PASS, %d %s and %s pairs at identical offsets" % (len(order[first]), first, second))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
