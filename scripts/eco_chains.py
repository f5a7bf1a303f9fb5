#!/usr/bin/env python3
"""Scan chain list of the ECO's layout: the start's list with the added registers after the register that they follow."""

import argparse


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="scan_chains.txt of the start layout")
    parser.add_argument("stitched", help="eco_chain.txt: the register followed, then the added registers in order")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.stitched) as file:
        words = file.read().split()
    after, added = words[0], words[1:]
    # Tcl lists brace names with special characters
    after = after.strip("{}").replace("\\", "")
    added = [name.strip("{}").replace("\\", "") for name in added]

    with open(args.start) as file:
        lines = file.read().splitlines()
    out = []
    header = None
    found = 0
    for line in lines:
        if line.startswith("chain "):
            header = len(out)
            out.append(line)
            continue
        out.append(line)
        if line.strip() == escaped(after):
            found += 1
            out += ["  " + escaped(name) for name in added]
            fields = out[header].split()
            fields[-1] = str(int(fields[-1]) + len(added))
            out[header] = " ".join(fields)
    if found != 1:
        raise SystemExit(f"eco_chains: {after} is found {found} times in {args.start}")
    with open(args.out, "w") as file:
        file.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
