#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_slvt.py  Share of SLVT cells in the lane and the engine
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

import layout_files as layout
from layout_files import InputError

SLVT_LIMIT = 0.28
SLVT_SUFFIX = "_SL"
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def masters(path):
    """Master of every instance of a placed DEF or a flat netlist, and the design's name."""
    if path.suffix == ".def":
        design = layout.Design(path)
        return design.name, [component.master for component in design.components.values()]
    if path.suffix == ".v":
        text = layout.read_text(path)
        module = re.search(r"^\s*module\s+(\w+)", text, re.M)
        if module is None:
            raise InputError(f"{path} holds no module")
        return module.group(1), [match.group(1) for match in INSTANCE.finditer(text)
                                 if match.group(1) not in ("module", "input", "output", "inout", "wire")]
    raise InputError(f"{path} is neither a DEF nor a Verilog netlist")


def count(path, library, blocks=()):
    """Standard cells, SLVT cells and instances of hardened blocks."""
    name, instances = masters(path)
    cells = slvt = copies = 0
    for master in instances:
        if master in blocks:
            copies += 1
            continue
        macro = library.macro(master)
        if macro.is_standard_cell():
            cells += 1
            slvt += master.endswith(SLVT_SUFFIX)
    if not cells:
        raise InputError(f"{path} holds no standard cells")
    return name, cells, slvt, copies


def line(level, cells, slvt, text=""):
    share = slvt / cells
    verdict = "PASS" if share <= SLVT_LIMIT else "FAIL"
    figure = f"{share:.1%} ({slvt} of {cells} cells){text}"
    print(f"{level:<7} slvt   {verdict:<5} {figure:<52} <= {SLVT_LIMIT:.0%}")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--memories", help="memory list: name, LEF and Liberty a line")
    parser.add_argument("--lane", required=True, type=Path, help="the lane's placed DEF or netlist")
    parser.add_argument("--top", type=Path, help="the top's placed DEF or netlist")
    parser.add_argument("--lef", action="append", default=[], help="a further LEF")
    args = parser.parse_args()

    try:
        memories = layout.memory_lefs(args.memories) if args.memories else []
        library = layout.kit_library(args.platform, extra=memories + args.lef)
        lane_name, lane_cells, lane_slvt, _ = count(args.lane, library)
        passed = line("lane", lane_cells, lane_slvt)

        # The engine counts each placed lane with its own cells.
        if args.top:
            _, top_cells, top_slvt, lanes = count(args.top, library, blocks=(lane_name,))
            if not lanes:
                raise InputError(f"{args.top} holds no instance of {lane_name}")
            passed &= line("top", top_cells, top_slvt)
            passed &= line("engine", top_cells + lanes * lane_cells, top_slvt + lanes * lane_slvt,
                           f", {lanes} lanes")
    except InputError as error:
        print(f"{'input':<7} slvt   FAIL  {error}")
        return 2
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
