#!/usr/bin/env python3
"""Nets in each channel of the lane column, from the global router's guides.

Usage: channel_nets.py GUIDES DEF LANE_LEF [--report FILE] [--nets FILE]

GUIDES is the file that the router's write_guides makes, DEF the placed or routed top, LANE_LEF
the lane's abstract (for its size). A channel is the gap between two stacked lanes, and the
strips between the column's ends and the die's edges count as two more. A net is
counted in a channel when one of its guides on a layer that runs east to west (Metal3, Metal5)
lies inside the channel's height and reaches into the middle half of the lane column, so a net
that only enters a channel's mouth is not counted. Repair buffers cut a long wire into several
nets, so the report also gives the nets whose guide spans the column's centre line, which is the
number of wires side by side there. A net crosses when its guides reach from west of the
column to east of it. The report gives, south to north, the nets and the crossing nets in each
channel, and the crossing nets in no channel (that should be none). The script fails on a file
that it cannot read or that holds no lane.
"""
import argparse
import re
import sys

HORIZONTAL = {"Metal3", "Metal5"}


def lane_size(path):
    text = open(path).read()
    match = re.search(r"MACRO\s+vpu_lane\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.S)
    if not match:
        sys.exit(f"channel_nets: no SIZE of vpu_lane in {path}")
    return float(match.group(1)), float(match.group(2))


def lane_places(path):
    units = None
    die = None
    places = []
    with open(path) as file:
        for line in file:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) for value in match.groups()]
            match = re.match(r"\s*- (\S+) vpu_lane \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                places.append((match.group(1), int(match.group(2)), int(match.group(3))))
            if line.startswith("END COMPONENTS"):
                break
    if units is None or die is None or not places:
        sys.exit(f"channel_nets: no units, die area or lanes in {path}")
    return units, die, sorted(places, key=lambda place: place[2])


def read_guides(path):
    nets = {}
    name = None
    with open(path) as file:
        for line in file:
            line = line.strip()
            if not line:
                continue
            if line == "(":
                continue
            if line == ")":
                name = None
                continue
            fields = line.split()
            if name is None and len(fields) == 1:
                name = fields[0]
                nets[name] = []
                continue
            if len(fields) != 5 or name is None:
                sys.exit(f"channel_nets: line not understood in {path}: {line}")
            nets[name].append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
    if not nets:
        sys.exit(f"channel_nets: no guides in {path}")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guides")
    parser.add_argument("def_file")
    parser.add_argument("lane_lef")
    parser.add_argument("--report")
    parser.add_argument("--nets", help="file for the crossing nets with their channel")
    args = parser.parse_args()

    width, height = lane_size(args.lane_lef)
    units, die, places = lane_places(args.def_file)
    width_dbu = round(width * units)
    height_dbu = round(height * units)
    west = min(place[1] for place in places)
    east = west + width_dbu
    middle = (west + width_dbu // 4, east - width_dbu // 4)
    channels = [("south edge", die[1], places[0][2])]
    for (south_name, _, south_y), (north_name, _, north_y) in zip(places, places[1:]):
        channels.append((f"{south_name}-{north_name}", south_y + height_dbu, north_y))
    channels.append(("north edge", places[-1][2] + height_dbu, die[3]))

    counts = {channel[0]: set() for channel in channels}
    centre = {channel[0]: set() for channel in channels}
    crossing = {}
    for net, guides in read_guides(args.guides).items():
        xmin = min(guide[0] for guide in guides)
        xmax = max(guide[2] for guide in guides)
        crosses = xmin < west and xmax > east
        found = []
        for label, bottom, top in channels:
            inside = [guide for guide in guides if guide[4] in HORIZONTAL and bottom < (guide[1] + guide[3]) / 2 < top]
            if any(x1 > middle[0] and x0 < middle[1] for x0, _, x1, _, _ in inside):
                found.append(label)
            if any(x0 <= (west + east) // 2 < x1 for x0, _, x1, _, _ in inside):
                centre[label].add(net)
        for label in found:
            counts[label].add(net)
        if crosses:
            crossing[net] = found

    lines = [f"channels of the lane column, south to north (guides {args.guides})"]
    lines.append(f"{'channel':<18} {'bottom um':>10} {'top um':>10} {'nets':>6} {'at centre':>10} {'crossing':>9}")
    for label, bottom, top in channels:
        crossing_here = sum(1 for found in crossing.values() if label in found)
        lines.append(f"{label:<18} {bottom / units:>10.2f} {top / units:>10.2f} {len(counts[label]):>6} "
                     f"{len(centre[label]):>10} {crossing_here:>9}")
    nowhere = sorted(net for net, found in crossing.items() if not found)
    lines.append(f"crossing nets: {len(crossing)}, in no channel: {len(nowhere)}")
    for net in nowhere[:20]:
        lines.append(f"  in no channel: {net}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        open(args.report, "w").write(text)
    if args.nets:
        with open(args.nets, "w") as file:
            for net in sorted(crossing):
                file.write(f"{net} {' '.join(crossing[net]) or '-'}\n")


if __name__ == "__main__":
    main()
