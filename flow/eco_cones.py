#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cones.py
# Changed register cones between two synthesized netlists
# ----------------------------------------------------------------------------
"""Compares the released and the patched synthesis netlists cone by cone
and writes the gates that the routed database lacks as a Tcl patch file.

Synthesis optimises the flat design as a whole, so unchanged logic often
comes out with another structure. Nets are therefore compared by value:
both netlists are simulated on one set of random patterns, with the same
value on each port, register output and macro output of the same name. An
endpoint (a register or macro input, or an output port) has changed when
its values differ or when it is new. A gate of a changed cone is taken over
from the released netlist when a released net has the same values and
toggles often enough to be told apart; only the rest is added. The
equivalence check of the finished layout against the patched netlist
proves what the patterns suggest.
"""

import argparse
import fnmatch
import gzip
import hashlib
import json
import random
import re
from collections import Counter, defaultdict
from pathlib import Path

# ----------------------------------------------------------------------------
# Cell views
# ----------------------------------------------------------------------------

def lef_pins(paths):
    """Return {master: {pin: direction}} from LEF files."""
    pins = defaultdict(dict)
    macro = None
    pin = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1].upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return pins


def function_of(master):
    """Cell function without drive strength and threshold flavour."""
    name = re.sub(r"_ASAP7_75t_(SL|L|R)$", "", master)
    return re.sub(r"x\d+(p\d+)?(_.*)?$", "", name)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


class Netlist:
    def __init__(self, path, pins):
        text = Path(path).read_text()
        body = text[text.index(");") + 2:]
        self.inputs = set()
        self.outputs = set()
        for direction, high, low, names in PORT.findall(body):
            for name in names.split(","):
                name = name.strip()
                if high:
                    bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                else:
                    bits = [name]
                (self.inputs if direction == "input" else self.outputs).update(bits)
        self.alias = {}
        for left, right in ASSIGN.findall(body):
            self.alias[clean(left)] = clean(right)
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, connections in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            if master not in pins:
                raise SystemExit(f"eco_cones: no LEF view of {master} ({path})")
            name = clean(name)
            conns = {}
            for pin, net in CONNECTION.findall(connections + ","):
                if net == "":
                    continue
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        conns[f"{pin}[{index}]"] = self.resolve(bit)
                else:
                    conns[pin] = self.resolve(clean(net))
            self.cells[name] = (master, conns)
            for pin, net in conns.items():
                direction = pins[master].get(pin)
                if direction is None:
                    raise SystemExit(f"eco_cones: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.pins = pins

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def is_register(self, name):
        master = self.cells[name][0]
        return master.startswith(("DFF", "SDF", "ASYNC_DFF", "DLL", "DHL", "ICG"))

    def is_macro(self, name):
        return self.cells[name][0].startswith("fakeram")

    def is_leaf(self, name):
        return self.is_register(name) or self.is_macro(name)


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

PATTERNS = 16384
MASK = (1 << PATTERNS) - 1
CONSTANTS = {"1'b0": 0, "1'h0": 0, "1'b1": MASK, "1'h1": MASK}


def liberty_functions(paths):
    """Return {master: {pin: python expression}} of combinational outputs."""
    functions = defaultdict(dict)
    cell = None
    pin = None
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = text
    return functions


def pattern(name):
    digest = hashlib.sha256(name.encode()).digest()
    return random.Random(digest).getrandbits(PATTERNS)


class Simulation:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.memo = {}
        self.compiled = {}

    def net(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            value, missing = self._try(top)
            if missing:
                stack.extend(missing)
            else:
                self.memo[top] = value
                stack.pop()
        return self.memo[net]

    def _try(self, net):
        netlist = self.netlist
        if net in CONSTANTS:
            return CONSTANTS[net], []
        if net not in netlist.driver:
            return (pattern("port:" + net) if net in netlist.inputs else 0), []
        cell, pin = netlist.driver[net]
        master, conns = netlist.cells[cell]
        if netlist.is_leaf(cell):
            return pattern(f"leaf:{cell}/{pin}"), []
        inputs = {}
        missing = []
        for input_pin, source in conns.items():
            if netlist.pins[master].get(input_pin) == "OUTPUT":
                continue
            if source in self.memo:
                inputs[input_pin] = self.memo[source]
            else:
                missing.append(source)
        if missing:
            return None, missing
        key = (master, pin)
        if key not in self.compiled:
            text = self.functions.get(master, {}).get(pin)
            if text is None:
                raise SystemExit(f"eco_cones: no Liberty function for {master}/{pin}")
            self.compiled[key] = compile(text, f"{master}/{pin}", "eval")
        return eval(self.compiled[key], {}, inputs) & MASK, []

    def endpoint(self, cell, pin):
        master, conns = self.netlist.cells[cell]
        return self.net(conns[pin]) if pin in conns else None


def distinct(value):
    """True when a net toggles often enough for its values to identify it."""
    ones = bin(value).count("1")
    return PATTERNS // 64 <= ones <= PATTERNS - PATTERNS // 64


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

CLOCK_PINS = {"CLK", "clk"}


def endpoints(netlist):
    """Register and macro input pins, and output ports."""
    found = []
    for cell, (master, conns) in netlist.cells.items():
        if not netlist.is_leaf(cell):
            continue
        for pin, direction in netlist.pins[master].items():
            if direction == "INPUT" and pin in conns:
                found.append((cell, pin))
    for port in netlist.outputs:
        found.append(("PORT", port))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--released", required=True, help="release 1.0 synthesis netlist")
    parser.add_argument("--patched", required=True, help="patched synthesis netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files with the cell functions")
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="port patterns that the layout adds or rewires (scan), left out of the comparison")
    parser.add_argument("--tcl", required=True, help="patch file for the layout stage")
    parser.add_argument("--summary", required=True, help="JSON summary")
    args = parser.parse_args()

    pins = lef_pins(args.lef)
    old = Netlist(args.released, pins)
    new = Netlist(args.patched, pins)
    functions = liberty_functions(args.lib)
    old_sig = Simulation(old, functions)
    new_sig = Simulation(new, functions)

    # Released nets by signature, for reuse
    by_signature = {}
    for net in list(old.driver):
        cell, pin = old.driver[net]
        signature = old_sig.net(net)
        if not old.is_leaf(cell) and distinct(signature):
            by_signature.setdefault(signature, (cell, pin))

    # Changed endpoints
    changed = []
    added_leaves = []
    for cell, pin in endpoints(new):
        if cell == "PORT":
            if any(fnmatch.fnmatchcase(pin, pattern) for pattern in args.inserted):
                continue
            port_net = new.resolve(pin)
            signature = new_sig.net(port_net)
            old_signature = old_sig.net(old.resolve(pin)) if pin in old.outputs else None
            if signature != old_signature:
                raise SystemExit(f"eco_cones: output port {pin} changed, which the layout stage does not patch")
            continue
        if cell not in old.cells:
            if cell not in added_leaves:
                added_leaves.append(cell)
            if pin not in CLOCK_PINS:
                changed.append((cell, pin, new.cells[cell][1][pin]))
            continue
        if pin in CLOCK_PINS:
            continue
        if new.cells[cell][0].startswith("fakeram") and new.cells[cell][0] != old.cells[cell][0]:
            raise SystemExit(f"eco_cones: macro {cell} changed master")
        if new_sig.endpoint(cell, pin) != old_sig.endpoint(cell, pin):
            changed.append((cell, pin, new.cells[cell][1][pin]))
    removed_leaves = sorted(cell for cell in old.cells if old.is_leaf(cell) and cell not in new.cells)

    # Gates to add: the cone of each changed endpoint, down to leaves, ports
    # and nets that the released netlist already has.
    reference = {}
    gates = []
    pending = [net for _, _, net in changed]
    for cell in added_leaves:
        master, conns = new.cells[cell]
        pending.extend(net for pin, net in conns.items()
                       if pins[master].get(pin) != "OUTPUT" and pin not in CLOCK_PINS)
    while pending:
        net = pending.pop()
        if net in reference:
            continue
        if net in CONSTANTS:
            reference[net] = f"C:{net[-1]}"
            continue
        if net not in new.driver:
            if net not in new.inputs:
                raise SystemExit(f"eco_cones: net {net} of a changed cone has no driver")
            reference[net] = f"P:{net}"
            continue
        cell, pin = new.driver[net]
        if new.is_leaf(cell):
            if cell in old.cells:
                reference[net] = f"D:{cell}:{pin}"
            elif cell in added_leaves:
                reference[net] = f"N:{net}"
            else:
                raise SystemExit(f"eco_cones: leaf {cell} is neither released nor added")
            continue
        signature = new_sig.net(net)
        if signature in by_signature:
            old_cell, old_pin = by_signature[signature]
            reference[net] = f"D:{old_cell}:{old_pin}"
            continue
        reference[net] = f"N:{net}"
        gates.append(cell)
        master, conns = new.cells[cell]
        for input_pin, source in conns.items():
            if pins[master].get(input_pin) != "OUTPUT":
                pending.append(source)
    gates = sorted(set(gates))

    # Clock of each added register: the released registers on the same
    # clock net, from which the layout stage takes the nearest leaf
    clock_key = {}
    clock_peers = {}
    for cell in added_leaves:
        master, conns = new.cells[cell]
        clock_net = next((conns[pin] for pin in CLOCK_PINS if pin in conns), None)
        if clock_net is None:
            raise SystemExit(f"eco_cones: added register {cell} has no clock pin")
        key = new_sig.net(clock_net)
        if key not in clock_peers:
            clock_peers[key] = sorted(
                name for name, (old_master, old_conns) in old.cells.items()
                if old.is_register(name) and not old_master.startswith("ICG")
                and "CLK" in old_conns and old_sig.net(old_conns["CLK"]) == key)
            if not clock_peers[key]:
                raise SystemExit(f"eco_cones: no released register shares the clock of {cell}")
        clock_key[cell] = f"clock{list(clock_peers).index(key)}"

    # ------------------------------------------------------------------------
    # Patch file
    # ------------------------------------------------------------------------

    def ref(net):
        return reference[net] if net in reference else reference.setdefault(net, f"N:{net}")

    lines = ["# Generated by flow/eco_cones.py from the two synthesis netlists. Do not edit.", ""]
    for index, peers in enumerate(clock_peers.values()):
        lines.append(f"set eco_clock_peers(clock{index}) {{{' '.join('{' + peer + '}' for peer in peers)}}}")
    lines.append("set eco_added_registers {")
    for cell in added_leaves:
        master, conns = new.cells[cell]
        connections = []
        for pin, net in sorted(conns.items()):
            if pin in CLOCK_PINS:
                continue
            if pins[master].get(pin) == "OUTPUT":
                connections += [pin, f"N:{net}"]
            else:
                connections += [pin, ref(net)]
        lines.append(f"    {{{{{cell}}} {master} {{{' '.join('{' + word + '}' for word in connections)}}} "
                     f"{clock_key[cell]}}}")
    lines.append("}")
    lines.append("set eco_added_gates {")
    for cell in gates:
        master, conns = new.cells[cell]
        connections = []
        for pin, net in sorted(conns.items()):
            connections += [pin, f"N:{net}" if pins[master].get(pin) == "OUTPUT" else ref(net)]
        lines.append(f"    {{{{{cell}}} {master} {{{' '.join('{' + word + '}' for word in connections)}}}}}")
    lines.append("}")
    lines.append("set eco_endpoints {")
    for cell, pin, net in changed:
        if cell in added_leaves:
            continue
        lines.append(f"    {{{{{cell}}} {pin} {{{ref(net)}}}}}")
    lines.append("}")
    lines.append(f"set eco_removed_registers {{{' '.join('{' + cell + '}' for cell in removed_leaves)}}}")
    Path(args.tcl).parent.mkdir(parents=True, exist_ok=True)
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    summary = {
        "changed_endpoints": len(changed),
        "changed_registers": sorted({cell for cell, _, _ in changed if cell != "PORT"}),
        "added_registers": added_leaves,
        "removed_registers": removed_leaves,
        "added_gates": len(gates),
        "added_gate_functions": dict(Counter(function_of(new.cells[cell][0]) for cell in gates)),
        "reused_nets": sum(1 for value in reference.values() if value.startswith("D:")),
    }
    Path(args.summary).write_text(json.dumps(summary, indent=2) + "\n")
    print(f"eco_cones: {len(changed)} changed endpoints on "
          f"{len(summary['changed_registers'])} registers, {len(added_leaves)} registers added, "
          f"{len(removed_leaves)} removed, {len(gates)} gates to add, "
          f"{summary['reused_nets']} released nets reused")


if __name__ == "__main__":
    main()
