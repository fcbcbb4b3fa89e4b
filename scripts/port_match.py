#!/usr/bin/env python3
"""Judge the port register match in a flat timing log (slow corner, end of life).

The log must be complete, come from the slow corner at end of life, and hold
one port_match line for each slice copy. Every pair of a top register and a
slice port register that meet at a slice pin must clock within the limit.
"""

import argparse
import re
import sys

LINE = re.compile(
    r"^port_match (\S+) pairs (\d+) unpaired_pins (\d+) worst (-?\d+(?:\.\d+)?) at (\S+) "
    r"top (\S+) (-?\d+(?:\.\d+)?) slice (\S+) (-?\d+(?:\.\d+)?)$", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log")
    parser.add_argument("--slices", type=int, default=8)
    parser.add_argument("--limit", type=float, default=30.0, help="ps")
    args = parser.parse_args()

    try:
        with open(args.log) as handle:
            text = handle.read()
    except OSError as error:
        print(f"FAIL port match: cannot read {args.log}: {error}")
        return 1

    faults = []
    if not re.search(r"^run corner slow grade eol mode func$", text, re.MULTILINE):
        faults.append("the log is not the slow corner at end of life in func mode")
    if not re.search(r"^exit_code 0$", text, re.MULTILINE):
        faults.append("the session did not end with exit code 0")
    if not re.search(r"^end of flat timing$", text, re.MULTILINE):
        faults.append("the session stopped before its end line")
    if re.search(r"^port_match ", text, re.MULTILINE) and len(re.findall(r"^port_match ", text, re.MULTILINE)) != len(LINE.findall(text)):
        faults.append("a port_match line could not be read")

    rows = LINE.findall(text)
    names = [row[0] for row in rows]
    if len(rows) != args.slices or len(set(names)) != args.slices:
        faults.append(f"{len(rows)} port_match lines for {len(set(names))} slices, {args.slices} expected")

    worst = None
    for name, pairs, unpaired, difference, pin, top, top_arrival, inner, inner_arrival in rows:
        difference = float(difference)
        print(f"{name}: {pairs} pairs, {unpaired} pins unpaired, worst {difference:.1f} ps at {pin}"
              f" ({top} {float(top_arrival):.1f} ps, {inner} {float(inner_arrival):.1f} ps)")
        if int(pairs) == 0:
            faults.append(f"{name} has no register pair")
        if difference > args.limit:
            faults.append(f"{name}: {difference:.1f} ps > {args.limit} ps at {pin}")
        worst = difference if worst is None else max(worst, difference)

    for fault in faults:
        print(f"  FAIL {fault}")
    if worst is not None:
        print(f"worst pair {worst:.1f} ps (limit {args.limit} ps)")
    print("FAIL port match" if faults else "PASS port match")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
