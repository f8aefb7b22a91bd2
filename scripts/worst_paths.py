#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
CHECKS = ["setup", "hold"]
START = re.compile(r"^Startpoint: (\S+)")
END = re.compile(r"^Endpoint: (\S+)")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")
PIN = re.compile(r"\s(\S+)/(\w+) \(\w+\)\s*$")


def worst_path(report):
    worst = None
    start = end = pin = None
    last_pin = None
    for line in report.read_text().splitlines():
        if match := START.match(line):
            start, end, last_pin = match.group(1), None, None
        elif match := END.match(line):
            end = match.group(1)
        elif "data arrival time" in line and last_pin is not None and pin is None:
            pin = last_pin
        elif match := SLACK.match(line):
            if start is None or end is None:
                raise ValueError(f"{report}: slack line without start or end point")
            slack = float(match.group(1)) * 1000.0
            if worst is None or slack < worst[0]:
                worst = (slack, start, end, pin or "")
            start = end = pin = None
        elif match := PIN.search(line):
            if pin is None and end is not None and match.group(1) == end:
                last_pin = match.group(2)
    if worst is None:
        raise ValueError(f"{report}: no path")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", default="build/signoff/svm_slice/timing")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", default="",
                        help="how the reports were made, if not by make signoff-record")
    args = parser.parse_args()

    rows = []
    problems = []
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                report = Path(args.timing) / mode / corner / f"{check}.rpt"
                if not report.is_file():
                    problems.append(f"{report} is missing")
                    continue
                try:
                    slack, start, end, pin = worst_path(report)
                except ValueError as error:
                    problems.append(str(error))
                    continue
                ending = f"``{end}`` ({pin})" if pin else f"``{end}``"
                rows.append((mode, corner, check, f"{slack:+.1f}", f"``{start}``", ending))
    if problems:
        for problem in problems:
            print(f"worst_paths: {problem}", file=sys.stderr)
        print("worst_paths: FAIL, no table written", file=sys.stderr)
        return 1

    title = f"Run {args.run}: worst paths at sign-off"
    source = args.source or (f"``make signoff-record`` in the clean checkout of ``{args.commit}``")
    lines = [
        title,
        "=" * len(title),
        "",
        f"Written by ``scripts/worst_paths.py`` from the timing reports of {source}",
        "(extracted parasitics, 5% OCV, the SDC of each mode) on the final",
        f"database of run ``{args.run}``. The worst path of each mode, corner and",
        "check; slack in ps.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Mode",
        "     - Corner",
        "     - Check",
        "     - Worst slack",
        "     - Startpoint",
        "     - Endpoint",
    ]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"worst_paths: {len(rows)} rows written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
