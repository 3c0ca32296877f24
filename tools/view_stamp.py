#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# view_stamp.py
# Project header in place of the layout tool's stamp
# ----------------------------------------------------------------------------
"""Replaces the first line of a view written by laypnr, its 'generated-by'
stamp, with the project's header, in the same comment style.

Usage: view_stamp.py FILE HEADER

Exits 1 when the file is missing or does not begin with the stamp, so that
a change in the tool's output is seen.
"""

import re
import sys

STAMP = re.compile(r"^(#|//|/\*) generated-by: laypnr [^\n]*\n")


def main(arguments):
    if len(arguments) != 2:
        print("view_stamp: usage: view_stamp.py FILE HEADER")
        return 1
    path, header = arguments
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        print("view_stamp: %s" % error)
        return 1
    match = STAMP.match(text)
    if not match:
        print("view_stamp: %s does not begin with the layout tool's stamp" % path)
        return 1
    opening = match.group(1)
    line = "/* %s */\n" % header if opening == "/*" else "%s %s\n" % (opening, header)
    with open(path, "w") as handle:
        handle.write(line + text[match.end():])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
