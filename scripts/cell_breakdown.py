#!/usr/bin/env python3
"""Placed cells of a routed level by kind, from its DEF and the LEFs."""

import argparse
import re
import sys
from pathlib import Path

from cell_mix import CheckError, read_lef

# Masters by function
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
LOGIC_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}
TIE_CLASSES = {"CORE TIEHIGH", "CORE TIELOW"}

# Instance names that synthesis and the flow give
SYNTHESIZED = re.compile(r"^_\d+_$")
REBUILT = re.compile(r"^remap\d+$")
REPAIR_BUFFER = re.compile(r"^(rebuffer|split|wire|max_length|load_slew|input|output)\d+$")
HOLD_BUFFER = re.compile(r"^hold\d+$")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload)_")
MEMORY_CLOCK = re.compile(r"_[rw]?clk_buffer$")


def leaf(name):
    return re.split(r"[./]", name)[-1]


def is_buffer_or_inverter(cell):
    return bool(BUFFER.match(cell["master"]) or INVERTER.match(cell["master"]))


# Each kind is one rule, and every component must meet exactly one. Tie
# cells count as logic under whatever name the flow gave them, and so does
# the logic that the timing repair rebuilt (remap), its inverters included.
def is_logic(cell):
    if cell["class"] not in LOGIC_CLASSES or REGISTER.match(cell["master"]) or CLOCK_GATE.match(cell["master"]):
        return False
    return bool(cell["class"] in TIE_CLASSES or SYNTHESIZED.match(cell["leaf"]) or REBUILT.match(cell["name"]))


def is_register(cell):
    return cell["class"] == "CORE" and bool(REGISTER.match(cell["master"]))


def is_repeater(cell):
    return cell["class"] == "CORE" and is_buffer_or_inverter(cell) and bool(REPAIR_BUFFER.match(cell["name"]))


def is_hold_buffer(cell):
    return cell["class"] == "CORE" and bool(BUFFER.match(cell["master"]) and HOLD_BUFFER.match(cell["name"]))


def is_clock_cell(cell):
    if cell["class"] != "CORE":
        return False
    if CLOCK_GATE.match(cell["master"]):
        return True
    return is_buffer_or_inverter(cell) and bool(CLOCK_TREE.match(cell["name"]) or MEMORY_CLOCK.search(cell["leaf"]))


def is_tap(cell):
    return cell["class"] == "CORE WELLTAP" or cell["class"].startswith("ENDCAP")


def is_macro(cell):
    return cell["class"] == "BLOCK"


def is_fill(cell):
    return cell["class"] == "CORE SPACER"


KINDS = [
    ("logic", is_logic),
    ("registers", is_register),
    ("repeaters", is_repeater),
    ("hold buffers", is_hold_buffer),
    ("clock cells", is_clock_cell),
    ("taps", is_tap),
    ("macros", is_macro),
    ("fill and decap", is_fill),
]
PLACED = ["logic", "registers", "repeaters", "hold buffers", "clock cells"]


def read_def(path):
    """Design name, components and the members of every clock net."""
    if not Path(path).is_file():
        raise CheckError(f"missing DEF {path}")
    text = Path(path).read_text()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not design:
        raise CheckError(f"{path} has no DESIGN line")

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path} has no COMPONENTS section")
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: cannot read component '{statement.strip()[:60]}'")
        components.append((words[1].replace("\\", ""), words[2]))
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: COMPONENTS says {section.group(1)}, found {len(components)}")

    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path} has no NETS section")
    clock_members = set()
    clock_nets = 0
    for statement in section.group(2).split(";"):
        head, _, rest = statement.partition(" + ")
        if not re.search(r"\+ USE CLOCK\b", " + " + rest):
            continue
        clock_nets += 1
        for instance, _ in re.findall(r"\( (\S+) (\S+) \)", head):
            if instance != "PIN":
                clock_members.add(instance.replace("\\", ""))
    return design.group(1), components, clock_members, clock_nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, once a file")
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        design, components, clock_members, clock_nets = read_def(arguments.def_file)

        # Sort every component by the rules
        counts = {kind: 0 for kind, _ in KINDS}
        areas = {kind: 0.0 for kind, _ in KINDS}
        macro_masters = {}
        kind_of = {}
        outside = []
        for name, master in components:
            lef = masters.get(master)
            if lef is None or lef["class"] is None or lef["area"] is None:
                raise CheckError(f"no LEF class and size for {master} (instance {name})")
            cell = {"name": name, "leaf": leaf(name), "master": master, "class": lef["class"]}
            matched = [kind for kind, rule in KINDS if rule(cell)]
            if len(matched) != 1:
                outside.append(f"{name} ({master}, {lef['class']}): {', '.join(matched) or 'no kind'}")
                continue
            kind = matched[0]
            kind_of[name] = kind
            counts[kind] += 1
            areas[kind] += lef["area"]
            if kind == "macros":
                macro_masters[master] = macro_masters.get(master, 0) + 1
        if outside:
            for line in outside[:10]:
                print(f"  outside the rules: {line}")
            raise CheckError(f"{len(outside)} of {len(components)} components meet no rule or more than one")

        # Clock cells against the clock nets
        on_clock = {name for name in clock_members if kind_of.get(name) not in ("registers", "macros")}
        clock_cells = {name for name, kind in kind_of.items() if kind == "clock cells"}
        if clock_nets == 0:
            raise CheckError(f"{arguments.def_file} has no clock net (USE CLOCK)")
        if on_clock != clock_cells:
            strays = sorted(on_clock - clock_cells)[:5] + sorted(clock_cells - on_clock)[:5]
            raise CheckError(f"clock cells and the cells on clock nets differ ({len(on_clock ^ clock_cells)}: {strays})")
    except CheckError as error:
        print(f"FAIL cell breakdown: {error}")
        return 1

    placed = sum(counts[kind] for kind in PLACED)
    placed_area = sum(areas[kind] for kind in PLACED)
    print(f"cell breakdown: {design}, {arguments.def_file}")
    print(f"  {'kind':<16}{'cells':>9}{'area um2':>12}")
    for kind in PLACED:
        print(f"  {kind:<16}{counts[kind]:>9}{areas[kind]:>12.2f}")
    print(f"  {'placed cells':<16}{placed:>9}{placed_area:>12.2f}")
    for kind in ("taps", "macros", "fill and decap"):
        print(f"  {kind:<16}{counts[kind]:>9}{areas[kind]:>12.2f}")
    print(f"  {'components':<16}{len(components):>9}")
    print(f"  macros by master: {', '.join(f'{m} {n}' for m, n in sorted(macro_masters.items()))}")
    print(f"  clock nets {clock_nets}, and every cell on them apart from registers and macros is a clock cell")
    print(f"PASS cell breakdown: {design}, {placed} placed cells, {counts['taps']} taps, {counts['macros']} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
