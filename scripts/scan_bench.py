#!/usr/bin/env python3
"""Chain tables of a netlist bench, written from the flow's scan chain lists."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+|\S+) +\(", re.M)
CONNECTIONS = re.compile(r"^ (\w+) (\\\S+|\S+) +\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")


def netlist_instances(path):
    instances = {}
    with open(path) as netlist:
        for cell, name in INSTANCE.findall(netlist.read()):
            instances[name.lstrip("\\")] = cell
    return instances


def clock_gates(path):
    """The clock gate in front of each flop's clock pin, through clock buffers and inverters, by flop name."""
    drivers = {}
    clocks = {}
    with open(path) as netlist:
        for cell, name, body in CONNECTIONS.findall(netlist.read()):
            name = name.lstrip("\\")
            pins = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(body)}
            if re.match(r"sg13g2_(buf|dlygate)", cell) and "X" in pins:
                drivers[pins["X"]] = ("buffer", pins.get("A"))
            elif re.match(r"sg13g2_inv_", cell) and "Y" in pins:
                drivers[pins["Y"]] = ("buffer", pins.get("A"))
            elif cell == "sg13g2_slgcp_1" and "GCLK" in pins:
                drivers[pins["GCLK"]] = ("gate", name)
            elif cell.startswith("sg13g2_sdf") and "CLK" in pins:
                clocks[name] = pins["CLK"]
    gates = {}
    for flop, net in clocks.items():
        for _ in range(64):
            kind, source = drivers.get(net, (None, None))
            if kind == "gate":
                gates[flop] = source
            if kind != "buffer":
                break
            net = source
    return gates


def read_chains(path):
    chains = []
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                scan_in = int(re.search(r"\[(\d+)\]", words[2]).group(1))
                scan_out = int(re.search(r"\[(\d+)\]", words[3]).group(1))
                chains.append({"in": scan_in, "out": scan_out, "length": int(words[4]), "flops": []})
            else:
                # The router escapes brackets in its names, the netlist does not
                chains[-1]["flops"].append(words[0].replace("\\[", "[").replace("\\]", "]"))
    return chains


def reference(scope, name):
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return f"{scope}.{name}"
    return f"{scope}.\\{name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--group", nargs=5, action="append", required=True,
                        metavar=("SCOPE", "NETLIST", "CHAINS", "OFFSET", "SLOT"),
                        help="instance path, its netlist, its chain list, the bench port of its scan_in[0], and the "
                             "pulse of a shift bit on which the group shifts, from 0")
    parser.add_argument("--ports", type=int, required=True, help="width of the bench's scan ports")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = []
    macros = []
    problems = []
    parsed = {}
    for scope, netlist, listing, offset, slot in args.group:
        if netlist not in parsed:
            parsed[netlist] = (netlist_instances(netlist), clock_gates(netlist))
        instances, gates = parsed[netlist]

        # Every listed flop must be a scan flop of this netlist
        for chain in read_chains(listing):
            if chain["length"] != len(chain["flops"]):
                problems.append(f"{listing}: chain at scan_in[{chain['in']}] lists {len(chain['flops'])} "
                                f"flops for a length of {chain['length']}")
            missing = [name for name in chain["flops"] if not instances.get(name, "").startswith("sg13g2_sdf")]
            if missing:
                problems.append(f"{listing}: {len(missing)} flops of the chain at scan_in[{chain['in']}] are "
                                f"not scan flops of {netlist}, first {missing[0]}")
            chain["in"] += int(offset)
            chain["out"] += int(offset)
            chain["scope"] = scope
            chain["gates"] = gates
            chain["slot"] = int(slot)
            chains.append(chain)
        macros += [reference(scope, name) for name, cell in sorted(instances.items())
                   if cell.startswith("RM_IHPSG13")]

    if problems:
        for problem in problems:
            print(f"scan_bench: {problem}", file=sys.stderr)
        print("scan_bench: the chain lists do not match the netlists", file=sys.stderr)
        return 1

    longest = max(chain["length"] for chain in chains)
    lines = [
        f"localparam int PORTS = {args.ports};",
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LONGEST = {longest};",
        f"localparam int FLOPS = {sum(chain['length'] for chain in chains)};",
        f"localparam int MACROS = {len(macros)};",
        "localparam int CHAIN_IN [CHAINS] = '{" + ", ".join(str(c["in"]) for c in chains) + "};",
        "localparam int CHAIN_OUT [CHAINS] = '{" + ", ".join(str(c["out"]) for c in chains) + "};",
        "localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};",
        "localparam int CHAIN_SLOT [CHAINS] = '{" + ", ".join(str(c["slot"]) for c in chains) + "};",
        "",
        "wire [LONGEST-1:0] flop_d [CHAINS];",
        "wire [LONGEST-1:0] flop_q [CHAINS];",
        "wire [LONGEST-1:0] flop_open [CHAINS];",
        "wire [3*MACROS-1:0] macro_enables;",
        "",
    ]

    # Flop pins by chain position, 0 next to scan_in
    for index, chain in enumerate(chains):
        for position, name in enumerate(chain["flops"]):
            flop = reference(chain["scope"], name)
            lines.append(f"assign flop_d[{index}][{position}] = {flop}.D;")
            lines.append(f"assign flop_q[{index}][{position}] = {flop}.Q;")
            # A flop behind a clock gate takes the pulse only where the gate is open
            gate = chain["gates"].get(name)
            opening = f"{reference(chain['scope'], gate)}.GATE | {reference(chain['scope'], gate)}.SCE" if gate else "1'b1"
            lines.append(f"assign flop_open[{index}][{position}] = {opening};")
        for position in range(chain["length"], longest):
            lines.append(f"assign flop_d[{index}][{position}] = 1'b0;")
            lines.append(f"assign flop_q[{index}][{position}] = 1'b0;")
            lines.append(f"assign flop_open[{index}][{position}] = 1'b0;")
    lines.append("")

    # SRAM enables
    for index, macro in enumerate(macros):
        lines.append(f"assign macro_enables[{3 * index + 2}:{3 * index}] = "
                     f"{{{macro}.A_MEN, {macro}.A_BIST_MEN, {macro}.A_BIST_EN}};")
    lines.append("")
    lines.append("localparam string MACRO_NAME [MACROS] = '{" +
                 ", ".join('"' + macro.replace("\\", "").strip() + '"' for macro in macros) + "};")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    gated = sum(1 for chain in chains for name in chain["flops"] if name in chain["gates"])
    print(f"scan_bench: {len(chains)} chains of up to {longest} flops, "
          f"{sum(c['length'] for c in chains)} flops ({gated} behind clock gates), {len(macros)} SRAMs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
