#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# def_layer_diff.py
# Shapes, nets and instances that differ between two DEFs
# ----------------------------------------------------------------------------
"""Reports what a metal-only change redrew between two DEFs of one design.

Usage: def_layer_diff.py --start A.def --final B.def [--out REPORT.txt]
                         [--held V5 M6 V6 M7 V7 M8 V8 M9] [--lef TECH.lef]

Every shape is compared as exact geometry within its net: a wire segment by
layer, end points (with their extensions), width, mask and taper or shape
type, a via by name, point, orientation and mask, a patch by its rectangle.
Paths are cut into segments between consecutive points, so the same
shapes written in another order or in other paths are equal. Vias count on
their cut layer, taken from the DEF's VIAS and the technology LEF.

The report holds a table of the shapes added and removed on each layer
(regular wires and vias, special-net shapes, and pins, fill and
blockages), then the nets whose routing or connections differ, the
instances added, removed, moved, re-oriented or of another master, and
the differences in fill cells, pins, rows and blockages.

With --held, each named layer must be unchanged, and the script exits 1
when one is not. It also exits 1 on a missing file and on a section or
statement that it cannot read.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef",
                        "asap7_tech_1x_201209.lef")
SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "FILLS", "BLOCKAGES",
            "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "SCANCHAINS", "STYLES", "PINPROPERTIES", "SLOTS"}
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA",
          "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT", "NAMESCASESENSITIVE"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
FILL_CELL = re.compile(r"^(FILLER|FILL|DECAP|TAPCELL|TAP)")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SHOWN = 20


class DefError(Exception):
    pass


# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------

def read_technology(path):
    """Layer order and type, and the layers of each fixed via, from a technology LEF."""
    if not os.path.isfile(path):
        raise DefError("missing technology LEF %s" % path)
    layers, vias = {}, {}
    current, via = None, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                current = words[1]
                layers[current] = {"order": len(layers), "type": None}
            elif words[0] == "TYPE" and current is not None and via is None:
                layers[current]["type"] = words[1]
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif via is not None and words[0] == "LAYER":
                vias[via].append(words[1])
            elif via is not None and words[:2] == ["END", via]:
                via = None
            elif words[0] == "END" and len(words) == 2 and words[1] == current:
                current = None
    if not layers:
        raise DefError("%s holds no layers" % path)
    return layers, vias


class Technology:
    def __init__(self, path):
        self.layers, fixed = read_technology(path)
        self.fixed = {name: self.via_layers(name, names) for name, names in fixed.items()}

    def via_layers(self, name, names):
        """(cut layer, bottom layer, top layer) of a via."""
        known = [layer for layer in names if layer in self.layers]
        if len(known) != len(names) or len(names) < 3:
            raise DefError("via %s has layers %s, which the technology LEF does not hold" % (name, " ".join(names)))
        cuts = [layer for layer in known if self.layers[layer]["type"] == "CUT"]
        metals = sorted((layer for layer in known if layer not in cuts),
                        key=lambda layer: self.layers[layer]["order"])
        if len(cuts) != 1 or len(metals) < 2:
            raise DefError("via %s has no single cut layer between two metals" % name)
        return cuts[0], metals[0], metals[-1]

    def order(self, layer):
        return (self.layers[layer]["order"], layer) if layer in self.layers else (len(self.layers), layer)


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------

QUOTED = re.compile(r'"(?:[^"\\]|\\.)*"|\S+')


def statements(path, wanted=None):
    """Statements of a DEF as (section, words, line), streamed.

    wanted(section, name) may skip a statement of a section unread, from
    the name that follows its '-'.
    """
    if not os.path.isfile(path):
        raise DefError("missing DEF %s" % path)
    section = None
    words, first, skipping = [], 0, False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if skipping:
                if line.rstrip().endswith(";"):
                    skipping = False
                continue
            if ";" in line:
                line = line.replace(";", " ; ")
            tokens = QUOTED.findall(line) if '"' in line else line.split()
            if not tokens or tokens[0].startswith("#"):
                continue
            if not words:
                first = number
                head = tokens[0]
                if section is None:
                    if head == "END" and tokens[1:] == ["DESIGN"]:
                        return
                    if head in SECTIONS:
                        section = head
                        continue
                    if head not in HEADER:
                        raise DefError("%s line %d: %s is not read" % (path, number, head))
                else:
                    if head == "END":
                        if tokens[1:] != [section]:
                            raise DefError("%s line %d: END %s inside %s" % (
                                path, number, " ".join(tokens[1:]), section))
                        section = None
                        continue
                    if head != "-" and section != "PROPERTYDEFINITIONS":
                        raise DefError("%s line %d: statement of %s starts with %s" % (path, number, section, head))
                    if wanted is not None and not wanted(section, tokens[1] if len(tokens) > 1 else ""):
                        if tokens[-1] != ";":
                            skipping = True
                        continue
            for token in tokens:
                if token == ";":
                    yield section, words, first
                    words = []
                    first = number
                else:
                    words.append(token)
    if section is not None or words:
        raise DefError("%s ends inside %s" % (path, section or "a statement"))
    raise DefError("%s has no END DESIGN" % path)


def point_order(position):
    return position[0], position[1], position[2] is not None, position[2] or 0


def point(words, index, previous, where):
    """A point '( x y [ext] )' at words[index], with '*' taken from the previous point."""
    try:
        end = words.index(")", index)
        values = words[index + 1:end]
        if len(values) not in (2, 3):
            raise ValueError
        x = previous[0] if values[0] == "*" else int(values[0])
        y = previous[1] if values[1] == "*" else int(values[1])
        extension = None if len(values) == 2 else (previous[2] if values[2] == "*" else int(values[2]))
    except (ValueError, TypeError, IndexError):
        raise DefError("%s: cannot read the point at '%s'" % (where, " ".join(words[index:index + 5])))
    return (x, y, extension), end + 1


class Design:
    def __init__(self, path, technology):
        self.path = path
        self.technology = technology
        self.vias = dict(technology.fixed)
        self.header = defaultdict(list)
        self.definitions = defaultdict(set)
        self.components = {}
        self.pins = {}
        self.blockages = set()
        self.fills = set()
        self.nets = {}
        self.net_shapes = {}
        self.layers_seen = set()

    # Geometry of one net ---------------------------------------------------

    def via_of(self, name, where):
        if name not in self.vias:
            raise DefError("%s: via %s is defined in neither the DEF nor the LEF" % (where, name))
        return self.vias[name]

    def wiring(self, words, index, special, where):
        """Shapes of one wiring statement from words[index] (its layer), and the index after it."""
        shapes = set()
        while True:
            layer = words[index]
            index += 1
            width = shape = style = taper = None
            mask = None
            if special:
                width = words[index]
                index += 1
            elif index < len(words) and words[index] == "TAPER":
                taper = "TAPER"
                index += 1
            elif index < len(words) and words[index] == "TAPERRULE":
                taper = "TAPERRULE " + words[index + 1]
                index += 2
            current = None
            while index < len(words):
                word = words[index]
                if word == "+" and special and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    value = words[index + 2]
                    if words[index + 1] == "SHAPE":
                        shape = value
                    elif words[index + 1] == "STYLE":
                        style = value
                    else:
                        mask = value
                    index += 3
                elif word == "STYLE" and not special:
                    style = words[index + 1]
                    index += 2
                elif word == "MASK":
                    mask = words[index + 1]
                    index += 2
                elif word == "(":
                    position, index = point(words, index, current, where)
                    if current is not None:
                        ends = tuple(sorted((current, position), key=point_order))
                        shapes.add(("wire", layer, ends, width, shape, style, taper, mask))
                    current = position
                    mask = None
                elif word == "RECT":
                    if current is None or words[index + 1] != "(":
                        raise DefError("%s: RECT with no point before it" % where)
                    try:
                        dx0, dy0, dx1, dy1 = (int(value) for value in words[index + 2:index + 6])
                    except ValueError:
                        raise DefError("%s: cannot read RECT %s" % (where, " ".join(words[index:index + 7])))
                    box = (current[0] + dx0, current[1] + dy0, current[0] + dx1, current[1] + dy1)
                    shapes.add(("rect", layer, box, mask))
                    index += 7
                    mask = None
                elif word == "VIRTUAL":
                    current, index = point(words, index + 1, current, where)
                elif word in ("NEW", "+"):
                    break
                else:
                    if current is None:
                        raise DefError("%s: via %s with no point before it" % (where, word))
                    cut, bottom, top = self.via_of(word, where)
                    index += 1
                    orient = None
                    if index < len(words) and words[index] in ORIENTS:
                        orient = words[index]
                        index += 1
                    array = None
                    if index < len(words) and words[index] == "DO":
                        array = tuple(words[index:index + 7])
                        index += 7
                    shapes.add(("via", cut, word, current[:2], orient, array, shape if special else None, mask))
                    layer = top if layer == bottom else bottom if layer == top else layer
                    mask = None
            if index < len(words) and words[index] == "NEW":
                index += 1
                continue
            return shapes, index

    def net(self, words, special, line):
        """Connections, shapes and other attributes of a NETS or SPECIALNETS statement."""
        name = words[1]
        where = "%s line %d, net %s" % (self.path, line, name)
        connections, shapes, attributes = set(), set(), []
        index = 2
        while index < len(words) and words[index] == "(":
            end = words.index(")", index)
            connections.add(tuple(words[index + 1:end]))
            index = end + 1
        while index < len(words):
            if words[index] != "+":
                raise DefError("%s: cannot read '%s'" % (where, " ".join(words[index:index + 4])))
            keyword = words[index + 1]
            index += 2
            if keyword in WIRING:
                if keyword == "SHIELD":
                    index += 1
                if index >= len(words):
                    attributes.append(keyword)
                    continue
                found, index = self.wiring(words, index, special, where)
                shapes |= found
                attributes.append(keyword)
            elif special and keyword in ("RECT", "POLYGON"):
                layer = words[index]
                index += 1
                mask = None
                if words[index] == "+" and words[index + 1] == "MASK":
                    mask = words[index + 2]
                    index += 3
                points = []
                while index < len(words) and words[index] == "(":
                    position, index = point(words, index, points[-1] if points else None, where)
                    points.append(position[:2])
                shapes.add((keyword.lower(), layer, tuple(points), mask))
            elif special and keyword == "VIA":
                via = words[index]
                cut = self.via_of(via, where)[0]
                index += 1
                orient = None
                if words[index] in ORIENTS:
                    orient = words[index]
                    index += 1
                while index < len(words) and words[index] == "(":
                    position, index = point(words, index, None, where)
                    shapes.add(("via", cut, via, position[:2], orient, None, None, None))
            else:
                start = index
                while index < len(words) and words[index] != "+":
                    index += 1
                attributes.append(" ".join([keyword] + words[start:index]))
        return name, connections, shapes, tuple(sorted(attributes))

    # Sections ----------------------------------------------------------------

    def read(self, nets_wanted=None):
        """Reads the DEF; with nets_wanted, a second time for the shapes of those nets alone."""
        wanted = None
        if nets_wanted is not None:
            if not nets_wanted:
                return
            wanted = lambda section, name: (section, name) in nets_wanted
        for section, words, line in statements(self.path, wanted):
            if nets_wanted is not None and section not in ("NETS", "SPECIALNETS"):
                continue
            try:
                self.statement(section, words, line, nets_wanted is not None)
            except (IndexError, ValueError):
                raise DefError("%s line %d: cannot read %s" % (self.path, line, " ".join(words[:6])))

    def statement(self, section, words, line, shapes_only):
        if section is None:
            self.header[words[0]].append(" ".join(words))
        elif section == "VIAS":
            self.via_definition(words, line)
        elif section in ("NETS", "SPECIALNETS"):
            name, connections, shapes, attributes = self.net(words, section == "SPECIALNETS", line)
            key = (section, name)
            if shapes_only:
                self.net_shapes[key] = shapes
                return
            if key in self.nets:
                raise DefError("%s line %d: net %s given twice" % (self.path, line, name))
            self.nets[key] = (hash(frozenset(shapes)), len(shapes), frozenset(connections), attributes)
            self.layers_seen |= {shape[1] for shape in shapes}
        elif section == "COMPONENTS":
            self.component(words, line)
        elif section == "PINS":
            self.pin(words, line)
        elif section == "BLOCKAGES":
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else "placement"
            self.blockages.add((layer, " ".join(words)))
        elif section == "FILLS":
            self.fill(words, line)
        else:
            self.definitions[section].add(" ".join(words))

    def via_definition(self, words, line):
        name = words[1]
        self.definitions["VIAS"].add(" ".join(words))
        if "LAYERS" in words:
            index = words.index("LAYERS")
            names = words[index + 1:index + 4]
        else:
            names = sorted({words[index + 1] for index, word in enumerate(words) if word in ("RECT", "POLYGON")})
        self.vias[name] = self.technology.via_layers(name, names)

    def component(self, words, line):
        name, master = words[1], words[2]
        place, others = ("UNPLACED", None, None, None), []
        index = 3
        while index < len(words):
            if words[index] != "+":
                raise DefError("%s line %d: cannot read component %s" % (self.path, line, name))
            keyword = words[index + 1]
            start = index + 2
            index = start
            while index < len(words) and words[index] != "+":
                index += 1
            values = words[start:index]
            if keyword in ("PLACED", "FIXED", "COVER"):
                if len(values) != 5 or values[0] != "(" or values[3] != ")":
                    raise DefError("%s line %d: cannot read the place of %s" % (self.path, line, name))
                place = (keyword, int(values[1]), int(values[2]), values[4])
            elif keyword == "UNPLACED":
                place = ("UNPLACED", None, None, None)
            else:
                others.append(" ".join([keyword] + values))
        self.components[name] = (master, place, tuple(others))

    def pin(self, words, line):
        """Attributes, place and shapes of a pin; each port's shapes carry the port's place."""
        name = words[1]
        shapes, pending, attributes = [], [], []
        place = None
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise DefError("%s line %d: cannot read pin %s" % (self.path, line, name))
            keyword = words[index + 1]
            start = index + 2
            index = start
            while index < len(words) and words[index] != "+":
                index += 1
            values = words[start:index]
            if keyword in ("LAYER", "POLYGON"):
                pending.append((values[0], keyword, tuple(values)))
            elif keyword == "VIA":
                pending.append((self.via_of(values[0], "%s line %d" % (self.path, line))[0], keyword, tuple(values)))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                place = (keyword,) + tuple(values)
                shapes += [shape + (place,) for shape in pending]
                pending = []
            elif keyword != "PORT":
                attributes.append(" ".join([keyword] + values))
        shapes += pending
        self.pins[name] = (tuple(attributes), place, frozenset(shapes))
        self.layers_seen |= {shape[0] for shape in shapes}

    def fill(self, words, line):
        if words[1] == "LAYER":
            layer = words[2]
            index = 3
            while index < len(words):
                if words[index] in ("RECT", "POLYGON"):
                    end = index + 1
                    while end < len(words) and words[end] == "(":
                        end = words.index(")", end) + 1
                    self.fills.add((layer, " ".join(words[index:end])))
                    index = end
                else:
                    index += 1
        elif words[1] == "VIA":
            cut = self.via_of(words[2], "%s line %d" % (self.path, line))[0]
            for position in re.findall(r"\( (-?\d+) (-?\d+) \)", " ".join(words)):
                self.fills.add((cut, "VIA %s %s %s" % (words[2], position[0], position[1])))
        else:
            raise DefError("%s line %d: cannot read fill %s" % (self.path, line, " ".join(words[:4])))


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.lines = []
        self.short = []

    def add(self, text=""):
        self.lines.append(text)
        self.short.append(text)

    def names(self, title, names):
        names = sorted(names)
        self.lines.append("  %s (%d)%s" % (title, len(names), ":" if names else ""))
        self.short.append(self.lines[-1])
        for index in range(0, len(names), 4):
            line = "    " + "  ".join(names[index:index + 4])
            self.lines.append(line)
            if index < SHOWN:
                self.short.append(line)
        if len(names) > SHOWN:
            self.short.append("    ... and %d more" % (len(names) - SHOWN))


def compare(start, final, technology, held):
    report = Report()
    table = defaultdict(lambda: defaultdict(int))

    def count(shapes, column):
        for shape in shapes:
            table[shape[1]][column] += 1

    # Nets: digests first, shapes only of the nets that differ
    routing, connections, attributes = [], [], []
    for key in set(start.nets) & set(final.nets):
        a, b = start.nets[key], final.nets[key]
        if a[:2] != b[:2]:
            routing.append(key)
        if a[2] != b[2]:
            connections.append(key)
        if a[3] != b[3]:
            attributes.append(key)
    only_final = set(final.nets) - set(start.nets)
    only_start = set(start.nets) - set(final.nets)
    start.read(set(routing) | only_start)
    final.read(set(routing) | only_final)
    for key in routing:
        kind = "special" if key[0] == "SPECIALNETS" else "regular"
        count(final.net_shapes[key] - start.net_shapes[key], kind + "+")
        count(start.net_shapes[key] - final.net_shapes[key], kind + "-")
    for key in only_final:
        count(final.net_shapes[key], ("special" if key[0] == "SPECIALNETS" else "regular") + "+")
    for key in only_start:
        count(start.net_shapes[key], ("special" if key[0] == "SPECIALNETS" else "regular") + "-")

    # Pins, fill and blockages by layer
    for name in set(start.pins) | set(final.pins):
        a = start.pins[name][2] if name in start.pins else frozenset()
        b = final.pins[name][2] if name in final.pins else frozenset()
        for shape in b - a:
            table[shape[0]]["other+"] += 1
        for shape in a - b:
            table[shape[0]]["other-"] += 1
    for layer, _ in final.fills - start.fills:
        table[layer]["other+"] += 1
    for layer, _ in start.fills - final.fills:
        table[layer]["other-"] += 1
    for layer, _ in final.blockages - start.blockages:
        if layer != "placement":
            table[layer]["other+"] += 1
    for layer, _ in start.blockages - final.blockages:
        if layer != "placement":
            table[layer]["other-"] += 1

    # Layer table
    layers = set(table) | set(held) | start.layers_seen | final.layers_seen | \
        {layer for layer, _ in start.fills | final.fills | start.blockages | final.blockages if layer != "placement"}
    columns = ("regular+", "regular-", "special+", "special-", "other+", "other-")
    report.add("Shapes in the final DEF and not in the start DEF (added), and the reverse (removed)")
    report.add("%-8s %9s %9s   %9s %9s %9s %9s %9s %9s" % (
        "layer", "added", "removed", "nets+", "nets-", "special+", "special-", "other+", "other-"))
    totals = defaultdict(int)
    for layer in sorted(layers, key=technology.order):
        row = table[layer]
        added = row["regular+"] + row["special+"] + row["other+"]
        removed = row["regular-"] + row["special-"] + row["other-"]
        report.add("%-8s %9d %9d   %s" % (layer, added, removed, " ".join("%9d" % row[column] for column in columns)))
        for column in columns:
            totals[column] += row[column]
    report.add("%-8s %9d %9d   %s" % (
        "total", totals["regular+"] + totals["special+"] + totals["other+"],
        totals["regular-"] + totals["special-"] + totals["other-"],
        " ".join("%9d" % totals[column] for column in columns)))
    report.add("Nets counts the wires, vias and patches of regular nets, special the shapes of special")
    report.add("nets, and other the shapes of pins, fill and blockages.")
    report.add()

    # Net lists
    regular = lambda keys: [key[1] for key in keys if key[0] == "NETS"]
    special = lambda keys: [key[1] for key in keys if key[0] == "SPECIALNETS"]
    report.add("Nets: %d in the start DEF, %d in the final DEF" % (
        len(regular(start.nets)), len(regular(final.nets))))
    report.names("only in the final DEF", regular(only_final))
    report.names("only in the start DEF", regular(only_start))
    report.names("in both, routing changed", regular(routing))
    report.names("in both, connections changed", regular(connections))
    report.names("in both, other attributes changed", regular(attributes))
    report.add("Special nets: %d in the start DEF, %d in the final DEF" % (
        len(special(start.nets)), len(special(final.nets))))
    report.names("only in the final DEF", special(only_final))
    report.names("only in the start DEF", special(only_start))
    report.names("in both, shapes changed", special(routing))
    report.names("in both, connections or attributes changed", special(set(connections) | set(attributes)))
    report.add()

    # Instances, fill cells apart
    for fill, title in ((False, "Instances"), (True, "Fill and tap cells")):
        a = {name for name, item in start.components.items() if bool(FILL_CELL.match(item[0])) == fill}
        b = {name for name, item in final.components.items() if bool(FILL_CELL.match(item[0])) == fill}
        report.add("%s: %d in the start DEF, %d in the final DEF" % (title, len(a), len(b)))
        report.names("added", b - a)
        report.names("removed", a - b)
        changes = defaultdict(list)
        for name in a & b:
            master, place, others = start.components[name]
            new_master, new_place, new_others = final.components[name]
            if place[1:3] != new_place[1:3]:
                changes["moved"].append("%s (%s to %s)" % (name, where(place), where(new_place)))
            if place[3] != new_place[3]:
                changes["re-oriented"].append("%s (%s to %s)" % (name, place[3], new_place[3]))
            if master != new_master:
                changes["another master"].append("%s (%s to %s)" % (name, master, new_master))
            if place[0] != new_place[0]:
                changes["another status"].append("%s (%s to %s)" % (name, place[0], new_place[0]))
            if others != new_others:
                changes["other attributes changed"].append(name)
        for change in ("moved", "re-oriented", "another master", "another status", "other attributes changed"):
            report.names(change, changes[change])
    report.add()

    # Pins, fill, blockages and the floorplan
    report.add("Placement")
    report.names("pins added", set(final.pins) - set(start.pins))
    report.names("pins removed", set(start.pins) - set(final.pins))
    pins = set(start.pins) & set(final.pins)
    report.names("pins moved", ["%s (%s to %s)" % (name, " ".join(start.pins[name][1] or ["unplaced"]),
                                                   " ".join(final.pins[name][1] or ["unplaced"]))
                                for name in pins if start.pins[name][1] != final.pins[name][1]])
    report.names("pins with other shapes or attributes", [
        name for name in pins if start.pins[name][1] == final.pins[name][1] and start.pins[name] != final.pins[name]])
    report.add("  fill shapes: %d added, %d removed" % (
        len(final.fills - start.fills), len(start.fills - final.fills)))
    report.add("  blockages: %d added, %d removed (placement blockages %d added, %d removed)" % (
        len(final.blockages - start.blockages), len(start.blockages - final.blockages),
        sum(1 for item in final.blockages - start.blockages if item[0] == "placement"),
        sum(1 for item in start.blockages - final.blockages if item[0] == "placement")))
    for word in sorted(set(start.header) | set(final.header)):
        a, b = sorted(start.header.get(word, [])), sorted(final.header.get(word, []))
        if a != b:
            report.add("  %s: %d statements differ" % (word, len(set(a) ^ set(b)) or abs(len(a) - len(b))))
    for section in sorted(set(start.definitions) | set(final.definitions)):
        a, b = start.definitions.get(section, set()), final.definitions.get(section, set())
        if a != b:
            report.add("  %s: %d added, %d removed" % (section, len(b - a), len(a - b)))
    report.add()

    # Held layers
    changed = []
    if held:
        report.add("Held layers")
        for layer in held:
            row = table.get(layer, {})
            added = sum(row.get(column, 0) for column in columns if column.endswith("+"))
            removed = sum(row.get(column, 0) for column in columns if column.endswith("-"))
            if added or removed:
                changed.append(layer)
            report.add("  %-4s %s" % (layer, "CHANGED, %d added and %d removed" % (added, removed)
                                      if added or removed else "unchanged"))
        report.add()
    return report, changed, totals


def where(place):
    if place is None or place[1] is None:
        return "unplaced"
    return "%d %d" % (place[1], place[2])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--out")
    parser.add_argument("--held", nargs="+", default=[])
    parser.add_argument("--lef", default=TECH_LEF)
    arguments = parser.parse_args()
    try:
        for path in (arguments.start, arguments.final):
            if not os.path.isfile(path):
                raise DefError("missing DEF %s" % path)
        technology = Technology(arguments.lef)
        unknown = [layer for layer in arguments.held if layer not in technology.layers]
        if unknown:
            raise DefError("held layers %s are not in %s" % (" ".join(unknown), arguments.lef))
        start = Design(arguments.start, technology)
        final = Design(arguments.final, technology)
        start.read()
        final.read()
        report, changed, totals = compare(start, final, technology, arguments.held)
    except (DefError, OSError, ValueError, IndexError) as error:
        print("FAIL %s" % error)
        print("def_layer_diff: FAIL, input not read")
        return 1
    print("def_layer_diff: %s against %s" % (arguments.final, arguments.start))
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write("def_layer_diff: %s against %s\n\n" % (arguments.final, arguments.start))
            handle.write("\n".join(report.lines) + "\n")
        print("\n".join(report.short))
        print("def_layer_diff: full report in %s" % arguments.out)
    else:
        print("\n".join(report.lines))
    added = sum(value for column, value in totals.items() if column.endswith("+"))
    removed = sum(value for column, value in totals.items() if column.endswith("-"))
    if changed:
        print("def_layer_diff: FAIL, held layers changed: %s" % " ".join(changed))
        return 1
    print("def_layer_diff: %sshapes added %d, removed %d" % (
        "PASS, held layers unchanged; " if arguments.held else "", added, removed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
