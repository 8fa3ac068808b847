#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# module_cells.py  Cells, flip-flops and area per module instance
# ----------------------------------------------------------------------------
"""Cells without an instance path are grouped by the names that layout gives
its own cells, so that clock tree, hold and repair buffers stand apart from
the RTL's modules. Any statement that is not read fails the count (exit 2).
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from layout_files import InputError, read_text

LAYOUT_GROUPS = (
    ("layout: clock tree", re.compile(r"^(clkbuf_|clkload|cts_|CTS_)")),
    ("layout: hold", re.compile(r"^hold\d+$")),
    ("layout: repair", re.compile(r"^(rebuffer|load_slew|max_length|max_cap|wire|split|remap|place|rebuf)\d+$")),
    ("layout: port buffers", re.compile(r"^(input|output)\d+$")),
    ("layout: physical", re.compile(r"^(TAP_|PHY_EDGE_|FILLER|DECAP|ENDCAP|WELLTAP|ANTENNA)")),
)
TOP_GROUP = "(no path)"

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1"}
DIRECTIVES = {"timescale", "default_nettype", "celldefine", "endcelldefine"}

TOKEN = re.compile(r"""
      (?P<space>\s+)
    | (?P<comment>//[^\n]*|/\*.*?\*/)
    | (?P<attribute>\(\*.*?\*\))
    | (?P<directive>`\w+[^\n]*)
    | (?P<escaped>\\\S+)
    | (?P<name>[A-Za-z_][\w$]*)
    | (?P<number>\d*'[sS]?[bBoOdDhH][\w?]+|\d+)
    | (?P<string>"[^"\n]*")
    | (?P<symbol>[()\[\]{},;.:=#+\-~&|^!?*/%<>])
""", re.S | re.X)


# ============================================================================
# Liberty
# ============================================================================
class Cell:
    def __init__(self, name, area, flop, macro):
        self.name = name
        self.area = area
        self.flop = flop
        self.macro = macro


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        starts = [(match.start(), match.group(1))
                  for match in re.finditer(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text)]
        if not starts:
            raise InputError(f"{path} holds no cell")
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            area = re.search(r"\barea\s*:\s*\"?([-+0-9.eE]+)", body)
            if area is None:
                raise InputError(f"{path}: cell {name} has no area")
            flop = re.search(r"\bff(_bank)?\s*\(", body) is not None
            macro = re.search(r"\bmemory\s*\(", body) is not None
            cells.setdefault(name, Cell(name, float(area.group(1)), flop, macro))
    return cells


def kit_liberty(platform, flavours):
    folder = Path(platform) / "lib" / "NLDM"
    files = []
    for flavour in flavours:
        found = sorted(folder.glob(f"asap7sc7p5t_*_{flavour}VT_SS_nldm_*.lib*"))
        if not found:
            raise InputError(f"no {flavour}VT Liberty at SS under {folder}")
        files += found
    return files


def memory_liberty(memory_list):
    words = read_text(memory_list).split()
    if not words or len(words) % 3:
        raise InputError(f"{memory_list} is not a list of name, LEF and Liberty")
    return words[2::3]


# ============================================================================
# Netlist
# ============================================================================
def tokens(path):
    text = read_text(path)
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            snippet = text[position:position + 40].split("\n")[0]
            raise InputError(f"{path}:{line}: text not read: {snippet}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "directive":
            if value[1:].split()[0] not in DIRECTIVES:
                raise InputError(f"{path}:{line}: directive not read: {value.strip()}")
        elif kind not in ("space", "comment", "attribute"):
            yield kind, value, line
        line += value.count("\n")
        position = match.end()


def statements(path):
    words = []
    depth = 0
    for kind, value, line in tokens(path):
        if not words and kind == "name" and value == "endmodule":
            yield [(kind, value, line)]
            continue
        words.append((kind, value, line))
        if value in "([{" and kind == "symbol":
            depth += 1
        elif value in ")]}" and kind == "symbol":
            depth -= 1
        elif value == ";" and depth == 0:
            yield words
            words = []
    if words:
        raise InputError(f"{path}:{words[0][2]}: statement without an end")


def identifier(word):
    kind, value, _ = word
    if kind == "escaped":
        return value[1:]
    if kind == "name":
        return value
    return None


def closing(words, start):
    depth = 0
    for index in range(start, len(words)):
        value = words[index][1]
        if words[index][0] == "symbol" and value in "([{":
            depth += 1
        elif words[index][0] == "symbol" and value in ")]}":
            depth -= 1
            if depth == 0:
                return index
    return None


def instance(words):
    """Cell type and instance name of an instance statement, or None."""
    try:
        return instance_parts(words)
    except IndexError:
        return None


def instance_parts(words):
    master = identifier(words[0])
    if master is None or len(words) < 5:
        return None
    position = 1
    if words[position][1] == "#":
        end = closing(words, position + 1)
        if end is None:
            return None
        position = end + 1
    name = identifier(words[position]) if position < len(words) else None
    if name is None:
        return None
    position += 1
    if words[position][1] == "[":
        end = closing(words, position)
        if end is None:
            return None
        name += "".join(word[1] for word in words[position:end + 1])
        position = end + 1
    if words[position][1] != "(" or closing(words, position) != len(words) - 2 or words[-1][1] != ";":
        return None
    return master, name


def read_netlist(path):
    modules = {}
    current = None
    for words in statements(path):
        first = words[0][1]
        line = words[0][2]
        if first == "module":
            name = identifier(words[1]) if len(words) > 1 else None
            if current is not None or name is None:
                raise InputError(f"{path}:{line}: module header not read")
            current = modules.setdefault(name, [])
        elif first == "endmodule":
            if current is None:
                raise InputError(f"{path}:{line}: endmodule outside a module")
            current = None
        elif current is None:
            raise InputError(f"{path}:{line}: statement outside a module: {first}")
        elif first in DECLARATIONS or first == "assign":
            continue
        else:
            found = instance(words)
            if found is None:
                text = " ".join(word[1] for word in words[:8])
                raise InputError(f"{path}:{line}: statement not read: {text}")
            current.append(found)
    if current is not None:
        raise InputError(f"{path}: last module has no endmodule")
    if not modules:
        raise InputError(f"{path} holds no module")
    return modules


def top_module(modules, name):
    if name:
        if name not in modules:
            raise InputError(f"module {name} is not in the netlist")
        return name
    used = {master for cells in modules.values() for master, _ in cells}
    tops = [module for module in modules if module not in used]
    if len(tops) != 1:
        raise InputError(f"{len(tops)} modules are not instantiated, give --top")
    return tops[0]


def leaves(modules, module, prefix=()):
    for master, name in modules[module]:
        path = prefix + tuple(name.split("."))
        if master in modules:
            yield from leaves(modules, master, path)
        else:
            yield master, path


# ============================================================================
# Counting
# ============================================================================
def group_of(path, depth, under):
    if under:
        if path[:len(under)] != under:
            return None
        path = path[len(under):]
    if len(path) > 1:
        return ".".join(under + path[:min(depth, len(path) - 1)])
    for label, pattern in LAYOUT_GROUPS:
        if pattern.search(path[0]):
            return label
    return ".".join(under + (TOP_GROUP,)) if under else TOP_GROUP


def count(modules, top, cells, boxes, depth, under):
    rows = defaultdict(lambda: {"cells": 0, "flops": 0, "area": 0.0, "macros": 0, "boxes": 0})
    missing = set()
    for master, path in leaves(modules, top):
        group = group_of(path, depth, under)
        if group is None:
            continue
        row = rows[group]
        if master in boxes:
            row["boxes"] += 1
        elif master not in cells:
            missing.add(master)
        elif cells[master].macro:
            row["macros"] += 1
        else:
            row["cells"] += 1
            row["flops"] += cells[master].flop
            row["area"] += cells[master].area
    if missing:
        raise InputError(f"no Liberty cell or module for {', '.join(sorted(missing))}")
    return rows


def order(group):
    layout = [label for label, _ in LAYOUT_GROUPS]
    if group in layout:
        return (2, layout.index(group), group)
    if group.endswith(TOP_GROUP):
        return (1, 0, group)
    return (0, 0, group)


def print_table(rows, title):
    width = max([len("Instance")] + [len(group) for group in rows])
    header = f"{'Instance':<{width}}  {'Cells':>8}  {'Flops':>8}  {'Area (um2)':>11}  {'Macros':>6}  {'Boxes':>5}"
    print(title)
    print(header)
    print("-" * len(header))
    total = {"cells": 0, "flops": 0, "area": 0.0, "macros": 0, "boxes": 0}
    for group in sorted(rows, key=order):
        row = rows[group]
        for key in total:
            total[key] += row[key]
        print(f"{group:<{width}}  {row['cells']:>8,}  {row['flops']:>8,}  {row['area']:>11,.1f}  "
              f"{row['macros']:>6}  {row['boxes']:>5}")
    print("-" * len(header))
    print(f"{'total':<{width}}  {total['cells']:>8,}  {total['flops']:>8,}  {total['area']:>11,.1f}  "
          f"{total['macros']:>6}  {total['boxes']:>5}")


def main():
    parser = argparse.ArgumentParser(description="Cells, flip-flops and area per module instance.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--lib", type=Path, action="append", default=[], help="Liberty file, repeatable")
    parser.add_argument("--platform", help="kit folder whose SS Liberty files are read")
    parser.add_argument("--flavours", default="L R SL", help="threshold flavours read from the kit")
    parser.add_argument("--memories", type=Path, help="memory list of name, LEF and Liberty")
    parser.add_argument("--box", action="append", default=[], help="cell counted without Liberty, repeatable")
    parser.add_argument("--top", help="top module, if the netlist holds more than one root")
    parser.add_argument("--depth", type=int, default=1, help="path levels that name a row")
    parser.add_argument("--under", default="", help="count only below this instance path")
    arguments = parser.parse_args()

    try:
        files = list(arguments.lib)
        if arguments.platform:
            files += kit_liberty(arguments.platform, arguments.flavours.split())
        if arguments.memories:
            files += memory_liberty(arguments.memories)
        if not files:
            raise InputError("no Liberty given")
        cells = read_liberty(files)
        modules = read_netlist(arguments.netlist)
        top = top_module(modules, arguments.top)
        under = tuple(arguments.under.split(".")) if arguments.under else ()
        rows = count(modules, top, cells, set(arguments.box), max(arguments.depth, 1), under)
        if not rows:
            raise InputError(f"no cell of {top} lies under {arguments.under}")
    except InputError as error:
        print(f"module_cells: {error}", file=sys.stderr)
        return 2

    print_table(rows, f"{arguments.netlist} ({top})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
