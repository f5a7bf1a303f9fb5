#!/usr/bin/env python3
"""Map of the crowded gcell edges of a global route over the die and its blocks, as SVG."""

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("report", help="congestion report of the global route")
parser.add_argument("def_file", help="DEF of the same layout, for the die and the blocks")
parser.add_argument("lef", nargs="*", help="LEF files of the blocks")
parser.add_argument("-o", "--output", required=True)
parser.add_argument("--width", type=int, default=900)
arguments = parser.parse_args()

# Die and blocks
sizes = {}
for path in arguments.lef:
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.S):
        sizes[name] = (float(width), float(height))
text = open(arguments.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
blocks = []
for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M):
    if master in sizes:
        blocks.append((name, float(x) / units, float(y) / units) + sizes[master])

# Crowded edges, by usage over capacity
places = []
pattern = re.compile(r"violation type: (\w+) congestion\n\tsrcs:[^\n]*\n\tcomment: capacity:(\d+) usage:(\d+) "
                     r"congestion:\d+\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
for direction, capacity, usage, x0, y0, x1, y1 in pattern.findall(open(arguments.report).read()):
    ratio = int(usage) / max(int(capacity), 1)
    places.append((direction[0], ratio, float(x0), float(y0), float(x1), float(y1)))

scale = arguments.width / (die[2] - die[0])
height = (die[3] - die[1]) * scale


def box(x0, y0, x1, y1, style):
    return '<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" %s/>' % (
        (x0 - die[0]) * scale, height - (y1 - die[1]) * scale, (x1 - x0) * scale, (y1 - y0) * scale, style)


# Red for vertical wires, blue for horizontal, darker where the edge is fuller
shapes = [box(*die, 'fill="white" stroke="black"')]
for name, x, y, width, block_height in blocks:
    shapes.append(box(x, y, x + width, y + block_height, 'fill="#dddddd" stroke="#888888"'))
for direction, ratio, x0, y0, x1, y1 in sorted(places, key=lambda place: place[1]):
    shade = max(0, 255 - int(min(ratio, 2.5) / 2.5 * 255))
    colour = "#ff%02x%02x" % (shade, shade) if direction == "V" else "#%02x%02xff" % (shade, shade)
    shapes.append(box(x0, y0, x1, y1, 'fill="%s"' % colour))
with open(arguments.output, "w") as file:
    file.write('<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d">\n' % (arguments.width, height))
    file.write("\n".join(shapes) + "\n</svg>\n")
print("congestion_map: %d crowded edges, worst %.0f%%" % (len(places), 100 * max([place[1] for place in places] or [0])))
