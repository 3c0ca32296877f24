#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_cells.py
# Map and check of the spare-cell groups in a placed or routed DEF
# ----------------------------------------------------------------------------
"""Reads the spare cells (instances named spare_<group>_<kind>) of a DEF.

Usage: spare_cells.py map   --def FILE.def --out MAP.csv [--taken TAKEN.csv]
       spare_cells.py check --def FILE.def [--max-distance 15]
                            [--share 0.75 1.5] [--taken TAKEN.csv]

map writes each group's place (lower left corner and size, in um) and its
cells, for the integration notes and a later metal-only fix. With --taken
a last column lists the group's cells that the fix took into use.

check holds the groups to the plan (section 13, the compact derivative):
- every group holds the cells of the table below, the flops of the
  design's most used scan flop type;
- gates and tie cells are FIXED; every gate input is on a tie cell of its
  own group and every gate output is open;
- each spare flop has D on a tie cell of its group, CLK on the core_clk
  tree, SE on the scan_en tree, SI driven by a scan flop or a scan_in port
  and QN driving a scan flop or a scan_out port, through buffers only;
- no point of the standard-cell rows is more than --max-distance um from
  the centre of a group;
- the spare cells take --share percent of the standard-cell area.

--taken reads the cells that a metal-only fix took into use, a CSV with a
comment line and then the header cell,group,function,used_inputs. Those
cells are held to the rules for a taken gate or flop instead, and the
cells left in each group are listed.

Every item prints PASS or FAIL; the script exits 1 on any failure and when
the DEF or the taken list is missing or cannot be read, when the DEF has
no spare cells and when the taken list names none.
"""

import argparse
import csv
import io
import math
import os
import re
import sys
from collections import defaultdict

# kind: (master, count); the layout's flow/spare_cells.tcl builds the same
CONTENTS = {
    "flop": ("SDFHx1_ASAP7_75t_R", 2),
    "tielo": ("TIELOx1_ASAP7_75t_R", 1),
    "tiehi": ("TIEHIx1_ASAP7_75t_R", 1),
    "nand2": ("NAND2x1_ASAP7_75t_R", 1),
    "nor2": ("NOR2x1_ASAP7_75t_R", 1),
    "inv": ("INVx1_ASAP7_75t_R", 2),
    "buf": ("BUFx2_ASAP7_75t_R", 1),
    "aoi22": ("AOI22x1_ASAP7_75t_R", 1),
    "oai22": ("OAI22x1_ASAP7_75t_R", 1),
    "xor2": ("XOR2x1_ASAP7_75t_R", 1),
}
TIES = {"tielo": "L", "tiehi": "H"}
# Tie of each kind's inputs, as flow/spare_cells.tcl ties them
TIE_OF = {"nand2": "tiehi", "aoi22": "tiehi", "nor2": "tielo", "inv": "tielo", "buf": "tielo",
          "oai22": "tielo", "xor2": "tielo", "flop": "tielo"}
TAKEN_HEADER = ["cell", "group", "function", "used_inputs"]
NAME = re.compile(r"^spare_(r\d+c\d+)_([a-z]+[0-9]?[a-z]*?)(\d*)$")
KINDS = sorted(CONTENTS, key=len, reverse=True)
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
SRAM = re.compile(r"^fakeram")

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEFS = ["asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")]
LEFS += [name + ".lef" for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeram7_64x28")]

failures = []


class InputError(Exception):
    pass


def report(name, passed, detail):
    print("%-4s %-20s %s" % ("PASS" if passed else "FAIL", name, detail))
    if not passed:
        failures.append(name)


def read_text(path):
    if not os.path.isfile(path):
        raise InputError("missing input %s" % path)
    with open(path) as handle:
        return handle.read()


def read_lefs():
    masters = {}
    for name in LEFS:
        master = pin = None
        for line in read_text(os.path.join(PLATFORM, name)).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {"size": None, "pins": {}}
            elif master and words[0] == "SIZE":
                masters[master]["size"] = (float(words[1]), float(words[3]))
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION":
                masters[master]["pins"][pin] = words[1]
    return masters


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise InputError("%s has no UNITS" % path)
    scale = float(units.group(1))
    design = {}
    design["rows"] = [(int(x) / scale, int(y) / scale, int(count) * int(step) / scale)
                      for x, y, count, step in
                      re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    if not design["rows"]:
        raise InputError("%s has no rows" % path)
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section or not nets_section or not pins_section:
        raise InputError("%s has no COMPONENTS, PINS or NETS section" % path)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        components[match.group(1).replace("\\", "")] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        }
    design["components"] = components
    port_nets = {}
    port_directions = {}
    for entry in pins_section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", entry)
        if match:
            port = match.group(1).replace("\\", "")
            port_nets[match.group(2).replace("\\", "")] = port
            direction = re.search(r"\+ DIRECTION (\S+)", entry)
            port_directions[port] = direction.group(1) if direction else None
    design["port_nets"] = port_nets
    design["port_directions"] = port_directions
    pin_net = {}
    net_pins = defaultdict(list)
    for entry in nets_section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        net = match.group(1).replace("\\", "")
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+")[0]):
            inst = inst.replace("\\", "")
            if inst == "PIN":
                continue
            pin_net[(inst, pin)] = net
            net_pins[net].append((inst, pin))
    design["pin_net"] = pin_net
    design["net_pins"] = net_pins
    return design


def spare_of(name):
    """Group and kind of a spare cell name, '?' where they cannot be read."""
    match = re.match(r"^spare_(r\d+c\d+)_(.+)$", name)
    if not match:
        return "?", "?"
    rest = match.group(2)
    return match.group(1), next((kind for kind in KINDS if re.fullmatch(kind + r"\d*", rest)), "?")


def groups_of(design):
    groups = defaultdict(lambda: defaultdict(list))
    for name in design["components"]:
        if not name.startswith("spare_"):
            continue
        group, kind = spare_of(name)
        groups[group][kind].append(name)
    return groups


def read_taken(path):
    """Rows of the taken list by cell name, in the order of the file."""
    lines = read_text(path).splitlines()
    first = 0
    while first < len(lines) and lines[first].startswith("#"):
        first += 1
    if first == 0:
        raise InputError("%s line 1: no comment line" % path)
    taken = {}
    header_seen = False
    reader = csv.reader(io.StringIO("\n".join(lines[first:])), strict=True)
    rows = []
    try:
        for row in reader:
            rows.append((first + reader.line_num, row))
    except csv.Error as error:
        raise InputError("%s line %d: %s" % (path, first + reader.line_num, error))
    for number, row in rows:
        if not any(field.strip() for field in row):
            continue
        row = [field.strip() for field in row]
        if not header_seen:
            if row != TAKEN_HEADER:
                raise InputError("%s line %d: header is not %s" % (path, number, ",".join(TAKEN_HEADER)))
            header_seen = True
            continue
        if len(row) != len(TAKEN_HEADER) or not row[0] or not row[1]:
            raise InputError("%s line %d: cannot read %s" % (path, number, ",".join(row)))
        cell, group, function, used = row
        if cell in taken:
            raise InputError("%s line %d: %s listed twice" % (path, number, cell))
        taken[cell] = {"group": group, "function": function, "used": used.split(), "line": number}
    if not header_seen:
        raise InputError("%s has no header line" % path)
    if not taken:
        raise InputError("%s names no cell" % path)
    return taken


def group_box(design, masters, names):
    boxes = []
    for name in names:
        item = design["components"][name]
        width, height = masters[item["master"]]["size"]
        boxes.append((item["x"], item["y"], item["x"] + width, item["y"] + height))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

def drivers_of(design, masters):
    drivers = {}
    for (inst, pin), net in design["pin_net"].items():
        master = design["components"].get(inst, {}).get("master")
        if masters.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
            drivers[net] = (inst, pin)
    return drivers


def pin_direction(design, masters, inst, pin):
    return masters.get(design["components"][inst]["master"], {}).get("pins", {}).get(pin)


def net_ends(design, masters, net):
    """Drivers and loads of a net: cell pins and ports."""
    drivers, loads = [], []
    for inst, pin in design["net_pins"].get(net, []):
        (drivers if pin_direction(design, masters, inst, pin) == "OUTPUT" else loads).append("%s/%s" % (inst, pin))
    port = design["port_nets"].get(net)
    if port is not None:
        (drivers if design["port_directions"].get(port) == "INPUT" else loads).append(port)
    return drivers, loads


def trace_back(design, masters, drivers, net, limit=64):
    """The port or the first cell other than a buffer, inverter or clock gate that drives a net."""
    for _ in range(limit):
        if net is None:
            return ("none", None)
        if net in design["port_nets"] and net not in drivers:
            return ("port", design["port_nets"][net])
        driver = drivers.get(net)
        if driver is None:
            return ("none", None)
        master = design["components"][driver[0]]["master"]
        if BUFFER.match(master):
            net = design["pin_net"].get((driver[0], "A"))
        elif master.startswith("ICG"):
            net = design["pin_net"].get((driver[0], "CLK"))
        else:
            return ("cell", driver)
    return ("none", None)


def trace_forward(design, masters, net, limit=64):
    """Cells other than buffers and inverters, and ports, that a net reaches."""
    found, queue, seen = [], [net], set()
    while queue and len(seen) < 10000:
        current = queue.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        if current in design["port_nets"]:
            found.append(("port", design["port_nets"][current]))
        for inst, pin in design["net_pins"].get(current, []):
            master = design["components"][inst]["master"]
            if masters.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                continue
            if BUFFER.match(master) and pin == "A":
                queue.append(design["pin_net"].get((inst, "Y")))
            else:
                found.append(("cell", (inst, pin)))
    return found


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def write_map(design, masters, path, taken=None):
    groups = groups_of(design)
    if not groups:
        raise InputError("no spare cells in the DEF")
    if taken is not None:
        faults = taken_faults(design, taken)
        if faults:
            raise InputError("taken list: " + "; ".join(list(faults.values())[:4]))
    with open(path, "w") as handle:
        handle.write("# Generated by scripts/spare_cells.py from the routed DEF: spare-cell groups,\n")
        handle.write("# lower left corner and size in um; cells as name:master.\n")
        if taken is None:
            handle.write("group,x_um,y_um,width_um,height_um,cells\n")
        else:
            handle.write("# taken: the group's cells that a metal-only fix took into use.\n")
            handle.write("group,x_um,y_um,width_um,height_um,cells,taken\n")
        for group in sorted(groups, key=lambda g: [int(v) for v in re.findall(r"\d+", g)]):
            names = sorted(name for kind in groups[group] for name in groups[group][kind])
            box = group_box(design, masters, names)
            cells = " ".join("%s:%s" % (name, design["components"][name]["master"]) for name in names)
            line = "%s,%.3f,%.3f,%.3f,%.3f,%s" % (group, box[0], box[1], box[2] - box[0], box[3] - box[1], cells)
            if taken is not None:
                line += "," + " ".join(name for name in names if name in taken)
            handle.write(line + "\n")
    print("spare_cells: %d groups written to %s%s" % (
        len(groups), path, "" if taken is None else ", %d taken cells marked" % len(taken)))


def taken_faults(design, taken):
    """Rows of the taken list that name no spare gate or flop of their group, by cell."""
    faults = {}
    for name, row in taken.items():
        item = design["components"].get(name)
        group, kind = spare_of(name)
        if item is None:
            faults[name] = "%s (line %d) is not in the DEF" % (name, row["line"])
        elif not name.startswith("spare_") or kind == "?":
            faults[name] = "%s (line %d) is no spare cell" % (name, row["line"])
        elif group != row["group"]:
            faults[name] = "%s (line %d) is in group %s, not %s" % (name, row["line"], group, row["group"])
        elif kind in TIES:
            faults[name] = "%s (line %d) is a tie cell" % (name, row["line"])
    return faults


def chain_faults(design, masters, drivers, name):
    """Clock, scan enable and chain of a spare flop."""
    components = design["components"]
    net_of = lambda pin: design["pin_net"].get((name, pin))
    faults = []
    if trace_back(design, masters, drivers, net_of("CLK")) != ("port", "core_clk"):
        faults.append("%s/CLK not on the core_clk tree" % name)
    if trace_back(design, masters, drivers, net_of("SE")) != ("port", "scan_en"):
        faults.append("%s/SE not on scan_en" % name)
    kind, source = trace_back(design, masters, drivers, net_of("SI"))
    chained_in = (kind == "port" and source.startswith("scan_in")) or \
                 (kind == "cell" and components[source[0]]["master"].startswith("SDF") and source[1] == "QN")
    if not chained_in:
        faults.append("%s/SI from %s" % (name, source))
    loads = trace_forward(design, masters, net_of("QN"))
    chained_out = any((k == "port" and target.startswith("scan_out")) or
                      (k == "cell" and target[1] == "SI" and components[target[0]]["master"].startswith("SDF"))
                      for k, target in loads)
    if not chained_out:
        faults.append("%s/QN reaches no chain" % name)
    return faults


def check(design, masters, arguments):
    components = design["components"]
    groups = groups_of(design)
    if not groups:
        raise InputError("no spare cells in the DEF")
    drivers = drivers_of(design, masters)
    taken = arguments.taken or {}

    # Contents, with the design's scan flop type
    flop_types = defaultdict(int)
    for name, item in components.items():
        if item["master"].startswith("SDF") and not name.startswith("spare_"):
            flop_types[item["master"]] += 1
    design_flop = max(flop_types, key=flop_types.get) if flop_types else None
    wrong = []
    if "?" in groups:
        wrong.append("unnamed kinds: %s" % ", ".join(sorted(n for k in groups["?"] for n in groups["?"][k])[:3]))
    for group, kinds in sorted(groups.items()):
        if group == "?":
            continue
        for kind, (master, count) in CONTENTS.items():
            names = kinds.get(kind, [])
            if len(names) != count:
                wrong.append("%s has %d %s" % (group, len(names), kind))
            for name in names:
                if components[name]["master"] != master:
                    wrong.append("%s is %s" % (name, components[name]["master"]))
        extra = set(kinds) - set(CONTENTS)
        if extra:
            wrong.append("%s has %s" % (group, ", ".join(sorted(extra))))
    if CONTENTS["flop"][0] != design_flop:
        wrong.append("spare flops are %s, the design's scan flops %s" % (CONTENTS["flop"][0], design_flop))
    report("contents", not wrong, "%d groups of %d cells, flops %s (the design's %s)%s" % (
        len(groups), sum(count for _, count in CONTENTS.values()), CONTENTS["flop"][0], design_flop,
        (": " + "; ".join(wrong[:4])) if wrong else ""))

    # Gates and tie cells: fixed, inputs tied within the group, outputs open
    faults = []
    gates = flops = 0
    for group, kinds in sorted(groups.items()):
        tie_nets = {}
        for tie, pin in TIES.items():
            for name in kinds.get(tie, []):
                tie_nets[design["pin_net"].get((name, pin))] = tie
        tie_nets.pop(None, None)
        for kind, names in kinds.items():
            for name in names:
                if name in taken:
                    continue
                item = components[name]
                pins = masters[item["master"]]["pins"]
                if kind == "flop":
                    flops += 1
                    continue
                gates += 1
                if item["status"] != "FIXED":
                    faults.append("%s is %s" % (name, item["status"]))
                if kind in TIES:
                    continue
                for pin, direction in pins.items():
                    if pin in ("VDD", "VSS"):
                        continue
                    net = design["pin_net"].get((name, pin))
                    if direction == "INPUT" and net not in tie_nets:
                        faults.append("%s/%s on %s" % (name, pin, net))
                    if direction == "OUTPUT" and net is not None:
                        faults.append("%s/%s drives %s" % (name, pin, net))
    report("gates", not faults, "%d gates and tie cells fixed, inputs tied in the group, outputs open%s" % (
        gates, (": " + "; ".join(faults[:4])) if faults else ""))

    # Flops: data tied, clocked, enabled and on a chain
    faults = []
    for group, kinds in sorted(groups.items()):
        ties = {design["pin_net"].get((name, TIES[tie])) for tie in TIES for name in kinds.get(tie, [])}
        for name in kinds.get("flop", []):
            if name in taken:
                continue
            net_of = lambda pin: design["pin_net"].get((name, pin))
            if net_of("D") not in ties or net_of("D") is None:
                faults.append("%s/D on %s" % (name, net_of("D")))
            faults += chain_faults(design, masters, drivers, name)
    report("flops", not faults, "%d spare flops with D tied, on core_clk, scan_en and a chain%s" % (
        flops, (": " + "; ".join(faults[:4])) if faults else ""))

    # Coverage of the standard-cell rows
    centres = []
    for group, kinds in groups.items():
        if group == "?":
            continue
        box = group_box(design, masters, [name for names in kinds.values() for name in names])
        centres.append(((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0))
    worst, where = 0.0, None
    step = 1.0
    for x0, y, width in design["rows"]:
        x = x0
        while x <= x0 + width + 1e-9:
            distance = min(math.hypot(x - cx, y + 0.135 - cy) for cx, cy in centres)
            if distance > worst:
                worst, where = distance, (x, y)
            x += step
    report("coverage", worst <= arguments.max_distance,
           "every row point within %.1f um of a group centre (limit %.1f), worst at (%.1f, %.1f)" % (
               worst, arguments.max_distance, where[0] if where else 0, where[1] if where else 0))

    # Share of the standard-cell area
    spare_area = cell_area = 0.0
    for name, item in components.items():
        master = item["master"]
        if master not in masters:
            raise InputError("no LEF for master %s" % master)
        if FILL.match(master) or SRAM.match(master):
            continue
        width, height = masters[master]["size"]
        cell_area += width * height
        if name.startswith("spare_"):
            spare_area += width * height
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    low, high = arguments.share
    report("area_share", low <= share <= high, "%.1f um2 of %.1f um2 of standard cells, %.2f%% (range %.2f to %.2f)" % (
        spare_area, cell_area, share, low, high))

    if taken:
        check_taken(design, masters, drivers, groups, taken)


def check_taken(design, masters, drivers, groups, taken):
    components = design["components"]
    pin_net = design["pin_net"]

    # Taken list against the groups
    wrong = taken_faults(design, taken)
    valid = [name for name in taken if name not in wrong]
    faults = list(wrong.values())
    for name in valid:
        kind = spare_of(name)[1]
        inputs = [pin for pin, direction in masters[components[name]["master"]]["pins"].items()
                  if direction == "INPUT"]
        unknown = [pin for pin in taken[name]["used"] if pin not in inputs]
        if unknown:
            faults.append("%s has no input %s" % (name, " ".join(unknown)))
        elif kind == "flop" and taken[name]["used"] != ["D"]:
            faults.append("%s uses %s, a spare flop takes D alone" % (name, " ".join(taken[name]["used"]) or "nothing"))
    report("taken_list", not faults, "%d taken cells, each a spare gate or flop of its group%s" % (
        len(taken), (": " + "; ".join(faults[:4])) if faults else ""))

    # Tie nets of every group, and each group's own
    tie_net_of = {}
    for group, kinds in groups.items():
        for tie, pin in TIES.items():
            for name in kinds.get(tie, []):
                net = pin_net.get((name, pin))
                if net is not None:
                    tie_net_of[(group, tie)] = net
    tie_nets = set(tie_net_of.values())

    def used_faults(name, pin):
        net = pin_net.get((name, pin))
        if net is None:
            return ["%s/%s on no net" % (name, pin)]
        if net in tie_nets:
            return ["%s/%s still on tie net %s" % (name, pin, net)]
        if not net_ends(design, masters, net)[0]:
            return ["%s/%s on %s, which has no driver" % (name, pin, net)]
        return []

    # Taken gates: used inputs driven, the rest tied, output loaded
    faults = []
    gates = [name for name in valid if spare_of(name)[1] != "flop"]
    for name in gates:
        group, kind = spare_of(name)
        item = components[name]
        if item["status"] != "FIXED":
            faults.append("%s is %s" % (name, item["status"]))
        own_tie = tie_net_of.get((group, TIE_OF[kind]))
        for pin, direction in masters[item["master"]]["pins"].items():
            net = pin_net.get((name, pin))
            if direction == "INPUT" and pin in taken[name]["used"]:
                faults += used_faults(name, pin)
            elif direction == "INPUT" and (net is None or net != own_tie):
                faults.append("%s/%s unused and on %s, not on %s" % (name, pin, net or "no net", own_tie))
            elif direction == "OUTPUT":
                sources, loads = net_ends(design, masters, net) if net else ([], [])
                if net is None or net in tie_nets:
                    faults.append("%s/%s drives %s" % (name, pin, "no net" if net is None else "tie net " + net))
                elif not loads:
                    faults.append("%s/%s drives %s, which has no load" % (name, pin, net))
                elif len(sources) > 1:
                    faults.append("%s/%s shares %s with %s" % (
                        name, pin, net, " ".join(source for source in sources if source != "%s/%s" % (name, pin))))
    report("taken_gates", not faults, "%d taken gates with used inputs driven, the others tied, outputs loaded%s" % (
        len(gates), (": " + "; ".join(faults[:4])) if faults else ""))

    # Taken flops: D driven, clock, enable and chain kept
    faults = []
    flops = [name for name in valid if spare_of(name)[1] == "flop"]
    for name in flops:
        faults += used_faults(name, "D")
        faults += chain_faults(design, masters, drivers, name)
    report("taken_flops", not faults, "%d taken flops with D driven, on core_clk, scan_en and a chain%s" % (
        len(flops), (": " + "; ".join(faults[:4])) if faults else ""))

    # Cells left in each group
    gate_count = sum(count for kind, (_, count) in CONTENTS.items() if kind not in TIES and kind != "flop")
    flop_count = CONTENTS["flop"][1]
    print("%-8s %6s %11s %11s" % ("group", "taken", "left gates", "left flops"))
    totals = [0, 0, 0]
    for group in sorted((g for g in groups if g != "?"), key=lambda g: [int(v) for v in re.findall(r"\d+", g)]):
        names = [name for name in valid if spare_of(name)[0] == group]
        gates_left = gate_count - sum(1 for name in names if spare_of(name)[1] != "flop")
        flops_left = flop_count - sum(1 for name in names if spare_of(name)[1] == "flop")
        print("%-8s %6d %11d %11d" % (group, len(names), gates_left, flops_left))
        totals = [totals[0] + len(names), totals[1] + gates_left, totals[2] + flops_left]
    print("%-8s %6d %11d %11d" % ("total", totals[0], totals[1], totals[2]))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("command", choices=("map", "check"))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out")
    parser.add_argument("--max-distance", type=float, default=15.0)
    parser.add_argument("--share", type=float, nargs=2, default=(0.75, 1.5))
    parser.add_argument("--taken", metavar="FILE")
    arguments = parser.parse_args()
    try:
        masters = read_lefs()
        if arguments.taken is not None:
            arguments.taken = read_taken(arguments.taken)
        design = read_def(arguments.def_path)
        if arguments.command == "map":
            if not arguments.out:
                raise InputError("map needs --out")
            write_map(design, masters, arguments.out, arguments.taken)
            return 0
        print("spare_cells: %s" % arguments.def_path)
        check(design, masters, arguments)
    except (InputError, OSError, ValueError, KeyError, TypeError) as error:
        print("FAIL input                %s" % error)
        return 1
    if failures:
        print("spare_cells: %d failed: %s" % (len(failures), ", ".join(failures)))
        return 1
    print("spare_cells: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
