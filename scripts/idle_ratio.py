#!/usr/bin/env python3
"""Idle standard-cell power of the block against its full-load power."""

import argparse
import json
import sys

# Standard cells are every group of the report but the macros and pads
STANDARD_CELL_GROUPS = ("Sequential", "Combinational", "Clock")


def read_groups(path):
    try:
        with open(path) as report:
            groups = json.load(report)
        total = sum(float(groups[group]["total"]) for group in STANDARD_CELL_GROUPS)
        check = float(groups["Total"]["total"]) - float(groups["Macro"]["total"]) - float(groups["Pad"]["total"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL idle power: {path} is missing or unparsed ({error!r})")
        sys.exit(1)
    if abs(total - check) > 5e-3 * max(abs(check), 1e-9):
        print(f"FAIL idle power: the groups of {path} do not add up to its total")
        sys.exit(1)
    return {group: float(groups[group]["total"]) * 1e3 for group in STANDARD_CELL_GROUPS}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--idle", required=True, help="report_power JSON of the idle window")
    parser.add_argument("--full", required=True, help="report_power JSON of the full-load window")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    args = parser.parse_args()

    idle_groups = read_groups(args.idle)
    full_groups = read_groups(args.full)
    idle = sum(idle_groups.values())
    full = sum(full_groups.values())
    if full <= 0.0:
        print(f"FAIL idle power: full-load power is {full} mW")
        sys.exit(1)
    ratio = 100.0 * idle / full
    print(f"idle_mw {idle:.4f}")
    print(f"full_mw {full:.4f}")
    print(f"ratio_pct {ratio:.3f}")

    # Combinational activity is propagated, not simulated, and can be high.
    # The ratio against full-load registers and clock alone bounds that error.
    registers_clock = full_groups["Sequential"] + full_groups["Clock"]
    print(f"full_registers_clock_mw {registers_clock:.4f}")
    if registers_clock > 0.0:
        print(f"ratio_registers_clock_pct {100.0 * idle / registers_clock:.3f}")

    if ratio <= args.limit_pct:
        print(f"PASS idle power: {ratio:.3f} % of full load (at most {args.limit_pct:g} %)")
        return 0
    print(f"FAIL idle power: {ratio:.3f} % of full load (at most {args.limit_pct:g} %)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
