#!/usr/bin/env python3
"""Threshold mix and hold-buffer share of a placed or routed DEF."""

import argparse
import re
import sys
from pathlib import Path

SLVT_LIMIT = 28.0
HOLD_LIMIT = 7.0

# Cells are counted by LEF class, tie cells included. Taps, fill, decap, end
# caps and macros are left out of both figures. Hold buffers are found by the
# instance name that the hold repair gives them (hold<N>).
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
COUNTED_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}
SKIPPED_CLASSES = {"CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "BLOCK"}


class CheckError(Exception):
    pass


def read_lef(paths):
    """Class and area (um2) of every LEF macro."""
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"missing LEF {path}")
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                name = words[1]
                masters[name] = {"class": None, "area": None}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;").strip()
            elif name and words[0] == "SIZE":
                match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line.strip())
                if not match:
                    raise CheckError(f"{path}: cannot read '{line.strip()}'")
                masters[name]["area"] = float(match.group(1)) * float(match.group(2))
            elif name and words[0] == "END" and len(words) >= 2 and words[1] == name:
                name = None
    return masters


def read_components(path):
    """(instance, master) of every component of the DEF."""
    if not Path(path).is_file():
        raise CheckError(f"missing DEF {path}")
    text = Path(path).read_text()
    text = re.sub(r"#[^\n]*", "", text)
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path} has no COMPONENTS section")
    declared = int(match.group(1))
    components = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: cannot read component '{statement.strip()[:60]}'")
        components.append((words[1], words[2]))
    if len(components) != declared:
        raise CheckError(f"{path}: COMPONENTS says {declared}, found {len(components)}")
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, once a file")
    parser.add_argument("--slvt-limit", type=float, default=SLVT_LIMIT, help="percent of cells, at most")
    parser.add_argument("--hold-limit", type=float, default=HOLD_LIMIT, help="percent of cell area, under")
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        components = read_components(arguments.def_file)

        cells = 0
        skipped = 0
        threshold_cells = {"SL": 0, "L": 0, "R": 0}
        cell_area = 0.0
        hold_count = 0
        hold_area = 0.0
        for instance, master in components:
            lef = masters.get(master)
            if lef is None:
                raise CheckError(f"no LEF macro {master} (instance {instance})")
            if lef["class"] in SKIPPED_CLASSES or (lef["class"] or "").startswith("ENDCAP"):
                skipped += 1
                continue
            if lef["class"] not in COUNTED_CLASSES:
                raise CheckError(f"{master} has LEF class {lef['class']}, neither counted nor left out")
            if lef["area"] is None:
                raise CheckError(f"{master} has no SIZE in the LEF")
            threshold = VT_SUFFIX.search(master)
            if not threshold:
                raise CheckError(f"threshold of {master} (instance {instance}) unknown")
            cells += 1
            threshold_cells[threshold.group(1)] += 1
            cell_area += lef["area"]
            if instance.lstrip("\\").startswith("hold"):
                hold_count += 1
                hold_area += lef["area"]
        if cells == 0:
            raise CheckError(f"{arguments.def_file} holds no standard cell")
    except CheckError as error:
        print(f"FAIL cell mix: {error}")
        return 1

    slvt_share = 100.0 * threshold_cells["SL"] / cells
    hold_share = 100.0 * hold_area / cell_area
    print(f"cells counted {cells} (left out: {skipped} taps, fill, decap and macros)")
    print(f"SLVT {threshold_cells['SL']}  LVT {threshold_cells['L']}  RVT {threshold_cells['R']}")
    print(f"cell area {cell_area:.2f} um2, hold buffers {hold_count} with {hold_area:.2f} um2")

    failures = []
    if slvt_share > arguments.slvt_limit:
        failures.append(f"SLVT above {arguments.slvt_limit:g}%")
    if hold_share >= arguments.hold_limit:
        failures.append(f"hold buffers at or above {arguments.hold_limit:g}%")
    verdict = "FAIL" if failures else "PASS"
    reason = f" ({', '.join(failures)})" if failures else ""
    print(f"{verdict} cell mix: SLVT {slvt_share:.2f}% of {cells} cells (limit {arguments.slvt_limit:g}%), "
          f"hold buffers {hold_share:.2f}% of cell area (limit under {arguments.hold_limit:g}%){reason}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
