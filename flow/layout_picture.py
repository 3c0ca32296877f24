# ----------------------------------------------------------------------------
# layout_picture.py
# Picture of the routed macro, cells coloured by unit
# ----------------------------------------------------------------------------
# QT_QPA_PLATFORM=offscreen klayout -z -r flow/layout_picture.py -rd def=FILE.def -rd png=FILE.png
#     [-rd taken=SPARE_TAKEN.csv -rd nets=NETS.txt] [-rd gates=1]

# Under klayout -zz there is no font database, and Qt crashes at the first
# label. The script therefore needs -z with the offscreen platform.

import os
import re

import pya


# KLayout ends with status 0 after sys.exit, so every failure is raised as an
# exception, which it reports with status 1.
def fail(message):
    raise RuntimeError("layout_picture: " + message)


platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
def_file = globals()["def"]
png_file = globals()["png"]

# A metal-only change: the spare cells that it took, and the nets that it
# wired, are marked over the units
taken_file = globals().get("taken")
nets_file = globals().get("nets")
taken_cells = set()
marked_nets = set()
if taken_file:
    with open(taken_file) as handle:
        taken_cells = {line.split(",")[0] for line in handle if line.startswith("spare_")}
    if not taken_cells:
        fail("no taken cell in %s" % taken_file)
if nets_file:
    with open(nets_file) as handle:
        marked_nets = {line.strip() for line in handle if line.strip()}
    if not marked_nets:
        fail("no net in %s" % nets_file)
taken_colour = "#ff0000"
net_colour = "#000000"

# Clock gates, the SRAMs' own apart
mark_gates = globals().get("gates") == "1"
gate_colours = {"gate": "#ff00ff", "sram_gate": "#ff0000"}

lef_files = [os.path.join(platform, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("L", "R", "SL")]
lef_files += [os.path.join(platform, "%s.lef" % name)
              for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeram7_64x28")]

for path in [def_file] + lef_files:
    if not os.path.isfile(path):
        fail("missing input %s" % path)

# ----------------------------------------------------------------------------
# Units and colours
# ----------------------------------------------------------------------------

# unit           legend label                       colour
units = [
    ("lanes",        None,                               None),
    ("u_sequencer",  "u_sequencer",                      "#f28e2b"),
    ("u_slot_ctrl",  "u_slot_ctrl",                      "#e15759"),
    ("u_thr_update", "u_thr_update",                     "#59a14f"),
    ("u_grant",      "u_grant",                          "#b07aa1"),
    ("u_regs",       "u_regs",                           "#edc948"),
    ("u_recip",      "u_recip",                          "#ff9da7"),
    ("u_ingest",     "u_ingest",                         "#9c755f"),
    ("u_ring_node",  "u_ring_node",                      "#17becf"),
    ("resets",       "u_core_rst, u_ring_rst",           "#000000"),
    ("wrappers",     "SRAM wrapper logic (u_*_mem*)",    "#c51b7d"),
    ("top",          "top-level logic",                  "#bcbd22"),
    ("clock",        "clock tree buffers",               "#595959"),
    ("repair",       "repair and port buffers",          "#b3b3b3"),
]

lane_colours = ["#08306b", "#6baed6", "#08519c", "#9ecae1", "#2171b5",
                "#4a6fe3", "#3f007d", "#7f7fd5", "#4292c6"]
spare_colours = ["#e7298a", "#66a61e", "#e6ab02", "#a6761d", "#1b9e77", "#7570b3"]
other_colour = "#ff00ff"
spare_group_colour = "#00e000"

input_colour = "#c00000"
output_colour = "#006400"
sram_fill = "#e6e6e6"
sram_edge = "#303030"
die_fill = "#f4f4f4"

repair_names = re.compile(r"^(hold|load_slew|rebuffer|remap|split|wire|max_length|input|output)\d+$|port_buffer\d*$")
clock_names = re.compile(r"^(clkbuf|clkload|clknet|cts)")
top_names = re.compile(r"^_\d+_$")
wrapper_names = re.compile(r"^u_\w+_mem\d*$")


def unit_of(name):
    first = re.split(r"[./]", name.replace("\\", ""))[0]
    if first.startswith("spare_"):
        return "spare"
    if re.match(r"^u_lane\[\d+\]$", first):
        return first
    if first in ("u_core_rst", "u_ring_rst"):
        return "resets"
    if wrapper_names.match(first):
        return "wrappers"
    if first.startswith("u_"):
        return first
    if clock_names.match(first):
        return "clock"
    if repair_names.search(first):
        return "repair"
    if top_names.match(first):
        return "top"
    return "other"


# ----------------------------------------------------------------------------
# Cell sizes and classes from the LEFs
# ----------------------------------------------------------------------------

masters = {}
for path in lef_files:
    master = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {"class": "", "size": None}
            elif master and words[0] == "CLASS" and not masters[master]["class"]:
                masters[master]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif master and words[0] == "SIZE":
                masters[master]["size"] = (float(words[1]), float(words[3]))
            elif master and words[0] == "END" and words[1:2] == [master]:
                master = None

# ----------------------------------------------------------------------------
# DEF: die, components and pins
# ----------------------------------------------------------------------------

scale = None
die = None
statements = {"COMPONENTS": [], "PINS": []}
section = None
pending = []
with open(def_file) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if section:
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            pending.append(line.strip())
            if line.rstrip().endswith(";"):
                statements[section].append(" ".join(pending))
                pending = []
        elif words[0] == "UNITS":
            scale = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            xs, ys = numbers[0::2], numbers[1::2]
            die = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] in statements:
            section = words[0]
        elif words[0] in ("SPECIALNETS", "NETS"):
            break

if scale is None or die is None or not statements["COMPONENTS"]:
    fail("no units, die area or components in %s" % def_file)

die_width = (die[2] - die[0]) / scale
die_height = (die[3] - die[1]) / scale


def footprint(x, y, width, height, orient):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left = (x - die[0]) / scale
    bottom = (y - die[1]) / scale
    return (left, bottom, left + width, bottom + height)


placed = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
cells = {}
srams = []
unplaced = 0
for statement in statements["COMPONENTS"]:
    found = placed.match(statement)
    if not found:
        unplaced += 1
        continue
    name, master = found.group(1), found.group(2)
    if master not in masters or masters[master]["size"] is None:
        fail("no LEF size for %s (%s)" % (master, name))
    kind = masters[master]["class"]
    if kind in ("CORE SPACER", "CORE WELLTAP"):
        continue
    box = footprint(int(found.group(3)), int(found.group(4)), *masters[master]["size"], found.group(5))
    if kind.startswith("BLOCK"):
        srams.append((name.replace("\\", "").split(".")[0], master, box))
    elif name in taken_cells:
        cells.setdefault("taken", []).append(box)
    elif mark_gates and master.startswith("ICG"):
        cells.setdefault("sram_gate" if ".u_clock_gate." in name else "gate", []).append(box)
    else:
        cells.setdefault(unit_of(name), []).append(box)

if mark_gates and not cells.get("sram_gate"):
    fail("no SRAM clock gate in %s" % def_file)

if taken_cells and len(cells.get("taken", [])) != len(taken_cells):
    fail("%d of %d taken cells found in %s" % (len(cells.get("taken", [])), len(taken_cells), def_file))

# Wire segments of the marked nets
segments = []
if marked_nets:
    found_nets = set()
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
    with open(def_file) as handle:
        in_nets, current, text = False, None, []
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            if line.startswith("    - "):
                name = line.split()[1].replace("\\", "")
                current = name if name in marked_nets else None
                text = []
            if current:
                text.append(line)
                if line.rstrip().endswith(";"):
                    found_nets.add(current)
                    for item in re.split(r"\+ ROUTED|\bNEW\b", " ".join(text))[1:]:
                        points, last = [], None
                        for x, y in point.findall(item):
                            x = last[0] if x == "*" else int(x)
                            y = last[1] if y == "*" else int(y)
                            points.append((x, y))
                            last = (x, y)
                        for (x1, y1), (x2, y2) in zip(points, points[1:]):
                            segments.append(((x1 - die[0]) / scale, (y1 - die[1]) / scale,
                                             (x2 - die[0]) / scale, (y2 - die[1]) / scale))
                    current = None
    if found_nets != marked_nets:
        fail("nets not in %s: %s" % (def_file, " ".join(sorted(marked_nets - found_nets))[:200]))

if not srams:
    fail("no SRAM macro in %s" % def_file)

pin_pattern = re.compile(r"^-\s+(\S+)\s.*?\+\s*DIRECTION\s+(\S+).*?\+\s*LAYER\s+\S+\s*"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                         r".*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
pins = {"N": [], "S": [], "W": [], "E": []}
for statement in statements["PINS"]:
    if re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
        continue
    found = pin_pattern.match(statement)
    if not found:
        fail("unparsed pin %s" % statement[:80])
    name, direction = found.group(1), found.group(2)
    x1, y1, x2, y2, x, y = (int(value) for value in found.group(3, 4, 5, 6, 7, 8))
    if found.group(9) in ("E", "W", "FE", "FW"):
        x1, y1, x2, y2 = y1, x1, y2, x2
    centre_x = (x + (x1 + x2) / 2.0 - die[0]) / scale
    centre_y = (y + (y1 + y2) / 2.0 - die[1]) / scale
    distance = {"W": centre_x, "E": die_width - centre_x, "S": centre_y, "N": die_height - centre_y}
    side = min(distance, key=distance.get)
    along = centre_x if side in ("N", "S") else centre_y
    width = abs(x2 - x1) if side in ("N", "S") else abs(y2 - y1)
    pins[side].append((along, name, direction, width / scale))

# ----------------------------------------------------------------------------
# Canvas
# ----------------------------------------------------------------------------

image_width = 1400
side_margin = 64
top_margin = 58
bottom_margin = 58
pixels = (image_width - 2 * side_margin) / die_width
die_pixels_x = die_width * pixels
die_pixels_y = die_height * pixels

legend_rows = 5
row_height = 22
legend_top = top_margin + die_pixels_y + bottom_margin
image_height = int(legend_top + legend_rows * row_height + 16)

image = pya.QImage(image_width, image_height, pya.QImage.Format_RGB32)
image.fill(pya.QColor("#ffffff"))
painter = pya.QPainter(image)

label_font = pya.QFont("DejaVu Sans")
label_font.setPixelSize(12)
sram_font = pya.QFont("DejaVu Sans")
sram_font.setPixelSize(14)
sram_font.setBold(True)
small_font = pya.QFont("DejaVu Sans")
small_font.setPixelSize(11)
legend_font = pya.QFont("DejaVu Sans")
legend_font.setPixelSize(13)
centre = pya.Qt.AlignCenter.to_i()
left_middle = pya.Qt.AlignLeft.to_i() | pya.Qt.AlignVCenter.to_i()


def to_image(x, y):
    return (side_margin + x * pixels, top_margin + (die_height - y) * pixels)


def image_rect(box):
    left, top = to_image(box[0], box[3])
    return pya.QRectF(left, top, (box[2] - box[0]) * pixels, (box[3] - box[1]) * pixels)


# Cells are snapped to whole pixels, so that abutting cells and rows meet
# without the hairline gaps that fractional edges leave.
def pixel_rect(box):
    left, top = to_image(box[0], box[3])
    right, bottom = to_image(box[2], box[1])
    left, top, right, bottom = (int(round(value)) for value in (left, top, right, bottom))
    return pya.QRect(left, top, max(right - left, 1), max(bottom - top, 1))


def text_width(font, text):
    return pya.QFontMetrics(font).horizontalAdvance(text)


def draw_text(font, colour, text, x, y, angle=0):
    width = text_width(font, text) + 4
    height = pya.QFontMetrics(font).height()
    painter.save()
    painter.setFont(font)
    painter.setPen(pya.QPen(pya.QColor(colour)))
    painter.translate(pya.QPointF(x, y))
    painter.rotate(angle)
    painter.drawText(pya.QRectF(-width / 2.0, -height / 2.0, width, height), centre, text)
    painter.restore()


def colour_of(unit):
    if unit.startswith("u_lane["):
        return lane_colours[int(unit[7:-1]) % len(lane_colours)]
    return colours.get(unit, other_colour)


colours = {key: colour for key, _, colour in units if colour}
legend = [[key, label, colour] for key, label, colour in units]
known = set(colours) | {"lanes"}
for index, unit in enumerate(sorted(unit for unit in cells
                                    if unit not in known and not unit.startswith("u_lane["))):
    colour = other_colour if unit == "other" else spare_group_colour if unit == "spare" \
        else spare_colours[index % len(spare_colours)]
    colours[unit] = colour
    if unit == "taken":
        colour = taken_colour
    if unit in gate_colours:
        colour = colours[unit] = gate_colours[unit]
    label = {"other": "other cells", "spare": "spare-cell groups (spare_*)",
             "taken": "spare cells taken by the change",
             "gate": "register clock gates", "sram_gate": "SRAM clock gates"}.get(unit, unit)
    legend.append([unit, label, colour])

# ----------------------------------------------------------------------------
# Die, cells and SRAMs
# ----------------------------------------------------------------------------

painter.setRenderHint(pya.QPainter.Antialiasing, False)
painter.fillRect(image_rect((0, 0, die_width, die_height)), pya.QColor(die_fill))

for unit, boxes in cells.items():
    brush = pya.QColor(colour_of(unit))
    for box in boxes:
        painter.fillRect(pixel_rect(box), brush)

painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
edge = pya.QPen(pya.QColor(sram_edge))
edge.setWidthF(1.5)
for name, master, box in srams:
    rect = image_rect(box)
    painter.setPen(edge)
    painter.setBrush(pya.QBrush(pya.QColor(sram_fill)))
    painter.drawRect(rect)
    middle = pya.QPointF(*to_image((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0))
    upright = text_width(sram_font, name) > rect.width - 8
    angle = -90 if upright else 0
    room = rect.height if upright else rect.width
    across = rect.width if upright else rect.height
    two_lines = text_width(small_font, master) < room - 8 and across > 34
    step = 9 if two_lines else 0
    offset = pya.QPointF(-step, 0) if upright else pya.QPointF(0, -step)
    draw_text(sram_font, sram_edge, name, middle.x + offset.x, middle.y + offset.y, angle)
    if two_lines:
        draw_text(small_font, sram_edge, master, middle.x - offset.x, middle.y - offset.y, angle)

# The change's wires, then its cells, each drawn larger than life
if segments:
    wire = pya.QPen(pya.QColor(net_colour))
    wire.setWidthF(1.6)
    painter.setPen(wire)
    for x1, y1, x2, y2 in segments:
        painter.drawLine(pya.QPointF(*to_image(x1, y1)), pya.QPointF(*to_image(x2, y2)))
for unit, colour in [("taken", taken_colour)] + sorted(gate_colours.items()):
    if unit not in cells:
        continue
    ring = pya.QPen(pya.QColor("#000000"))
    ring.setWidthF(1.0)
    painter.setPen(ring)
    painter.setBrush(pya.QBrush(pya.QColor(colour)))
    for box in cells[unit]:
        rect = image_rect(box)
        painter.drawRect(pya.QRectF(rect.x - 2, rect.y - 2, rect.width + 4, rect.height + 4))

outline = pya.QPen(pya.QColor("#000000"))
outline.setWidthF(1.5)
painter.setPen(outline)
painter.setBrush(pya.QBrush())
painter.drawRect(image_rect((0, 0, die_width, die_height)))

# ----------------------------------------------------------------------------
# Pins and their labels
# ----------------------------------------------------------------------------

# Each edge is drawn in its own frame: an origin on the die edge, a unit step
# along the edge and a unit step away from the die. West and east labels run
# upwards.
frames = {
    "S": (to_image(0, 0), (1, 0), (0, 1), 0),
    "N": (to_image(0, die_height), (1, 0), (0, -1), 0),
    "W": (to_image(0, 0), (0, -1), (-1, 0), -90),
    "E": (to_image(die_width, 0), (0, -1), (1, 0), -90),
}
tick_length = 8
label_gap = 26
label_height = pya.QFontMetrics(label_font).height()


def frame_point(side, along, out):
    (x0, y0), (ax, ay), (ox, oy), _ = frames[side]
    return pya.QPointF(x0 + ax * along + ox * out, y0 + ay * along + oy * out)


def pin_runs(side_pins):
    runs = []
    for along, name, _, _ in sorted(side_pins):
        bus = re.match(r"^(.*)\[(\d+)\]$", name)
        key = bus.group(1) if bus else None
        if runs and runs[-1]["key"] == key:
            runs[-1]["pins"].append((along, name))
        else:
            runs.append({"key": key, "pins": [(along, name)]})
    for run in runs:
        if run["key"] is None:
            run["text"] = ", ".join(name for _, name in run["pins"])
        else:
            bits = [int(re.search(r"\[(\d+)\]$", name).group(1)) for _, name in run["pins"]]
            run["text"] = "%s[%d:%d]" % (run["key"], max(bits), min(bits)) if len(bits) > 1 else run["pins"][0][1]
        run["low"] = run["pins"][0][0] * pixels
        run["high"] = run["pins"][-1][0] * pixels
        run["width"] = text_width(label_font, run["text"]) + 14
    return runs


def spread(runs, low, high):
    # Overlapping labels are merged into clusters, and each cluster is
    # centred on the mean of its own runs.
    clusters = []
    for run in runs:
        clusters.append([run])
        while True:
            last = clusters[-1]
            total = sum(member["width"] for member in last)
            offsets = []
            position = 0.0
            for member in last:
                offsets.append(position + member["width"] / 2.0)
                position += member["width"]
            start = sum((member["low"] + member["high"]) / 2.0 - offset
                        for member, offset in zip(last, offsets)) / len(last)
            start = max(low, min(start, high - total))
            for member, offset in zip(last, offsets):
                member["centre"] = start + offset
            if len(clusters) > 1 and clusters[-2][-1]["centre"] + clusters[-2][-1]["width"] / 2.0 > start:
                clusters[-2].extend(clusters.pop())
            else:
                break


pin_count = 0
for side, side_pins in pins.items():
    if not side_pins:
        continue
    length = die_pixels_x if side in ("N", "S") else die_pixels_y
    for along, name, direction, width in side_pins:
        tick = max(width * pixels, 1.6)
        colour = output_colour if direction == "OUTPUT" else input_colour
        a = frame_point(side, along * pixels - tick / 2.0, 0)
        b = frame_point(side, along * pixels + tick / 2.0, tick_length)
        painter.fillRect(pya.QRectF(pya.QPointF(min(a.x, b.x), min(a.y, b.y)),
                                    pya.QPointF(max(a.x, b.x), max(a.y, b.y))), pya.QColor(colour))
        pin_count += 1

    runs = pin_runs(side_pins)
    spread(runs, 0, length)
    leader = pya.QPen(pya.QColor("#606060"))
    leader.setWidthF(0.8)
    angle = frames[side][3]
    for run in runs:
        painter.setPen(leader)
        painter.drawLine(frame_point(side, run["low"], tick_length + 2), frame_point(side, run["high"], tick_length + 2))
        foot = max(run["low"], min(run["centre"], run["high"]))
        painter.drawLine(frame_point(side, foot, tick_length + 2), frame_point(side, run["centre"], label_gap - 2))
        point = frame_point(side, run["centre"], label_gap + label_height / 2.0)
        draw_text(label_font, "#000000", run["text"], point.x, point.y, angle)

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------

lanes = sorted(int(unit[7:-1]) for unit in cells if unit.startswith("u_lane["))
lane_count = sum(len(cells["u_lane[%d]" % lane]) for lane in lanes)
entries = []
for key, label, colour in legend:
    count = lane_count if key == "lanes" else len(cells.get(key, []))
    if key == "lanes" and lanes:
        label = "u_lane[%d..%d]" % (lanes[0], lanes[-1])
    if count:
        entries.append(("cells", key, "%s (%s)" % (label, format(count, ",")), colour))
if segments:
    entries.append(("pin", None, "wire of the %d nets changed" % len(marked_nets), net_colour))
entries.append(("sram", None, "SRAM macro (%d)" % len(srams), sram_fill))
entries.append(("pin", None, "input pin", input_colour))
entries.append(("pin", None, "output pin", output_colour))
entries.append(("scale", None, "20 \u00b5m", "#000000"))

columns = (len(entries) + legend_rows - 1) // legend_rows
column_width = (image_width - 2 * side_margin) / columns
painter.setFont(legend_font)
for index, (style, key, text, colour) in enumerate(entries):
    x = side_margin + (index // legend_rows) * column_width
    y = legend_top + (index % legend_rows) * row_height
    swatch = 18
    if style == "cells" and key == "lanes":
        for position, lane in enumerate(lanes):
            lane_colour = pya.QColor(colour_of("u_lane[%d]" % lane))
            painter.fillRect(pya.QRectF(x + position * 17, y + 2, 16, 16), lane_colour)
            digit = "#000000" if lane_colour.lightness() > 140 else "#ffffff"
            draw_text(small_font, digit, str(lane), x + position * 17 + 8, y + 10)
        swatch = 17 * len(lanes)
    elif style == "cells":
        painter.fillRect(pya.QRectF(x, y + 4, 18, 12), pya.QColor(colour))
    elif style == "sram":
        painter.setPen(edge)
        painter.setBrush(pya.QBrush(pya.QColor(colour)))
        painter.drawRect(pya.QRectF(x + 1, y + 4, 16, 12))
    elif style == "pin":
        painter.fillRect(pya.QRectF(x + 8, y + 3, 2, 14), pya.QColor(colour))
    else:
        swatch = 20 * pixels
        painter.fillRect(pya.QRectF(x, y + 8, swatch, 4), pya.QColor(colour))
    painter.setPen(pya.QPen(pya.QColor("#000000")))
    painter.drawText(pya.QRectF(x + swatch + 8, y, column_width - swatch - 8, 20), left_middle, text)

painter.end()

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

if not image.save(png_file, "PNG"):
    fail("could not write %s" % png_file)
cell_total = sum(len(boxes) for boxes in cells.values())
print("layout_picture: wrote %s, %dx%d, %d cells in %d groups, %d SRAMs, %d pins%s"
      % (png_file, image_width, image_height, cell_total, len(cells), len(srams), pin_count,
         ", %d unplaced components" % unplaced if unplaced else ""))
