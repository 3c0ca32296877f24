#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py
# Scan chain trace and shift test of the placed netlist
# ----------------------------------------------------------------------------

import argparse
import json
import os
import random
import re
import sys

CHAINS = 8
RING_CHAIN = 7
MARGIN = 64
ALTERNATING = 64

KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
SRAM_MODELS = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv",
               "tb/models/fakeram7_256x32.sv", "tb/models/fakeram7_64x28.sv"]
HARNESS = "scripts/scan_shift.sv"


class CheckError(Exception):
    pass


def read_text(path, what):
    if not os.path.isfile(path):
        raise CheckError("no %s at %s" % (what, path))
    with open(path) as handle:
        return handle.read()


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def net_key(text):
    return re.sub(r"\s+", "", text)


def output_pins(model_paths):
    """Output pins of every module in the cell and SRAM models."""
    outputs = {}
    for path in model_paths:
        text = re.sub(r"//.*", "", read_text(path, "cell model"))
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;)]*)", match.group(2)):
                words = re.sub(r"\[[^\]]*\]", " ", declaration.group(1))
                for word in re.split(r"[\s,]+", words):
                    if word and word not in ("logic", "reg", "wire"):
                        names.add(word)
            outputs[match.group(1)] = names
    return outputs


def read_netlist(path):
    """Instances of the top module as (master, name, {pin: net})."""
    text = read_text(path, "netlist")
    text = re.sub(r"//.*", "", text)
    instances = []
    assigns = []
    ports = {}
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        raise CheckError("netlist %s is not one flat module" % path)
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("module") or statement.startswith("endmodule"):
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            for name in re.split(r"[\s,]+", match.group(5)):
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports["%s[%d]" % (name, bit)] = head
                elif name:
                    ports[name] = head
            continue
        if head == "wire":
            continue
        if head == "assign":
            match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if not match:
                raise CheckError("netlist: cannot read '%s'" % statement[:80])
            assigns.append((net_key(match.group(1)), net_key(match.group(2))))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise CheckError("netlist: cannot read '%s'" % statement[:80])
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s*(?:\[\d+\])?)|[^()]*?)\s*\)", match.group(3)):
            if pin.group(2):
                pins[pin.group(1)] = net_key(pin.group(2))
        instances.append((match.group(1), match.group(2), pins))
    if not instances:
        raise CheckError("netlist %s holds no cells" % path)
    return instances, assigns, ports


def sim_master(master):
    """The kit models cover RVT only, and the other thresholds have the same function."""
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

def trace_chains(instances, assigns, ports, outputs):
    """Length and inversion of each chain, traced back from scan_out."""
    drivers = {}
    for master, name, pins in instances:
        model = sim_master(master)
        if model not in outputs:
            raise CheckError("no model of %s (%s)" % (master, name))
        for pin, net in pins.items():
            if pin in outputs[model]:
                drivers[net] = (model, name, pins, pin)
    aliases = {target: source for target, source in assigns}

    chains = []
    problems = []
    for chain in range(CHAINS):
        net = "scan_out[%d]" % chain
        if net not in ports:
            raise CheckError("netlist has no port %s" % net)
        flops = []
        inverted = False
        start = None
        for _ in range(100000):
            if net in aliases:
                net = aliases[net]
                continue
            if ports.get(net) == "input":
                start = net
                break
            if net not in drivers:
                problems.append("chain %d: net %s has no driver, %d flops before scan_out"
                                % (chain, net, len(flops)))
                break
            model, name, pins, pin = drivers[net]
            if re.match(r"SDFH", model) and pin == "QN":
                flops.append(name)
                inverted = not inverted
                net = pins.get("SI")
            elif re.match(r"(BUF|HB)", model):
                net = pins.get("A")
            elif re.match(r"(INV|CKINV)", model):
                inverted = not inverted
                net = pins.get("A")
            else:
                problems.append("chain %d: %s (%s) drives the chain %d flops before scan_out"
                                % (chain, name, model, len(flops)))
                break
            if net is None:
                problems.append("chain %d: %s has an open chain input" % (chain, name))
                break
        else:
            problems.append("chain %d: trace does not end" % chain)
        if start is not None and start != "scan_in[%d]" % chain:
            problems.append("chain %d starts at %s" % (chain, start))
        chains.append({"chain": chain, "length": len(flops), "inverting": inverted,
                       "start": start, "first": flops[-1] if flops else None,
                       "last": flops[0] if flops else None, "flops": flops})
    return chains, problems


def registers_off_chains(instances, chains):
    """Problems for every register of the netlist that no chain reaches.

    A register is an instance of a kit flip-flop. The flops with an
    asynchronous set or reset (DFFASR*) have no scan twin in the kit; they
    are the first stages of the reset synchronizers, which test_mode
    bypasses, and are counted apart."""
    on_chain = set()
    for entry in chains:
        on_chain.update(entry.get("flops", []))
    registers = [name for model, name, pins in instances
                 if re.match(r"(SDF|DFF)", model) and not re.match(r"DFFASR", model)]
    asynchronous = [name for model, name, pins in instances if re.match(r"DFFASR", model)]
    off = sorted(name for name in registers if name not in on_chain)
    print("registers: %d scan-capable, %d on the chains, %d off; %d with an asynchronous set or reset"
          " (no scan twin, bypassed by test_mode)" % (len(registers), len(registers) - len(off), len(off),
                                                     len(asynchronous)))
    if not registers:
        return ["no register found in the netlist"]
    if off:
        return ["%d registers are on no chain, such as %s" % (len(off), ", ".join(off[:5]))]
    return []


def read_chain_report(path):
    lengths = {}
    for line in read_text(path, "chain report").splitlines():
        words = line.split()
        if len(words) >= 3 and words[0].isdigit():
            lengths[int(words[0])] = int(words[2])
    return lengths


# ----------------------------------------------------------------------------
# Preparation
# ----------------------------------------------------------------------------

def prepare(arguments):
    os.makedirs(arguments.work, exist_ok=True)
    for stale in ("samples.txt", "chains.json"):
        if os.path.exists(os.path.join(arguments.work, stale)):
            os.remove(os.path.join(arguments.work, stale))

    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    kit_models = [os.path.join(kit, name) for name in KIT_MODELS]
    outputs = output_pins(kit_models + SRAM_MODELS)

    instances, assigns, ports = read_netlist(arguments.netlist)
    chains, problems = trace_chains(instances, assigns, ports, outputs)

    if arguments.chain_report:
        recorded = read_chain_report(arguments.chain_report)
        for entry in chains:
            expected = recorded.get(entry["chain"])
            if expected != entry["length"]:
                problems.append("chain %d: %d flops in the netlist, %s in %s"
                                % (entry["chain"], entry["length"], expected, arguments.chain_report))

    if arguments.all_registers:
        problems += registers_off_chains(instances, chains)
    if arguments.balance is not None:
        core = [entry["length"] for entry in chains if entry["chain"] != RING_CHAIN]
        if max(core) - min(core) > arguments.balance:
            problems.append("core_clk chains hold %d to %d flops, more than %d apart"
                            % (min(core), max(core), arguments.balance))
        else:
            print("balance: core_clk chains hold %d to %d flops, within %d"
                  % (min(core), max(core), arguments.balance))

    for entry in chains:
        print("chain %d  %5d flops  %-9s  from %s, last flop %s" % (
            entry["chain"], entry["length"], "inverting" if entry["inverting"] else "true",
            entry["start"] or "a break", entry["last"]))
    for problem in problems:
        print("FAIL %s" % problem)

    # Simulation copy on the RVT models
    netlist_copy = os.path.join(arguments.work, "netlist.v")
    text = read_text(arguments.netlist, "netlist")
    with open(netlist_copy, "w") as handle:
        handle.write(re.sub(r"_ASAP7_75t_S?L\b", "_ASAP7_75t_R", text))

    with open(os.path.join(arguments.work, "files.f"), "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py\n")
        for path in kit_models:
            handle.write("-v %s\n" % path)
        for path in SRAM_MODELS + [netlist_copy, HARNESS]:
            handle.write("%s\n" % path)

    # Alternating, then random bits over twice the longest chain
    longest = max(entry["length"] for entry in chains)
    cycles = 2 * longest + MARGIN
    generator = random.Random(arguments.seed)
    streams = []
    for chain in range(CHAINS):
        bits = [(index + chain) & 1 for index in range(ALTERNATING)]
        bits += [generator.getrandbits(1) for _ in range(cycles - ALTERNATING)]
        streams.append(bits)
    with open(os.path.join(arguments.work, "stimulus.txt"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")

    with open(os.path.join(arguments.work, "chains.json"), "w") as handle:
        json.dump({"netlist": arguments.netlist, "seed": arguments.seed, "cycles": cycles,
                   "chains": chains, "problems": problems}, handle, indent=1)
    print("stimulus: %d cycles, seed %d" % (cycles, arguments.seed))
    if problems:
        print("%d trace problems, left for the check to fail on" % len(problems))
    return 0


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def read_vectors(path, what):
    vectors = []
    for number, line in enumerate(read_text(path, what).splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if not re.fullmatch(r"[01xXzZ]{%d}" % CHAINS, line):
            raise CheckError("%s line %d: cannot read '%s'" % (path, number, line[:40]))
        vectors.append(line.lower()[::-1])
    return vectors


def check(arguments):
    setup = json.loads(read_text(os.path.join(arguments.work, "chains.json"), "chain table"))
    stimulus = read_vectors(os.path.join(arguments.work, "stimulus.txt"), "stimulus")
    samples = read_vectors(os.path.join(arguments.work, "samples.txt"), "sample file")
    if len(samples) != len(stimulus):
        raise CheckError("the simulation stopped after %d of %d cycles" % (len(samples), len(stimulus)))

    failed = bool(setup["problems"])
    for problem in setup["problems"]:
        print("FAIL %s" % problem)
    for entry in setup["chains"]:
        chain, length = entry["chain"], entry["length"]
        wrong = []
        unknown = 0
        for cycle in range(length, len(samples)):
            got = samples[cycle][chain]
            if got not in "01":
                unknown += 1
                wrong.append(cycle)
                continue
            sent = stimulus[cycle - length][chain]
            if (got != sent) != entry["inverting"]:
                wrong.append(cycle)
        compared = len(samples) - length
        clock = "ring_clk" if chain == RING_CHAIN else "core_clk"
        if length == 0 or compared < MARGIN or wrong:
            failed = True
            detail = "%d of %d bits wrong, %d unknown" % (len(wrong), compared, unknown)
            if wrong:
                detail += ", first at cycle %d" % wrong[0]
            print("FAIL chain %d %-8s %5d flops  %s" % (chain, clock, length, detail))
        else:
            print("PASS chain %d %-8s %5d flops  %d bits delivered after exactly %d cycles%s"
                  % (chain, clock, length, compared, length, ", inverted" if entry["inverting"] else ""))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift test of the placed netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare", help="trace the chains and write the stimulus")
    first.add_argument("--netlist", required=True)
    first.add_argument("--chain-report")
    first.add_argument("--work", required=True)
    first.add_argument("--seed", type=int, default=1)
    first.add_argument("--all-registers", action="store_true",
                       help="fail on any scan-capable register that no chain reaches")
    first.add_argument("--balance", type=int,
                       help="fail if the core_clk chains differ by more flops than this")
    second = commands.add_parser("check", help="compare the simulated scan_out with the stimulus")
    second.add_argument("--work", required=True)
    arguments = parser.parse_args()
    try:
        status = prepare(arguments) if arguments.command == "prepare" else check(arguments)
    except CheckError as error:
        print("FAIL %s" % error)
        status = 1
    if arguments.command == "check" or status:
        print("scan_shift %s: %s" % (arguments.command, "passed" if status == 0 else "FAILED"))
    return status


if __name__ == "__main__":
    sys.exit(main())
