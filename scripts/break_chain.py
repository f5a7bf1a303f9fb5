#!/usr/bin/env python3
"""Copy of a netlist with the scan input of one chain flop tied low."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain list of the netlist")
    parser.add_argument("case", help="file with the words 'chain N position P'")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.case) as case:
        words = case.read().split()
    chain = int(words[words.index("chain") + 1])
    position = int(words[words.index("position") + 1])

    flops = []
    with open(args.chains) as listing:
        for line in listing:
            if line.startswith("chain"):
                flops.append([])
            elif line.strip():
                flops[-1].append(line.strip().replace("\\[", "[").replace("\\]", "]"))
    name = flops[chain][position]

    with open(args.netlist) as netlist:
        text = netlist.read()
    pattern = re.compile(r"(^ sg13g2_sdf\w+ \\?" + re.escape(name) + r" +\(.*?\.SCD\()([^()]*)(\))", re.M | re.S)
    text, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
    if count != 1:
        print(f"break_chain: no scan flop {name} in {args.netlist}", file=sys.stderr)
        return 1
    with open(args.out, "w") as out:
        out.write(text)
    print(f"break_chain: SCD of {name} (chain {chain}, position {position}) tied low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
