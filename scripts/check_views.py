#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py
# Liberty views against the routed macro, port by port
# ----------------------------------------------------------------------------
"""Compares the port figures of the routed macro with those of its views.

Usage: check_views.py --work DIR --views DIR --notes RST [--table TITLE]
                      [--corners ss tt ff] [--tolerance PS]

The work folder holds CORNER_flat.txt and CORNER_view.txt from
scripts/check_views.tcl for each corner. Every figure (input setup and hold
required times, output arrivals, input to output delays) must be found on
both sides and agree within the tolerance.

The asynchronous reset pins are those of the table "Asynchronous reset
pins" in the integration notes, or of the table that --table names (each
release has its own budgets). Their Liberty pins in the views folder must
carry no timing group, as the table states, and the routed macro's budget
at each pin must agree with the table's within the tolerance.

Exits 1 on any difference, on a port or figure found on one side only, and
when a report, a view or the table is missing, cut short or unreadable.
The summary is also written to DIR/views_check.rpt.
"""

import argparse
import os
import re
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


RESET_TABLE = "Asynchronous reset pins"
RESET_HEADER = ["Pin", "Arcs in the views", "Budget at SS", "Budget at TT", "Budget at FF", "Shortest pulse"]


def read_reset_table(path, table=RESET_TABLE):
    """Pins of the notes' reset table, each with its arcs and budgets."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    starts = [number for number, line in enumerate(lines)
              if line.strip() == ".. list-table:: " + table]
    if len(starts) != 1:
        raise ValueError("%s has %d tables named '%s', not one" % (path, len(starts), table))
    rows = []
    for line in lines[starts[0] + 1:]:
        text = line.strip()
        if text.startswith(":") or not text and not rows:
            continue
        if not text:
            break
        if not line.startswith("   "):
            break
        if text.startswith("* - "):
            rows.append([text[4:]])
        elif text.startswith("- ") and rows:
            rows[-1].append(text[2:])
        else:
            raise ValueError("%s: unreadable line in '%s': %s" % (path, table, text))
    if not rows or rows[0] != RESET_HEADER:
        raise ValueError("%s: '%s' has not the columns %s" % (path, table, ", ".join(RESET_HEADER)))
    pins = {}
    for row in rows[1:]:
        if len(row) != len(RESET_HEADER):
            raise ValueError("%s: row %s of '%s' has %d cells" % (path, row[0], table, len(row)))
        pin = row[0].strip("`")
        if row[1] != "none":
            raise ValueError("%s: %s has arcs '%s'; the check knows only 'none'" % (path, pin, row[1]))
        budgets = {}
        for corner, cell in zip(("ss", "tt", "ff"), row[2:5]):
            match = re.fullmatch(r"([0-9]+(?:\.[0-9]+)?) ps", cell)
            if not match:
                raise ValueError("%s: budget '%s' of %s is not in ps" % (path, cell, pin))
            budgets[corner] = float(match.group(1))
        pins[pin] = budgets
    if not pins:
        raise ValueError("%s: '%s' lists no pin" % (path, table))
    return pins


def liberty_pin(path, pin):
    """Direction and count of timing groups of one pin of a Liberty file."""
    with open(path) as handle:
        text = handle.read()
    found = [match.end() for match in re.finditer(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text)]
    if len(found) != 1:
        raise ValueError("%s has %d pins %s, not one" % (path, len(found), pin))
    depth, index = 1, found[0]
    while depth and index < len(text):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    if depth:
        raise ValueError("%s: pin %s is not closed" % (path, pin))
    body = text[found[0]:index - 1]
    direction = re.search(r"\bdirection\s*:\s*(\w+)\s*;", body)
    if not direction:
        raise ValueError("%s: pin %s has no direction" % (path, pin))
    return direction.group(1), len(re.findall(r"\btiming\s*\(", body))


def check_resets(corner, flat, view, pins, library, tolerance):
    """Problems of the reset pins at one corner; their figures are taken out."""
    problems, lines = [], []
    for pin, budgets in sorted(pins.items()):
        try:
            direction, arcs = liberty_pin(library, pin)
        except (OSError, ValueError) as error:
            problems.append("%s: %s" % (corner, error))
            continue
        if direction != "input":
            problems.append("%s: %s is an %s in %s" % (corner, pin, direction, library))
        if arcs:
            problems.append("%s: %s carries %d timing groups in %s; the notes state none"
                            % (corner, pin, arcs, library))
        carried = [key for key in view[1] if key[1] == pin]
        for key in carried:
            problems.append("%s: the view times %s (%.1f ps); the notes state no arc"
                            % (corner, describe(key), view[1].pop(key)))
        measured = [key for key in flat[1] if key[1] == pin]
        if len(measured) != 1 or measured[0][0] != "input" or measured[0][3:] != ("rise", "max"):
            problems.append("%s: the macro gives %d figures for %s, not one release bound"
                            % (corner, len(measured), pin))
        for key in measured:
            budget = flat[1].pop(key)
            difference = budgets[corner] - budget
            lines.append("%-6s %-12s %-8s %10.1f %10.1f %+8.1f %6d"
                         % (corner, pin, key[2], budget, budgets[corner], difference, arcs))
            if abs(difference) > tolerance:
                problems.append("%s: budget of %s is %.1f ps in the macro and %.1f ps in the notes"
                                % (corner, pin, budget, budgets[corner]))
    return lines, problems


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
    parser.add_argument("--views", required=True)
    parser.add_argument("--notes", required=True)
    parser.add_argument("--table", default=RESET_TABLE,
                        help="title of the notes' reset table (default: %(default)s)")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--tolerance", type=float, default=10.0)
    options = parser.parse_args(arguments)

    lines, rows, problems, notes, reset_lines = [], [], [], [], []
    try:
        reset_pins = read_reset_table(options.notes, options.table)
    except (OSError, ValueError) as error:
        problems.append("notes: %s" % error)
        reset_pins = None
    for corner in options.corners:
        try:
            flat = read_report(os.path.join(options.work, corner + "_flat.txt"))
            view = read_report(os.path.join(options.work, corner + "_view.txt"))
        except (OSError, ValueError) as error:
            problems.append("%s: %s" % (corner, error))
            continue
        if reset_pins is not None:
            library = os.path.join(options.views, "enfield_dls_%s.lib" % corner)
            corner_lines, corner_problems = check_resets(corner, flat, view, reset_pins, library,
                                                         options.tolerance)
            reset_lines += corner_lines
            problems += corner_problems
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
    lines.append("Asynchronous reset pins, budget at the pin in the routed macro and the notes (ps):")
    lines.append("%-6s %-12s %-8s %10s %10s %8s %6s" % ("corner", "pin", "clock", "macro", "notes", "diff", "arcs"))
    lines += reset_lines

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

    if reset_pins is not None and len(reset_lines) != len(reset_pins) * len(options.corners):
        problems.append("reset budgets compared %d times, not %d"
                        % (len(reset_lines), len(reset_pins) * len(options.corners)))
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
