#!/usr/bin/env python3
"""Copy of a netlist with every module but the top renamed, so that two netlists can share a run."""

import re
import sys


def main():
    if len(sys.argv) != 5:
        print("usage: prefix_modules.py NETLIST TOP PREFIX OUT", file=sys.stderr)
        return 1
    netlist, top, prefix, out = sys.argv[1:]
    with open(netlist) as source:
        text = source.read()
    names = [name for name in re.findall(r"^module\s+(\S+?)\s*\(", text, re.M) if name != top]

    # Longest names first, so that vpu_sync never replaces a part of vpu_sync$1
    for name in sorted(names, key=len, reverse=True):
        text = re.sub(r"(?<![\w$\\])" + re.escape(name) + r"(?![\w$])", prefix + name, text)
    with open(out, "w") as target:
        target.write(text)
    print(f"prefix_modules: {len(names)} modules of {netlist} renamed with {prefix}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
