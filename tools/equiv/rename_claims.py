#!/usr/bin/env python3
"""Rename each claimed spare flop of a netlist copy to the register that it holds."""

import argparse
import re
import sys

FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
CLAIM = re.compile(r"^claimed (\S+) (\S+) for (\S+) ")
SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--claims", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    renames = []
    with open(args.claims) as claims:
        for line in claims:
            match = CLAIM.match(line)
            if match and FLOP.match(match.group(2)):
                renames.append((match.group(1), match.group(3)))

    with open(args.netlist) as source:
        text = source.read()
    for spare, register in renames:
        name = register if SIMPLE.match(register) else "\\" + register + " "
        declaration = re.compile(r"(\n\s*\S+\s+)" + re.escape(spare) + r"(\s*\()")
        text, count = declaration.subn(lambda match: match.group(1) + name + match.group(2), text)
        if count != 1:
            sys.exit(f"rename_claims: {spare} is declared {count} times in {args.netlist}")
        print(f"equiv: claimed spare {spare} checked as {register}")
    with open(args.netlist, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
