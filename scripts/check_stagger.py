#!/usr/bin/env python3
"""Shift stagger of rising and falling edges, clock fall, tester windows, capture alignment and scan_en arrivals of the
five scan groups."""

import argparse
import re
import sys

CORNERS = ("slow", "typ", "fast")
GROUPS = ("top", "lane0", "lane1", "lane2", "lane3")

MIN_GAP = 2.0

# The capture limit is the sign-off bound on port registers around their clock's mean with blocks.
# A group left on a tap of the delay line would be 2.4 ns or more away.
ALIGN_LIMIT = 0.5


class CannotRun(Exception):
    pass


NUMBER = r"-?[0-9.]+"
LINE_FORMS = {
    "arrival": re.compile(rf"arrival (\S+) (\S+) (\d+) ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) (\S+) (\S+)$"),
    "pad": re.compile(rf"pad (\S+) ({NUMBER}) ({NUMBER})$"),
    "slot": re.compile(r"slot (\S+) (\S+) (\d+)$"),
    "unclocked": re.compile(r"unclocked (\S+) (\d+)$"),
    "pin": re.compile(rf"pin (\S+) (\S+) (\S+) ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})$"),
    "pads": re.compile(r"pads (\d+) (\d+)$"),
    "to_lane": re.compile(rf"to_lane (\S+) (\S+) (\S+) (\S+) ({NUMBER}) ({NUMBER})$"),
    "from_lane": re.compile(rf"from_lane (\S+) (\S+) (\S+) (\S+) ({NUMBER}) ({NUMBER})$"),
    "input": re.compile(rf"input (\S+) (\S+) (\S+) ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})$"),
    "output": re.compile(rf"output (\S+) (\S+) (\S+) ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})$"),
    "gate": re.compile(rf"gate (\S+) (\S+) (\d+) ({NUMBER}) ({NUMBER}) (\S+)$"),
    "enable": re.compile(rf"enable (\S+) (flop|gate) (\d+) ({NUMBER}) ({NUMBER}) (\S+) (\S+)$"),
    "enable_pin": re.compile(rf"enable_pin (\S+) (\S+) ({NUMBER}) ({NUMBER})$"),
    "enable_tied": re.compile(r"enable_tied (\d+)$"),
    "enable_unreached": re.compile(r"enable_unreached (\S+) (\d+)$"),
    "period": re.compile(rf"period ({NUMBER})$"),
    "level": re.compile(r"level (\S+) mode (\S+) database (\S+) parasitics (\S+)$"),
}


def read_figures(path, level, mode):
    try:
        with open(path) as file:
            lines = [line.strip() for line in file if line.strip()]
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    if not lines or lines[-1] != "end":
        raise CannotRun(f"{path}: the measurement did not finish")
    figures = {key: [] for key in LINE_FORMS}
    for number, line in enumerate(lines[:-1], 1):
        kind = line.split()[0]
        match = LINE_FORMS[kind].match(line) if kind in LINE_FORMS else None
        if not match:
            raise CannotRun(f"{path}:{number}: cannot read '{line}'")
        figures[kind].append(match.groups())
    if not figures["level"] or figures["level"][0][:2] != (level, mode):
        raise CannotRun(f"{path}: not the {mode} figures of {level}")
    if len(figures["period"]) != 1:
        raise CannotRun(f"{path}: no clock period")
    figures["source"] = figures["level"][0][2:]
    figures["period"] = float(figures["period"][0][0])
    for corner, count in figures["unclocked"]:
        if int(count):
            raise CannotRun(f"{path}: {count} flops without a rising scan clock at the {corner} corner")
    if sorted(corner for corner, _ in figures["unclocked"]) != sorted(CORNERS):
        raise CannotRun(f"{path}: arrivals missing for some corners")
    return figures


def group_of_clock(clock):
    if clock == "scan_clk_top":
        return "top"
    match = re.fullmatch(r"scan_clk_(lane[0-3])", clock)
    return match.group(1) if match else None


def group_arrivals(top, lane):
    """Per corner and group: flop count, earliest early and latest late rise, mean rise, and earliest early and
    latest late fall. Rises count from the pad's rising edge and falls from its falling edge."""
    arrivals = {}
    lane_flops = {corner: None for corner in CORNERS}
    for corner, clock, count, early, late, mean, fall_early, fall_late, _, _ in lane["arrival"]:
        if clock != "clk":
            raise CannotRun(f"lane flops on a clock other than clk ({clock})")
        lane_flops[corner] = (int(count), float(early), float(late), float(mean), float(fall_early), float(fall_late))
    for corner, clock, count, early, late, mean, fall_early, fall_late, _, _ in top["arrival"]:
        group = group_of_clock(clock)
        if group is None:
            if clock == "scan_clk":
                continue
            raise CannotRun(f"top flops on clock {clock}, which belongs to no scan group")
        arrivals[corner, group] = (int(count), float(early), float(late), float(mean), float(fall_early),
                                   float(fall_late))
    for corner, instance, clock, rise_early, rise_late, fall_early, fall_late in top["pin"]:
        group = group_of_clock(clock)
        if group is None or instance != "u_" + group:
            raise CannotRun(f"{instance}/clk is on clock {clock}")
        if lane_flops[corner] is None:
            raise CannotRun(f"no lane arrivals at the {corner} corner")
        count, early, late, mean, inner_fall_early, inner_fall_late = lane_flops[corner]
        inside = (count, float(rise_early) + early, float(rise_late) + late,
                  (float(rise_early) + float(rise_late)) / 2 + mean,
                  float(fall_early) + inner_fall_early, float(fall_late) + inner_fall_late)
        if (corner, group) in arrivals:
            own = arrivals[corner, group]
            total = own[0] + inside[0]
            inside = (total, min(own[1], inside[1]), max(own[2], inside[2]),
                      (own[0] * own[3] + inside[0] * inside[3]) / total, min(own[4], inside[4]),
                      max(own[5], inside[5]))
        arrivals[corner, group] = inside
    for corner in CORNERS:
        for group in GROUPS:
            if (corner, group) not in arrivals:
                raise CannotRun(f"no clock arrivals of group {group} at the {corner} corner")
    return arrivals


def gate_clocks(top, lane):
    """Per corner and group: earliest early rise at the clock pins of the clock gates, from the pad's rising edge"""
    lane_gates = {}
    for corner, clock, _, early, _, _ in lane["gate"]:
        if clock != "clk":
            raise CannotRun(f"lane clock gates on a clock other than clk ({clock})")
        lane_gates[corner] = float(early)
    gates = {}
    for corner, clock, _, early, _, _ in top["gate"]:
        group = group_of_clock(clock)
        if group is None:
            raise CannotRun(f"top clock gates on clock {clock}, which belongs to no scan group")
        gates[corner, group] = float(early)
    for corner, instance, _, rise_early, _, _, _ in top["pin"]:
        if corner not in lane_gates:
            raise CannotRun(f"no lane clock gate arrivals at the {corner} corner")
        gates[corner, instance.removeprefix("u_")] = float(rise_early) + lane_gates[corner]
    for corner in CORNERS:
        for group in GROUPS:
            if (corner, group) not in gates:
                raise CannotRun(f"no clock gate arrivals of group {group} at the {corner} corner")
    return gates


def enable_arrivals(top, lane):
    """Per corner and group: SCE pins and the earliest early and latest late arrival of a scan_en change there,
    from the change at the top's port. A lane's pins add the lane's own arrivals to those at its scan_en pin."""
    def level_arrivals(figures, name):
        if len(figures["enable_tied"]) != 1:
            raise CannotRun(f"no count of the tied scan enables of {name}")
        unreached = {corner: int(count) for corner, count in figures["enable_unreached"]}
        if sorted(unreached) != sorted(CORNERS):
            raise CannotRun(f"scan_en arrivals of {name} missing for some corners")
        for corner, count in unreached.items():
            if count:
                raise CannotRun(f"scan_en does not reach {count} SCE pins of {name} at the {corner} corner")
        arrivals = {}
        for corner, kind, count, early, late, _, _ in figures["enable"]:
            arrivals[corner, kind] = (int(count), float(early), float(late))
        for corner in CORNERS:
            for kind in ("flop", "gate"):
                if (corner, kind) not in arrivals:
                    raise CannotRun(f"no scan_en arrivals at the {kind} SCE pins of {name} at the {corner} corner")
        inside = {}
        for corner in CORNERS:
            flop, gate = arrivals[corner, "flop"], arrivals[corner, "gate"]
            inside[corner] = (flop[0] + gate[0], min(flop[1], gate[1]), max(flop[2], gate[2]))
        if len({pins for pins, _, _ in inside.values()}) != 1:
            raise CannotRun(f"scan_en reaches a different number of SCE pins of {name} at each corner")
        return inside

    own = level_arrivals(top, "the top")
    inner = level_arrivals(lane, "the lane")
    arrivals = {(corner, "top"): own[corner] for corner in CORNERS}
    for corner, instance, early, late in top["enable_pin"]:
        if instance.removeprefix("u_") not in GROUPS[1:]:
            raise CannotRun(f"scan_en arrival at {instance}, which is no lane")
        pins, inner_early, inner_late = inner[corner]
        arrivals[corner, instance.removeprefix("u_")] = (pins, float(early) + inner_early, float(late) + inner_late)
    for corner in CORNERS:
        for group in GROUPS:
            if (corner, group) not in arrivals:
                raise CannotRun(f"no scan_en arrival at the pins of group {group} at the {corner} corner")
    return arrivals


def read_slots(top):
    """Slot letter and delay cells of each group, and the slots in pulse order. The slot counter starts at slot A
    when scan_en rises and takes the slots in the order of their letters."""
    slots = {}
    for clock, gate, cells in top["slot"]:
        group = group_of_clock(clock)
        match = re.search(r"u_gate_slot_([a-z])/", gate)
        if group is None or not match:
            raise CannotRun(f"cannot tell the slot of {clock} from gate {gate}")
        slots[group] = (match.group(1).upper(), int(cells))
    missing = [group for group in GROUPS if group not in slots]
    if missing:
        raise CannotRun(f"no slot gate found for {', '.join(missing)}")
    return slots, sorted({letter for letter, _ in slots.values()})


def pad_high(top):
    high = {}
    for corner, rise, fall in top["pad"]:
        high[corner] = float(fall) - float(rise)
    if sorted(high) != sorted(CORNERS):
        raise CannotRun("pad edges missing for some corners")
    return high


def shift_edges(shift, slots, order, high, period, corner):
    """Edges of every group over one round of slots and the first slot of the next, as pulse, group, edge,
    earliest and latest time in ns after the pad's rising edge of the first pulse."""
    edges = []
    for pulse in range(len(order) + 1):
        letter = order[pulse % len(order)]
        start = pulse * period
        for group in GROUPS:
            if slots[group][0] != letter:
                continue
            _, rise_early, rise_late, _, fall_early, fall_late = shift[corner, group]
            edges.append((pulse, group, "rise", start + rise_early, start + rise_late))
            edges.append((pulse, group, "fall", start + high[corner] + fall_early, start + high[corner] + fall_late))
    return sorted(edges, key=lambda edge: (edge[3], edge[4]))


def separation(first, second):
    """Distance between two edges from the latest of one to the earliest of the other, negative where they overlap"""
    return max(second[3] - first[4], first[3] - second[4])


def windows(top, lane, spacing):
    """Per corner and group: drive window of scan_in against the sampling pulse, strobe window of scan_out
    against the launching pulse, both in ns from the pad edge. A group's pulses are spacing ns apart."""
    lane_inputs = {(corner, port): figures for corner, port, *figures in lane["input"]}
    lane_outputs = {(corner, port): figures for corner, port, *figures in lane["output"]}
    lane_pins = {(corner, instance): (float(early), float(late))
                 for corner, instance, _, early, late, _, _ in top["pin"]}
    drive = {}
    strobe = {}

    def narrow(table, key, low, high):
        old_low, old_high = table.get(key, (low, high))
        table[key] = (max(old_low, low), min(old_high, high))

    for corner, port, group, setup, setup_edge, hold, hold_edge in top["input"]:
        group = group_of_clock(group)
        if group != "top":
            raise CannotRun(f"{port} reaches clock of group {group} at the top")
        narrow(drive, (corner, group), float(hold_edge) - float(hold) - spacing, float(setup) - float(setup_edge))
    for corner, port, group, setup, setup_edge, hold, hold_edge in top["output"]:
        group = group_of_clock(group)
        if group != "top":
            raise CannotRun(f"{port} comes from clock of group {group} at the top")
        narrow(strobe, (corner, group), float(setup_edge) - float(setup), spacing + float(hold) + float(hold_edge))

    for corner, instance, pad, pin, early, late in top["to_lane"]:
        group = instance.removeprefix("u_")
        port = pin.split("/", 1)[1]
        if (corner, port) not in lane_inputs:
            raise CannotRun(f"no lane timing of {port} at the {corner} corner")
        clock_early, clock_late = lane_pins[corner, instance]
        _, setup, setup_edge, hold, hold_edge = lane_inputs[corner, port]
        narrow(drive, (corner, group),
               clock_late - float(early) + float(hold_edge) - float(hold) - spacing,
               clock_early - float(late) + float(setup) - float(setup_edge))
    for corner, instance, pin, pad, early, late in top["from_lane"]:
        group = instance.removeprefix("u_")
        port = pin.split("/", 1)[1]
        if (corner, port) not in lane_outputs:
            raise CannotRun(f"no lane timing of {port} at the {corner} corner")
        clock_early, clock_late = lane_pins[corner, instance]
        _, setup, setup_edge, hold, hold_edge = lane_outputs[corner, port]
        narrow(strobe, (corner, group),
               clock_late + float(setup_edge) - float(setup) + float(late),
               spacing + clock_early + float(hold) + float(hold_edge) + float(early))

    if len(top["pads"]) != 1:
        raise CannotRun("no count of the scan pads")
    pads_in, pads_out = (int(count) for count in top["pads"][0])
    for corner in CORNERS:
        chains_in = {port for at, port, *_ in top["input"] if at == corner}
        chains_in |= {pad for at, _, pad, *_ in top["to_lane"] if at == corner}
        chains_out = {port for at, port, *_ in top["output"] if at == corner}
        chains_out |= {pad for at, _, _, pad, *_ in top["from_lane"] if at == corner}
        if len(chains_in) != pads_in or len(chains_out) != pads_out:
            raise CannotRun(f"{len(chains_in)} of {pads_in} scan inputs and {len(chains_out)} of {pads_out} "
                            f"scan outputs timed at the {corner} corner")
    for corner in CORNERS:
        for group in GROUPS:
            if (corner, group) not in drive or (corner, group) not in strobe:
                raise CannotRun(f"no scan chain of group {group} timed at the {corner} corner")
    return drive, strobe


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def span(low, high):
    return f"{low:.2f} to {high:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for name in ("top-shift", "top-capture", "lane-shift", "lane-capture"):
        parser.add_argument("--" + name, required=True, metavar="FILE")
    parser.add_argument("--report", metavar="FILE")
    options = parser.parse_args()

    out = []
    misses = []
    try:
        top_shift = read_figures(options.top_shift, "esker_vpu", "shift")
        top_capture = read_figures(options.top_capture, "esker_vpu", "capture")
        lane_shift = read_figures(options.lane_shift, "vpu_lane", "shift")
        lane_capture = read_figures(options.lane_capture, "vpu_lane", "capture")
        period = top_shift["period"]
        shift = group_arrivals(top_shift, lane_shift)
        capture = group_arrivals(top_capture, lane_capture)
        slots, order = read_slots(top_shift)
        high = pad_high(top_shift)
        drive, strobe = windows(top_shift, lane_shift, len(order) * period)
        enables = enable_arrivals(top_capture, lane_capture)
        shift_gates = gate_clocks(top_shift, lane_shift)
        capture_gates = gate_clocks(top_capture, lane_capture)
    except CannotRun as error:
        print(f"check_stagger: cannot run: {error}")
        return 2

    out.append(f"Top {top_shift['source'][0]} ({top_shift['source'][1]}), lane {lane_shift['source'][0]} "
               f"({lane_shift['source'][1]}), scan_clk period {period:g} ns, high for "
               f"{', '.join(f'{high[corner]:g}' for corner in CORNERS)} ns at {', '.join(CORNERS)}, "
               f"{len(order)} slots ({', '.join(order)}), derates of the test constraints.")

    # Group clocks in shift
    rows = []
    for group in GROUPS:
        letter, cells = slots[group]
        row = [group, letter, cells, shift["slow", group][0]]
        row += [span(shift[corner, group][1], shift[corner, group][2]) for corner in CORNERS]
        row += [span(shift[corner, group][4], shift[corner, group][5]) for corner in CORNERS]
        rows.append(row)
    out += ["", "Shift: group clock at the flops, early to late, rise in ns after the pad's rising edge and fall "
            "after its falling edge", "",
            table(["group", "slot", "delay cells", "flops"] + [f"rise {corner}" for corner in CORNERS]
                  + [f"fall {corner}" for corner in CORNERS], rows)]

    # Edges of different groups
    # Every pair of edges of two groups is compared, within a pulse and into the next, so a falling edge that
    # lands near another group's rising edge counts as well. The first slot of the next round is there only
    # for its distance to the last slot.
    timelines = {}
    nearest = {}
    for corner in CORNERS:
        edges = shift_edges(shift, slots, order, high, period, corner)
        timelines[corner] = edges
        for index, edge in enumerate(edges):
            others = [(separation(edge, other), other) for other in edges if other[1] != edge[1]]
            gap, other = min(others)
            nearest[corner, edge[:3]] = (gap, other)
            for later in edges[index + 1:]:
                if later[1] == edge[1] or edge[0] == later[0] == len(order):
                    continue
                gap = separation(edge, later)
                if gap < MIN_GAP:
                    misses.append(f"gap {edge[1]} {edge[2]} of pulse {edge[0]} to {later[1]} {later[2]} of pulse "
                                  f"{later[0]} at the {corner} corner is {gap:.3f} ns, below {MIN_GAP} ns")
    rows = []
    for pulse, group, edge, _, _ in timelines["typ"]:
        if pulse == len(order):
            continue
        row = [pulse, order[pulse % len(order)], group, edge]
        for corner in CORNERS:
            at = [item for item in timelines[corner] if item[:3] == (pulse, group, edge)][0]
            gap, other = nearest[corner, (pulse, group, edge)]
            row += [span(at[3], at[4]), f"{gap:.2f} {other[1]} {other[2]} {other[0]}"]
        rows.append(row)
    header = ["pulse", "slot", "group", "edge"]
    for corner in CORNERS:
        header += [corner, f"nearest {corner}"]
    out += ["", f"Shift: edges at the flops over one round of slots, ns after the first pad edge, and the nearest "
            f"edge of another group in this round or the next, with its distance (at least {MIN_GAP})", "",
            table(header, rows)]

    # Clocks low before scan_en moves
    rows = []
    for group in GROUPS:
        row = [group]
        for corner in CORNERS:
            fall = shift[corner, group][5]
            row.append(f"{fall:.2f}")
            if fall >= period:
                misses.append(f"{group} clock falls {fall:.2f} ns after the pad at the {corner} corner, "
                              f"not before scan_en may change at {period:g} ns")
        rows.append(row)
    out += ["", f"Shift: latest late fall of the group clock, ns after the pad's falling edge "
            f"(below {period:g}, when scan_en may change)", "", table(["group"] + list(CORNERS), rows)]

    # Tester windows
    rows = []
    for group in GROUPS:
        row = [group]
        for name, windows_of in (("drive", drive), ("strobe", strobe)):
            for corner in CORNERS:
                row.append(span(*windows_of[corner, group]))
            low = max(windows_of[corner, group][0] for corner in CORNERS)
            high_end = min(windows_of[corner, group][1] for corner in CORNERS)
            row.append(span(low, high_end) if high_end > low else "none")
            if high_end <= low:
                misses.append(f"group {group} has no {name} window common to the three corners")
        rows.append(row)
    header = ["group"] + [f"drive {corner}" for corner in CORNERS] + ["drive, all"]
    header += [f"strobe {corner}" for corner in CORNERS] + ["strobe, all"]
    out += ["", "Shift: tester windows, ns from the pad edge. scan_in may change within the drive window "
            "around the group's sampling pulse, and scan_out may be strobed within the strobe window after "
            f"its launching pulse. A group's pulses are {len(order)} periods apart.", "", table(header, rows)]

    # Capture alignment
    rows = []
    for corner in CORNERS:
        means = {group: capture[corner, group][3] for group in GROUPS}
        skew = max(means.values()) - min(means.values())
        spread = (max(capture[corner, group][2] for group in GROUPS)
                  - min(capture[corner, group][1] for group in GROUPS))
        rows.append([corner] + [f"{means[group]:.2f}" for group in GROUPS] + [f"{skew:.2f}", f"{spread:.2f}"])
        if skew > ALIGN_LIMIT:
            misses.append(f"capture skew between group means is {skew:.2f} ns at the {corner} corner, "
                          f"above {ALIGN_LIMIT} ns")
    out += ["", f"Capture: mean rising arrival of each group, ns after the pad edge, the skew of the means "
            f"(at most {ALIGN_LIMIT}) and the spread from earliest early to latest late flop", "",
            table(["corner"] + list(GROUPS) + ["skew", "spread"], rows)]

    # scan_en around the capture pulse
    # scan_en falls one capture period ahead of the capture pulse, and rises one shift period ahead of the first
    # shift pulse, which is slot A's but counted for every group. Each change must reach every SCE pin of a group
    # before that pulse reaches the group's earliest flop or gate, and none may reach a pin before the group's
    # clock of the pulse ahead of the change has fallen, a full period after the pad's fall.
    idle = top_capture["period"]
    rows = []
    for group in GROUPS:
        for corner in CORNERS:
            pins, early, late = enables[corner, group]
            capture_clock = min(capture[corner, group][1], capture_gates[corner, group])
            shift_clock = min(shift[corner, group][1], shift_gates[corner, group])
            before_capture = idle + capture_clock - late
            before_shift = period + shift_clock - late
            after_fall = min(period + early - shift[corner, group][5], idle + early - capture[corner, group][5])
            rows.append([group, corner, pins, span(early, late), f"{capture_clock:.2f}", f"{before_capture:.2f}",
                         f"{shift_clock:.2f}", f"{before_shift:.2f}", f"{after_fall:.2f}"])
            if before_capture < 0:
                misses.append(f"scan_en before capture: {group} takes up to {late:.2f} ns at the {corner} corner, "
                              f"{-before_capture:.2f} ns beyond the {idle:g} ns idle period and the group's earliest "
                              f"capture clock at {capture_clock:.2f} ns")
            if before_shift < 0:
                misses.append(f"scan_en before shift: {group} takes up to {late:.2f} ns at the {corner} corner, "
                              f"{-before_shift:.2f} ns beyond the {period:g} ns idle period and the group's earliest "
                              f"shift clock at {shift_clock:.2f} ns")
            if after_fall < 0:
                misses.append(f"scan_en after clock fall: {group} takes as little as {early:.2f} ns at the {corner} "
                              f"corner, {-after_fall:.2f} ns before the group's clock has fallen")
    tied = sum(int(figures["enable_tied"][0][0]) for figures in (top_capture, lane_capture))
    out += ["", f"scan_en: a change at the SCE pins of each group's flops and clock gates, early to late in ns after the "
            f"change at the top's port, the group's earliest flop or gate clock in capture and in shift, ns after the "
            f"pad edge, and the margins (at least 0) before the capture pulse {idle:g} ns after the fall, before the "
            f"first shift pulse {period:g} ns after the rise, and after the clock of the pulse ahead has fallen. "
            f"{tied} tied SCE pins are left out.", "",
            table(["group", "corner", "SCE pins", "scan_en", "capture clock", "before capture", "shift clock",
                   "before shift", "after fall"], rows)]

    out.append("")
    out += [f"check_stagger: MISS {miss}" for miss in misses]
    out.append(f"check_stagger: {'FAIL' if misses else 'pass'}, {len(misses)} misses")
    text = "\n".join(out)
    print(text)
    if options.report:
        with open(options.report, "w") as file:
            file.write(text + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
