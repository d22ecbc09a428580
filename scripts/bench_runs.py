#!/usr/bin/env python3
"""Bench runs on a tree of rtl/ and tb/: the file list and run list, and the verdict."""

import argparse
import json
import pathlib
import re
import sys


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def prepare(args):
    design = json.loads(pathlib.Path(args.design).read_text())
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # sources from the given trees, everything else from the checkout
    roots = {"rtl": pathlib.Path(args.rtl), "tb": pathlib.Path(args.tb)}
    lines = []
    for name in design["files"] + design["bench"]["files"]:
        top, _, rest = name.partition("/")
        path = roots[top] / rest if top in roots else pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"bench: missing source {path}")
        lines.append(str(path.resolve()))
    for directory in design["bench"]["inc"]:
        top, _, rest = directory.partition("/")
        path = roots[top] / rest if top in roots else pathlib.Path(directory)
        lines.append(f"+incdir+{path.resolve()}")
    (out / "files.f").write_text("\n".join(lines) + "\n")

    runs = list(json.loads(pathlib.Path(args.runs or args.design).read_text())["bench"]["plusargs"])
    period = design["clocks"][0]["period_ns"]
    with open(out / "runs.txt", "w") as handle:
        for plusargs in runs:
            handle.write(f"{run_name(plusargs)} {plusargs} +period_ns={period}\n")
    print(f"bench: {len(runs)} runs in {out}")


def verdict(args):
    out = pathlib.Path(args.out)
    failed = 0
    for line in (out / "runs.txt").read_text().splitlines():
        name = line.split()[0]
        log = out / f"{name}.log"
        status = out / f"{name}.status"
        text = log.read_text(errors="replace") if log.is_file() else ""
        code = status.read_text().strip() if status.is_file() else "none"
        results = re.findall(r"^BENCH (PASS|FAIL).*$", text, re.M)
        figures = re.findall(r"^FIGURE (\S+) (\S+)", text, re.M)
        passed = code == "0" and results and results[-1] == "PASS" and "FAIL" not in results
        shown = " ".join(f"{key}={value}" for key, value in figures if key != "cycles")
        cycles = dict(figures).get("cycles", "?")
        print(f"{'PASS' if passed else 'FAIL'}  {name:36} {cycles:>7} cycles  {shown}")
        if not passed:
            failed += 1
            for miss in re.findall(r"^BENCH FAIL cycle.*$", text, re.M)[:3]:
                print(f"      {miss}")
    if failed:
        print(f"bench: {failed} runs failed")
        return 1
    print("bench: every run passed")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--design", default="design.json")
    first.add_argument("--rtl", default="rtl")
    first.add_argument("--tb", default="tb")
    first.add_argument("--runs", default="", help="design file whose plusargs give the runs instead")
    first.add_argument("--out", required=True)
    second = commands.add_parser("verdict")
    second.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
        return 0
    return verdict(args)


if __name__ == "__main__":
    sys.exit(main())
