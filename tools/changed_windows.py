#!/usr/bin/env python3
# Which DRC windows of the die hold wires of a metal-only change, and which of them the sign-off DRC runs
# named have judged. Sign-off cuts the die into a grid of windows of about 10 um (47 by 24 on the top), and a
# judged window's clip holds every shape that touches it, so its place is the middle of its clipped layers.
# The change's wires are the routed shapes that its layout script recorded.
import argparse
import glob
import json
import os
import sys

import klayout.db as db

import math
import re
import statistics

WINDOW_UM = 10.0
grid = {}


def window_of(x_um, y_um):
    return (min(int(x_um / grid["width"]), grid["columns"] - 1), min(int(y_um / grid["height"]), grid["rows"] - 1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("wires", help="routed_wires.json of the layout change")
    parser.add_argument("drc_runs", nargs="*", help="drc folders of sign-off runs")
    parser.add_argument("--units", type=int, default=1000, help="database units per um")
    parser.add_argument("--def", dest="def_file", help="final DEF, to count the whole wires of --nets too")
    parser.add_argument("--nets", help="file with the changed nets as the DEF names them: one a line, or the keys of the layout "
                        "script's changed_nets.json")
    parser.add_argument("--die", nargs=2, type=float, default=[468.72, 234.36], metavar=("WIDTH", "HEIGHT"))
    args = parser.parse_args()
    grid["columns"] = math.ceil(args.die[0] / WINDOW_UM)
    grid["rows"] = math.ceil(args.die[1] / WINDOW_UM)
    grid["width"] = args.die[0] / grid["columns"]
    grid["height"] = args.die[1] / grid["rows"]

    changed = set()
    for wire in json.load(open(args.wires)).values():
        for name, x_min, y_min, x_max, y_max in wire["shapes"]:
            first = window_of(x_min / args.units, y_min / args.units)
            last = window_of(x_max / args.units, y_max / args.units)
            for column in range(first[0], last[0] + 1):
                for row in range(first[1], last[1] + 1):
                    changed.add((column, row))
    print(f"{len(changed)} of the {grid['columns']} x {grid['rows']} windows hold wires of the change")
    if args.def_file:
        if args.nets.endswith(".json"):
            names = set(json.load(open(args.nets)))
        else:
            names = set(open(args.nets).read().split())
        text = open(args.def_file).read()
        section = text[text.index("\nNETS "):text.index("\nEND NETS")]
        whole = set()
        for entry in re.split(r"\n(?=\s*- )", section)[1:]:
            if entry.split()[1] not in names:
                continue
            for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
                points = []
                for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
                    last = points[-1] if points else (x, y)
                    points.append((last[0] if x == "*" else x, last[1] if y == "*" else y))
                for (x1, y1), (x2, y2) in zip(points, points[1:] or points):
                    first = window_of(min(int(x1), int(x2)) / args.units, min(int(y1), int(y2)) / args.units)
                    last = window_of(max(int(x1), int(x2)) / args.units, max(int(y1), int(y2)) / args.units)
                    for column in range(first[0], last[0] + 1):
                        for row in range(first[1], last[1] + 1):
                            whole.add((column, row))
        print(f"{len(whole | changed)} windows hold the whole wires of the {len(names)} changed nets")
        changed |= whole

    judged = set()
    for folder in args.drc_runs:
        clips = glob.glob(os.path.join(folder, "window*.gds"))
        if not clips:
            print(f"FAIL no judged windows in {folder}")
            return 1
        run = set()
        for clip in clips:
            layout = db.Layout()
            layout.read(clip)
            top = layout.top_cell()
            boxes = [top.dbbox_per_layer(index) for index in layout.layer_indexes()]
            boxes = [box for box in boxes if not box.empty()]
            if not boxes:
                print(f"FAIL {clip} is empty")
                return 1
            run.add(window_of(statistics.median(box.center().x for box in boxes),
                              statistics.median(box.center().y for box in boxes)))
        covered = sorted(run & changed)
        print(f"{folder}: {len(clips)} windows judged, {len(covered)} of them hold the change: "
              + " ".join(f"({column},{row})" for column, row in covered))
        judged |= run

    missing = sorted(changed - judged)
    if missing:
        print(f"OPEN {len(missing)} windows with the change not judged yet: "
              + " ".join(f"({column},{row})" for column, row in missing))
        return 1
    print(f"PASS every window that holds the change was judged by one of {len(args.drc_runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
