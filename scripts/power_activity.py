#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_activity.py
# Workload activity of a layout netlist for the timer
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
PHYSICAL   = re.compile(r"^(TAPCELL|FILLER|DECAP)")

TOKEN = re.compile(r"""
      (?P<escaped>\\\S+)
    | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<number>\d+)
    | (?P<mark>[.(){},;:\[\]])
    | (?P<comment>//[^\n]*|/\*.*?\*/)
    | (?P<space>\s+)
    | (?P<other>.)
""", re.X | re.S)


class ActivityError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ActivityError("cannot read %s: %s" % (path, error.strerror))


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def verilog_tokens(text, path):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise ActivityError("%s:%d: cannot read %r" % (path, line, match.group()))
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


def read_netlist(path):
    """Instances of a flat netlist: name to (master, {pin: net or None})."""
    tokens = verilog_tokens(read_text(path), path)
    instances = {}
    position = 0

    def expect(value):
        nonlocal position
        if position >= len(tokens) or tokens[position][1] != value:
            found = tokens[position][1] if position < len(tokens) else "the end"
            raise ActivityError("%s: expected %r, found %r near instance %d" % (path, value, found, len(instances)))
        position += 1

    def signal():
        """One connection: a net name, None for a constant or nothing, or a list for a concatenation."""
        nonlocal position
        kind, value = tokens[position]
        if value == ")":
            return None
        if kind == "constant":
            position += 1
            return None
        if value == "{":
            position += 1
            parts = []
            while tokens[position][1] != "}":
                parts.append(signal())
                if tokens[position][1] == ",":
                    position += 1
            position += 1
            return parts
        if kind != "name":
            raise ActivityError("%s: cannot read the connection %r" % (path, value))
        position += 1
        if position < len(tokens) and tokens[position][1] == "[":
            index = tokens[position + 1][1]
            if tokens[position + 2][1] != "]":
                raise ActivityError("%s: cannot read the bit select of %s" % (path, value))
            position += 3
            return "%s[%s]" % (value, index)
        return value

    modules = 0
    while position < len(tokens):
        kind, value = tokens[position]
        if value == "module":
            modules += 1
            while tokens[position][1] != ";":
                position += 1
            position += 1
        elif value in ("input", "output", "inout", "wire", "supply0", "supply1"):
            while tokens[position][1] != ";":
                position += 1
            position += 1
        elif value == "endmodule":
            position += 1
        elif value == "assign":
            raise ActivityError("%s: an assign joins two nets, which this script does not follow" % path)
        elif kind == "name":
            master, name = value, tokens[position + 1][1]
            position += 2
            expect("(")
            pins = {}
            while tokens[position][1] != ")":
                expect(".")
                pin = tokens[position][1]
                position += 1
                expect("(")
                pins[pin] = signal()
                expect(")")
                if tokens[position][1] == ",":
                    position += 1
            expect(")")
            expect(";")
            if name in instances:
                raise ActivityError("%s: instance %s twice" % (path, name))
            instances[name] = (master, pins)
        else:
            raise ActivityError("%s: cannot read %r after instance %d" % (path, value, len(instances)))
    if modules != 1:
        raise ActivityError("%s holds %d modules, not one flat module" % (path, modules))
    if not instances:
        raise ActivityError("%s holds no instances" % path)
    return instances


# ----------------------------------------------------------------------------
# SAIF
# ----------------------------------------------------------------------------

SAIF_TOKEN = re.compile(r'\s*(\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+)')


def saif_parse(text, path):
    """S-expression of the file as nested lists, names without escapes."""
    stack = [[]]
    position = 0
    length = len(text)
    while True:
        match = SAIF_TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise ActivityError("%s: cannot read %r" % (path, text[position:position + 40]))
            break
        position = match.end()
        token = match.group(1)
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) == 1:
                raise ActivityError("%s: unbalanced ')'" % path)
            item = stack.pop()
            stack[-1].append(item)
        else:
            stack[-1].append(re.sub(r"\\(.)", r"\1", token))
        if position >= length:
            break
    if len(stack) != 1 or len(stack[0]) != 1 or stack[0][0][:1] != ["SAIFILE"]:
        raise ActivityError("%s is not one whole SAIFILE (cut short?)" % path)
    return stack[0][0]


def saif_escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def saif_write(item, handle):
    kind = item[0] if item and isinstance(item[0], str) else None
    if kind in ("SAIFILE", "INSTANCE"):
        names = [saif_escape(item[1])] if kind == "INSTANCE" else []
        handle.write("(%s\n" % " ".join([kind] + names))
        for part in item[1 + len(names):]:
            saif_write(part, handle)
        handle.write(")\n")
    elif kind == "NET":
        handle.write("(NET\n")
        for entry in item[1:]:
            handle.write("(%s %s)\n" % (saif_escape(entry[0]), " ".join(saif_line(part) for part in entry[1:])))
        handle.write(")\n")
    else:
        handle.write(saif_line(item) + "\n")


def saif_line(item):
    if isinstance(item, str):
        return item
    return "(" + " ".join(saif_line(part) for part in item) + ")"


def find_scope(tree, path, where):
    scope = tree
    for name in path:
        found = [item for item in scope if isinstance(item, list) and item[:2] == ["INSTANCE", name]]
        if len(found) != 1:
            raise ActivityError("%s has no instance %s" % (where, "/".join(path)))
        scope = found[0]
    return scope


def read_pin_activity(path, scope_path):
    """Pin name (instance.pin, or a port) to (transitions per second, duty)."""
    tree = saif_parse(read_text(path), path)
    header = {item[0]: item[1:] for item in tree if isinstance(item, list) and item and isinstance(item[0], str)}
    try:
        duration = float(header["DURATION"][0])
        number, unit = header["TIMESCALE"]
        seconds = float(number) * {"s": 1, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}[unit]
    except (KeyError, ValueError, IndexError):
        raise ActivityError("%s has no DURATION or TIMESCALE that this script reads" % path)
    if duration <= 0:
        raise ActivityError("%s lasts no time" % path)

    def entries(scope, prefix):
        for item in scope:
            if not isinstance(item, list) or not item:
                continue
            if item[0] == "NET":
                for entry in item[1:]:
                    states = {state[0]: float(state[1]) for state in entry[1:]}
                    if "T1" not in states or "TC" not in states:
                        raise ActivityError("%s: net %s has no T1 or TC" % (path, prefix + entry[0]))
                    yield prefix + entry[0], (states["TC"] / (duration * seconds), states["T1"] / duration)
            elif item[0] == "INSTANCE" and prefix == "":
                yield from entries(item[2:], item[1] + ".")

    activity = dict(entries(find_scope(tree, scope_path.split("/"), path), ""))
    if not activity:
        raise ActivityError("%s: scope %s holds no activity" % (path, scope_path))
    return activity


def expand(arguments):
    """Copies each net's durations onto every cell pin on that net."""
    tree = saif_parse(read_text(arguments.saif), arguments.saif)
    scope = find_scope(tree, arguments.scope.split("/"), arguments.saif)
    nets = {}
    for item in scope:
        if isinstance(item, list) and item[:1] == ["NET"]:
            for entry in item[1:]:
                if not isinstance(entry, list) or not entry or not isinstance(entry[0], str):
                    raise ActivityError("%s: cannot read a net entry %r" % (arguments.saif, entry))
                nets[entry[0]] = entry[1:]
    if not nets:
        raise ActivityError("%s: scope %s holds no nets" % (arguments.saif, arguments.scope))
    traced = {item[1] for item in scope if isinstance(item, list) and item[:1] == ["INSTANCE"]}

    instances = read_netlist(arguments.netlist)
    added, pins, missing = 0, 0, set()
    for name, (master, connections) in sorted(instances.items()):
        if PHYSICAL.match(master):
            continue
        if any(isinstance(net, list) for net in connections.values()):
            if name not in traced:
                raise ActivityError("%s (%s) has a bus connection and no instance in %s"
                                    % (name, master, arguments.saif))
            continue
        entries = []
        for pin, net in sorted(connections.items()):
            if net is None:
                continue
            if net not in nets:
                missing.add(net)
                continue
            entries.append([pin] + nets[net])
        if entries:
            scope.append(["INSTANCE", name, ["NET"] + entries])
            added += 1
            pins += len(entries)
    if missing:
        example = sorted(missing)[0]
        raise ActivityError("%d nets of %s are not in %s, e.g. %s"
                            % (len(missing), arguments.netlist, arguments.saif, example))
    with open(arguments.out, "w") as handle:
        saif_write(tree, handle)
    print("power_activity: %d nets onto %d pins of %d cells in %s" % (len(nets), pins, added, arguments.out))


# ----------------------------------------------------------------------------
# Simulation inputs
# ----------------------------------------------------------------------------

def prepare(arguments):
    """Netlist on the kit's RVT models, and the file list of the bench around it."""
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell")
    models = [os.path.join(kit, name) for name in KIT_MODELS]
    for path in models:
        if not os.path.isfile(path):
            raise ActivityError("no cell model %s (is FLOW_HOME set?)" % path)
    text = read_text(arguments.netlist)
    if not re.search(r"^module ", text, re.M):
        raise ActivityError("%s holds no module" % arguments.netlist)

    # The models cover RVT only; the other thresholds have the same function.
    os.makedirs(arguments.work, exist_ok=True)
    netlist = os.path.join(arguments.work, "sim_netlist.v")
    with open(netlist, "w") as handle:
        handle.write(re.sub(r"_ASAP7_75t_S?L\b", "_ASAP7_75t_R", text))

    # The bench list's RTL and cell models give way to the netlist and all
    # the kit's models.
    bench = []
    for line in read_text(arguments.bench_list).splitlines():
        words = line.split()
        if not words or words[0].startswith("//"):
            continue
        if words[0] in ("-f", "-v", "-F"):
            continue
        bench.append(line.strip())
    if not any(line.endswith("_tb.sv") for line in bench):
        raise ActivityError("%s names no bench (*_tb.sv)" % arguments.bench_list)
    with open(os.path.join(arguments.work, "files.f"), "w") as handle:
        handle.write("// Written by scripts/power_activity.py prepare\n")
        for path in models:
            handle.write("-v %s\n" % path)
        handle.write(netlist + "\n")
        for line in bench:
            handle.write(line + "\n")


def main():
    parser = argparse.ArgumentParser(description="Workload activity of a layout netlist for the timer.")
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare", help="simulation copy of the netlist and its file list")
    step.add_argument("--netlist", required=True)
    step.add_argument("--bench-list", required=True, help="the release's bench.f")
    step.add_argument("--work", required=True)
    step = commands.add_parser("expand", help="net activity onto the pins of every cell")
    step.add_argument("--saif", required=True, help="the simulator's SAIF")
    step.add_argument("--scope", required=True, help="instance path of the design, e.g. enfield_dls_tb/dut")
    step.add_argument("--netlist", required=True)
    step.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        {"prepare": prepare, "expand": expand}[arguments.command](arguments)
    except ActivityError as error:
        print("power_activity: FAIL, %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
