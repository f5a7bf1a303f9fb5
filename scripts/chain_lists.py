#!/usr/bin/env python3
"""Scan chain list of one level, traced through the nets of its final DEF."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PASS_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv")
TIE_CELL = re.compile(r"^sg13g2_tie")
SHIFT_SLOTS = {"lane0": "A", "lane2": "A", "lane1": "B", "lane3": "B", "top": "C"}


class Fault(Exception):
    pass


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        try:
            lines = open(path, errors="replace").read().splitlines()
        except OSError as error:
            raise Fault(f"cannot read {path}: {error.strerror}")
        macro = pin = None
        for line in lines:
            fields = line.split()
            if len(fields) < 2:
                continue
            if fields[0] == "MACRO":
                macro, pin = fields[1], None
                directions[macro] = {}
            elif fields[0] == "PIN" and macro:
                pin = fields[1]
                directions[macro][pin] = "INPUT"
            elif fields[0] == "DIRECTION" and pin:
                directions[macro][pin] = fields[1].upper()
            elif fields[0] == "END" and fields[1] == pin:
                pin = None
            elif fields[0] == "END" and fields[1] == macro:
                macro = None
    return directions


def read_def(path):
    """Components, port directions, placement groups and the connections of every net."""
    components = {}
    ports = {}
    groups = {}
    nets = {}
    section = None
    statement = []
    try:
        file = open(path, errors="replace")
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")
    with file:
        for line in file:
            word = line.split(None, 1)[0] if line.strip() else ""
            if word in ("COMPONENTS", "PINS", "NETS", "GROUPS"):
                section = word
                continue
            if word == "END":
                section = None
                continue
            if section is None or word == "SPECIALNETS":
                continue
            if word == "-":
                statement = [line]
            elif statement:
                statement.append(line)
            if not statement or ";" not in line:
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                fields = text.split()
                components[fields[1]] = fields[2]
            elif section == "PINS":
                name = text.split()[1]
                direction = re.search(r"\+ DIRECTION (\w+)", text)
                ports[name] = direction.group(1) if direction else "INPUT"
            elif section == "GROUPS":
                fields = text.replace(";", " ").split()
                members = [field for field in fields[2:] if not field.startswith("+")]
                for member in members:
                    groups[member] = fields[1]
            elif section == "NETS":
                head = re.split(r"\s\+\s", text, maxsplit=1)[0]
                name = head.split()[1]
                nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    if not components or not nets:
        raise Fault(f"{path} has no components or no nets")
    return components, ports, groups, nets


class Netlist:
    def __init__(self, def_path, lef_paths):
        self.components, self.ports, self.groups, nets = read_def(def_path)
        self.directions = read_lef_directions(lef_paths)
        self.net_of = {}
        self.sinks = {}
        self.driver = {}
        for net, pins in nets.items():
            for instance, pin in pins:
                self.net_of[(instance, pin)] = net
                if self.is_output(instance, pin):
                    self.driver[net] = (instance, pin)
                else:
                    self.sinks.setdefault(net, []).append((instance, pin))

    def master(self, instance):
        return self.components.get(instance)

    def is_output(self, instance, pin):
        if instance == "PIN":
            return self.ports.get(pin, "INPUT") == "INPUT"
        master = self.master(instance)
        if master not in self.directions:
            raise Fault(f"no LEF view of {master} ({instance})")
        return self.directions[master].get(pin, "INPUT") == "OUTPUT"

    def source(self, instance, pin):
        """Driver of an input pin behind buffers and inverters, with the number of inversions."""
        inversions = 0
        seen = set()
        while True:
            net = self.net_of.get((instance, pin))
            if net is None or net not in self.driver:
                return None, inversions
            instance, pin = self.driver[net]
            master = self.master(instance) or ""
            if instance == "PIN" or not PASS_CELL.match(master):
                return (instance, pin), inversions
            if instance in seen:
                raise Fault(f"loop of buffers at {instance}")
            seen.add(instance)
            inversions += bool(INVERTER.match(master))
            pin = "A"


def port_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


def read_list(path):
    """Chains of a list that this script wrote, by scan-in port."""
    chains = {}
    current = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")
    for line in lines:
        if line.startswith("chain "):
            fields = line.split()
            current = {"line": line, "fields": fields, "flops": []}
            chains[fields[6]] = current
        elif line.startswith("  ") and current is not None:
            current["flops"].append(line.strip())
    return chains


def trace(netlist, level, block_lists):
    """Chains of the level in scan-in order, each with its header fields and its flops."""
    successor = {}
    heads = {}
    for instance, master in netlist.components.items():
        if SCAN_FLOP.match(master):
            origin, inversions = netlist.source(instance, "SCD")
            if origin is None:
                raise Fault(f"scan input of {instance} has no driver")
            # A spare flop waits off the chains with its scan input tied, until a change takes it.
            if instance.startswith("spare_") and TIE_CELL.match(netlist.master(origin[0]) or ""):
                continue
            successor.setdefault(origin, []).append((instance, inversions))
        elif master in block_lists:
            for pin, direction in netlist.directions[master].items():
                if direction == "INPUT" and pin.startswith("scan_in["):
                    origin, inversions = netlist.source(instance, pin)
                    if origin is None:
                        raise Fault(f"{instance}/{pin} has no driver")
                    successor.setdefault(origin, []).append(((instance, pin), inversions))
    for (instance, pin), followers in successor.items():
        if len(followers) > 1:
            raise Fault(f"{instance}/{pin} feeds {len(followers)} scan inputs")
    for port, direction in netlist.ports.items():
        if direction == "OUTPUT" and port.startswith("scan_out["):
            origin, inversions = netlist.source("PIN", port)
            if origin is not None:
                heads[origin] = (port, inversions)

    chains = []
    own = 0
    for port in sorted((name for name, direction in netlist.ports.items()
                        if direction == "INPUT" and name.startswith("scan_in[")), key=port_index):
        at = ("PIN", port)
        flops = []
        inverted = 0
        block = None
        while at in successor:
            if len(flops) > len(netlist.components):
                raise Fault(f"the chain from {port} runs in a loop")
            follower, inversions = successor[at][0]
            inverted += inversions
            if isinstance(follower, tuple):
                instance, pin = follower
                block = (instance, block_lists[netlist.master(instance)][pin])
                at = (instance, block[1]["fields"][7])
                break
            flops.append(("~" if inverted % 2 else "") + follower)
            at = (follower, "Q")
        if at not in heads:
            if not flops and block is None:
                continue
            raise Fault(f"the chain from {port} ends at {at[0]}/{at[1]}, not on a scan output")
        scan_out, inversions = heads[at]
        inverted += inversions
        if block is not None:
            instance, chain = block
            lane = instance.removeprefix("u_")
            fields = ["chain", str(port_index(port)), lane, SHIFT_SLOTS[lane], instance,
                      chain["fields"][5], port, scan_out]
            chains.append((fields, [f"{instance}: {netlist.master(instance)} chain {chain['fields'][1]}"]))
        else:
            group = "top" if block_lists else level.removeprefix("vpu_")
            regions = sorted({netlist.groups.get(flop.lstrip("~"), "none") for flop in flops})
            fields = ["chain", str(port_index(port)), group, SHIFT_SLOTS.get(group, "-"),
                      "+".join(regions) if block_lists else "-", str(len(flops)), port, scan_out]
            chains.append((fields, flops))
            own += len(flops)
        if inverted % 2:
            fields.append("inverted")
    return chains, own


def write_list(path, level, source, chains, own):
    with open(path, "w") as file:
        file.write(f"# Generated by scripts/chain_lists.py from {source} of the build folder; do not edit.\n")
        file.write(f"# {level}: {len(chains)} chains, {own} flops of its own\n")
        file.write("# chain, group, shift slot, region, length, scan-in, scan-out; then the flops from scan-in,"
                   " ~ where the bit arrives inverted\n")
        if any(fields[4].startswith("u_") for fields, _ in chains):
            file.write("# A chain through a hardened block names the block's own chain, listed with its flops in the"
                       " block's list\n")
        for fields, flops in chains:
            file.write(" ".join(fields) + "\n")
            for flop in flops:
                file.write(f"  {flop}\n")


def compare(committed, generated):
    """Chains that differ between two lists, by scan-in port."""
    old = read_list(committed)
    new = read_list(generated)
    faults = []
    for port in sorted(set(old) | set(new), key=port_index):
        if port not in old:
            faults.append(f"{port}: chain only in the layout: {new[port]['line']}")
        elif port not in new:
            faults.append(f"{port}: chain only in {committed}: {old[port]['line']}")
        elif old[port]["line"] != new[port]["line"]:
            faults.append(f"{port}: header '{old[port]['line']}' in the list, '{new[port]['line']}' in the layout")
        elif old[port]["flops"] != new[port]["flops"]:
            listed, traced = old[port]["flops"] + ["none"], new[port]["flops"] + ["none"]
            position = next(index for index, pair in enumerate(zip(listed, traced)) if pair[0] != pair[1])
            faults.append(f"{port}: flop {position} is {listed[position]} in the list, {traced[position]} in the layout")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--source", required=True, help="name of the DEF in the header, relative to the build folder")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=LIST",
                        help="chain list of a hardened block placed in this level")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--check", metavar="COMMITTED", help="fail when the list differs from this one")
    options = parser.parse_args()

    try:
        block_lists = {}
        for item in options.block:
            master, path = item.split("=", 1)
            block_lists[master] = {fields["fields"][6]: fields for fields in read_list(path).values()}
            if not block_lists[master]:
                raise Fault(f"{path} lists no chains")
        netlist = Netlist(options.def_path, options.lef)
        chains, own = trace(netlist, options.level, block_lists)
        if not chains:
            raise Fault(f"{options.def_path} has no scan chains")
        write_list(options.output, options.level, options.source, chains, own)
        lengths = [int(fields[5]) for fields, _ in chains]
        print(f"chain_lists {options.level}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops in {options.output}")
        if options.check:
            faults = compare(options.check, options.output)
            for fault in faults[:20]:
                print(f"chain_lists {options.level}: {fault}")
            if faults:
                print(f"chain_lists {options.level}: {len(faults)} of {len(chains)} chains differ from {options.check}, FAIL")
                return 1
            print(f"chain_lists {options.level}: the same as {options.check}, pass")
    except Fault as fault:
        print(f"chain_lists {options.level}: {fault}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
