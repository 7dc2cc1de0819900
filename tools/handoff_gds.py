#!/usr/bin/env python3
# Copies a level's final GDS into the hand-off once it is seen to hold its blocks. The flow's merge leaves a
# block's cell empty when the block's GDS is missing, and still writes the file.
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="CELL=COUNT")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    errors = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        errors.append(f"top cells {' '.join(tops) or 'none'}, where only {args.top} was expected")
    top = layout.cell(args.top)
    if top is not None and top.bbox().empty():
        errors.append(f"{args.top} is empty")

    found = []
    for entry in args.block:
        name, expected = entry.split("=")
        block = layout.cell(name)
        if block is None:
            errors.append(f"no cell {name}")
            continue
        if block.bbox().empty():
            errors.append(f"{name} is empty")
        placed = 0
        if top is not None:
            for instance in top.each_inst():
                if instance.cell_index == block.cell_index():
                    placed += instance.na * instance.nb if instance.is_regular_array() else 1
        if placed != int(expected):
            errors.append(f"{placed} instances of {name} in {args.top}, where {expected} were expected")
        found.append(f"{placed} x {name} ({block.bbox().width() * layout.dbu:.3f} x "
                     f"{block.bbox().height() * layout.dbu:.3f} um)")

    if errors:
        for error in errors:
            print(f"FAIL {args.source}: {error}")
        return 1

    # The flow's GDS carries the dates it was written on, so the copy is written again without them, and its
    # sum repeats between builds of the same database.
    partial = args.target + ".new"
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(partial, options)
    copy = db.Layout()
    copy.read(partial)
    if sorted(cell.name for cell in copy.each_cell()) != sorted(cell.name for cell in layout.each_cell()) \
            or copy.cell(args.top).bbox() != layout.cell(args.top).bbox():
        print(f"FAIL {args.target}: the copy differs from {args.source} in its cells or outline")
        return 1
    os.replace(partial, args.target)
    size = top.bbox()
    print(f"{args.target}: {args.top}, {size.width() * layout.dbu:.3f} x {size.height() * layout.dbu:.3f} um"
          + "".join(f", {text}" for text in found))
    return 0


if __name__ == "__main__":
    sys.exit(main())
