#!/usr/bin/env python3
"""Scan shift check of a stitched netlist."""

import argparse
import re
import sys
from pathlib import Path

# Chain ports of each level, by the interface's chain numbering
LEVELS = {
    "slice": {"module": "sge_slice", "width": 8, "chains": range(0, 8)},
    "top": {"module": "sge_top", "width": 68, "chains": range(64, 68)},
}
LEVELS_WIDTH = {spec["module"]: spec["width"] for spec in LEVELS.values()}

# Models are given for RVT only. The other thresholds have the same function.
VT_SUFFIX = re.compile(r"_ASAP7_75t_(?:L|SL|R)$")
MIN_COMPARED = 256


class CheckError(Exception):
    pass


# Verilog tokens

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<punct>[()\[\]{},;.:=#])",
    re.S,
)


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        if kind:
            tokens.append((kind, match.group(kind), line))
        line += match.group(0).count("\n")
        position = match.end()
    return tokens


class Cursor:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            raise CheckError(f"{self.path}: file ends early")
        if value is not None and token[1] != value:
            raise CheckError(f"{self.path}:{token[2]}: expected '{value}', found '{token[1]}'")
        self.index += 1
        return token

    def fail(self, message):
        raise CheckError(f"{self.path}:{self.peek()[2]}: {message}")


def identifier(token):
    kind, value, _ = token
    if kind not in ("name", "escaped"):
        return None
    return value


# Cell models: output pins of every module in the model files

def read_model_outputs(paths):
    outputs = {}
    header = re.compile(r"^\s*module\s+(\w+)", re.M)
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        for block in re.split(r"\bendmodule\b", text):
            found = header.search(block)
            if not found:
                continue
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;)]*)", block):
                words = re.split(r"\b(?:input|inout)\b", declaration.group(1))[0]
                words = re.sub(r"\[[^\]]*\]", " ", words)
                for word in re.findall(r"[A-Za-z_]\w*", words):
                    if word not in ("reg", "wire", "logic", "output", "input", "signed"):
                        names.add(word)
            outputs[found.group(1)] = names
    return outputs


# Structural netlist

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def parse_range(cursor):
    cursor.take("[")
    high = int(cursor.take()[1])
    cursor.take(":")
    low = int(cursor.take()[1])
    cursor.take("]")
    return high, low


def parse_bits(cursor, module):
    """One connection expression as a list of bit names, most significant first."""
    token = cursor.peek()
    if token[1] == "{":
        cursor.take("{")
        bits = []
        while True:
            bits.extend(parse_bits(cursor, module))
            if cursor.peek()[1] == ",":
                cursor.take(",")
                continue
            cursor.take("}")
            return bits
    if token[0] == "number":
        value = cursor.take()[1]
        match = re.fullmatch(r"(\d+)'[bB]([01]+)", value)
        if not match or int(match.group(1)) != len(match.group(2)):
            cursor.fail(f"constant {value} not in binary")
        return [f"1'b{bit}" for bit in match.group(2)]
    name = identifier(token)
    if name is None:
        cursor.fail(f"unexpected '{token[1]}' in a connection")
    cursor.take()
    if cursor.peek()[1] == "[":
        if cursor.peek(2)[1] == ":":
            high, low = parse_range(cursor)
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        cursor.take("[")
        bit = cursor.take()[1]
        cursor.take("]")
        return [f"{name}[{bit}]"]
    if name in module.widths:
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def parse_netlist(path, modules):
    cursor = Cursor(tokenize(Path(path).read_text(), path), path)
    while cursor.peek()[0] != "end":
        token = cursor.take()
        if token[1] != "module":
            cursor.fail(f"expected a module, found '{token[1]}'")
        module = Module(identifier(cursor.take()))
        cursor.take("(")
        while cursor.peek()[1] != ")":
            module.ports.append(identifier(cursor.take()))
            if cursor.peek()[1] == ",":
                cursor.take(",")
        cursor.take(")")
        cursor.take(";")
        while cursor.peek()[1] != "endmodule":
            parse_statement(cursor, module)
        cursor.take("endmodule")
        modules[module.name] = module


def parse_statement(cursor, module):
    keyword = cursor.peek()[1]
    if keyword in ("input", "output", "inout", "wire"):
        cursor.take()
        width = None
        if cursor.peek()[1] == "[":
            width = parse_range(cursor)
        while True:
            name = identifier(cursor.take())
            if name is None:
                cursor.fail("expected a name in a declaration")
            if width:
                module.widths[name] = width
            if keyword != "wire":
                module.directions[name] = keyword
            if cursor.peek()[1] != ",":
                break
            cursor.take(",")
        cursor.take(";")
        return
    if keyword == "assign":
        cursor.take()
        left = parse_bits(cursor, module)
        cursor.take("=")
        right = parse_bits(cursor, module)
        cursor.take(";")
        if len(left) != len(right):
            cursor.fail("assign of unequal widths")
        module.assigns.extend(zip(left, right))
        return
    cell = identifier(cursor.take())
    name = identifier(cursor.take())
    if cell is None or name is None:
        cursor.fail("expected a cell and an instance name")
    connections = {}
    cursor.take("(")
    while cursor.peek()[1] != ")":
        cursor.take(".")
        pin = identifier(cursor.take())
        cursor.take("(")
        bits = [] if cursor.peek()[1] == ")" else parse_bits(cursor, module)
        cursor.take(")")
        connections[pin] = bits
        if cursor.peek()[1] == ",":
            cursor.take(",")
    cursor.take(")")
    cursor.take(";")
    module.instances.append((cell, name, connections))


# Chain tracing

def port_bits(module, port):
    if port in module.widths:
        high, low = module.widths[port]
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
    return [port]


class Level:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.drivers = {}

    def cell_outputs(self, cell):
        if cell in self.modules:
            module = self.modules[cell]
            return {port for port in module.ports if module.directions.get(port) == "output"}
        model = VT_SUFFIX.sub("_ASAP7_75t_R", cell)
        if model not in self.outputs:
            raise CheckError(f"no model for cell {cell}")
        return self.outputs[model]

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}

        def add(net, driver):
            if net.startswith("1'b"):
                return
            if net in drivers:
                raise CheckError(f"{module.name}: net {net} has two drivers")
            drivers[net] = driver

        for port in module.ports:
            if module.directions.get(port) == "input":
                for bit in port_bits(module, port):
                    add(bit, ("port", bit))
        for left, right in module.assigns:
            add(left, ("assign", right))
        for cell, name, connections in module.instances:
            outputs = self.cell_outputs(cell)
            for pin, bits in connections.items():
                if pin not in outputs:
                    continue
                width = len(bits)
                for offset, bit in enumerate(bits):
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - offset}]"
                    add(bit, ("cell", cell, name, pin_bit, connections))
        self.drivers[module.name] = drivers
        return drivers

    def trace(self, module, net, path):
        """Walk back from net to an input port of module. Returns (port bit, flops, inversions)."""
        drivers = self.driver_map(module)
        flops = []
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise CheckError(f"{path}: chain loops at net {net}")
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                raise CheckError(f"{path}: net {net} has no driver")
            if driver[0] == "port":
                return net, flops, inversions
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, cell, name, pin, connections = driver
            if cell in self.modules:
                inner = self.modules[cell]
                port, inner_flops, inner_inversions = self.trace(inner, pin, f"{path}/{name}")
                flops = inner_flops + flops
                inversions += inner_inversions
                net = self.connected_bit(inner, connections, port, name)
                continue
            model = VT_SUFFIX.sub("", cell)
            if "SI" in connections and "SE" in connections and pin in ("Q", "QN"):
                flops.insert(0, f"{path}/{name}")
                inversions += pin == "QN"
                net = self.single(connections, "SI", name)
            elif re.match(r"(BUF|HB)", model) and pin == "Y":
                net = self.single(connections, "A", name)
            elif re.match(r"(INV|CKINV)", model) and pin == "Y":
                inversions += 1
                net = self.single(connections, "A", name)
            else:
                raise CheckError(f"{path}: chain broken at {name} ({cell} pin {pin}) driving {net}")

    @staticmethod
    def single(connections, pin, name):
        bits = connections.get(pin)
        if not bits or len(bits) != 1:
            raise CheckError(f"instance {name} has no single net on {pin}")
        if bits[0].startswith("1'b"):
            raise CheckError(f"instance {name} has {pin} tied to {bits[0]}")
        return bits[0]

    @staticmethod
    def connected_bit(module, connections, port_bit, name):
        match = re.fullmatch(r"(.+)\[(\d+)\]", port_bit)
        port, bit = (match.group(1), int(match.group(2))) if match else (port_bit, None)
        bits = connections.get(port)
        if not bits:
            raise CheckError(f"instance {name} leaves {port} unconnected")
        if bit is None:
            return bits[0]
        high, low = module.widths[port]
        offset = high - bit if high >= low else bit - high
        return bits[offset]


def count_scan_flops(level, module):
    total = 0
    for cell, _, connections in module.instances:
        if cell in level.modules:
            continue
        if "SI" in connections and "SE" in connections:
            total += 1
    return total


# Files for the simulator

def write_sim_netlist(source, target):
    cell_line = re.compile(r"^(\s*)(\w+?)_ASAP7_75t_(?:L|SL)(\s)", re.M)
    target.write_text(cell_line.sub(r"\1\2_ASAP7_75t_R\3", Path(source).read_text()))


def write_harness(path, module, chains, table):
    lines = [
        "// Generated by scripts/scan_shift.py from the stitched netlist; not edited by hand",
        "`timescale 1ns/1ps",
        "package sge_scan_chains_pkg;",
        f"  localparam int CHAINS = {len(chains)};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(row["length"]) for row in table) + "};",
        "  localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(row["inversions"] % 2) for row in table) + "};",
        "  localparam int PORT [CHAINS] = '{" + ", ".join(str(chain) for chain in chains) + "};",
        "endpackage",
        "",
        "module sge_scan_harness (",
        "  input  logic clk,",
        "  input  logic scan_en,",
        f"  input  logic [{len(chains) - 1}:0] chain_in,",
        f"  output logic [{len(chains) - 1}:0] chain_out",
        ");",
        "",
        f"  logic [{LEVELS_WIDTH[module.name] - 1}:0] scan_in;",
        f"  logic [{LEVELS_WIDTH[module.name] - 1}:0] scan_out;",
        "",
        "  always_comb begin",
        "    scan_in = '0;",
    ]
    for index, chain in enumerate(chains):
        lines.append(f"    scan_in[{chain}] = chain_in[{index}];")
    lines.append("  end")
    lines.append("")
    for index, chain in enumerate(chains):
        lines.append(f"  assign chain_out[{index}] = scan_out[{chain}];")
    lines.append("")
    lines.append(f"  {module.name} u_level (")
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in ("scan_in", "scan_out", "scan_en"):
            connections.append(f"    .{port}({port})")
        elif direction == "output":
            connections.append(f"    .{port}()")
        elif re.search(r"(^|_)clk$", port):
            connections.append(f"    .{port}(clk)")
        elif re.search(r"(^|_)rst_n$", port):
            connections.append(f"    .{port}(1'b1)")
        else:
            connections.append(f"    .{port}('0)")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")



def prepare(arguments):
    spec = LEVELS[arguments.level]
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    models = [Path(path) for path in arguments.model]
    for path in models + [Path(arguments.netlist)] + [Path(path) for path in arguments.library]:
        if not path.is_file():
            raise CheckError(f"missing file {path}")
    outputs = read_model_outputs(models)

    modules = {}
    parse_netlist(arguments.netlist, modules)
    for path in arguments.library:
        parse_netlist(path, modules)
    top = modules.get(spec["module"])
    if top is None:
        raise CheckError(f"{arguments.netlist} has no module {spec['module']}")
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in top.ports:
            raise CheckError(f"{spec['module']} has no port {port}")
    high, low = top.widths.get("scan_out", (0, 0))
    if high - low + 1 != spec["width"]:
        raise CheckError(f"{spec['module']} scan_out is {high - low + 1} wide, expected {spec['width']}")

    level = Level(modules, outputs)
    table = []
    for chain in spec["chains"]:
        start, flops, inversions = level.trace(top, f"scan_out[{chain}]", spec["module"])
        if start != f"scan_in[{chain}]":
            raise CheckError(f"scan_out[{chain}] is reached from {start}, not scan_in[{chain}]")
        if not flops:
            raise CheckError(f"chain {chain} holds no scan flop")
        table.append({"chain": chain, "length": len(flops), "inversions": inversions,
                      "first": flops[0], "last": flops[-1]})

    chained = sum(row["length"] for row in table)
    total = count_scan_flops(level, top)
    if chained != total:
        raise CheckError(f"{chained} scan flops on chains, {total} in {spec['module']}")

    with open(out / "chains.txt", "w") as report:
        report.write("chain length inversions first_flop last_flop\n")
        for row in table:
            report.write(f"{row['chain']} {row['length']} {row['inversions']} {row['first']} {row['last']}\n")

    write_sim_netlist(arguments.netlist, out / "netlist_sim.v")
    lower = []
    for index, path in enumerate(arguments.library):
        lower.append(out / f"library{index}_sim.v")
        write_sim_netlist(path, lower[-1])
    write_harness(out / "sge_scan_chains.sv", top, list(spec["chains"]), table)
    sources = [out / "sge_scan_chains.sv", out / "netlist_sim.v", Path(arguments.bench)]
    (out / "sources.txt").write_text("".join(f"{path}\n" for path in sources))
    libraries = models + lower
    (out / "libraries.txt").write_text("".join(f"{path}\n" for path in libraries))

    for row in table:
        print(f"chain {row['chain']}: {row['length']} scan flops, {row['inversions']} inversions")
    print(f"{len(table)} chains, {chained} scan flops, all of {spec['module']}'s")
    return 0


def check(arguments):
    out = Path(arguments.out)
    table_path = out / "chains.txt"
    log_path = Path(arguments.log)
    for path in (table_path, log_path):
        if not path.is_file():
            raise CheckError(f"missing file {path}")
    table = {}
    for line in table_path.read_text().splitlines()[1:]:
        chain, length, inversions = line.split()[:3]
        table[int(chain)] = (int(length), int(inversions))
    if not table:
        raise CheckError(f"{table_path} lists no chain")

    results = {}
    finished = False
    result_line = re.compile(r"^SCAN chain (\d+) length (\d+) inverted (\d) compared (\d+) mismatches (\d+)$")
    for line in log_path.read_text().splitlines():
        match = result_line.match(line.strip())
        if match:
            chain, length, inverted, compared, mismatches = (int(value) for value in match.groups())
            results[chain] = (length, inverted, compared, mismatches)
        elif line.strip().startswith("SCAN done"):
            finished = True
    if not finished:
        raise CheckError(f"{log_path} has no end of shift; the simulation did not finish")

    failures = []
    for chain, (length, inversions) in sorted(table.items()):
        if chain not in results:
            failures.append(f"chain {chain} not reported")
            continue
        seen_length, inverted, compared, mismatches = results[chain]
        if seen_length != length or inverted != inversions % 2:
            failures.append(f"chain {chain} simulated with length {seen_length}, table says {length}")
        if compared < MIN_COMPARED:
            failures.append(f"chain {chain} compared only {compared} bits")
        if mismatches:
            failures.append(f"chain {chain}: {mismatches} of {compared} bits wrong")
    lengths = ", ".join(f"{chain}:{length}" for chain, (length, _) in sorted(table.items()))
    if failures:
        for failure in failures:
            print(failure)
        print(f"FAIL scan shift: {len(failures)} of {len(table)} chain checks failed (lengths {lengths})")
        return 1
    print(f"PASS scan shift: {len(table)} chains shift at their traced length (lengths {lengths})")
    return 0


def break_netlist(arguments):
    """Copy of a netlist with one scan flop's SE or SI tied low."""
    text = Path(arguments.netlist).read_text()
    statement = re.compile(r"^\s*(SDF\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
    flops = list(statement.finditer(text))
    if not flops:
        raise CheckError(f"{arguments.netlist} has no scan flop")
    flop = flops[len(flops) // 2]
    body = flop.group(3)
    changed, count = re.subn(rf"\.{arguments.pin}\([^()]*\)", f".{arguments.pin}(1'b0)", body)
    if count != 1:
        raise CheckError(f"{flop.group(2)} has no {arguments.pin} connection")
    start, end = flop.span(3)
    Path(arguments.output).write_text(text[:start] + changed + text[end:])
    print(f"{arguments.output}: {arguments.pin} of {flop.group(2)} tied low")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare", help="trace the chains back from scan_out and write the bench's inputs")
    first.add_argument("--level", choices=sorted(LEVELS), required=True)
    first.add_argument("--netlist", required=True)
    first.add_argument("--library", action="append", default=[],
                       help="netlist of a lower level that the netlist instantiates")
    first.add_argument("--model", action="append", default=[], required=True,
                       help="cell or macro simulation model")
    first.add_argument("--bench", default="tb/sge_scan_shift_tb.sv")
    first.add_argument("--out", required=True)
    second = commands.add_parser("check", help="compare the shift log with the traced chains")
    second.add_argument("--out", required=True)
    second.add_argument("--log", required=True)
    third = commands.add_parser("break", help="write a bad input of the check")
    third.add_argument("--netlist", required=True)
    third.add_argument("--pin", choices=("SE", "SI"), required=True)
    third.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            return prepare(arguments)
        if arguments.command == "break":
            return break_netlist(arguments)
        return check(arguments)
    except CheckError as error:
        print(f"FAIL scan shift: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
