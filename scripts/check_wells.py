#!/usr/bin/env python3
"""Every n-well of a GDS reaches a tap cell.

Merges the well layer (1/0) of the whole layout, flat, and fails on any
merged n-well that no tap cell (TAPCELL*) overlaps. --drop-taps X0 Y0 X1 Y1
removes the taps inside a box first, as a bad input for the self-test.
"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--drop-taps", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL wells: cannot read {args.gds}: {error}")
        return 2
    top = layout.top_cell()
    dbu = layout.dbu
    tap_cells = {cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("TAPCELL")}
    if not tap_cells:
        print("FAIL wells: no tap cell in the layout")
        return 1

    wells = db.Region(top.begin_shapes_rec(layout.layer(1, 0)))
    wells.merge()
    if wells.is_empty():
        print("FAIL wells: no well shapes on 1/0")
        return 1

    dropped = None
    if args.drop_taps:
        x0, y0, x1, y1 = args.drop_taps
        dropped = db.Box(int(x0 / dbu), int(y0 / dbu), int(x1 / dbu), int(y1 / dbu))
    taps = db.Region()
    instances = top.begin_instances_rec()
    while not instances.at_end():
        if instances.inst_cell().cell_index() in tap_cells:
            box = (instances.trans() * instances.inst_trans()) * instances.inst_cell().bbox()
            if dropped is None or not dropped.contains(box.center()):
                taps.insert(box)
        instances.next()

    untapped = wells - wells.interacting(taps)
    print(f"wells {wells.count()} merged n-wells, {taps.count()} taps")
    if untapped.count():
        points = [f"{p.bbox().center().x * dbu:.3f},{p.bbox().center().y * dbu:.3f}" for p in list(untapped.each())[:5]]
        print(f"FAIL wells: {untapped.count()} n-wells reach no tap, e.g. at {' '.join(points)} um")
        return 1
    print("PASS wells: every n-well reaches a tap")
    return 0


if __name__ == "__main__":
    sys.exit(main())
