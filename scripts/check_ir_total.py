#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_ir_total.py  Static drop of both levels added, per rail
# ----------------------------------------------------------------------------
"""Add the lane's worst static drop to the top's, rail by rail.

The sign-off reports of the two levels each give the worst drop of one level
from its own supply pins or feed points. A lane cell sees both, so their sum
is held to the specification's 3% and each level to its share of the plan.
"""

import argparse
import json
import re
import sys

TOTAL_PCT = 3.0
SHARES_PCT = {"top": 2.5, "lane": 0.5}
RAILS = ("VDD", "VSS")
ITEM = re.compile(r"^\s*([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)")


def drops(path, level):
    """Worst drop a rail from one level's sign-off report."""
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        sys.exit(f"ir_total: {level}: cannot read {path}: {error}")

    check = report.get("checks", {}).get("ir")
    if not check:
        sys.exit(f"ir_total: {level}: {path} holds no ir check")
    if check.get("status") != "pass":
        sys.exit(f"ir_total: {level}: the ir check in {path} is {check.get('status')}, not pass")

    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = ITEM.match(item.get("text", ""))
        if not match:
            sys.exit(f"ir_total: {level}: unparsed item {name}: {item.get('text')!r}")
        rail = name.split("/", 1)[1]
        found[rail] = {"pct": float(match[1]), "mv": float(match[3]), "at": match[4]}

    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        sys.exit(f"ir_total: {level}: {path} has no drop item for {' '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off")
    parser.add_argument("--lane", required=True, help="report.json of the lane's sign-off")
    args = parser.parse_args()

    levels = {"top": drops(args.top, "top"), "lane": drops(args.lane, "lane")}

    failed = False
    print(f"ir_total: {'rail':<5} {'top %':>7} {'lane %':>7} {'sum %':>7} {'limit':>6}  verdict")
    for rail in RAILS:
        top = levels["top"][rail]["pct"]
        lane = levels["lane"][rail]["pct"]
        total = top + lane
        faults = []
        if total > TOTAL_PCT:
            faults.append(f"sum over {TOTAL_PCT}%")
        for level, value in (("top", top), ("lane", lane)):
            if value > SHARES_PCT[level]:
                faults.append(f"{level} over its share of {SHARES_PCT[level]}%")
        failed |= bool(faults)
        verdict = "FAIL " + ", ".join(faults) if faults else "PASS"
        print(f"ir_total: {rail:<5} {top:7.3f} {lane:7.3f} {total:7.3f} {TOTAL_PCT:6.1f}  {verdict}")
    for level in ("top", "lane"):
        worst = ", ".join(f"{rail} at {levels[level][rail]['at']}" for rail in RAILS)
        print(f"ir_total: worst {level} nodes: {worst}")

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
