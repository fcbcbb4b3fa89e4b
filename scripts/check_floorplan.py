#!/usr/bin/env python3
"""Hold a level's layout and settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEF_FILES = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x64.lef",
    "lef/fakeram7_128x64.lef",
    "lef/fakeregfile_128x64.lef",
]

# Expectations of each level. A level adds its own entry; every key is checked.
LEVELS = {
    "slice": {
        # held on the routed DEF (--utilization), fill and decap left out
        "utilization": (0.61, 0.63),
        "port_edge": "N",
        "far_edge_ports": r"^scan_(in|out)\[",
        "clock_port": "clk",
        "clock_from_middle_um": 5.0,
        "macro_halo_um": 2.0,
        # (role, master, selection, orientation, column, place from the port edge)
        # A selection is a name pattern, or rank:N for the Nth of the macros of
        # that master that no pattern took, in natural name order.
        "macros": [
            ("activation", "fakeram_256x64", r"owner", "FN", "inner", 0),
            ("output_rows", "fakeram7_128x64", "rank:0", "FN", "west", 0),
            ("index_list_1", "fakeram_256x64", "rank:1", "FN", "west", 1),
            ("index_list_0", "fakeram_256x64", "rank:0", "FN", "west", 2),
            ("accumulator_3", "fakeregfile_128x64", "rank:3", "FN", "inner", 1),
            ("accumulator_0", "fakeregfile_128x64", "rank:0", "N", "east", 0),
            ("accumulator_1", "fakeregfile_128x64", "rank:1", "N", "east", 1),
            ("accumulator_2", "fakeregfile_128x64", "rank:2", "N", "east", 2),
        ],
        "chains": 8,
        "chain_balance": 1.05,
        "scan_in": "scan_in[{}]",
        "scan_out": "scan_out[{}]",
        "scan_enable": "scan_en",
        "synchronizer_first_stage": r"(^|[./])meta(\[[0-9]+\])?($|[$/])",
        "settings": {
            "MIN_ROUTING_LAYER": "M2",
            "MAX_ROUTING_LAYER": "M6",
            "MIN_CLK_ROUTING_LAYER": "M5",
        },
        "supply_pin_layers": {"M6"},
        "signal_pin_layers": {"M4", "M5"},
        "clock_wire_layer": "M5",
    },
    "top": {
        "aspect": (1.6, 0.01),
        "channel_max_um": 12.0,
        "slice_master": "sge_slice",
        # bottom row R0 with its port edge north, top row flipped (MX)
        "slices": {f"u_slice{k}": ("N" if k < 4 else "FS", "bottom" if k < 4 else "top") for k in range(8)},
        "pin_edges": [
            (r"^router_", "W"),
            (r"^wgrad_", "E"),
            (r"^(ring_|clk$|rst_n$|scan_en$)", "N"),
            (r"^scan_(in|out)\[6[4-7]\]$", "N"),
        ],
        "chains": 4,
        "chain_first": 64,
        # chain 67 holds the ring node's registers alone, so it is short by design
        "chain_balance": 100.0,
        "scan_in": "scan_in[{}]",
        "scan_out": "scan_out[{}]",
        "scan_enable": "scan_en",
        "synchronizer_first_stage": r"(^|[./])meta(\[[0-9]+\])?($|[$/])",
        "settings": {
            "MIN_ROUTING_LAYER": "M2",
            "MAX_ROUTING_LAYER": "M7",
        },
    },
}


class Result:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def check(self, ok, what):
        if ok:
            self.passes += 1
            print(f"  pass  {what}")
        else:
            self.failures.append(what)
            print(f"  FAIL  {what}")


def read_lef():
    """Size and class of every macro and site, by name."""
    sizes = {}
    classes = {}
    for name in LEF_FILES:
        path = os.path.join(PLATFORM, name)
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1:
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and macro:
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def statements(text, section):
    """The ';'-ended statements of one DEF section."""
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        raise SystemExit(f"check_floorplan: the DEF has no {section} section")
    body = match.group(1)
    return [s.strip() for s in body.split(";") if s.strip().startswith("-")]


def read_def(path, sections=("PINS", "NETS")):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise SystemExit("check_floorplan: the DEF has no UNITS or DIEAREA line")
    dbu = float(units.group(1))
    design["die"] = [int(v) / dbu for v in die.groups()]

    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows or len(rows) != len(re.findall(r"^ROW ", text, re.M)):
        raise SystemExit("check_floorplan: the DEF has no rows, or rows that cannot be read")
    design["rows"] = [(site, int(x) / dbu, int(y) / dbu, int(nx), int(ny), int(sx) / dbu, int(sy) / dbu)
                      for site, x, y, nx, ny, sx, sy in rows]

    components = {}
    declared = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        name, master = words[1].replace("\\", ""), words[2]
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not place:
            raise SystemExit(f"check_floorplan: component {name} is not placed")
        components[name] = (master, int(place.group(2)) / dbu, int(place.group(3)) / dbu, place.group(4))
    if len(components) != int(declared.group(1)):
        raise SystemExit(f"check_floorplan: COMPONENTS says {declared.group(1)}, found {len(components)}")
    design["components"] = components
    if "PINS" not in sections:
        return design

    pins = {}
    for statement in statements(text, "PINS"):
        words = statement.split()
        name = words[1].replace("\\", "")
        layer = re.search(r"\+ LAYER (\w+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        if not layer or not place:
            raise SystemExit(f"check_floorplan: pin {name} has no layer or place")
        pins[name] = {
            "layer": layer.group(1),
            "x": int(place.group(2)) / dbu,
            "y": int(place.group(3)) / dbu,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins

    nets = {}
    for statement in statements(text, "NETS"):
        head = statement.split("(", 1)[0].split()
        name = head[1].replace("\\", "")
        terms = [(a.replace("\\", ""), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", statement)]
        nets[name] = terms
    design["nets"] = nets
    return design


def read_settings(config):
    settings = {}
    with open(config) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def edge_of(x, y, die):
    distances = {"W": x - die[0], "S": y - die[1], "E": die[2] - x, "N": die[3] - y}
    return min(distances, key=distances.get)


def routed_core(design, sizes):
    """The die less the core margin, the margin read from the rows."""
    # The west memory column stands on the core edge and leaves no row beside
    # it, so the rows' narrowest margin to the die is taken on every side.
    boxes = []
    for site, x, y, nx, ny, sx, sy in design["rows"]:
        if site not in sizes:
            raise SystemExit(f"check_floorplan: no LEF size for site {site}")
        width, height = sizes[site]
        boxes.append((x, y, x + (nx - 1) * sx + width, y + (ny - 1) * sy + height))
    die = design["die"]
    margin = min(min(b[0] for b in boxes) - die[0], min(b[1] for b in boxes) - die[1],
                 die[2] - max(b[2] for b in boxes), die[3] - max(b[3] for b in boxes))
    if margin < 0:
        raise SystemExit("check_floorplan: a row reaches outside the die")
    return [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]


def check_utilization(design, sizes, classes, target, result):
    core = routed_core(design, sizes)
    width, height = core[2] - core[0], core[3] - core[1]
    core_area = width * height

    # Area by LEF class
    kinds = {"CORE": "cells", "CORE TIEHIGH": "cells", "CORE TIELOW": "cells",
             "CORE WELLTAP": "taps", "BLOCK": "macros", "CORE SPACER": "fill"}
    area = {kind: 0.0 for kind in kinds.values()}
    count = {kind: 0 for kind in kinds.values()}
    for name, (master, _, _, _) in design["components"].items():
        if master not in sizes or master not in classes:
            raise SystemExit(f"check_floorplan: no LEF size or class for {master} ({name})")
        kind = kinds.get(classes[master])
        if kind is None:
            raise SystemExit(f"check_floorplan: {master} ({name}) has LEF class {classes[master]}, not counted or left out")
        area[kind] += sizes[master][0] * sizes[master][1]
        count[kind] += 1
    used = area["cells"] + area["taps"] + area["macros"]
    utilization = used / core_area

    print(f"  cells {area['cells']:.2f} um2 ({count['cells']}), taps {area['taps']:.2f} um2 ({count['taps']}), "
          f"macros {area['macros']:.2f} um2 ({count['macros']}); fill and decap left out ({count['fill']})")
    print(f"  core ({core[0]:.3f}, {core[1]:.3f}) to ({core[2]:.3f}, {core[3]:.3f}), "
          f"{width:.3f} x {height:.3f} = {core_area:.2f} um2, die less a {core[0] - design['die'][0]:.3f} um margin")
    low, high = target
    result.check(low <= utilization <= high,
                 f"utilization {100 * utilization:.2f}% = {used:.2f} / {core_area:.2f} um2, "
                 f"expected {low:.0%} to {high:.0%}")


def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master.startswith("fake"):
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (master, orient, [x, y, x + width, y + height])
    return boxes


def check_macros(design, sizes, expect, result):
    boxes = macro_boxes(design, sizes)
    core = design["core"]
    halo = expect["macro_halo_um"]
    tolerance = 0.06

    # Roles by master, name pattern and rank
    def natural(name):
        return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]

    taken = set()
    for role, master, selection, orient, column, order in expect["macros"]:
        if not selection.startswith("rank:"):
            for name in sorted(boxes, key=natural):
                if boxes[name][0] == master and re.search(selection, name) and name not in taken:
                    taken.add(name)
                    break
    placed = {}
    for role, master, selection, orient, column, order in expect["macros"]:
        if selection.startswith("rank:"):
            rest = sorted((n for n in boxes if boxes[n][0] == master and n not in taken), key=natural)
            rank = int(selection.split(":")[1])
            name = rest[rank] if rank < len(rest) else None
        else:
            name = next((n for n in sorted(boxes, key=natural)
                         if boxes[n][0] == master and re.search(selection, n)), None)
        result.check(name is not None, f"macro {role} ({master}) found")
        if name is None:
            continue
        placed[role] = name
        actual = boxes[name][1]
        result.check(actual == orient, f"macro {role} {name} oriented {actual}, expected {orient}")
    left_over = sorted(set(boxes) - set(placed.values()))
    result.check(not left_over, f"every macro has a role (left over: {left_over})")

    # Columns
    columns = {}
    for role, master, pattern, orient, column, order in expect["macros"]:
        if role in placed:
            columns.setdefault(column, []).append((order, role, boxes[placed[role]][2]))
    for column, members in columns.items():
        members.sort()
        if column == "west":
            ok = all(abs(box[0] - core[0]) < tolerance for _, _, box in members)
            result.check(ok, f"{column} column flush with the west core edge")
        if column == "east":
            ok = all(abs(box[2] - core[2]) < tolerance for _, _, box in members)
            result.check(ok, f"{column} column flush with the east core edge")
        tops = [box[3] for _, _, box in members]
        result.check(abs(tops[0] - core[3]) < tolerance, f"{column} column starts at the port edge")
        result.check(all(a > b for a, b in zip(tops, tops[1:])), f"{column} column stacked in order from the port edge")
    if {"west", "inner", "east"} <= columns.keys():
        west = max(box[2] for _, _, box in columns["west"])
        inner = [box for _, _, box in columns["inner"]]
        east = min(box[0] for _, _, box in columns["east"])
        ok = west + halo < min(b[0] for b in inner) and max(b[2] for b in inner) + halo < east
        result.check(ok, "inner column stands between the west and east columns")

    # Inside the core, apart, and no standard cell in a halo
    for name, (master, orient, box) in boxes.items():
        inside = box[0] >= core[0] - tolerance and box[1] >= core[1] - tolerance and \
            box[2] <= core[2] + tolerance and box[3] <= core[3] + tolerance
        result.check(inside, f"macro {name} inside the core")
    names = sorted(boxes)
    overlaps = []
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first][2], boxes[second][2]
            if a[0] < b[2] - tolerance and b[0] < a[2] - tolerance and a[1] < b[3] - tolerance and b[1] < a[3] - tolerance:
                overlaps.append((first, second))
    result.check(not overlaps, f"no macros overlap {overlaps[:3]}")
    intruders = []
    for name, (master, x, y, orient) in design["components"].items():
        if master.startswith("fake") or master.startswith("TAPCELL"):
            continue
        width, height = sizes[master]
        for macro, (_, _, box) in boxes.items():
            if x < box[2] + halo - tolerance and x + width > box[0] - halo + tolerance and \
               y < box[3] + halo - tolerance and y + height > box[1] - halo + tolerance:
                intruders.append(name)
                break
    result.check(not intruders, f"no standard cell within {halo} um of a macro ({len(intruders)} found: {intruders[:3]})")


def check_pins(design, expect, result):
    die = design["die"]
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = edge_of(pin["x"], pin["y"], die)
        far = {"N": "S", "S": "N", "E": "W", "W": "E"}[expect["port_edge"]]
        wanted = far if re.search(expect["far_edge_ports"], name) else expect["port_edge"]
        if edge != wanted:
            wrong.append(f"{name}@{edge}")
    result.check(not wrong, f"ports on their edges, scan on the far edge ({len(wrong)} wrong: {wrong[:4]})")
    clock = design["pins"].get(expect["clock_port"])
    result.check(clock is not None, f"clock port {expect['clock_port']} exists")
    if clock:
        middle = (die[0] + die[2]) / 2
        offset = abs(clock["x"] - middle)
        result.check(offset <= expect["clock_from_middle_um"],
                     f"clock pin {offset:.2f} um from the middle of the port edge")
    layers = {pin["layer"] for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND")}
    result.check(layers <= expect["signal_pin_layers"], f"signal pins on {sorted(layers)}")
    supply = {pin["layer"] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    result.check(bool(supply) and supply <= expect["supply_pin_layers"], f"supply pins on {sorted(supply)}")


REPEATERS = ("BUF", "HB", "INV", "CKINV")


def loads_through_repeaters(design, by_term, net):
    """Pins reached from a net through buffers and inverters, as (inst, pin)."""
    components = design["components"]
    reached = []
    frontier = [net]
    visited = set()
    while frontier:
        net = frontier.pop()
        if net is None or net in visited:
            continue
        visited.add(net)
        for inst, pin in design["nets"][net]:
            master = components.get(inst, ("",))[0]
            if pin == "A" and master.startswith(REPEATERS):
                frontier.append(by_term.get((inst, "Y")))
            else:
                reached.append((inst, pin))
    return reached


def check_chains(design, expect, result):
    components = design["components"]
    nets = design["nets"]
    by_term = {}
    for net, terms in nets.items():
        for term in terms:
            by_term[term] = net
    scan_flops = {n for n, c in components.items() if c[0].startswith("SDF")}
    seen = set()
    lengths = []
    for chain in range(expect.get("chain_first", 0), expect.get("chain_first", 0) + expect["chains"]):
        port_in = expect["scan_in"].format(chain)
        port_out = expect["scan_out"].format(chain)
        net = by_term.get(("PIN", port_in))
        order = []
        ended = False
        guard = len(components) + 1
        while net is not None and guard:
            guard -= 1
            loads = loads_through_repeaters(design, by_term, net)
            if ("PIN", port_out) in loads:
                ended = True
                break
            following = [inst for inst, pin in loads if pin == "SI" and inst in scan_flops]
            if len(following) != 1 or following[0] in seen:
                break
            inst = following[0]
            seen.add(inst)
            order.append(inst)
            net = by_term.get((inst, "QN"))
        result.check(ended and order, f"chain {chain} runs from {port_in} to {port_out} through {len(order)} flops")
        lengths.append(len(order))
        if order:
            sync = [n for n in order if re.search(expect["synchronizer_first_stage"], n)]
            result.check(not sync, f"chain {chain} holds no synchronizer first stage")
    result.check(seen == scan_flops, f"every scan flop is on a chain ({len(scan_flops - seen)} off)")
    if lengths and min(lengths) > 0:
        result.check(max(lengths) / min(lengths) <= expect["chain_balance"],
                     f"chains balanced, {min(lengths)} to {max(lengths)} flops")
    plain = [n for n, c in components.items() if c[0].startswith("DFF") and
             not re.search(expect["synchronizer_first_stage"], n)]
    result.check(not plain, f"every flop but synchronizer first stages is a scan flop ({len(plain)} plain)")

    # Nothing left over from the ties that held the scan outputs
    loaded = {inst for net, terms in nets.items() if len(terms) > 1 for inst, pin in terms}
    dead = [n for n, c in components.items() if c[0].startswith(("TIE",) + REPEATERS) and n not in loaded]
    result.check(not dead, f"no tie, buffer or inverter drives nothing ({len(dead)} found: {dead[:3]})")

    # Scan enable reaches every SE, through its buffer tree
    loads = loads_through_repeaters(design, by_term, by_term.get(("PIN", expect["scan_enable"])))
    reached = {inst for inst, pin in loads if pin == "SE"}
    result.check(scan_flops <= reached, f"scan enable reaches every SE pin ({len(scan_flops - reached)} missed)")


def check_settings(settings, flow_dir, expect, result):
    for key, value in expect["settings"].items():
        result.check(settings.get(key) == value, f"{key} = {settings.get(key)}, expected {value}")
    rc_file = settings.get("LAYER_PARASITICS_FILE", "").replace("$(SLICE_FLOW)", flow_dir)
    text = open(rc_file).read() if os.path.isfile(rc_file) else ""
    result.check(f"set_wire_rc -clock -layer {expect['clock_wire_layer']}" in text,
                 f"clock wires estimated on {expect['clock_wire_layer']}")


def check_top(design, expect, result):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect, tolerance = expect["aspect"]
    result.check(abs(width / height - aspect) <= tolerance * aspect,
                 f"die {width:.2f} x {height:.2f} um, ratio {width / height:.3f} (wider than tall, {aspect})")
    lef = expect["slice_lef"]
    size = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
                break
    if size is None:
        raise SystemExit(f"check_floorplan: no SIZE in {lef}")
    boxes = {}
    for name, (orient, row) in expect["slices"].items():
        component = design["components"].get(name)
        result.check(component is not None and component[0] == expect["slice_master"], f"{name} is a placed {expect['slice_master']}")
        if component is None:
            continue
        _, x, y, placed = component
        result.check(placed == orient, f"{name} orientation {placed}, expected {orient} ({row} row)")
        boxes[name] = (x, y, x + size[0], y + size[1], row)
    if len(boxes) == len(expect["slices"]):
        bottom = sorted((b for b in boxes.values() if b[4] == "bottom"), key=lambda b: b[0])
        top = sorted((b for b in boxes.values() if b[4] == "top"), key=lambda b: b[0])
        gaps = []
        for row in (bottom, top):
            gaps.append(row[0][0] - die[0])
            gaps.append(die[2] - row[-1][2])
            gaps += [row[k + 1][0] - row[k][2] for k in range(len(row) - 1)]
        gaps += [b[1] - die[1] for b in bottom] + [die[3] - b[3] for b in top]
        result.check(min(gaps) >= 0 and max(gaps) <= expect["channel_max_um"],
                     f"plain channels {min(gaps):.2f} to {max(gaps):.2f} um (at most {expect['channel_max_um']})")
        spine = min(b[1] for b in top) - max(b[3] for b in bottom)
        result.check(spine > 0, f"spine {spine:.2f} um between the rows")
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = edge_of(pin["x"], pin["y"], die)
        for pattern, wanted in expect["pin_edges"]:
            if re.search(pattern, name):
                if edge != wanted:
                    wrong.append(f"{name}@{edge}")
                break
        else:
            match = re.match(r"^scan_(in|out)\[(\d+)\]$", name)
            if not match:
                wrong.append(f"{name}@unexpected")
                continue
            wanted = "S" if int(match.group(2)) < 32 else "N"
            if edge != wanted:
                wrong.append(f"{name}@{edge}")
    result.check(not wrong, f"ports on their edges, slice scan beside each slice's far edge ({len(wrong)} wrong: {wrong[:4]})")
    layers = {pin["layer"] for pin in design["pins"].values()}
    result.check(not layers & {"M8", "M9"} or all(p["use"] in ("POWER", "GROUND") for p in design["pins"].values() if p["layer"] in ("M8", "M9")),
                 "no signal pin on M8 or M9")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config")
    parser.add_argument("--slice-lef", default="build/slice/abstract/sge_slice.lef")
    parser.add_argument("--utilization", action="store_true", help="only the utilization, on the routed DEF")
    args = parser.parse_args()
    expect = LEVELS[args.level]
    sizes, classes = read_lef()

    # Routed utilization
    if args.utilization:
        if "utilization" not in expect:
            raise SystemExit(f"check_floorplan: no utilization target for {args.level}")
        design = read_def(args.def_file, sections=())
        result = Result()
        print(f"check_floorplan: {args.level} utilization, {args.def_file}")
        check_utilization(design, sizes, classes, expect["utilization"], result)
        verdict = "FAIL" if result.failures else "PASS"
        print(f"check_floorplan: {verdict}, utilization of {args.level}")
        return 1 if result.failures else 0

    if not args.config:
        parser.error("--config is needed for the floorplan and scan checks")
    design = read_def(args.def_file)
    settings = read_settings(args.config)
    if args.level == "top":
        expect["slice_lef"] = args.slice_lef
        result = Result()
        print(f"check_floorplan: {args.level}, {args.def_file}")
        check_top(design, expect, result)
        check_chains(design, expect, result)
        for key, value in expect["settings"].items():
            result.check(settings.get(key) == value, f"{key} = {settings.get(key)}, expected {value}")
        if result.failures:
            print(f"check_floorplan: FAIL, {len(result.failures)} of {len(result.failures) + result.passes} checks")
            return 1
        print(f"check_floorplan: PASS, {result.passes} checks")
        return 0
    if "CORE_AREA" not in settings:
        raise SystemExit(f"check_floorplan: {args.config} sets no CORE_AREA")
    design["core"] = [float(v) for v in settings["CORE_AREA"].split()]
    result = Result()
    print(f"check_floorplan: {args.level}, {args.def_file}")
    check_macros(design, sizes, expect, result)
    check_pins(design, expect, result)
    check_chains(design, expect, result)
    check_settings(settings, os.path.dirname(args.config), expect, result)
    if result.failures:
        print(f"check_floorplan: FAIL, {len(result.failures)} of {len(result.failures) + result.passes} checks")
        return 1
    print(f"check_floorplan: PASS, {result.passes} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
