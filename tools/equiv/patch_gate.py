#!/usr/bin/env python3
"""Copy a gate netlist with one AND2 cell changed into an OR2 of the same drive and Vt."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--index", type=int, default=0, help="which AND2 instance, in file order")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    instances = list(re.finditer(r"^[ \t]*AND2(x\d+_ASAP7_75t_(?:R|L|SL))\s+(\S+)", text, re.M))
    if len(instances) <= args.index:
        sys.exit(f"patch_gate: {args.netlist} has {len(instances)} AND2 cells")
    found = instances[args.index]
    cell = found.start(1) - len("AND2")
    patched = text[:cell] + "OR2" + text[found.start(1):]

    with open(args.output, "w") as target:
        target.write(patched)
    print(f"patch_gate: {found.group(2)} AND2{found.group(1)} -> OR2{found.group(1)}")


if __name__ == "__main__":
    main()
