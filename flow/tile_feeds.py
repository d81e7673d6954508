"""Writes the tile's supply feed points for each of its eight copies in the top.

A tile is fed where the top's bump landing squares lie over it: the points are on the tile's own M6
straps of each net, inside the squares of that net, in the tile's coordinates. Usage:
tile_feeds.py TILE_DEF TOP_DEF OUT_FOLDER
"""
import os
import re
import sys

BUMP_PITCH = 50.0
BUMP_FIRST = 25.0
BUMP_SIZE = 20.0
POINT_STEP = 2.0

tile_def, top_def, out_folder = sys.argv[1:4]


def units(text):
    return float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


tile_text = open(tile_def).read()
tile_units = units(tile_text)
die = [float(value) / tile_units for value in
       re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", tile_text).groups()]

# Horizontal M6 straps of each supply net: (y, x1, x2) in um
straps = {"VDD": [], "VSS": []}
special = tile_text[tile_text.index("SPECIALNETS"):tile_text.index("END SPECIALNETS")]
for block in special.split("\n    - ")[1:]:
    net = block.split()[0]
    if net not in straps:
        continue
    for x1, y1, x2 in re.findall(r"M6 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (?:\*|-?\d+) \)", block):
        straps[net].append((float(y1) / tile_units, float(x1) / tile_units, float(x2) / tile_units))

top_text = open(top_def).read()
top_units = units(top_text)
copies = {}
for name, x, y in re.findall(r"- (u_tile_\d) phv_tile \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", top_text):
    copies[name] = (float(x) / top_units, float(y) / top_units)
if len(copies) != 8 or not straps["VDD"] or not straps["VSS"]:
    sys.exit("tile_feeds: found %d tile copies and %d/%d straps" % (len(copies), len(straps["VDD"]), len(straps["VSS"])))

os.makedirs(out_folder, exist_ok=True)
for name in sorted(copies):
    origin_x, origin_y = copies[name]
    points = {"VDD": [], "VSS": []}
    for column in range(0, 40):
        for row in range(0, 10):
            centre_x = BUMP_FIRST + column * BUMP_PITCH - origin_x
            centre_y = BUMP_FIRST + row * BUMP_PITCH - origin_y
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            left, right = centre_x - BUMP_SIZE / 2, centre_x + BUMP_SIZE / 2
            bottom, top = centre_y - BUMP_SIZE / 2, centre_y + BUMP_SIZE / 2
            for y, x1, x2 in straps[net]:
                if not bottom <= y <= top:
                    continue
                start, end = max(left, x1), min(right, x2)
                x = start
                while x <= end:
                    points[net].append((round(x, 3), round(y, 3)))
                    x += POINT_STEP
    path = os.path.join(out_folder, "feed_%s.toml" % name)
    with open(path, "w") as out:
        out.write("# Written by flow/tile_feeds.py from the routed tile and the top's placement.\n")
        out.write("# Feed points of %s: the tile's M6 straps under the top's bump squares.\n" % name)
        out.write("[power]\n")
        for net in ("VDD", "VSS"):
            listed = ", ".join('["M6", %.3f, %.3f]' % point for point in points[net])
            out.write("sources.%s = [%s]\n" % (net, listed))
    print("%s at (%.2f, %.2f): %d VDD and %d VSS points" % (name, origin_x, origin_y, len(points["VDD"]), len(points["VSS"])))
