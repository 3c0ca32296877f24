#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_same.py
# Outline, pins and pin order of an abstract against a reference release
# ----------------------------------------------------------------------------
"""Checks that an abstract drops into the place of a reference abstract.

Usage: lef_same.py --reference LEF --lef LEF
                   --reference-order CSV --order CSV

The LEF of each side is read as one macro: its header (FOREIGN, CLASS,
ORIGIN, SIZE, SYMMETRY, SITE), each PIN block with its direction, use and
every port shape, and the OBS block. The header and every pin, signal and
supply alike, must be equal shape for shape; a pin found on one side only
fails. The obstructions may differ, and the check says how.

The pin order files (edge, order, pin, layer, offset) must be equal line
for line, apart from their generated header line.

Exits 1 on any difference, and on a file that is missing, empty or holds a
line that the reader does not know.
"""

import argparse
import sys

HEADER_WORDS = ("FOREIGN", "CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
PIN_WORDS = ("DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "POLYGON", "END",
             "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA",
             "ANTENNAPARTIALCUTAREA", "ANTENNAMODEL", "CLASS", "WIDTH")


class CheckError(Exception):
    pass


def read_lines(path, what):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError("%s %s: %s" % (what, path, error))
    if not lines:
        raise CheckError("%s %s is empty" % (what, path))
    return lines


def normal(line):
    return " ".join(line.split())


def read_macro(path):
    """(macro name, header lines, {pin: lines}, obstruction lines)."""
    lines = read_lines(path, "abstract")
    name = None
    header, pins, obstructions = [], {}, []
    pin, in_obs = None, False
    for number, raw in enumerate(lines, 1):
        line = normal(raw)
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if name is None:
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"):
                pass
            else:
                raise CheckError("%s line %d: unknown line before the macro: %s" % (path, number, line))
            continue
        if pin is not None:
            if words == ["END", pin]:
                pin = None
            elif words[0] in PIN_WORDS:
                pins[pin].append(line)
            else:
                raise CheckError("%s line %d: unknown line in pin %s: %s" % (path, number, pin, line))
            continue
        if in_obs:
            if words == ["END"]:
                in_obs = False
            else:
                obstructions.append(line)
            continue
        if words[0] == "PIN":
            pin = words[1]
            if pin in pins:
                raise CheckError("%s line %d: pin %s given twice" % (path, number, pin))
            pins[pin] = []
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] in HEADER_WORDS:
            header.append(line)
        elif words == ["END", name]:
            break
        elif words[0] == "END" and words[1:] == ["LIBRARY"]:
            break
        else:
            raise CheckError("%s line %d: unknown line in macro %s: %s" % (path, number, name, line))
    if name is None:
        raise CheckError("%s holds no macro" % path)
    if pin is not None or in_obs:
        raise CheckError("%s ends inside a pin or the obstructions" % path)
    if not pins:
        raise CheckError("%s: macro %s has no pin" % (path, name))
    if not any(line.startswith("SIZE") for line in header):
        raise CheckError("%s: macro %s has no SIZE" % (path, name))
    return name, header, pins, obstructions


def is_supply(lines):
    return any(line in ("USE POWER ;", "USE GROUND ;") for line in lines)


def compare_lef(reference, candidate):
    problems = []
    ref_name, ref_header, ref_pins, ref_obs = read_macro(reference)
    name, header, pins, obs = read_macro(candidate)
    if name != ref_name:
        problems.append("macro is %s, the reference's is %s" % (name, ref_name))
    if header != ref_header:
        problems.append("outline differs: %s against %s" % ("; ".join(header), "; ".join(ref_header)))
    for pin in sorted(set(ref_pins) - set(pins)):
        problems.append("pin %s is missing" % pin)
    for pin in sorted(set(pins) - set(ref_pins)):
        problems.append("pin %s is not in the reference" % pin)
    signal = supply = 0
    for pin in sorted(set(pins) & set(ref_pins)):
        if pins[pin] != ref_pins[pin]:
            first = next((a, b) for a, b in zip(pins[pin] + ["(none)"] * len(ref_pins[pin]),
                                                 ref_pins[pin] + ["(none)"] * len(pins[pin])) if a != b)
            problems.append("pin %s differs: '%s' against '%s'" % (pin, first[0], first[1]))
        elif is_supply(pins[pin]):
            supply += 1
        else:
            signal += 1
    shapes = sum(1 for lines in pins.values() for line in lines if line.startswith(("RECT", "POLYGON")))
    print("lef_same: %s against %s: outline %s; %d signal and %d supply pins equal (%d shapes)"
          % (candidate, reference, "equal" if header == ref_header else "DIFFERENT", signal, supply, shapes))
    if obs == ref_obs:
        print("lef_same: obstructions equal (%d lines)" % len(obs))
    else:
        layers = lambda lines: sorted({line.split()[1] for line in lines if line.startswith("LAYER")})
        print("lef_same: obstructions differ, as they may: %d lines on %s against %d on %s"
              % (len(obs), ",".join(layers(obs)), len(ref_obs), ",".join(layers(ref_obs))))
    return problems


def compare_order(reference, candidate):
    ref_lines = read_lines(reference, "pin order")[1:]
    lines = read_lines(candidate, "pin order")[1:]
    if not ref_lines or not lines:
        raise CheckError("a pin order holds no pin")
    if lines == ref_lines:
        print("lef_same: pin order equal (%d lines)" % len(lines))
        return []
    for number, (a, b) in enumerate(zip(lines + ["(none)"] * len(ref_lines), ref_lines + ["(none)"] * len(lines)), 2):
        if a != b:
            return ["pin order differs at line %d: '%s' against '%s'" % (number, a, b)]
    return ["pin order differs"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference-order", required=True)
    parser.add_argument("--order", required=True)
    arguments = parser.parse_args()
    try:
        problems = compare_lef(arguments.reference, arguments.lef)
        problems += compare_order(arguments.reference_order, arguments.order)
    except CheckError as error:
        problems = [str(error)]
    for problem in problems[:20]:
        print("FAIL %s" % problem)
    if len(problems) > 20:
        print("FAIL ... and %d more" % (len(problems) - 20))
    print("lef_same: %s" % ("PASS" if not problems else "FAIL, %d differences" % len(problems)))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
