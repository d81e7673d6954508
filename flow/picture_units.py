# Placement picture from a DEF with the standard cells coloured by unit, for openroad -python

import collections
import fnmatch
import os
import re
import struct
import sys
import zlib

import klayout.db as kdb
import numpy
from openroad import Design, Tech

# Units by the leading name of their instances
UNITS = [
    ("crossbar", (230, 159, 0), ["u_crossbar"]),
    ("PHV stages", (86, 180, 233), ["in", "in_*", "u_wait_line"]),
    ("merge", (0, 170, 120), ["u_merge"]),
    ("payload", (240, 228, 66), ["u_payload_*"]),
    ("maps and checker", (214, 90, 160), ["u_maps", "u_dep_check"]),
]
BUFFERS = ("clock tree and buffers", (120, 120, 130), ["clkbuf*", "hold*", "input*", "output*"])
OTHER = ("other logic", (70, 70, 76))
BACKGROUND = (24, 24, 28)
STRAP = (250, 250, 250)
STRAP_ALPHA = 0.5
SUPERSAMPLE = 4
TEXT_HEIGHT = 11


def leading_name(instance):
    match = re.match(r"[A-Za-z_]\w*", instance.getName().replace("\\", ""))
    return match.group(0) if match else ""


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def is_supply(net):
    return net is None or net.getSigType() in ("POWER", "GROUND")


def signal_inputs(instance):
    for term in instance.getITerms():
        net = term.getNet()
        if term.isInputSignal() and not is_supply(net) and net.getSigType() != "CLOCK":
            yield net


def drivers(net):
    return [term.getInst() for term in net.getITerms() if term.isOutputSignal()]


def corners(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def text_mask(text, height):
    region = kdb.TextGenerator.default_generator().text(text.upper(), 0.001)
    box = region.bbox()
    step = max(1, round(box.height() / (0.8 * height)))
    columns = box.width() // step + 2
    area = region.rasterize(kdb.Point(box.left, box.bottom - step * height // 10), kdb.Vector(step, step), columns, height)
    return numpy.flipud(numpy.array(area, dtype=float) / step ** 2)


def stamp(canvas, mask, top, left, color=(230, 230, 230)):
    height, width = mask.shape
    width = min(width, canvas.shape[1] - left)
    part = canvas[top:top + height, left:left + width].astype(float)
    cover = mask[:, :width, None]
    canvas[top:top + height, left:left + width] = (part * (1 - cover) + numpy.array(color) * cover).astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# Design
tech = Tech()
platform = os.environ["PLATFORM_DIR"]
for lef in [f"{platform}/lef/asap7_tech_1x_201209.lef", f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef"] + os.environ.get("MACRO_LEFS", "").split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.environ["IN_DEF"])
block = design.getBlock()
if block is None:
    sys.exit(f"no design in {os.environ['IN_DEF']}")

# Units from the instance names
legend = [(name, color) for name, color, _ in UNITS] + [BUFFERS[:2], OTHER]
buffer_label = len(UNITS)
other_label = len(UNITS) + 1
named = {}
cells = []
for instance in block.getInsts():
    if all(is_supply(term.getNet()) for term in instance.getITerms()):
        continue
    cells.append(instance)
    name = leading_name(instance)
    for label, (_, _, patterns) in enumerate(UNITS):
        if matches(name, patterns):
            named[instance.getId()] = label
buffers = {instance.getId() for instance in cells if matches(leading_name(instance), BUFFERS[2])}

# Unnamed logic takes the unit of the nearest named register that it feeds, walking back level by level.
# Buffers are walked through, so logic behind a hold buffer still finds its unit.
feeds = dict(named)
frontier = [instance for instance in cells if instance.getId() in named]
while frontier:
    reached = []
    for instance in frontier:
        for net in signal_inputs(instance):
            for driver in drivers(net):
                if driver.getId() not in feeds:
                    feeds[driver.getId()] = feeds[instance.getId()]
                    reached.append(driver)
    frontier = reached

# Logic that feeds only block pins (the inverters after the scan flops' QN) takes the unit that drives it
frontier = [instance for instance in cells if instance.getId() in feeds]
while frontier:
    reached = []
    for instance in frontier:
        for term in instance.getITerms():
            if not term.isOutputSignal() or is_supply(term.getNet()):
                continue
            for sink in term.getNet().getITerms():
                if sink.isInputSignal() and sink.getInst().getId() not in feeds:
                    feeds[sink.getInst().getId()] = feeds[instance.getId()]
                    reached.append(sink.getInst())
    frontier = reached


def shown(instance):
    if instance.getId() in buffers:
        return buffer_label
    return feeds.get(instance.getId(), other_label)


def pin_unit(term):
    units = [feeds[t.getInst().getId()] for t in term.getNet().getITerms() if t.getInst().getId() in feeds]
    return collections.Counter(units).most_common(1)[0][0] if units else other_label


# Cells
die = block.getDieArea()
width = int(os.environ.get("WIDTH", 400))
margin = 8
scale = (width - 2 * margin) / die.dx()
columns, rows = width - 2 * margin, round(die.dy() * scale)
fine = scale * SUPERSAMPLE
labels = numpy.full((rows * SUPERSAMPLE, columns * SUPERSAMPLE), 255, dtype=numpy.uint8)
counts = collections.Counter()
centres = collections.defaultdict(lambda: numpy.zeros(3))
for instance in cells:
    x0, y0, x1, y1 = corners(instance.getBBox())
    label = shown(instance)
    area = (x1 - x0) * (y1 - y0)
    counts[label] += 1
    centres[label] += (area, area * ((x0 + x1) / 2 - die.xMin()), area * ((y0 + y1) / 2 - die.yMin()))
    left, right = round((x0 - die.xMin()) * fine), round((x1 - die.xMin()) * fine)
    top, bottom = round((die.yMax() - y1) * fine), round((die.yMax() - y0) * fine)
    labels[top:max(bottom, top + 1), left:max(right, left + 1)] = label

body = numpy.zeros((rows, columns, 3))
covered = numpy.zeros((rows, columns, 1))
for label, (_, color) in enumerate(legend):
    share = (labels == label).reshape(rows, SUPERSAMPLE, columns, SUPERSAMPLE).mean(axis=(1, 3))[..., None]
    body += share * numpy.array(color)
    covered += share
body += (1 - covered) * numpy.array(BACKGROUND)

# Supply straps, one pixel wide along their middle
strap_layers = os.environ.get("STRAP_LAYERS", "M5 M6").split()
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for wire in net.getSWires():
        for shape in wire.getWires():
            if shape.isVia() or shape.getWireShapeType() != "STRIPE" or shape.getTechLayer().getName() not in strap_layers:
                continue
            left, bottom, right, top = corners(shape)
            x0 = min(int((left - die.xMin()) * scale), columns - 1)
            x1 = min(int((right - die.xMin()) * scale), columns - 1)
            y0 = min(int((die.yMax() - top) * scale), rows - 1)
            y1 = min(int((die.yMax() - bottom) * scale), rows - 1)
            if right - left >= top - bottom:
                y0 = y1 = min(int((die.yMax() - (top + bottom) / 2) * scale), rows - 1)
            else:
                x0 = x1 = min(int(((left + right) / 2 - die.xMin()) * scale), columns - 1)
            body[y0:y1 + 1, x0:x1 + 1] = (1 - STRAP_ALPHA) * body[y0:y1 + 1, x0:x1 + 1] + STRAP_ALPHA * numpy.array(STRAP)

# Pins as ticks outside the die, coloured by the unit behind them
tick = 4
frame = numpy.zeros((rows + 2 * margin, width, 3))
frame[:] = BACKGROUND
frame[margin:margin + rows, margin:margin + columns] = body
palette = [color for _, color in legend]
for term in block.getBTerms():
    if is_supply(term.getNet()):
        continue
    color = palette[pin_unit(term)]
    for pin in term.getBPins():
        left, bottom, right, top = corners(pin.getBBox())
        x = margin + min(int(((left + right) / 2 - die.xMin()) * scale), columns - 1)
        y = margin + min(int((die.yMax() - (top + bottom) / 2) * scale), rows - 1)
        side = min((left - die.xMin(), "west"), (die.xMax() - right, "east"),
                   (bottom - die.yMin(), "south"), (die.yMax() - top, "north"))[1]
        if side == "west":
            frame[y, margin - tick - 1:margin - 1] = color
        elif side == "east":
            frame[y, margin + columns + 1:margin + columns + 1 + tick] = color
        elif side == "north":
            frame[margin - tick - 1:margin - 1, x] = color
        else:
            frame[margin + rows + 1:margin + rows + 1 + tick, x] = color

# Title and legend
line = TEXT_HEIGHT + 5
entries = [(color, text_mask(f"{name} {counts[label]:,}", TEXT_HEIGHT)) for label, (name, color) in enumerate(legend)]
entries.append((STRAP, text_mask(f"{' and '.join(strap_layers)} straps", TEXT_HEIGHT)))
half = (len(entries) + 1) // 2
second = margin + max(mask.shape[1] for _, mask in entries[:half]) + TEXT_HEIGHT + 14
if second + max(mask.shape[1] for _, mask in entries[half:]) + TEXT_HEIGHT > width - margin:
    half = len(entries)
canvas = numpy.zeros((line + frame.shape[0] + half * line + margin, width, 3), dtype=numpy.uint8)
canvas[:] = BACKGROUND
microns = block.getDbUnitsPerMicron()
title = f"{block.getName()} placement by unit, {die.dx() / microns:.1f} x {die.dy() / microns:.1f} um"
stamp(canvas, text_mask(title, TEXT_HEIGHT), 3, margin)
canvas[line:line + frame.shape[0]] = frame.astype(numpy.uint8)
for index, (color, mask) in enumerate(entries):
    top = line + frame.shape[0] + (index % half) * line
    left = margin if index < half else second
    canvas[top + 1:top + TEXT_HEIGHT - 1, left:left + TEXT_HEIGHT - 2] = color
    stamp(canvas, mask, top, left + TEXT_HEIGHT + 2)
write_png(os.environ["OUT_PNG"], canvas)

# Where each unit sits, so the log can be compared with the floorplan
for label, (name, _) in enumerate(legend):
    area, x, y = centres[label]
    if counts[label]:
        print(f"{name}: {counts[label]} cells, {area / microns ** 2:.0f} um2, "
              f"centre at x {x / area / microns:.1f} y {y / area / microns:.1f} um")
print(f"{os.environ['OUT_PNG']}: {canvas.shape[1]} x {canvas.shape[0]} px")
