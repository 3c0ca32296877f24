#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# array_straps.py
# M8 and M9 supply straps across the seams
# ----------------------------------------------------------------------------
"""Holds the supply straps of the final DEF to a row of abutted copies.

Usage: array_straps.py --def FINAL.def [--copies 4] [--shift-um 0]
                       [--shift-y-um 0] [--shift-copy 1] [--column]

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

With --column (release 1.7) the copies stand north to south at a pitch of
the die height, copy 0 to the north. Every M9 strap must run from the
south edge to the north edge, and at each seam the straps of the northern
copy must meet those of the southern one end to end, at the same x and
width. The ring and strobe outputs on the south edge of each copy must
land on the inputs of the same name on the north edge of the copy below:
same layer, same x extent, touching at the seam. The M8 and chip grid
conditions of the row do not apply. A DEF without those pins fails.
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


RING_OUTPUTS = ["strobe_out", "ring_out_valid"] + ["ring_out_data[%d]" % bit for bit in range(8)]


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


def read_ring_pins(path):
    """Shapes of the ring and strobe pins in DEF units, by pin name."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise CheckError("%s has no PINS section" % path)
    wanted = set(RING_OUTPUTS) | set(ring_input(name) for name in RING_OUTPUTS)
    pins = {}
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not name or name.group(1) not in wanted:
            continue
        shape = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shape) != 1 or len(place) != 1 or place[0][2] != "N":
            raise CheckError("%s: pin %s has no single placed shape in orientation N" % (path, name.group(1)))
        layer, x1, y1, x2, y2 = shape[0][0], *(int(value) for value in shape[0][1:])
        x, y = int(place[0][0]), int(place[0][1])
        pins[name.group(1)] = (layer, (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2)))
    missing = sorted(wanted - set(pins))
    if missing:
        raise CheckError("%s has no pin %s" % (path, ", ".join(missing)))
    return pins


def ring_input(name):
    return name.replace("_out", "_in")


def strap_set(segments):
    """Centres, width and pitch of one layer's straps of one net."""
    centres = sorted(set(segment[0] for segment in segments))
    widths = sorted(set(segment[3] for segment in segments))
    steps = sorted(set(second - first for first, second in zip(centres, centres[1:])))
    return centres, widths, steps


def print_strap_sets(straps, units, die_x0, die_y0, problems):
    """Table of the strap sets; returns the pitch of each, None if uneven."""
    def um(value):
        return value / float(units)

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
    return pitches


def finish(problems, passed):
    if problems:
        print("array_straps: FAIL, %d problems" % len(problems))
        for problem in problems[:LISTED_PROBLEMS]:
            print("  " + problem)
        if len(problems) > LISTED_PROBLEMS:
            print("  and %d more" % (len(problems) - LISTED_PROBLEMS))
        return 1
    print("array_straps: PASS, " + passed)
    return 0


def check_column(options, units, die, straps, pins):
    """North to south column: M9 straps end to end and the ring pins landing."""
    def um(value):
        return value / float(units)

    die_x0, die_y0, die_x1, die_y1 = die
    height = die_y1 - die_y0
    shift = (int(round(options.shift_um * units)), int(round(options.shift_y_um * units)))
    origins = [(0, (options.copies - 1 - index) * height) for index in range(options.copies)]
    origins[options.shift_copy] = (origins[options.shift_copy][0] + shift[0],
                                   origins[options.shift_copy][1] + shift[1])
    problems = []
    print_strap_sets(straps, units, die_x0, die_y0, problems)

    # ----------------------------------------------------------------------
    # M9 from edge to edge
    # ----------------------------------------------------------------------

    # A strap may come in pieces; together they must cover the die's height.
    runs = {}
    for net in NETS:
        for x, y1, y2, strap_width in straps[("M9", net)]:
            runs.setdefault((net, x, strap_width), []).append((y1, y2))
    whole = set()
    for key, pieces in sorted(runs.items()):
        reach = die_y0
        for y1, y2 in sorted(pieces):
            if y1 > reach:
                break
            reach = max(reach, y2)
        if min(y1 for y1, _ in pieces) <= die_y0 and reach >= die_y1:
            whole.add(key)
        else:
            problems.append("M9 %s strap at x %.3f does not run from the south edge to the north edge"
                            % (key[0], um(key[1] - die_x0)))
    print("M9 edges: %d of %d straps run from the south edge to the north edge" % (len(whole), len(runs)))

    # ----------------------------------------------------------------------
    # M9 across each seam
    # ----------------------------------------------------------------------

    south_ends = set(key for key, pieces in runs.items() if min(y1 for y1, _ in pieces) <= die_y0)
    north_ends = set(key for key, pieces in runs.items() if max(y2 for _, y2 in pieces) >= die_y1)
    for seam in range(1, options.copies):
        (north_x, north_y), (south_x, south_y) = origins[seam - 1], origins[seam]
        above = set((net, x + north_x, strap_width) for net, x, strap_width in south_ends)
        below = set((net, x + south_x, strap_width) for net, x, strap_width in north_ends)
        step = (die_y0 + north_y) - (die_y1 + south_y)
        print("M9 seam %d: %d of %d straps meet at the same x and width, ends %s"
              % (seam, len(above & below), len(above | below),
                 "touching" if step == 0 else "%.3f um %s" % (um(abs(step)), "apart" if step > 0 else "overlapping")))
        for alone, copy, other in ((above - below, seam - 1, seam), (below - above, seam, seam - 1)):
            for net in NETS:
                places = sorted(x for name, x, _ in alone if name == net)
                if places:
                    problems.append("M9 seam %d: %d %s straps of copy %d meet no strap of copy %d, "
                                    "the first at x %.3f" % (seam, len(places), net, copy, other, um(places[0])))
        if step != 0 and above & below:
            problems.append("M9 seam %d: the straps of copies %d and %d %s by %.3f um"
                            % (seam, seam - 1, seam, "miss each other" if step > 0 else "overlap", um(abs(step))))

    # ----------------------------------------------------------------------
    # Ring and strobe pins across each seam
    # ----------------------------------------------------------------------

    for seam in range(1, options.copies):
        (north_x, north_y), (south_x, south_y) = origins[seam - 1], origins[seam]
        landed = 0
        for output in RING_OUTPUTS:
            out_layer, (a1, b1, a2, b2) = pins[output]
            in_layer, (c1, d1, c2, d2) = pins[ring_input(output)]
            out_box = (a1 + north_x, b1 + north_y, a2 + north_x, b2 + north_y)
            in_box = (c1 + south_x, d1 + south_y, c2 + south_x, d2 + south_y)
            if out_layer == in_layer and out_box[0] == in_box[0] and out_box[2] == in_box[2] \
                    and out_box[1] == in_box[3]:
                landed += 1
                continue
            problems.append("pins seam %d: %s of copy %d (%s, x %.3f to %.3f, y %.3f) does not land on "
                            "%s of copy %d (%s, x %.3f to %.3f, y %.3f)"
                            % (seam, output, seam - 1, out_layer, um(out_box[0]), um(out_box[2]), um(out_box[1]),
                               ring_input(output), seam, in_layer, um(in_box[0]), um(in_box[2]), um(in_box[3])))
        print("pins seam %d: %d of %d ring and strobe outputs of copy %d land on the inputs of copy %d"
              % (seam, landed, len(RING_OUTPUTS), seam - 1, seam))

    return finish(problems, "M9 straps meet and %d ring and strobe pins land across %d seams of the column"
                  % (len(RING_OUTPUTS), options.copies - 1))


def main(arguments):
    parser = argparse.ArgumentParser(description="M8 and M9 supply straps across the seams")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--shift-um", type=float, default=0.0)
    parser.add_argument("--shift-y-um", type=float, default=0.0)
    parser.add_argument("--shift-copy", type=int, default=1)
    parser.add_argument("--column", action="store_true")
    options = parser.parse_args(arguments)

    try:
        if options.copies < 2 or not 0 <= options.shift_copy < options.copies:
            raise CheckError("%d copies with copy %d shifted make no %s"
                             % (options.copies, options.shift_copy, "column" if options.column else "row"))
        units, (die_x0, die_y0, die_x1, die_y1), straps = read_def(options.def_file)
        pins = read_ring_pins(options.def_file) if options.column else None
    except (OSError, CheckError) as error:
        print("array_straps: FAIL, %s" % error)
        return 1
    if options.column:
        return check_column(options, units, (die_x0, die_y0, die_x1, die_y1), straps, pins)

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

    pitches = print_strap_sets(straps, units, die_x0, die_y0, problems)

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

    return finish(problems, "M8 and M9 straps line up across %d seams" % (options.copies - 1))


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
