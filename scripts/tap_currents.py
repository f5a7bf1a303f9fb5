#!/usr/bin/env python3
"""Current that each supply tap of the top feeds, at the workload and in scan shift, from the solver's current files."""

import argparse
import csv
import os
import re
import sys


class Missing(Exception):
    pass


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Missing(f"missing or empty: {path}")
    return path


def read_squares(path, rail):
    """Taps of one rail as squares on TopMetal2: x, y and width in um, from the shift run's source file."""
    squares = []
    for line in open(need(path)):
        fields = [float(value) for value in line.split(",")]
        squares.append(tuple(fields[:3]))
    if not squares:
        raise Missing(f"{path} lists no taps of {rail}")
    return squares


def tap_currents(path, squares, layer):
    """Current out of the solver's nodes inside each tap square, in mA.

    A wire piece with one node in a square and the other outside carries the tap's current away,
    so the pieces across each square's edge add up to what that tap feeds. The shift solver holds
    the nodes on the edge at the supply as well, so a node counts as inside within a database unit,
    as in ir_shift.tcl."""
    def inside(node_layer, x, y, square):
        tap_x, tap_y, width = square
        reach = width / 2 + 0.001
        return node_layer == layer and abs(x - tap_x) <= reach and abs(y - tap_y) <= reach

    sums = [0.0] * len(squares)
    with open(need(path)) as file:
        rows = csv.reader(file)
        next(rows, None)
        for row in rows:
            layer0, x0, y0, layer1, x1, y1, current = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), \
                float(row[5]), float(row[6])
            for index, square in enumerate(squares):
                if inside(layer0, x0, y0, square) != inside(layer1, x1, y1, square):
                    sums[index] += abs(current)
    return [value * 1000 for value in sums]


def power_mw(build, level, workload):
    if workload == "workload":
        text = open(need(f"{build}/signoff/{level}/ir/VDD.log")).read()
        match = re.search(r"Total power\s*:\s*(\S+) W", text)
        return float(match.group(1)) * 1000 if match else None
    text = open(need(f"{build}/ir_shift/{level}.rpt")).read()
    match = re.search(r"^total_mw (\S+)", text, flags=re.M)
    return float(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--level", default="esker_vpu")
    parser.add_argument("--layer", default="TopMetal2")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()
    build, level = options.build, options.level

    try:
        rows = []
        totals = []
        for rail in ("VDD", "VSS"):
            squares = read_squares(f"{build}/ir_shift/{level}.{rail}.vsrc", rail)
            workload = tap_currents(f"{build}/signoff/{level}/ir/{rail}.current.csv", squares, options.layer)
            shift = tap_currents(f"{build}/ir_shift/{level}.{rail}.current.csv", squares, options.layer)
            middle = (max(square[1] for square in squares) + min(square[1] for square in squares)) / 2
            for (x, y, width), at_workload, in_shift in zip(squares, workload, shift):
                edge = "north" if y > middle else "south"
                rows.append(f"{rail:<4} {edge:<6} {x:>8.2f} {y:>8.2f} {at_workload:>9.1f} {in_shift:>9.1f}")
            totals.append((rail, sum(workload), sum(shift)))
        expected = {workload: power_mw(build, level, workload) / options.supply for workload in ("workload", "shift")}
    except (Missing, OSError, ValueError, TypeError) as error:
        print(f"tap_currents {level}: {error}")
        return 2

    rule = "==== ====== ======== ======== ========= ========="
    with open(options.output, "w") as file:
        file.write(f"{rule}\nrail edge   x um     y um     workload  shift\n"
                   f"                                 mA        mA\n{rule}\n")
        file.write("\n".join(rows) + f"\n{rule}\n")
    print(open(options.output).read(), end="")
    for rail, at_workload, in_shift in totals:
        print(f"tap_currents {level} {rail}: taps feed {at_workload:.1f} mA at the workload and {in_shift:.1f} mA in shift;"
              f" the reports' power draws {expected['workload']:.1f} and {expected['shift']:.1f} mA")
    return 0


if __name__ == "__main__":
    sys.exit(main())
