#!/usr/bin/env python3
"""Share of the hold repair's buffers in the standard cell area of a flat netlist."""

import argparse
import re
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}


class CannotRun(Exception):
    pass


def read_liberty(path):
    """Area of each cell and whether it is a filler."""
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    heads = list(re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text))
    if not heads:
        raise CannotRun(f"{path}: no cells")
    cells = {}
    for head, following in zip(heads, heads[1:] + [None]):
        body = text[head.end():following.start() if following else len(text)]
        area = re.search(r"\barea\s*:\s*([0-9.]+)", body)
        if not area:
            raise CannotRun(f"{path}: no area for cell {head.group(1)}")
        cells[head.group(1)] = (float(area.group(1)), bool(re.search(r"\bis_filler_cell\s*:\s*true", body)))
    return cells


def read_instances(path, flat=True):
    """Instance name and cell of every instance of a netlist, which must have one module when flat."""
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    bodies = [body for body in text.split("endmodule") if body.strip()]
    if flat and len(bodies) != 1:
        raise CannotRun(f"{path}: {len(bodies)} modules, a flat netlist has one")
    instances = []
    for body in bodies:
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.split()[0] in KEYWORDS:
                continue
            match = re.match(r"(\S+)\s+(\\\S+|[\w$\[\]]+)\s*\(", statement)
            if not match:
                raise CannotRun(f"{path}: cannot read '{statement[:80]}'")
            instances.append((match.group(2).lstrip("\\"), match.group(1)))
    if not instances:
        raise CannotRun(f"{path}: no instances")
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the stage to check")
    parser.add_argument("--before", help="netlist from synthesis, which must hold no cell of the prefix")
    parser.add_argument("--cells", nargs="+", required=True, help="Liberty files of the standard cells")
    parser.add_argument("--macros", nargs="*", default=[], help="Liberty files of the macros")
    parser.add_argument("--prefix", default="hold")
    parser.add_argument("--limit", type=float, default=2.0, help="percent of the standard cell area")
    options = parser.parse_args()

    hold_name = re.compile(rf"(^|/){re.escape(options.prefix)}[0-9]+$")
    try:
        cells = {}
        for path in options.cells:
            cells.update(read_liberty(path))
        macros = set()
        for path in options.macros:
            macros |= set(read_liberty(path))
        instances = read_instances(options.netlist)
        earlier = []
        if options.before:
            earlier = [name for name, _ in read_instances(options.before, flat=False) if hold_name.search(name)]
        if earlier:
            raise CannotRun(f"{options.before} already holds {len(earlier)} cells named {options.prefix}N, "
                            "so the prefix does not single out the hold repair")
        unknown = sorted({cell for _, cell in instances if cell not in cells and cell not in macros})
        if unknown:
            raise CannotRun(f"cells in no library: {' '.join(unknown[:5])}")
    except CannotRun as error:
        print(f"check_hold_buffers {options.level}: cannot run: {error}")
        return 2

    # Spare cells and their ties are not the design's logic, so they count on neither side.
    total = 0.0
    hold = 0.0
    count = 0
    spares = 0
    for name, cell in instances:
        if cell in macros or cells[cell][1]:
            continue
        if name.startswith("spare_"):
            spares += 1
            continue
        total += cells[cell][0]
        if hold_name.search(name):
            hold += cells[cell][0]
            count += 1
    share = 100 * hold / total
    verdict = "pass" if share < options.limit else "FAIL"
    print(f"check_hold_buffers {options.level}: {count} hold buffers, {hold:.1f} um2 of {total:.1f} um2 "
          f"standard cell area in {options.netlist} ({spares} spare cells left out), {share:.2f}% against a limit of "
          f"{options.limit:g}%, {verdict}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
