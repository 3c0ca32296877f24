#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# array_check.py
# Kit DRC across the seams of abutted copies
# ----------------------------------------------------------------------------
"""Runs the kit's DRC deck on the seams of a row of abutted copies.

Usage: array_check.py --gds FINAL.gds --def FINAL.def --deck DECK.lydrc
                      --work DIR [--copies 4] [--shift-um 0] [--shift-y-um 0]
                      [--shift-copy 1] [--margin-um 4] [--threads 4] [--limit 300]
                      [--column]

The copies are placed in orientation R0 at a pitch of the die width from
the DEF. The shifts move one copy, to give a bad row. A window of the
margin on each side of every seam, over the full height, is checked, and so
are the same windows at the west and east edges of the single macro. A seam
passes when the outlines of its two copies abut and every marker in its
window is also found at the same rule and position, relative to its own
copy's corner, in the windows of the single macro.

With --column (release 1.7) the copies stand north to south at a pitch of
the die height, copy 0 to the north, and the windows lie across the
south-north seams over the full width, with the same windows at the south
and north edges of the single macro. Markers north of a seam's middle are
held to the single macro's south edge, those south of it to its north
edge. A seam also fails when its copies stand apart in x, and the check
fails when any two copies overlap.

Exits 1 on a failing seam, and when an input is missing, a deck run fails
or times out, or a report cannot be read. The summary is also written to
DIR/array_drc.rpt.
"""

import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

TOP_NAME = "enfield_dls"
ARRAY_NAME = "enfield_dls_array"
PIN_DATATYPES = (16, 251)
HEIGHT_MARGIN_UM = 1.0
SIDE_MARGIN_UM = 1.0
LISTED_MARKERS = 10


class CheckError(Exception):
    pass


def read_die(path):
    """Die area of the DEF in um, read from its header."""
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if units is None or len(numbers) != 4:
                    raise CheckError("%s: DIEAREA is no rectangle or comes before UNITS" % path)
                return [number / units for number in numbers]
            elif words[:1] in (["COMPONENTS"], ["PINS"]):
                break
    raise CheckError("%s has no UNITS and DIEAREA in its header" % path)


def runtime_deck(deck, work):
    """Copy of the kit's deck with one thread per run."""
    with open(deck, newline="") as handle:
        text = handle.read()
    for variable in ("$in_gds", "$report_file"):
        if variable not in text:
            raise CheckError("the deck %s takes no %s" % (deck, variable))

    # The kit's deck sets its own thread count. Each window runs on one
    # thread instead, and the windows run side by side up to the limit.
    text, count = re.subn(r"^threads\(\d+\)(?=\r?$)", "threads(1)", text, flags=re.M)
    if count != 1:
        raise CheckError("the deck %s sets its threads %d times, not once" % (deck, count))
    path = os.path.join(work, os.path.basename(deck))
    with open(path, "w", newline="") as handle:
        handle.write(text)
    return path


def merge_pins(layout):
    """Pin shapes onto the drawing datatype that the deck reads."""
    merged = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype not in PIN_DATATYPES:
            continue
        drawing = layout.layer(info.layer, 0)
        for cell in layout.each_cell():
            shapes = cell.shapes(index)
            merged += shapes.size()
            cell.shapes(drawing).insert(shapes)
    return merged


def write_window(layout, cell, box, name, work):
    window = layout.cell(layout.clip(cell.cell_index(), box))
    window.name = name
    window.flatten(True)
    path = os.path.abspath(os.path.join(work, name + ".gds"))
    options = db.SaveLayoutOptions()
    options.select_cell(window.cell_index())
    layout.write(path, options)
    layout.delete_cell(window.cell_index())
    return path


def run_deck(klayout, deck, gds, limit):
    report = gds[:-len(".gds")] + ".lyrdb"
    log = gds[:-len(".gds")] + ".log"
    if os.path.exists(report):
        os.remove(report)
    command = [klayout, "-b", "-r", deck, "-rd", "in_gds=" + gds, "-rd", "report_file=" + report]
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            return report, None, "timed out after %d s, see %s" % (limit, log)
    seconds = time.time() - start
    if result.returncode != 0:
        return report, seconds, "deck exited with %d, see %s" % (result.returncode, log)
    # An error while the report is saved still leaves exit code 0.
    with open(log) as handle:
        if any(line.startswith("ERROR") for line in handle):
            return report, seconds, "deck logged an error, see %s" % log
    if not os.path.isfile(report):
        return report, seconds, "deck wrote no report, see %s" % log
    return report, seconds, None


def rule_name(category):
    return category.path().replace("'", "")


def read_markers(path, top, dbu):
    """Markers of a flat report as (rule, box in dbu) with the rule list."""
    database = rdb.ReportDatabase("")
    try:
        database.load(path)
    except RuntimeError as error:
        raise CheckError("%s cannot be read: %s" % (path, error))
    rules = sorted(rule_name(category) for category in database.each_category())
    if not rules:
        raise CheckError("%s lists no rules" % path)
    markers = []
    for item in database.each_item():
        cell = database.cell_by_id(item.cell_id())
        if cell.qname() != top:
            raise CheckError("%s has a marker in cell %s, not in the flat window" % (path, cell.qname()))
        box = db.DBox()
        for value in item.each_value():
            if value.is_polygon():
                box += value.polygon().bbox()
            elif value.is_edge_pair():
                box += value.edge_pair().bbox()
            elif value.is_edge():
                box += value.edge().bbox()
            elif value.is_box():
                box += value.box()
        if box.empty():
            raise CheckError("%s has a marker without geometry" % path)
        rule = rule_name(database.category_by_id(item.category_id()))
        markers.append((rule, tuple(int(round(edge / dbu)) for edge in
                                    (box.left, box.bottom, box.right, box.top))))
    return markers, rules


def relative(markers, edge_x, base_y):
    return collections.Counter((rule, (x1 - edge_x, y1 - base_y, x2 - edge_x, y2 - base_y))
                               for rule, (x1, y1, x2, y2) in markers)


def column_windows(options, macro, array, die, outlines, margin):
    """South and north edges of the single macro and every seam, full width."""
    side = int(round(SIDE_MARGIN_UM / macro.layout().dbu))
    windows = [("single_south", macro, db.Box(die.left - side, die.bottom - margin,
                                              die.right + side, die.bottom + margin)),
               ("single_north", macro, db.Box(die.left - side, die.top - margin,
                                              die.right + side, die.top + margin))]
    seams = []
    for number in range(1, options.copies):
        north, south = outlines[number - 1], outlines[number]
        seams.append((number, north, south))
        windows.append(("seam%d" % number, array,
                        db.Box(min(north.left, south.left) - side, south.top - margin,
                               max(north.right, south.right) + side, north.bottom + margin)))
    return windows, seams


def column_verdict(results, seams, outlines, die, dbu, say):
    """Seams of a column against the single macro's south and north edges."""
    # Markers north of the seam's middle are held to the south edge of the
    # single macro, those south of it to its north edge.
    expected = (relative(results["single_south"], die.left, die.bottom)
                + relative(results["single_north"], die.left, die.bottom))
    say("%-5s %-9s %9s %8s %8s %6s %6s" % ("seam", "outline", "y um", "markers", "known", "new", "gone"))
    failed, listed = [], []
    for number, north, south in seams:
        markers = results["seam%d" % number]
        middle = (north.bottom + south.top) / 2.0
        north_side = [marker for marker in markers if (marker[1][1] + marker[1][3]) / 2.0 >= middle]
        south_side = [marker for marker in markers if (marker[1][1] + marker[1][3]) / 2.0 < middle]
        found_north = relative(north_side, north.left, north.bottom)
        found = found_north + relative(south_side, south.left, south.bottom)
        new = found - expected
        gone = expected - found
        gap = north.bottom - south.top
        step = south.left - north.left
        outline = []
        if gap != 0:
            outline.append("gap %.3f" % (gap * dbu) if gap > 0 else "ovl %.3f" % (-gap * dbu))
        if step != 0:
            outline.append("dx %.3f" % (step * dbu))
        total, unknown = sum(found.values()), sum(new.values())
        say("%-5d %-9s %9.3f %8d %8d %6d %6d" % (number, ",".join(outline) or "abut", north.bottom * dbu,
                                                total, total - unknown, unknown, sum(gone.values())))
        if gap > 0:
            failed.append("seam %d: the outlines leave a gap of %.3f um" % (number, gap * dbu))
        elif gap < 0:
            failed.append("seam %d: the outlines overlap by %.3f um" % (number, -gap * dbu))
        if step != 0:
            failed.append("seam %d: the south copy stands %.3f um off in x" % (number, step * dbu))
        if not new:
            continue
        failed.append("seam %d: %d markers that the single macro's edges do not have" % (number, unknown))
        rules = collections.Counter()
        for key, count in sorted(new.items()):
            rule, (x1, y1, x2, y2) = key
            rules[rule] += count
            x, y = (north.left, north.bottom) if key in found_north else (south.left, south.bottom)
            listed.append("seam %d: %s at (%.4f, %.4f; %.4f, %.4f)%s"
                          % (number, rule, (x1 + x) * dbu, (y1 + y) * dbu, (x2 + x) * dbu, (y2 + y) * dbu,
                             " x%d" % count if count > 1 else ""))
        say("  seam %d new by rule: %s" % (number, ", ".join("%s %d" % item for item in rules.most_common())))
    for text in listed[:LISTED_MARKERS]:
        say("  " + text)
    if len(listed) > LISTED_MARKERS:
        say("  and %d more" % (len(listed) - LISTED_MARKERS))

    # Any two copies, not only neighbours
    for first in range(len(outlines)):
        for second in range(first + 1, len(outlines)):
            common = outlines[first] & outlines[second]
            if not common.empty() and common.width() > 0 and common.height() > 0:
                failed.append("copies %d and %d from the north overlap by %.3f x %.3f um"
                              % (first, second, common.width() * dbu, common.height() * dbu))
    if failed:
        raise CheckError("; ".join(failed))
    say("array_check: no two of the %d copies overlap" % len(outlines))


def main(arguments):
    parser = argparse.ArgumentParser(description="Kit DRC across the seams of abutted copies")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--shift-um", type=float, default=0.0)
    parser.add_argument("--shift-y-um", type=float, default=0.0)
    parser.add_argument("--shift-copy", type=int, default=1)
    parser.add_argument("--margin-um", type=float, default=4.0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--limit", type=int, default=300)
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--column", action="store_true")
    options = parser.parse_args(arguments)
    lines = []

    def say(text):
        print(text)
        lines.append(text)

    start = time.time()
    try:
        for path in (options.gds, options.def_file, options.deck):
            if not os.path.isfile(path):
                raise CheckError("missing input %s" % path)
        if options.copies < 2 or not 0 <= options.shift_copy < options.copies:
            raise CheckError("%d copies with copy %d shifted make no %s"
                             % (options.copies, options.shift_copy, "column" if options.column else "row"))
        os.makedirs(options.work, exist_ok=True)
        deck = runtime_deck(options.deck, options.work)

        # ------------------------------------------------------------------
        # Macro and its die
        # ------------------------------------------------------------------

        die_x0, die_y0, die_x1, die_y1 = read_die(options.def_file)
        layout = db.Layout()
        layout.read(options.gds)
        macro = layout.cell(TOP_NAME)
        if macro is None:
            raise CheckError("%s has no cell %s" % (options.gds, TOP_NAME))
        dbu = layout.dbu
        die = db.DBox(die_x0, die_y0, die_x1, die_y1).to_itype(dbu)
        if not macro.bbox().inside(die):
            raise CheckError("the layout %s reaches beyond the die %s" % (macro.dbbox(), die.to_dtype(dbu)))
        width = die.width()
        shift = db.Vector(int(round(options.shift_um / dbu)), int(round(options.shift_y_um / dbu)))
        if abs(shift.x * dbu - options.shift_um) > 1e-9 or abs(shift.y * dbu - options.shift_y_um) > 1e-9:
            raise CheckError("the shift is off the %g um grid" % dbu)

        # ------------------------------------------------------------------
        # Row or column of copies
        # ------------------------------------------------------------------

        if options.column:
            pitch = [db.Vector(0, (options.copies - 1 - index) * die.height()) for index in range(options.copies)]
        else:
            pitch = [db.Vector(index * width, 0) for index in range(options.copies)]
        places = [pitch[index] + (shift if index == options.shift_copy else db.Vector())
                  for index in range(options.copies)]
        array = layout.create_cell(ARRAY_NAME)
        for place in places:
            array.insert(db.CellInstArray(macro.cell_index(), db.Trans(place)))
        array_gds = os.path.join(options.work, ARRAY_NAME + ".gds")
        save = db.SaveLayoutOptions()
        save.select_cell(array.cell_index())
        layout.write(array_gds, save)
        say("array_check: die %.3f x %.3f um, %d copies at %s um, written to %s"
            % (die.width() * dbu, die.height() * dbu, options.copies,
               " ".join("(%.3f, %.3f)" % ((die.left + place.x) * dbu, (die.bottom + place.y) * dbu)
                        for place in places), array_gds))

        # The outlines come from the placed instances, so a copy that is
        # moved shows as a gap or an overlap at its seams.
        outlines = sorted((die.moved(instance.trans.disp) for instance in array.each_inst()),
                          key=lambda box: box.left)
        if options.column:
            outlines = sorted(outlines, key=lambda box: -box.bottom)

        # ------------------------------------------------------------------
        # Windows
        # ------------------------------------------------------------------

        merged = merge_pins(layout)
        say("array_check: %d pin shapes on datatypes %s copied to the drawing datatype for the deck"
            % (merged, " and ".join(str(datatype) for datatype in PIN_DATATYPES)))

        margin = int(round(options.margin_um / dbu))
        if options.column:
            windows, seams = column_windows(options, macro, array, die, outlines, margin)
        else:
            height = int(round(HEIGHT_MARGIN_UM / dbu))
            windows = [("single_west", macro, db.Box(die.left - margin, die.bottom - height,
                                                     die.left + margin, die.top + height)),
                       ("single_east", macro, db.Box(die.right - margin, die.bottom - height,
                                                     die.right + margin, die.top + height))]
            seams = []
            for number in range(1, options.copies):
                west, east = outlines[number - 1], outlines[number]
                seams.append((number, west, east))
                windows.append(("seam%d" % number, array,
                                db.Box(west.right - margin, min(west.bottom, east.bottom) - height,
                                       east.left + margin, max(west.top, east.top) + height)))
        jobs = [(name, write_window(layout, cell, box, name, options.work)) for name, cell, box in windows]

        # ------------------------------------------------------------------
        # Deck runs
        # ------------------------------------------------------------------

        with concurrent.futures.ThreadPoolExecutor(max_workers=options.threads) as pool:
            runs = {name: pool.submit(run_deck, options.klayout, deck, path, options.limit)
                    for name, path in jobs}
        results, rule_lists, failures = {}, {}, []
        say("%-12s %8s %8s" % ("window", "markers", "seconds"))
        for name, _ in jobs:
            report, seconds, problem = runs[name].result()
            if problem:
                failures.append("%s: %s" % (name, problem))
                say("%-12s %8s %8s" % (name, "-", "-" if seconds is None else "%.1f" % seconds))
                continue
            results[name], rule_lists[name] = read_markers(report, name, dbu)
            say("%-12s %8d %8.1f" % (name, len(results[name]), seconds))
        if failures:
            raise CheckError("; ".join(failures))
        if len(set(tuple(rules) for rules in rule_lists.values())) != 1:
            raise CheckError("the windows' reports list different rules")

        # ------------------------------------------------------------------
        # Seams against the single macro's edges
        # ------------------------------------------------------------------

        if options.column:
            column_verdict(results, seams, outlines, die, dbu, say)
        else:
            # Markers west of the seam's middle are held to the east edge of
            # the single macro, those east of it to its west edge.
            expected = (relative(results["single_east"], die.right, die.bottom)
                        + relative(results["single_west"], die.left, die.bottom))
            say("%-5s %-9s %9s %8s %8s %6s %6s" % ("seam", "outline", "x um", "markers", "known", "new", "gone"))
            failed, listed = [], []
            for number, west, east in seams:
                markers = results["seam%d" % number]
                middle = (west.right + east.left) / 2.0
                west_side = [marker for marker in markers if (marker[1][0] + marker[1][2]) / 2.0 < middle]
                east_side = [marker for marker in markers if (marker[1][0] + marker[1][2]) / 2.0 >= middle]
                found_west = relative(west_side, west.right, west.bottom)
                found = found_west + relative(east_side, east.left, east.bottom)
                new = found - expected
                gone = expected - found
                gap = east.left - west.right
                step = east.bottom - west.bottom
                outline = []
                if gap != 0:
                    outline.append("gap %.3f" % (gap * dbu) if gap > 0 else "ovl %.3f" % (-gap * dbu))
                if step != 0:
                    outline.append("dy %.3f" % (step * dbu))
                total, unknown = sum(found.values()), sum(new.values())
                say("%-5d %-9s %9.3f %8d %8d %6d %6d" % (number, ",".join(outline) or "abut", west.right * dbu,
                                                        total, total - unknown, unknown, sum(gone.values())))
                if gap > 0:
                    failed.append("seam %d: the outlines leave a gap of %.3f um" % (number, gap * dbu))
                elif gap < 0:
                    failed.append("seam %d: the outlines overlap by %.3f um" % (number, -gap * dbu))
                if step != 0:
                    failed.append("seam %d: the east copy stands %.3f um off in y" % (number, step * dbu))
                if not new:
                    continue
                failed.append("seam %d: %d markers that the single macro's edges do not have" % (number, unknown))
                rules = collections.Counter()
                for key, count in sorted(new.items()):
                    rule, (x1, y1, x2, y2) = key
                    rules[rule] += count
                    x, y = (west.right, west.bottom) if key in found_west else (east.left, east.bottom)
                    listed.append("seam %d: %s at (%.4f, %.4f; %.4f, %.4f)%s"
                                  % (number, rule, (x1 + x) * dbu, (y1 + y) * dbu, (x2 + x) * dbu, (y2 + y) * dbu,
                                     " x%d" % count if count > 1 else ""))
                say("  seam %d new by rule: %s" % (number, ", ".join("%s %d" % item for item in rules.most_common())))
            for text in listed[:LISTED_MARKERS]:
                say("  " + text)
            if len(listed) > LISTED_MARKERS:
                say("  and %d more" % (len(listed) - LISTED_MARKERS))
            if failed:
                raise CheckError("; ".join(failed))
        say("array_check: PASS after %.0f s, %d seams with no marker beyond those of the single macro's edges"
            % (time.time() - start, len(seams)))
        status = 0
    except (CheckError, OSError, RuntimeError) as error:
        say("array_check: FAIL after %.0f s, %s" % (time.time() - start, error))
        status = 1

    if os.path.isdir(options.work):
        with open(os.path.join(options.work, "array_drc.rpt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
