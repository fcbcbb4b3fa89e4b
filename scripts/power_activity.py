#!/usr/bin/env python3
"""Activity of the workload's idle and full-load windows for the block's netlists."""

import argparse
import re
import sys
from collections import defaultdict

import numpy as np

WINDOWS = {
    "idle": ("idle_start_ns", "idle_end_ns"),
    "full": ("load_start_ns", "load_end_ns"),
}

REGISTER_CELL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+_$")
OUTPUT_PINS = ("Q", "QN")
INSTANCE = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)


def fail(message):
    print(f"FAIL idle power: {message}")
    sys.exit(1)


# Windows from the bench log

def read_windows(log_path):
    figures = {}
    with open(log_path) as log:
        for line in log:
            match = re.match(r"^FIGURE (\w+) (-?\d+)\s*$", line)
            if match:
                figures[match.group(1)] = int(match.group(2))
    windows = {}
    for name, (start_key, end_key) in WINDOWS.items():
        if start_key not in figures or end_key not in figures:
            fail(f"{log_path} has no FIGURE {start_key} or {end_key}")
        start, end = figures[start_key], figures[end_key]
        if end <= start:
            fail(f"window {name} is empty ({start} to {end} ns)")
        windows[name] = (start, end)
    return windows


# Netlists

def read_liberty_outputs(paths):
    outputs = {}
    for path in paths:
        text = open(path).read()
        cell = None
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)|\b(bus|pin)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", text):
            if match.group(1):
                cell = match.group(1)
                outputs.setdefault(cell, set())
            elif cell and re.search(r"direction\s*:\s*output", match.group(4)):
                outputs[cell].add(match.group(3))
    return outputs


def strip_escape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, modules):
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    for body in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
        name = body.group(1)
        instances = []
        for inst in INSTANCE.finditer(body.group(2)):
            cell = inst.group(1)
            if cell in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\((.*?)\)\s*(?=,\s*\.|$)", inst.group(3), flags=re.S):
                pins[pin.group(1)] = pin.group(2).strip()
            instances.append((cell, strip_escape(inst.group(2)), pins))
        modules[name] = instances


def walk(modules, module, prefix, rtl_prefix, found):
    for cell, name, pins in modules[module]:
        path = f"{prefix}{name}"
        rtl = f"{rtl_prefix}{name}"
        if cell in modules:
            walk(modules, cell, path + "/", rtl + ".", found)
        else:
            found.append((cell, path, rtl, pins))


# Dump

def split_bit(rtl_name):
    """'u_a.b[2].x[3][5]' gives ('u_a.b[2].x[3]', 5) and ('u_a.b[2].x[3][5]', None)."""
    candidates = [(rtl_name, None)]
    match = re.match(r"^(.*)\[(\d+)\]$", rtl_name)
    if match:
        candidates.insert(0, (match.group(1), int(match.group(2))))
    return candidates


class Dump:
    def __init__(self, path, scope):
        self.path = path
        self.scope = scope
        self.vars = {}
        self.timescale_ps = None
        self.header_end = 0

    def read_header(self):
        scopes = []
        with open(self.path) as vcd:
            text_lines = []
            for line in vcd:
                self.header_end += len(line)
                text_lines.append(line)
                if "$enddefinitions" in line:
                    break
        header = " ".join(text_lines)
        tokens = header.split()
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "$timescale":
                end = tokens.index("$end", position)
                unit = "".join(tokens[position + 1:end])
                match = re.match(r"^(\d+)(s|ms|us|ns|ps|fs)$", unit)
                if not match:
                    fail(f"unparsed timescale '{unit}' in {self.path}")
                scale = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
                self.timescale_ps = int(match.group(1)) * scale
                position = end
            elif token == "$scope":
                scopes.append(tokens[position + 2])
                position += 3
            elif token == "$upscope":
                scopes.pop()
                position += 1
            elif token == "$var":
                end = tokens.index("$end", position)
                kind, width, code, name = tokens[position + 1:position + 5]
                rest = tokens[position + 5:end]
                if kind in ("reg", "wire", "logic", "bit", "integer", "tri", "wand", "wor", "supply0", "supply1"):
                    full = ".".join(scopes + [name])
                    msb, lsb = int(width) - 1, 0
                    if rest:
                        match = re.match(r"^\[(-?\d+)(?::(-?\d+))?\]$", rest[0])
                        if match:
                            msb = int(match.group(1))
                            lsb = int(match.group(2)) if match.group(2) is not None else msb
                    self.vars[full] = (code, int(width), msb, lsb)
                position = end
            position += 1
        if self.timescale_ps is None:
            fail(f"{self.path} has no timescale")

    def lookup(self, rtl_name):
        """(code, bit position from the LSB) of one RTL bit, or None."""
        for var, bit in split_bit(rtl_name):
            entry = self.vars.get(f"{self.scope}.{var}")
            if entry is None:
                continue
            code, width, msb, lsb = entry
            if bit is None:
                if width == 1:
                    return code, 0
                continue
            position = bit - lsb if msb >= lsb else lsb - bit
            if 0 <= position < width:
                return code, position
        return None

    def changes(self, codes, windows):
        """Per code and window: the value at the start and the changes inside."""
        starts = {name: int(start * 1000 / self.timescale_ps) for name, (start, _) in windows.items()}
        ends = {name: int(end * 1000 / self.timescale_ps) for name, (_, end) in windows.items()}
        last_end = max(ends.values())
        value = {code: 0 for code in codes}
        events = {name: defaultdict(list) for name in windows}
        opening = {}
        pending = sorted(windows, key=lambda name: starts[name])
        time = 0
        with open(self.path) as vcd:
            vcd.seek(self.header_end)
            for line in vcd:
                first = line[:1]
                if first == "#":
                    time = int(line[1:])
                    while pending and time >= starts[pending[0]]:
                        opening[pending.pop(0)] = dict(value)
                    if time > last_end:
                        break
                    continue
                if first in "01xzXZ":
                    code = line[1:].strip()
                    new = 1 if first == "1" else 0
                elif first in "bB":
                    bits, code = line[1:].split()
                    if code not in value:
                        continue
                    new = int(bits.translate(str.maketrans("xzXZ", "0000")), 2)
                else:
                    continue
                if code not in value or value[code] == new:
                    continue
                value[code] = new
                for name in opening:
                    if starts[name] < time < ends[name]:
                        events[name][code].append((time, new))
        for name in pending:
            opening[name] = dict(value)
        if time < last_end:
            fail(f"{self.path} ends at {time * self.timescale_ps / 1000:.0f} ns, before the last window ends")
        return opening, events, starts, ends


def bit_activity(width, initial, changes, start, end):
    """Transitions and time high of each bit, from the LSB."""
    times = [start] + [time for time, _ in changes] + [end]
    values = [initial] + [new for _, new in changes]
    durations = np.diff(np.array(times, dtype=np.float64))
    transitions = np.zeros(width)
    high = np.zeros(width)
    for chunk in range(0, width, 60):
        part = np.array([(v >> chunk) & ((1 << 60) - 1) for v in values], dtype=np.uint64)
        size = min(60, width - chunk)
        bits = ((part[:, None] >> np.arange(size, dtype=np.uint64)) & np.uint64(1)).astype(np.float64)
        high[chunk:chunk + size] = durations @ bits
        transitions[chunk:chunk + size] = np.abs(np.diff(bits, axis=0)).sum(axis=0)
    return transitions, high


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True, help="bench log with the FIGURE lines of the windows")
    parser.add_argument("--scope", default="sge_tb.dut")
    parser.add_argument("--top", default="sge_top")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", default=[], help="macro Liberty, for output pin names")
    parser.add_argument("--max-unmatched-pct", type=float, default=0.5)
    parser.add_argument("--out", required=True, help="prefix: writes PREFIX_idle.tcl and PREFIX_full.tcl")
    args = parser.parse_args()

    windows = read_windows(args.log)
    macro_outputs = read_liberty_outputs(args.liberty)

    modules = {}
    for path in args.netlist:
        read_netlist(path, modules)
    if args.top not in modules:
        fail(f"no module {args.top} in the netlists")
    leaves = []
    walk(modules, args.top, "", "", leaves)

    dump = Dump(args.vcd, args.scope)
    dump.read_header()

    # Netlist pin, RTL bit and whether the pin holds the complement
    # Synthesis keeps the RTL's register names, so each register output gets
    # the activity of its own RTL bit. Clock gate outputs are listed apart,
    # because their whole tree down to the register clock pins is annotated.
    registers, gates, macros = [], [], []
    unmatched = []
    register_count = 0
    for cell, path, rtl, pins in leaves:
        if REGISTER_CELL.match(cell):
            register_count += 1
            bit = dump.lookup(REGISTER_SUFFIX.sub("", rtl))
            if bit is None:
                unmatched.append(path)
                continue
            for pin in OUTPUT_PINS:
                if pin in pins and pins[pin]:
                    registers.append((f"{path}/{pin}", bit, pin == "QN"))
        elif CLOCK_GATE_CELL.match(cell):
            bit = dump.lookup(f"{rtl}.GCLK")
            if bit is None:
                fail(f"clock gate {path} has no GCLK in the dump")
            gates.append((f"{path}/GCLK", bit))
        elif cell in macro_outputs:
            for port in sorted(macro_outputs[cell]):
                entry = dump.vars.get(f"{args.scope}.{rtl}.{port}")
                if entry is None:
                    fail(f"macro {path} has no output {port} in the dump")
                code, width, msb, lsb = entry
                for position in range(width):
                    index = lsb + position if msb >= lsb else lsb - position
                    macros.append((f"{path}/{port}[{index}]", (code, position)))

    ports = []
    for var, (code, width, msb, lsb) in dump.vars.items():
        if var.count(".") != args.scope.count(".") + 1 or not var.startswith(args.scope + "."):
            continue
        name = var[len(args.scope) + 1:]
        for position in range(width):
            index = lsb + position if msb >= lsb else lsb - position
            ports.append((name if width == 1 else f"{name}[{index}]", (code, position)))

    if register_count == 0:
        fail("the netlists hold no registers")
    unmatched_pct = 100.0 * len(unmatched) / register_count
    print(f"registers {register_count} matched {register_count - len(unmatched)} unmatched {len(unmatched)} "
          f"({unmatched_pct:.2f} %)")
    for path in unmatched[:10]:
        print(f"  unmatched {path}")
    if unmatched_pct > args.max_unmatched_pct:
        fail(f"{unmatched_pct:.2f} % of registers have no RTL bit in the dump (at most {args.max_unmatched_pct})")
    print(f"clock gates {len(gates)} macro output pins {len(macros)} dump variables at the top {len(ports)}")

    codes = {bit[0] for _, bit, _ in registers} | {bit[0] for _, bit in gates + macros + ports}
    opening, events, starts, ends = dump.changes(codes, windows)
    widths = {entry[0]: entry[1] for entry in dump.vars.values()}

    for name in windows:
        length = ends[name] - starts[name]
        length_ns = length * dump.timescale_ps / 1000
        cache = {}

        def activity(bit):
            code, position = bit
            if code not in cache:
                cache[code] = bit_activity(widths[code], opening[name][code], events[name].get(code, []),
                                           starts[name], ends[name])
            transitions, high = cache[code]
            return transitions[position] / length_ns, high[position] / length

        with open(f"{args.out}_{name}.tcl", "w") as out:
            out.write(f"# Written by scripts/power_activity.py from {args.vcd}, window {name} "
                      f"{windows[name][0]} to {windows[name][1]} ns\n")
            out.write(f"set window_ns {length_ns:g}\n")
            for port, bit in ports:
                density, duty = activity(bit)
                out.write(f"annotate_port {{{port}}} {density:.6g} {duty:.6g}\n")
            for pin, bit, inverted in registers:
                density, duty = activity(bit)
                out.write(f"annotate_pin {{{pin}}} {density:.6g} {1.0 - duty if inverted else duty:.6g}\n")
            for pin, bit in macros:
                density, duty = activity(bit)
                out.write(f"annotate_pin {{{pin}}} {density:.6g} {duty:.6g}\n")
            for pin, bit in gates:
                density, duty = activity(bit)
                out.write(f"annotate_gated_clock {{{pin}}} {density:.6g} {duty:.6g}\n")
        toggling = sum(1 for _, bit in gates if activity(bit)[0] > 0)
        print(f"window {name} {windows[name][0]} to {windows[name][1]} ns: "
              f"{toggling} of {len(gates)} clock gate outputs toggle")


if __name__ == "__main__":
    main()
