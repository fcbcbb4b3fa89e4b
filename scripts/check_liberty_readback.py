#!/usr/bin/env python3
"""Compare a level's Liberty view with the routed timing that liberty_readback.tcl reports."""

import argparse
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"

# Each arc must match within this share or this many ps, whichever is larger
BOUND_SHARE = 0.01
BOUND_PS = 0.5


class Unreadable(Exception):
    pass


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args.strip().strip('"')


LIBERTY_LINES = [
    ("blank", re.compile(r"^\s*$")),
    ("comment", re.compile(r"^\s*/\*.*\*/\s*$")),
    ("open", re.compile(r"^\s*([A-Za-z_]\w*)\s*\(([^()]*)\)\s*\{\s*$")),
    ("simple", re.compile(r"^\s*([A-Za-z_]\w*)\s*:\s*(.*?)\s*;\s*$")),
    ("complex", re.compile(r"^\s*([A-Za-z_]\w*)\s*\((.*)\)\s*;\s*$")),
    ("close", re.compile(r"^\s*\}\s*$")),
]


def read_liberty(path):
    """The library group; every line must be a group, an attribute, a comment or a brace."""
    with open(path) as handle:
        raw = handle.read().split("\n")
    lines = []
    number = 0
    while number < len(raw):
        start = number
        text = raw[number]
        while text.rstrip().endswith("\\"):
            number += 1
            if number == len(raw):
                raise Unreadable(f"{path}:{start + 1}: continued past the end of the file")
            text = text.rstrip()[:-1] + raw[number]
        lines.append((start + 1, text))
        number += 1

    stack = [Group("file", "")]
    for line_number, text in lines:
        for kind, pattern in LIBERTY_LINES:
            match = pattern.match(text)
            if match:
                break
        else:
            raise Unreadable(f"{path}:{line_number}: {text.strip()[:80]}")
        if kind == "open":
            group = Group(match.group(1), match.group(2))
            stack[-1].groups.append(group)
            stack.append(group)
        elif kind == "close":
            if len(stack) == 1:
                raise Unreadable(f"{path}:{line_number}: a brace closes no group")
            stack.pop()
        elif kind in ("simple", "complex"):
            stack[-1].attributes.setdefault(match.group(1), []).append(match.group(2).strip())
    if len(stack) != 1:
        raise Unreadable(f"{path}: {len(stack) - 1} groups are not closed")
    libraries = stack[0].children("library")
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    """The numbers of an index or values attribute, row by row."""
    rows = re.findall(r'"([^"]*)"', text)
    if not rows or re.sub(r'"[^"]*"|[\s,]', "", text):
        raise Unreadable(f"not a list of quoted numbers: {text[:80]}")
    try:
        return [[float(value) for value in row.split(",")] for row in rows]
    except ValueError:
        raise Unreadable(f"not a list of quoted numbers: {text[:80]}") from None


def axis_lookup(axis, value):
    """Lower index and weight of the linear step that holds value (extended at both ends)."""
    if len(axis) == 1:
        return 0, 0.0
    lower = 0
    while lower < len(axis) - 2 and value > axis[lower + 1]:
        lower += 1
    return lower, (value - axis[lower]) / (axis[lower + 1] - axis[lower])


class Table:
    def __init__(self, group, templates):
        self.variables = []
        self.axes = []
        if group.name() != "scalar":
            if group.name() not in templates:
                raise Unreadable(f"table template {group.name()} is not defined")
            template = templates[group.name()]
            for position in (1, 2, 3):
                variable = template.attributes.get(f"variable_{position}")
                if not variable:
                    break
                index = group.attributes.get(f"index_{position}", template.attributes.get(f"index_{position}"))
                if not index:
                    raise Unreadable(f"template {group.name()} has no index_{position}")
                self.variables.append(variable[0])
                self.axes.append(numbers(index[0])[0])
        values = group.attributes.get("values")
        if not values:
            raise Unreadable(f"a {group.kind} table has no values")
        self.values = numbers(values[0])
        if len(self.axes) > 2:
            raise Unreadable(f"a {group.kind} table has {len(self.axes)} axes")
        if len(self.axes) == 1 and len(self.values) == 1:
            self.values = [[value] for value in self.values[0]]
        rows = len(self.axes[0]) if self.axes else 1
        columns = len(self.axes[1]) if len(self.axes) == 2 else 1
        if len(self.values) != rows or any(len(row) != columns for row in self.values):
            raise Unreadable(f"a {group.kind} table does not fit its template")

    def at(self, point):
        """Value at point (variable name to value), interpolated between the table's entries."""
        positions = []
        for variable, axis in zip(self.variables, self.axes):
            if variable not in point:
                raise Unreadable(f"table variable {variable} is not one the check knows")
            positions.append(axis_lookup(axis, point[variable]))
        while len(positions) < 2:
            positions.append((0, 0.0))
        (row, row_weight), (column, column_weight) = positions
        total = 0.0
        for row_step, row_share in ((0, 1 - row_weight), (1, row_weight)):
            for column_step, column_share in ((0, 1 - column_weight), (1, column_weight)):
                share = row_share * column_share
                if share:
                    total += share * self.values[row + row_step][column + column_step]
        return total


def pick(tables, table, pin, kind):
    if table not in tables:
        raise Unreadable(f"pin {pin} has a {kind} arc without {table}")
    return tables[table]


def add_arc(arcs, key, value):
    if key in arcs:
        raise Unreadable(f"pin {key[1]} states {key[0]} against {key[2]} twice")
    arcs[key] = value


def view_arcs(library):
    """Pins of the view's cell and their timing groups, sorted by what they state."""
    units = library.attributes.get("time_unit", ['"1ps"']) + library.attributes.get("capacitive_load_unit", ["1,fF"])
    if units != ['"1ps"', "1,fF"]:
        raise Unreadable(f"time and load units are {units}, the check reads ps and fF")
    templates = {group.name(): group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise Unreadable(f"{len(cells)} cells in the view")
    pins = {}
    for group in cells[0].groups:
        for pin in ([group] if group.kind == "pin" else group.children("pin") if group.kind == "bus" else []):
            pins[pin.name()] = pin

    arcs = {}
    skipped = {}
    for name, pin in pins.items():
        direction = pin.attributes.get("direction", ["?"])[0]
        capacitance = float(pin.attributes.get("capacitance", ["0"])[0])
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", ["combinational"])[0]
            related = timing.attributes.get("related_pin", ['""'])[0].strip('"')
            tables = {group.kind: Table(group, templates) for group in timing.groups}
            if kind in ("setup_rising", "hold_rising", "setup_falling", "hold_falling"):
                check, edge = kind.split("_")
                for rf in ("rise", "fall"):
                    add_arc(arcs, (check, name, related, edge, rf), pick(tables, f"{rf}_constraint", name, kind))
            elif kind in ("rising_edge", "falling_edge"):
                side = "early" if "sdf_cond" in timing.attributes else "late"
                edge = kind.split("_")[0]
                for rf in ("rise", "fall"):
                    add_arc(arcs, (f"output {side}", name, related, edge, rf), (pick(tables, f"cell_{rf}", name, kind), capacitance))
                skipped["output transitions"] = skipped.get("output transitions", 0) + 2
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                for rf in ("rise", "fall"):
                    add_arc(arcs, (f"latency {kind[:3]}", name, name, "", rf), pick(tables, f"cell_{rf}", name, kind))
            elif kind in ("min_pulse_width", "minimum_period"):
                skipped[kind] = skipped.get(kind, 0) + 1
            else:
                raise Unreadable(f"pin {name} has a {kind} arc, which the check does not compare")
        if direction not in ("input", "output"):
            raise Unreadable(f"pin {name} has direction {direction}")
    return pins, arcs, skipped


# Routed report

PATH_ROW = re.compile(rf"^\s*({NUMBER})?\s+({NUMBER})\s+(?:([\^v]) )?\s*(.+?)\s*$")
PATH_HEADER = re.compile(r"^(Endpoint|Path Group|Path Type): (\S+(?: \S+)*)$")
# A register's data pin or a clock gate's enable pin
CLOCKED = re.compile(r"\((rising|falling) (?:edge-triggered .*|clock gating-check end-point) clocked by (\S+)\)$")
PATH_FRAME = re.compile(r"^(\s*Delay\s+Time\s+Description|-+|\s*)$")
ARRIVAL = re.compile(rf"^\((\S+) ([\^v])\) r ({NUMBER}|---):({NUMBER}|---) f ({NUMBER}|---):({NUMBER}|---)$")
MESSAGE = re.compile(r"^\[(WARNING|INFO) [A-Z]+-\d+\] ")


def split_paths(lines, label):
    """Paths of a report_checks text, each as its start, endpoint, clock edge and rows."""
    paths = []
    for text in lines:
        if text == "No paths found." and not paths:
            continue
        if match := re.match(r"^Startpoint: (\S+)( \(.*\))?$", text):
            paths.append({"rows": [], "start": match.group(1)})
            continue
        if not paths:
            if text.strip():
                raise Unreadable(f"{label}: {text.strip()[:100]}")
            continue
        path = paths[-1]
        if match := PATH_HEADER.match(text):
            if match.group(1) == "Endpoint":
                path["end"] = match.group(2).split()[0]
        elif text.startswith("          (") and CLOCKED.search(text) or PATH_FRAME.match(text):
            pass
        elif match := PATH_ROW.match(text):
            delay, time, mark, description = match.groups()
            path["rows"].append((float(delay) if delay else None, float(time), mark, description))
            continue
        else:
            raise Unreadable(f"{label}: {text.strip()[:100]}")
        if clocked := CLOCKED.search(text):
            path["edge"], path["clock"] = clocked.groups()
    return paths


def path_margin(path, check, clock_pins, label):
    """The view's figure for one path: setup or hold of the start pin against the endpoint's clock."""
    rows = path["rows"]
    descriptions = [row[3] for row in rows]
    if "data arrival time" not in descriptions or "data required time" not in descriptions:
        raise Unreadable(f"{label}: a path without arrival or required time")
    arrival_at = descriptions.index("data arrival time")
    required_at = descriptions.index("data required time")
    start = [row[1] for row in rows[:arrival_at] if row[3] == f"{path['start']} (in)"]
    if len(start) != 1:
        raise Unreadable(f"{label}: the path does not leave {path['start']}")
    delay = rows[arrival_at][1] - start[0]

    capture = rows[arrival_at + 1:required_at]
    library = [row[0] for row in capture if row[3] == f"library {check} time"]
    if len(library) != 1:
        raise Unreadable(f"{label}: the path to {path.get('end')} has no library {check} time")
    margin = -library[0] if check == "setup" else library[0]
    pessimism = [row[0] for row in capture if row[3] == "clock reconvergence pessimism"]
    if any(abs(value) > 1e-6 for value in pessimism):
        raise Unreadable(f"{label}: common clock path on an input path, the worst path need not be the largest margin")

    if "edge" not in path or "clock" not in path:
        raise Unreadable(f"{label}: the endpoint {path.get('end')} names no clock edge")
    edge = path["edge"]
    clock_rows = [row for row in capture if re.match(r"clock \S+ \((rise|fall) edge\)$", row[3])]
    if clock_rows:
        edge_time = clock_rows[0][1]
        pin_rows = [row for row in capture if row[2]]
        if not pin_rows:
            raise Unreadable(f"{label}: the capture path has no clock pin")
        latency = pin_rows[-1][1] - edge_time
    elif capture and capture[0][3] in ("max_delay", "min_delay"):
        # The view leaves path delays out and states the plain check, whose
        # latency is the endpoint's clock pin arrival
        key = (path["end"], path["clock"], "^" if edge == "rising" else "v")
        if key not in clock_pins:
            raise Unreadable(f"{label}: no clock pin arrival for {path['end']}")
        early, late = clock_pins[key]
        latency = early if check == "setup" else late
    else:
        raise Unreadable(f"{label}: the capture side of the path to {path.get('end')} is not understood")

    if check == "setup":
        return path["clock"], edge, delay + margin - latency
    return path["clock"], edge, latency + margin - delay


def read_routed(path):
    """Routed figures keyed as the view's arcs, and each port's slews and load."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    sections = []
    messages = set()
    for line in lines:
        if line.startswith("@@ "):
            sections.append((line[3:].split(), []))
        elif sections:
            if MESSAGE.match(line):
                messages.add(line.strip())
            else:
                sections[-1][1].append(line)
        elif line.strip():
            raise Unreadable(f"{path}: text before the first section: {line[:80]}")
    if not sections or sections[-1][0] != ["end"]:
        raise Unreadable(f"{path}: the report has no end line")

    clocks = {}
    clock_pins = {}
    ports = {}
    figures = {}
    notes = []
    checks = []
    for words, body in sections:
        kind = words[0]
        label = f"{path}: {' '.join(words)}"
        if kind == "clock":
            clocks[words[1]] = words[2:]
        elif kind == "clock_port":
            ports[words[1]] = {"direction": "clock", "slews": [float(value) for value in words[2:6]]}
        elif kind == "latency":
            clock = transition = None
            for text in body:
                text = text.rstrip()
                if match := re.match(r"^Clock (\S+)$", text):
                    clock = match.group(1)
                elif match := re.match(r"^(rise|fall) -> (rise|fall)$", text):
                    if match.group(1) != match.group(2):
                        raise Unreadable(f"{label}: an inverted clock path, {text}")
                    transition = match.group(1)
                elif match := re.match(rf"^\s*({NUMBER})\s+({NUMBER}) latency$", text):
                    if clock is None or transition is None:
                        raise Unreadable(f"{label}: a latency line outside a clock")
                    for side, value in (("min", match.group(1)), ("max", match.group(2))):
                        figures[(f"latency {side}", clock, transition)] = float(value)
                elif re.match(rf"^\s*(?:{NUMBER}\s+)?(?:{NUMBER}\s+)?(source latency|network latency \S+)$", text) \
                        or re.match(rf"^\s*{NUMBER} skew$", text) or re.match(r"^\s*min\s+max$", text) \
                        or re.match(r"^-+$", text) or not text:
                    continue
                else:
                    raise Unreadable(f"{label}: {text[:100]}")
        elif kind == "input":
            ports[words[1]] = {"direction": "input", "slews": [float(value) for value in words[2:6]]}
        elif kind == "note":
            notes.append(" ".join(words[1:]))
        elif kind == "checks":
            checks.append((words[1:], body))
        elif kind == "clock_pin":
            for text in body:
                if not text.strip():
                    continue
                match = ARRIVAL.match(text.strip())
                if not match:
                    raise Unreadable(f"{label}: {text[:100]}")
                clock, mark, rise_early, rise_late, fall_early, fall_late = match.groups()
                early, late = (rise_early, rise_late) if mark == "^" else (fall_early, fall_late)
                if "---" not in (early, late):
                    clock_pins[(words[1], clock, mark)] = (float(early), float(late))
        elif kind == "output":
            ports[words[1]] = {"direction": "output"}
            for text in body:
                if not text.strip():
                    continue
                match = ARRIVAL.match(text.strip())
                if not match:
                    raise Unreadable(f"{label}: {text[:100]}")
                clock, mark, *values = match.groups()
                edge = "rising" if mark == "^" else "falling"
                for (side, rf), value in zip((("early", "rise"), ("late", "rise"), ("early", "fall"), ("late", "fall")), values):
                    if value != "---":
                        figures[(f"output {side}", words[1], clock, edge, rf)] = float(value)
        elif kind == "net":
            load = None
            for text in body:
                text = text.rstrip()
                if match := re.match(rf"^ (\S+) output port( pin)? ({NUMBER})( \(.*\))?$", text):
                    if match.group(1) == words[1]:
                        load = float(match.group(3))
                elif re.match(r"^Net \S+$", text) or re.match(rf"^ (Pin|Wire|Total) capacitance: {NUMBER}(-{NUMBER})?$", text) \
                        or re.match(r"^ Number of (drivers|loads|pins): \d+$", text) \
                        or re.match(r"^(Driver|Load) pins$", text) \
                        or re.match(r"^ \S+ (input|output|bidirect)( port)?( pin)? .*$", text) or not text:
                    continue
                else:
                    raise Unreadable(f"{label}: {text[:100]}")
            if load is None:
                raise Unreadable(f"{label}: the net report does not give the port's load")
            ports[words[1]]["load"] = load
        elif kind == "end":
            continue
        else:
            raise Unreadable(f"{label}: unknown section")

    for words, body in checks:
        port, rf, side = words
        label = f"{path}: checks {' '.join(words)}"
        check = "setup" if side == "max" else "hold"
        for one in split_paths(body, label):
            if one["start"] != port:
                raise Unreadable(f"{label}: a path from {one['start']}")
            clock, edge, margin = path_margin(one, check, clock_pins, label)
            key = (check, port, clock, edge, rf)
            figures[key] = max(figures.get(key, margin), margin)
    return clocks, ports, figures, notes + sorted(messages)


# Comparison

CLASSES = ["setup", "hold", "output early", "output late", "latency min", "latency max"]
TITLES = {"setup": "setup", "hold": "hold", "output early": "clock-to-output early",
          "output late": "clock-to-output late", "latency min": "clock latency min",
          "latency max": "clock latency max"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--routed", required=True)
    args = parser.parse_args()

    try:
        library = read_liberty(args.liberty)
        pins, arcs, skipped = view_arcs(library)
        clocks, ports, figures, notes = read_routed(args.routed)
    except (OSError, Unreadable) as error:
        print(f"FAIL liberty read-back: {error}")
        return 1

    faults = []
    clock_of_pin = {}
    for clock, sources in clocks.items():
        if len(sources) != 1:
            faults.append(f"clock {clock} has {len(sources)} source ports")
            continue
        clock_of_pin[sources[0]] = clock

    def slew(port, rf, side):
        rise_max, fall_max, rise_min, fall_min = ports[port]["slews"]
        return {("rise", "max"): rise_max, ("fall", "max"): fall_max,
                ("rise", "min"): rise_min, ("fall", "min"): fall_min}[(rf, side)]

    compared = {name: [] for name in CLASSES}
    used_pins = set()
    for key, arc in sorted(arcs.items()):
        kind, pin, related, edge, rf = key
        if related not in clock_of_pin or related not in ports:
            faults.append(f"{pin}: arc related to {related}, which is no clock port of the routed level")
            continue
        clock = clock_of_pin[related]
        clock_rf = "rise" if edge in ("rising", "") else "fall"
        if kind.startswith("latency"):
            routed_key = (kind, clock, rf)
            table = arc
            point = {"input_net_transition": slew(related, rf, kind[-3:])}
        elif kind.startswith("output"):
            routed_key = (kind, pin, clock, edge, rf)
            table, capacitance = arc
            if ports.get(pin, {}).get("direction") != "output":
                faults.append(f"{pin}: not an output of the routed report")
                continue
            point = {"input_net_transition": slew(related, clock_rf, "max" if kind.endswith("late") else "min"),
                     "total_output_net_capacitance": ports[pin]["load"] + capacitance}
        else:
            routed_key = (kind, pin, clock, edge, rf)
            table = arc
            if ports.get(pin, {}).get("direction") != "input":
                faults.append(f"{pin}: not an input of the routed report")
                continue
            # Setup takes the data late against the clock early, hold the reverse
            data_side, clock_side = ("max", "min") if kind == "setup" else ("min", "max")
            point = {"related_pin_transition": slew(related, clock_rf, clock_side),
                     "constrained_pin_transition": slew(pin, rf, data_side)}
        try:
            view = table.at(point)
        except Unreadable as error:
            faults.append(f"{pin}: {error}")
            continue
        if routed_key not in figures:
            faults.append(f"{kind} {pin} {clock} {rf}: the view has an arc, the routed level no path")
            continue
        routed = figures[routed_key]
        compared[kind].append((abs(view - routed), view, routed, f"{pin} {clock} {rf}"))
        used_pins.add(pin)

    view_keys = set()
    for key in arcs:
        clock = clock_of_pin.get(key[2])
        view_keys.add((key[0], clock, key[4]) if key[0].startswith("latency") else (key[0], key[1], clock, key[3], key[4]))
    for key in sorted(set(figures) - view_keys):
        faults.append(f"{' '.join(key)}: the routed level has a path, the view no arc")

    for pin in sorted(set(pins) - used_pins):
        faults.append(f"{pin}: no arc of the view compared")
    for port in sorted(port for port in ports if port not in pins):
        faults.append(f"{port}: a routed port that the view lacks")

    print(f"{'class':24} {'arcs':>5}  worst difference")
    for name in CLASSES:
        rows = compared[name]
        if not rows:
            faults.append(f"{TITLES[name]}: no arc compared")
            print(f"{TITLES[name]:24} {0:5}  -")
            continue
        difference, view, routed, where = max(rows)
        print(f"{TITLES[name]:24} {len(rows):5}  {difference:.2f} ps ({100 * difference / max(abs(routed), 1e-9):.2f}%) at"
              f" {where}, view {view:.2f}, routed {routed:.2f}")
        misses = [row for row in rows if row[0] > max(BOUND_SHARE * abs(row[2]), BOUND_PS)]
        for difference, view, routed, where in sorted(misses, reverse=True)[:20]:
            faults.append(f"{TITLES[name]} {where}: view {view:.2f} ps, routed {routed:.2f} ps, {difference:.2f} ps apart")
        if len(misses) > 20:
            faults.append(f"{TITLES[name]}: {len(misses) - 20} more misses")

    if skipped:
        print("not compared: " + ", ".join(f"{name} {count}" for name, count in sorted(skipped.items())))
    for note in notes:
        print(f"note: {note}")
    for fault in faults:
        print(f"FAIL {fault}")
    total = sum(len(rows) for rows in compared.values())
    if faults:
        print(f"FAIL liberty read-back: {len(faults)} faults in {total} arcs")
        return 1
    print(f"PASS liberty read-back: {total} arcs within {100 * BOUND_SHARE:g}% or {BOUND_PS:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
