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
import heapq
import math
import os
import re
import sys

import klayout.db as db

# The clips reach about 0.6 um past their window. EDGE keeps that halo out
# of the cores of the neighbouring places and inside the window's own box
# grown by EDGE.
WINDOW = 10.0
EDGE   = 1.0
MARKER = re.compile(r"^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*$")


# ----------------------------------------------------------------------------
# Window places
# ----------------------------------------------------------------------------
class Grid:
    """The die's grid of windows, seen from one window GDS."""

    def __init__(self, layout, top, total):
        self.die = top.dbbox()
        self.columns = math.ceil(round(self.die.width(), 3) / WINDOW)
        self.rows = math.ceil(round(self.die.height(), 3) / WINDOW)
        if self.columns * self.rows != total:
            raise ValueError(f"a die of {self.die.width()} by {self.die.height()} um holds "
                             f"{self.columns * self.rows} windows, not {total}")
        self.pitch_x = self.die.width() / self.columns
        self.pitch_y = self.die.height() / self.rows

        self.layout = layout
        self.top = top
        self.layers = list(layout.layer_indexes())
        self.shapes = self.count(self.die.enlarged(EDGE, EDGE), False)

    def count(self, box, overlapping):
        """Shapes whose bounding box overlaps (or only touches) a box in um."""
        search = box.to_itype(self.layout.dbu)
        shapes = db.RecursiveShapeIterator(self.layout, self.top, self.layers, search, overlapping)
        return db.Region(shapes).count()

    def box(self, block):
        first_column, first_row, end_column, end_row = block
        return db.DBox(self.die.left + first_column * self.pitch_x, self.die.bottom + first_row * self.pitch_y,
                       self.die.left + end_column * self.pitch_x, self.die.bottom + end_row * self.pitch_y)

    def best(self):
        """The place of highest score, its score, and a bound on the others.

        A place scores the shapes over its core, EDGE inside its edges, less
        the shapes lying wholly more than EDGE outside it. Blocks of places
        (first column, first row, end column, end row) are searched highest
        bound first, and the shapes over a block's core bound the score of
        every place in it. The search stops once the other places are
        bounded by half the best score.
        """
        whole = (0, 0, self.columns, self.rows)
        queue = [(-self.count(self.box(whole).enlarged(-EDGE, -EDGE), True), whole, False)]
        best = None
        while queue:
            key, block, exact = heapq.heappop(queue)
            if best is not None and (exact or -2 * key <= best[0]):
                return best + (-key,)
            if exact:
                best = (-key, block[:2])
                continue

            first_column, first_row, end_column, end_row = block
            if end_column - first_column == 1 and end_row - first_row == 1:
                grown = self.count(self.box(block).enlarged(EDGE, EDGE), False)
                heapq.heappush(queue, (key - grown + self.shapes, block, True))
                continue

            # Split in quarters each way, so the bulk of the window is counted
            # about four times on the way down rather than ten.
            columns = sorted(set(first_column + (end_column - first_column) * part // 4 for part in range(5)))
            rows = sorted(set(first_row + (end_row - first_row) * part // 4 for part in range(5)))
            for left, right in zip(columns, columns[1:]):
                for bottom, top in zip(rows, rows[1:]):
                    part = (left, bottom, right, top)
                    heapq.heappush(queue, (-self.count(self.box(part).enlarged(-EDGE, -EDGE), True), part, False))
        return best + (None,)


def windows(folder, total):
    """Grid places (column, row) of the windows of one draw, and the grid size.

    The die is cut into columns and rows of at most 10 um, as many as the
    die's count of windows gives, and the die is the top cell's extent. A
    window's GDS holds every shape that touches the window and a short halo
    around it. Long shapes reach far beyond it, but the bulk lies over the
    window and hardly a shape lies wholly more than EDGE outside it. The
    window is the place of highest score (Grid.best), which must be at least
    twice the score of any other place.
    """
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not paths:
        sys.exit(f"drc_windows: no window in {folder}")

    places = {}
    size = None
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"drc_windows: {path} has {len(tops)} top cells")
        if tops[0].bbox().empty():
            sys.exit(f"drc_windows: {path} is empty")
        try:
            grid = Grid(layout, tops[0], total)
        except ValueError as error:
            sys.exit(f"drc_windows: {path}: {error}")
        if size not in (None, (grid.columns, grid.rows)):
            sys.exit(f"drc_windows: {path} has a grid of {grid.columns} by {grid.rows}, "
                     f"the windows before it {size[0]} by {size[1]}")
        size = (grid.columns, grid.rows)

        score, place, others = grid.best()
        if score <= 0 or (others is not None and 2 * others > score):
            sys.exit(f"drc_windows: {path} matches no place clearly "
                     f"(place {place[0]},{place[1]} scores {score}, another up to {others})")
        places.setdefault(place, []).append(os.path.basename(path))

    if len(places) != len(paths):
        shared = "; ".join(f"{x},{y}: {' '.join(names)}" for (x, y), names in sorted(places.items()) if len(names) > 1)
        sys.exit(f"drc_windows: {len(paths)} windows of {folder} fall on {len(places)} grid places ({shared})")
    return set(places), size


# ----------------------------------------------------------------------------
# Markers
# ----------------------------------------------------------------------------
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


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--total", type=int, required=True, help="the die's count of windows")
    parser.add_argument("draws", nargs="+", help="NAME=FOLDER, the drc folder of each draw")
    args = parser.parse_args()

    total = args.total

    union = set()
    rules = {}
    names = []
    size = None
    for draw in args.draws:
        name, _, folder = draw.partition("=")
        if not folder:
            sys.exit(f"drc_windows: {draw} is not NAME=FOLDER")
        names.append(name)
        drawn, grid = windows(folder, total)
        if size not in (None, grid):
            sys.exit(f"drc_windows: {name} has a grid of {grid[0]} by {grid[1]}, "
                     f"the draws before it {size[0]} by {size[1]}")
        size = grid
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
    columns, rows = size
    never = sorted(set((x, y) for x in range(columns) for y in range(rows)) - union)
    print("drc_windows: never drawn (column,row): " + " ".join(f"{x},{y}" for x, y in never))


if __name__ == "__main__":
    main()
