#!/usr/bin/env python3
"""Standard-cell power of the block by kind, level and threshold, from per-instance reports."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

CORNERS = ("TT", "SS")
WINDOWS = ("idle", "full")
THRESHOLDS = ("LVT", "RVT", "SLVT")
THRESHOLD_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
KINDS = ("macro", "gate", "tree_above", "tree_gated", "register_gated", "register_free", "logic")
LEVELS = ("slice", "top")
PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD_CELL_GROUPS = ("Sequential", "Combinational", "Clock")

# Rows of the main table, in order; every standard cell falls in exactly one
CATEGORIES = (
    ("clock_above", "clock tree above the gates (clk)"),
    ("gates", "clock gates"),
    ("gated_trees", "gated trees below the gates"),
    ("registers_gated", "registers behind the gates"),
    ("registers_free", "registers on the free-running clk"),
    ("registers_unclocked", "registers without a clock"),
    ("ring_clk", "ring_clk domain (registers and tree)"),
    ("rest", "rest (logic, repeaters, ties)"),
)

# What each register group that sees every clock edge in idle is for, from the
# RTL of the release. Patterns are tried in order on the group name.
REGISTER_PURPOSES = (
    (r"^u_ctrl\.rst$", "slice reset, registered ahead of the root gate"),
    (r"^u_ctrl\.clock_en_q$", "registered enable of the slice's root clock gate"),
    (r"\.u_\w*sync\.(meta|q)$", "two-stage synchronizer"),
    (r"^u_clock\.clock_en$", "clock enable of the slices and the top's gated stages"),
    (r"^u_clock\.hold_count$", "cycles the clocks stay on after the last demand"),
    (r"^u_clock\.on_count$", "cycles since the enables rose, for clocks ready"),
    (r"^u_issue\.(ready_q|acc_idle_q)$", "slice status (ready, accumulate idle) as received"),
    (r"^u_issue\.state$", "layer sequence state"),
    (r"^u_issue\.ctrl_(entries|rows)$", "layer settings sent to the slices, following ENTRIES and ROWS while idle"),
    (r"^u_issue\.ctrl_(start|issue_en|drain)$", "start, issue enable and drain sent to the slices"),
    (r"^u_issue\.settle_count$", "settle count after start and after the drain"),
    (r"^u_issue\.slots_left$", "issue slots left in the layer"),
    (r"^u_issue\.groups_in_flight$", "crossbar group credit"),
    (r"^u_issue\.grads_in_flight$", "gradient credit"),
    (r"^u_issue\.(groups_left|drain_seen)$", "groups left before the drain, and the drain seen"),
    (r"^u_issue\.beats_done$", "last beat of the layer sent"),
    (r"^u_link\.state$", "router command state (idle, load, unload, discard)"),
    (r"^u_link\.load_slice$", "slice addressed by the router command"),
    (r"^u_link\.unload_header_last$", "unload header was the packet's last beat"),
    (r"^u_link\.load_(valid|op|addr)$", "request crossbar input stage of the router link (source 8)"),
    (r"^u_link\.load_data$", "write data of the link's request crossbar input stage"),
    (r"^u_link\.u_load\.high_word$", "upper word of a load beat, written in the cycle after"),
    (r"^u_link\.u_load\.high_pending$", "upper word waiting to be written"),
    (r"^u_link\.u_load\.(memory|word_address)$", "memory and word address of the load"),
    (r"^u_link\.u_load\.remaining$", "words of the load left to write"),
    (r"^u_link\.u_load\.last_taken$", "load beat with tlast taken"),
    (r"^u_link\.u_load\.landing$", "cycles until the last load write has landed"),
    (r"^u_link\.u_unload\.queue_data$", "three-entry queue of unloaded rows, 128 bits an entry"),
    (r"^u_link\.u_unload\.queue_last$", "last-row flag of each queue entry"),
    (r"^u_link\.u_unload\.(write_select|read_select|queued|reserved)$", "queue pointers, fill and reservations"),
    (r"^u_link\.u_unload\.column$", "accumulator column of the next unload request"),
    (r"^u_link\.u_unload\.(issue_half|return_half)$", "half-row of the next request and of the next return"),
    (r"^u_link\.u_unload\.rows_to_(issue|return)$", "rows left to request and to return"),
    (r"^u_link\.u_unload\.(tx_tdata|tx_tlast|tx_full)$", "router_tx output register"),
    (r"^u_regs\.(entries|rows)$", "ENTRIES and ROWS registers"),
    (r"^u_regs\.done$", "DONE status flag"),
    (r"^u_regs\.start_q$", "START one edge late, to clear the counters"),
    (r"^u_regs\.(layer_cycles|counting)$", "LAYER_CYCLES counter"),
    (r"^u_regs\.stall_cycles$", "STALL_CYCLES counter"),
    (r"^u_reset\.slice_rst_n$", "slice reset registers beside the slice pins"),
    (r"^u_ring\.core_half_reset$", "reset of the handshake's core half"),
    (r"^u_ring\.u_handshake_core\.(reg_valid|reg_write|reg_addr|reg_wdata)$", "register access from the ring, on clk"),
    (r"^u_ring\.u_handshake_core\.acknowledge(_data)?$", "acknowledge and read data back to the ring half"),
    (r"^u_ring\.u_handshake_ring\.(state|request|data_beat)$", "ring half of the handshake: state and request"),
    (r"^u_ring\.u_handshake_ring\.request_\w+$", "fields of the access held for the core half"),
    (r"^u_ring\.u_handshake_ring\.read_result$", "read result parked until it is collected"),
    (r"^u_ring\.u_frame\.(data_beat_next|drop_data|replace_data)$", "beat tracking and answer edits of the ring frame"),
    (r"^u_ring\.u_frame\.ring_out_\w+$", "ring output stage, one ring_clk of delay"),
)


def fail(message):
    print(f"FAIL power breakdown: {message}")
    sys.exit(1)


def threshold_of(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return THRESHOLD_SUFFIX[match.group(1)] if match else None


def register_group(name):
    """'u_slice3/u_link.u_unload.queue_data[2][100]$_DFFE_PP_' gives 'u_link.u_unload.queue_data'."""
    name = re.sub(r"^u_slice\d+/", "", name)
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def purpose_of(group):
    for pattern, purpose in REGISTER_PURPOSES:
        if re.search(pattern, group):
            return purpose
    return None


def category_of(kind, clock):
    if "ring_clk" in clock.split(","):
        return "ring_clk"
    return {
        "tree_above": "clock_above",
        "gate": "gates",
        "tree_gated": "gated_trees",
        "register_gated": "registers_gated",
        "register_free": "registers_free" if clock != "-" else "registers_unclocked",
        "logic": "rest",
    }[kind]


def leakage_role(kind):
    if kind.startswith("register"):
        return "registers"
    if kind in ("gate", "tree_above", "tree_gated"):
        return "clock cells"
    return "other"


# Reports of the power sessions

def read_report(path, corner, window):
    if not os.path.exists(path):
        fail(f"missing corner {corner}: no {window} report {path}")
    header = None
    libraries, netlists, parasitics = [], [], {}
    activity = None
    physical = {}
    cells = []
    end = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            where = f"{path}:{number}"
            if not fields:
                fail(f"unparsed line {where}: empty")
            key = fields[0]
            try:
                if end is not None:
                    raise ValueError("line after the end line")
                if key == "cell" and len(fields) == 10:
                    level, kind, clock, master, name = fields[1:6]
                    if level not in LEVELS or kind not in KINDS:
                        raise ValueError(f"level {level} or kind {kind} unknown")
                    internal, switching, leakage, total = (float(value) for value in fields[6:10])
                    if abs(internal + switching + leakage - total) > 1e-4 * max(abs(total), 1e-12) + 1e-15:
                        raise ValueError("total is not the sum of its parts")
                    cells.append((level, kind, clock, master, name, internal, switching, leakage, total))
                elif key == "breakdown" and len(fields) == 8 and fields[2] == "corner" and fields[4] == "window" \
                        and fields[6] == "window_ns":
                    header = {"top": fields[1], "corner": fields[3], "window": fields[5],
                              "window_ns": float(fields[7])}
                elif key == "library" and len(fields) == 2:
                    libraries.append(fields[1])
                elif key == "netlist" and len(fields) == 2:
                    netlists.append(fields[1])
                elif key == "parasitics" and len(fields) == 3 and fields[1] in LEVELS:
                    parasitics[fields[1]] = fields[2]
                elif key == "parasitics" and len(fields) == 5 and fields[1] == "unannotated_drivers" \
                        and fields[3] == "driving_loads":
                    parasitics["unannotated"] = int(fields[2])
                    parasitics["driving_loads"] = int(fields[4])
                elif key == "activity" and len(fields) == 10:
                    activity = {"file": fields[1], **{fields[i]: int(fields[i + 1]) for i in range(2, 10, 2)}}
                elif key == "physical" and len(fields) == 3:
                    physical[fields[1]] = int(fields[2])
                elif key == "end" and len(fields) == 3 and fields[1] == "cells":
                    end = int(fields[2])
                else:
                    raise ValueError("unknown line")
            except ValueError as error:
                fail(f"unparsed line {where}: {error}: {line.strip()[:120]}")
    if header is None:
        fail(f"unparsed report {path}: no breakdown line")
    if end is None or end != len(cells):
        fail(f"unparsed report {path}: cut short ({len(cells)} cells, end line {end})")
    if (header["corner"], header["window"]) != (corner, window):
        fail(f"missing corner {corner}: {path} holds corner {header['corner']} window {header['window']}")
    if activity is None or set(parasitics) != {"slice", "top", "unannotated", "driving_loads"}:
        fail(f"unparsed report {path}: activity or parasitics lines missing")
    if parasitics["driving_loads"] > 0:
        fail(f"{path}: {parasitics['driving_loads']} driven nets without parasitics")

    # Every threshold of this corner read, and no other corner
    for threshold in THRESHOLDS:
        if not any(f"_{threshold}_{corner}_" in os.path.basename(lib) for lib in libraries):
            fail(f"missing corner {corner}: {path} read no {threshold} library of the corner")
    for lib in libraries:
        match = re.search(r"_(?:S?LVT|RVT)_([A-Z]{2})_", os.path.basename(lib))
        if match and match.group(1) != corner:
            fail(f"missing corner {corner}: {path} read {lib} of corner {match.group(1)}")
    if any(PHYSICAL_MASTER.match(os.path.basename(lib)) for lib in libraries):
        fail(f"{path}: a Liberty named after a physical-only cell was read")

    for cell in cells:
        if cell[1] != "macro" and threshold_of(cell[3]) is None:
            fail(f"{path}: standard cell {cell[4]} of {cell[3]} has no threshold suffix")
    return {"header": header, "libraries": libraries, "netlists": netlists, "parasitics": parasitics,
            "activity": activity, "physical": physical, "cells": cells}


def read_groups(path):
    try:
        with open(path) as source:
            groups = json.load(source)
        return {group: float(groups[group]["total"]) * 1e3 for group in STANDARD_CELL_GROUPS + ("Macro",)}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path} is missing or unparsed ({error!r})")


# Physical-only cells of the layouts

def read_def_masters(path):
    masters = defaultdict(int)
    inside = False
    try:
        with open(path) as layout:
            for line in layout:
                if line.startswith("COMPONENTS "):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside:
                    fields = line.split()
                    if len(fields) >= 3 and fields[0] == "-":
                        masters[fields[2]] += 1
    except OSError as error:
        fail(f"DEF {path} not read ({error})")
    if not masters:
        fail(f"DEF {path} has no components")
    return masters


# Sums

def summarize(report):
    cells = report["cells"]
    slices = {name.split("/", 1)[0] for level, _, _, _, name, *_ in cells if level == "slice"}
    figures = {
        "window_ns": report["header"]["window_ns"],
        "slices": len(slices),
        "cells": {level: sum(1 for cell in cells if cell[0] == level and cell[1] != "macro") for level in LEVELS},
        "macro_mw": 0.0,
        "macros": 0,
        "standard_cell_mw": 0.0,
        "parts_mw": {"internal": 0.0, "switching": 0.0, "leakage": 0.0},
        "categories": {key: {"slice": 0.0, "top": 0.0, "cells": 0, "leakage": 0.0} for key, _ in CATEGORIES},
        "leakage_uw": {level: {role: {threshold: 0.0 for threshold in THRESHOLDS}
                               for role in ("registers", "clock cells", "other")} for level in LEVELS},
        "free_registers": {},
    }
    for level, kind, clock, master, name, internal, switching, leakage, total in cells:
        if kind == "macro":
            figures["macro_mw"] += total * 1e3
            figures["macros"] += 1
            continue
        figures["standard_cell_mw"] += total * 1e3
        for part, value in (("internal", internal), ("switching", switching), ("leakage", leakage)):
            figures["parts_mw"][part] += value * 1e3
        category = figures["categories"][category_of(kind, clock)]
        category[level] += total * 1e3
        category["cells"] += 1
        category["leakage"] += leakage * 1e3
        figures["leakage_uw"][level][leakage_role(kind)][threshold_of(master)] += leakage * 1e6
        if kind == "register_free":
            group = register_group(name)
            entry = figures["free_registers"].setdefault(
                group, {"level": level, "clock": clock, "count": 0, "uw": 0.0})
            entry["count"] += 1
            entry["uw"] += total * 1e6
    return figures


def check_sums(report_path, figures, groups):
    session = sum(groups[group] for group in STANDARD_CELL_GROUPS)
    if abs(figures["standard_cell_mw"] - session) > 1e-3 * max(session, 1e-9):
        fail(f"the instances of {report_path} sum to {figures['standard_cell_mw']:.4f} mW and its "
             f"report_power groups to {session:.4f} mW")
    if abs(figures["macro_mw"] - groups["Macro"]) > 1e-3 * max(groups["Macro"], 1e-9):
        fail(f"the macros of {report_path} sum to {figures['macro_mw']:.4f} mW and its Macro group to "
             f"{groups['Macro']:.4f} mW")


# Text

def print_tables(run, corner, window, figures):
    slices = figures["slices"]
    print()
    print(f"{run}, {corner}, {window} window ({figures['window_ns']:g} ns): standard cells "
          f"{figures['standard_cell_mw']:.4f} mW (internal {figures['parts_mw']['internal']:.4f}, switching "
          f"{figures['parts_mw']['switching']:.4f}, leakage {figures['parts_mw']['leakage']:.4f}); "
          f"{figures['macros']} macros {figures['macro_mw']:.4f} mW apart")
    print(f"  {'kind':<40} {'cells':>7} {'slices x' + str(slices):>10} {'top':>9} {'total':>9} {'leakage':>9}  (mW)")
    for key, label in CATEGORIES:
        row = figures["categories"][key]
        if key == "registers_unclocked" and row["cells"] == 0:
            continue
        print(f"  {label:<40} {row['cells']:>7} {row['slice']:>10.4f} {row['top']:>9.4f} "
              f"{row['slice'] + row['top']:>9.4f} {row['leakage']:>9.4f}")
    slice_total = sum(row["slice"] for row in figures["categories"].values())
    top_total = sum(row["top"] for row in figures["categories"].values())
    print(f"  {'standard cells':<40} {sum(figures['cells'].values()):>7} {slice_total:>10.4f} {top_total:>9.4f} "
          f"{slice_total + top_total:>9.4f} {figures['parts_mw']['leakage']:>9.4f}")
    print(f"  leakage by threshold (uW)      {'LVT':>9} {'RVT':>9} {'SLVT':>9}")
    for level in LEVELS:
        for role, values in figures["leakage_uw"][level].items():
            label = f"{level} {role}" + (f" (x{slices})" if level == "slice" else "")
            print(f"    {label:<28} " + " ".join(f"{values[threshold]:>9.2f}" for threshold in THRESHOLDS))


def print_registers(run, summary):
    groups = {}
    for corner in CORNERS:
        for window in WINDOWS:
            for group, entry in summary[corner][window]["free_registers"].items():
                groups.setdefault(group, dict(entry, uw={}))["uw"][f"{corner} {window}"] = entry["uw"]
    columns = [f"{corner} {window}" for corner in CORNERS for window in WINDOWS]
    print()
    print(f"{run}: registers whose clock runs in idle, by name (uW; slice groups summed over the slices)")
    print(f"  {'register':<46} {'level':<5} {'clock':<8} {'bits':>5} " + " ".join(f"{c:>8}" for c in columns)
          + "  purpose")
    undescribed = 0
    for group, entry in sorted(groups.items(), key=lambda item: -item[1]["uw"].get("TT idle", 0.0)):
        purpose = purpose_of(group)
        if purpose is None:
            undescribed += 1
        print(f"  {group:<46} {entry['level']:<5} {entry['clock']:<8} {entry['count']:>5} "
              + " ".join(f"{entry['uw'].get(c, 0.0):>8.2f}" for c in columns) + f"  {purpose or '(not described)'}")
    total = sum(entry["count"] for entry in groups.values())
    print(f"  {len(groups)} groups, {total} registers, {undescribed} groups without a description")


# Targets against the release

def standard_cell_mw(figures, corner, window):
    """From a summary, or from a baseline measured against itself."""
    if "standard_cell_mw" in figures:
        return float(figures["standard_cell_mw"][corner][window])
    return float(figures[corner][window]["standard_cell_mw"])


def check_targets(summary, baseline, idle_limit_pct):
    base = baseline["standard_cell_mw"]
    failures = 0
    print(f"targets against {baseline['generated_by']}")
    for corner, cut_pct in (("TT", 20.0), ("SS", 30.0)):
        idle = standard_cell_mw(summary, corner, "idle")
        full = standard_cell_mw(summary, corner, "full")
        base_idle = base[corner]["idle"]
        base_full = base[corner]["full"]
        lower_pct = round(100.0 * (base_idle - idle) / base_idle, 3) + 0.0
        verdict = "PASS" if lower_pct >= cut_pct else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} power targets: idle at {corner} {idle:.4f} mW, {lower_pct:.1f} % below the release's "
              f"{base_idle:.4f} mW (at least {cut_pct:g} % lower)")
        verdict = "PASS" if full <= base_full * (1.0 + 1e-6) else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} power targets: full load at {corner} {full:.4f} mW against the release's "
              f"{base_full:.4f} mW (no higher)")
        ratio_pct = 100.0 * idle / full
        verdict = "PASS" if ratio_pct <= idle_limit_pct else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} power targets: idle at {corner} is {ratio_pct:.2f} % of full load "
              f"(at most {idle_limit_pct:g} %)")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", action="append", default=[], metavar="CORNER:WINDOW:FILE",
                        help="per-instance report of one power session; its report_power JSON beside it")
    parser.add_argument("--idle-power", help="report_power JSON of the typical idle window from idle-power")
    parser.add_argument("--idle-power-tolerance-pct", type=float, default=1.0)
    parser.add_argument("--slice-def", help="routed slice DEF, for its physical-only cells")
    parser.add_argument("--top-def", help="routed top DEF, for its physical-only cells")
    parser.add_argument("--run", default="this run", help="name of the run, for the tables")
    parser.add_argument("--summary", help="writes the figures as JSON")
    parser.add_argument("--summary-in", help="reads the figures from a JSON that --summary wrote")
    parser.add_argument("--baseline", help="release figures (--write-baseline) to check the targets against")
    parser.add_argument("--idle-limit-pct", type=float, default=15.0)
    parser.add_argument("--write-baseline", help="writes this run's figures as the release baseline")
    parser.add_argument("--source", help="with --write-baseline: the commit and layouts of the run")
    args = parser.parse_args()

    if args.summary_in:
        try:
            with open(args.summary_in) as source:
                summary = json.load(source)
        except (OSError, ValueError) as error:
            fail(f"{args.summary_in} is missing or unparsed ({error!r})")
        run = summary.get("run", args.run)
    else:
        summary = build_summary(args)
        run = args.run

    status = 0
    if args.write_baseline:
        if not args.source:
            fail("--write-baseline needs --source")
        baseline = {
            "generated_by": f"scripts/power_breakdown.py --write-baseline from {run} ({args.source})",
            "standard_cell_mw": {corner: {window: round(summary[corner][window]["standard_cell_mw"], 6)
                                          for window in WINDOWS} for corner in CORNERS},
            "macro_mw": {corner: {window: round(summary[corner][window]["macro_mw"], 6)
                                  for window in WINDOWS} for corner in CORNERS},
            "categories_mw": {corner: {window: {key: round(row["slice"] + row["top"], 6)
                                                for key, row in summary[corner][window]["categories"].items()}
                                       for window in WINDOWS} for corner in CORNERS},
        }
        with open(args.write_baseline, "w") as out:
            json.dump(baseline, out, indent=2)
            out.write("\n")
        print(f"wrote {args.write_baseline}")
    if args.baseline:
        try:
            with open(args.baseline) as source:
                baseline = json.load(source)
            baseline["generated_by"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"baseline {args.baseline} is missing or unparsed ({error!r})")
        for corner in CORNERS:
            for window in WINDOWS:
                try:
                    standard_cell_mw(summary, corner, window)
                    float(baseline["standard_cell_mw"][corner][window])
                except (KeyError, TypeError, ValueError):
                    fail(f"missing corner {corner}: no {window} figure in the run or the baseline")
        failures = check_targets(summary, baseline, args.idle_limit_pct)
        if failures:
            print(f"FAIL power targets: {failures} of 6 targets missed")
            status = 1
        else:
            print("PASS power targets: all 6 met")
    return status


def build_summary(args):
    paths = {}
    for item in args.report:
        parts = item.split(":", 2)
        if len(parts) != 3 or parts[0] not in CORNERS or parts[1] not in WINDOWS:
            fail(f"--report {item} is not CORNER:WINDOW:FILE")
        paths[(parts[0], parts[1])] = parts[2]
    for corner in CORNERS:
        for window in WINDOWS:
            if (corner, window) not in paths:
                fail(f"missing corner {corner}: no {window} report given")
    if not (args.idle_power and args.slice_def and args.top_def):
        fail("--idle-power, --slice-def and --top-def are needed with --report")

    summary = {"run": args.run, "reports": {}}
    cells_by_level = None
    netlists = None
    for corner in CORNERS:
        summary[corner] = {}
        for window in WINDOWS:
            path = paths[(corner, window)]
            report = read_report(path, corner, window)
            figures = summarize(report)
            check_sums(path, figures, read_groups(os.path.splitext(path)[0] + ".json"))
            if cells_by_level is None:
                cells_by_level, netlists = figures["cells"], report["netlists"]
                netlist_physical = report["physical"]
                slices = figures["slices"]
                summary["parasitics"] = {level: report["parasitics"][level] for level in LEVELS}
                summary["netlists"] = netlists
            elif figures["cells"] != cells_by_level or report["netlists"] != netlists:
                fail(f"{path} read other netlists than the first report")
            summary[corner][window] = figures
            summary["reports"][f"{corner} {window}"] = path
            print_tables(args.run, corner, window, figures)

    # Physical-only cells, from the layouts
    print()
    print(f"{args.run}: physical-only cells, which the kit's Liberty does not hold, counted at zero power")
    physical = {}
    for level, path, copies in (("slice", args.slice_def, slices), ("top", args.top_def, 1)):
        masters = read_def_masters(path)
        placed = sum(count for master, count in masters.items()
                     if not PHYSICAL_MASTER.match(master) and master != "sge_slice")
        per_copy = cells_by_level[level] // copies if copies else 0
        macros = summary["TT"]["idle"]["macros"] // copies if level == "slice" and copies else 0
        if placed != per_copy + macros:
            fail(f"the {level} DEF {path} places {placed} cells and macros, the netlist holds {per_copy + macros}")
        for master, count in sorted(masters.items()):
            if PHYSICAL_MASTER.match(master):
                physical.setdefault(level, {})[master] = count * copies
        counts = physical.get(level, {})
        print(f"  {level}" + (f" (x{copies})" if level == "slice" else "") + ": " +
              ", ".join(f"{master} {count}" for master, count in counts.items()) + f"; {sum(counts.values())} in all")
    print(f"  netlists: {sum(netlist_physical.values())} physical-only instances"
          + "".join(f", {master} {count}" for master, count in sorted(netlist_physical.items())))
    summary["physical"] = physical
    print_registers(args.run, summary)

    # The typical idle window against idle-power
    groups = read_groups(args.idle_power)
    reference = sum(groups[group] for group in STANDARD_CELL_GROUPS)
    measured = summary["TT"]["idle"]["standard_cell_mw"]
    difference_pct = 100.0 * (measured - reference) / reference
    summary["idle_power_check"] = {"idle_power_mw": reference, "breakdown_mw": measured,
                                   "difference_pct": difference_pct}
    print()
    for corner in CORNERS:
        idle = summary[corner]["idle"]["standard_cell_mw"]
        full = summary[corner]["full"]["standard_cell_mw"]
        print(f"{args.run}, {corner}: idle {idle:.4f} mW, full load {full:.4f} mW, idle {100.0 * idle / full:.2f} % "
              f"of full load")
    if args.summary:
        with open(args.summary, "w") as out:
            json.dump(summary, out, indent=1)
            out.write("\n")
    if abs(difference_pct) > args.idle_power_tolerance_pct:
        fail(f"TT idle {measured:.4f} mW differs from idle-power's {reference:.4f} mW ({args.idle_power}) by "
             f"{difference_pct:+.2f} % (at most {args.idle_power_tolerance_pct:g} %)")
    print(f"PASS power breakdown: TT idle {measured:.4f} mW against idle-power's {reference:.4f} mW, "
          f"{difference_pct:+.2f} % (at most {args.idle_power_tolerance_pct:g} %)")
    return summary


if __name__ == "__main__":
    sys.exit(main())
