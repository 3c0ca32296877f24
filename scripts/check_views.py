#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py
# Liberty views against the routed macro, port by port
# ----------------------------------------------------------------------------
"""Compares the port figures of the routed macro with those of its views.

Usage: check_views.py --work DIR [--corners ss tt ff] [--tolerance PS]

DIR holds CORNER_flat.txt and CORNER_view.txt from scripts/check_views.tcl
for each corner. Every figure (input setup and hold required times, output
arrivals, input to output delays) must be found on both sides and agree
within the tolerance. Exits 1 on any difference, on a port or figure found
on one side only, and when a report is missing, cut short or unreadable.
The summary is also written to DIR/views_check.rpt.
"""

import argparse
import os
import sys

FIGURES = {
    ("input", "max"): "setup",
    ("input", "min"): "hold",
    ("output", "max"): "output max",
    ("output", "min"): "output min",
    ("through", "max"): "through max",
    ("through", "min"): "through min",
}


def read_report(path):
    """Ports, figures and unclocked path ends of one report."""
    ports, figures, unclocked = {}, {}, []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if ended:
                raise ValueError("%s:%d: text after the end line" % (path, number))
            if words[0] == "end" and len(words) == 1:
                ended = True
            elif words[0] == "port" and len(words) == 3:
                ports[words[1]] = words[2]
            elif words[0] == "unclocked" and len(words) == 5:
                unclocked.append((words[1], words[2], words[3] + " " + words[4]))
            elif words[0] in ("input", "output", "through") and len(words) == 6:
                key = (words[0], words[1], words[2], words[3], words[4])
                if key in figures:
                    raise ValueError("%s:%d: %s given twice" % (path, number, " ".join(words[:5])))
                figures[key] = float(words[5])
            else:
                raise ValueError("%s:%d: unreadable line: %s" % (path, number, line.strip()))
    if not ended:
        raise ValueError("%s has no end line, so the run stopped early" % path)
    if not ports or not figures:
        raise ValueError("%s lists no ports or no figures" % path)
    return ports, figures, unclocked


def describe(key):
    kind, port, other, edge, bound = key
    if kind == "through":
        return "%s from %s, %s %s" % (port, other, edge, FIGURES[(kind, bound)])
    return "%s at %s, %s %s" % (port, other, edge, FIGURES[(kind, bound)])


def compare(corner, flat, view, tolerance):
    """Rows (corner, key, flat, view, difference) and the problems found."""
    flat_ports, flat_figures, _ = flat
    view_ports, view_figures, _ = view
    rows, problems = [], []
    for port in sorted(set(flat_ports) | set(view_ports)):
        if port not in view_ports:
            problems.append("%s: port %s missing from the view" % (corner, port))
        elif port not in flat_ports:
            problems.append("%s: port %s of the view missing from the macro" % (corner, port))
        elif flat_ports[port] != view_ports[port]:
            problems.append("%s: port %s is an %s of the macro and an %s of the view"
                            % (corner, port, flat_ports[port], view_ports[port]))
    for key in sorted(set(flat_figures) | set(view_figures)):
        if key not in view_figures:
            problems.append("%s: %s missing from the view (macro %.1f ps)"
                            % (corner, describe(key), flat_figures[key]))
        elif key not in flat_figures:
            problems.append("%s: %s only in the view (%.1f ps)" % (corner, describe(key), view_figures[key]))
        else:
            difference = view_figures[key] - flat_figures[key]
            rows.append((corner, key, flat_figures[key], view_figures[key], difference))
            if abs(difference) > tolerance:
                problems.append("%s: %s differs by %+.1f ps (macro %.1f, view %.1f)"
                                % (corner, describe(key), difference, flat_figures[key], view_figures[key]))
    return rows, problems


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", required=True)
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--tolerance", type=float, default=10.0)
    options = parser.parse_args(arguments)

    lines, rows, problems, notes = [], [], [], []
    for corner in options.corners:
        try:
            flat = read_report(os.path.join(options.work, corner + "_flat.txt"))
            view = read_report(os.path.join(options.work, corner + "_view.txt"))
        except (OSError, ValueError) as error:
            problems.append("%s: %s" % (corner, error))
            continue
        corner_rows, corner_problems = compare(corner, flat, view, options.tolerance)
        rows += corner_rows
        problems += corner_problems
        for side, report in (("macro", flat), ("view", view)):
            ends = {}
            for port, endpoint, label in report[2]:
                ends.setdefault((port, endpoint), []).append(label)
            for (port, endpoint), labels in sorted(ends.items()):
                notes.append("%s: %s paths from %s end unclocked at %s (%s), not compared"
                             % (corner, side, port, endpoint, ", ".join(labels)))

    # Worst difference of each figure at each corner
    lines.append("Worst differences, view minus routed macro (ps):")
    lines.append("%-6s %-12s %6s  %-24s %-8s %-5s %10s %10s %8s"
                 % ("corner", "figure", "count", "port", "clock", "edge", "macro", "view", "diff"))
    for corner in options.corners:
        for (kind, bound), figure in FIGURES.items():
            selected = [row for row in rows if row[0] == corner and row[1][0] == kind and row[1][4] == bound]
            if not selected:
                continue
            worst = max(selected, key=lambda row: abs(row[4]))
            _, (_, port, other, edge, _), flat_time, view_time, difference = worst
            lines.append("%-6s %-12s %6d  %-24s %-8s %-5s %10.1f %10.1f %+8.1f"
                         % (corner, figure, len(selected), port, other, edge, flat_time, view_time, difference))

    lines.append("")
    lines.append("Largest differences of all:")
    for corner, key, flat_time, view_time, difference in sorted(rows, key=lambda row: -abs(row[4]))[:10]:
        lines.append("%-6s %-52s %10.1f %10.1f %+8.1f" % (corner, describe(key), flat_time, view_time, difference))
    lines.append("")

    for note in notes:
        lines.append("note: " + note)
    shown = 40
    for problem in problems[:shown]:
        lines.append("FAIL " + problem)
    if len(problems) > shown:
        lines.append("FAIL and %d more" % (len(problems) - shown))

    if problems or not rows:
        lines.append("check_views: FAIL, %d problems over %d compared figures at %s (tolerance %g ps)"
                     % (len(problems), len(rows), ", ".join(options.corners), options.tolerance))
    else:
        lines.append("check_views: PASS, %d figures within %g ps at %s"
                     % (len(rows), options.tolerance, ", ".join(options.corners)))

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    try:
        with open(os.path.join(options.work, "views_check.rpt"), "w") as handle:
            handle.write(text)
    except OSError as error:
        print("check_views: FAIL, no summary written: %s" % error)
        return 1
    return 1 if problems or not rows else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
