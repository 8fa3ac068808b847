#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_windows.py  Windows and markers of several DRC draws
# ----------------------------------------------------------------------------
"""List the windows that several draws of the sign-off DRC checked, and
their markers by rule.

Each argument is the drc folder of one run (OUT/drc), which holds the
windows as windowN.gds and the markers in violations.txt. The union of
windows over all draws is given against the die's count of windows, and
every marker is counted by rule and draw.
"""

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

WINDOW = 10.0
MARKER = re.compile(r"^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*$")


def windows(folder, total):
    """Grid places (column, row) of the windows of one draw.

    The die is cut into columns and rows of at most 10 um, as many as the
    die's count of windows gives, and the die is the top cell's extent. A
    window's GDS holds every shape that touches it, so single layers reach
    beyond it and cover its neighbours in part. Of the places around the
    median of its layers' centres, the one that its layers' extents cover
    most is the window.
    """
    found = set()
    paths = glob.glob(os.path.join(folder, "window*.gds"))
    if not paths:
        sys.exit(f"drc_windows: no window in {folder}")
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"drc_windows: {path} has {len(tops)} top cells")
        die = tops[0].dbbox()
        columns = math.ceil(round(die.width(), 3) / WINDOW)
        rows = math.ceil(round(die.height(), 3) / WINDOW)
        if columns * rows != total:
            sys.exit(f"drc_windows: a die of {die.width()} by {die.height()} um holds {columns * rows} windows, "
                     f"not {total}")
        regions = []
        xs, ys = [], []
        for index in layout.layer_indexes():
            region = db.Region(tops[0].begin_shapes_rec(index))
            if region.is_empty():
                continue
            box = region.bbox().to_dtype(layout.dbu)
            regions.append(box)
            xs.append(box.center().x)
            ys.append(box.center().y)
        if not xs:
            sys.exit(f"drc_windows: {path} is empty")
        xs.sort()
        ys.sort()
        pitch_x, pitch_y = die.width() / columns, die.height() / rows
        near_column = int((xs[len(xs) // 2] - die.left) / pitch_x)
        near_row = int((ys[len(ys) // 2] - die.bottom) / pitch_y)
        best, place = -1.0, None
        for column in range(max(0, near_column - 1), min(columns, near_column + 2)):
            for row in range(max(0, near_row - 1), min(rows, near_row + 2)):
                cell = db.DBox(die.left + column * pitch_x, die.bottom + row * pitch_y,
                               die.left + (column + 1) * pitch_x, die.bottom + (row + 1) * pitch_y)
                area = sum((box & cell).area() for box in regions if not box.empty() and box.overlaps(cell))
                if area > best:
                    best, place = area, (column, row)
        found.add(place)
    if len(found) != len(paths):
        sys.exit(f"drc_windows: {len(paths)} windows of {folder} fall on {len(found)} grid places")
    return found


def markers(folder):
    """Markers of one draw, by rule."""
    path = os.path.join(folder, "violations.txt")
    counts = {}
    try:
        with open(path) as file:
            for number, line in enumerate(file, start=1):
                if not line.strip():
                    continue
                match = MARKER.match(line)
                if not match:
                    sys.exit(f"drc_windows: unparsed line {number} of {path}: {line.rstrip()}")
                counts[match[1]] = counts.get(match[1], 0) + 1
    except OSError as error:
        sys.exit(f"drc_windows: cannot read {path}: {error}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--total", type=int, required=True, help="the die's count of windows")
    parser.add_argument("draws", nargs="+", help="NAME=FOLDER, the drc folder of each draw")
    args = parser.parse_args()

    total = args.total

    union = set()
    rules = {}
    names = []
    for draw in args.draws:
        name, _, folder = draw.partition("=")
        if not folder:
            sys.exit(f"drc_windows: {draw} is not NAME=FOLDER")
        names.append(name)
        drawn = windows(folder, total)
        union |= drawn
        counts = markers(folder)
        for rule, count in counts.items():
            rules.setdefault(rule, {})[name] = count
        print(f"drc_windows: {name:<8} {len(drawn):4d} windows, {sum(counts.values()):7d} markers in {len(counts)} rules")

    print(f"drc_windows: union    {len(union):4d} of {total} windows ({100.0 * len(union) / total:.1f}%)")
    print(f"drc_windows: {'rule':<16}" + "".join(f" {name:>8}" for name in names))
    for rule in sorted(rules):
        print(f"drc_windows: {rule:<16}" + "".join(f" {rules[rule].get(name, 0):8d}" for name in names))
    print("drc_windows: windows drawn (column,row): " + " ".join(f"{x},{y}" for x, y in sorted(union)))
    never = sorted(set((x, y) for x in range(max(x for x, _ in union) + 1) for y in range(max(y for _, y in union) + 1)) - union)
    print("drc_windows: never drawn (column,row): " + " ".join(f"{x},{y}" for x, y in never))


if __name__ == "__main__":
    main()
