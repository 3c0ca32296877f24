#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_split.py
# Power of a sign-off run or estimate by part
# ----------------------------------------------------------------------------

import argparse
import collections
import glob
import json
import math
import os
import re
import sys
import tomllib

import power_activity

TOLERANCE_MW = 0.01
SAIF_SCOPE   = "enfield_dls_tb/dut"

PHYSICAL   = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP       = re.compile(r"^(SDF[HL]|DFF[HL]Q|DFFASR|DHL|DLL)")
GATE       = re.compile(r"^ICG")
BUFFER     = re.compile(r"^(BUF|INV|CKINV|HB\d)")
TIE        = re.compile(r"^TIE(HI|LO)")
LOGIC      = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|AO|OA|AOI|OAI|MAJ|MAJI|FA|HA|A2O1A1|O2A1O1)")
STD_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
SRAM_NAME  = re.compile(r"^u_[a-z]+_mem\d*\.g_macro\.u_macro$")

UNIT_LABELS = {
    "lanes":        "lanes",
    "u_grant":      "grant",
    "u_sequencer":  "sequencer",
    "u_slot_ctrl":  "slot control",
    "u_thr_update": "throughput update",
    "u_ingest":     "ingest",
    "u_regs":       "registers",
    "u_recip":      "reciprocal",
    "u_core_rst":   "reset synchronizer",
    "u_ring_node":  "ring node",
    "u_ring_rst":   "ring reset synchronizer",
    "spare":        "spare flops",
}


class SplitError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise SplitError("cannot read %s: %s" % (path, error.strerror))


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_instances(path):
    lines = read_lines(path)
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not lines or lines[0].split("\t") != header:
        raise SplitError("%s: header is not %s" % (path, " ".join(header)))
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise SplitError("%s:%d: %d fields, not 6: %r" % (path, number, len(fields), line[:120]))
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            raise SplitError("%s:%d: a power field is not a number: %r" % (path, number, line[:120]))
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            raise SplitError("%s:%d: a power field is not finite" % (path, number))
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise SplitError("%s:%d: total is not the sum of its parts" % (path, number))
        if fields[0] in rows:
            raise SplitError("%s:%d: instance %s listed twice" % (path, number, fields[0]))
        rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise SplitError("%s lists no instances" % path)
    return rows


def tcl_unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


ACTIVITY_SET = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Pin name (instance.pin, or a port) to (transitions per second, duty)."""
    activity = {}
    if path.endswith(".saif"):
        try:
            return power_activity.read_pin_activity(path, SAIF_SCOPE)
        except power_activity.ActivityError as error:
            raise SplitError(str(error))
    lines = read_lines(path)
    if path.endswith(".tsv"):
        if not lines or lines[0].split("\t") != ["pin", "density", "duty"]:
            raise SplitError("%s: header is not pin density duty" % path)
        for number, line in enumerate(lines[1:], start=2):
            fields = line.split("\t")
            try:
                activity[fields[0]] = (float(fields[1]), float(fields[2]))
            except (IndexError, ValueError):
                raise SplitError("%s:%d: cannot read %r" % (path, number, line[:120]))
    else:
        # The sign-off file ends in the loop that applies the table.
        tail = None
        for number, line in enumerate(lines, start=1):
            match = ACTIVITY_SET.match(line)
            if match and tail is None:
                try:
                    activity[tcl_unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise SplitError("%s:%d: cannot read %r" % (path, number, line[:120]))
            elif tail is None and line.startswith("foreach {objects setter}"):
                tail = number
            elif tail is None:
                raise SplitError("%s:%d: cannot read %r" % (path, number, line[:120]))
        if tail is None:
            raise SplitError("%s: no loop that applies the activity (file cut short?)" % path)
    if not activity:
        raise SplitError("%s holds no activity" % path)
    return activity


def group_body(text, head, path):
    """Text between the braces of the first Liberty group that matches head."""
    match = re.search(head + r"\s*\{", text)
    if not match:
        raise SplitError("%s: no group %s" % (path, head))
    depth = 1
    for position in range(match.end(), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[match.end():position]
    raise SplitError("%s: group %s is not closed" % (path, head))


def read_macro_libraries(paths):
    """SRAM master to its clock pin's energy per transition in joules."""
    energies = {}
    for path in paths:
        text = "\n".join(read_lines(path))
        cell = re.search(r"^\s*cell\s*\(\s*(\w+)\s*\)", text, re.M)
        if not cell:
            raise SplitError("%s: no cell" % path)
        cap_unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        volt_unit = re.search(r'voltage_unit\s*:\s*"1V"', text)
        if not cap_unit or not volt_unit:
            raise SplitError("%s: no capacitive_load_unit or voltage_unit of 1V" % path)
        farads = {"ff": 1e-15, "pf": 1e-12}.get(cap_unit.group(2).lower())
        if farads is None:
            raise SplitError("%s: capacitive_load_unit %s unknown" % (path, cap_unit.group(2)))
        energy_unit = float(cap_unit.group(1)) * farads
        clock_pin = group_body(text, r"pin\s*\(\s*clk\s*\)", path)
        tables = {}
        for edge in ("rise_power", "fall_power"):
            found = re.search(edge + r"\s*\([^)]*\)\s*\{.*?values\s*\(\s*\"([^\"]*)\"", clock_pin, re.S)
            if not found:
                raise SplitError("%s: pin(clk) has no %s" % (path, edge))
            values = {float(value) for value in found.group(1).split(",")}
            # A table that varies would need the pin's slew, which this run does not record.
            if len(values) != 1:
                raise SplitError("%s: pin(clk) %s varies with slew" % (path, edge))
            tables[edge] = values.pop() * energy_unit
        if "when" in clock_pin:
            raise SplitError("%s: pin(clk) power has a when condition" % path)
        # The timer charges the mean of the rise and fall energies on each
        # transition, so a clock cycle costs twice this.
        energies[cell.group(1)] = (tables["rise_power"] + tables["fall_power"]) / 2.0
    return energies


def read_limits(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except OSError as error:
        raise SplitError("cannot read %s: %s" % (path, error.strerror))
    except tomllib.TOMLDecodeError as error:
        raise SplitError("%s: %s" % (path, error))
    loads = limits.get("power", {}).get("macro_mw")
    if not loads:
        raise SplitError("%s has no [power.macro_mw]" % path)
    return {master: float(value) for master, value in loads.items()}


def read_totals(path):
    totals = {}
    lines = read_lines(path)
    if not lines or lines[0] != "figure\twatts":
        raise SplitError("%s: header is not figure watts" % path)
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            totals[fields[0]] = float(fields[1])
        except (IndexError, ValueError):
            raise SplitError("%s:%d: cannot read %r" % (path, number, line))
    for figure in ("power_w", "ideal_clock_w"):
        if figure not in totals or not math.isfinite(totals[figure]):
            raise SplitError("%s has no %s" % (path, figure))
    return totals


def read_def(path):
    """Component masters and net connections of a DEF, names without escapes."""
    components, nets = {}, {}
    section, net, done = None, None, True
    counts = {}
    try:
        handle = open(path)
    except OSError as error:
        raise SplitError("cannot read %s: %s" % (path, error.strerror))
    with handle:
        for number, line in enumerate(handle, start=1):
            text = line.strip()
            if section is None:
                match = re.match(r"^(COMPONENTS|NETS) (\d+) ;", text)
                if match:
                    section = match.group(1)
                    counts[section] = int(match.group(2))
                continue
            if text.startswith("END " + section):
                section = None
                continue
            if section == "COMPONENTS":
                if text.startswith("- "):
                    fields = text.split()
                    components[fields[1].replace("\\", "")] = fields[2]
                continue
            tokens = text.split()
            if text.startswith("- "):
                net = tokens[1].replace("\\", "")
                nets[net] = []
                tokens = tokens[2:]
                done = False
            if done:
                continue
            for index, token in enumerate(tokens):
                if token in ("+", ";"):
                    tokens = tokens[:index]
                    done = True
                    break
            if len(tokens) % 4:
                raise SplitError("%s:%d: cannot read the connections of net %s" % (path, number, net))
            for index in range(0, len(tokens), 4):
                if tokens[index] != "(" or tokens[index + 3] != ")":
                    raise SplitError("%s:%d: cannot read the connections of net %s" % (path, number, net))
                nets[net].append((tokens[index + 1].replace("\\", ""), tokens[index + 2]))
    for section, count in (("COMPONENTS", len(components)), ("NETS", len(nets))):
        if counts.get(section) != count:
            raise SplitError("%s: %s holds %d of %s entries" % (path, section, count, counts.get(section, "no")))
    return components, nets


# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

def trace_clocks(components, nets, roots):
    """Every cell on the trees of the root ports, with its root and gate."""
    pins = collections.defaultdict(dict)
    for net, connections in nets.items():
        for instance, pin in connections:
            pins[instance][pin] = net
    starts = [(net, port) for net, connections in nets.items()
              for instance, port in connections if instance == "PIN" and port in roots]
    missing = set(roots) - {port for net, port in starts}
    if missing:
        raise SplitError("no net holds the clock port %s" % " ".join(sorted(missing)))
    tree = {}
    stack = [(net, root, None) for net, root in starts]
    seen = set()
    while stack:
        net, root, gate = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in nets[net]:
            if instance == "PIN":
                continue
            master = components[instance]
            if BUFFER.match(master) and pin == "A":
                tree[instance] = ("buffer", root, gate)
                stack.append((pins[instance]["Y"], root, gate))
            elif GATE.match(master) and pin == "CLK":
                tree[instance] = ("gate", root, gate)
                stack.append((pins[instance]["GCLK"], root, instance))
            elif FLOP.match(master) and pin == "CLK":
                tree[instance] = ("flop", root, gate)
            elif master.startswith("fakeram") and pin == "clk":
                tree[instance] = ("sram", root, gate)
            elif pin in ("Y", "GCLK"):
                continue
            else:
                raise SplitError("clock net %s reaches %s/%s (%s), which the split cannot place"
                                 % (net, instance, pin, master))
    return tree


# ----------------------------------------------------------------------------
# Split
# ----------------------------------------------------------------------------

def unit_of(instance):
    if instance.startswith("spare_"):
        return "spare"
    first = instance.split(".")[0]
    if "." not in instance:
        return "top"
    if re.match(r"^u_lane\[\d+\]$", first):
        return "lanes"
    return first


def unit_label(unit):
    return UNIT_LABELS.get(unit, unit)


def part_of(instance, master, tree):
    """Part key of one leaf instance."""
    if master.startswith("fakeram"):
        if not SRAM_NAME.match(instance):
            raise SplitError("SRAM %s (%s) is not named u_*_mem*.g_macro.u_macro" % (instance, master))
        return "sram"
    if not STD_SUFFIX.search(master):
        raise SplitError("instance %s is of cell %s, which the split cannot place" % (instance, master))
    kind, root, gate = tree.get(instance, (None, None, None))
    if FLOP.match(master):
        if kind != "flop":
            raise SplitError("flop %s is on no clock tree" % instance)
        if gate:
            return "gated"
        return "every_cycle" if root == "core_clk" else "ring"
    if GATE.match(master):
        if kind != "gate":
            raise SplitError("clock gate %s is on no clock tree" % instance)
        return "gated"
    if BUFFER.match(master):
        return "tree" if kind == "buffer" else "logic"
    if TIE.match(master) or PHYSICAL.match(master) or LOGIC.match(master):
        return "logic"
    raise SplitError("instance %s is of cell %s, which the split cannot place" % (instance, master))


def clock_density_of(activity, core_clock, where):
    if core_clock not in activity:
        raise SplitError("%s has no %s port" % (where, core_clock))
    if activity[core_clock][0] <= 0:
        raise SplitError("port %s does not toggle in %s" % (core_clock, where))
    return activity[core_clock][0]


def split(rows, activity, simulated, energies, loads, tree, core_clock="core_clk"):
    """simulated is the activity of the SRAM table, the timer's own unless a SAIF is given."""
    clock_density = clock_density_of(activity, core_clock, "the activity")
    simulated_density = clock_density_of(simulated, core_clock, "the SAIF")

    parts = collections.OrderedDict((key, {"mw": 0.0, "count": 0}) for key in
                                    ("sram_clock", "sram_fixed", "sram_rest", "every_cycle", "gated",
                                     "ring", "tree", "logic"))
    units = {key: collections.defaultdict(lambda: {"mw": 0.0, "count": 0, "clock": 0.0})
             for key in ("every_cycle", "gated", "ring")}
    gates = {"mw": 0.0, "count": 0, "sram_mw": 0.0, "sram_count": 0}
    sram_gates = {gate for kind, root, gate in tree.values() if kind == "sram" and gate}
    tree_split = collections.defaultdict(lambda: {"mw": 0.0, "count": 0})
    srams = []

    for instance, (master, internal, switching, leakage, total) in sorted(rows.items()):
        total_mw = total * 1e3
        part = part_of(instance, master, tree)
        if part == "sram":
            if master not in energies:
                raise SplitError("no Liberty clock energy for SRAM master %s" % master)
            if master not in loads:
                raise SplitError("[power.macro_mw] has no load for SRAM master %s" % master)
            for pin in ("clk", "ce_in"):
                if instance + "." + pin not in activity or instance + "." + pin not in simulated:
                    raise SplitError("the activity has no pin %s.%s" % (instance, pin))
            density = activity[instance + ".clk"][0]
            clock_mw = energies[master] * density * 1e3
            if clock_mw > internal * 1e3 * (1 + 1e-6) + 1e-9:
                raise SplitError("%s: clock pin power %.4f mW exceeds the internal power %.4f mW"
                                 % (instance, clock_mw, internal * 1e3))
            parts["sram_clock"]["mw"] += clock_mw
            parts["sram_clock"]["count"] += 1
            parts["sram_fixed"]["mw"] += loads[master]
            parts["sram_fixed"]["count"] += 1
            parts["sram_rest"]["mw"] += total_mw - clock_mw
            parts["sram_rest"]["count"] += 1
            srams.append({
                "instance":        instance,
                "master":          master,
                "clock_mw":        clock_mw,
                "fixed_mw":        loads[master],
                "rest_mw":         total_mw - clock_mw,
                "rises_per_cycle": simulated[instance + ".clk"][0] / simulated_density,
                "ce_probability":  simulated[instance + ".ce_in"][1],
            })
            continue
        parts[part]["mw"] += total_mw
        if not PHYSICAL.match(master):
            parts[part]["count"] += 1
        elif total != 0.0:
            raise SplitError("physical cell %s (%s) draws %.3g W" % (instance, master, total))
        if part in units and FLOP.match(master):
            unit = units[part][unit_of(instance)]
            unit["mw"] += total_mw
            unit["count"] += 1
            clock_pin = instance + ".CLK"
            if clock_pin not in activity:
                raise SplitError("the activity has no pin %s" % clock_pin)
            unit["clock"] += activity[clock_pin][0] / clock_density
        elif part == "gated":
            gates["count"] += 1
            gates["mw"] += total_mw
            if instance in sram_gates:
                gates["sram_count"] += 1
                gates["sram_mw"] += total_mw
            else:
                units[part][unit_of(instance)]["mw"] += total_mw
        if part == "tree":
            kind, root, gate = tree[instance]
            tree_split["behind gates" if gate else root]["mw"] += total_mw
            tree_split["behind gates" if gate else root]["count"] += 1

    if not srams:
        raise SplitError("the run lists no SRAM")
    parts["gated"]["gates"] = gates
    parts["gated"]["count"] -= gates["count"]
    return parts, units, dict(tree_split), srams, clock_density


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

PART_TITLES = {
    "sram_clock":  "SRAM clock pins",
    "sram_fixed":  "SRAM fixed loads [power.macro_mw]",
    "sram_rest":   "SRAM leakage and other pins",
    "every_cycle": "flops clocked every core_clk cycle",
    "gated":       "flops behind clock gates, and gates",
    "ring":        "flops on ring_clk",
    "tree":        "clock tree buffers and inverters",
    "logic":       "logic, ties and the rest",
    "ideal_clock": "ideal clock nets, pin load only",
}


def report(parts, units, tree_split, srams, total_mw, reference_mw, reference_name, out):
    print("%-40s %8s %10s %7s" % ("Part", "cells", "mW", "share"), file=out)
    print("-" * 68, file=out)
    for key, part in parts.items():
        count = "%d" % part["count"]
        if key == "gated":
            count = "%d+%d" % (part["count"], part["gates"]["count"])
        print("%-40s %8s %10.3f %6.1f%%" % (PART_TITLES[key], count, part["mw"], 100 * part["mw"] / total_mw),
              file=out)
        if key == "gated":
            gates = part["gates"]
            print("  %-38s %8d %10.3f" % ("flops", part["count"], part["mw"] - gates["mw"]), file=out)
            print("  %-38s %8d %10.3f" % ("register clock gates", gates["count"] - gates["sram_count"],
                                           gates["mw"] - gates["sram_mw"]), file=out)
            print("  %-38s %8d %10.3f" % ("SRAM clock gates", gates["sram_count"], gates["sram_mw"]), file=out)
        if key == "tree":
            for name, sub in sorted(tree_split.items()):
                print("  %-38s %8d %10.3f" % (name, sub["count"], sub["mw"]), file=out)
    print("-" * 68, file=out)
    print("%-40s %8s %10.3f" % ("sum of the parts", "", total_mw), file=out)
    print("%-40s %8s %10.3f" % (reference_name, "", reference_mw), file=out)
    print("%-40s %8s %10.4f" % ("difference", "", total_mw - reference_mw), file=out)

    for key, title in (("every_cycle", "Flops clocked every core_clk cycle, by unit"),
                       ("gated", "Flops behind clock gates, by unit, with their gates"),
                       ("ring", "Flops on ring_clk, by unit")):
        if not units[key]:
            continue
        print("\n%s" % title, file=out)
        print("%-28s %7s %10s %16s" % ("unit", "flops", "mW", "clocks per cycle"), file=out)
        for unit, figures in sorted(units[key].items(), key=lambda item: -item[1]["mw"]):
            rate = figures["clock"] / figures["count"] if figures["count"] else 0.0
            print("%-28s %7d %10.3f %16.4f" % (unit_label(unit), figures["count"], figures["mw"], rate), file=out)

    print("\nSRAMs: clock pin against chip enable", file=out)
    print("%-28s %-16s %10s %10s %9s %9s %9s" % ("instance", "master", "clk rises", "ce_in high",
                                                "clock mW", "fixed mW", "rest mW"), file=out)
    print("%-28s %-16s %10s %10s" % ("", "", "per cycle", "share"), file=out)
    for sram in srams:
        print("%-28s %-16s %10.4f %10.4f %9.3f %9.3f %9.3f" % (
            sram["instance"].split(".")[0], sram["master"], sram["rises_per_cycle"], sram["ce_probability"],
            sram["clock_mw"], sram["fixed_mw"], sram["rest_mw"]), file=out)


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by part and unit, in mW.")
    parser.add_argument("--run", help="sign-off run folder (power/, activity/, report.json)")
    parser.add_argument("--limits", required=True, help="limits file with [power.macro_mw]")
    parser.add_argument("--def", dest="def_file", required=True, help="routed or placed DEF of the run's layout")
    parser.add_argument("--instances", help="instance power table (default RUN/power/instances.tsv)")
    parser.add_argument("--activity", help="pin activity, .tcl, .tsv or .saif (default RUN/activity/activity.tcl)")
    parser.add_argument("--saif", help="pin SAIF of the simulation, for the SRAM table alone")
    parser.add_argument("--macro-lib", action="append", help="SRAM Liberty (default RUN/power/macro*.lib)")
    parser.add_argument("--estimate", help="a flow estimate's totals.tsv, in place of RUN/report.json")
    parser.add_argument("--json", help="write the figures to this file")
    arguments = parser.parse_args()

    try:
        if not arguments.run and not (arguments.instances and arguments.activity and arguments.macro_lib
                                      and arguments.estimate):
            raise SplitError("give --run, or --instances, --activity, --macro-lib and --estimate")
        run = arguments.run or ""
        if arguments.run and not os.path.isdir(run):
            raise SplitError("no run folder %s" % run)
        instances_path = arguments.instances or os.path.join(run, "power", "instances.tsv")
        activity_path = arguments.activity or os.path.join(run, "activity", "activity.tcl")
        libraries = arguments.macro_lib or sorted(glob.glob(os.path.join(run, "power", "macro*.lib")))
        if not libraries:
            raise SplitError("no SRAM Liberty in %s" % os.path.join(run, "power"))

        loads = read_limits(arguments.limits)
        ideal_clock_mw = 0.0
        if arguments.estimate:
            totals = read_totals(arguments.estimate)
            ideal_clock_mw = totals["ideal_clock_w"] * 1e3
            reference_name = "estimate with fixed loads"
        else:
            report_path = os.path.join(run, "report.json")
            try:
                with open(report_path) as handle:
                    reference_mw = float(json.load(handle)["figures"]["power_mw"])
            except OSError as error:
                raise SplitError("cannot read %s: %s" % (report_path, error.strerror))
            except (ValueError, KeyError, TypeError):
                raise SplitError("%s has no figures.power_mw" % report_path)
            reference_name = "run's power_mw"

        energies = read_macro_libraries(libraries)
        rows = read_instances(instances_path)
        activity = read_activity(activity_path)
        components, nets = read_def(arguments.def_file)
        missing = [name for name in rows if name not in components]
        if missing:
            raise SplitError("%d instances of the power table are not in %s, e.g. %s"
                             % (len(missing), arguments.def_file, missing[0]))
        unlisted = [name for name in components if name not in rows]
        if unlisted:
            raise SplitError("%d instances of %s have no power in %s, e.g. %s"
                             % (len(unlisted), arguments.def_file, instances_path, unlisted[0]))
        tree = trace_clocks(components, nets, ("core_clk", "ring_clk"))
        simulated = read_activity(arguments.saif) if arguments.saif else activity
        parts, units, tree_split, srams, clock_density = split(rows, activity, simulated, energies, loads, tree)
        if arguments.estimate:
            parts["ideal_clock"] = {"mw": ideal_clock_mw, "count": 0}
            reference_mw = totals["power_w"] * 1e3 + parts["sram_fixed"]["mw"] + ideal_clock_mw
    except SplitError as error:
        print("power_split: FAIL, %s" % error, file=sys.stderr)
        return 1

    total_mw = sum(part["mw"] for part in parts.values())
    report(parts, units, tree_split, srams, total_mw, reference_mw, reference_name, sys.stdout)

    if arguments.json:
        figures = {
            "total_mw":         total_mw,
            "reference_mw":     reference_mw,
            "core_clk_density": clock_density,
            "parts":            parts,
            "units":            {key: dict(value) for key, value in units.items()},
            "clock_tree":       tree_split,
            "srams":            srams,
        }
        with open(arguments.json, "w") as handle:
            json.dump(figures, handle, indent=2)

    if abs(total_mw - reference_mw) > TOLERANCE_MW:
        print("power_split: FAIL, the parts add up to %.4f mW, not %.4f mW" % (total_mw, reference_mw),
              file=sys.stderr)
        return 1
    print("\npower_split: parts add up to %s within %.2f mW" % (reference_name, TOLERANCE_MW))
    return 0


if __name__ == "__main__":
    sys.exit(main())
