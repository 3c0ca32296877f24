#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_share.py
# SLVT share of the routed cells
# ----------------------------------------------------------------------------
"""Counts the SLVT cells among the logic cells of the final DEF.

Usage: slvt_share.py FINAL.def

Taps, fillers and decap cells carry no logic and are not counted. Exits 1
when the share is above the cap, and when the DEF is missing or unreadable.
"""

import re
import sys

SLVT_CAP = 0.28
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def main(arguments):
    if len(arguments) != 1:
        print(__doc__)
        return 1
    try:
        with open(arguments[0]) as handle:
            text = handle.read()
    except OSError as error:
        print("slvt_share: FAIL, %s" % error)
        return 1
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        print("slvt_share: FAIL, %s has no COMPONENTS section" % arguments[0])
        return 1
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        print("slvt_share: FAIL, read %d of %s components" % (len(masters), section.group(1)))
        return 1

    flavours = {"SL": 0, "L": 0, "R": 0}
    for master in masters:
        found = FLAVOUR.search(master)
        if found and not PHYSICAL.match(master):
            flavours[found.group(1)] += 1
    total = sum(flavours.values())
    if total == 0:
        print("slvt_share: FAIL, no logic cell in %s" % arguments[0])
        return 1

    share = flavours["SL"] / total
    verdict = "PASS" if share <= SLVT_CAP else "FAIL"
    print("slvt_share: %s, %d of %d logic cells SLVT (%.1f%%, cap %.0f%%); LVT %d, RVT %d"
          % (verdict, flavours["SL"], total, 100 * share, 100 * SLVT_CAP, flavours["L"], flavours["R"]))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
