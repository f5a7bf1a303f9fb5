#!/usr/bin/env python3
"""Hand-off views of one level: present, not empty, and LEF and Liberty on the same pins."""

import argparse
import os
import re
import sys


class CannotRead(Exception):
    pass


def read_text(path):
    try:
        with open(path, errors="replace") as file:
            return file.read()
    except OSError as error:
        raise CannotRead(f"{path}: {error.strerror}")


def group_body(text, start):
    """Text between the brace that opens at start and its match."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise CannotRead("a group is not closed")


def groups(text, kind):
    """Name and body of each group of one kind, at any depth."""
    found = []
    for head in re.finditer(rf'\b{kind}\s*\(\s*"?([^")]*)"?\s*\)\s*\{{', text):
        found.append((head.group(1), group_body(text, head.end() - 1)))
    return found


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^;\"]+)\"?\s*;", body)
    return match.group(1).strip() if match else None


def bits(name, high, low):
    step = 1 if high < low else -1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_liberty(path):
    """Cell names, and the signal pins and timing arcs of each cell."""
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
    types = {}
    for name, body in groups(text, "type"):
        high, low = attribute(body, "bit_from"), attribute(body, "bit_to")
        if high is not None and low is not None:
            types[name] = (int(high), int(low))
    cells = {}
    for cell, whole in groups(text, "cell"):
        arcs = len(re.findall(r"\btiming\s*\(\s*\)\s*\{", whole))
        body = whole
        pins = {}
        for bus, bus_body in groups(body, "bus"):
            inner = groups(bus_body, "pin")
            direction = attribute(bus_body, "direction")
            if not inner:
                width = types.get(attribute(bus_body, "bus_type"))
                if width is None:
                    raise CannotRead(f"{path}: bus {bus} of an unknown type")
                for pin in bits(bus, *width):
                    pins[pin] = direction
            for pin, pin_body in inner:
                span = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", pin)
                names = bits(span.group(1), int(span.group(2)), int(span.group(3))) if span else [pin]
                for name in names:
                    pins[name] = attribute(pin_body, "direction") or direction
            body = body.replace(bus_body, "")
        for pin, pin_body in groups(body, "pin"):
            pins[pin] = attribute(pin_body, "direction")
        cells[cell] = (pins, arcs)
    return cells


def read_lef(path):
    """Signal pins and their directions of each macro."""
    text = read_text(path)
    macros = {}
    for macro, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, flags=re.S | re.M):
        pins = {}
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, flags=re.S | re.M):
            use = re.search(r"\bUSE\s+(\w+)", pin_body)
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
            pins[pin] = direction.group(1).lower() if direction else None
        macros[macro] = pins
    return macros


def head(path, size=4096):
    try:
        with open(path, "rb") as file:
            return file.read(size)
    except OSError as error:
        raise CannotRead(f"{path}: {error.strerror}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("views", nargs="+", help="view files, each known by its suffix")
    options = parser.parse_args()
    level = options.level

    faults = []
    lefs = {}
    libs = {}
    for path in options.views:
        if not os.path.isfile(path):
            faults.append(f"{path} is missing")
            continue
        if os.path.getsize(path) == 0:
            faults.append(f"{path} is empty")
            continue
        try:
            if path.endswith(".lib"):
                cells = read_liberty(path)
                if level not in cells:
                    faults.append(f"{path} has no cell {level} (cells: {' '.join(cells) or 'none'})")
                    continue
                pins, arcs = cells[level]
                if arcs == 0:
                    faults.append(f"{path} has no timing arcs")
                libs[path] = pins
            elif path.endswith(".lef"):
                macros = read_lef(path)
                if level not in macros:
                    faults.append(f"{path} has no macro {level}")
                    continue
                lefs[path] = macros[level]
            elif path.endswith(".v"):
                if not re.search(rf"^\s*module\s+{re.escape(level)}\b", read_text(path), flags=re.M):
                    faults.append(f"{path} has no module {level}")
            elif path.endswith(".spef"):
                design = re.search(rb'^\*DESIGN\s+"?([^"\s]+)', head(path), flags=re.M)
                if not design or design.group(1).decode() != level:
                    faults.append(f"{path} does not describe {level}")
            elif path.endswith(".gds"):
                if head(path, 4) != b"\x00\x06\x00\x02":
                    faults.append(f"{path} does not start with a GDS header")
        except CannotRead as error:
            faults.append(f"cannot read {error}")

    for lef, lef_pins in lefs.items():
        for lib, lib_pins in libs.items():
            missing = sorted(set(lef_pins) - set(lib_pins))
            extra = sorted(set(lib_pins) - set(lef_pins))
            if missing:
                faults.append(f"pins in the LEF {lef} but not in {lib} ({len(missing)}): {' '.join(missing[:8])}")
            if extra:
                faults.append(f"pins in {lib} but not in the LEF {lef} ({len(extra)}): {' '.join(extra[:8])}")
            turned = sorted(pin for pin in set(lef_pins) & set(lib_pins)
                            if lef_pins[pin] and lib_pins[pin] and lef_pins[pin] != lib_pins[pin])
            if turned:
                faults.append(f"pins whose direction in {lib} differs from the LEF ({len(turned)}): {' '.join(turned[:8])}")

    for fault in faults:
        print(f"check_views {level}: {fault}")
    pins = len(next(iter(lefs.values()))) if lefs else 0
    verdict = "FAIL" if faults else "pass"
    print(f"check_views {level}: {len(options.views)} views, {len(lefs)} LEF and {len(libs)} Liberty with "
          f"{pins} signal pins, {len(faults)} faults, {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
