#!/usr/bin/env python3
"""Collect the flat timing or clock report sessions into one summary and judge them."""

import argparse
import sys
from pathlib import Path

FIGURES = {
    "timing": ["core_clk_period_ps", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"],
    "clock": ["core_clk_period_ps", "slew_limit_ps", "slew_over"],
}
HEADERS = {
    "timing": ["core_clk ps", "setup WNS ps", "setup TNS ps", "hold WNS ps", "hold TNS ps"],
    "clock": ["core_clk ps", "clock slew limit ps", "pins over"],
}
# Only the functional mode reads the speed grade. Scan shift has its own 10 ns clocks.
GRADED_MODES = {"func"}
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


def grade_problems(session, mode, values, grade):
    """A session whose constraints read another grade, or none where they must read one."""
    found = values.get("grade", "none")
    if mode in GRADED_MODES and found != grade:
        return [f"{session}: the constraints were read at grade {found}, not {grade}"]
    if mode not in GRADED_MODES and found not in ("none", grade):
        return [f"{session}: the constraints were read at grade {found}, not {grade}"]
    return []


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
    return f"{value:.0f}" if key in ("slew_over", "core_clk_period_ps") else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kind", required=True, choices=sorted(FIGURES))
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--modes", required=True, nargs="+")
    parser.add_argument("--corners", required=True, nargs="+")
    parser.add_argument("--grade", required=True, help="speed grade that the sessions were run at")
    parser.add_argument("--record", action="store_true",
                        help="record the figures without judging them; a session that did not run still fails")
    parser.add_argument("--title", help="first line of the summary")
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
            wrong_grade = grade_problems(session, mode, values, args.grade)
            failures += wrong_grade
            problems = judge(args.kind, session, values)
            if args.record:
                notes += [f"{problem} (recorded, not judged)" for problem in problems]
                verdict = "fail" if wrong_grade else "recorded"
            else:
                failures += problems
                verdict = "fail" if problems or wrong_grade else "pass"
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
    title = args.title or TITLES[args.kind]
    lines = [f"{title}, grade {args.grade}", ""]
    for row in [header] + rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    if notes:
        lines += ["", "Notes:"] + [f"  {note}" for note in notes]
    if failures:
        lines += ["", "FAIL"]
    else:
        lines += ["", "PASS, figures recorded and not judged" if args.record else "PASS"]
    lines += [f"  {failure}" for failure in failures]
    for report in reports:
        lines += ["", report]
    text = "\n".join(lines) + "\n"
    args.out.write_text(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
