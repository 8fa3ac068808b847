#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_ir_total.py  Static drop of both levels added, per rail
# ----------------------------------------------------------------------------
"""Add the lane's worst static drop to the top's at the lanes' pins, per rail.

The top's sign-off analysis draws each hardened block's whole current at one
node, so the block instances' own rows in its voltage map stand for no real
pin. The top is therefore read twice: its worst drop at every other instance
pin from the voltage maps of the top's sign-off run, and its worst drop where
the lanes draw their current from their M6 pins, from the report of the run
that spreads each lane's current over those pins (make top-lane-drop). The
lane's figure is the worst drop of the lane's own sign-off run. A lane cell
sees the drop at its pins and the lane's own, so their sum is held to the
specification's 3%, and each level to its share.
"""

import argparse
import csv
import fnmatch
import json
import os
import re
import sys

TOTAL_PCT = 3.0
SHARES_PCT = {"top": 2.5, "lane": 0.5}
RAILS = {"VDD": "power", "VSS": "ground"}
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
ITEM = re.compile(r"^\s*([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)")
CONNECTION = re.compile(r"^lane_drop: (\S+) connections ([0-9.]+) % ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)$")
POINTS = re.compile(r"^lane_drop: (\S+) points ([0-9]+)$")


def fail(message):
    sys.exit(f"ir_total: {message}")


def top_drops(folder, blocks, supply):
    """Worst drop a rail over the top's instance pins, blocks apart."""
    found = {}
    for rail, kind in RAILS.items():
        path = os.path.join(folder, f"{rail}.voltage.csv")
        try:
            with open(path, newline="") as file:
                reader = csv.reader(file)
                header = next(reader, None)
                if header != COLUMNS:
                    fail(f"top: {path} has the header {header}, not {COLUMNS}")
                worst = None
                lumped = []
                for number, row in enumerate(reader, start=2):
                    if len(row) != len(COLUMNS):
                        fail(f"top: unparsed line {number} of {path}: {row}")
                    try:
                        volts = float(row[5])
                        x, y = float(row[3]), float(row[4])
                    except ValueError:
                        fail(f"top: unparsed line {number} of {path}: {row}")
                    drop = supply - volts if kind == "power" else volts
                    pct = 100.0 * drop / supply
                    if any(fnmatch.fnmatchcase(row[0], block) for block in blocks):
                        lumped.append((pct, row[0]))
                        continue
                    if worst is None or pct > worst["pct"]:
                        worst = {"pct": pct, "mv": 1000.0 * drop, "at": f"{row[0]} ({x:.3f}, {y:.3f})"}
        except OSError as error:
            fail(f"top: cannot read {path}: {error}")
        if worst is None:
            fail(f"top: {path} holds no instance pin outside the blocks")
        if not lumped:
            fail(f"top: {path} holds no row of the blocks {' '.join(blocks)}")
        worst["lumped"] = sorted(lumped, reverse=True)
        found[rail] = worst
    return found


def connection_drops(path):
    """Worst drop a rail at the lanes' pins, from the lane drop report."""
    found, points = {}, {}
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f"connections: cannot read {path}: {error}")

    for number, line in enumerate(lines, start=1):
        if not line.startswith("lane_drop: "):
            fail(f"connections: unparsed line {number} of {path}: {line!r}")
        match = CONNECTION.match(line)
        if match:
            found[match[1]] = {"pct": float(match[2]), "mv": float(match[3]),
                               "at": f"{match[4]} ({match[5]}, {match[6]})"}
            continue
        match = POINTS.match(line)
        if match:
            points[match[1]] = int(match[2])
        elif " other pins " not in line:
            fail(f"connections: unparsed line {number} of {path}: {line!r}")

    for rail in RAILS:
        if rail not in found:
            fail(f"connections: {path} has no {rail} figure at the lanes' pins")
        if not points.get(rail):
            fail(f"connections: {path} draws {rail} at no lane pin")
    return found


def lane_drops(path):
    """Worst drop a rail from the lane's sign-off report."""
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"lane: cannot read {path}: {error}")

    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"lane: {path} holds no ir check")
    if check.get("status") != "pass":
        fail(f"lane: the ir check in {path} is {check.get('status')}, not pass")

    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = ITEM.match(item.get("text", ""))
        if not match:
            fail(f"lane: unparsed item {name}: {item.get('text')!r}")
        found[name.split("/", 1)[1]] = {"pct": float(match[1]), "mv": float(match[3]),
                                        "at": f"{match[4]} ({match[5]}, {match[6]})"}

    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        fail(f"lane: {path} has no drop item for {' '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="ir folder of the top's sign-off run")
    parser.add_argument("--connections", required=True, help="report of the top's drop at the lanes' pins")
    parser.add_argument("--lane", required=True, help="report.json of the lane's sign-off run")
    parser.add_argument("--blocks", default="u_lane*", help="instance patterns of the hardened blocks")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage")
    args = parser.parse_args()

    blocks = args.blocks.split(",")
    levels = {"top": top_drops(args.top, blocks, args.supply),
              "connections": connection_drops(args.connections),
              "lane": lane_drops(args.lane)}

    failed = False
    print(f"ir_total: {'rail':<5} {'top %':>7} {'pins %':>7} {'lane %':>7} {'sum %':>7} {'limit':>6}  verdict")
    for rail in RAILS:
        top = levels["top"][rail]["pct"]
        pins = levels["connections"][rail]["pct"]
        lane = levels["lane"][rail]["pct"]
        total = pins + lane
        faults = []
        if total > TOTAL_PCT:
            faults.append(f"sum over {TOTAL_PCT}%")
        for level, value in (("top", max(top, pins)), ("lane", lane)):
            if value > SHARES_PCT[level]:
                faults.append(f"{level} over its share of {SHARES_PCT[level]}%")
        failed |= bool(faults)
        verdict = "FAIL " + ", ".join(faults) if faults else "PASS"
        print(f"ir_total: {rail:<5} {top:7.3f} {pins:7.3f} {lane:7.3f} {total:7.3f} {TOTAL_PCT:6.1f}  {verdict}")
    for rail in RAILS:
        for level, label in (("top", "top cell pin"), ("connections", "lane pin in the top"), ("lane", "lane cell pin")):
            worst = levels[level][rail]
            print(f"ir_total: {rail} worst {label} {worst['at']}, {worst['mv']:.2f} mV")
        lumped = ", ".join(f"{name} {pct:.3f}%" for pct, name in levels["top"][rail]["lumped"])
        print(f"ir_total: {rail} block nodes left out: {lumped}")

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
