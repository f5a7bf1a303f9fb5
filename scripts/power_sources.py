#!/usr/bin/env python3
"""Power sources of a sign-off configuration from the tap points that the power grid script writes."""

import argparse
import re
import sys

SOURCES = re.compile(r"^\[power\]\n(?:.+\n)*", re.MULTILINE)


def read_taps(path):
    """Points of each rail, grouped by tap in the order of the file."""
    rails = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: expected 'NET LAYER X Y TAP', got '{line.strip()}'")
            net, layer, x, y, tap = fields
            rails.setdefault(net, {}).setdefault(tap, []).append((layer, float(x), float(y)))
    if not rails:
        raise ValueError(f"{path}: no tap points")
    return rails


def power_table(rails):
    lines = ["[power]"]
    for net, taps in rails.items():
        lines.append(f"sources.{net} = [")
        for tap, points in taps.items():
            lines.append(f"    # {tap}" if len(points) == 1 else f"    # {tap}, {len(points)} points")
            for layer, x, y in points:
                lines.append(f'    ["{layer}", {x:.3f}, {y:.3f}],')
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("taps", help="supply_taps.txt of the level")
    parser.add_argument("config", help="sign-off configuration whose [power] table is written")
    parser.add_argument("--check", action="store_true", help="only compare, and fail where they differ")
    args = parser.parse_args()

    try:
        table = power_table(read_taps(args.taps))
        with open(args.config) as file:
            text = file.read()
    except (OSError, ValueError) as error:
        print(f"power_sources: {error}")
        return 1
    match = SOURCES.search(text)
    if not match:
        print(f"power_sources: {args.config} has no [power] table")
        return 1

    if match.group(0) == table:
        print(f"power_sources: {args.config} takes the taps of {args.taps}")
        return 0
    if args.check:
        print(f"power_sources: {args.config} does not take the taps of {args.taps}; run without --check to write them")
        return 1
    with open(args.config, "w") as file:
        file.write(text[: match.start()] + table + text[match.end():])
    print(f"power_sources: wrote the taps of {args.taps} into {args.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
