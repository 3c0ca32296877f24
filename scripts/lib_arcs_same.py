#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lib_arcs_same.py
# Pins, arcs and tables of a timing view against a reference
# ----------------------------------------------------------------------------
"""Checks that a macro's Liberty view drops into the place of a reference.

Usage: lib_arcs_same.py --reference A.lib --candidate B.lib
                        [--tolerance-ps 1] [--tolerance-ff 0.01]

Both files hold the same macro, as written by write_timing_model. Times are
read in each file's time_unit and capacitances in its capacitive_load_unit,
and compared in ps and fF. Each side must have the same operating point,
cells and pins, every pin the same direction and other attributes, with
capacitances within --tolerance-ff, and the same timing groups, matched by
related_pin, timing_type, timing_sense, sdf_cond and when (in file order
where these repeat). Every table of a timing group must have the same
variables and indices, and every value within --tolerance-ps. Templates
are resolved first, since their names follow the order in which a view
was written.

Exits 1 on any difference over a tolerance, a pin, arc or table found on
one side only, a group or line that the reader does not know, and a file
that is missing or holds no cell.
"""

import argparse
import math
import re
import sys


class CheckError(Exception):
    pass


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|\n|[^\s(){}:;,"]+')
TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0, "10ns": 1.0e4, "100ns": 1.0e5, "1us": 1.0e6}
CAP_UNITS = {"ff": 1.0, "pf": 1000.0, "nf": 1.0e6}
CAP_ATTRIBUTES = {"capacitance", "rise_capacitance", "fall_capacitance", "max_capacitance", "min_capacitance",
                  "rise_capacitance_range", "fall_capacitance_range"}
TIME_ATTRIBUTES = {"max_transition", "min_transition", "min_pulse_width_high", "min_pulse_width_low", "min_period"}
NOMINAL = ("nom_process", "nom_temperature", "nom_voltage")
ARC_KEYS = ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when", "related_output_pin")
TIME_VARIABLES = {"input_net_transition", "related_pin_transition", "constrained_pin_transition",
                  "input_transition_time"}
CAP_VARIABLES = {"total_output_net_capacitance", "related_out_total_output_net_capacitance"}

# Groups the reader knows, by the group that holds them. The contents of
# operating_conditions are passed over, since no macro figure depends on them.
KNOWN = {
    "library": {"lu_table_template", "type", "cell", "operating_conditions"},
    "cell": {"pin", "bus", "bundle", "pg_pin"},
    "bus": {"pin"},
    "bundle": {"pin"},
    "pin": {"timing"},
}
SKIPPED = {"operating_conditions"}


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    @property
    def name(self):
        return self.arguments[0] if self.arguments else ""


def unquote(text):
    return text[1:-1] if text.startswith('"') and text.endswith('"') else text


def tokens_of(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError("%s: %s" % (path, error))
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    line = 1
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token == "\n":
            line += 1
        yield token, line


def read_liberty(path):
    """The library group of a Liberty file."""
    stream = list(tokens_of(path))
    position = 0
    stack = []
    top = None

    def fail(message, line):
        raise CheckError("%s line %d: %s" % (path, line, message))

    def skip_newlines():
        nonlocal position
        while position < len(stream) and stream[position][0] == "\n":
            position += 1

    while True:
        skip_newlines()
        if position >= len(stream):
            break
        token, line = stream[position]
        if token == "}":
            if not stack:
                fail("'}' outside a group", line)
            stack.pop()
            position += 1
            continue
        if token in "(){}:;,":
            fail("unexpected '%s'" % token, line)
        name = token
        position += 1
        skip_newlines()
        if position >= len(stream):
            fail("file ends after '%s'" % name, line)
        mark = stream[position][0]
        if mark == ":":
            # Simple attribute: the value runs to ';' or the end of the line
            position += 1
            value = []
            while position < len(stream) and stream[position][0] not in (";", "\n"):
                value.append(stream[position][0])
                position += 1
            if position < len(stream) and stream[position][0] == ";":
                position += 1
            if not value:
                fail("attribute %s has no value" % name, line)
            if not stack:
                fail("attribute %s outside the library" % name, line)
            stack[-1].attributes[name] = unquote(" ".join(value))
        elif mark == "(":
            position += 1
            arguments, current = [], []
            while True:
                skip_newlines()
                if position >= len(stream):
                    fail("unclosed '(' after %s" % name, line)
                token = stream[position][0]
                position += 1
                if token == ")":
                    break
                if token == ",":
                    arguments.append(" ".join(current))
                    current = []
                elif token in "(){};:":
                    fail("unexpected '%s' in the arguments of %s" % (token, name), line)
                else:
                    current.append(unquote(token))
            if current or arguments:
                arguments.append(" ".join(current))
            skip_newlines()
            if position < len(stream) and stream[position][0] == "{":
                position += 1
                group = Group(name, arguments, line)
                if stack:
                    parent = stack[-1]
                    if parent.kind in SKIPPED:
                        pass
                    elif name not in KNOWN.get(parent.kind, set()) and not is_table(parent, name):
                        fail("group %s in %s %s is not read" % (name, parent.kind, parent.name), line)
                    parent.groups.append(group)
                elif name != "library":
                    fail("file starts with group %s, not library" % name, line)
                elif top is not None:
                    fail("second library group", line)
                else:
                    top = group
                stack.append(group)
            else:
                if position < len(stream) and stream[position][0] == ";":
                    position += 1
                if not stack:
                    fail("attribute %s outside the library" % name, line)
                stack[-1].complex.setdefault(name, []).append(arguments)
        else:
            fail("cannot read '%s %s'" % (name, mark), line)
    if stack:
        raise CheckError("%s ends inside group %s %s" % (path, stack[-1].kind, stack[-1].name))
    if top is None:
        raise CheckError("%s holds no library group" % path)
    return top


def is_table(parent, name):
    return parent.kind == "timing" and (name.startswith(("cell_", "rise_", "fall_", "retaining_", "ocv_")))


def numbers(arguments, what):
    values = []
    for argument in arguments:
        for word in re.split(r"[\s,]+", argument.strip()):
            if word:
                try:
                    values.append(float(word))
                except ValueError:
                    raise CheckError("%s: '%s' is not a number" % (what, word))
    return values


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

class View:
    """A library reduced to pins, arcs and tables in ps and fF."""

    def __init__(self, path):
        self.path = path
        library = read_liberty(path)
        unit = library.attributes.get("time_unit", "").replace(" ", "").lower()
        if unit not in TIME_UNITS:
            raise CheckError("%s: time_unit '%s' is not read" % (path, unit))
        self.time_unit = library.attributes["time_unit"]
        self.time_scale = TIME_UNITS[unit]
        load = library.complex.get("capacitive_load_unit")
        if not load or len(load[0]) != 2 or load[0][1].lower() not in CAP_UNITS:
            raise CheckError("%s: no capacitive_load_unit of ff, pf or nf" % path)
        self.cap_scale = float(load[0][0]) * CAP_UNITS[load[0][1].lower()]
        self.nominal = {name: library.attributes.get(name) for name in NOMINAL}
        self.templates = {group.name: group for group in library.groups if group.kind == "lu_table_template"}
        self.types = {group.name: group.attributes for group in library.groups if group.kind == "type"}
        self.cells = {}
        for cell in (group for group in library.groups if group.kind == "cell"):
            self.cells[cell.name] = self.read_cell(cell)
        if not self.cells:
            raise CheckError("%s holds no cell" % path)

    def scale_of(self, variable):
        if variable in CAP_VARIABLES:
            return self.cap_scale, "fF"
        if variable in TIME_VARIABLES:
            return self.time_scale, "ps"
        raise CheckError("%s: table variable %s is not read" % (self.path, variable))

    def read_cell(self, cell):
        pins, buses = {}, {}
        for group in cell.groups:
            if group.kind in ("bus", "bundle"):
                buses[group.name] = self.read_pin(group, bus=True)
                for pin in group.groups:
                    pins[pin.name] = self.read_pin(pin)
            elif group.kind == "pin":
                pins[group.name] = self.read_pin(group)
            elif group.kind == "pg_pin":
                buses["pg_pin " + group.name] = {
                    "attributes": {name: ("text", value) for name, value in group.attributes.items()}}
        return {"area": cell.attributes.get("area"), "pins": pins, "buses": buses}

    def read_pin(self, pin, bus=False):
        """Attributes as (kind, value): cap and time in fF and ps, the rest as text."""
        where = "%s line %d" % (self.path, pin.line)
        attributes = {}
        for name, value in pin.attributes.items():
            if name in CAP_ATTRIBUTES:
                attributes[name] = ("cap", [number * self.cap_scale for number in numbers([value], where)])
            elif name in TIME_ATTRIBUTES:
                attributes[name] = ("time", [number * self.time_scale for number in numbers([value], where)])
            else:
                attributes[name] = ("text", value)
        for name, calls in pin.complex.items():
            if name in CAP_ATTRIBUTES:
                attributes[name] = ("cap", [number * self.cap_scale for number in numbers(calls[0], where)])
            else:
                attributes[name] = ("text", repr(calls))
        if bus and "bus_type" in attributes:
            bus_type = attributes["bus_type"][1]
            attributes["bus_type"] = ("text", "%s %s" % (bus_type, sorted(self.types.get(bus_type, {}).items())))
        arcs = {}
        if not bus:
            seen = {}
            for timing in pin.groups:
                key = tuple(timing.attributes.get(name, "") for name in ARC_KEYS)
                seen[key] = seen.get(key, 0) + 1
                arcs[key + (seen[key],)] = self.read_arc(timing, pin.name)
        return {"attributes": attributes, "arcs": arcs, "line": pin.line}

    def read_arc(self, timing, pin):
        tables = {}
        for group in timing.groups:
            if group.kind in tables:
                raise CheckError("%s line %d: pin %s has two %s tables in one timing group" % (
                    self.path, group.line, pin, group.kind))
            tables[group.kind] = self.read_table(group)
        return tables

    def read_table(self, group):
        where = "%s line %d" % (self.path, group.line)
        template = self.templates.get(group.name)
        if template is None and group.name != "scalar":
            raise CheckError("%s: no template %s" % (where, group.name))
        axes = []
        for number in (1, 2, 3):
            variable = template.attributes.get("variable_%d" % number) if template else None
            index = group.complex.get("index_%d" % number)
            if index is None and template is not None:
                index = template.complex.get("index_%d" % number)
            if variable is None and index is None:
                break
            if variable is None or index is None:
                raise CheckError("%s: axis %d has no variable or no index" % (where, number))
            scale, unit = self.scale_of(variable)
            axes.append((variable, unit, [value * scale for value in numbers(index[0], where)]))
        values = group.complex.get("values")
        if not values:
            raise CheckError("%s: table %s has no values" % (where, group.kind))
        rows = [numbers([row], where) for row in values[0]]
        shape = [len(axis[2]) for axis in axes]
        flat = [value * self.time_scale for row in rows for value in row]
        expected = math.prod(shape) if shape else 1
        if len(flat) != expected:
            raise CheckError("%s: table %s holds %d values for indices of %s" % (
                where, group.kind, len(flat), " x ".join(str(size) for size in shape) or "1"))
        return {"axes": axes, "values": flat, "shape": shape}


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

class Comparison:
    def __init__(self, tolerance_ps, tolerance_ff):
        self.tolerance = {"ps": tolerance_ps, "fF": tolerance_ff}
        self.problems = []
        self.kinds = {}
        self.pins = self.arcs = self.tables = self.values = self.regrids = 0
        self.largest = {"ps": (0.0, "none"), "fF": (0.0, "none")}

    def problem(self, kind, text):
        self.problems.append(text)
        self.kinds[kind] = self.kinds.get(kind, 0) + 1

    def number(self, unit, reference, candidate, where):
        difference = abs(candidate - reference)
        if difference > self.largest[unit][0]:
            self.largest[unit] = (difference, where)
        if difference > self.tolerance[unit] + 1e-9:
            self.problem("numbers over tolerance", "%s: %.4g %s against %.4g %s in the reference" % (
                where, candidate, unit, reference, unit))

    def attributes(self, reference, candidate, where):
        for name in sorted(set(reference) | set(candidate)):
            if name not in candidate:
                self.problem("attributes", "%s: no %s" % (where, name))
                continue
            if name not in reference:
                self.problem("attributes", "%s: %s is not in the reference" % (where, name))
                continue
            kind, ref_value = reference[name]
            value = candidate[name][1]
            if kind == "text" or candidate[name][0] != kind:
                if value != ref_value:
                    self.problem("attributes", "%s: %s is %s, the reference's %s" % (where, name, value, ref_value))
            elif len(value) != len(ref_value):
                self.problem("attributes", "%s: %s has %d values, the reference %d" % (
                    where, name, len(value), len(ref_value)))
            else:
                for a, b in zip(ref_value, value):
                    self.number("fF" if kind == "cap" else "ps", a, b, "%s %s" % (where, name))

    def one_sided(self, reference, candidate, what):
        for key in sorted(set(reference) - set(candidate), key=str):
            self.problem("one-sided", "%s %s is missing" % (what, describe(key)))
        for key in sorted(set(candidate) - set(reference), key=str):
            self.problem("one-sided", "%s %s is not in the reference" % (what, describe(key)))
        return sorted(set(reference) & set(candidate), key=str)

    def views(self, reference, candidate):
        for name in NOMINAL:
            a, b = reference.nominal[name], candidate.nominal[name]
            if a is None or b is None or abs(float(a) - float(b)) > 1e-6:
                self.problem("attributes", "library %s is %s, the reference's %s" % (name, b, a))
        for cell in self.one_sided(reference.cells, candidate.cells, "cell"):
            ref_cell, cell_view = reference.cells[cell], candidate.cells[cell]
            if abs(float(ref_cell["area"] or 0) - float(cell_view["area"] or 0)) > 1e-6:
                self.problem("attributes", "cell %s: area %s, the reference's %s" % (
                    cell, cell_view["area"], ref_cell["area"]))
            for bus in self.one_sided(ref_cell["buses"], cell_view["buses"], "bus"):
                self.attributes(ref_cell["buses"][bus]["attributes"], cell_view["buses"][bus]["attributes"],
                                "bus " + bus)
            for pin in self.one_sided(ref_cell["pins"], cell_view["pins"], "pin"):
                self.pin(pin, ref_cell["pins"][pin], cell_view["pins"][pin])

    def pin(self, name, reference, candidate):
        self.pins += 1
        self.attributes(reference["attributes"], candidate["attributes"], "pin " + name)
        for key in self.one_sided(reference["arcs"], candidate["arcs"], "pin %s arc" % name):
            self.arcs += 1
            where = "pin %s arc %s" % (name, describe(key))
            ref_arc, arc = reference["arcs"][key], candidate["arcs"][key]
            for table in self.one_sided(ref_arc, arc, where + " table"):
                self.table("%s %s" % (where, table), ref_arc[table], arc[table])

    def table(self, where, reference, candidate):
        self.tables += 1
        if [axis[0] for axis in reference["axes"]] != [axis[0] for axis in candidate["axes"]] or \
                len(reference["axes"]) > 2:
            self.problem("table shapes", "%s: axes %s, the reference's %s" % (
                where, describe_axes(candidate), describe_axes(reference)))
            return
        if reference["shape"] != candidate["shape"]:
            self.regridded(where, reference, candidate)
            return
        for number, (ref_axis, axis) in enumerate(zip(reference["axes"], candidate["axes"]), 1):
            for place, (a, b) in enumerate(zip(ref_axis[2], axis[2])):
                self.number(axis[1], a, b, "%s index_%d[%d]" % (where, number, place))
        for place, (a, b) in enumerate(zip(reference["values"], candidate["values"])):
            self.values += 1
            self.number("ps", a, b, "%s %s" % (where, cell_of(place, reference["shape"])))


    # The view writer picks each arc's index points from its own delays, so
    # two views of one arc may sample it on other grids. Each table is then
    # read at the other's points, by linear interpolation along each axis;
    # both must span the same range.
    def regridded(self, where, reference, candidate):
        self.regrids += 1
        for number, (ref_axis, axis) in enumerate(zip(reference["axes"], candidate["axes"]), 1):
            for end, (a, b) in (("first", (ref_axis[2][0], axis[2][0])), ("last", (ref_axis[2][-1], axis[2][-1]))):
                self.number(axis[1], a, b, "%s index_%d %s point" % (where, number, end))
        for source, target, name in ((candidate, reference, "the reference's"), (reference, candidate, "the candidate's")):
            for place, point in enumerate(grid_points(target)):
                value = interpolate(source, point)
                self.values += 1
                own = target["values"][place]
                a, b = (own, value) if target is reference else (value, own)
                self.number("ps", a, b, "%s at %s point %s" % (where, name, cell_of(place, target["shape"])))


def grid_points(table):
    axes = [axis[2] for axis in table["axes"]]
    if len(axes) == 1:
        return [(x,) for x in axes[0]]
    return [(x, y) for x in axes[0] for y in axes[1]]


def interpolate(table, point):
    axes = [axis[2] for axis in table["axes"]]

    def bracket(values, x):
        for index in range(len(values) - 1):
            if x <= values[index + 1] or index == len(values) - 2:
                low, high = values[index], values[index + 1]
                return index, (x - low) / (high - low) if high != low else 0.0
        return 0, 0.0

    if len(axes) == 1:
        if len(axes[0]) == 1:
            return table["values"][0]
        index, weight = bracket(axes[0], point[0])
        return table["values"][index] * (1 - weight) + table["values"][index + 1] * weight
    columns = len(axes[1])
    row, row_weight = bracket(axes[0], point[0]) if len(axes[0]) > 1 else (0, 0.0)
    column, column_weight = bracket(axes[1], point[1]) if columns > 1 else (0, 0.0)

    def value(i, j):
        i = min(i, len(axes[0]) - 1)
        j = min(j, columns - 1)
        return table["values"][i * columns + j]

    top = value(row, column) * (1 - column_weight) + value(row, column + 1) * column_weight
    bottom = value(row + 1, column) * (1 - column_weight) + value(row + 1, column + 1) * column_weight
    return top * (1 - row_weight) + bottom * row_weight


def describe(key):
    if not isinstance(key, tuple):
        return str(key)
    fields = ["%s %s" % (name, value) for name, value in zip(ARC_KEYS, key) if value]
    if key[-1] > 1:
        fields.append("copy %d" % key[-1])
    return "(%s)" % ", ".join(fields)


def describe_axes(table):
    return " x ".join("%s[%d]" % (axis[0], len(axis[2])) for axis in table["axes"]) or "scalar"


def cell_of(place, shape):
    indices = []
    for size in reversed(shape):
        indices.append(place % size)
        place //= size
    return "".join("[%d]" % index for index in reversed(indices)) or "[0]"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--tolerance-ff", type=float, default=0.01)
    arguments = parser.parse_args()
    comparison = Comparison(arguments.tolerance_ps, arguments.tolerance_ff)
    try:
        reference = View(arguments.reference)
        candidate = View(arguments.candidate)
        print("lib_arcs_same: %s (%s) against %s (%s)" % (
            arguments.candidate, candidate.time_unit, arguments.reference, reference.time_unit))
        comparison.views(reference, candidate)
    except CheckError as error:
        comparison.problems.append(str(error))
    else:
        print("lib_arcs_same: %d pins, %d arcs, %d tables, %d values compared" % (
            comparison.pins, comparison.arcs, comparison.tables, comparison.values))
        if comparison.regrids:
            print("lib_arcs_same: %d tables sampled on other index points, compared at both grids by interpolation"
                  % comparison.regrids)
        for unit in ("ps", "fF"):
            size, where = comparison.largest[unit]
            print("lib_arcs_same: largest difference %.4g %s (tolerance %g)%s" % (
                size, unit, comparison.tolerance[unit], ", at " + where if size else ""))
    problems = comparison.problems
    for problem in problems[:20]:
        print("FAIL %s" % problem)
    if len(problems) > 20:
        print("FAIL ... and %d more" % (len(problems) - 20))
    if comparison.kinds:
        print("lib_arcs_same: differences: %s" % ", ".join(
            "%d %s" % (comparison.kinds[kind], kind)
            for kind in ("one-sided", "attributes", "table shapes", "numbers over tolerance")
            if kind in comparison.kinds))
    print("lib_arcs_same: %s" % ("PASS" if not problems else "FAIL, %d difference%s" % (
        len(problems), "" if len(problems) == 1 else "s")))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
