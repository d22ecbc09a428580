#!/usr/bin/env python3
"""CI gate on the last stage of a level's flow.

Fails on an unconstrained endpoint, a constraint that matches nothing, an illegal
placement or macro, an unconnected supply, an unrouted net, a router violation or
negative slack, unless signoff/pending lists the item as flow-gate/LEVEL/ITEM.
"""
import argparse
import pathlib
import re
import sys


def pending_items(path):
    items = {}
    if not path.exists():
        return items
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        items[key] = reason.strip()
    return items


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        parts = line.split(None, 1)
        if len(parts) != 2:
            raise ValueError(f"{path}: unparsed line '{line}'")
        figures[parts[0]] = parts[1]
    return figures


def router_violations(path):
    return sum(1 for line in path.read_text().splitlines()
               if line.strip().startswith("violation type:"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--gate", required=True, help="figures written by flow_gate.tcl")
    parser.add_argument("--log", required=True, help="log of the gate's session")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    build = pathlib.Path(args.build)
    pending = pending_items(pathlib.Path(args.pending))
    failures = []
    notes = []

    def judge(item, bad, figure):
        key = f"flow-gate/{args.level}/{item}"
        if not bad:
            notes.append(f"pass {item}: {figure}")
        elif key in pending:
            notes.append(f"pending {item}: {figure} ({pending[key]})")
        else:
            failures.append(f"{item}: {figure}")

    gate = read_figures(pathlib.Path(args.gate))
    log = pathlib.Path(args.log).read_text()
    if "gate: done" not in log:
        failures.append("the gate's session did not finish")

    setup_lines = [line for line in pathlib.Path(gate["check_setup_file"]).read_text().splitlines()
                   if line.strip()]
    judge("check_setup", bool(setup_lines), "; ".join(setup_lines) or "clean")

    unmatched = re.findall(r"\[WARNING STA-\d+\] .*(?:not found|does nothing).*", log)
    judge("sdc_matches", bool(unmatched), "; ".join(unmatched) or "every constraint matches")

    judge("placement", "placement_ok" not in gate, gate.get("placement_error", "legal"))
    for net in ("VDD", "VSS"):
        judge(f"grid_{net}", f"grid_ok_{net}" not in gate, gate.get(f"grid_error_{net}", "connected"))
    judge("supply_pins", int(gate["unconnected_supply_pins"]) != 0,
          f"{gate['unconnected_supply_pins']} unconnected supply pins")
    judge("macros", int(gate["illegal_macros"]) != 0, f"{gate['illegal_macros']} illegal macros")
    judge("unrouted", int(gate["unrouted_nets"]) != 0, f"{gate['unrouted_nets']} unrouted nets")

    stage_number = int(args.stage.split("_")[0])
    if stage_number >= 7:
        drc = build / "reports" / "7_route_drc.rpt"
        if not drc.exists():
            failures.append(f"missing {drc}")
        else:
            # the routed repair stage reroutes its own nets and writes a report per session
            reports = [drc] + sorted((build / "reports").glob("7_repair*_drc.rpt"))
            counts = [router_violations(report) for report in reports]
            judge("drc", sum(counts) != 0,
                  f"{sum(counts)} router violations in {len(reports)} reports")

    for corner in ("slow", "fast"):
        report = build / "reports" / f"{args.stage}_{corner}_timing.txt"
        if not report.exists():
            failures.append(f"missing {report}")
            continue
        figures = read_figures(report)
        wns = float(figures["wns_ps"])
        hold = float(figures["hold_wns_ps"])
        judge(f"setup_{corner}", wns < 0, f"WNS {wns} ps, TNS {figures['tns_ps']} ps")
        judge(f"hold_{corner}", hold < 0, f"hold WNS {hold} ps")

    for note in notes:
        print(f"{args.level}: {note}")
    for failure in failures:
        print(f"{args.level}: FAIL: {failure}")
    print(f"flow gate {args.level} {args.stage}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
