#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print(f"handoff gds: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--allow-empty", default="", help="cells without layout in the kit, as a regular expression")
    args = parser.parse_args()

    # outline from the abstract
    with open(args.lef) as handle:
        lef = handle.read()
    size = re.search(rf"MACRO {re.escape(args.cell)}\b.*?\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef, flags=re.S)
    if not size:
        fail(f"no SIZE of {args.cell} in {args.lef}")
    width, height = float(size.group(1)), float(size.group(2))

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"{args.gds} does not read: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.cell]:
        fail(f"top cells {tops}, expected {args.cell} alone")
    top = layout.cell(args.cell)

    # every cell below the top has layout, but for those the kit has none of
    empty = []
    allowed = set()
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.bbox().empty():
            if args.allow_empty and re.fullmatch(args.allow_empty, cell.name):
                allowed.add(cell.name)
            else:
                empty.append(cell.name)
    if empty:
        fail(f"cells without layout: {' '.join(sorted(empty)[:10])}")

    # the layout lies within the outline of the abstract
    box = top.dbbox()
    if box.empty() or box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
        fail(f"layout {box} reaches outside the abstract's {width} x {height} um")

    counts = {}
    for instance in top.each_inst():
        name = instance.cell.name
        counts[name] = counts.get(name, 0) + instance.size()
    # macros and partitions, without the cells and vias of the kit
    blocks = ", ".join(f"{counts[name]} {name}" for name in sorted(counts)
                       if not re.search(r"_ASAP7_75t_(L|R|SL)$|^VIA", name, flags=re.I))
    note = f", empty as allowed: {' '.join(sorted(allowed))}" if allowed else ""
    print(f"handoff gds {args.cell}: read, layout {box.width():.3f} x {box.height():.3f} um within "
          f"{width} x {height} um, {len(list(top.called_cells()))} cells below the top{', ' + blocks if blocks else ''}{note}")


if __name__ == "__main__":
    main()
