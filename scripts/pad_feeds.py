#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pad_feeds.py
# Feed points where the chip's Pad straps cross M9
# ----------------------------------------------------------------------------
"""Usage: pad_feeds.py write --def FLOORPLAN.def [--pitch 40.5 --vdd 10.125 --vss 30.375]
       pad_feeds.py check --def FINAL.def --config LEVEL.toml [same options]

The chip's Pad straps of each net run east to west at the pitch, the
first centred at the net's offset from the die's south edge. Each crosses
every M9 strap of its net, and a V9 cut joins them there. `write` prints
the [power] sources of those crossings, one point a crossing on the M9
strap's centre line, as TOML lines for the level's configuration. `check`
compares the configuration's sources with the crossings of a DEF, point
for point.

Exits 1 when the DEF has no M9 straps of a net, a strap does not span a
Pad strap's y, a supply wire on M9 cannot be read, or the configuration's
sources differ from the crossings.
"""

import argparse
import re
import sys
import tomllib

NETS = ("VDD", "VSS")
WIRE = re.compile(r"^(?:\+\s*(?:ROUTED|FIXED)|NEW)\s+M9\s+(\d+)\s+\+\s*SHAPE\s+STRIPE\s+"
                  r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)\s*$")


class FeedError(Exception):
    pass


def read_straps(path):
    """Centre x and y span of each net's vertical M9 straps, in um."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not units or not die or not section:
        raise FeedError("%s has no UNITS, DIEAREA or SPECIALNETS" % path)
    scale = float(units.group(1))
    straps = {net: [] for net in NETS}
    for statement in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name or name.group(1) not in NETS:
            continue
        for line in statement.splitlines():
            line = line.strip()
            if not re.search(r"\bM9\b", line) or "STRIPE" not in line:
                continue
            wire = WIRE.match(line)
            if not wire:
                raise FeedError("cannot read M9 wire of %s: %s" % (name.group(1), line))
            x0, y0 = int(wire.group(2)), int(wire.group(3))
            x1 = x0 if wire.group(4) == "*" else int(wire.group(4))
            y1 = y0 if wire.group(5) == "*" else int(wire.group(5))
            if x0 != x1:
                continue
            straps[name.group(1)].append((x0 / scale, min(y0, y1) / scale, max(y0, y1) / scale))
    die_height = (int(die.group(4)) - int(die.group(2))) / scale
    for net in NETS:
        if not straps[net]:
            raise FeedError("%s has no M9 straps of %s" % (path, net))
    return straps, die_height


def crossings(straps, die_height, pitch, offsets):
    points = {}
    for net in NETS:
        rows = []
        y = offsets[net]
        while y < die_height:
            rows.append(round(y, 4))
            y += pitch
        net_points = []
        for x, y0, y1 in sorted(set(straps[net])):
            for y in rows:
                if not y0 <= y <= y1:
                    raise FeedError("%s strap at x %.3f um spans %.3f to %.3f um, not the Pad strap at %.3f um"
                                    % (net, x, y0, y1, y))
                net_points.append(("M9", round(x, 4), y))
        points[net] = net_points
    return points


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip())
    parser.add_argument("action", choices=("write", "check"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config")
    parser.add_argument("--pitch", type=float, default=40.5)
    parser.add_argument("--vdd", type=float, default=10.125)
    parser.add_argument("--vss", type=float, default=30.375)
    arguments = parser.parse_args()
    try:
        straps, die_height = read_straps(arguments.def_file)
        points = crossings(straps, die_height, arguments.pitch, {"VDD": arguments.vdd, "VSS": arguments.vss})
        if arguments.action == "write":
            for net in NETS:
                print("sources.%s = [" % net)
                for layer, x, y in points[net]:
                    print('    ["%s", %.3f, %.3f],' % (layer, x, y))
                print("]")
            return 0
        if not arguments.config:
            raise FeedError("check needs --config")
        with open(arguments.config, "rb") as handle:
            config = tomllib.load(handle)
        sources = config.get("power", {}).get("sources", {})
        status = 0
        for net in NETS:
            given = sorted((layer, round(float(x), 3), round(float(y), 3)) for layer, x, y in sources.get(net, []))
            built = sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in points[net])
            if given != built:
                missing = sorted(set(built) - set(given))
                extra = sorted(set(given) - set(built))
                print("pad_feeds: FAIL, %s has %d sources, the crossings are %d (%d missing, %d not on a crossing%s)"
                      % (net, len(given), len(built), len(missing), len(extra),
                         ", first %s" % str((missing + extra)[0]) if missing or extra else ""))
                status = 1
            else:
                xs = sorted({x for _, x, _ in built})
                ys = sorted({y for _, _, y in built})
                print("pad_feeds: %s fed at %d crossings, %d M9 straps (x %.3f to %.3f um) by %d Pad straps (y %s um)"
                      % (net, len(built), len(xs), xs[0], xs[-1], len(ys), ", ".join("%.3f" % y for y in ys)))
        return status
    except (OSError, FeedError, tomllib.TOMLDecodeError, ValueError, TypeError) as error:
        print("pad_feeds: FAIL, %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
