#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# metal_eco.py
# Plan, cut and splice of a metal-only ECO
# ----------------------------------------------------------------------------
"""Metal-only ECO on a routed DEF, in four steps.

Usage: metal_eco.py plan   --patch P.toml --def START.def --netlist START.v --dir DIR
       metal_eco.py cut    --dir DIR --def START.def --out CUT.def
       metal_eco.py splice --dir DIR --def CUT.def --routed SCRATCH.def --out FINAL.def
       metal_eco.py wires  --dir DIR --def FINAL.def --out WIRES.tcl

plan checks the patch against the start netlist and layout, counts the spare
gates in reach, and writes DIR/plan.json, DIR/plan.rpt, DIR/spare_taken.csv,
DIR/netlist.tcl (the patch as connections) and DIR/route_nets.tcl (the nets
that the scratch session routes).

cut removes from the start DEF the connections of the pins that change nets,
and the wire and vias that reached those pins, pruned back to the last
branch; the routing of every other net stays as it is.

splice takes from the scratch session's DEF the new shapes of each changed
net, appends them to the cut DEF with the new connections, and adds the new
nets. Every changed net must come out connected by metal, and no shape on
V5 and above may be added.

wires writes the changed nets' wiring of the spliced DEF as database edits,
so that the final database is the start's own with the change applied.

Each step exits 1 on any mismatch and on a missing or unreadable file.
"""

import argparse
import csv
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
CELL_LEFS = [os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]

# Layers that the change may draw; the rest are held
DRAWN_LAYERS = {"M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5"}

# Groups within this distance of the unit's cells are in reach (um)
REACH_UM = 30.0

# A new net longer than this (half perimeter, um) needs a spare buffer
LONG_NET_UM = 40.0

# The tie that each spare gate kind's inputs stay on
TIE_OF = {"nand": "tiehi", "aoi": "tiehi", "nor": "tielo", "inv": "tielo", "buf": "tielo",
          "oai": "tielo", "xor": "tielo", "flop": "tielo"}

# Kinds of spare cell that can stand for each other in the count
CLASS_OF = {"nand": "NAND-type (NAND2, OAI22)", "oai": "NAND-type (NAND2, OAI22)",
            "nor": "NOR-type (NOR2, AOI22)", "aoi": "NOR-type (NOR2, AOI22)",
            "inv": "INV", "buf": "BUF, XOR2", "xor": "BUF, XOR2", "flop": "flops"}
OUTPUT_PINS = {"Y", "QN", "H", "L"}
SPARE = re.compile(r"^spare_(r\d+c\d+)_(tiehi|tielo|[a-z]+?)(\d*)$")


def fail(message):
    sys.stderr.write("metal_eco: error: %s\n" % message)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail("missing file %s" % path)
    with open(path) as handle:
        return handle.read()


# ----------------------------------------------------------------------------
# LEF geometry
# ----------------------------------------------------------------------------

def read_lef_geometry():
    """Layer widths, via shapes and cell pin shapes, in dbu (1000 per um)."""
    widths, vias, cells = {}, {}, {}
    text = read_text(TECH_LEF)
    for block in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
        found = re.search(r"^\s*WIDTH ([\d.]+)\s*;", block.group(2), re.M)
        if found:
            widths[block.group(1)] = round(float(found.group(1)) * 1000)
    for block in re.finditer(r"^VIA (\S+)[^\n]*\n(.*?)^END \1", text, re.M | re.S):
        shapes, layer = [], None
        for line in block.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                x1, y1, x2, y2 = (round(float(value) * 1000) for value in words[1:5])
                shapes.append((layer, (x1, y1, x2, y2)))
        vias[block.group(1)] = shapes
    for path in CELL_LEFS:
        text = read_text(path)
        for macro in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            body = macro.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.M | re.S):
                shapes, layer = [], None
                for line in pin.group(2).splitlines():
                    words = line.replace(";", " ").split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer:
                        x1, y1, x2, y2 = (round(float(value) * 1000) for value in words[1:5])
                        shapes.append((layer, (x1, y1, x2, y2)))
                pins[pin.group(1)] = shapes
            cells[macro.group(1)] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000), pins)
    return widths, vias, cells


def place_rect(rect, origin, orient, size):
    x1, y1, x2, y2 = rect
    x, y = origin
    width, height = size
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    elif orient == "FS":
        box = (x1, height - y2, x2, height - y1)
    else:
        fail("orientation %s is not handled" % orient)
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Def:
    """A DEF held as text, with its components and the spans of its nets."""

    def __init__(self, path):
        self.path = path
        self.text = read_text(path)
        self.components = {}
        start = self.text.find("\nCOMPONENTS ")
        end = self.text.find("\nEND COMPONENTS", start)
        if start < 0 or end < 0:
            fail("%s has no COMPONENTS section" % path)
        for found in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                                 self.text[start:end], re.M):
            name = found.group(1).replace("\\", "")
            self.components[name] = (found.group(2), (int(found.group(3)), int(found.group(4))), found.group(5))
        self.nets_start = self.text.find("\nNETS ")
        self.nets_end = self.text.find("\nEND NETS", self.nets_start)
        if self.nets_start < 0 or self.nets_end < 0:
            fail("%s has no NETS section" % path)
        self.vias = {}
        vias_start = self.text.find("\nVIAS ")
        if vias_start >= 0:
            vias_end = self.text.find("\nEND VIAS", vias_start)
            for found in re.finditer(r"^\s*- (\S+)(.*?);\s*$", self.text[vias_start:vias_end], re.M):
                shapes = [(layer, (int(a), int(b), int(c), int(d))) for layer, a, b, c, d in
                          re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", found.group(2))]
                self.vias[found.group(1)] = shapes or None
        self.spans = None

    def net_spans(self):
        if self.spans is None:
            self.spans = {}
            section = self.text[self.nets_start:self.nets_end]
            for found in re.finditer(r"^    - (\S+) ", section, re.M):
                self.spans[found.group(1).replace("\\", "")] = self.nets_start + found.start()
        return self.spans

    def net_entry(self, name):
        spans = self.net_spans()
        if name not in spans:
            fail("net %s is not in %s" % (name, self.path))
        start = spans[name]
        end = self.text.find(";\n", start)
        return start, end + 2


def split_entry(entry):
    """Name, connections, other attributes and routing items of a net entry."""
    found = re.match(r"    - (\S+)((?:\s+\( \S+ \S+ \))*)(.*)$", entry, re.S)
    if not found:
        fail("unparsed net entry: %s" % entry[:120])
    connections = re.findall(r"\( (\S+) (\S+) \)", found.group(2))
    rest = found.group(3).rstrip().rstrip(";").rstrip()
    routed = re.search(r"\+ ROUTED ", rest)
    if routed:
        attributes = rest[:routed.start()].strip()
        routing = rest[routed.end():]
        items = [item.strip() for item in re.split(r"\s+NEW\s+", " " + routing) if item.strip()]
    else:
        attributes, items = rest.strip(), []
    return found.group(1), connections, attributes, items


def join_entry(name, connections, attributes, items):
    text = "    - %s" % name
    text += "".join(" ( %s %s )" % pair for pair in connections)
    if attributes:
        text += " " + attributes
    if items:
        text += "\n      + ROUTED " + "\n      NEW ".join(items)
    return text + " ;\n"


def item_shapes(item, widths, lef_vias, def_vias):
    """Shapes (layer, rect) of one routing item."""
    words = item.replace("(", " ( ").replace(")", " ) ").split()
    layer = words[0]
    if layer not in widths:
        fail("routing item on unknown layer: %s" % item)
    half = widths[layer] // 2
    points, shapes, index = [], [], 1
    while index < len(words):
        word = words[index]
        if word in ("TAPER", "MASK"):
            index += 2 if word == "MASK" else 1
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            index = close + 1
        elif word == "RECT":
            close = words.index(")", index)
            dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:close])
            x, y = points[-1]
            shapes.append((layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
            index = close + 1
        else:
            via = def_vias.get(word) if word in def_vias else lef_vias.get(word)
            if not via:
                fail("via %s has no shapes" % word)
            x, y = points[-1]
            shapes.extend((via_layer, (x + a, y + b, x + c, y + d)) for via_layer, (a, b, c, d) in via)
            index += 1
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        shapes.append((layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)))
    return shapes


def segment_ends(item, widths):
    """Layer and the two end squares of a plain two-point segment, else None."""
    words = [word for word in item.replace("(", " ( ").replace(")", " ) ").split() if word != "TAPER"]
    if len(words) != 9 or words[1] != "(" or words[5] != "(":
        return None
    x1, y1 = int(words[2]), int(words[3])
    x2 = x1 if words[6] == "*" else int(words[6])
    y2 = y1 if words[7] == "*" else int(words[7])
    half = widths[words[0]] // 2
    return (words[0], (x1 - half, y1 - half, x1 + half, y1 + half), (x2 - half, y2 - half, x2 + half, y2 + half))


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def pin_shapes(design, cells, instance, pin):
    instance = instance.replace("\\", "")
    if instance not in design.components:
        fail("instance %s is not placed in %s" % (instance, design.path))
    master, origin, orient = design.components[instance]
    width, height, pins = cells[master]
    if pin not in pins:
        fail("%s has no pin %s" % (master, pin))
    return [(layer, place_rect(rect, origin, orient, (width, height))) for layer, rect in pins[pin]]


class Geometry:
    def __init__(self, design):
        self.design = design
        self.widths, self.vias, self.cells = read_lef_geometry()

    def shapes(self, item):
        return item_shapes(item, self.widths, self.vias, self.design.vias)

    def pins(self, instance, pin):
        return pin_shapes(self.design, self.cells, instance, pin)


def components_of(nodes):
    """Groups of node indices that share a layer and touch; nodes are lists of shapes."""
    parent = list(range(len(nodes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    by_layer = defaultdict(list)
    for index, shapes in enumerate(nodes):
        for layer, rect in shapes:
            by_layer[layer].append((rect, index))
    for entries in by_layer.values():
        entries.sort()
        for position, (rect, index) in enumerate(entries):
            for other_rect, other in entries[position + 1:]:
                if other_rect[0] > rect[2]:
                    break
                if touches(rect, other_rect):
                    parent[root(index)] = root(other)
    return [root(index) for index in range(len(nodes))]


def connected(geometry, connections, items):
    """True when every pin of the net and every item lie in one piece of metal."""
    nodes = [geometry.pins(instance, pin) for instance, pin in connections if instance != "PIN"]
    nodes += [geometry.shapes(item) for item in items]
    if not nodes:
        return True
    return len(set(components_of(nodes))) == 1


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlist(path, cells):
    text = read_text(path)
    body = text[text.index(");", text.index("module")) + 2:]
    pins_of, drivers, loads = {}, {}, defaultdict(list)
    for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, connections = found.groups()
        if master in ("input", "output", "wire", "assign", "inout"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
            pins[pin] = net.strip().lstrip("\\")
        pins_of[name] = (master, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = "%s/%s" % (name, pin)
            else:
                loads[net].append("%s/%s" % (name, pin))
    if not pins_of:
        fail("no cell in %s" % path)
    return pins_of, drivers, loads


# ----------------------------------------------------------------------------
# plan
# ----------------------------------------------------------------------------

def split_pin(text):
    instance, _, pin = text.rpartition("/")
    if not instance:
        fail("pin %s has no instance" % text)
    return instance, pin


def plan(arguments):
    with open(arguments.patch, "rb") as handle:
        patch = tomllib.load(handle)
    design = Def(arguments.def_path)
    geometry = Geometry(design)
    pins_of, drivers, loads = read_netlist(arguments.netlist, geometry.cells)
    lines, failures = [], 0

    def report(name, passed, detail):
        nonlocal failures
        lines.append("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail))
        failures += not passed

    def location(pin_text):
        instance, pin = split_pin(pin_text)
        shapes = geometry.pins(instance, pin)
        return (sum((rect[0] + rect[2]) / 2 for _, rect in shapes) / len(shapes) / 1000,
                sum((rect[1] + rect[3]) / 2 for _, rect in shapes) / len(shapes) / 1000)

    # Taps
    taps = patch.get("tap", {})
    for name, tap in taps.items():
        driver = drivers.get(tap["net"])
        report("tap %s" % name, driver == tap["driver"],
               "%s driven by %s (%s)" % (tap["net"], driver, tap["function"]))

    # Spare cells, each free in the start netlist
    def tie_net(group, kind):
        cell = "spare_%s_%s" % (group, kind)
        if cell not in pins_of:
            fail("no tie cell %s" % cell)
        return pins_of[cell][1]["H" if kind == "tiehi" else "L"]

    taken = []
    gates = patch.get("gate", [])
    flop = patch["flop"]
    for entry in gates + [dict(flop, inputs={"D": flop["d"]}, output=None, function="ALERT flag")]:
        cell = entry["cell"]
        found = SPARE.match(cell)
        if not found or cell not in pins_of:
            fail("%s is not a spare cell of the start netlist" % cell)
        group, kind = found.group(1), found.group(2)
        master, pins = pins_of[cell]
        tie = tie_net(group, TIE_OF[kind])
        inputs = [pin for pin in pins if pin not in OUTPUT_PINS and pin not in ("CLK", "SE", "SI")]
        free = all(pins[pin] == tie for pin in inputs)
        if kind != "flop":
            output = [pin for pin in pins if pin in OUTPUT_PINS]
            free = free and all(not loads.get(pins[pin]) for pin in output)
        report("spare %s" % cell, free, "%s, inputs on %s, unused in the start netlist" % (master, tie))
        for pin in entry["inputs"]:
            if pin not in inputs:
                fail("%s has no input %s" % (cell, pin))
        taken.append((cell, group, kind, entry))

    # Signals: tap names, the new nets, and the moved pins' new nets
    signals = {name: tap["net"] for name, tap in taps.items()}
    new_nets = {}
    for cell, group, kind, entry in taken:
        if entry.get("output"):
            new_nets[entry["output"]] = {"driver": "%s/%s" % (cell, "Y"), "loads": []}
    if flop["d"] not in new_nets:
        fail("the flop's D net %s is not driven by a gate of the patch" % flop["d"])

    # Connections that change
    moves = []            # (pin, old net, new net)
    tap_loads = defaultdict(list)
    for cell, group, kind, entry in taken:
        for pin, signal in entry["inputs"].items():
            old = pins_of[cell][1][pin]
            if signal in new_nets:
                new_nets[signal]["loads"].append("%s/%s" % (cell, pin))
                moves.append(("%s/%s" % (cell, pin), old, signal))
            elif signal in signals:
                tap_loads[signal].append("%s/%s" % (cell, pin))
                moves.append(("%s/%s" % (cell, pin), old, signals[signal]))
            else:
                fail("%s/%s names an unknown signal %s" % (cell, pin, signal))
    for move in patch.get("move", []):
        instance, pin = split_pin(move["pin"])
        old = pins_of.get(instance, (None, {}))[1].get(pin)
        report("move %s" % move["pin"], old == move["from"], "on %s in the start netlist, to %s" % (old, move["to"]))
        if move["to"] not in new_nets:
            fail("move %s names an unknown new net %s" % (move["pin"], move["to"]))
        new_nets[move["to"]]["loads"].append(move["pin"])
        moves.append((move["pin"], move["from"], move["to"]))
    for name, net in new_nets.items():
        if not net["loads"]:
            fail("new net %s has no load" % name)

    # Groups in reach of the unit's cells
    unit = patch.get("unit", "u_regs.")
    points = [origin for name, (_, origin, _) in design.components.items()
              if name.startswith(unit) and not name.startswith(unit + "g_rate")]
    centre = (sum(x for x, _ in points) / len(points) / 1000, sum(y for _, y in points) / len(points) / 1000)
    kinds = defaultdict(lambda: defaultdict(int))
    group_place = {}
    for name, (master, origin, _) in design.components.items():
        found = SPARE.match(name)
        if found:
            kinds[found.group(1)][found.group(2)] += 1
            group_place.setdefault(found.group(1), []).append(origin)
    reach = {}
    for group, origins in group_place.items():
        x = sum(point[0] for point in origins) / len(origins) / 1000
        y = sum(point[1] for point in origins) / len(origins) / 1000
        distance = math.hypot(x - centre[0], y - centre[1])
        if distance <= REACH_UM:
            reach[group] = (x, y, distance)
    supply, need = defaultdict(int), defaultdict(int)
    for group in reach:
        for kind, count in kinds[group].items():
            if kind in CLASS_OF:
                supply[CLASS_OF[kind]] += count
    for cell, group, kind, entry in taken:
        need[CLASS_OF[kind]] += 1
        report("reach %s" % cell, group in reach, "group %s, %.1f um from the centre of %s's cells"
               % (group, reach.get(group, (0, 0, float("inf")))[2], unit.rstrip(".")))
    lines.append("")
    lines.append("groups within %.0f um of %s's cells (centre %.1f, %.1f um): %s"
                 % (REACH_UM, unit.rstrip("."), centre[0], centre[1],
                    " ".join("%s (%.1f um)" % (group, reach[group][2]) for group in sorted(reach, key=lambda g: reach[g][2]))))
    lines.append("%-26s %6s %6s" % ("spare cells", "needed", "there"))
    for name in ("NAND-type (NAND2, OAI22)", "NOR-type (NOR2, AOI22)", "INV", "BUF, XOR2", "flops"):
        lines.append("%-26s %6d %6d" % (name, need[name], supply[name]))
        if need[name] > supply[name]:
            report("supply %s" % name, False, "%d needed, %d in reach" % (need[name], supply[name]))
    lines.append("")

    # Net lengths
    lines.append("%-26s %5s %9s" % ("new net or tap", "pins", "HPWL um"))
    for name, net in sorted(new_nets.items()):
        spots = [location(pin) for pin in [net["driver"]] + net["loads"]]
        length = max(x for x, _ in spots) - min(x for x, _ in spots) + max(y for _, y in spots) - min(y for _, y in spots)
        net["hpwl_um"] = round(length, 1)
        lines.append("%-26s %5d %9.1f" % (name, len(spots), length))
        report("length %s" % name, length <= LONG_NET_UM, "%.1f um, a spare buffer above %.0f um" % (length, LONG_NET_UM))

    # Tap lengths: from the existing pin of each tapped net nearest its new loads
    anchors = {}
    for signal, new_pins in sorted(tap_loads.items()):
        net = signals[signal]
        spots = [location(pin) for pin in new_pins]
        x = sum(point[0] for point in spots) / len(spots)
        y = sum(point[1] for point in spots) / len(spots)
        moved = {pin for pin, _, _ in moves}
        candidates = [pin for pin in [drivers[net]] + loads[net] if pin not in moved]
        best = min(candidates, key=lambda pin: abs(location(pin)[0] - x) + abs(location(pin)[1] - y))
        anchor = location(best)
        anchors[signal] = best
        distance = abs(anchor[0] - x) + abs(anchor[1] - y)
        lines.append("%-26s %5d %9.1f  from %s" % ("tap " + signal, len(new_pins) + 1, distance, best))
        report("length tap %s" % signal, distance <= LONG_NET_UM, "%.1f um from %s" % (distance, best))
    lines.append("")

    # Nets whose routing changes
    changed = sorted(set(new_nets) | {signals[signal] for signal in tap_loads} | {old for _, old, _ in moves})
    lines.append("nets changed: %d (%d new, %d tapped, %d losing a pin)"
                 % (len(changed), len(new_nets), len(tap_loads), len({old for _, old, _ in moves})))
    lines.append("spare cells taken: %d gates and 1 flop" % len(gates))

    os.makedirs(arguments.dir, exist_ok=True)
    with open(os.path.join(arguments.dir, "plan.json"), "w") as handle:
        json.dump({"new_nets": new_nets, "taps": {signal: {"net": signals[signal], "anchor": anchors[signal],
                                                            "loads": tap_loads[signal]} for signal in tap_loads},
                   "moves": moves, "changed_nets": changed, "flop": flop["cell"]}, handle, indent=1, sort_keys=True)
    with open(os.path.join(arguments.dir, "spare_taken.csv"), "w", newline="") as handle:
        handle.write("# Generated by flow/metal_eco.py from %s: spare cells taken by the change\n" % arguments.patch)
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["cell", "group", "function", "used_inputs"])
        for cell, group, kind, entry in taken:
            writer.writerow([cell, group, entry["function"], " ".join(sorted(entry["inputs"]))])
    write_netlist_edits(os.path.join(arguments.dir, "netlist.tcl"), new_nets, moves)
    with open(os.path.join(arguments.dir, "route_nets.tcl"), "w") as handle:
        handle.write("# Generated by flow/metal_eco.py plan. Do not edit.\n")
        handle.write("set eco_route_nets {%s}\n" % " ".join(sorted(set(new_nets) | {signals[s] for s in tap_loads})))
    with open(os.path.join(arguments.dir, "plan.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        fail("%d plan items failed" % failures)


EDIT_HEADER = ("# Generated by flow/metal_eco.py plan. Do not edit.\n"
               "set block [ord::get_db_block]\n"
               "proc eco_pin {block text} {\n"
               "    set split [string last / $text]\n"
               "    set inst [$block findInst [string range $text 0 [expr {$split - 1}]]]\n"
               "    if {$inst eq \"NULL\"} { error \"metal_eco: no instance in $text\" }\n"
               "    if {[$inst isDoNotTouch]} {\n"
               "        $inst setDoNotTouch 0\n"
               "        lappend ::eco_touched $inst\n"
               "    }\n"
               "    set iterm [$inst findITerm [string range $text [expr {$split + 1}] end]]\n"
               "    if {$iterm eq \"NULL\"} { error \"metal_eco: no pin $text\" }\n"
               "    set net [$iterm getNet]\n"
               "    if {$net ne \"NULL\" && [$net isDoNotTouch]} {\n"
               "        $net setDoNotTouch 0\n"
               "        lappend ::eco_touched $net\n"
               "    }\n"
               "    return $iterm\n}\n"
               "set ::eco_touched {}\n"
               "proc eco_net {block name} {\n"
               "    set net [$block findNet $name]\n"
               "    if {$net eq \"NULL\"} { error \"metal_eco: no net $name\" }\n"
               "    return $net\n}\n")


# Taken spare gates stay do-not-touch, as release 1.3 left them
EDIT_FOOTER = "foreach inst $::eco_touched { $inst setDoNotTouch 1 }\nset ::eco_touched {}\n"


def write_netlist_edits(path, new_nets, moves):
    """The change as connections alone, on the start database."""
    with open(path, "w") as handle:
        handle.write(EDIT_HEADER)
        for name in sorted(new_nets):
            handle.write("[odb::dbNet_create $block {%s}] setSigType SIGNAL\n" % name)
        for name, net in sorted(new_nets.items()):
            handle.write("[eco_pin $block {%s}] connect [eco_net $block {%s}]\n" % (net["driver"], name))
        for pin, old, new in moves:
            handle.write("[eco_pin $block {%s}] disconnect\n" % pin)
            handle.write("[eco_pin $block {%s}] connect [eco_net $block {%s}]\n" % (pin, new))
        handle.write(EDIT_FOOTER)


# ----------------------------------------------------------------------------
# cut
# ----------------------------------------------------------------------------

def cut(arguments):
    with open(os.path.join(arguments.dir, "plan.json")) as handle:
        plan_data = json.load(handle)
    design = Def(arguments.def_path)
    geometry = Geometry(design)
    by_net = defaultdict(list)
    for pin, old, new in plan_data["moves"]:
        by_net[old].append(split_pin(pin))
    edits, lines = [], []
    for net, removed in sorted(by_net.items()):
        start, end = design.net_entry(net)
        name, connections, attributes, items = split_entry(design.text[start:end])
        kept_pins = [pair for pair in connections if tuple(pair) not in removed]
        if len(kept_pins) != len(connections) - len(removed):
            fail("net %s lacks a pin to cut: %s" % (net, removed))
        cut_shapes = [shape for instance, pin in removed for shape in geometry.pins(instance, pin)]
        kept_shapes = [geometry.pins(instance, pin) for instance, pin in kept_pins]

        def on_pin(shapes, pins):
            return any(layer == pin_layer and touches(rect, pin_rect)
                       for layer, rect in shapes for pin_layer, pin_rect in pins)

        shapes = [geometry.shapes(item) for item in items]
        gone = {index for index, item_shapes_ in enumerate(shapes) if on_pin(item_shapes_, cut_shapes)}

        # Prune dead ends back to the last branch or kept pin
        while True:
            alive = [index for index in range(len(items)) if index not in gone]
            nodes = [shapes[index] for index in alive] + kept_shapes
            degree = defaultdict(int)
            by_layer = defaultdict(list)
            for position, node in enumerate(nodes):
                for layer, rect in node:
                    by_layer[layer].append((rect, position))
            pairs = set()
            for entries in by_layer.values():
                for first in range(len(entries)):
                    for second in range(first + 1, len(entries)):
                        a, b = entries[first][1], entries[second][1]
                        if a != b and touches(entries[first][0], entries[second][0]):
                            pairs.add((min(a, b), max(a, b)))
            sides = defaultdict(set)
            for entries in by_layer.values():
                for first in range(len(entries)):
                    for second in range(first + 1, len(entries)):
                        a, b = entries[first][1], entries[second][1]
                        if a != b and touches(entries[first][0], entries[second][0]):
                            layer = [key for key, value in by_layer.items() if value is entries][0]
                            sides[a].add(layer)
                            sides[b].add(layer)
            for a, b in pairs:
                degree[a] += 1
                degree[b] += 1

            neighbours = defaultdict(list)
            for a, b in pairs:
                neighbours[a].append(b)
                neighbours[b].append(a)

            # A via whose metal on one side meets nothing is a dead end too,
            # as is a segment that meets others at one end alone
            def dead(position):
                layers = {layer for layer, _ in nodes[position]}
                metal = {layer for layer in layers if layer.startswith("M")}
                if len(metal) > 1 and not metal <= sides[position]:
                    return True
                if degree[position] <= 1:
                    return True
                ends = segment_ends(items[alive[position]], geometry.widths)
                if not ends:
                    return False
                layer, first, second = ends
                met = set()
                for other in neighbours[position]:
                    for other_layer, rect in nodes[other]:
                        if other_layer != layer:
                            continue
                        at = (touches(rect, first), touches(rect, second))
                        if at[0] or at[1]:
                            met.add(at)
                        elif touches(rect, nodes[position][0][1]):
                            met.add((True, True))
                return met in ({(True, False)}, {(False, True)})

            leaves = [alive[position] for position in range(len(alive))
                      if dead(position) and not {layer for layer, _ in shapes[alive[position]]} - DRAWN_LAYERS]
            if not leaves:
                break
            gone.update(leaves)
        held = [items[index] for index in gone if {layer for layer, _ in shapes[index]} - DRAWN_LAYERS]
        if held:
            fail("cutting net %s would remove shapes on held layers: %s" % (net, held[:3]))
        kept_items = [item for index, item in enumerate(items) if index not in gone]
        if len(kept_pins) > 1 and not connected(geometry, kept_pins, kept_items):
            fail("net %s is no longer connected after the cut" % net)
        lines.append("cut %s: %d pins removed, %d of %d routing items removed"
                     % (net, len(removed), len(gone), len(items)))
        edits.append((start, end, join_entry(name, kept_pins, attributes, kept_items)))
    text = design.text
    for start, end, entry in sorted(edits, reverse=True):
        text = text[:start] + entry + text[end:]
    with open(arguments.out, "w") as handle:
        handle.write(text)

    with open(os.path.join(arguments.dir, "cut.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


# ----------------------------------------------------------------------------
# splice
# ----------------------------------------------------------------------------

def normal(item):
    return " ".join(item.split())


def splice(arguments):
    with open(os.path.join(arguments.dir, "plan.json")) as handle:
        plan_data = json.load(handle)
    design = Def(arguments.def_path)
    routed = Def(arguments.routed)
    geometry = Geometry(design)
    edits, additions, lines = [], [], []

    def routed_items(name, old=()):
        start, end = routed.net_entry(name)
        _, connections, _, items = split_entry(routed.text[start:end])
        if not items:
            fail("the scratch session left %s unrouted" % name)

        # A piece of an old segment that the router split at a new joint
        # is the old segment
        old_text = {normal(item) for item in old}
        def segment(item):
            words = [word for word in item.split() if word != "TAPER"]
            return len(words) >= 9 and words[1] == "(" and words[5] == "(" and "RECT" not in words

        old_wires = [shape for item in old if segment(item) for shape in geometry.shapes(item)]
        new_items = []
        for item in items:
            if normal(item) in old_text:
                continue
            if segment(item) and all(
                    any(layer == old_layer and rect[0] >= box[0] and rect[1] >= box[1]
                        and rect[2] <= box[2] and rect[3] <= box[3] for old_layer, box in old_wires)
                    for layer, rect in geometry.shapes(item)):
                continue
            new_items.append(item)
        layers = {layer for item in new_items for layer, _ in geometry.shapes(item)}
        if layers - DRAWN_LAYERS:
            fail("the scratch wiring of %s adds shapes on held layers %s" % (name, sorted(layers - DRAWN_LAYERS)))
        return connections, items, new_items

    for signal, tap in sorted(plan_data["taps"].items()):
        start, end = design.net_entry(tap["net"])
        _, _, new_items = routed_items(tap["net"], split_entry(design.text[start:end])[3])
        start, end = design.net_entry(tap["net"])
        name, connections, attributes, items = split_entry(design.text[start:end])
        connections = connections + [tuple(split_pin(pin)) for pin in tap["loads"]]
        items = items + new_items
        if not connected(geometry, connections, items):
            fail("tapped net %s is not connected by metal" % name)
        lines.append("tap %s on %s: %d pins added, %d routing items added" % (signal, name, len(tap["loads"]), len(new_items)))
        edits.append((start, end, join_entry(name, connections, attributes, items)))
    for name, net in sorted(plan_data["new_nets"].items()):
        connections, items, _ = routed_items(name)
        expected = sorted(tuple(split_pin(pin)) for pin in [net["driver"]] + net["loads"])
        if sorted(tuple(pair) for pair in connections) != expected:
            fail("the scratch net %s has pins %s, the plan %s" % (name, connections, expected))
        if not connected(geometry, connections, items):
            fail("new net %s is not connected by metal" % name)
        lines.append("new %s: %d pins, %d routing items" % (name, len(connections), len(items)))
        additions.append(join_entry(name, connections, "+ USE SIGNAL", items))
    text = design.text
    for start, end, entry in sorted(edits, reverse=True):
        text = text[:start] + entry + text[end:]
    count = re.search(r"\nNETS (\d+) ;", text)
    text = text[:count.start()] + "\nNETS %d ;" % (int(count.group(1)) + len(additions)) + text[count.end():]
    end_nets = text.find("\nEND NETS")
    text = text[:end_nets + 1] + "".join(additions) + text[end_nets + 1:]
    with open(arguments.out, "w") as handle:
        handle.write(text)
    with open(os.path.join(arguments.dir, "splice.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


# ----------------------------------------------------------------------------
# wires
# ----------------------------------------------------------------------------

def wires(arguments):
    """The changed nets' wiring as database edits, for release 1.3's database."""
    with open(os.path.join(arguments.dir, "plan.json")) as handle:
        plan_data = json.load(handle)
    design = Def(arguments.def_path)
    lines = ["# Generated by flow/metal_eco.py wires from %s. Do not edit." % arguments.def_path,
             "set block [ord::get_db_block]",
             "set tech  [ord::get_db_tech]",
             "set encoder [odb::dbWireEncoder]",
             "proc eco_layer {tech name} {",
             "    set layer [$tech findLayer $name]",
             "    if {$layer eq \"NULL\"} { error \"metal_eco: no layer $name\" }",
             "    return $layer",
             "}",
             "proc eco_via {tech block name} {",
             "    set via [$tech findVia $name]",
             "    if {$via ne \"NULL\"} { return [list tech $via] }",
             "    set via [$block findVia $name]",
             "    if {$via ne \"NULL\"} { return [list block $via] }",
             "    error \"metal_eco: no via $name\"",
             "}"]
    for name in plan_data["changed_nets"]:
        start, end = design.net_entry(name)
        _, _, _, items = split_entry(design.text[start:end])
        lines.append("set net [$block findNet {%s}]" % name)
        lines.append("if {$net eq \"NULL\"} { error \"metal_eco: no net %s\" }" % name)
        lines.append("if {[$net getWire] ne \"NULL\"} { odb::dbWire_destroy [$net getWire] }")
        if not items:
            continue
        lines.append("$encoder begin [odb::dbWire_create $net]")
        for item in items:
            words = item.replace("(", " ( ").replace(")", " ) ").split()
            if "TAPER" in words or "MASK" in words:
                fail("net %s has a routing item that the stage can't write: %s" % (name, item))
            lines.append("$encoder newPath [eco_layer $tech %s] ROUTED" % words[0])
            index, last = 1, None
            while index < len(words):
                word = words[index]
                if word == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    if len(values) != 2:
                        fail("net %s has a point with an extension: %s" % (name, item))
                    lines.append("$encoder addPoint %d %d" % (x, y))
                    last = (x, y)
                    index = close + 1
                elif word == "RECT":
                    close = words.index(")", index)
                    lines.append("$encoder addRect %s" % " ".join(words[index + 2:close]))
                    index = close + 1
                else:
                    lines.append("lassign [eco_via $tech $block %s] kind via" % word)
                    lines.append("if {$kind eq \"tech\"} { $encoder addTechVia $via } else { $encoder addVia $via }")
                    index += 1
        lines.append("$encoder end")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("wires: %d nets written to %s" % (len(plan_data["changed_nets"]), arguments.out))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("command", choices=("plan", "cut", "splice", "wires"))
    parser.add_argument("--patch")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--routed")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--out")
    arguments = parser.parse_args()
    if arguments.command == "plan":
        if not arguments.patch or not arguments.netlist:
            fail("plan needs --patch and --netlist")
        plan(arguments)
    elif arguments.command == "cut":
        if not arguments.out:
            fail("cut needs --out")
        cut(arguments)
    elif arguments.command == "wires":
        if not arguments.out:
            fail("wires needs --out")
        wires(arguments)
    else:
        if not arguments.routed or not arguments.out:
            fail("splice needs --routed and --out")
        splice(arguments)


if __name__ == "__main__":
    main()
