#!/usr/bin/env python3
"""Hold a placed design to the specification's share of SLVT cells."""

import argparse
import re
import sys

SLVT_LIMIT_PCT = 32.0
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def count_flavors(def_path):
    counts = {"RVT": 0, "LVT": 0, "SLVT": 0}
    in_components = False
    with open(def_path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                in_components = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            if in_components and words[0] == "-" and len(words) >= 3:
                master = words[2]
                if master.startswith(PHYSICAL_ONLY):
                    continue
                match = FLAVOR.search(master)
                if match:
                    counts[NAMES[match.group(1)]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT)
    args = parser.parse_args()

    counts = count_flavors(args.def_file)
    total = sum(counts.values())
    if total == 0:
        print(f"check_vt: no standard cells in {args.def_file}")
        return 1
    shares = {name: 100.0 * count / total for name, count in counts.items()}
    summary = ", ".join(f"{name} {counts[name]} ({shares[name]:.1f}%)" for name in counts)
    verdict = "PASS" if shares["SLVT"] <= args.limit else "FAIL"
    print(f"check_vt: {verdict}: {total} cells: {summary}; SLVT limit {args.limit:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
