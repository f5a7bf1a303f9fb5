#!/usr/bin/env python3
"""Cell counts of the lane, vpu_core and the top shell at each lane width."""

import argparse
import re
import sys
from pathlib import Path

GATE_CELL = re.compile(r"sg13g2_slgcp_\d+$")
REGISTER_CELL = re.compile(r"sg13g2_s?df\w*$")
BLOCK = re.compile(r"^=== (.+) ===$")
COUNT = re.compile(r"^\s*(\d+)\s+(?:[\d.]+\s+)?(\S+)$")
LISTED = re.compile(r"^\s*(\d+)\s+-\s+(.+)$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\($")
PIN = re.compile(r"^\s*\.(\\\S+|\w+)\s*\((.*)\),?$")


class CountError(Exception):
    pass


def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        raise CountError(f"{path}: {error.strerror}")


def read_blocks(path):
    """Each module's own cells by type, its total and its submodules."""
    blocks = {}
    module = None
    for line in read_text(path).splitlines():
        match = BLOCK.match(line)
        if match:
            module = match.group(1)
            blocks[module] = {"total": None, "types": {}, "submodules": {}}
            submodules = False
            continue
        if module is None:
            continue
        match = LISTED.match(line)
        if match:
            if match.group(2) == "submodules":
                submodules = True
            elif submodules:
                blocks[module]["submodules"][match.group(2)] = int(match.group(1))
            continue
        match = COUNT.match(line)
        if match:
            number, name = int(match.group(1)), match.group(2)
            if name == "cells":
                blocks[module]["total"] = number
            else:
                blocks[module]["types"][name] = number
    for module, block in blocks.items():
        if block["total"] is None:
            raise CountError(f"{path}: no cell total for module {module}")
        if sum(block["types"].values()) != block["total"]:
            raise CountError(f"{path}: the cell types of {module} do not add up to its total {block['total']}")
    if not blocks:
        raise CountError(f"{path}: no module")
    return blocks


def read_netlist(path):
    """Instances of each module as (cell type, pins), in order."""
    modules = {}
    current = None
    instance = None
    for line in read_text(path).splitlines():
        if line.startswith("module "):
            current = modules.setdefault(line.split()[1].split("(")[0], [])
            continue
        if line.startswith("endmodule"):
            current = None
            continue
        if current is None:
            continue
        if instance is None:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                instance = (match.group(1), {})
            continue
        match = PIN.match(line)
        if match:
            instance[1][match.group(1)] = match.group(2).strip()
        elif line.strip() == ");":
            current.append(instance)
            instance = None
        else:
            raise CountError(f"{path}: unparsed line in an instance: {line.strip()}")
    if not modules:
        raise CountError(f"{path}: no module")
    return modules


def gated_bits(modules):
    """Registers whose clock pin is driven by a clock gate of the same module."""
    bits = 0
    for instances in modules.values():
        gated = {pins["GCLK"] for cell, pins in instances if GATE_CELL.match(cell) and "GCLK" in pins}
        bits += sum(1 for cell, pins in instances if REGISTER_CELL.match(cell) and pins.get("CLK") in gated)
    return bits


def level_counts(folder, top, boxes):
    flat = read_blocks(folder / "cells.rpt")
    if top not in flat:
        raise CountError(f"{folder / 'cells.rpt'}: no module {top}")
    types = flat[top]["types"]
    by_module = read_blocks(folder / "cells_by_module.rpt")
    if top not in by_module:
        raise CountError(f"{folder / 'cells_by_module.rpt'}: no module {top}")
    box_cells = sum(number for name, number in types.items() if name in boxes)
    counts = {
        "cells": flat[top]["total"] - box_cells,
        "registers": sum(number for name, number in types.items() if REGISTER_CELL.match(name)),
        "gates": sum(number for name, number in types.items() if GATE_CELL.match(name)),
        "gated": gated_bits(read_netlist(folder / "synth.v")),
        "units": unit_counts(by_module, top),
    }
    hierarchy_total = module_total(by_module, top, {}) - box_cells
    if hierarchy_total != counts["cells"]:
        raise CountError(f"{folder}: {hierarchy_total} cells by module against {counts['cells']} flat")
    return counts


def module_total(blocks, module, totals):
    if module not in totals:
        if module not in blocks:
            raise CountError(f"no cell count for module {module}")
        block = blocks[module]
        nested = sum(number * module_total(blocks, name, totals) for name, number in block["submodules"].items())
        totals[module] = block["total"] - sum(block["types"].get(name, 0) for name in block["submodules"]) + nested
    return totals[module]


def unit_counts(blocks, top):
    """Cells of each unit below the top and of the parts within it, copies of one unit together."""
    units = {}
    totals = {}

    def add(label, name, number, parent):
        cells, copies, _ = units.get(label, (0, 0, parent))
        units[label] = (cells + number * module_total(blocks, name, totals), copies + number, parent)

    for name, number in blocks[top]["submodules"].items():
        unit = name.split("$")[0]
        add(unit, name, number, None)
        for part, count in blocks[name]["submodules"].items():
            add(f"{unit} / {part.split('$')[0]}", part, number * count, unit)
    own = module_total(blocks, top, totals) - sum(cells for cells, _, parent in units.values() if parent is None)
    units[f"{top} own logic"] = (own, 1, None)
    return units


def unit_order(units):
    """Units by size, each followed by its parts."""
    order = []
    for unit in sorted((unit for unit, value in units.items() if value[2] is None), key=lambda unit: -units[unit][0]):
        order.append(unit)
        order.extend(sorted((part for part, value in units.items() if value[2] == unit), key=lambda part: -units[part][0]))
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("root", type=Path, help="folder with one synthesis folder per width")
    parser.add_argument("--widths", nargs="+", required=True)
    parser.add_argument("--lane", default="vpu_lane")
    parser.add_argument("--core", default="vpu_core")
    parser.add_argument("--shell", default="esker_vpu")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--target", type=int, required=True)
    parser.add_argument("--units", type=Path, help="file for the counts by unit")
    args = parser.parse_args()

    boxes = {args.lane, args.core}
    levels = {}
    try:
        for width in args.widths:
            folder = args.root / width
            levels[width] = {
                "lane": level_counts(folder / args.lane, args.lane, boxes),
                "core": level_counts(folder / args.core, args.core, boxes),
                "shell": level_counts(folder / args.shell, args.shell, boxes),
            }
    except CountError as error:
        print(f"count_width: {error}", file=sys.stderr)
        return 1

    whole = {}
    for width, level in levels.items():
        whole[width] = {key: args.lanes * level["lane"][key] + level["core"][key] + level["shell"][key]
                        for key in ("cells", "registers", "gates", "gated")}

    items = (("cells", "cells"), ("registers", "registers"), ("gates", "clock gates"), ("gated", "gated bits"))
    rows = []
    for key, label in (("lane", f"{args.lane} (one)"), ("core", args.core), ("shell", f"{args.shell} shell")):
        for item, name in items:
            rows.append((f"{label} {name}", [levels[width][key][item] for width in args.widths]))
    for item, name in items:
        rows.append((f"whole design {name}", [whole[width][item] for width in args.widths]))
    rows.append((f"whole design against {args.target:,}", [whole[width]["cells"] - args.target for width in args.widths]))

    print("Cells as synthesis counts them, with buffers, ties, clock gates and SRAM macros, and without boxes.")
    print(f"The whole design is {args.lanes} lanes, {args.core} and the {args.shell} shell. Gated bits are the")
    print("registers clocked from a clock gate of their own module in the netlist.")
    print_table(["", *(f"LANE_WIDTH={width}" for width in args.widths)], rows)
    nearest = min(args.widths, key=lambda width: abs(whole[width]["cells"] - args.target))
    print(f"nearer {args.target:,} cells: LANE_WIDTH={nearest}")

    if args.units:
        lines = []
        for key, name in (("lane", args.lane), ("core", args.core)):
            names = unit_order(levels[args.widths[0]][key]["units"])
            names += [unit for width in args.widths for unit in unit_order(levels[width][key]["units"]) if unit not in names]
            unit_rows = []
            for unit in names:
                counts = [levels[width][key]["units"].get(unit) for width in args.widths]
                copies = {count[1] for count in counts if count}
                label = unit if copies == {1} else f"{unit} ({'/'.join(str(copy) for copy in sorted(copies))})"
                unit_rows.append((label, ["-" if count is None else count[0] for count in counts]))
            lines.append(f"{name} by unit")
            lines.extend(table_lines(["", *(f"LANE_WIDTH={width}" for width in args.widths)], unit_rows))
            lines.append("")
        args.units.write_text("\n".join(lines))
        print(f"counts by unit in {args.units}")
    return 0


def table_lines(header, rows):
    cells = [header] + [[label, *(f"{value:,}" if isinstance(value, int) else value for value in values)]
                        for label, values in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    lines = []
    for index, row in enumerate(cells):
        lines.append("  ".join([row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]))
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def print_table(header, rows):
    print("\n".join(table_lines(header, rows)))


if __name__ == "__main__":
    sys.exit(main())
