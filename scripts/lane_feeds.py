#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lane_feeds.py  Inputs of the top's drop run at the lane connections
# ----------------------------------------------------------------------------
"""Write the sources, cell powers and lane feeds of the top's drop run.

The lane's own sign-off run holds its M6 pins at the supply, so the current
in each via from a pin down to M5 is what the lane draws at that point. The
lane's power is split over those points in proportion to that current, and
the points are written in the lane's own coordinates, one line each.
"""

import argparse
import csv
import json
import os
import sys
import tomllib

RAILS = ("VDD", "VSS")
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# The lane's current map must account for its whole power within this share.
CURRENT_TOLERANCE = 0.01


class InputError(Exception):
    pass


def read_toml(path):
    try:
        with open(path, "rb") as file:
            return tomllib.load(file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")


def sources(path):
    """Feed points of each rail from the sign-off configuration."""
    power = read_toml(path).get("power", {}).get("sources", {})
    found = {}
    for rail in RAILS:
        points = power.get(rail)
        if not points:
            raise InputError(f"{path} has no [power] sources for {rail}")
        for point in points:
            if (len(point) != 3 or not isinstance(point[0], str)
                    or not all(isinstance(value, (int, float)) for value in point[1:])):
                raise InputError(f"{path}: unparsed source {point!r} of {rail}")
        found[rail] = [(layer, float(x), float(y)) for layer, x, y in points]
    return found


def macro_watts(path):
    """Power that the limits add to each memory macro, in watts."""
    table = read_toml(path).get("power", {}).get("macro_mw")
    if table is None:
        raise InputError(f"{path} has no power.macro_mw")
    return {cell: value / 1000.0 for cell, value in table.items()}


def lane_watts(path):
    """The lane's total power from its sign-off report."""
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("power", {})
    if check.get("status") != "pass":
        raise InputError(f"the power check in {path} is {check.get('status')}, not pass")
    value = check.get("figures", {}).get("power_mw", {}).get("value")
    if not isinstance(value, (int, float)) or value <= 0:
        raise InputError(f"{path} has no power_mw figure")
    return value / 1000.0


def top_powers(path, extra, block):
    """Power of each top instance, and the instances of the block."""
    powers, blocks = [], []
    try:
        with open(path, newline="") as file:
            reader = csv.reader(file, delimiter="\t")
            if next(reader, None) != POWER_COLUMNS:
                raise InputError(f"{path} does not start with the columns {' '.join(POWER_COLUMNS)}")
            for number, row in enumerate(reader, start=2):
                if len(row) != len(POWER_COLUMNS):
                    raise InputError(f"unparsed line {number} of {path}")
                try:
                    watts = float(row[5])
                except ValueError:
                    raise InputError(f"unparsed line {number} of {path}")
                if row[1] == block:
                    blocks.append(row[0])
                    continue
                watts += extra.get(row[1], 0.0)
                if watts > 0:
                    powers.append((row[0], watts))
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    if not blocks:
        raise InputError(f"{path} holds no instance of {block}")
    return powers, blocks


def lane_points(folder, rail, supply):
    """Current drawn from the pins at each via node, in lane coordinates."""
    path = os.path.join(folder, f"{rail}.current.csv")
    points = {}
    try:
        with open(path, newline="") as file:
            reader = csv.reader(file)
            if next(reader, None) != CURRENT_COLUMNS:
                raise InputError(f"{path} does not start with the columns of a current map")
            for number, row in enumerate(reader, start=2):
                if len(row) != len(CURRENT_COLUMNS):
                    raise InputError(f"unparsed line {number} of {path}")
                layers = (row[0], row[3])
                if sorted(layers) != ["M5", "M6"]:
                    continue
                end = 1 if row[0] == "M6" else 4
                try:
                    node = (float(row[end]), float(row[end + 1]))
                    amps = abs(float(row[6]))
                except ValueError:
                    raise InputError(f"unparsed line {number} of {path}")
                points[node] = points.get(node, 0.0) + amps
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    if not points:
        raise InputError(f"{path} has no via between M5 and M6")
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off configuration of the top")
    parser.add_argument("--limits", required=True, help="locked limits of the top")
    parser.add_argument("--powers", required=True, help="instance powers of the top's sign-off run")
    parser.add_argument("--lane-report", required=True, help="report.json of the lane's sign-off run")
    parser.add_argument("--lane-ir", required=True, help="ir folder of the lane's sign-off run")
    parser.add_argument("--block", default="smj_lane", help="cell of the hardened lane")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage")
    parser.add_argument("--out", required=True, help="folder for the run's inputs")
    args = parser.parse_args()

    try:
        feeds = sources(args.config)
        powers, blocks = top_powers(args.powers, macro_watts(args.limits), args.block)
        lane_total = lane_watts(args.lane_report)
        points = {rail: lane_points(args.lane_ir, rail, args.supply) for rail in RAILS}
    except InputError as error:
        sys.exit(f"lane_feeds: {error}")

    for rail, nodes in points.items():
        drawn = sum(nodes.values()) * args.supply
        if abs(drawn - lane_total) > CURRENT_TOLERANCE * lane_total:
            sys.exit(f"lane_feeds: the lane's {rail} map draws {1000 * drawn:.2f} mW, "
                     f"its report {1000 * lane_total:.2f} mW")

    os.makedirs(args.out, exist_ok=True)
    for rail in RAILS:
        with open(os.path.join(args.out, f"{rail}.sources"), "w") as file:
            for layer, x, y in feeds[rail]:
                file.write(f"{layer} {x:.3f} {y:.3f}\n")

    with open(os.path.join(args.out, "powers.txt"), "w") as file:
        for name, watts in powers:
            file.write(f"{name} {watts:.6e}\n")

    with open(os.path.join(args.out, "feeds.txt"), "w") as file:
        for rail in RAILS:
            amps = sum(points[rail].values())
            for (x, y), current in sorted(points[rail].items()):
                file.write(f"{rail} {x:.4f} {y:.4f} {lane_total * current / amps:.6e}\n")

    with open(os.path.join(args.out, "blocks.txt"), "w") as file:
        file.write("\n".join(blocks) + "\n")

    top = sum(watts for _, watts in powers)
    print(f"lane_feeds: {len(powers)} top cells {1000 * top:.2f} mW, {len(blocks)} lanes "
          f"{1000 * lane_total:.2f} mW each, " +
          ", ".join(f"{len(points[rail])} {rail} points" for rail in RAILS))


if __name__ == "__main__":
    main()
