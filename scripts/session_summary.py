#!/usr/bin/env python3
"""Collect the flat timing or clock report sessions into one summary and judge them."""

import argparse
import sys
from pathlib import Path

FIGURES = {
    "timing": ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"],
    "clock": ["slew_limit_ps", "slew_over"],
}
HEADERS = {
    "timing": ["setup WNS ps", "setup TNS ps", "hold WNS ps", "hold TNS ps"],
    "clock": ["clock slew limit ps", "pins over"],
}
TITLES = {
    "timing": "Flat timing of ats_top across its levels",
    "clock": "Clocks of ats_top across its levels",
}


def read_result(path, figures):
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        key, _, value = line.partition(" ")
        value = value.strip()
        if key in figures and value != "none":
            try:
                values[key] = float(value)
            except ValueError:
                raise ValueError(f"{path}:{number}: {key} is not a number: {value!r}")
        else:
            values[key] = value
    missing = [key for key in figures if key not in values]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return values


def judge(kind, session, values):
    """The failures of one session."""
    if kind == "timing":
        if values["setup_wns_ps"] < 0 or values["hold_wns_ps"] < 0:
            return [f"{session}: setup WNS {values['setup_wns_ps']:.1f} ps, "
                    f"hold WNS {values['hold_wns_ps']:.1f} ps"]
        return []
    if values["slew_over"] > 0:
        return [f"{session}: {values['slew_over']:.0f} clock-tree pins over "
                f"{values['slew_limit_ps']} ps"]
    return []


def last_error(log):
    """The first error line of a session's log, to say why it stopped."""
    if not log.exists():
        return "no log"
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith("Error"):
            return line.strip()[:300]
    for line in lines:
        if "error" in line.lower():
            return line.strip()[:300]
    return f"no error in {log.name}, so it was stopped from outside (time-out?)"


def cell(key, value):
    if not isinstance(value, float):
        return value
    return f"{value:.0f}" if key == "slew_over" else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kind", required=True, choices=sorted(FIGURES))
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--modes", required=True, nargs="+")
    parser.add_argument("--corners", required=True, nargs="+")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    figures = FIGURES[args.kind]
    blank = ["-"] * len(figures)
    rows = []
    failures = []
    notes = []
    reports = []
    for mode in args.modes:
        for corner in args.corners:
            session = f"{mode}_{corner}"
            path = args.dir / f"{session}.result"
            if not path.exists():
                rows.append([mode, corner] + blank + ["did not run"])
                failures.append(f"{session}: no result, {last_error(args.dir / f'{session}.log')}")
                continue
            try:
                values = read_result(path, figures)
            except ValueError as error:
                rows.append([mode, corner] + blank + ["unreadable"])
                failures.append(str(error))
                continue
            problems = judge(args.kind, session, values)
            failures += problems
            verdict = "fail" if problems else "pass"
            rows.append([mode, corner] + [cell(key, values[key]) for key in figures] + [verdict])
            if values.get("clocks") != "propagated":
                notes.append(f"{session}: {values.get('clocks')} clocks")
            if values.get("note"):
                notes.append(f"{session}: {values['note']}")
            report = args.dir / f"{session}.txt"
            if report.exists():
                reports.append(report.read_text().rstrip())

    header = ["mode", "corner"] + HEADERS[args.kind] + ["result"]
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    lines = [TITLES[args.kind], ""]
    for row in [header] + rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    if notes:
        lines += ["", "Notes:"] + [f"  {note}" for note in notes]
    lines += ["", "FAIL" if failures else "PASS"]
    lines += [f"  {failure}" for failure in failures]
    for report in reports:
        lines += ["", report]
    text = "\n".join(lines) + "\n"
    args.out.write_text(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
