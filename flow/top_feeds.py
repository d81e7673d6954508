"""Writes the top's supply feed points: points every 2 um along the M9 straps of each net, inside
that net's bump landing squares. Usage: top_feeds.py TOP_DEF OUT_TOML"""
import re
import sys

BUMP_PITCH = 50.0
BUMP_FIRST = 25.0
BUMP_SIZE = 20.0
POINT_STEP = 2.0

top_def, out_toml = sys.argv[1:3]
text = open(top_def).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in
       re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

# Landing squares of each net, clipped to the die
squares = {"VDD": [], "VSS": []}
column = 0
while BUMP_FIRST + column * BUMP_PITCH < die[2]:
    row = 0
    while BUMP_FIRST + row * BUMP_PITCH < die[3]:
        x = BUMP_FIRST + column * BUMP_PITCH
        y = BUMP_FIRST + row * BUMP_PITCH
        net = "VDD" if (column + row) % 2 == 0 else "VSS"
        half = BUMP_SIZE / 2
        squares[net].append((max(x - half, die[0]), max(y - half, die[1]), min(x + half, die[2]), min(y + half, die[3])))
        row += 1
    column += 1


def inside(net, x, y):
    return any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in squares[net])


special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
points = {"VDD": [], "VSS": []}
for block in special.split("\n    - ")[1:]:
    net = block.split()[0]
    if net not in points:
        continue
    for x1, y1, x2, y2 in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", block):
        x1, y1 = float(x1) / units, float(y1) / units
        x2 = x1 if x2 == "*" else float(x2) / units
        y2 = y1 if y2 == "*" else float(y2) / units
        length = max(abs(x2 - x1), abs(y2 - y1))
        steps = int(length // POINT_STEP)
        for step in range(steps + 1):
            share = step / steps if steps else 0.5
            point = (x1 + (x2 - x1) * share, y1 + (y2 - y1) * share)
            if inside(net, *point):
                points[net].append(point)
if not points["VDD"] or not points["VSS"]:
    sys.exit("top_feeds: no M9 inside the landing squares in %s" % top_def)
with open(out_toml, "w") as out:
    out.write("# Written by flow/top_feeds.py from the routed top: points on the M9 straps inside the bump landing squares.\n")
    out.write("[power]\n")
    for net in ("VDD", "VSS"):
        out.write("sources.%s = [%s]\n" % (net, ", ".join('["M9", %.3f, %.3f]' % point for point in points[net])))
print("%d VDD and %d VSS feed points" % (len(points["VDD"]), len(points["VSS"])))
