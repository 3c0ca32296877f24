#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# repair_buffers.py
# Repair and hold buffers of a routed DEF by kind
# ----------------------------------------------------------------------------
"""Count the cells that timing and electrical repair added to a layout.

Usage: repair_buffers.py DEF [DEF ...]

Kinds, by the name that the layout tool gives a cell it inserts:
hold buffers (hold*), split by what the buffer's chain of buffers ends on
(the scan input of a flop, or anything else); setup and electrical repair
(rebuffer*, remap*, load_slew* and the like); port buffers (input*,
output*, test_mode_port_buffer). Clock-tree buffers are counted apart.
Exits 1 on a file that can't be read, a DEF without components or nets or
with fewer than it declares, or
a cell name of no known kind that is not a design cell.
"""

import re
import sys
from collections import Counter, defaultdict

DESIGN = re.compile(r"^\\?(u_|_|FILLER_|TAP_|PHY_|spare_)")
KINDS = [
    ("hold", re.compile(r"^hold\d")),
    ("setup and electrical repair", re.compile(r"^(rebuffer|remap|load_slew|split|wire|max_cap|max_length|gate_clone)\d")),
    ("port buffers", re.compile(r"^(input\d|output\d|test_mode_port_buffer\d*$)")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clkinv|cts)")),
]
PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    """Components (name -> master) and nets (name -> [(inst, pin)])."""
    components = {}
    nets = {}
    section = None
    taking = False
    declared = {}
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                declared["components"] = int(text.split()[1])
                continue
            if text.startswith("NETS "):
                section = "nets"
                declared["nets"] = int(text.split()[1])
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if section == "components" and text.startswith("- "):
                words = text.split()
                components[words[1]] = words[2]
            elif section == "nets":
                if text.startswith("- "):
                    head, taking = [], True
                    name = text.split()[1]
                if taking:
                    head.append(text.split("+")[0].rstrip(";"))
                    if "+" in text or text.endswith(";"):
                        nets[name] = PAIR.findall(" ".join(head))
                        taking = False
    if not components or not nets:
        raise ValueError("%s: no components or no nets" % path)
    if declared != {"components": len(components), "nets": len(nets)}:
        raise ValueError("%s: %d components and %d nets read, against %s declared"
                         % (path, len(components), len(nets), declared))
    return components, nets


def hold_ends(components, nets):
    """For each hold buffer, whether its buffer chain ends on scan inputs alone."""
    sinks = defaultdict(list)
    output_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if pin in ("Y", "GCLK", "QN", "Q", "CON", "SN"):
                output_net[inst] = net
            else:
                sinks[net].append((inst, pin))

    def ends(inst, seen):
        result = set()
        net = output_net.get(inst)
        if net is None:
            return {"open"}
        for sink, pin in sinks[net]:
            master = components.get(sink, "")
            if re.match(r"^(BUF|HB)", master) and sink not in seen:
                seen.add(sink)
                result |= ends(sink, seen)
            elif pin == "SI":
                result.add("scan")
            else:
                result.add("functional")
        for inst_pin in nets[net]:
            if inst_pin[0] == "PIN":
                result.add("functional")
        return result or {"open"}

    kinds = Counter()
    for inst in components:
        if KINDS[0][1].match(inst):
            found = ends(inst, {inst})
            kinds["on scan paths" if found == {"scan"} else "on functional paths"] += 1
    return kinds


def main():
    if len(sys.argv) < 2:
        print(__doc__.strip())
        return 1
    status = 0
    print("%-36s" % "kind" + "".join("%16s" % path.split("/")[-3] for path in sys.argv[1:]))
    rows = defaultdict(dict)
    for path in sys.argv[1:]:
        try:
            components, nets = read_def(path)
        except (OSError, ValueError) as error:
            print("repair_buffers: FAIL, %s" % error)
            return 1
        counts = Counter()
        for inst in components:
            if DESIGN.match(inst):
                continue
            for kind, pattern in KINDS:
                if pattern.match(inst):
                    counts[kind] += 1
                    break
            else:
                print("repair_buffers: FAIL, %s in %s is of no known kind" % (inst, path))
                status = 1
        hold = hold_ends(components, nets)
        rows[path]["hold buffers on functional paths"] = hold["on functional paths"]
        rows[path]["hold buffers on scan paths"] = hold["on scan paths"]
        rows[path]["setup and electrical repair"] = counts["setup and electrical repair"]
        rows[path]["port buffers"] = counts["port buffers"]
        rows[path]["repair and hold buffers in all"] = (counts["hold"] + counts["setup and electrical repair"]
                                                       + counts["port buffers"])
        rows[path]["clock tree buffers and gates moved"] = counts["clock tree"]
        if hold["on functional paths"] + hold["on scan paths"] != counts["hold"]:
            print("repair_buffers: FAIL, hold buffers classified do not add up in %s" % path)
            status = 1
    for kind in rows[sys.argv[1]]:
        print("%-36s" % kind + "".join("%16d" % rows[path][kind] for path in sys.argv[1:]))
    return status


if __name__ == "__main__":
    sys.exit(main())
