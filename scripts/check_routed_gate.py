#!/usr/bin/env python3
"""Judge the log of one routed-check session, passing failures that signoff/pending lists."""

import argparse
import re
import sys

REQUIRED = [
    "placement", "macros", "supply", "supply_grid", "unrouted_nets", "drc_final",
    "sdc_unmatched", "unconstrained_endpoints", "extraction", "setup_wns", "hold_wns",
]
CHECK_LINE = re.compile(r"^check (\S+) (\S+) (PASS|FAIL)$")
SUMMARY_LINE = re.compile(r"^routed: (\d+) failed$")


def pending_keys(path):
    keys = set()
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^(\S+)", line)
            if match:
                keys.add(match.group(1))
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="level name as signoff/pending spells it (sge_slice)")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--exit-code", type=int, required=True, help="exit code of the check session")
    parser.add_argument("log")
    args = parser.parse_args()

    keys = pending_keys(args.pending)
    try:
        with open(args.log, errors="replace") as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        print(f"FAIL routed gate {args.level}: no log ({error})")
        return 1

    checks = []
    summaries = []
    details = []
    for line in lines:
        if re.match(r"^  \S", line):
            details.append(line)
        match = CHECK_LINE.match(line)
        if match:
            checks.append(match.groups())
        match = SUMMARY_LINE.match(line)
        if match:
            summaries.append(int(match.group(1)))

    # The session itself must have ended as it says
    problems = []
    names = [name for name, _, _ in checks]
    for name in REQUIRED:
        if name not in names:
            problems.append(f"no line for check {name}")
    if not any(name.startswith("drc_") and name != "drc_final" for name in names):
        problems.append("no line for a router marker report")
    if len(summaries) != 1:
        problems.append(f"{len(summaries)} summary lines, expected one")
    else:
        failed = sum(1 for _, _, word in checks if word == "FAIL")
        if failed != summaries[0]:
            problems.append(f"{failed} FAIL lines, the summary says {summaries[0]}")
        if (args.exit_code == 0) != (summaries[0] == 0):
            problems.append(f"exit code {args.exit_code} with {summaries[0]} failed")

    unlisted = 0
    listed = 0
    for name, figure, word in checks:
        key = f"{args.level}_routed_{name}"
        if word == "FAIL" and key in keys:
            listed += 1
            print(f"check {name} {figure} listed")
        else:
            if word == "FAIL":
                unlisted += 1
            elif key in keys:
                print(f"note: {key} is listed in {args.pending} but passes")
            print(f"check {name} {figure} {word}")

    for line in details[:20]:
        print(line)
    if len(details) > 20:
        print(f"  ... {len(details) - 20} more lines in {args.log}")
    for problem in problems:
        print(f"FAIL routed gate: {problem} in {args.log}")
    verdict = "FAIL" if unlisted or problems else "PASS"
    print(f"{verdict} routed gate {args.level}: {unlisted} failed, {listed} listed ({args.log})")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
