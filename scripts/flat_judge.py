#!/usr/bin/env python3
"""Judge the logs of flat_timing.tcl.

A run passes only if its log is complete: the session ended with exit code 0,
the end line was printed, every item has a figure, and no figure misses its
limit. The limits are checked here again rather than taken from the PASS lines.
"""

import argparse
import re
import sys

NUMBER = r"(-?\d+(?:\.\d+)?)"


def read_run(path, clock, limits):
    """Figures of one log, and the reasons it fails."""
    faults = []
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        return {}, [f"cannot read {path}: {error}"]

    def one(pattern, label):
        found = re.findall(pattern, text, re.MULTILINE)
        if len(found) != 1:
            faults.append(f"{label}: {len(found)} lines found, 1 expected")
            return None
        return found[0]

    run = {"log": path}
    header = one(r"^run corner (\S+) grade (\S+) mode (\S+)$", "run line")
    if header:
        run["corner"], run["grade"], run["mode"] = header
        if run["mode"] != "func":
            faults.append(f"mode is {run['mode']}, expected func")
    code = one(r"^exit_code (\d+)$", "exit code")
    if code is not None and code != "0":
        faults.append(f"session ended with exit code {code}")
    if not re.search(r"^end of flat timing$", text, re.MULTILINE):
        faults.append("the session stopped before its end line")
    for match in re.finditer(r"^(?:Error|\[ERROR [^\]]*\]).*$", text, re.MULTILINE):
        faults.append(f"error: {match.group(0)[:160]}")

    count = one(r"^unannotated_drivers (\d+)$", "annotation count")
    if count is not None and int(count) != 0:
        faults.append(f"{count} drivers with loads have no parasitics")
    count = one(r"^unclocked_registers (\d+)$", "unclocked count")
    if count is not None and int(count) != 0:
        faults.append(f"{count} register clock pins have no clock")

    for item in ("setup", "hold"):
        value = one(rf"^{item}_wns {NUMBER}$", f"{item}_wns")
        if value is None:
            continue
        run[item] = float(value)
        if run[item] < limits[item]:
            faults.append(f"{item} WNS {run[item]:.1f} ps < {limits[item]} ps")
        crossing = one(rf"^{item}_crossing {NUMBER} (.*)$", f"{item}_crossing")
        if crossing:
            run[f"{item}_crossing"] = (float(crossing[0]), crossing[1])
        paths = re.findall(rf"^{item}_path {NUMBER} (.*)$", text, re.MULTILINE)
        if not paths:
            faults.append(f"no {item}_path lines")
        run[f"{item}_paths"] = [(float(slack), rest) for slack, rest in paths]

    if clock:
        for name in ("clk", "ring_clk"):
            insertion = one(rf"^insertion_max {name} {NUMBER}$", f"insertion_max {name}")
            earliest = one(rf"^insertion_min {name} {NUMBER}$", f"insertion_min {name}")
            skew = one(rf"^skew {name} {NUMBER}$", f"skew {name}")
            registers = one(rf"^register_clock_pins {name} (\d+) min {NUMBER} max {NUMBER}$",
                            f"register_clock_pins {name}")
            macros = one(rf"^macro_clock_pins {name} (\d+)(?: min {NUMBER} max {NUMBER})?$",
                         f"macro_clock_pins {name}")
            sinks = one(rf"^sinks {name} (\d+)$", f"sinks {name}")
            if None in (insertion, earliest, skew, registers, macros, sinks):
                continue
            run[name] = (float(insertion), float(skew), int(registers[0]), int(macros[0]))
            expected = limits["macro_pins"].get(name, 0)
            if int(registers[0]) == 0:
                faults.append(f"{name} reaches no register")
            if int(macros[0]) != expected:
                faults.append(f"{name} reaches {macros[0]} SRAM clock pins, {expected} expected")
            if int(sinks) != int(registers[0]) + int(macros[0]):
                faults.append(f"{name}: {sinks} sinks are not the registers and SRAM pins together")

            # The totals must span every sink, SRAM clock pins included
            groups = [("registers", registers[1], registers[2])]
            if int(macros[0]):
                groups.append(("SRAM clock pins", macros[1], macros[2]))
            latest = max(float(group[2]) for group in groups)
            first = min(float(group[1]) for group in groups)
            if abs(latest - float(insertion)) > 0.05 or abs(first - float(earliest)) > 0.05:
                faults.append(f"{name} insertion {insertion} to {earliest} ps does not span its sinks "
                              f"({first:.1f} to {latest:.1f} ps)")
            for label, low, high in groups:
                if float(high) > limits["insertion"]:
                    faults.append(f"{name} {label} reached at {float(high):.1f} ps > {limits['insertion']} ps")
            if latest - first > limits["skew"] or float(skew) > limits["skew"]:
                faults.append(f"{name} skew {latest - first:.1f} ps > {limits['skew']} ps")
            run[f"{name}_groups"] = groups

        # Clock-path transition over every clock pin of both levels
        pins = one(rf"^clock_transition_pins (\d+) top (\d+) slices (\d+) limit {NUMBER}$", "clock_transition_pins")
        worst = one(rf"^clock_transition_max {NUMBER} (\S+)$", "clock_transition_max")
        if pins and worst:
            count, top, slices, stated = int(pins[0]), int(pins[1]), int(pins[2]), float(pins[3])
            run["clock_transition"] = (float(worst[0]), worst[1], count)
            sinks = sum(run[name][2] + run[name][3] for name in ("clk", "ring_clk") if name in run)
            if count != top + slices or top == 0 or slices == 0:
                faults.append(f"clock transition read at {count} pins ({top} top, {slices} slices)")
            elif count < sinks:
                faults.append(f"clock transition read at {count} pins, fewer than the {sinks} clock sinks")
            if abs(stated - limits["clock_transition"]) > 0.05:
                faults.append(f"the constraints' clock-path limit is {stated} ps, {limits['clock_transition']} expected")
            if float(worst[0]) > limits["clock_transition"]:
                faults.append(f"clock transition {float(worst[0]):.2f} ps at {worst[1]} > "
                              f"{limits['clock_transition']} ps")

    # The script's own verdicts must agree with the figures
    if re.search(r"^FAIL ", text, re.MULTILINE) and not faults:
        faults.append("the script reports a FAIL that the figures do not show")
    return run, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("logs", nargs="+", help="one log a run")
    parser.add_argument("--clock", action="append", default=[], help="log that also holds the clock figures")
    parser.add_argument("--setup", type=float, default=0.0)
    parser.add_argument("--hold", type=float, default=0.0)
    parser.add_argument("--insertion", type=float, default=650.0)
    parser.add_argument("--skew", type=float, default=120.0)
    parser.add_argument("--clock-transition", type=float, default=60.0,
                        help="clock-path transition limit in ps, the constraints' own")
    parser.add_argument("--macro-pins", action="append", default=[], metavar="CLOCK=COUNT",
                        help="SRAM clock pins that a clock must reach; 0 where not given")
    args = parser.parse_args()
    macro_pins = {}
    for item in args.macro_pins:
        clock, _, count = item.partition("=")
        macro_pins[clock] = int(count)
    limits = {"setup": args.setup, "hold": args.hold, "insertion": args.insertion, "skew": args.skew,
              "clock_transition": args.clock_transition, "macro_pins": macro_pins}

    failed = False
    for path in args.logs:
        run, faults = read_run(path, path in args.clock, limits)
        label = f"{run.get('corner', '?')} {run.get('grade', '?')}"
        setup = run.get("setup")
        hold = run.get("hold")
        print(f"{label:12s} setup WNS {setup if setup is not None else 'none':>8} ps"
              f"  hold WNS {hold if hold is not None else 'none':>8} ps  ({path})")
        for item in ("setup", "hold"):
            if f"{item}_crossing" in run:
                slack, path_text = run[f"{item}_crossing"]
                print(f"  worst {item} across a slice boundary {slack:.1f} ps: {path_text}")
            for slack, path_text in run.get(f"{item}_paths", [])[:3]:
                if slack < limits[item]:
                    print(f"  {item} miss {slack:.1f} ps: {path_text}")
        for name in ("clk", "ring_clk"):
            if name in run:
                insertion, skew, registers, macros = run[name]
                print(f"  {name}: {registers} registers and {macros} SRAM clock pins,"
                      f" insertion {insertion:.1f} ps, skew {skew:.1f} ps")
                for label, low, high in run[f"{name}_groups"]:
                    print(f"    {label}: {float(low):.1f} to {float(high):.1f} ps")
        if "clock_transition" in run:
            worst, pin, count = run["clock_transition"]
            print(f"  clock transition over {count} clock pins: worst {worst:.2f} ps at {pin}")
        for fault in faults:
            print(f"  FAIL {fault}")
        failed = failed or bool(faults)

    print("FAIL flat timing" if failed else "PASS flat timing")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
