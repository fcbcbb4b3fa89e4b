#!/usr/bin/env python3
"""Setup and hold of both levels and the flat run in one table."""

import argparse
import json
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
FLAT_CORNERS = {"slow": "SS", "fast": "FF"}
NUMBER = r"(-?\d+(?:\.\d+)?)"


class ReportError(Exception):
    pass


def level_rows(level, grade, path):
    """Rows of one sign-off slack run, slacks in ps."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError(f"{path} is missing or unreadable ({error})")
    if report.get("top") != f"sge_{level}":
        raise ReportError(f"{path} is a report of {report.get('top')!r}, not sge_{level}")
    if not isinstance(report.get("checks"), dict) or "slack" not in report["checks"]:
        raise ReportError(f"{path} has no slack check")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise ReportError(f"{path} has no figures")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            # The grade script prints its factors in each timing session, which
            # shows the grade that the run was given
            log = os.path.join(os.path.dirname(path), "timing", mode, corner, "sta.log")
            try:
                with open(log) as handle:
                    grades = re.findall(r"^grade: (\S+) at (\S+),", handle.read(), re.MULTILINE)
            except OSError as error:
                raise ReportError(f"cannot read {log}: {error}")
            if not grades or set(grades) != {(grade, corner)}:
                raise ReportError(f"{log} has the grade lines {grades}, expected {grade} at {corner}")
            row = {"level": level, "grade": grade, "mode": mode, "corner": corner}
            for item in ("setup", "hold"):
                key = f"{item}_slack_{mode}_{corner}_ns"
                if not isinstance(figures.get(key), (int, float)):
                    raise ReportError(f"{path} has no figure {key}")
                row[f"{item}_wns"] = 1000.0 * figures[key]
                # Sign-off records the worst slack of each mode and corner only
                row[f"{item}_tns"] = None
            rows.append(row)
    return rows


def flat_row(run, path):
    """Row of one flat timing log, in ps as the log gives them."""
    corner_name, _, grade = run.partition("_")
    if corner_name not in FLAT_CORNERS or grade not in ("eol", "fresh"):
        raise ReportError(f"unknown flat run {run}")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")

    def one(pattern, label):
        found = re.findall(pattern, text, re.MULTILINE)
        if len(found) != 1:
            raise ReportError(f"{path}: {len(found)} {label} lines, 1 expected")
        return found[0]

    if one(r"^exit_code (\d+)$", "exit code") != "0":
        raise ReportError(f"{path}: the session did not end cleanly")
    one(r"^(end of flat timing)$", "end")
    header = one(r"^run corner (\S+) grade (\S+) mode (\S+)$", "run")
    if header != (corner_name, grade, "func"):
        raise ReportError(f"{path} is the run {' '.join(header)}, not {corner_name} {grade} func")
    row = {"level": "flat", "grade": grade, "mode": "func", "corner": FLAT_CORNERS[corner_name]}
    for item in ("setup", "hold"):
        row[f"{item}_wns"] = float(one(rf"^{item}_wns {NUMBER}$", f"{item}_wns"))
        row[f"{item}_tns"] = float(one(rf"^{item}_tns {NUMBER}$", f"{item}_tns"))
    return row


def cell(value):
    return "n/r" if value is None else f"{value:+.1f}" if value else "0.0"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", default=[], metavar="LEVEL:GRADE:REPORT",
                        help="report.json of a sign-off slack run")
    parser.add_argument("--flat", action="append", default=[], metavar="RUN:LOG",
                        help="flat timing log, RUN as slow_eol")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    try:
        for entry in args.level:
            level, grade, path = entry.split(":", 2)
            rows += level_rows(level, grade, path)
        for entry in args.flat:
            run, path = entry.split(":", 1)
            rows.append(flat_row(run, path))
    except (ReportError, ValueError) as error:
        print(f"FAIL timing report: {error}")
        return 1
    if not rows:
        print("FAIL timing report: no runs given")
        return 1

    heads = ["level", "grade", "mode", "corner", "setup WNS ps", "setup TNS ps", "hold WNS ps", "hold TNS ps"]
    order = {"slice": 0, "top": 1, "flat": 2}
    rows.sort(key=lambda row: (order.get(row["level"], 3), row["grade"] != "eol", MODES.index(row["mode"]),
                               CORNERS.index(row["corner"])))
    lines = []
    for row in rows:
        lines.append([row["level"], row["grade"], row["mode"], row["corner"], cell(row["setup_wns"]),
                      cell(row["setup_tns"]), cell(row["hold_wns"]), cell(row["hold_tns"])])
    widths = [max(len(text) for text in column) for column in zip(heads, *lines)]
    rule = "  ".join("=" * width for width in widths)
    with open(args.out, "w") as out:
        print(rule, file=out)
        print("  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), file=out)
        print(rule, file=out)
        for line in lines:
            print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip(), file=out)
        print(rule, file=out)
        print("n/r: not reported, sign-off records the worst slack of each mode and corner only", file=out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
