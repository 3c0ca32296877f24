#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# core_utilization.py
# Routed core utilization against the outline
# ----------------------------------------------------------------------------
"""Holds the final DEF to the outline that the floorplan was made from.

Usage: core_utilization.py FINAL.def OUTLINE.tcl [--cap PERCENT]

The die and the core must be the outline's. Utilization counts standard
cells, taps and SRAMs over the core, without fillers and decap cells, and
must stay under the cap that leaves room for an ECO: 65% unless --cap names
a level's own (the compact derivative's). Exits 1 on any failure
and when an input is missing or unreadable.
"""

import os
import re
import sys

UTILIZATION_CAP = 65.0
TOLERANCE_UM = 0.001

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEFS = ["asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")]
LEFS += [name + ".lef" for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeram7_64x28")]
FILL = re.compile(r"^(FILLER|DECAP)")


def read(path):
    with open(path) as handle:
        return handle.read()


def master_areas():
    areas = {}
    for name in LEFS:
        master = None
        for line in read(os.path.join(PLATFORM, name)).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                areas[master] = float(words[1]) * float(words[3])
    return areas


def read_outline(path):
    values = dict(re.findall(r"^set (\w+)\s+([\d.]+)", read(path), re.M))
    names = ("die_width", "die_height", "core_margin_x", "core_margin_y", "core_width", "core_height", "utilization")
    missing = [name for name in names if name not in values]
    if missing:
        raise ValueError("%s does not set %s" % (path, ", ".join(missing)))
    return {name: float(values[name]) for name in names}


def main(arguments):
    cap = UTILIZATION_CAP
    if len(arguments) == 4 and arguments[2] == "--cap":
        try:
            cap = float(arguments[3])
        except ValueError:
            print("core_utilization: FAIL, --cap takes a number, not %s" % arguments[3])
            return 1
        arguments = arguments[:2]
    if len(arguments) != 2:
        print(__doc__)
        return 1
    try:
        text = read(arguments[0])
        outline = read_outline(arguments[1])
        areas = master_areas()
        scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) / scale for value in
               re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        rows = [(int(x) / scale, int(y) / scale, int(count) * int(step) / scale) for x, y, count, step in
                re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
        masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section, re.M)
        if not rows or not masters:
            raise ValueError("%s has no rows or no components" % arguments[0])
        unknown = sorted({master for master in masters if master not in areas})
        if unknown:
            raise ValueError("no LEF size for %s" % ", ".join(unknown[:5]))
    except (OSError, ValueError, AttributeError) as error:
        print("core_utilization: FAIL, %s" % error)
        return 1

    core = (min(x for x, _, _ in rows), min(y for _, y, _ in rows),
            max(x + width for x, _, width in rows), max(y for _, y, _ in rows) + 0.27)
    planned_die = (0.0, 0.0, outline["die_width"], outline["die_height"])
    planned_core = (outline["core_margin_x"], outline["core_margin_y"],
                    outline["core_margin_x"] + outline["core_width"], outline["core_margin_y"] + outline["core_height"])
    problems = []
    if any(abs(a - b) > TOLERANCE_UM for a, b in zip(die, planned_die)):
        problems.append("die %s, outline %s" % (die, planned_die))
    if any(abs(a - b) > TOLERANCE_UM for a, b in zip(core, planned_core)):
        problems.append("core %s, outline %s" % (tuple(round(v, 3) for v in core), planned_core))

    used = sum(areas[master] for master in masters if not FILL.match(master))
    utilization = 100.0 * used / (outline["core_width"] * outline["core_height"])
    if utilization > cap:
        problems.append("utilization %.1f%% over the cap of %.0f%%" % (utilization, cap))

    verdict = "FAIL" if problems else "PASS"
    print("core_utilization: %s, %.1f%% of the %.2f x %.2f um core (outline %.1f%%, cap %.0f%%)%s"
          % (verdict, utilization, outline["core_width"], outline["core_height"], 100 * outline["utilization"],
             cap, "; " + "; ".join(problems) if problems else ""))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
