"""Writes a copy of a DEF with one pin moved to another edge and layer, as a bad input for the floorplan check."""
import re
import sys

source, target, pin, layer, side = sys.argv[1:6]
text = open(source).read()
die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
x1, y1, x2, y2 = (int(value) for value in die.groups())
block = re.search(r"- %s \+ NET %s .*?;" % (re.escape(pin), re.escape(pin)), text, re.S)
if not block:
    sys.exit("pin %s not found in %s" % (pin, source))
moved = re.sub(r"LAYER \w+", "LAYER %s" % layer, block.group(0))
moved = re.sub(r"(PLACED|FIXED) \( -?\d+ -?\d+ \) \w+", "FIXED ( %d %d ) N" % ((x1 + x2) // 2, y2 if side == "north" else y1), moved)
open(target, "w").write(text.replace(block.group(0), moved))
