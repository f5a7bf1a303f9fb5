#!/usr/bin/env python3
"""Edit script of a functional ECO: the changed registers' fan-in cones, from the patched synthesis into the routed layout."""

import argparse
import re
import sys

SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl|slgcp|lgcp)")
OUTPUTS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
BUFFERS = re.compile(r"sg13g2_buf_\d+$")


# Netlists

def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def parse_cells(text):
    cells = {}
    for match in re.finditer(r"\n\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.S):
        master, name, body = match.group(1), unescape(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S):
            pins[pin.group(1)] = unescape(pin.group(2))
        cells[name] = (master, pins)
    return cells


def module_text(path, name):
    with open(path) as file:
        text = file.read()
    match = re.search(r"\nmodule " + re.escape(name) + r"\s*\(.*?\nendmodule", text, re.S)
    if not match:
        raise SystemExit(f"eco_cones: no module {name} in {path}")
    return match.group(0)


def module_ports(text):
    ports = set()
    for match in re.finditer(r"\n\s*input\s+(?:\[[^\]]*\]\s*)?(\\\S+\s|\S+?)\s*;", text):
        ports.add(unescape(match.group(1)))
    return ports


def bits(net):
    return net


class Module:
    def __init__(self, path, name):
        text = module_text(path, name)
        self.cells = parse_cells(text)
        self.inputs = module_ports(text)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUTS or not master.startswith("sg13g2_"):
                    self.driver.setdefault(net, (name, pin))
                if pin not in OUTPUTS:
                    self.loads.setdefault(net, []).append((name, pin))

    def register(self, base):
        found = [name for name, (master, _) in self.cells.items()
                 if SEQUENTIAL.match(master) and not master.startswith("sg13g2_slgcp") and register_base(name) == base]
        return found[0] if len(found) == 1 else None


def register_base(name):
    return name.split("$")[0]


def expand(patterns, names):
    chosen = []
    for pattern in patterns:
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        matched = [name for name in names if regex.match(name)]
        if not matched:
            raise SystemExit(f"eco_cones: register pattern {pattern} matches nothing in the patched synthesis")
        chosen += matched
    return sorted(set(chosen))


# Layout names
# The layout is flat and keeps the synthesized instance names under the module's path. Registers
# may carry another suffix after a change of reset value, so they are found by their base name.

class Layout:
    def __init__(self, path, prefix):
        with open(path) as file:
            self.cells = parse_cells(file.read())
        self.prefix = prefix
        self.registers = {}
        for name, (master, _) in self.cells.items():
            if name.startswith(prefix) and SEQUENTIAL.match(master) and not master.startswith("sg13g2_slgcp"):
                self.registers.setdefault(register_base(name[len(prefix):]), []).append(name)

    def register(self, base):
        found = self.registers.get(base, [])
        if len(found) != 1:
            raise SystemExit(f"eco_cones: register {base} is found {len(found)} times in the layout")
        return found[0]


def tcl(text):
    return "{" + text + "}"


def odb_name(name):
    """A new object's name as the layout keeps names from Verilog, with brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the start")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the start layout")
    parser.add_argument("--module", required=True)
    parser.add_argument("--path", required=True, help="instance path of the module in the layout")
    parser.add_argument("--registers", required=True, help="file of changed registers, one base name or pattern a line")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    old = Module(args.old, args.module)
    new = Module(args.new, args.module)
    prefix = args.path.rstrip("/") + "/"
    layout = Layout(args.layout, prefix)

    with open(args.registers) as file:
        patterns = [line.split("#")[0].strip() for line in file if line.split("#")[0].strip()]
    new_registers = {register_base(name) for name, (master, _) in new.cells.items()
                     if SEQUENTIAL.match(master) and not master.startswith("sg13g2_slgcp")}
    old_registers = {register_base(name) for name, (master, _) in old.cells.items()
                     if SEQUENTIAL.match(master) and not master.startswith("sg13g2_slgcp")}
    changed = expand(patterns, new_registers)
    added = [base for base in changed if base not in old_registers]
    removed = sorted(old_registers - new_registers)
    if removed:
        raise SystemExit(f"eco_cones: registers that the patch removes are not handled: {removed[:5]}")

    # Registers that the patched synthesis keeps in complement
    # A reset value of 1 becomes a flop with a clear and inverters on both sides, so the layout's
    # flop takes an inverter at D and one from Q to its old net, and its scan path moves to the
    # new Q net so that the chain shifts what the flop holds.
    complemented = []
    for base in sorted(new_registers & old_registers):
        new_name = new.register(base)
        old_name = old.register(base)
        if new_name and old_name and new_name.split("$")[-1] != old_name.split("$")[-1]:
            if not (old_name.endswith("_PN0P_") and new_name.endswith("_PN1P_")
                    or old_name.endswith("_PN0_") and new_name.endswith("_PN1_")):
                raise SystemExit(f"eco_cones: {base} changes from {old_name} to {new_name}, which is not handled")
            complemented.append(base)
    changed = [base for base in changed if base not in complemented]

    # Leaves
    # A cone ends at a register, a port of the module or the output of an instance inside it. The
    # layout's net for such a leaf is that of the register's Q pin, or the net that a load of the
    # same name in the start's synthesis sees in the layout.
    def leaf(net):
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            return ("constant", net[-1])
        driver = new.driver.get(net)
        if driver:
            master = new.cells[driver[0]][0]
            if SEQUENTIAL.match(master):
                base = register_base(driver[0])
                return ("register", base)
        # Auto names differ between the two syntheses, so an instance's output is found by the
        # instance and its pin, and only a port is taken by its name.
        if driver:
            instance, port = driver
            if instance not in old.cells or old.cells[instance][0] != new.cells[instance][0]:
                raise SystemExit(f"eco_cones: {instance} of the patched synthesis is not in the start's")
            old_net = old.cells[instance][1][port]
        elif re.sub(r"\[\d+\]$", "", net) in new.inputs & old.inputs:
            old_net = net
        else:
            raise SystemExit(f"eco_cones: the leaf {net} is neither a register, an instance's output nor a port")
        for cell, pin in old.loads.get(old_net, []):
            name = prefix + cell
            if name in layout.cells and pin in layout.cells[name][1]:
                return ("net", layout.cells[name][1][pin])
        raise SystemExit(f"eco_cones: no layout net found for the leaf {net}")

    def is_leaf(net):
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            return True
        driver = new.driver.get(net)
        if not driver:
            return True
        master = new.cells[driver[0]][0]
        return SEQUENTIAL.match(master) is not None or not master.startswith("sg13g2_")

    # Cones
    # Buffers of synthesis are passed through; the layout's repair buffers where it needs to.
    def source(net):
        while not is_leaf(net):
            cell, _ = new.driver[net]
            master, pins = new.cells[cell]
            if not BUFFERS.match(master):
                break
            net = pins["A"]
        return net

    copied = {}
    order = []

    def visit(net):
        net = source(net)
        if is_leaf(net):
            return
        cell, _ = new.driver[net]
        if cell in copied:
            return
        copied[cell] = None
        master, pins = new.cells[cell]
        for pin, input_net in pins.items():
            if pin not in OUTPUTS:
                visit(input_net)
        order.append(cell)

    # Only D takes a new cone. An added register takes its clock, reset and scan enable from the
    # nets of a register that shares them, and a changed one must keep its reset.
    targets = []
    for base in changed:
        name = new.register(base)
        master, pins = new.cells[name]
        visit(pins["D"])
        targets.append((base, "D", source(pins["D"])))
        if base not in added and "RESET_B" in pins:
            old_reset = old.cells[old.register(base)][1].get("RESET_B")
            if signature(old, old_reset) != signature(new, pins["RESET_B"]):
                raise SystemExit(f"eco_cones: {base} changes its reset from {old_reset} to {pins['RESET_B']}, which is not handled")

    # Clocks of the changed registers
    def clock_kind(module, base):
        name = module.register(base)
        if not name:
            return None
        net = module.cells[name][1]["CLK"]
        driver = module.driver.get(net)
        if driver and module.cells[driver[0]][0].startswith("sg13g2_slgcp"):
            return "gated"
        return net

    for base in changed:
        new_clock = clock_kind(new, base)
        if new_clock == "gated":
            raise SystemExit(f"eco_cones: {base} is behind a clock gate in the patched synthesis, which is not handled")

    # Edit script
    lines = ["# Generated by scripts/eco_cones.py: the changed registers' cones, for flow/eco.tcl", ""]
    net_names = {}

    def net_ref(net):
        kind = leaf(net) if is_leaf(net) else ("cone", net)
        if kind[0] == "register":
            if kind[1] in added:
                return f"[eco_register_q {tcl(odb_name(prefix + new.register(kind[1])))}]"
            return f"[eco_register_q {tcl(layout.register(kind[1]))}]"
        if kind[0] == "net":
            return f"[eco_net {tcl(kind[1])}]"
        if kind[0] == "constant":
            return f"[eco_constant {kind[1]}]"
        if net not in net_names:
            net_names[net] = f"{prefix}eco_net_{len(net_names)}"
            lines.append(f"eco_new_net {tcl(net_names[net])}")
        return f"[eco_net {tcl(net_names[net])}]"

    lines.append("# Registers held in complement")
    for base in complemented:
        lines.append(f"eco_complement {tcl(layout.register(base))}")

    lines.append("")
    lines.append("# Added registers")
    for base in added:
        name = new.register(base)
        master, pins = new.cells[name]
        scan_master = master.replace("sg13g2_df", "sg13g2_sdf")
        lines.append(f"eco_add_register {tcl(odb_name(prefix + name))} {scan_master} {tcl(layout_sibling(new, layout, prefix, name))}")
    if added:
        lines.append(f"eco_stitch {tcl(layout_sibling(new, layout, prefix, new.register(added[0])))} "
                     + " ".join(tcl(odb_name(prefix + new.register(base))) for base in added))

    lines.append("")
    lines.append("# Cone cells")
    for cell in order:
        master, pins = new.cells[cell]
        lines.append(f"eco_add_cell {tcl(prefix + 'eco_' + cell.replace('$', '_'))} {master}")
    for cell in order:
        master, pins = new.cells[cell]
        for pin, net in sorted(pins.items()):
            net = source(net) if pin not in OUTPUTS else net
            lines.append(f"eco_connect {tcl(prefix + 'eco_' + cell.replace('$', '_'))} {pin} {net_ref(net)}")

    lines.append("")
    lines.append("# Registers onto their new cones, and onto the ungated clock where synthesis has no gate")
    for base, pin, net in targets:
        name = odb_name(prefix + new.register(base)) if base in added else layout.register(base)
        lines.append(f"eco_connect {tcl(name)} {pin} {net_ref(net)}")
    ungated = [base for base in changed if base not in added and clock_kind(old, base) == "gated"]
    if ungated:
        sibling = layout_sibling(new, layout, prefix, new.register(ungated[0]))
        lines.append(f"eco_ungated_clocks {tcl(sibling)} " + " ".join(tcl(layout.register(base)) for base in ungated))

    lines.append("")
    lines.append(f"# {len(changed)} registers with new cones ({len(added)} added), {len(complemented)} held in complement, "
                 f"{len(order)} cone cells")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"eco_cones: {len(changed)} registers with new cones, {len(added)} of them added, {len(complemented)} held in "
          f"complement, {len(order)} cone cells, {len(net_names)} cone nets")


def signature(module, net, depth=6):
    """Structure of the logic that drives a net, up to the module's ports and registers."""
    driver = module.driver.get(net)
    if not driver or depth == 0:
        return net
    master, pins = module.cells[driver[0]]
    if SEQUENTIAL.match(master) or not master.startswith("sg13g2_"):
        return register_base(driver[0])
    inputs = sorted(signature(module, value, depth - 1) for pin, value in pins.items() if pin not in OUTPUTS)
    return (re.sub(r"_\d+$", "", master), tuple(inputs))


def layout_sibling(new, layout, prefix, name):
    """A register of the layout with the same clock and reset in the patched synthesis, and no gate."""
    master, pins = new.cells[name]
    for other, (other_master, other_pins) in sorted(new.cells.items()):
        if other == name or not SEQUENTIAL.match(other_master) or other_master.startswith("sg13g2_slgcp"):
            continue
        if other_pins.get("CLK") == pins.get("CLK") and other_pins.get("RESET_B") == pins.get("RESET_B"):
            base = register_base(other)
            if base in layout.registers and len(layout.registers[base]) == 1:
                return layout.registers[base][0]
    raise SystemExit(f"eco_cones: no register of the layout shares the clock and reset of {name}")


if __name__ == "__main__":
    main()
