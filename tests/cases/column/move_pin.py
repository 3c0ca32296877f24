#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# move_pin.py
# One signal pin moved in a copy of a DEF
# ----------------------------------------------------------------------------
"""Writes a copy of a DEF with one signal pin moved, as a bad check input.

Usage: move_pin.py SOURCE.def OUTPUT.def PIN (--x UM | --dx UM) [--y UM | --dy UM]

Only the pin's placement point changes; its shape, layer and net stay.
Exits 1 when the source is missing or holds the pin other than once,
placed in orientation N.
"""

import argparse
import re
import sys


def main(arguments):
    parser = argparse.ArgumentParser(description="One signal pin moved in a copy of a DEF")
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("pin")
    across = parser.add_mutually_exclusive_group(required=True)
    across.add_argument("--x", type=float)
    across.add_argument("--dx", type=float)
    along = parser.add_mutually_exclusive_group()
    along.add_argument("--y", type=float)
    along.add_argument("--dy", type=float)
    options = parser.parse_args(arguments)

    try:
        with open(options.source) as handle:
            text = handle.read()
    except OSError as error:
        print("move_pin: FAIL, %s" % error)
        return 1
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    section = re.search(r"^PINS \d+ ;.*?^END PINS", text, re.S | re.M)
    if not units or not section:
        print("move_pin: FAIL, %s has no UNITS or PINS" % options.source)
        return 1
    scale = int(units.group(1))

    # The pin's statement, up to its closing semicolon
    entry = re.compile(r"^(\s*-\s+%s\s+\+ NET [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) N\b)"
                       % re.escape(options.pin), re.M | re.S)
    found = list(entry.finditer(section.group(0)))
    if len(found) != 1:
        print("move_pin: FAIL, %s holds pin %s %d times in orientation N" % (options.source, options.pin, len(found)))
        return 1
    match = found[0]
    x, y = int(match.group(2)), int(match.group(3))
    new_x = int(round(options.x * scale)) if options.x is not None else x + int(round(options.dx * scale))
    new_y = y
    if options.y is not None:
        new_y = int(round(options.y * scale))
    elif options.dy is not None:
        new_y = y + int(round(options.dy * scale))

    start = section.start() + match.start()
    end = section.start() + match.end()
    moved = "%s%d %d%s" % (match.group(1), new_x, new_y, match.group(4))
    with open(options.output, "w") as handle:
        handle.write(text[:start] + moved + text[end:])
    print("move_pin: %s from (%.3f, %.3f) to (%.3f, %.3f) um, written to %s"
          % (options.pin, x / scale, y / scale, new_x / scale, new_y / scale, options.output))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
