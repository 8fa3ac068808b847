#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_windows_cases.py  Writes the window cases of drc_windows.py
# ----------------------------------------------------------------------------
"""Write the small DRC draws under tests/cases/drc_windows_*/.

Each window GDS is cut like a sign-off window: a die outline on layer
235/0, the shapes over one 10 um place with a halo of 0.5 um on 21/0, and
four long rails across the die on 20/0. The files in the folders are made
by this script.

  good   two windows at places 0,0 and 1,0 of a 3 x 2 grid
  twice  two windows at place 1,1 of a 2 x 2 grid
  blank  one window that holds the outline alone
"""

import os

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
DBU = 0.00025


def window(path, columns, rows, place, halo=0.5, step=0.5):
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("smj_test")
    width, height = columns * 10.0, rows * 10.0
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, width, height))
    if place is not None:
        column, row = place
        vias = top.shapes(layout.layer(21, 0))
        x = column * 10.0 - halo
        while x < (column + 1) * 10.0 + halo:
            y = row * 10.0 - halo
            while y < (row + 1) * 10.0 + halo:
                if 0 <= x and 0 <= y and x + 0.1 <= width and y + 0.1 <= height:
                    vias.insert(db.DBox(x, y, x + 0.1, y + 0.1))
                y += step
            x += step
        rails = top.shapes(layout.layer(20, 0))
        for index in range(4):
            y = row * 10.0 + 1.0 + 2.5 * index
            rails.insert(db.DBox(0, y, width, y + 0.2))
    layout.write(path)


def draw(name, columns, rows, places):
    folder = os.path.join(HERE, f"drc_windows_{name}")
    os.makedirs(folder, exist_ok=True)
    for index, place in enumerate(places):
        window(os.path.join(folder, f"window{index}.gds"), columns, rows, place)
    open(os.path.join(folder, "violations.txt"), "w").close()


draw("good", 3, 2, [(0, 0), (1, 0)])
draw("twice", 2, 2, [(1, 1), (1, 1)])
draw("blank", 2, 2, [None])
