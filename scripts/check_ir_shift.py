#!/usr/bin/env python3
"""Static IR drop of scan shift, the lane's and the top's added per rail, against the limit, and the
top's tap currents against its power."""

import argparse
import re
import sys

RAILS = ("VDD", "VSS")
NUMBER = r"[0-9.]+(?:[eE][-+]?[0-9]+)?"
LINE_FORMS = {
    "level": re.compile(r"level (\S+)$"),
    "corner": re.compile(rf"corner (\S+) supply ({NUMBER})$"),
    "drop": re.compile(rf"drop (\S+) ({NUMBER}) V ({NUMBER}) % at (.+)$"),
    "total_mw": re.compile(rf"total_mw ({NUMBER})$"),
    "feed": re.compile(rf"feed (\S+) ({NUMBER}) mA from ([0-9]+) taps$"),
}


class CannotRun(Exception):
    pass


def read_report(path):
    """Level name, supply, the worst drop in volts of each rail, total power and tap currents."""
    try:
        with open(path) as file:
            lines = [line.strip() for line in file if line.strip()]
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    if not lines or lines[-1] != "end":
        raise CannotRun(f"{path}: the analysis did not finish")
    level = supply = total_mw = None
    drops = {}
    feeds = {}
    for line in lines:
        kind = line.split()[0]
        if kind not in LINE_FORMS:
            continue
        match = LINE_FORMS[kind].match(line)
        if not match:
            raise CannotRun(f"{path}: cannot read '{line}'")
        if kind == "level":
            level = match.group(1)
        elif kind == "corner":
            supply = float(match.group(2))
        elif kind == "total_mw":
            total_mw = float(match.group(1))
        elif kind == "feed":
            feeds[match.group(1)] = (float(match.group(2)), int(match.group(3)))
        else:
            drops[match.group(1)] = (float(match.group(2)), match.group(4))
    if level is None or not supply:
        raise CannotRun(f"{path}: no level or supply")
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise CannotRun(f"{path}: no drop for {', '.join(missing)}")
    return level, supply, drops, total_mw, feeds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", required=True, help="report of the lane level")
    parser.add_argument("--top", required=True, help="report of the top level")
    parser.add_argument("--limit", type=float, default=2.0, help="limit on the sum in percent of the supply")
    parser.add_argument("--feed-tolerance", type=float, default=0.1,
                        help="largest difference in percent between the top's tap currents and its power over the supply")
    args = parser.parse_args()

    try:
        lane_level, lane_supply, lane_drops, _, _ = read_report(args.lane)
        top_level, top_supply, top_drops, top_mw, top_feeds = read_report(args.top)
        if lane_level == top_level:
            raise CannotRun(f"both reports are of {lane_level}")
        if abs(lane_supply - top_supply) > 1e-6:
            raise CannotRun(f"supplies differ, {lane_supply} V at {lane_level} and {top_supply} V at {top_level}")
        if not top_mw:
            raise CannotRun(f"{args.top}: no total_mw")
        missing = [rail for rail in RAILS if rail not in top_feeds]
        if missing:
            raise CannotRun(f"{args.top}: no tap current for {', '.join(missing)}")
    except CannotRun as error:
        print(f"check_ir_shift: cannot run, {error}")
        return 2

    failed = False
    for rail in RAILS:
        lane_volts, lane_place = lane_drops[rail]
        top_volts, top_place = top_drops[rail]
        total = 100.0 * (lane_volts + top_volts) / lane_supply
        verdict = "pass" if total <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"check_ir_shift {rail}: {lane_level} {1000 * lane_volts:.2f} mV "
              f"({100 * lane_volts / lane_supply:.3f}%) + {top_level} {1000 * top_volts:.2f} mV "
              f"({100 * top_volts / lane_supply:.3f}%) = {total:.3f}% of {lane_supply:g} V, "
              f"limit {args.limit:g}%: {verdict}")
        print(f"check_ir_shift {rail}: worst at {lane_place} in {lane_level} and {top_place} in {top_level}")

    # Tap currents
    # Each rail's taps must feed what the top and its blocks draw. A shortfall means that part of
    # the load never reached the solver, or that the tap squares miss some of their nodes.
    drawn = top_mw / top_supply
    for rail in RAILS:
        fed, taps = top_feeds[rail]
        off = 100.0 * (fed - drawn) / drawn
        verdict = "pass" if abs(off) <= args.feed_tolerance else "FAIL"
        failed |= verdict == "FAIL"
        print(f"check_ir_shift {rail} taps: {taps} taps of {top_level} feed {fed:.3f} mA, {top_mw:.3f} mW draws "
              f"{drawn:.3f} mA at {top_supply:g} V, {off:+.3f}%, tolerance {args.feed_tolerance:g}%: {verdict}")
    print(f"check_ir_shift: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
