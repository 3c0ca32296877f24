#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# array_straps.py
# M8 and M9 supply straps across the seams
# ----------------------------------------------------------------------------
"""Holds the supply straps of the final DEF to a row of abutted copies.

Usage: array_straps.py --def FINAL.def [--copies 4] [--shift-um 0]
                       [--shift-y-um 0] [--shift-copy 1]

The copies stand at a pitch of the die width, and the shifts move one of
them, as in scripts/array_check.py. The M8 straps (horizontal) of VDD and
VSS nearest the east edge of a copy must find straps of the same net and
width at the same y nearest the west edge of the next copy. The M9 straps
(vertical) of each net must keep their pitch across every seam, so that a
chip grid of that pitch and offset lands on every copy. The width, pitch
and offset of each set of straps are printed, with the offsets taken from
the die's lower-left corner.

Exits 1 when a condition fails, and when the DEF is missing, has no straps
of either net, or holds a supply wire on M8 or M9 that cannot be read.
"""

import argparse
import re
import sys

NETS = ("VDD", "VSS")
LAYERS = {"M8": "horizontal", "M9": "vertical"}
LISTED_PROBLEMS = 20
POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"
WIRE = re.compile(r"^(?:\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|NEW)\s+(\S+)\s+(\d+)"
                  r"((?:\s+\+\s*(?:SHAPE|STYLE|MASK)\s+\S+)*)\s+((?:%s\s*)+)(\S+)?\s*$" % POINT)


class CheckError(Exception):
    pass


def read_def(path):
    """Die area and the M8 and M9 straps of VDD and VSS, in DEF units."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not units or not die or not section:
        raise CheckError("%s has no UNITS, rectangular DIEAREA or SPECIALNETS" % path)

    straps = {(layer, net): [] for layer in LAYERS for net in NETS}
    for statement in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name or name.group(1) not in NETS:
            continue
        net = name.group(1)
        for line in statement.splitlines():
            line = line.strip()
            wire = WIRE.match(line)
            if not wire:
                if re.search(r"\b(M8|M9)\b", line):
                    raise CheckError("%s: %s wiring not understood: %s" % (path, net, line))
                continue
            layer, width, options, points = wire.group(1), int(wire.group(2)), wire.group(3), wire.group(4)
            if layer not in LAYERS or "STRIPE" not in options.split() or width == 0:
                continue
            coordinates = re.findall(POINT, points)
            if len(coordinates) != 2:
                raise CheckError("%s: %s %s strap with %d points: %s" % (path, net, layer, len(coordinates), line))
            (x1, y1), (x2, y2) = coordinates
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2 = (int(value) for value in (x1, y1, x2, y2))
            if LAYERS[layer] == "horizontal" and y1 == y2 and x1 != x2:
                straps[(layer, net)].append((y1, min(x1, x2), max(x1, x2), width))
            elif LAYERS[layer] == "vertical" and x1 == x2 and y1 != y2:
                straps[(layer, net)].append((x1, min(y1, y2), max(y1, y2), width))
            else:
                raise CheckError("%s: %s %s strap is not %s: %s" % (path, net, layer, LAYERS[layer], line))

    for key, found in straps.items():
        if not found:
            raise CheckError("%s has no %s straps of %s" % (path, key[0], key[1]))
    return int(units.group(1)), [int(value) for value in die.groups()], straps


def strap_set(segments):
    """Centres, width and pitch of one layer's straps of one net."""
    centres = sorted(set(segment[0] for segment in segments))
    widths = sorted(set(segment[3] for segment in segments))
    steps = sorted(set(second - first for first, second in zip(centres, centres[1:])))
    return centres, widths, steps


def main(arguments):
    parser = argparse.ArgumentParser(description="M8 and M9 supply straps across the seams")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--shift-um", type=float, default=0.0)
    parser.add_argument("--shift-y-um", type=float, default=0.0)
    parser.add_argument("--shift-copy", type=int, default=1)
    options = parser.parse_args(arguments)

    try:
        if options.copies < 2 or not 0 <= options.shift_copy < options.copies:
            raise CheckError("%d copies with copy %d shifted make no row" % (options.copies, options.shift_copy))
        units, (die_x0, die_y0, die_x1, die_y1), straps = read_def(options.def_file)
    except (OSError, CheckError) as error:
        print("array_straps: FAIL, %s" % error)
        return 1

    def um(value):
        return value / float(units)

    width = die_x1 - die_x0
    shift = (int(round(options.shift_um * units)), int(round(options.shift_y_um * units)))
    origins = [(index * width + shift[0], shift[1]) if index == options.shift_copy else (index * width, 0)
               for index in range(options.copies)]
    problems = []

    # ----------------------------------------------------------------------
    # Strap sets for the integration notes
    # ----------------------------------------------------------------------

    print("array_straps: offsets are strap centres from the die's lower-left corner, in um")
    print("%-5s %-4s %-10s %6s %8s %8s %6s" % ("layer", "net", "direction", "width", "pitch", "offset", "count"))
    pitches = {}
    for (layer, net), segments in sorted(straps.items()):
        centres, widths, steps = strap_set(segments)
        origin = die_y0 if LAYERS[layer] == "horizontal" else die_x0
        pitch = steps[0] if len(steps) == 1 else None
        pitches[(layer, net)] = pitch
        print("%-5s %-4s %-10s %6s %8s %8.3f %6d"
              % (layer, net, LAYERS[layer], "/".join("%.3f" % um(value) for value in widths),
                 "%.3f" % um(pitch) if pitch else "uneven", um(centres[0] - origin), len(centres)))
        if len(widths) != 1:
            problems.append("%s straps of %s have %d widths" % (layer, net, len(widths)))
        if len(centres) > 1 and pitch is None:
            problems.append("%s straps of %s are spaced %s um apart, not at one pitch"
                            % (layer, net, ", ".join("%.3f" % um(step) for step in steps)))

    # ----------------------------------------------------------------------
    # M8 across each seam
    # ----------------------------------------------------------------------

    # The strap of a net at a y may be broken under the SRAMs, so each copy
    # meets its neighbour with the segments nearest its east and west edges.
    # The gap between them is left for the chip's grid to bridge.
    east_ends, west_ends = {}, {}
    for net in NETS:
        for y, x1, x2, strap_width in straps[("M8", net)]:
            key = (net, y - die_y0, strap_width)
            east_ends[key] = max(east_ends.get(key, x2), x2)
            west_ends[key] = min(west_ends.get(key, x1), x1)
    for seam in range(1, options.copies):
        (west_x, west_y), (east_x, east_y) = origins[seam - 1], origins[seam]
        west_side = set((net, y + west_y, strap_width) for net, y, strap_width in east_ends)
        east_side = set((net, y + east_y, strap_width) for net, y, strap_width in west_ends)
        gaps = [east_x + west_ends[key] - west_x - east_ends[key] for key in east_ends]
        print("M8 seam %d: %d of %d straps continue at the same y, gaps across the seam %.3f to %.3f um"
              % (seam, len(west_side & east_side), len(west_side | east_side), um(min(gaps)), um(max(gaps))))
        for net, y, strap_width in sorted(west_side ^ east_side):
            problems.append("M8 seam %d: %s strap at y %.3f has no partner across the seam" % (seam, net, um(y)))

    # ----------------------------------------------------------------------
    # M9 across each seam and the chip grid
    # ----------------------------------------------------------------------

    # The chip grid of a net starts at that net's first strap in copy 0 and
    # steps at the macro's pitch. Every copy's straps must fall on it.
    for seam in range(1, options.copies):
        west = max((x + origins[seam - 1][0], net) for net in NETS for x, _, _, _ in straps[("M9", net)])
        east = min((x + origins[seam][0], net) for net in NETS for x, _, _, _ in straps[("M9", net)])
        inside = sorted(set(x for net in NETS for x, _, _, _ in straps[("M9", net)]))
        spacing = sorted(set(second - first for first, second in zip(inside, inside[1:])))
        print("M9 seam %d: %s at %.3f and %s at %.3f are %.3f um apart, straps inside a copy %s um"
              % (seam, west[1], um(west[0]), east[1], um(east[0]), um(east[0] - west[0]),
                 "/".join("%.3f" % um(value) for value in spacing)))
    for net in NETS:
        pitch = pitches[("M9", net)]
        if pitch is None:
            continue
        centres = sorted(set(x for x, _, _, _ in straps[("M9", net)]))
        others = sorted(set(x for other in NETS if other != net for x, _, _, _ in straps[("M9", other)]))
        for copy in range(1, options.copies):
            error = (origins[copy][0] - origins[0][0]) % pitch
            error = error - pitch if error > pitch // 2 else error
            if error == 0:
                print("M9 copy %d: the %s grid of pitch %.3f lands on every strap" % (copy, net, um(pitch)))
                continue
            distance = (centres[0] - error - others[0]) % pitch
            problems.append("M9 copy %d: the %s grid of pitch %.3f from copy 0 is %+.3f um off its %s straps, "
                            "%.3f um from the centre of a %s strap"
                            % (copy, net, um(pitch), um(-error), net, um(min(distance, pitch - distance)),
                               "/".join(other for other in NETS if other != net)))

    if problems:
        print("array_straps: FAIL, %d problems" % len(problems))
        for problem in problems[:LISTED_PROBLEMS]:
            print("  " + problem)
        if len(problems) > LISTED_PROBLEMS:
            print("  and %d more" % (len(problems) - LISTED_PROBLEMS))
        return 1
    print("array_straps: PASS, M8 and M9 straps line up across %d seams" % (options.copies - 1))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
