#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py
# Floorplan, pin, scan and layer targets of the placed block
# ----------------------------------------------------------------------------
"""Holds the placed design and the flow settings to the floorplan targets.

Usage: check_floorplan.py --floorplan 1_floorplan.def --placed 2_place.def
                          [--limits signoff/enfield_dls.limits.toml]
                          [--outline OUTLINE.tcl] [--macro-script FILE] [--sram-mesh]
                          [--queue-near UNIT UM] [--column]

--outline holds the floorplan to the utilization that the outline script
wrote there, in place of 54% (the compact derivative's). --macro-script
names the file that sets the SRAM halo (default flow/floorplan.tcl).
--sram-mesh allows supply straps on M5 and M6 over the SRAMs and their
halos, where the SRAM mesh lies. --queue-near UNIT UM holds the
retransmission queue's centre to within UM of the mean place of UNIT's
cells, in R0 or MY, in place of release 1.0's south middle.

--column holds the column macro (release 1.7) in place of the row. The
utilization, macro count, keep-outs, scan, layer and --queue-near checks
are those of the row; the others become:

  outline_column          die within the limits' die_width_um and
                          die_height_um goals, die and core as --outline
                          (required) gives them
  orientation_MASTER      pin edges facing across a channel of 14 um or
                          more; the CQI pair within 2.16 um of the core's
                          north edge and east of its middle, the other two
                          pairs within 2.16 um of its south edge
  south_row               throughput and buffer-status pairs at one y, the
                          throughput pair west, every halo inside the
                          core's west and east edges
  queue_on_buffer_status  the queue in R0, its halo touching that of the
                          western buffer-status macro and over half of
                          that macro's width (in place of the south middle)
  pin_sides               ingest, clocks and resets west; grant, scan and
                          test_mode east; ring and strobe inputs north and
                          outputs south
  pin_layers              west and east pins on M4, north and south on M5
  band_EDGE               the edge's pins contiguous at the 0.48 um pitch
                          (first centre to last), and the band, taken on
                          the die edge, at a positive distance from every
                          SRAM halo; the nearest is printed
  north_south_offsets     each south output at the x of its north input
  ring_band_clear         no SRAM halo within the x range of the ring and
                          strobe band, north or south, over the whole
                          height of the core

Every check prints PASS or FAIL with its figure; the script exits 1 on any
failure and on any input that is missing or cannot be read.
"""

import argparse
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.005
MIN_CHANNEL_UM = 14.0
SLVT_CAP = 0.28
CORE_CHAINS = 7
RING_CHAIN = 7
PAIRS = {"fakeram_256x128": "west", "fakeram_256x64": "east", "fakeram7_256x32": "east"}
QUEUE = "fakeram7_64x28"
SUPPLY_LAYERS = {"M1", "M2", "M8", "M9"}
STACK_PAD_UM = 2.0
MESH_LAYERS = {"M5", "M6"}

COLUMN_PAIRS   = {"fakeram_256x128": "north", "fakeram_256x64": "south", "fakeram7_256x32": "south"}
SOUTH_ROW      = ("fakeram_256x64", "fakeram7_256x32")
COLUMN_LAYERS  = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
MACRO_STEP_UM  = 2.16
PIN_PITCH_UM   = 0.48
SAME_UM        = 0.0005
CLOCKS_RESETS  = ("core_clk", "ring_clk", "core_rst_n", "ring_rst_n")

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEFS = ["asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")]
LEFS += [name + ".lef" for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeram7_64x28")]

failures = []


class InputError(Exception):
    pass


def report(name, passed, detail):
    print("%-4s %-26s %s" % ("PASS" if passed else "FAIL", name, detail))
    if not passed:
        failures.append(name)


def read_text(path):
    if not os.path.isfile(path):
        raise InputError("missing input %s" % path)
    with open(path) as handle:
        return handle.read()


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------

def read_lef(paths):
    """Size and pin directions of every macro."""
    masters = {}
    for path in paths:
        name = pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
    if not masters:
        raise InputError("no MACRO in the LEF files")
    return masters


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not match:
            raise InputError("DEF has no %s section" % name)
        found[name] = match.group(1)
    return found


def read_def(path):
    text = read_text(path)
    design = {"path": path}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise InputError("%s has no UNITS or DIEAREA" % path)
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M)
    if not rows:
        raise InputError("%s has no rows" % path)
    design["rows"] = [(int(x) / scale, int(y) / scale, int(count) * int(step) / scale)
                      for x, y, _, count, step in rows]
    parts = sections(text)

    components = {}
    for entry in parts["COMPONENTS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for entry in parts["PINS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", entry)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        pins[match.group(1)] = {
            "net": match.group(2),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "special": "+ SPECIAL" in entry,
        }
    design["pins"] = pins

    nets = {}
    for entry in parts["NETS"].split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if match:
            nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    design["nets"] = nets

    supply = defaultdict(float)
    segments = defaultdict(list)
    for layer, coordinates in re.findall(r"(?:ROUTED|NEW) (M\d) \d+ [^(]*((?:\( [^)]* \) ?)+)", parts["SPECIALNETS"]):
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", coordinates)
        if len(points) < 2:
            continue
        (x0, y0), (x1, y1) = points[0], points[1]
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        length = (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / scale
        supply[layer] = max(supply[layer], length)
        segments[layer].append((int(x0) / scale, int(y0) / scale, int(x1) / scale, int(y1) / scale, length))
    design["supply"] = supply
    design["supply_segments"] = segments
    return design


# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

def core_box(design):
    rows = design["rows"]
    return (min(x for x, _, _ in rows), min(y for _, y, _ in rows),
            max(x + width for x, _, width in rows), max(y for _, y, _ in rows) + 0.27)


def is_macro(master, masters):
    return master in PAIRS or master == QUEUE


def macro_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_utilization(design, masters, target=UTILIZATION):
    x0, y0, x1, y1 = core_box(design)
    cells = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master not in masters:
            raise InputError("no LEF for master %s" % master)
        if master.startswith("TAPCELL"):
            continue
        width, height = masters[master]["size"]
        cells += width * height
    utilization = 100.0 * cells / ((x1 - x0) * (y1 - y0))
    report("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
           "%.2f%% of the core at the floorplan (target %.2f +- %.0f)" % (utilization, target, UTILIZATION_TOLERANCE))


def check_outline(design):
    die = design["die"]
    die_ratio = (die[2] - die[0]) / (die[3] - die[1])
    x0, y0, x1, y1 = core_box(design)
    core_ratio = (x1 - x0) / (y1 - y0)
    report("outline_3_2", abs(die_ratio - ASPECT) <= ASPECT_TOLERANCE * ASPECT
           and abs(core_ratio - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
           "die %.3f x %.3f (%.4f), core %.3f x %.3f (%.4f)" % (die[2] - die[0], die[3] - die[1], die_ratio,
                                                                x1 - x0, y1 - y0, core_ratio))


def pin_edge(component, box):
    """x of the edge that holds the fakeram pins (west in N, east in FN)."""
    return box[0] if component["orient"] == "N" else box[2] if component["orient"] == "FN" else None


def unit_centre(design, unit):
    """Mean place of the cells of one unit (instance name prefix)."""
    points = [(item["x"], item["y"]) for name, item in design["components"].items()
              if name.replace("\\", "").startswith(unit + ".") and item["x"] is not None]
    if not points:
        raise InputError("no placed cell of %s" % unit)
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)), len(points)


def check_queue_near(design, queue, centre, queue_near):
    unit, limit = queue_near
    (unit_x, unit_y), count = unit_centre(design, unit)
    distance = math.hypot(centre[0] - unit_x, centre[1] - unit_y)
    report("retransmission_queue", distance <= limit and queue["orient"] in ("N", "FN"),
           "centre (%.1f, %.1f), %s, %.1f um from the mean place of %d cells of %s (limit %.0f)" % (
               centre[0], centre[1], queue["orient"], distance, count, unit, limit))


def check_macros(design, masters, halo, queue_near=None):
    components = design["components"]
    macros = {name: item for name, item in components.items() if is_macro(item["master"], masters)}
    if len(macros) != 7:
        report("macro_count", False, "%d SRAMs, expected 7" % len(macros))
        return macros
    x0, y0, x1, y1 = core_box(design)
    middle_x = (x0 + x1) / 2.0
    for master, side in sorted(PAIRS.items()):
        pair = sorted((name for name, item in macros.items() if item["master"] == master),
                      key=lambda name: components[name]["x"])
        if len(pair) != 2:
            report("pair_" + master, False, "%d instances" % len(pair))
            continue
        west, east = (components[name] for name in pair)
        west_box, east_box = macro_box(west, masters), macro_box(east, masters)
        facing = west["orient"] == "FN" and east["orient"] == "N"
        channel = pin_edge(east, east_box) - pin_edge(west, west_box) if facing else 0.0
        on_side = (west_box[2] < middle_x) if side == "west" else (east_box[0] > middle_x)
        report("orientation_" + master, facing and channel >= MIN_CHANNEL_UM and on_side,
               "%s %s / %s %s, pin edges %.2f um apart, %s side" % (
                   pair[0], west["orient"], pair[1], east["orient"], channel, side))
    queue = [item for item in macros.values() if item["master"] == QUEUE]
    if len(queue) == 1:
        box = macro_box(queue[0], masters)
        centre = ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)
        if queue_near:
            check_queue_near(design, queue[0], centre, queue_near)
        else:
            south_middle = abs(centre[0] - middle_x) < (x1 - x0) / 6.0 and centre[1] < (y0 + y1) / 2.0
            report("retransmission_queue", south_middle and queue[0]["orient"] == "N",
                   "centre (%.1f, %.1f), %s" % (centre[0], centre[1], queue[0]["orient"]))
    else:
        report("retransmission_queue", False, "%d instances of %s" % (len(queue), QUEUE))
    return macros


def check_keepouts(design, masters, macros, halo):
    boxes = [macro_box(item, masters) for item in macros.values()]
    inside = []
    for name, item in design["components"].items():
        if item["master"] not in masters or is_macro(item["master"], masters) or item["x"] is None:
            continue
        width, height = masters[item["master"]]["size"]
        for box in boxes:
            if (item["x"] < box[2] + halo - 1e-6 and item["x"] + width > box[0] - halo + 1e-6 and
                    item["y"] < box[3] + halo - 1e-6 and item["y"] + height > box[1] - halo + 1e-6):
                inside.append(name)
                break
    report("keepouts", not inside, "%d cells inside the %.2f um SRAM halos%s" % (
        len(inside), halo, (": " + ", ".join(inside[:5])) if inside else ""))


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def expected_edge(name):
    if name.startswith("ingest_") or name in ("core_clk", "ring_clk", "core_rst_n", "ring_rst_n"):
        return "north"
    if name.startswith(("grant_", "scan_")) or name == "test_mode":
        return "south"
    if name in ("strobe_in",) or name.startswith("ring_in_"):
        return "west"
    if name in ("strobe_out",) or name.startswith("ring_out_"):
        return "east"
    return None


def edge_of(pin, die):
    sides = {"west": abs(pin["x"] - die[0]), "east": abs(pin["x"] - die[2]),
             "south": abs(pin["y"] - die[1]), "north": abs(pin["y"] - die[3])}
    side = min(sides, key=sides.get)
    return side if sides[side] <= 0.5 else None


def check_pins(design, masters, macros):
    die = design["die"]
    wrong = []
    signals = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    for name, pin in sorted(signals.items()):
        if pin["x"] is None:
            wrong.append("%s unplaced" % name)
            continue
        want, found = expected_edge(name), edge_of(pin, die)
        if want is None or want != found:
            wrong.append("%s on %s" % (name, found))
    report("pin_sides", not wrong and len(signals) > 0,
           "%d signal pins%s" % (len(signals), (": " + ", ".join(wrong[:6])) if wrong else ""))

    pairs = [("strobe_in", "strobe_out"), ("ring_in_valid", "ring_out_valid")]
    pairs += [("ring_in_data[%d]" % bit, "ring_out_data[%d]" % bit) for bit in range(8)]
    offsets = []
    for west, east in pairs:
        if west not in signals or east not in signals or signals[west]["y"] is None:
            offsets.append("%s/%s missing" % (west, east))
        elif abs(signals[west]["y"] - signals[east]["y"]) > 1e-6:
            offsets.append("%s %.3f / %s %.3f" % (west, signals[west]["y"], east, signals[east]["y"]))
    report("west_east_offsets", not offsets, "%d pairs%s" % (len(pairs), (": " + ", ".join(offsets)) if offsets else ""))

    boxes = [macro_box(item, masters) for item in macros.values() if item["master"] in PAIRS]
    blocked = [west for west, _ in pairs if west in signals and signals[west]["y"] is not None
               and any(box[1] <= signals[west]["y"] <= box[3] for box in boxes)]
    report("side_band_clear", not blocked, "ring and strobe pins %s the SRAM band" % (
        "overlap" if blocked else "clear of"))


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def check_scan(design, masters):
    components = design["components"]
    drivers, loads = {}, defaultdict(list)
    pin_nets = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst == "PIN":
                continue
            pin_nets[(inst, pin)] = net
            master = components.get(inst, {}).get("master")
            direction = masters.get(master, {}).get("pins", {}).get(pin)
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    port_of_net = {pin["net"]: name for name, pin in design["pins"].items()}

    def clock_port(inst):
        net = pin_nets.get((inst, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            if net in port_of_net:
                return port_of_net[net]
            driver = drivers.get(net)
            if not driver:
                return None
            master = components[driver[0]]["master"]
            if master.startswith("ICG"):
                net = pin_nets.get((driver[0], "CLK"))
            elif re.match(r"(BUF|INV|CKINV|HB)", master):
                net = pin_nets.get((driver[0], "A"))
            else:
                return None
        return None

    def source_flops(inst):
        """Flops in the fan-in of the D pin, up to six cells back."""
        found, frontier, seen = [], [pin_nets.get((inst, "D"))], set()
        for _ in range(6):
            following = []
            for net in frontier:
                if net is None or net in seen or net not in drivers:
                    continue
                seen.add(net)
                driver = drivers[net][0]
                master = components[driver]["master"]
                if re.match(r"(SDF|DFF|ASYNC)", master):
                    found.append(driver)
                elif not master.startswith("fakeram"):
                    following += [pin_nets.get((driver, pin)) for pin, direction in masters[master]["pins"].items()
                                  if direction == "INPUT"]
            frontier = following
        return found

    def is_first_stage(inst):
        own = clock_port(inst)
        return any(clock_port(source) not in (None, own) for source in source_flops(inst))

    scan_flops = {name for name, item in components.items() if item["master"].startswith("SDF")}
    port_names = defaultdict(list)
    for name, pin in design["pins"].items():
        port_names[pin["net"]].append(name)

    def reach(net):
        """SI pins and ports that a net reaches through buffers and inverters."""
        found_pins, found_ports, queue, visited = [], [], [net], set()
        while queue:
            current = queue.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            found_ports += [name for name in port_names.get(current, []) if name.startswith("scan_out")]
            for inst, pin in loads.get(current, []):
                master = components[inst]["master"]
                if pin == "SI" and inst in scan_flops:
                    found_pins.append(inst)
                elif re.match(r"(BUF|INV|CKINV|HB)", master) and pin == "A":
                    queue.append(pin_nets.get((inst, "Y")))
        return found_pins, found_ports

    chains, problems = {}, []
    seen = set()
    for index in range(8):
        start = design["pins"].get("scan_in[%d]" % index)
        if not start:
            problems.append("no port scan_in[%d]" % index)
            continue
        net, chain, end_port = start["net"], [], None
        for _ in range(len(scan_flops) + 1):
            following, ports = reach(net)
            if ports:
                end_port = ports[0]
            if len(following) != 1:
                if len(following) > 1:
                    problems.append("chain %d forks after %s" % (index, chain[-1] if chain else "scan_in"))
                break
            if following[0] in chain:
                problems.append("chain %d loops" % index)
                break
            chain.append(following[0])
            net = pin_nets.get((following[0], "QN"))
        chains[index] = chain
        seen.update(chain)
        if end_port != "scan_out[%d]" % index:
            problems.append("chain %d ends at %s" % (index, end_port))

    clocks = {index: {clock_port(inst) for inst in chain} for index, chain in chains.items()}
    core = [index for index, found in clocks.items() if found == {"core_clk"}]
    ring = [index for index, found in clocks.items() if found == {"ring_clk"}]
    lengths = {index: len(chain) for index, chain in chains.items()}
    core_lengths = [lengths[index] for index in core]
    report("scan_chain_count", len(chains) == 8 and len(core) == CORE_CHAINS and ring == [RING_CHAIN] and not problems,
           "%d chains, core_clk %s, ring_clk %s%s" % (len(chains), core, ring,
                                                     ("; " + "; ".join(problems[:4])) if problems else ""))
    balanced = core_lengths and max(core_lengths) - min(core_lengths) <= max(2, 0.02 * max(core_lengths))
    report("scan_chain_lengths", bool(balanced) and seen == scan_flops and all(lengths.values()),
           "lengths %s, %d of %d scan flops stitched" % ([lengths[i] for i in sorted(lengths)], len(seen), len(scan_flops)))

    bad_ends = ["chain %d ends on %s" % (index, chain[-1]) for index, chain in chains.items()
                if chain and is_first_stage(chain[-1])]
    report("scan_chain_ends", not bad_ends, "; ".join(bad_ends) if bad_ends else "no chain ends on a first synchronizer stage")
    return is_first_stage

    total = sum(1 for item in components.values() if re.search(r"_ASAP7_75t_(SL|L|R)$", item["master"]))
    slvt = sum(1 for item in components.values() if item["master"].endswith("_ASAP7_75t_SL"))
    report("slvt_share", total > 0 and slvt <= SLVT_CAP * total,
           "%d of %d cells SLVT (%.1f%%, cap %.0f%%)" % (slvt, total, 100.0 * slvt / max(total, 1), 100 * SLVT_CAP))


# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

def flow_setting(path, pattern):
    match = re.search(pattern, read_text(path), re.M)
    if not match:
        raise InputError("%s has no line matching %s" % (path, pattern))
    return match.groups()


def layer_number(name):
    return int(name[1:])


def inside_any(segment, boxes, margin):
    x0, y0, x1, y1 = segment[:4]
    return any(min(x0, x1) >= box[0] - margin - 1e-6 and max(x0, x1) <= box[2] + margin + 1e-6 and
               min(y0, y1) >= box[1] - margin - 1e-6 and max(y0, y1) <= box[3] + margin + 1e-6 for box in boxes)


def check_layers(design, limits, mesh_boxes=None, halo=0.0):
    routing = limits.get("routing")
    if not routing or "top_layer" not in routing or "top_supply_layer" not in routing:
        raise InputError("the limits file has no [routing] top_layer and top_supply_layer")
    top, top_supply = routing["top_layer"], routing["top_supply_layer"]
    problems = []
    for script in ("flow/floorplan.tcl", "flow/place.tcl"):
        signal_low, signal_high, clock_low, clock_high = flow_setting(
            script, r"^set_routing_layers -signal (M\d)-(M\d) -clock (M\d)-(M\d)")
        if layer_number(signal_high) > layer_number(top) or layer_number(clock_high) > layer_number(top):
            problems.append("%s routes up to %s/%s" % (script, signal_high, clock_high))
    stripes = set(re.findall(r"^add_pdn_stripe .*-layer (M\d)", read_text("flow/pdn.tcl"), re.M))
    pins = flow_setting("flow/pdn.tcl", r"^define_pdn_grid -name core .*-pins (M\d)")[0]
    if not stripes <= SUPPLY_LAYERS or pins != top_supply:
        problems.append("grid stripes on %s with pins on %s" % (sorted(stripes), pins))
    for layer, length in sorted(design["supply"].items()):
        if layer not in SUPPLY_LAYERS and length > STACK_PAD_UM:
            long_wires = [segment for segment in design["supply_segments"][layer] if segment[4] > STACK_PAD_UM]
            if mesh_boxes is not None and layer in MESH_LAYERS:
                long_wires = [segment for segment in long_wires if not inside_any(segment, mesh_boxes, halo)]
            if long_wires:
                problems.append("supply wire of %.1f um on %s" % (max(segment[4] for segment in long_wires), layer))
        if layer_number(layer) > layer_number(top_supply):
            problems.append("supply wire on %s" % layer)
    for name, pin in design["pins"].items():
        limit = top_supply if pin["special"] else top
        if pin["layer"] and layer_number(pin["layer"]) > layer_number(limit):
            problems.append("pin %s on %s" % (name, pin["layer"]))
    report("routing_layers", not problems, "signal M1-%s, supply M8-%s%s" % (
        top, top_supply, (": " + "; ".join(problems[:4])) if problems else ""))


# ----------------------------------------------------------------------------
# Column form: outline and SRAMs
# ----------------------------------------------------------------------------

def goal_range(limits, figure):
    for goal in limits.get("goal", []):
        if goal.get("figure") == figure and "min" in goal and "max" in goal:
            return float(goal["min"]), float(goal["max"])
    raise InputError("the limits file has no %s goal with a min and a max" % figure)


def check_outline_column(design, limits, outline):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    width_goal, height_goal = goal_range(limits, "die_width_um"), goal_range(limits, "die_height_um")
    given = {name: float(flow_setting(outline, r"^set %s\s+([\d.]+)" % name)[0])
             for name in ("die_width", "die_height", "core_width", "core_height")}
    x0, y0, x1, y1 = core_box(design)
    within = width_goal[0] <= width <= width_goal[1] and height_goal[0] <= height <= height_goal[1]
    as_given = all(abs(value - given[name]) <= SAME_UM for name, value in
                   (("die_width", width), ("die_height", height), ("core_width", x1 - x0), ("core_height", y1 - y0)))
    report("outline_column", within and as_given,
           "die %.3f x %.3f um (goals %.2f to %.2f by %.2f to %.2f), core %.3f x %.3f um (%s: %.3f x %.3f)" % (
               width, height, width_goal[0], width_goal[1], height_goal[0], height_goal[1], x1 - x0, y1 - y0,
               outline, given["core_width"], given["core_height"]))


def short_name(instance):
    return instance.replace("\\", "").split(".")[0]


def pair_boxes(macros, masters, master):
    """The pair of one master, west first, as (name, component, box)."""
    pair = sorted((name for name, item in macros.items() if item["master"] == master),
                  key=lambda name: macros[name]["x"])
    return [(name, macros[name], macro_box(macros[name], masters)) for name in pair]


def check_macros_column(design, masters, halo, queue_near=None):
    components = design["components"]
    macros = {name: item for name, item in components.items() if is_macro(item["master"], masters)}
    if len(macros) != 7:
        report("macro_count", False, "%d SRAMs, expected 7" % len(macros))
        return macros
    x0, y0, x1, y1 = core_box(design)
    middle_x = (x0 + x1) / 2.0
    die = design["die"]

    # Pairs
    pairs = {}
    for master, side in sorted(COLUMN_PAIRS.items()):
        pair = pair_boxes(macros, masters, master)
        if len(pair) != 2:
            report("orientation_" + master, False, "%d instances" % len(pair))
            continue
        pairs[master] = pair
        (west_name, west, west_box), (east_name, east, east_box) = pair
        facing = west["orient"] == "FN" and east["orient"] == "N"
        channel = pin_edge(east, east_box) - pin_edge(west, west_box) if facing else 0.0
        if side == "north":
            reach = y1 - max(west_box[3], east_box[3])
            on_side = -1e-6 <= reach <= MACRO_STEP_UM + 1e-6 and west_box[0] > middle_x
            where = "%.2f um below the core's north edge, west edge %.2f east of the middle %.2f" % (
                reach, west_box[0], middle_x)
        else:
            reach = min(west_box[1], east_box[1]) - y0
            on_side = -1e-6 <= reach <= MACRO_STEP_UM + 1e-6
            where = "%.2f um above the core's south edge" % reach
        report("orientation_" + master, facing and channel >= MIN_CHANNEL_UM and on_side,
               "%s %s / %s %s, pin edges %.2f um apart, %s" % (
                   west_name, west["orient"], east_name, east["orient"], channel, where))

    # South row
    if all(master in pairs for master in SOUTH_ROW):
        row = [box for master in SOUTH_ROW for _, _, box in pairs[master]]
        throughput, status = pairs[SOUTH_ROW[0]], pairs[SOUTH_ROW[1]]
        one_y = max(box[1] for box in row) - min(box[1] for box in row) <= 1e-6
        in_order = throughput[1][2][2] < status[0][2][0]
        west_end, east_end = min(box[0] for box in row) - halo, max(box[2] for box in row) + halo
        off_edges = west_end > x0 + 1e-6 and east_end < x1 - 1e-6
        report("south_row", one_y and in_order and off_edges,
               "throughput %.2f to %.2f, buffer-status %.2f to %.2f um, lower edges %s, "
               "halos %.2f um from the west edge and %.2f um from the east edge" % (
                   throughput[0][2][0], throughput[1][2][2], status[0][2][0], status[1][2][2],
                   "at %.2f" % row[0][1] if one_y else "uneven", west_end - die[0], die[2] - east_end))
    else:
        report("south_row", False, "no throughput or buffer-status pair")

    # Retransmission queue
    queue = [item for item in macros.values() if item["master"] == QUEUE]
    if len(queue) != 1:
        report("queue_on_buffer_status", False, "%d instances of %s" % (len(queue), QUEUE))
        return macros
    box = macro_box(queue[0], masters)
    if queue_near:
        check_queue_near(design, queue[0], ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0), queue_near)
    if SOUTH_ROW[1] not in pairs:
        report("queue_on_buffer_status", False, "no buffer-status pair")
        return macros
    base_name, _, base = pairs[SOUTH_ROW[1]][0]
    gap = box[1] - base[3]
    over = min(box[2], base[2]) - max(box[0], base[0])
    report("queue_on_buffer_status", queue[0]["orient"] == "N" and -1e-6 <= gap <= 2 * halo + 1e-6
           and over >= (base[2] - base[0]) / 2.0,
           "%s at (%.2f, %.2f), %.2f um above %s, over %.2f of its %.2f um" % (
               queue[0]["orient"], box[0], box[1], gap, short_name(base_name), over, base[2] - base[0]))
    return macros


# ----------------------------------------------------------------------------
# Column form: pins
# ----------------------------------------------------------------------------

def column_edge(name):
    if name.startswith("ingest_") or name in CLOCKS_RESETS:
        return "west"
    if name.startswith(("grant_", "scan_")) or name == "test_mode":
        return "east"
    if name == "strobe_in" or name.startswith("ring_in_"):
        return "north"
    if name == "strobe_out" or name.startswith("ring_out_"):
        return "south"
    return None


def along(edge, pin):
    return pin["y"] if edge in ("west", "east") else pin["x"]


def band_segment(edge, low, high, die):
    """The band on the die edge as a degenerate box."""
    if edge in ("west", "east"):
        x = die[0] if edge == "west" else die[2]
        return (x, low, x, high)
    y = die[1] if edge == "south" else die[3]
    return (low, y, high, y)


def box_distance(first, second):
    dx = max(0.0, second[0] - first[2], first[0] - second[2])
    dy = max(0.0, second[1] - first[3], first[1] - second[3])
    return math.hypot(dx, dy)


def halo_boxes(macros, masters, halo):
    boxes = {}
    for name, item in macros.items():
        x0, y0, x1, y1 = macro_box(item, masters)
        boxes[short_name(name)] = (x0 - halo, y0 - halo, x1 + halo, y1 + halo)
    return boxes


def check_pins_column(design, masters, macros, halo):
    die = design["die"]
    signals = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    wrong, layers, edges = [], [], defaultdict(dict)
    for name, pin in sorted(signals.items()):
        if pin["x"] is None:
            wrong.append("%s unplaced" % name)
            continue
        want, found = column_edge(name), edge_of(pin, die)
        if want is None or want != found:
            wrong.append("%s on %s" % (name, found))
        if found in COLUMN_LAYERS:
            edges[found][name] = pin
            if pin["layer"] != COLUMN_LAYERS[found]:
                layers.append("%s %s on the %s edge" % (name, pin["layer"], found))
    counts = ", ".join("%s %d" % (edge, len(edges[edge])) for edge in COLUMN_LAYERS)
    report("pin_sides", not wrong and len(signals) > 0,
           "%d signal pins, %s%s" % (len(signals), counts, (": " + ", ".join(wrong[:6])) if wrong else ""))
    report("pin_layers", not layers, "west and east on %s, north and south on %s%s" % (
        COLUMN_LAYERS["west"], COLUMN_LAYERS["north"], (": " + ", ".join(layers[:6])) if layers else ""))

    # Bands
    halos = halo_boxes(macros, masters, halo)
    for edge in COLUMN_LAYERS:
        places = sorted(along(edge, pin) for pin in edges[edge].values())
        if not places or not halos:
            report("band_" + edge, False, "no pins on the edge" if not places else "no SRAM halos")
            continue
        low, high = places[0], places[-1]
        expected = (len(places) - 1) * PIN_PITCH_UM
        contiguous = abs(high - low - expected) <= SAME_UM and len(set(places)) == len(places)
        segment = band_segment(edge, low, high, die)
        nearest = min(halos, key=lambda name: box_distance(segment, halos[name]))
        clearance = box_distance(segment, halos[nearest])
        report("band_" + edge, contiguous and clearance > 1e-6,
               "%d pins, %s %.2f to %.2f, %.2f um long (%.2f at the %.2f um pitch), nearest halo %s %.2f um away" % (
                   len(places), "y" if edge in ("west", "east") else "x", low, high, high - low, expected,
                   PIN_PITCH_UM, nearest, clearance))

    # Ring and strobe
    pairs = [("strobe_in", "strobe_out"), ("ring_in_valid", "ring_out_valid")]
    pairs += [("ring_in_data[%d]" % bit, "ring_out_data[%d]" % bit) for bit in range(8)]
    offsets = []
    for north, south in pairs:
        if north not in signals or south not in signals or signals[north]["x"] is None or signals[south]["x"] is None:
            offsets.append("%s/%s missing" % (north, south))
        elif abs(signals[north]["x"] - signals[south]["x"]) > 1e-6:
            offsets.append("%s %.3f / %s %.3f" % (north, signals[north]["x"], south, signals[south]["x"]))
    report("north_south_offsets", not offsets, "%d pairs%s" % (
        len(pairs), (": " + ", ".join(offsets)) if offsets else ""))

    lanes, blocked = [], []
    for index, edge in ((0, "north"), (1, "south")):
        places = {pair[index]: signals[pair[index]]["x"] for pair in pairs
                  if pair[index] in signals and signals[pair[index]]["x"] is not None}
        if not places:
            blocked.append("no %s ring pins" % edge)
            continue
        low, high = min(places.values()), max(places.values())
        lanes.append("%s x %.2f to %.2f" % (edge, low, high))
        inside = [name for name, box in sorted(halos.items()) if box[0] <= high and box[2] >= low]
        if inside:
            over = ["%s at x %.2f under %s" % (pin, x, name) for pin, x in sorted(places.items())
                    for name, box in sorted(halos.items()) if box[0] <= x <= box[2]]
            blocked.append("%s band under %s%s" % (edge, ", ".join(inside), (" (%s)" % ", ".join(over)) if over else ""))
    report("ring_band_clear", not blocked, "ring and strobe pins, %s, %s" % (
        " and ".join(lanes), ("within SRAM halos in x: " + "; ".join(blocked)) if blocked
        else "clear of every SRAM halo's x range"))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--limits", default="signoff/enfield_dls.limits.toml")
    parser.add_argument("--outline")
    parser.add_argument("--macro-script", default="flow/floorplan.tcl")
    parser.add_argument("--sram-mesh", action="store_true")
    parser.add_argument("--queue-near", nargs=2, metavar=("UNIT", "UM"))
    parser.add_argument("--column", action="store_true")
    arguments = parser.parse_args()
    try:
        if arguments.column and not arguments.outline:
            raise InputError("the column form takes its die and core from --outline, which is not given")
        limits = tomllib.loads(read_text(arguments.limits))
        masters = read_lef([os.path.join(PLATFORM, name) for name in LEFS])
        halo = float(flow_setting(arguments.macro_script, r"^set halo\s+([\d.]+)")[0])
        target = UTILIZATION
        if arguments.outline:
            target = 100.0 * float(flow_setting(arguments.outline, r"^set utilization\s+([\d.]+)")[0])
        floorplan = read_def(arguments.floorplan)
        placed = read_def(arguments.placed)

        print("floorplan %s, placed %s" % (arguments.floorplan, arguments.placed))
        check_utilization(floorplan, masters, target)
        queue_near = (arguments.queue_near[0], float(arguments.queue_near[1])) if arguments.queue_near else None
        if arguments.column:
            check_outline_column(placed, limits, arguments.outline)
            macros = check_macros_column(placed, masters, halo, queue_near)
            check_keepouts(placed, masters, macros, halo)
            check_pins_column(placed, masters, macros, halo)
        else:
            check_outline(placed)
            macros = check_macros(placed, masters, halo, queue_near)
            check_keepouts(placed, masters, macros, halo)
            check_pins(placed, masters, macros)
        check_scan(placed, masters)
        mesh_boxes = [macro_box(item, masters) for item in macros.values()] if arguments.sram_mesh else None
        check_layers(placed, limits, mesh_boxes, halo)
    except (InputError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print("FAIL input                      %s" % error)
        return 1
    if failures:
        print("check_floorplan: %d failed: %s" % (len(failures), ", ".join(failures)))
        return 1
    print("check_floorplan: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
