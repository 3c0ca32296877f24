#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_gate_table.py
# Clock gates with their enable duty on the workload
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import OrderedDict


def fail(message):
    print("clock_gate_table: FAIL, " + message)
    sys.exit(1)


def read_gates(path):
    gates = []
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle if not line.startswith("#")]
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error))
    if not lines or lines[0].split("\t") != ["gate", "master", "flops", "srams", "gates",
                                              "enable_slack_ps", "enable_from"]:
        fail("%s has no header line" % path)
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 7:
            fail("%s: line %d has %d fields, not 7" % (path, number, len(fields)))
        try:
            gates.append({"gate": fields[0], "master": fields[1], "flops": int(fields[2]),
                          "srams": int(fields[3]), "gates": int(fields[4]),
                          "slack": float(fields[5]), "from": fields[6]})
        except ValueError:
            fail("%s: line %d unparsed: %s" % (path, number, line))
    if not gates:
        fail("no gate in %s" % path)
    return gates


# set "::so::activity(PIN)" {TOGGLES_PER_SECOND HIGH_SHARE}
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path, wanted):
    found = {}
    try:
        handle = open(path)
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error))
    with handle:
        for number, line in enumerate(handle, start=1):
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                # The annotation code that follows the table ends it
                if line.startswith("foreach ") and found:
                    break
                fail("%s: line %d unparsed" % (path, number))
            pin = match.group(1).replace("\\", "")
            if pin in wanted:
                found[pin] = (float(match.group(2)), float(match.group(3)))
    return found


def group_of(name):
    name = re.sub(r"^u_lane\[\d+\]", "u_lane[*]", name)
    name = re.sub(r"g_word\[\d+\]", "g_word[*]", name)
    name = re.sub(r"g_rate\[\d+\]", "g_rate[*]", name)
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gates", required=True, help="reports/clock_gates.tsv of the layout")
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of the sign-off run")
    parser.add_argument("--reference", required=True, help="routed DEF of the release before the change")
    args = parser.parse_args()

    gates = read_gates(args.gates)
    wanted = {gate["gate"] + "." + pin for gate in gates for pin in ("ENA", "CLK", "GCLK")}
    activity = read_activity(args.activity, wanted)
    missing = sorted(wanted - set(activity))
    if missing:
        fail("%d gate pins have no activity, first %s" % (len(missing), missing[0]))

    # Gates of the reference layout, from its placed components
    try:
        with open(args.reference) as handle:
            text = handle.read()
    except OSError as error:
        fail("cannot read %s (%s)" % (args.reference, error))
    before = {name.replace("\\", "") for name in re.findall(r"^\s*-\s+(\S+)\s+ICG\w+", text, re.M)}
    if not before:
        fail("no clock gate in %s" % args.reference)

    groups = OrderedDict()
    for gate in sorted(gates, key=lambda item: item["gate"]):
        clock_rate = activity[gate["gate"] + ".CLK"][0]
        if clock_rate <= 0:
            fail("%s has a stopped clock input" % gate["gate"])
        duty = activity[gate["gate"] + ".ENA"][1]
        passed = activity[gate["gate"] + ".GCLK"][0] / clock_rate
        key = group_of(gate["gate"])
        entry = groups.setdefault(key, {"count": 0, "flops": 0, "srams": 0, "duty": [], "passed": [],
                                        "slack": [], "new": gate["gate"] not in before})
        entry["count"] += 1
        entry["flops"] += gate["flops"]
        entry["srams"] += gate["srams"]
        entry["duty"].append(duty)
        entry["passed"].append(passed)
        entry["slack"].append(gate["slack"])

    print("reference: %d gates in %s" % (len(before), args.reference))
    print("%-44s %5s %6s %5s %12s %12s %10s %4s" % ("group", "gates", "flops", "srams", "enable_duty",
                                                   "clock_share", "slack_ps", "new"))
    totals = {"new": [0, 0, 0], "old": [0, 0, 0]}
    for key, entry in groups.items():
        low, high = min(entry["duty"]), max(entry["duty"])
        duty = "%.3f" % low if high - low < 0.0005 else "%.3f-%.3f" % (low, high)
        low, high = min(entry["passed"]), max(entry["passed"])
        passed = "%.3f" % low if high - low < 0.0005 else "%.3f-%.3f" % (low, high)
        print("%-44s %5d %6d %5d %12s %12s %10.1f %4s" % (key, entry["count"], entry["flops"], entry["srams"],
                                                         duty, passed, min(entry["slack"]),
                                                         "yes" if entry["new"] else "no"))
        side = totals["new" if entry["new"] else "old"]
        side[0] += entry["count"]
        side[1] += entry["flops"]
        side[2] += entry["srams"]
    for side in ("new", "old"):
        print("total %s: %d gates, %d flops, %d SRAMs" % (side, *totals[side]))


if __name__ == "__main__":
    main()
