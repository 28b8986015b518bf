#!/usr/bin/env python3
# ============================================================================
# check_gds.py
# Partition layouts merged into the top's GDS
# ============================================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    # NAME=COUNT: a cell that must hold shapes and stand COUNT times in the top
    parser.add_argument("--block", action="append", default=[])
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    failures = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        failures.append(f"top cells are {tops}, not {args.top}")
    top = layout.cell(args.top) if layout.has_cell(args.top) else None

    # Placements of each cell in the top
    placed = {}
    if top is not None:
        for instance in top.each_inst():
            name = layout.cell(instance.cell_index).name
            placed[name] = placed.get(name, 0) + instance.size()

    for entry in args.block:
        name, count = entry.split("=")
        if not layout.has_cell(name):
            failures.append(f"{name} is not in the GDS")
            continue
        cell = layout.cell(name)
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        print(f"{name}: {shapes} shapes, {cell.child_instances()} child placements, "
              f"{placed.get(name, 0)} placements in {args.top}")
        if shapes == 0 or cell.child_instances() == 0:
            failures.append(f"{name} holds no layout")
        if placed.get(name, 0) != int(count):
            failures.append(f"{name} stands {placed.get(name, 0)} times in {args.top}, not {count}")

    # Cells without any shape below them, such as macros without layout
    empty = []
    for cell in layout.each_cell():
        if cell.is_empty():
            empty.append(cell.name)
    print(f"Cells without layout: {', '.join(sorted(empty)) or 'none'}")

    for failure in failures:
        print(f"FAIL gds: {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
