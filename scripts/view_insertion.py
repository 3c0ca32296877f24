#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# view_insertion.py
# Clock insertion delay of the timing models
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def fail(message):
    print("view_insertion: FAIL, " + message)
    sys.exit(1)


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def interpolate(axis, values, point):
    if len(axis) != len(values) or len(axis) < 2:
        fail("table of %d points on an axis of %d" % (len(values), len(axis)))
    for index in range(len(axis) - 1):
        if axis[index] <= point <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            share = (point - low) / (high - low)
            return values[index] + share * (values[index + 1] - values[index])
    fail("no segment for %g" % point)


def insertion(path, clock, slew):
    text = open(path).read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body)
        if index:
            templates[name] = numbers(index.group(1))
    pin = re.search(r"pin\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(clock), text)
    if not pin:
        fail("%s has no pin %s" % (path, clock))
    body = text[pin.end():]
    result = {}
    for kind in ("min", "max"):
        found = re.search(r"timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{"
                          r"\s*values\s*\(\s*\"([^\"]*)\"" % kind, body)
        if not found:
            fail("%s: no %s_clock_tree_path rise table on %s" % (path, kind, clock))
        template, values = found.group(1), numbers(found.group(2))
        if template not in templates:
            fail("%s: template %s has no index_1" % (path, template))
        result[kind] = interpolate(templates[template], values, slew)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("libs", nargs="+", help="timing models, one a corner")
    parser.add_argument("--slew-ps", type=float, default=20.0)
    args = parser.parse_args()
    print("%-36s %-9s %8s %8s" % ("view", "clock", "min", "max"))
    for path in args.libs:
        for clock in ("core_clk", "ring_clk"):
            figures = insertion(path, clock, args.slew_ps)
            print("%-36s %-9s %8.1f %8.1f" % (path, clock, figures["min"], figures["max"]))


if __name__ == "__main__":
    main()
