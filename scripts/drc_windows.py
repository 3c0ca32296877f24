#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_windows.py
# Sign-off DRC windows that hold a change's new shapes
# ----------------------------------------------------------------------------
"""Tells which new shapes of a metal-only change the sampled DRC runs drew.

Usage: drc_windows.py --start START.def --final FINAL.def --nets NETS.txt
                      --runs OUT1 [OUT2 ...] [--report REPORT.txt]

The sign-off DRC deck runs on a sample of the die's windows, each written
as drc/windowN.gds in the run's folder. A window's extent is taken as the
bounding box of its V1 cuts, which the clip keeps only inside the window
and its halo. Every wire, via and patch of the listed nets that the final
DEF has and the start DEF lacks must lie wholly inside the windows drawn
by the runs, whose decks must have passed; a long wire may span windows. The script prints, per run, the windows that hold
new shapes, and exits 1 if a new shape lies in no drawn window, if a run
folder lacks its windows or report, or if an input can't be read.

Runs under a Python with the klayout module ($PYTHON_EXE).
"""

import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import metal_eco  # noqa: E402

import klayout.db as kdb  # noqa: E402

CUT_LAYER = (21, 0)  # V1 in the platform's GDS map


def fail(message):
    sys.stderr.write("drc_windows: error: %s\n" % message)
    sys.exit(1)


def new_shapes(start, final, nets):
    """(net, layer, box in um) of every shape that the final DEF adds."""
    geometry = metal_eco.Geometry(final)
    shapes = []
    for net in nets:
        old_items = set()
        if net in start.net_spans():
            begin, end = start.net_entry(net)
            old_items = {metal_eco.normal(item) for item in metal_eco.split_entry(start.text[begin:end])[3]}
        begin, end = final.net_entry(net)
        for item in metal_eco.split_entry(final.text[begin:end])[3]:
            if metal_eco.normal(item) in old_items:
                continue
            for layer, (x1, y1, x2, y2) in geometry.shapes(item):
                shapes.append((net, layer, (x1 / 1000.0, y1 / 1000.0, x2 / 1000.0, y2 / 1000.0)))
    return shapes


def windows_of(run):
    """Extent of each window that the run's deck drew, in um."""
    report = os.path.join(run, "report.json")
    if not os.path.isfile(report):
        fail("%s has no report.json" % run)
    with open(report) as handle:
        checks = json.load(handle)["checks"]
    if checks.get("drc", {}).get("status") != "pass":
        fail("the drc check of %s did not pass" % run)
    files = glob.glob(os.path.join(run, "drc", "window*.gds"))
    if not files:
        fail("%s has no drc windows" % run)
    windows = {}
    for path in files:
        layout = kdb.Layout()
        layout.read(path)
        index = layout.find_layer(*CUT_LAYER)
        if index is None:
            continue
        box = layout.top_cell().dbbox_per_layer(index)
        if not box.empty():
            number = int(re.search(r"window(\d+)\.gds$", path).group(1))
            windows[number] = (box.left, box.bottom, box.right, box.top)
    if not windows:
        fail("no window of %s holds V1 cuts" % run)
    return windows


def region_of(boxes):
    region = kdb.Region()
    for x1, y1, x2, y2 in boxes:
        region.insert(kdb.Box(round(x1 * 1000), round(y1 * 1000), round(x2 * 1000), round(y2 * 1000)))
    return region.merged()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--report")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.nets):
        fail("missing file %s" % arguments.nets)
    with open(arguments.nets) as handle:
        nets = [line.strip() for line in handle if line.strip()]
    if not nets:
        fail("no net in %s" % arguments.nets)
    shapes = new_shapes(metal_eco.Def(arguments.start), metal_eco.Def(arguments.final), nets)
    if not shapes:
        fail("the final DEF adds no shape on the listed nets")

    lines = ["drc_windows: %d new shapes on %d nets" % (len(shapes), len(nets))]
    drawn = []
    for run in arguments.runs:
        windows = windows_of(run)
        drawn.extend(windows.values())
        holding = {}
        for index, (_, _, box) in enumerate(shapes):
            for number, window in windows.items():
                if box[0] < window[2] and window[0] < box[2] and box[1] < window[3] and window[1] < box[3]:
                    holding.setdefault(number, []).append(index)
        lines.append("%s: %d windows drawn, %d hold new shapes: %s" % (
            run, len(windows), len(holding),
            " ".join("window%d (%d shapes, %.1f-%.1f x %.1f-%.1f um)" % (
                number, len(found), windows[number][0], windows[number][2], windows[number][1], windows[number][3])
                for number, found in sorted(holding.items())) or "none"))
    cover = region_of(drawn)
    missing = [shape for shape in shapes if not (region_of([shape[2]]) - cover).is_empty()]
    lines.append("drc_windows: %d of %d new shapes lie in a drawn window" % (len(shapes) - len(missing), len(shapes)))
    for net, layer, box in missing[:20]:
        lines.append("  not drawn: %s %s (%.3f, %.3f) - (%.3f, %.3f)" % (net, layer, *box))
    lines.append("drc_windows: %s" % ("PASS" if not missing else "FAIL, %d shapes in no drawn window" % len(missing)))
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text + "\n")
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
