#!/usr/bin/env python3
"""Compare the floorplan of a final DEF with a release's: outline, rows, tracks, regions, blockages,
pins, macros and the power grid."""

import argparse
import re
import sys


class CannotRun(Exception):
    pass


def read_def(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    if not re.search(r"^DESIGN \S+ ;", text, re.M):
        raise CannotRun(f"{path}: not a DEF")
    return text


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.M | re.S)
    return match.group(1) if match else None


def lines(text, pattern):
    return [line for line in text.splitlines() if re.match(pattern, line)]


def macros(text, path):
    body = section(text, "COMPONENTS", path)
    if body is None:
        raise CannotRun(f"{path}: no COMPONENTS")
    placed = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", body, re.M | re.S):
        name, master, rest = match.groups()
        if master.startswith("sg13g2_"):
            continue
        place = re.search(r"\+ (FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        placed.append(f"{name} {master} " + (" ".join(place.groups()) if place else "unplaced"))
    return sorted(placed)


def items(text, path):
    found = {
        "outline": lines(text, r"^(DIEAREA|UNITS) "),
        "rows": lines(text, r"^ROW "),
        "tracks": lines(text, r"^TRACKS "),
        "macros": macros(text, path),
    }
    for name, key in (("regions", "REGIONS"), ("blockages", "BLOCKAGES"), ("pins", "PINS"),
                      ("power grid", "SPECIALNETS")):
        body = section(text, key, path)
        found[name] = body.splitlines() if body is not None else None
    # A pin placed from a release's list is FIXED, where the pin placer leaves it PLACED.
    if found["pins"] is not None:
        found["pins"] = [re.sub(r"\+ (PLACED|FIXED) \(", "+ PLACED-OR-FIXED (", line) for line in found["pins"]]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("reference", help="the release's final DEF")
    parser.add_argument("new", help="the final DEF to compare")
    args = parser.parse_args()

    try:
        reference = items(read_def(args.reference), args.reference)
        new = items(read_def(args.new), args.new)
    except CannotRun as error:
        print(f"compare_floorplan {args.level}: cannot run, {error}")
        return 2

    differ = 0
    for name in reference:
        old, now = reference[name], new[name]
        if old is None and now is None:
            print(f"compare_floorplan {args.level}: {name} in neither")
            continue
        if old is None or now is None:
            print(f"compare_floorplan {args.level}: {name} missing from "
                  f"{args.reference if old is None else args.new}")
            differ += 1
            continue
        if not old and name in ("outline", "rows", "pins", "power grid"):
            print(f"compare_floorplan {args.level}: {name} empty in {args.reference}")
            differ += 1
            continue
        if old == now:
            print(f"compare_floorplan {args.level}: {name} equal ({len(old)} lines)")
            continue
        differ += 1
        first = next((i for i, (a, b) in enumerate(zip(old, now)) if a != b), min(len(old), len(now)))
        print(f"compare_floorplan {args.level}: {name} DIFFER ({len(old)} and {len(now)} lines), first at line {first + 1}")
        print(f"    release: {old[first] if first < len(old) else '(end)'}")
        print(f"    new:     {now[first] if first < len(now) else '(end)'}")
    print(f"compare_floorplan {args.level}: {len(reference) - differ} of {len(reference)} items equal")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
