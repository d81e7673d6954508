"""Writes the top's supply feed points: points along the M9 pieces inside each bump landing square,
every 2 um, for each net. Usage: top_feeds.py TOP_DEF OUT_TOML"""
import re
import sys

POINT_STEP = 2.0

top_def, out_toml = sys.argv[1:3]
text = open(top_def).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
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
            points[net].append((x1 + (x2 - x1) * share, y1 + (y2 - y1) * share))
if not points["VDD"] or not points["VSS"]:
    sys.exit("top_feeds: no M9 pieces in %s" % top_def)
with open(out_toml, "w") as out:
    out.write("# Written by flow/top_feeds.py from the routed top: points on the M9 bump landing squares.\n")
    out.write("[power]\n")
    for net in ("VDD", "VSS"):
        out.write("sources.%s = [%s]\n" % (net, ", ".join('["M9", %.3f, %.3f]' % point for point in points[net])))
print("%d VDD and %d VSS feed points" % (len(points["VDD"]), len(points["VSS"])))
