#!/usr/bin/env python3
"""Spare cells of a placed or routed DEF: free or claimed, by type and group, and their area."""

import argparse
import json
import re
import sys

FLOP_CONTROL_PINS = {"CLK", "SE", "SI"}
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
SPARE_NAME = re.compile(r"spare_(.+)_(\d+)_([^_]+)$")
TIE_NAME = re.compile(r"spare_(.+)_tie\d+$")


def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = masters[words[1]] = {"class": "", "area": None, "inputs": set(), "outputs": set()}
                elif macro is None:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif words[0] == "SIZE":
                    macro["area"] = float(words[1]) * float(words[3])
                elif words[0] == "DIRECTION" and pin is not None and words[1] in ("INPUT", "OUTPUT"):
                    macro["inputs" if words[1] == "INPUT" else "outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif pin is None:
                        macro = None
    return masters


def read_def(path):
    components = {}
    nets = []
    declared = {}
    section = connecting = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words == ["END", section]:
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-" and len(words) >= 3:
                    components[words[1]] = words[2]
                elif words[0] != "+":
                    raise ValueError(f"{path}:{number}: unreadable component line")
                continue

            # connections run up to the first + or ; outside parentheses, wiring follows
            if words[0] == "-" and len(words) >= 2:
                connecting = []
                nets.append(connecting)
                words = words[2:]
            elif words[0] not in ("(", "+", "NEW", ";"):
                raise ValueError(f"{path}:{number}: unreadable net line")
            index = 0
            while connecting is not None and index < len(words) and words[index] == "(":
                close = words.index(")", index) if ")" in words[index:] else -1
                if close < index + 3:
                    raise ValueError(f"{path}:{number}: unreadable net connection")
                if words[index + 1] not in ("PIN", "*"):
                    connecting.append((words[index + 1], words[index + 2]))
                index = close + 1
            if connecting is not None and index < len(words):
                if words[index] not in ("+", ";"):
                    raise ValueError(f"{path}:{number}: unreadable net line")
                connecting = None

    if section is not None:
        raise ValueError(f"{path}: {section} section not closed")
    for name, found in (("COMPONENTS", len(components)), ("NETS", len(nets))):
        if declared.get(name) != found:
            raise ValueError(f"{path}: {name} declares {declared.get(name)}, {found} read")
    return components, nets


def report(def_path, lef_paths):
    masters = read_lef(lef_paths)
    components, nets = read_def(def_path)
    for name, master in components.items():
        if master not in masters or masters[master]["area"] is None:
            raise ValueError(f"{name}: unknown master {master}")

    # pins on nets that a tie-low cell drives
    tied = set()
    for net in nets:
        if any(inst in components and components[inst].startswith("TIELO")
               and pin in masters[components[inst]]["outputs"] for inst, pin in net):
            tied.update(net)

    types, groups, claimed = {}, {}, []
    area = {"spares": 0.0, "ties": 0.0, "function": 0.0}
    function_cells = 0
    for name, master in sorted(components.items()):
        cell_area = masters[master]["area"]
        if name.startswith("spare_"):
            is_tie = master.startswith("TIELO")
            match = (TIE_NAME if is_tie else SPARE_NAME).match(name)
            if not match:
                raise ValueError(f"{name}: no group in the spare cell's name")
            group = groups.setdefault(match.group(1), {"free": 0, "claimed": 0, "ties": 0})
            if is_tie:
                group["ties"] += 1
                area["ties"] += cell_area
                continue
            data_pins = masters[master]["inputs"] - FLOP_CONTROL_PINS
            state = "free" if all((name, pin) in tied for pin in data_pins) else "claimed"
            if state == "claimed":
                claimed.append(name)
            group[state] += 1
            types.setdefault(master, {"free": 0, "claimed": 0})[state] += 1
            area["spares"] += cell_area
        elif masters[master]["class"] == "CORE" and not master.startswith(PHYSICAL_ONLY):
            function_cells += 1
            area["function"] += cell_area
    if not function_cells:
        raise ValueError(f"{def_path}: no standard cells besides spares")

    spare_cells = sum(counts["free"] + counts["claimed"] for counts in types.values())
    return {"def": def_path, "spares": spare_cells, "free": spare_cells - len(claimed), "claimed": claimed,
            "ties": sum(group["ties"] for group in groups.values()),
            "spare_area_um2": round(area["spares"] + area["ties"], 4), "tie_area_um2": round(area["ties"], 4),
            "function_cells": function_cells, "function_area_um2": round(area["function"], 4),
            "spare_area_pct": round(100.0 * (area["spares"] + area["ties"]) / area["function"], 4),
            "types": dict(sorted(types.items())), "groups": dict(sorted(groups.items()))}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--json")
    args = parser.parse_args()
    try:
        result = report(args.def_file, args.lef)
    except (OSError, ValueError, IndexError) as error:
        print(f"spare_report: error: {error}", file=sys.stderr)
        return 2

    print(f"spare_report: {result['def']}: {result['spares']} spares, {result['free']} free, "
          f"{len(result['claimed'])} claimed, {result['ties']} ties")
    print(f"{'type or group':<28} {'free':>6} {'claimed':>8} {'ties':>6}")
    for name, counts in list(result["types"].items()) + list(result["groups"].items()):
        print(f"{name:<28} {counts['free']:>6} {counts['claimed']:>8} {counts.get('ties', ''):>6}")
    for name in result["claimed"]:
        print(f"claimed {name}")
    print(f"spare area {result['spare_area_um2']:.3f} um2 (ties {result['tie_area_um2']:.3f}), "
          f"{result['spare_area_pct']:.3f}% of the function's {result['function_cells']} cells "
          f"and {result['function_area_um2']:.3f} um2")
    if args.json:
        with open(args.json, "w") as out:
            json.dump(result, out, indent=2)
            out.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
