#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_summary.py
# Cells, flops and area by top-level unit
# ----------------------------------------------------------------------------
"""Usage: unit_summary.py NETLIST OUTPUT.json

A unit is the instance of the top that holds a cell (u_ingest, u_lane0, ...);
generate blocks in front of it stay in its name. Cells of the top itself go
under "top".
"""

import json
import re
import sys

import netlist

THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def unit_of(name):
    parts = name.split(".")[:-1]
    for index, part in enumerate(parts):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return "top"


def main():
    if len(sys.argv) != 3:
        netlist.fail(__doc__.strip())
    netlist_path, output_path = sys.argv[1:]

    sizes = netlist.read_sizes(netlist.CELL_LEFS + netlist.MACRO_LEFS)
    macro_names = set(netlist.read_sizes(netlist.MACRO_LEFS))
    units = {}
    total = {"cells": 0, "flops": 0, "clock_gates": 0, "macros": 0, "area_um2": 0.0,
             "threshold": {"L": 0, "R": 0, "SL": 0}}
    for master, name in netlist.read_instances(netlist_path):
        if master not in sizes:
            netlist.fail("no LEF size for %s (%s)" % (master, name))
        unit = units.setdefault(unit_of(name), {"cells": 0, "flops": 0, "clock_gates": 0,
                                                "macros": 0, "area_um2": 0.0})
        area = sizes[master][0] * sizes[master][1]
        for counts in (unit, total):
            counts["area_um2"] += area
            if master in macro_names:
                counts["macros"] += 1
                continue
            counts["cells"] += 1
            if netlist.FLOP.match(master):
                counts["flops"] += 1
            if master.startswith("ICG"):
                counts["clock_gates"] += 1
        threshold = THRESHOLD.search(master)
        if threshold:
            total["threshold"][threshold.group(1)] += 1

    for counts in list(units.values()) + [total]:
        counts["area_um2"] = round(counts["area_um2"], 3)
    total["slvt_share"] = round(total["threshold"]["SL"] / max(total["cells"], 1), 4)
    summary = {"netlist": netlist_path, "total": total,
               "units": dict(sorted(units.items()))}
    with open(output_path, "w") as handle:
        json.dump(summary, handle, indent=2)
        handle.write("\n")

    print("%-28s %8s %8s %6s %10s" % ("unit", "cells", "flops", "gates", "area_um2"))
    for name, counts in summary["units"].items():
        print("%-28s %8d %8d %6d %10.1f" % (name, counts["cells"], counts["flops"],
                                             counts["clock_gates"], counts["area_um2"]))
    print("%-28s %8d %8d %6d %10.1f" % ("total", total["cells"], total["flops"],
                                         total["clock_gates"], total["area_um2"]))
    print("threshold mix: LVT %d, RVT %d, SLVT %d (%.1f%%)" % (
        total["threshold"]["L"], total["threshold"]["R"], total["threshold"]["SL"],
        100 * total["slvt_share"]))


if __name__ == "__main__":
    main()
