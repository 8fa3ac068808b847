#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_picture.py  Map of the cells that an ECO added and removed
# ----------------------------------------------------------------------------
"""Draw the die of an ECO's final DEF as SVG: blocks and memories in pale
blue, cells that stayed in grey, cells that the ECO added in red and
cells that it removed, at their released place, in blue. A DEF without
components fails the run.
"""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)", text).groups()]
    section = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
    cells = {}
    for line in section.split(";"):
        match = COMPONENT.match(line.replace("\n", " "))
        if match:
            name, master, x, y, orient = match.groups()
            cells[name] = (master, float(x) / units, float(y) / units)
    if not cells:
        sys.exit(f"eco_picture: no placed component in {path}")
    return die, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    _, start = read_def(args.start)
    die, final = read_def(args.final)
    scale = args.scale
    width, height = die[2] * scale, die[3] * scale

    def rect(x, y, master, style):
        w, h = sizes.get(master, (0.2, 0.27))
        return (f'<rect x="{x * scale:.1f}" y="{height - (y + h) * scale:.1f}" width="{max(w * scale, 0.5):.1f}" '
                f'height="{max(h * scale, 0.5):.1f}" {style}/>')

    shapes = [f'<rect x="0" y="0" width="{width:.0f}" height="{height:.0f}" fill="white" stroke="black"/>']
    added = removed = 0
    for name, (master, x, y) in final.items():
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            sys.exit(f"eco_picture: no LEF size for {master}")
        w, h = sizes[master]
        if w * h > 50:
            shapes.append(rect(x, y, master, 'fill="#dde6f4" stroke="#4060a0" stroke-width="4"'))
        elif name in start:
            shapes.append(rect(x, y, master, 'fill="#c8c8c8"'))
    for name, (master, x, y) in start.items():
        if name not in final and not PHYSICAL.match(master):
            shapes.append(rect(x, y, master, 'fill="#2050ff"'))
            removed += 1
    for name, (master, x, y) in final.items():
        if name not in start and not PHYSICAL.match(master):
            shapes.append(rect(x, y, master, 'fill="#e02020"'))
            added += 1

    with open(args.out, "w") as out:
        out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">\n')
        out.write("\n".join(shapes))
        out.write("\n</svg>\n")
    print(f"eco_picture: {added} cells added, {removed} removed, in {args.out}")


if __name__ == "__main__":
    main()
