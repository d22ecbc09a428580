#!/usr/bin/env python3
"""Copy a gate netlist with some output ports of the top module turned into wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.compile(r"^\s*module\s+\\?" + re.escape(args.top) + r"\s*\((.*?)\);", re.M | re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"remove_ports: module {args.top} not found in {args.netlist}")
    end = text.find("endmodule", match.end())
    if end < 0:
        sys.exit(f"remove_ports: module {args.top} has no end")

    ports = [name.strip() for name in match.group(1).split(",")]
    missing = [port for port in args.port if port not in ports]
    if missing:
        sys.exit(f"remove_ports: no port {' '.join(missing)} on {args.top}")
    kept = [name for name in ports if name not in args.port]
    new_header = text[match.start():match.start(1)] + ", ".join(kept) + ");"

    body = text[match.end():end]
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda found: found.group(1) + "wire" + found.group(2) + port + ";", body)
        if count != 1:
            sys.exit(f"remove_ports: {count} output declarations of {port} in {args.top}")
        duplicate = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;\n", re.M)
        declarations = duplicate.findall(body)
        if len(declarations) > 1:
            body = duplicate.sub("", body, count=len(declarations) - 1)

    with open(args.output, "w") as target:
        target.write(text[:match.start()] + new_header + body + text[end:])


if __name__ == "__main__":
    main()
