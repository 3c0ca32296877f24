# ----------------------------------------------------------------------------
# netlist.py
# Cell masters and sizes of a flat gate netlist
# ----------------------------------------------------------------------------

import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEF_DIR = os.path.join(PLATFORM, "lef")
CELL_LEFS = [os.path.join(LEF_DIR, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("L", "R", "SL")]
MACRO_LEFS = [os.path.join(LEF_DIR, name + ".lef")
              for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeram7_64x28")]

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SCAN_TWIN = re.compile(r"^(DFFHQN|DFFLQN)x(\d)(_ASAP7_75t_\w+)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")


def fail(message):
    sys.stderr.write("error: %s\n" % message)
    sys.exit(1)


def read_sizes(paths):
    """Width and height in um of every MACRO in the LEF files."""
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            fail("missing LEF %s" % path)
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_instances(path):
    """(master, instance name) of each cell in a flat Verilog netlist."""
    if not os.path.isfile(path):
        fail("missing netlist %s" % path)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    instances = []
    with open(path) as handle:
        for line in handle:
            found = INSTANCE.match(line)
            if found and found.group(1) not in keywords:
                name = found.group(2)
                if name.startswith("\\"):
                    name = name[1:]
                instances.append((found.group(1), name))
    if not instances:
        fail("no cell instance in %s" % path)
    return instances


def scan_master(master):
    """The scan flop that the swap puts in place of master, or None."""
    found = SCAN_TWIN.match(master)
    if not found:
        return None
    kind = "SDFH" if found.group(1) == "DFFHQN" else "SDFL"
    return "%sx%s%s" % (kind, found.group(2), found.group(3))
