#!/usr/bin/env python3
"""Static IR drop of the slice and the top added per rail."""

import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")
DROP = re.compile(r"^\s*([0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?)\s*%")


def level_drops(path, design):
    """Drop in percent per rail from one sign-off report, or a list of faults."""
    try:
        with open(path) as report_file:
            report = json.load(report_file)
    except (OSError, ValueError) as error:
        return None, [f"{path} is missing or unreadable ({error})"]
    faults = []
    if report.get("top") != design:
        faults.append(f"{path} is a report of {report.get('top')!r}, not {design}")
    ir = report.get("checks", {}).get("ir") if isinstance(report.get("checks"), dict) else None
    if not isinstance(ir, dict) or not isinstance(ir.get("items"), list):
        return None, faults + [f"{path} has no ir check with items"]
    drops = {}
    for item in ir["items"]:
        name = item.get("name", "") if isinstance(item, dict) else ""
        if not name.startswith("drop/"):
            continue
        rail = name[len("drop/"):]
        match = DROP.match(str(item.get("text", "")))
        if not match:
            faults.append(f"{path}: unparsed {name} figure {item.get('text')!r}")
            continue
        drops[rail] = float(match.group(1))
    for rail in RAILS:
        if rail not in drops:
            faults.append(f"{path} has no drop/{rail} item in its ir check (status {ir.get('status')})")
    return drops, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", required=True, help="sign-off report.json of sge_slice")
    parser.add_argument("--top", required=True, help="sign-off report.json of sge_top")
    parser.add_argument("--limit-pct", type=float, default=2.5)
    args = parser.parse_args()

    slice_drops, slice_faults = level_drops(args.slice, "sge_slice")
    top_drops, top_faults = level_drops(args.top, "sge_top")
    faults = slice_faults + top_faults
    for fault in faults:
        print(f"FAIL ir sum: {fault}")
    if faults:
        return 1

    # The slice's rails hang from the top's grid, so the two drops add
    print(f"{'rail':<6}{'slice %':>10}{'top %':>10}{'sum %':>10}{'limit %':>10}")
    worst = 0.0
    for rail in RAILS:
        total = slice_drops[rail] + top_drops[rail]
        worst = max(worst, total)
        verdict = "pass" if total <= args.limit_pct else "over"
        print(f"{rail:<6}{slice_drops[rail]:>10.4f}{top_drops[rail]:>10.4f}{total:>10.4f}{args.limit_pct:>10g}  {verdict}")
    if worst <= args.limit_pct:
        print(f"PASS ir sum: worst rail {worst:.4f} % (at most {args.limit_pct:g} %)")
        return 0
    print(f"FAIL ir sum: worst rail {worst:.4f} % (at most {args.limit_pct:g} %)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
