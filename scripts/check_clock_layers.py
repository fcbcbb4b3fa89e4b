#!/usr/bin/env python3
"""Clock trunk layers of a routed DEF.

Lists every clock net above the last buffer level, with its routed length on
each layer, and fails if any of them is unrouted or has more wire outside the
trunk layers than a pin-access stub for each of its pins. A net shorter than
--local in all joins two neighbouring cells inside one global routing cell,
where the router leaves it on the low layers, and is listed as local.
"""

import argparse
import re
import sys
from collections import defaultdict

# Outputs that carry the clock on through a cell of the tree
CLOCK_OUTPUTS = {"BUF": "Y", "INV": "Y", "CKINV": "Y", "ICG": "GCLK"}

# Clock pins that end the tree
REGISTER_PREFIXES = ("DFF", "SDF", "DHL", "DLL")
MACRO_PREFIXES = ("fakeram", "fakeregfile")

ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}

# Library cells, as against hardened blocks, whose clock pins end the tree
STANDARD_CELL = re.compile(r"_ASAP7_75t_[RLS]$")


class DefError(Exception):
    pass


def tokens(text):
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def sections(lines):
    """Yields (section, statement) for COMPONENTS, PINS and NETS."""
    current = None
    buffer = []
    for line in lines:
        stripped = line.strip()
        header = re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;", stripped)
        if header:
            current = header.group(1)
            continue
        if current and stripped.startswith("END " + current):
            current = None
            continue
        if current is None:
            continue
        buffer.append(stripped)
        if stripped.endswith(";"):
            yield current, " ".join(buffer)
            buffer = []


def route_lengths(words, dbu):
    """Routed length in um on each layer, from the words after the connections."""
    lengths = defaultdict(float)
    layer = None
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ROUTE_KEYWORDS or word == "NEW":
            layer = words[index + 1]
            last = None
            index += 2
            continue
        if word == "(" and layer is not None:
            end = words.index(")", index)
            point = words[index + 1:end]
            if len(point) < 2:
                raise DefError("short point in route")
            x = last[0] if point[0] == "*" and last else point[0]
            y = last[1] if point[1] == "*" and last else point[1]
            x, y = int(x), int(y)
            if last is not None:
                lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / dbu
            last = (x, y)
            index = end + 1
            continue
        if word in ("RECT", "VIRTUAL"):
            # A patch or a jump, not a wire
            end = words.index(")", index + 2) if word == "RECT" else words.index(")", index + 1)
            if word == "VIRTUAL":
                point = words[index + 2:end]
                last = (int(point[0]), int(point[1]))
            index = end + 1
            continue
        if word in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
            index += 2
            continue
        if word == "+":
            layer = None
            last = None
        index += 1
    return lengths


def read_def(path):
    components = {}
    pins = {}
    nets = {}
    dbu = None
    with open(path) as handle:
        lines = handle.readlines()
    for line in lines:
        match = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
        if match:
            dbu = int(match.group(1))
            break
    if dbu is None:
        raise DefError("no UNITS DISTANCE MICRONS line")

    for section, statement in sections(lines):
        words = tokens(statement)
        if not words or words[0] != "-":
            raise DefError(f"unexpected line in {section}: {statement[:80]}")
        name = words[1]
        if section == "COMPONENTS":
            components[name] = words[2]
        elif section == "PINS":
            if "NET" in words:
                pins[name] = words[words.index("NET") + 1]
        elif section == "NETS":
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                end = words.index(")", index)
                connections.append((words[index + 1], words[index + 2]))
                index = end + 1
            nets[name] = {
                "connections": connections,
                "lengths": route_lengths(words[index:], dbu),
            }
    if not components or not nets:
        raise DefError("no COMPONENTS or NETS section")
    return components, pins, nets


def family(master):
    for prefix in CLOCK_OUTPUTS:
        if master.startswith(prefix):
            return prefix
    return None


def clock_tree(components, pins, nets, clock_port):
    """Nets of the tree from the clock port, each marked leaf or trunk."""
    if clock_port not in pins:
        raise DefError(f"no pin {clock_port}")
    net_of_pin = {}
    for net_name, net in nets.items():
        for instance, pin in net["connections"]:
            net_of_pin[(instance, pin)] = net_name

    tree = {}
    pending = [pins[clock_port]]
    while pending:
        net_name = pending.pop()
        if net_name in tree:
            continue
        if net_name not in nets:
            raise DefError(f"clock net {net_name} is not in NETS")
        leaf = False
        for instance, pin in nets[net_name]["connections"]:
            if instance == "PIN":
                continue
            master = components.get(instance)
            if master is None:
                raise DefError(f"net {net_name} names unknown component {instance}")
            kind = family(master)
            if kind:
                if pin != CLOCK_OUTPUTS[kind]:
                    output = net_of_pin.get((instance, CLOCK_OUTPUTS[kind]))
                    if output:
                        pending.append(output)
            elif master.startswith(REGISTER_PREFIXES) or master.startswith(MACRO_PREFIXES):
                leaf = True
            elif STANDARD_CELL.search(master):
                # A library cell that neither carries the clock on nor ends
                # it would cut the walk short and hide the nets behind it.
                raise DefError(f"clock net {net_name} reaches {instance} ({master}), "
                               "which is neither a tree cell nor a clock end")
        tree[net_name] = "leaf" if leaf else "trunk"
    return tree


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--clock", default="clk", help="clock port")
    parser.add_argument("--layers", nargs="+", default=["M5", "M6"], help="trunk layers")
    parser.add_argument("--stub", type=float, default=0.3,
                        help="wire in um that a trunk net may have on other layers for each of its pins")
    parser.add_argument("--local", type=float, default=5.0,
                        help="total length in um below which a trunk net is a local hop")
    args = parser.parse_args()

    try:
        components, pins, nets = read_def(args.def_file)
        tree = clock_tree(components, pins, nets, args.clock)
    except (OSError, DefError, ValueError, IndexError) as error:
        print(f"check_clock_layers: cannot read {args.def_file}: {error}")
        return 2

    trunks = sorted(name for name, kind in tree.items() if kind == "trunk")
    leaves = len(tree) - len(trunks)
    layers = sorted({layer for name in trunks for layer in nets[name]["lengths"]})
    print(f"clock {args.clock}: {len(tree)} nets, {len(trunks)} above the last buffer level, {leaves} leaf nets")
    print(f"{'net':40s} {'loads':>5s} " + " ".join(f"{layer:>8s}" for layer in layers) + "  verdict")

    failures = 0
    for name in trunks:
        lengths = nets[name]["lengths"]
        total = sum(lengths.values())
        outside = sum(length for layer, length in lengths.items() if layer not in args.layers)
        loads = len(nets[name]["connections"]) - 1
        if total == 0:
            verdict = "FAIL unrouted"
        elif total < args.local:
            verdict = "local"
        elif outside > args.stub * len(nets[name]["connections"]):
            verdict = f"FAIL {outside:.1f} um off {'/'.join(args.layers)}"
        else:
            verdict = "ok"
        if verdict.startswith("FAIL"):
            failures += 1
        print(f"{name:40s} {loads:5d} " + " ".join(f"{lengths.get(layer, 0.0):8.1f}" for layer in layers) + f"  {verdict}")

    if not trunks:
        print("FAIL: no clock net above the last buffer level")
        return 1
    if failures:
        print(f"FAIL: {failures} of {len(trunks)} trunk nets")
        return 1
    local = sum(1 for name in trunks if 0 < sum(nets[name]["lengths"].values()) < args.local)
    print(f"PASS: {len(trunks) - local} trunk nets on {'/'.join(args.layers)} with at most {args.stub} um a pin elsewhere, "
          f"{local} local hops under {args.local} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
