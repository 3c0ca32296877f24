#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# view_manifest.py
# Manifest of the hand-off views
# ----------------------------------------------------------------------------
"""Writes DIR/MANIFEST.txt, naming each hand-off view with its kind, corner
or mode, size and SHA-256, and the commit that the views were built from.

Usage: view_manifest.py DIR

Exits 1 when a view is missing or the commit can't be read.
"""

import hashlib
import os
import subprocess
import sys

VIEWS = [
    ("enfield_dls.gds", "layout", "-"),
    ("enfield_dls.lef", "abstract", "-"),
    ("enfield_dls_ss.lib", "timing model", "SS 0.63 V 100 C"),
    ("enfield_dls_tt.lib", "timing model", "TT 0.70 V 25 C"),
    ("enfield_dls_ff.lib", "timing model", "FF 0.77 V 0 C"),
    ("enfield_dls.v", "routed netlist", "-"),
    ("enfield_dls_ss.spef", "parasitics", "SS"),
    ("enfield_dls_tt.spef", "parasitics", "TT"),
    ("enfield_dls_ff.spef", "parasitics", "FF"),
    ("enfield_dls_func.sdc", "constraints", "mode func"),
    ("enfield_dls_shift.sdc", "constraints", "mode shift"),
    ("pin_order.csv", "pin order", "-"),
]
# Listed when present: only a level with spare cells (release 1.3) has it.
OPTIONAL = [
    ("spare_cells.csv", "spare-cell map", "-"),
]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main(arguments):
    if len(arguments) != 1:
        print("view_manifest: usage: view_manifest.py DIR")
        return 1
    folder = arguments[0]
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], check=True,
                                capture_output=True, text=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 check=True, capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        print("view_manifest: the commit can't be read: %s" % error)
        return 1

    lines = ["# Hand-off views of enfield_dls, written by scripts/view_manifest.py",
             "commit %s%s" % (commit, " with uncommitted changes" if changes else ""),
             "# The kit's extraction rules hold one RC corner, so the three SPEF files are one extraction.",
             "%-24s %-15s %-17s %12s  %s" % ("file", "kind", "corner or mode", "bytes", "sha256")]
    missing = []
    listed = 0
    optional = [view for view in OPTIONAL if os.path.isfile(os.path.join(folder, view[0]))]
    for name, kind, condition in VIEWS + optional:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            missing.append(name)
            continue
        listed += 1
        lines.append("%-24s %-15s %-17s %12d  %s"
                     % (name, kind, condition, os.path.getsize(path), digest(path)))
    if missing:
        print("view_manifest: missing from %s: %s" % (folder, ", ".join(missing)))
        return 1
    with open(os.path.join(folder, "MANIFEST.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("view_manifest: %d views listed in %s/MANIFEST.txt" % (listed, folder))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
