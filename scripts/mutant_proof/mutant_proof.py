#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutant_proof.py
# Equivalence proofs of mutants that the bench cannot reach
# ----------------------------------------------------------------------------

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent

FF_TYPES = {
    "$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce",
    "$dffsr", "$dffsre", "$aldff", "$aldffe", "$ff", "$anyinit",
    "$dlatch", "$adlatch", "$dlatchsr",
}

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# Each proof compares a cut of the original design (gold) with a cut of the
# patched copy (gate), or with the original again where a patch is None and
# the miter relates the inputs of the two copies.
PROOFS = {
    "ring_wdata": {
        "patch": "tests/cases/mutant_ring_wdata.patch",
        "rtl": ["dls_sync.sv", "dls_clock_gate.sv", "dls_regs.sv", "dls_ring_node.sv"],
        "cut": "ring_pair.sv",
        "cut_top": "ring_pair",
        "miter": "ring_miter.sv",
        "miter_top": "ring_miter",
    },
    "regs_reset": {
        "patch": "tests/cases/mutant_regs_reset.patch",
        "rtl": ["dls_sync.sv", "dls_clock_gate.sv", "dls_regs.sv"],
        "cut": None,
        "cut_top": "dls_regs",
        "miter": "regs_miter.sv",
        "miter_top": "regs_miter",
    },
    "lane_table": {
        "patch": None,
        "rtl": ["dls_clock_gate.sv", "dls_cand_list.sv", "dls_lane.sv"],
        "cut": None,
        "cut_top": "dls_lane",
        "params": {"PHASES": 2},
        "miter": "lane_miter.sv",
        "miter_top": "lane_miter",
    },
    "sequencer_table": {
        "patch": None,
        "rtl": ["dls_clock_gate.sv", "dls_sequencer.sv"],
        "cut": None,
        "cut_top": "dls_sequencer",
        "miter": "sequencer_miter.sv",
        "miter_top": "sequencer_miter",
    },
}

# ----------------------------------------------------------------------------
# Gate copy of the RTL
# ----------------------------------------------------------------------------


def gate_rtl(proof, work, patch, source):
    rtl = work / "gate_rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(source, rtl / "rtl")
    if patch:
        subprocess.run(["patch", "-s", "-p1", "-d", str(rtl), "-i", str(ROOT / patch)],
                       check=True)
    return rtl / "rtl"


# ----------------------------------------------------------------------------
# Miter netlist
# ----------------------------------------------------------------------------


def read_cut(proof, rtl, name, defines):
    files = [str(rtl / f) for f in proof["rtl"]] + [str(HERE / "cells.v")]
    if proof["cut"]:
        files.append(str(HERE / proof["cut"]))
    params = " ".join(f"-G {k}={v}" for k, v in proof.get("params", {}).items())
    top = proof["cut_top"]
    return "\n".join([
        f"read_slang --top {top} {params} {defines} {' '.join(files)}",
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "opt_clean",
        f"rename {top} {name}",
    ])


def build_miter(proof, work, gold, gate, defines, params):
    slang_defines = " ".join(f"-D {d}" for d in defines)
    verilog_defines = " ".join(f"-D{d}" for d in defines)
    top = proof["miter_top"]
    script = "\n".join([
        read_cut(proof, gold, "gold_cut", slang_defines),
        "design -stash gold",
        read_cut(proof, gate, "gate_cut", slang_defines),
        "design -copy-from gold -as gold_cut gold_cut",
        f"read_verilog -sv -formal {verilog_defines} {HERE / proof['miter']}",
        *[f"chparam -set {name} {value} {top}" for name, value in params],
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "opt_expr -mux_undef",
        "techmap t:$shiftx",
        "setundef -zero",
        "opt_clean",
        f"write_json {work / 'miter_raw.json'}",
        f"write_rtlil {work / 'miter_raw.il'}",
    ]) + "\n"
    (work / "miter.ys").write_text(script)
    log = work / "miter.log"
    with open(log, "w") as out:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(work / "miter.ys")],
                                stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"{proof['name']}: yosys failed, see {log}")


# ----------------------------------------------------------------------------
# Equal start state
# ----------------------------------------------------------------------------

# The two copies are one chip, so every register pair starts from the same
# value, whatever that is. The clocks become global-clock flops first. Each
# gate flop then reads its gold twin on the initial step, which leaves the
# pairs structurally equal there. Flops that only sample a clock or a next
# value are not used on the initial step, where every clock is low, and
# start at zero.


def global_clock(work):
    script = "\n".join([
        f"read_rtlil {work / 'miter_raw.il'}",
        "clk2fflogic",
        "opt_clean",
        f"write_json {work / 'miter_ff.json'}",
        f"write_rtlil {work / 'miter_ff.il'}",
    ]) + "\n"
    yosys(work, "clock", script)


def yosys(work, step, script):
    (work / f"{step}.ys").write_text(script)
    log = work / f"{step}.log"
    with open(log, "w") as out:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(work / f"{step}.ys")],
                                stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"yosys step {step} failed, see {log}")


def rtlil_id(name):
    return name if name.startswith("$") else "\\" + name


def rtlil_bit(name, index, width):
    return rtlil_id(name) if width == 1 else f"{rtlil_id(name)} [{index}]"


def public_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, index))
    return names


def copy_key(names, bits, prefix):
    key = []
    for bit in bits:
        found = [(n[len(prefix):], i) for n, i in names.get(bit, []) if n.startswith(prefix)]
        if not isinstance(bit, int) or not found:
            return None
        key.append(min(found))
    return key


def sig_text(bits, bit_ref):
    parts = []
    for bit in reversed(bits):
        parts.append(f"1'{bit}" if isinstance(bit, str) else bit_ref[bit])
    return "{ " + " ".join(parts) + " }"


def pair_start_state(proof, work):
    netlist = json.loads((work / "miter_ff.json").read_text())
    top = proof["miter_top"]
    module = netlist["modules"][top]
    names = public_names(module)

    # Any name of a bit, for the RTLIL text
    bit_ref = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in bit_ref:
                width = len(net["bits"])
                bit_ref[bit] = rtlil_bit(name, index, width)

    # Register bits of the RTL, by copy
    raw = json.loads((work / "miter_raw.json").read_text())["modules"][top]
    raw_names = public_names(raw)
    registers = {"u_gold.": set(), "u_gate.": set()}
    for cell_name, cell in raw["cells"].items():
        if cell["type"] not in FF_TYPES:
            continue
        for prefix, keys in registers.items():
            if prefix in cell_name:
                key = copy_key(raw_names, cell["connections"]["Q"], prefix)
                if key is None:
                    sys.exit(f"{proof['name']}: register without a name: {cell_name}")
                keys.update(key)

    # A flop holds a register when the multiplexer that drives the register
    # reads the flop back. Other flops sample a clock or a next value.
    driver = {}
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    driver[bit] = cell

    def holds(cell, depth=3):
        own = set(cell["connections"]["Q"])
        front = set(cell["connections"]["D"])
        for _step in range(depth):
            sources = [driver[b] for b in front if b in driver]
            front = {b for source in sources for port, bits in source["connections"].items()
                     if source["port_directions"].get(port) == "input"
                     and source["type"] != "$ff" for b in bits}
            if front & own:
                return True
        return False

    gold_q = {}
    plan = []
    for cell_name, cell in module["cells"].items():
        if cell["type"] != "$ff":
            continue
        d, q = cell["connections"]["D"], cell["connections"]["Q"]
        gold = copy_key(names, d, "u_gold.") if holds(cell) else None
        gate = copy_key(names, d, "u_gate.") if holds(cell) else None
        if gold and all(k in registers["u_gold."] for k in gold):
            gold_q.update({k: b for k, b in zip(gold, q)})
            plan.append((cell_name, "gold", q, gold))
        elif gate and all(k in registers["u_gate."] for k in gate):
            plan.append((cell_name, "gate", q, gate))
        elif "clk2fflogic" in cell_name:
            plan.append((cell_name, "sample", q, None))

    held = {"gold": set(), "gate": set()}
    for _c, kind, _q, key in plan:
        if kind in held:
            held[kind].update(key)
    missing = [k for _c, kind, _q, key in plan if kind == "gate" for k in key if k not in gold_q]
    unheld = (registers["u_gold."] - held["gold"]) | (registers["u_gate."] - held["gate"])
    # A mutant may drop registers, but every gate register needs its twin
    if missing or unheld or not held["gate"] <= held["gold"]:
        for name, index in (missing + sorted(unheld))[:20]:
            print(f"{proof['name']}: unpaired register {name}[{index}]")
        sys.exit(f"{proof['name']}: {len(held['gold'])} gold and {len(held['gate'])} gate "
                 "register bits held")
    dropped = len(held["gold"]) - len(held["gate"])
    if dropped:
        print(f"{proof['name']}: {dropped} gold register bits have no twin in the gate copy")
    gold_count = len(held["gate"])

    text = (work / "miter_ff.il").read_text()
    header = f"module \\{top}\n"
    start = text.index(header)
    end = text.index("\nend\n", start)
    body = text[start:end]
    wires = ["  wire $start_step"]
    added = ["  cell $initstate $start_initstate", "    connect \\Y $start_step", "  end"]
    for number, (cell_name, kind, q, key) in enumerate(plan):
        if kind == "gold":
            continue
        raw = f"$start_raw{number}"
        width = len(q)
        if kind == "gate":
            first = sig_text([gold_q[k] for k in key], bit_ref)
        else:
            first = f"{width}'" + "0" * width
        cell_header = f"  cell $ff {rtlil_id(cell_name)}\n"
        cell_start = body.index(cell_header)
        cell_end = body.index("\n  end\n", cell_start)
        cell_text = body[cell_start:cell_end]
        q_line = re.search(r"\n    connect \\Q [^\n]*", cell_text).group(0)
        q_sig = q_line[len("\n    connect \\Q "):]
        cell_text = cell_text.replace(q_line, f"\n    connect \\Q {raw}")
        body = body[:cell_start] + cell_text + body[cell_end:]
        wires.append(f"  wire width {width} {raw}")
        added += [
            f"  cell $mux $start_mux{number}",
            f"    parameter \\WIDTH {width}",
            f"    connect \\A {raw}",
            f"    connect \\B {first}",
            f"    connect \\S $start_step",
            f"    connect \\Y {q_sig}",
            "  end",
        ]
    body = header + "\n".join(wires) + "\n" + body[len(header):]
    text = text[:start] + body + "\n" + "\n".join(added) + text[end:]
    (work / "miter.il").write_text(text)
    return gold_count


# ----------------------------------------------------------------------------
# Model check
# ----------------------------------------------------------------------------


def run_abc(proof, work, timeout):
    yosys(work, "aiger", "\n".join([
        f"read_rtlil {work / 'miter.il'}",
        f"hierarchy -top {proof['miter_top']}",
        "setundef -undriven -anyseq",
        "opt -full",
        "techmap",
        "opt -fast",
        "formalff -clk2ff -ff2anyinit",
        "simplemap",
        "dffunmap",
        "aigmap",
        "opt_clean",
        "stat",
        f"write_aiger -I -B -zinit -ywmap {work / 'miter.ywa'} {work / 'miter.aig'}",
    ]) + "\n")
    # An assertion lost on the way would leave a dummy bad state, constant false
    if not json.loads((work / "miter.ywa").read_text())["asserts"]:
        sys.exit(f"{proof['name']}: no assertion reached the AIGER model")

    reduced = work / "miter_scorr.aig"
    reduced.unlink(missing_ok=True)
    command = (f"read_aiger {work / 'miter.aig'}; print_stats; scorr -c; print_stats; "
               f"write_aiger {reduced}; fold; pdr -T {timeout}")
    started = time.time()
    result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True,
                            timeout=timeout + 600)
    seconds = time.time() - started
    (work / "abc.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    failed = any("was asserted in frame" in line for line in lines)
    proved = any("Property proved" in line for line in lines) or bad_constant(reduced)
    status = "FAIL" if failed else ("PASS" if proved else "UNDECIDED")
    tail = [line for line in lines if not re.match(r"\s*\d+ :", line)][-3:]
    return status, seconds, tail


# Signal correspondence alone may have proved every bad state unreachable,
# which leaves each bad literal at constant false
def bad_constant(path):
    if not path.exists():
        return False
    data = path.read_bytes()
    header, rest = data.split(b"\n", 1)
    fields = header.split()
    if fields[0] != b"aig" or len(fields) < 7:
        return False
    latches, outputs, bad = int(fields[3]), int(fields[4]), int(fields[6])
    rows = rest.split(b"\n")
    bad_rows = rows[latches + outputs:latches + outputs + bad]
    return outputs == 0 and bad > 0 and all(row.split()[0] == b"0" for row in bad_rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("proofs", nargs="*", default=list(PROOFS))
    parser.add_argument("--build", default=str(ROOT / "build" / "mutant_proof"))
    parser.add_argument("--patch", help="patch to use in place of the proof's own")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--param", action="append", default=[], help="NAME=VALUE of the miter")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--rtl", default=str(ROOT / "rtl"),
                        help="RTL folder of both sides, such as a patched copy of release 1.1")
    args = parser.parse_args()

    failed = []
    for key in args.proofs:
        proof = dict(PROOFS[key], name=key)
        work = pathlib.Path(args.build) / key
        work.mkdir(parents=True, exist_ok=True)
        patch = args.patch or proof["patch"]
        source = pathlib.Path(args.rtl).resolve()
        gate = gate_rtl(proof, work, patch, source) if patch else source
        params = [item.split("=", 1) for item in args.param]
        build_miter(proof, work, source, gate, args.define, params)
        global_clock(work)
        width = pair_start_state(proof, work)
        status, seconds, tail = run_abc(proof, work, args.timeout)
        for line in tail:
            print(line)
        print(f"{key}: {status} in {seconds:.0f} s ({width} register bits paired)")
        if status != "PASS":
            failed.append(key)

    if failed:
        print(f"mutant proofs not passed: {' '.join(failed)}")
        return 1
    print(f"mutant proofs passed: {' '.join(args.proofs)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
