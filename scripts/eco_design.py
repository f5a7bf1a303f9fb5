#!/usr/bin/env python3
"""Design description of the ECO: the top's, with its sources and bench taken from the patched copy."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("source")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)

    def moved(path):
        copy = os.path.join(args.source, path)
        if not os.path.exists(copy):
            raise SystemExit(f"eco_design: {copy} is missing from the patched sources")
        return copy

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench[key]]

    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
