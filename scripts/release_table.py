#!/usr/bin/env python3
"""Before-and-after table of two releases from their sign-off reports and final DEFs."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_vt import count_flavors  # noqa: E402

LEVELS = ("ats_slice", "ats_arrival", "ats_top")


def report(folder, config):
    path = os.path.join(folder, config, "report.json")
    with open(path) as text:
        data = json.load(text)
    if data.get("verdict") is None:
        raise SystemExit(f"release_table: {path} has no verdict")
    return data


def figure(data, name, path):
    value = data["figures"].get(name)
    if value is None:
        raise SystemExit(f"release_table: {path} has no figure {name}")
    return value


def drops(data):
    found = {}
    for item in data["checks"]["ir"]["items"]:
        match = re.match(r"drop/(VDD|VSS)$", item["name"])
        if match:
            found[match.group(1)] = float(item["text"].split()[0])
    if set(found) != {"VDD", "VSS"}:
        raise SystemExit("release_table: a report lacks the drop of a rail")
    return found


def spares(def_path):
    count = 0
    in_components = False
    with open(def_path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                return count
            elif in_components and words[:1] == ["-"] and words[1].startswith("spare_") \
                    and not words[2].startswith("TIELO"):
                count += 1
    raise SystemExit(f"release_table: {def_path} has no complete COMPONENTS section")


def column(signoff, builds, level):
    slow = report(signoff, level)
    fast = report(signoff, level + "_1250")
    path = os.path.join(signoff, level)
    holds = [value for name, value in slow["figures"].items() if name.startswith("hold_slack_")]
    flavors = count_flavors(os.path.join(builds, level, "8_final.def"))
    rail = drops(slow)
    return {
        "cells": f"{figure(slow, 'placed_cells', path):,.0f}",
        "spares": f"{spares(os.path.join(builds, level, '8_final.def')):,}",
        "utilization": f"{figure(slow, 'utilisation_pct', path):.2f}%",
        "setup 1.19 GHz": f"{1000 * figure(slow, 'setup_slack_func_SS_ns', path):+.1f} ps, TNS 0",
        "setup 1.25 GHz": f"{1000 * figure(fast, 'setup_slack_func_SS_ns', path):+.1f} ps, TNS 0",
        "hold": f"{1000 * min(holds):+.1f} ps",
        "SLVT share": f"{100.0 * flavors['SLVT'] / sum(flavors.values()):.1f}%",
        "drop VDD / VSS": f"{rail['VDD']:.2f}% / {rail['VSS']:.2f}%",
        "leakage, TT": f"{figure(slow, 'leakage_power_mw', path):.3f} mW",
        "power, TT, 1.19 GHz": f"{figure(slow, 'power_mw', path):.1f} mW",
        "wire length": f"{figure(slow, 'wire_length_um', path) / 1000:,.1f} mm",
        "DRC": f"{figure(slow, 'drc_violations', path):.0f}",
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", nargs=3, metavar=("NAME", "SIGNOFF", "BUILDS"), required=True)
    parser.add_argument("--after", nargs=3, metavar=("NAME", "SIGNOFF", "BUILDS"), required=True)
    args = parser.parse_args()

    columns = []
    for level in LEVELS:
        for name, signoff, builds in (args.before, args.after):
            columns.append((f"``{level}``, {name}", column(signoff, builds, level)))
    rows = list(columns[0][1])
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Figure")
    for title, _ in columns:
        print(f"     - {title}")
    for row in rows:
        print(f"   * - {row}")
        for _, values in columns:
            print(f"     - {values[row]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
