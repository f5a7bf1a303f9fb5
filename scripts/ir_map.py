#!/usr/bin/env python3
"""Map of the static IR drop of one level and workload, from the reports in a build folder, as SVG."""

import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys

WORKLOADS = {
    "workload": "chained load, vmacc.vx and store workload",
    "shift": "scan shift at the activity of the shift simulation",
}
RAMP = [(0.0, (255, 255, 204)), (0.25, (254, 217, 118)), (0.5, (253, 141, 60)), (0.75, (227, 26, 28)),
        (1.0, (128, 0, 38))]
FONT = 'font-family="DejaVu Sans"'


class Missing(Exception):
    pass


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Missing(f"missing or empty: {path}")
    return path


# Reports
def signoff_figures(build, level, rail):
    """Worst drop in V and %, supply and power from the sign-off IR log of one rail."""
    text = open(need(f"{build}/signoff/{level}/ir/{rail}.log")).read()
    fields = {}
    for key, pattern in (("drop", r"Worstcase IR drop\s*:\s*(\S+) V"), ("percent", r"Percentage drop\s*:\s*(\S+) %"),
                         ("power", r"Total power\s*:\s*(\S+) W")):
        match = re.search(pattern, text)
        if not match:
            raise Missing(f"{build}/signoff/{level}/ir/{rail}.log has no line for {key}")
        fields[key] = float(match.group(1))
    return {"drop": fields["drop"], "percent": fields["percent"], "power_mw": fields["power"] * 1000}


def shift_figures(build, level, rail):
    """The same from the shift IR report, with its supply taps."""
    path = need(f"{build}/ir_shift/{level}.rpt")
    text = open(path).read()
    if not re.search(r"^end$", text, flags=re.M):
        raise Missing(f"{path} did not finish")
    drop = re.search(rf"^drop {rail} (\S+) V (\S+) %", text, flags=re.M)
    power = re.search(r"^total_mw (\S+)", text, flags=re.M)
    if not drop or not power:
        raise Missing(f"{path} has no drop of {rail} or no total power")
    taps = []
    sources = re.search(rf"^sources {rail} taps \d+: (.*)$", text, flags=re.M)
    if sources:
        taps = [(float(x), float(y)) for x, y in re.findall(r"TopMetal\d ([\d.]+) ([\d.]+)", sources.group(1))]
    activity = re.search(r"^activity (\S+) scope \S+ from (\S+) to (\S+) ns", text, flags=re.M)
    window = f"{activity.group(1)} from {activity.group(2)} to {activity.group(3)} ns" if activity else "not named"
    return {"drop": float(drop.group(1)), "percent": float(drop.group(2)), "power_mw": float(power.group(1)),
            "taps": taps, "activity": window}


def voltages(path, rail, supply, skipped):
    """Drop at every cell pin of a solver's voltage file, and its worst pin."""
    points = []
    worst = None
    with open(need(path)) as file:
        for row in csv.DictReader(file):
            # A hardened block has one entry at its middle, which is no place on the map
            if row["Instance"] in skipped:
                continue
            x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            drop = supply - volts if rail == "VDD" else volts
            points.append((x, y, drop))
            # Fillers sit on the same rails as their neighbours, so a cell is named where both share the worst drop
            if worst is None or drop > worst[2] or (drop == worst[2] and worst[3].startswith("FILLER")):
                worst = (x, y, drop, row["Instance"])
    if not points:
        raise Missing(f"{path} holds no voltages")
    return points, worst


def read_taps(path, rail):
    if not os.path.isfile(path):
        return []
    taps = []
    for line in open(path):
        fields = line.split()
        if len(fields) == 4 and fields[0] == rail:
            taps.append((float(fields[2]), float(fields[3])))
    return taps


# Outline of the level
def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(need(path)).read(), re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def outline(def_path, sizes):
    """Die, regions and the blocks and macros that the LEF files size, in um."""
    die = None
    regions = []
    blocks = []
    units = 1000.0
    section = None
    with open(need(def_path)) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "UNITS":
                units = float(fields[3])
            elif fields[0] == "DIEAREA":
                die = tuple(float(value) / units for value in re.findall(r"-?\d+", line)[:4])
            elif fields[0] in ("REGIONS", "COMPONENTS"):
                section = fields[0]
            elif fields[0] == "END" and fields[1] == "COMPONENTS":
                break
            elif fields[0] == "END":
                section = None
            elif section == "REGIONS":
                match = re.match(r"\s*- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    regions.append((match.group(1),) + tuple(float(value) / units for value in match.groups()[1:]))
            elif section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and match.group(2) in sizes:
                    width, height = sizes[match.group(2)]
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = float(match.group(3)) / units, float(match.group(4)) / units
                    blocks.append((match.group(1), match.group(2), x, y, x + width, y + height))
    if die is None:
        raise Missing(f"{def_path} has no DIEAREA")
    return die, regions, blocks


# Provenance
def commit_of(build, level, given):
    """The commit of the run, as given or recorded in the build, else the commits whose design inputs match."""
    if given:
        return given
    if os.path.isfile(f"{build}/commit"):
        return open(f"{build}/commit").read().split()[0][:12]
    report = f"{build}/signoff/{level}/report.json"
    if not os.path.isfile(report):
        return "not recorded"
    inputs = {path: digest for path, digest in json.load(open(report)).get("inputs", {}).items()
              if not path.startswith("build/")}
    try:
        commits = subprocess.run(["git", "rev-list", "--first-parent", "HEAD"], capture_output=True, text=True,
                                 check=True).stdout.split()
    except (OSError, subprocess.CalledProcessError):
        return "not recorded"
    digests = {}
    matching = []
    for commit in commits:
        listing = subprocess.run(["git", "ls-tree", "-r", commit, "--", *inputs], capture_output=True, text=True).stdout
        blobs = {line.split("\t", 1)[1]: line.split()[2] for line in listing.splitlines()}
        if set(blobs) != set(inputs):
            continue
        same = True
        for path, blob in blobs.items():
            if blob not in digests:
                content = subprocess.run(["git", "cat-file", "blob", blob], capture_output=True).stdout
                digests[blob] = hashlib.sha256(content).hexdigest()
            if digests[blob] != inputs[path]:
                same = False
                break
        if same:
            matching.append(commit[:7])
        elif matching:
            break
    if not matching:
        return "not recorded in the build, and no commit holds the design inputs of the sign-off run"
    if len(matching) == 1:
        return f"not recorded in the build; the sign-off run's design inputs are those of {matching[0]}"
    return f"not recorded in the build; the sign-off run's design inputs are those of {matching[-1]} to {matching[0]}"


def same_layout(build, level):
    report = f"{build}/signoff/{level}/report.json"
    layout = f"{build}/{level}/6_final.def"
    if not os.path.isfile(report) or not os.path.isfile(layout):
        return None
    recorded = json.load(open(report)).get("inputs", {}).get(f"build/{level}/6_final.def")
    digest = hashlib.sha256()
    with open(layout, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 20), b""):
            digest.update(chunk)
    return recorded == digest.hexdigest()


# Drawing
def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return "#%02x%02x%02x" % tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return "#%02x%02x%02x" % RAMP[-1][1]


def frame(x, y, width, height, stroke, size=1.0, dash=""):
    """A box as four separate strokes, because the SVG renderer of ImageMagick strokes no closed shape."""
    dashes = f' stroke-dasharray="{dash}"' if dash else ""
    return (f'<path d="M {x:.1f} {y:.1f} h {width:.1f} M {x + width:.1f} {y:.1f} v {height:.1f} '
            f'M {x:.1f} {y + height:.1f} h {width:.1f} M {x:.1f} {y:.1f} v {height:.1f}" stroke="{stroke}" '
            f'stroke-width="{size}"{dashes}/>')


def escape(text):
    return text.replace("&", "&amp;").replace("<", "&lt;").replace(">", "&gt;")


def panel(shapes, points, worst, figures, rail, supply, die, regions, blocks, scale, left, top, width, bins):
    """One rail's map in the box at left, top, width pixels wide."""
    x0, y0, x1, y1 = die
    low, high = scale
    scale = width / (x1 - x0)
    height = (y1 - y0) * scale
    columns = bins
    rows = max(1, round(bins * (y1 - y0) / (x1 - x0)))
    grid = {}
    for x, y, drop in points:
        key = (min(columns - 1, int((x - x0) / (x1 - x0) * columns)), min(rows - 1, int((y - y0) / (y1 - y0) * rows)))
        if drop > grid.get(key, -1.0):
            grid[key] = drop

    def px(x):
        return left + (x - x0) * scale

    def py(y):
        return top + height - (y - y0) * scale

    shapes.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{width:.1f}" height="{height:.1f}" fill="#eeeeee"/>')
    cell_width, cell_height = width / columns, height / rows
    for row in range(rows):
        run_start, run_colour = None, None
        for column in range(columns + 1):
            value = grid.get((column, row)) if column < columns else None
            shade = colour(round((value - low) / (high - low or 1) * 24) / 24) if value is not None else None
            if shade != run_colour:
                if run_colour is not None:
                    shapes.append(f'<rect x="{left + run_start * cell_width:.1f}" '
                                  f'y="{top + height - (row + 1) * cell_height:.1f}" '
                                  f'width="{(column - run_start) * cell_width + 0.4:.1f}" height="{cell_height + 0.4:.1f}" '
                                  f'fill="{run_colour}"/>')
                run_start, run_colour = column, shade
    for name, bx0, by0, bx1, by1 in regions:
        shapes.append(frame(px(bx0), py(by1), (bx1 - bx0) * scale, (by1 - by0) * scale, "#555555", 1.0, "4,3"))
    for name, master, bx0, by0, bx1, by1 in blocks:
        shapes.append(frame(px(bx0), py(by1), (bx1 - bx0) * scale, (by1 - by0) * scale, "#333333"))
        if master.startswith("vpu_"):
            shapes.append(f'<text x="{(px(bx0) + px(bx1)) / 2:.1f}" y="{(py(by0) + py(by1)) / 2 + 4:.1f}" '
                          f'{FONT} font-size="11" fill="#555555" text-anchor="middle">{escape(name)}</text>')
    shapes.append(frame(left, top, width, height, "black"))
    for x, y in figures.get("taps", []):
        shapes.append(f'<rect x="{px(x) - 4:.1f}" y="{py(y) - 4:.1f}" width="8" height="8" fill="#1f78b4" stroke="white"/>')

    x, y, drop, instance = worst
    for stroke, size in (("white", 5), ("#000000", 2.5)):
        shapes.append(frame(px(x) - 10, py(y) - 10, 20, 20, stroke, size))
        shapes.append(f'<path d="M {px(x) - 20:.1f} {py(y):.1f} h 40 M {px(x):.1f} {py(y) - 20:.1f} v 40" '
                      f'stroke="{stroke}" stroke-width="{size - 1}"/>')
    labels = (f"{rail}: {figures['percent']:.3g}% in the report",
              f"worst cell pin {drop * 1000:.2f} mV ({drop / supply * 100:.3g}%) at "
              f"{instance.replace(chr(92), '')} ({x:.1f}, {y:.1f}) um")
    for index, label in enumerate(labels):
        shapes.append(f'<text x="{left:.1f}" y="{top - 22 + index * 16:.1f}" {FONT} font-size="{13 - index}">'
                      f'{escape(label)}</text>')
    return height


def draw(options):
    level, workload, build = options.level, options.workload, options.build
    rails = ("VDD", "VSS")
    figures = {}
    files = {}
    for rail in rails:
        if workload == "workload":
            figures[rail] = signoff_figures(build, level, rail)
            figures[rail]["taps"] = read_taps(f"{build}/{level}/supply_taps.txt", rail)
            files[rail] = f"signoff/{level}/ir/{rail}.voltage.csv"
        else:
            figures[rail] = shift_figures(build, level, rail)
            files[rail] = f"ir_shift/{level}.{rail}.voltage.csv"
    die, regions, blocks = outline(f"{build}/{level}/6_final.def", lef_sizes(options.lef))
    maps = {rail: voltages(f"{build}/{files[rail]}", rail, options.supply, {block[0] for block in blocks})
            for rail in rails}

    if workload == "workload":
        source = f"signoff/{level}/ir/VDD.log and VSS.log, with their voltage files"
    else:
        source = f"ir_shift/{level}.rpt, with its voltage files"
    layout = same_layout(build, level)
    layout_note = {True: "the DEF that sign-off judged", False: "not the DEF that sign-off judged",
                   None: "no sign-off record to compare"}[layout]
    scale = (min(min(point[2] for point in maps[rail][0]) for rail in rails), max(maps[rail][1][2] for rail in rails))

    stacked = (die[2] - die[0]) / (die[3] - die[1]) > 2
    width = options.width if stacked else (options.width - 40) / 2
    panel_height = (die[3] - die[1]) * width / (die[2] - die[0])
    header = 105
    shapes = []
    if stacked:
        for index, rail in enumerate(rails):
            panel(shapes, *maps[rail], figures[rail], rail, options.supply, die, regions, blocks, scale, 20,
                  header + 38 + index * (panel_height + 46), width - 40, options.bins)
        body = 2 * panel_height + 46
    else:
        for index, rail in enumerate(rails):
            panel(shapes, *maps[rail], figures[rail], rail, options.supply, die, regions, blocks, scale, 20 + index * (width + 20),
                  header + 38, width - 20, options.bins)
        body = panel_height
    total_height = header + 38 + body + 70

    lines = [
        (f"{level}: static IR drop, {WORKLOADS[workload]}{', ' + options.run if options.run else ''}", 17),
        (f"source: {source}, in the build folder", 12),
        (f"supply {options.supply:g} V, power {figures['VDD']['power_mw']:.1f} mW"
         + (f", activity {figures['VDD']['activity']}" if workload == "shift" else ""), 12),
        (f"layout: {level}/6_final.def of the build folder, {layout_note}", 12),
        (f"commit: {commit_of(build, level, options.commit)}", 12),
    ]
    text = []
    for index, (line, size) in enumerate(lines):
        text.append(f'<text x="20" y="{24 + index * 19}" {FONT} font-size="{size}">{escape(line)}</text>')

    legend_top = header + 38 + body + 24
    steps = 48
    for step in range(steps):
        text.append(f'<rect x="{20 + step * 6}" y="{legend_top}" width="6.4" height="14" fill="{colour(step / (steps - 1))}"/>')
    text.append(frame(20, legend_top, steps * 6, 14, "black"))
    for anchor, x, value in (("start", 20, scale[0]), ("end", 20 + steps * 6, scale[1])):
        text.append(f'<text x="{x}" y="{legend_top + 30}" {FONT} font-size="11" text-anchor="{anchor}">'
                    f'{value * 1000:.2f} mV ({value / options.supply * 100:.3g}%)</text>')
    key = "worst drop of a cell pin in each bin, both rails on one scale; box: worst pin"
    if any(figures[rail].get("taps") for rail in rails):
        key += "; squares: supply taps"
    if regions:
        key += "; dashed: regions"
    text.append(f'<text x="{40 + steps * 6}" y="{legend_top + 11}" {FONT} font-size="11">{escape(key)}</text>')

    with open(options.output, "w") as file:
        file.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{options.width}" height="{total_height:.0f}">\n')
        file.write(f'<rect width="{options.width}" height="{total_height:.0f}" fill="white"/>\n')
        file.write("\n".join(shapes + text) + "\n</svg>\n")
    for rail in rails:
        x, y, drop, instance = maps[rail][1]
        print(f"ir_map {level} {workload} {rail}: worst {drop * 1000:.2f} mV ({drop / options.supply * 100:.3g}%) "
              f"at {instance} ({x:.1f}, {y:.1f}), {figures[rail]['percent']:.3g}% in the report")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder of the run")
    parser.add_argument("--level", required=True)
    parser.add_argument("--workload", required=True, choices=sorted(WORKLOADS))
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files that size the blocks and macros")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--commit", default="", help="commit of the run, where the build does not record it")
    parser.add_argument("--run", default="", help="name of the run, for the title")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--bins", type=int, default=150, help="bins across the die")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()
    try:
        draw(options)
    except Missing as missing:
        print(f"ir_map {options.level} {options.workload}: {missing}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
