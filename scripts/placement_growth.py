#!/usr/bin/env python3
"""Area that placement adds to the top's regions, by kind of repair and by buffer tree.

Reads two dumps of scripts/placement_dump.tcl, one of the floorplan (scan twins swapped in,
synthesis buffers taken out) and one of the placed layout, which also gives the regions' edges. A
placed cell whose name the floorplan has is an original cell, and any change of its area is a
resize. Every other cell is new: the repair's name prefix gives its kind, and a new buffer or
inverter belongs to the tree of the first original cell, or port, up its chain of drivers.
"""

import argparse
import collections
import re
import sys


def load(path, regions=None):
    cells = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("# region "):
                name, low, high = line.split()[2:5]
                if regions is not None:
                    regions[name] = (float(low), float(high))
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"placement_growth: {path}:{number}: not a cell line")
            name, master, area, x, driver, output = fields
            cells[name] = (master, float(area), float(x), driver, output)
    if not cells:
        sys.exit(f"placement_growth: {path} holds no cells")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan")
    parser.add_argument("placed")
    parser.add_argument("--trees", type=int, default=8)
    args = parser.parse_args()
    regions = {}
    before = load(args.floorplan)
    after = load(args.placed, regions)
    if "west_region" not in regions or "east_strip" not in regions:
        sys.exit(f"placement_growth: {args.placed} names no west region and east strip")
    west_edge = regions["west_region"][1]
    east_edge = regions["east_strip"][0]

    def region(x):
        return "west" if x < west_edge else "east" if x >= east_edge else "column"

    original = collections.Counter()
    resized = collections.Counter()
    added = collections.Counter()
    kinds = collections.defaultdict(collections.Counter)
    counts = collections.defaultdict(collections.Counter)
    for name, (master, area, x, driver, output) in after.items():
        where = region(x)
        if name in before:
            original[where] += before[name][1]
            resized[where] += area - before[name][1]
        else:
            added[where] += area
            match = re.match(r"([a-z]+(?:_[a-z]+)*?)_?\d+$", name.split("/")[-1])
            kind = match.group(1) if match else "other"
            kinds[where][kind] += area
            counts[where][kind] += 1

    def root(name):
        steps = 0
        while name in after and name not in before and steps < 1000:
            name = after[name][3]
            steps += 1
        while name in after and re.match(r"sg13g2_(buf|inv)_", after[name][0]) and steps < 2000:
            name = after[name][3]
            steps += 1
        return name

    trees = collections.Counter()
    tree_counts = collections.Counter()
    for name, (master, area, x, driver, output) in after.items():
        if name in before or region(x) != "west" or not re.match(r"sg13g2_(buf|inv)_", master):
            continue
        tree = root(name)
        trees[tree] += area
        tree_counts[tree] += 1

    print("placement_growth: area in um2 by region, original cells at their floorplan size")
    print(f"{'region':8} {'original':>11} {'resized':>9} {'new':>10} {'placed':>11} {'growth':>7}")
    for where in ("west", "east", "column"):
        placed = original[where] + resized[where] + added[where]
        growth = 100 * (placed / original[where] - 1) if original[where] else 0.0
        print(f"{where:8} {original[where]:11.0f} {resized[where]:+9.0f} {added[where]:10.0f} {placed:11.0f} {growth:6.1f}%")
    print("placement_growth: new cells of the west region by kind")
    for kind, area in kinds["west"].most_common():
        print(f"  {kind:14} {counts['west'][kind]:6d} cells {area:9.0f} um2")
    print(f"placement_growth: new buffers and inverters of the west region by tree, largest {args.trees}")
    for tree, area in trees.most_common(args.trees):
        print(f"  {tree:50} {tree_counts[tree]:6d} cells {area:9.0f} um2")
    rest = sum(trees.values()) - sum(area for _, area in trees.most_common(args.trees))
    print(f"  {'other trees (' + str(max(len(trees) - args.trees, 0)) + ')':50} {'':6} {'':5} {rest:9.0f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
