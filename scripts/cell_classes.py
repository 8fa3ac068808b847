#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_classes.py  Layout-added cells by stage, reason and place
# ----------------------------------------------------------------------------
"""Every standard cell of the final DEF whose name is not in the floorplan's
DEF was added by layout. The first stage DEF that holds the name gives its
stage. Any missing file or unparsed statement stops the run (exit 2).
"""

import argparse
import bisect
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

from layout_files import InputError, kit_library, memory_lefs, read_text

STAGES = ("place", "scan_stitch", "detail_place", "cts", "route", "eco", "final")
BASE_STAGE = "pdn"
PHYSICAL = re.compile(r"^(FILLER|TAP_|DECAP|ENDCAP|WELLTAP|PHY_EDGE_)")
STEPS = (
    ("rebuffer", re.compile(r"^rebuffer\d+$")),
    ("load_slew", re.compile(r"^load_slew\d+$")),
    ("max_length", re.compile(r"^max_length\d+$")),
    ("wire", re.compile(r"^wire\d+$")),
    ("hold", re.compile(r"^hold\d+$")),
    ("port buffer", re.compile(r"^(input|output)\d+$")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|cts_)")),
    ("remap", re.compile(r"^remap\d+$")),
    ("split", re.compile(r"^split\d+$")),
    ("tie buffer", re.compile(r"^u_[\w.]+_\d+$")),
)
PLACES = ("scan link", "lane pin", "top port", "band memory", "over a lane", "band")
REASONS = ("crosstalk", "slew", "capacitance", "fanout", "long wire", "setup", "hold", "port", "clock", "other")
PREFERRED = {"M2": "H", "M3": "V", "M4": "H", "M5": "V", "M6": "H", "M7": "V"}
ECO_HOLD_MARGIN = 3.0
PITCH = {"M2": 39, "M3": 36, "M4": 48, "M5": 48, "M6": 64, "M7": 64}

# A wire counts as over a lane past this length inside the outline, so that
# the stub that reaches a lane pin at the edge is not taken for a crossing.
OVER_LANE_UM = 2.0
# Long and parallel: a run beside one other net on an adjacent track
PARALLEL_UM = 20.0
# Span of the unbuffered net past which a repair buffer is taken for a
# long wire. The max_length buffers of detailed placement sit on nets of
# 91 um and more (10th percentile), so 90 um is used. Neither the
# constraints nor the kit set a fanout limit, so no buffer is put to fanout.
LONG_WIRE_UM = 90.0


# ============================================================================
# DEF reading
# ============================================================================
def def_sections(path, wanted):
    """Statements of the named sections, each as one list of words."""
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise InputError(f"{path}: no UNITS")
    sections = {}
    for name in wanted:
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.M | re.S)
        if not match:
            raise InputError(f"{path}: no {name} section")
        statements = [body.split() for body in match.group(2).split(";") if body.strip()]
        if any(words[0] != "-" for words in statements):
            raise InputError(f"{path}: unparsed statement in {name}")
        if name != "NETS" and len(statements) != int(match.group(1)):
            raise InputError(f"{path}: {name} holds {len(statements)} of {match.group(1)} statements")
        sections[name] = statements
    return int(units.group(1)), sections


def components(path):
    dbu, sections = def_sections(path, ["COMPONENTS"])
    cells = {}
    for words in sections["COMPONENTS"]:
        x = y = 0
        orient = "N"
        for at, word in enumerate(words):
            if word in ("PLACED", "FIXED") and words[at - 1] == "+":
                x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
        cells[words[1]] = (words[2], x, y, orient)
    return dbu, cells


def nets_with_wires(path):
    """Pins and preferred-direction wire pieces of every signal net."""
    dbu, sections = def_sections(path, ["NETS"])
    nets = {}
    for words in sections["NETS"]:
        name = words[1]
        pins = []
        at = 2
        while at < len(words) and words[at] != "+":
            if words[at] == "(":
                pins.append((words[at + 1], words[at + 2]))
                at += 4
            else:
                raise InputError(f"{path}: net {name}: unparsed pin list at {words[at]}")
        wires = []
        layer = None
        last = None
        while at < len(words):
            word = words[at]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = words[at + 1]
                last = None
                at += 2
                continue
            if word == "(":
                close = words.index(")", at)
                values = words[at + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and layer in PREFERRED and (x, y) != last:
                    wires.append((layer, min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y)))
                last = (x, y)
                at = close + 1
                continue
            if word == "RECT":
                at += 6
                continue
            at += 1
        nets[name] = (pins, wires)
    return dbu, nets


# ============================================================================
# Geometry
# ============================================================================
def length(wire):
    return (wire[3] - wire[1]) + (wire[4] - wire[2])


def inside(wire, box):
    x0, y0 = max(wire[1], box[0]), max(wire[2], box[1])
    x1, y1 = min(wire[3], box[2]), min(wire[4], box[3])
    if x0 > x1 or y0 > y1:
        return 0
    return (x1 - x0) + (y1 - y0)


class Tracks:
    """Preferred-direction wires by layer and track, for neighbour runs."""

    def __init__(self, nets):
        self.lines = defaultdict(lambda: defaultdict(list))
        for name, (pins, wires) in nets.items():
            for wire in wires:
                layer = wire[0]
                if PREFERRED[layer] == "H" and wire[2] == wire[4]:
                    self.lines[layer][wire[2]].append((wire[1], wire[3], name))
                elif PREFERRED[layer] == "V" and wire[1] == wire[3]:
                    self.lines[layer][wire[1]].append((wire[2], wire[4], name))
        self.coordinates = {layer: sorted(tracks) for layer, tracks in self.lines.items()}
        for tracks in self.lines.values():
            for pieces in tracks.values():
                pieces.sort()

    def neighbour_runs(self, name, wires):
        """Length run beside each other net on the adjacent tracks."""
        runs = Counter()
        for layer, x0, y0, x1, y1 in wires:
            if PREFERRED[layer] == "H" and y0 == y1:
                track, low, high = y0, x0, x1
            elif PREFERRED[layer] == "V" and x0 == x1:
                track, low, high = x0, y0, y1
            else:
                continue
            coordinates = self.coordinates[layer]
            reach = PITCH[layer] * 3 // 2
            start = bisect.bisect_left(coordinates, track - reach)
            stop = bisect.bisect_right(coordinates, track + reach)
            for other in coordinates[start:stop]:
                if other == track:
                    continue
                for begin, end, neighbour in self.lines[layer][other]:
                    if begin >= high:
                        break
                    if neighbour != name and end > low:
                        runs[neighbour] += min(end, high) - max(begin, low)
        return runs


# ============================================================================
# Classes
# ============================================================================
def step_of(name):
    for step, pattern in STEPS:
        if pattern.match(name):
            return step
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stages", required=True, help="folder of the top's stage DEFs")
    parser.add_argument("--power", required=True, help="sign-off's instances.tsv")
    parser.add_argument("--hold-paths", required=True, help="TSV of flow/hold_paths.tcl")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--memory-list", required=True)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--out", required=True, help="report to write")
    arguments = parser.parse_args()

    stages = Path(arguments.stages)
    library = kit_library(arguments.platform, flavours=("L", "R"),
                          extra=memory_lefs(arguments.memory_list) + [arguments.lane_lef])

    # Hold endpoints and their clocks
    hold_rows = read_text(arguments.hold_paths).splitlines()
    header = hold_rows[0].split("\t") if hold_rows else []
    if header[:2] != ["endpoint", "kind"]:
        raise InputError(f"{arguments.hold_paths}: no header")
    hold_paths = []
    for line in hold_rows[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{arguments.hold_paths}: unparsed line: {line[:80]}")
        hold_paths.append(dict(zip(header, fields)))

    # Power on the workload
    power = {}
    lines = read_text(arguments.power).splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        raise InputError(f"{arguments.power}: no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise InputError(f"{arguments.power}: unparsed line: {line[:80]}")
        power[fields[0]] = float(fields[5])

    # Stage of every added cell
    _, base = components(stages / f"{BASE_STAGE}.def")
    dbu, final = components(stages / "final.def")
    stage_names = {stage: set(components(stages / f"{stage}.def")[1]) for stage in STAGES[:-1]}
    stage_names["final"] = set(final)

    added = {}
    for name, (master, x, y, orient) in final.items():
        macro = library.macro(master)
        if name in base or PHYSICAL.match(name) or not macro.is_standard_cell():
            continue
        stage = next(stage for stage in STAGES if name in stage_names[stage])
        added[name] = {"master": master, "stage": stage, "step": step_of(name),
                       "area": macro.width * macro.height, "xy": (x / dbu, y / dbu)}
    removed = [name for name, (master, *_) in base.items()
               if name not in final and library.macro(master).is_standard_cell()
               and not PHYSICAL.match(name)]

    # Outlines of the lanes and the band memories
    lanes = {}
    memories = set()
    for name, (master, x, y, orient) in final.items():
        macro = library.macro(master)
        if master == "smj_lane":
            width, height = round(macro.width * dbu), round(macro.height * dbu)
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            lanes[name] = (x, y, x + width, y + height)
        elif macro.is_block():
            memories.add(name)
    if len(lanes) != 4:
        raise InputError(f"final.def holds {len(lanes)} lanes, not 4")

    # Nets of the final layout
    _, nets = nets_with_wires(stages / "final.def")
    pins_of = defaultdict(list)
    for net, (pins, wires) in nets.items():
        for instance, pin in pins:
            pins_of[instance].append((net, pin))

    def direction(instance, pin):
        if instance == "PIN":
            return "PORT"
        return library.macro(final[instance][0]).pins[pin].direction

    # The net a buffer belongs to is the net before layout buffered it: the
    # nets joined through added one-input cells.
    groups = {}

    def joined_net(name):
        if name in groups:
            return groups[name]
        seen, todo, group = set(), [name], set()
        while todo:
            instance = todo.pop()
            if instance in seen:
                continue
            seen.add(instance)
            for net, pin in pins_of[instance]:
                if net in group:
                    continue
                group.add(net)
                for other, other_pin in nets[net][0]:
                    if other in added and other not in seen and len(pins_of[other]) == 2 \
                            and added[other]["step"] != "clock tree":
                        todo.append(other)
        group = frozenset(group)
        for instance in seen:
            if instance in added and len(pins_of[instance]) == 2:
                groups[instance] = group
        groups[name] = group
        return group

    # Loads behind a cell, through the one-input cells that layout added
    def downstream(name, seen):
        sinks = []
        for net, pin in pins_of[name]:
            if direction(name, pin) != "OUTPUT":
                continue
            for instance, other_pin in nets[net][0]:
                if instance == name or instance in seen:
                    continue
                if instance in added and len(pins_of[instance]) == 2 and added[instance]["step"] != "clock tree":
                    seen.add(instance)
                    sinks += downstream(instance, seen)
                else:
                    sinks.append((instance, other_pin))
        return sinks

    place_cache = {}

    def places(group):
        if group in place_cache:
            return place_cache[group]
        flags = set()
        over = 0
        for net in group:
            pins, wires = nets[net]
            for instance, pin in pins:
                if instance == "PIN":
                    flags.add("top port")
                elif instance in lanes:
                    flags.add("lane pin")
                elif instance in memories:
                    flags.add("band memory")
            for wire in wires:
                over += sum(inside(wire, box) for box in lanes.values())
        if over > OVER_LANE_UM * dbu:
            flags.add("over a lane")
        place_cache[group] = (flags, over / dbu)
        return place_cache[group]

    # Reason, from the step, the stage and where the net runs
    def reason(cell, flags, span):
        step, stage = cell["step"], cell["stage"]
        if step == "hold":
            return "hold"
        if step == "port buffer":
            return "port"
        if step == "clock tree":
            return "clock"
        if step == "remap":
            return "setup"
        # Buffers behind tie cells that held too many pins
        if step == "tie buffer":
            return "fanout"
        if step in ("max_length", "wire"):
            return "long wire"
        # Rebuffers after global placement come from setup repair.
        if step == "rebuffer" and stage != "place":
            return "setup"
        if step in ("load_slew", "rebuffer"):
            if stage == "route" and flags & {"lane pin", "over a lane"}:
                return "crosstalk"
            if span > LONG_WIRE_UM:
                return "long wire"
            return "slew"
        return "other"

    rows = []
    for name, cell in sorted(added.items()):
        outputs = [net for net, pin in pins_of[name] if direction(name, pin) == "OUTPUT"]
        fanout = sum(len(nets[net][0]) - 1 for net in outputs)
        own_length = sum(length(wire) for net in outputs for wire in nets[net][1]) / dbu
        group = joined_net(name)
        flags, over = places(group)
        sinks = downstream(name, {name})
        if sinks and all(pin == "SI" for instance, pin in sinks):
            flags = flags | {"scan link"}
        pins = [pin for net in group for pin in nets[net][0]]
        xs = [final[instance][1] for instance, _ in pins if instance in final]
        ys = [final[instance][2] for instance, _ in pins if instance in final]
        span = ((max(xs) - min(xs)) + (max(ys) - min(ys))) / dbu if xs else 0.0
        cell.update(fanout=fanout, length=own_length, group=group, flags=flags, over=over, span=span)
        cell["place"] = next((place for place in PLACES if place in flags), "band")
        cell["reason"] = reason(cell, flags, span)
        key = name.replace("\\", "")
        cell["power"] = power.get(key)
        rows.append(name)

    # Neighbour runs of the route stage's crosstalk buffers
    tracks = Tracks(nets)
    crosstalk = [name for name in rows if added[name]["reason"] == "crosstalk"]
    for name in crosstalk:
        cell = added[name]
        outputs = [net for net, pin in pins_of[name] if direction(name, pin) == "OUTPUT"]
        longest = 0
        layers = Counter()
        for net in outputs:
            runs = tracks.neighbour_runs(net, nets[net][1])
            longest = max([longest] + list(runs.values()))
            for wire in nets[net][1]:
                layers[wire[0]] += length(wire)
        cell["parallel"] = longest / dbu
        cell["layers"] = {layer: value / dbu for layer, value in layers.items()}

    # Each hold cell takes the class of the endpoint its chain pads.
    by_end = {row["endpoint"]: row for row in hold_paths}
    order = ("port budget", "lane pin", "scan link", "capture skew", "short path")
    classify_hold_ends(hold_paths, lanes)

    def chain_ends(name, seen):
        ends = []
        for net, pin in pins_of[name]:
            if direction(name, pin) != "OUTPUT":
                continue
            for instance, other_pin in nets[net][0]:
                if instance == name:
                    continue
                if instance in added and added[instance]["step"] == "hold" and instance not in seen:
                    seen.add(instance)
                    ends += chain_ends(instance, seen)
                elif instance == "PIN":
                    ends.append(other_pin)
                else:
                    ends.append(f"{instance}/{other_pin}".replace("\\", ""))
        return ends

    for name, cell in added.items():
        if cell["step"] != "hold":
            continue
        classes = {by_end[end].get("class") for end in chain_ends(name, {name}) if end in by_end}
        cell["hold_class"] = next((kind for kind in order if kind in classes), None)

    write_report(arguments.out, added, removed, lanes, dbu, crosstalk, hold_paths)


# ============================================================================
# Hold endpoints
# ============================================================================
# The need of a port path is counted from the port's input delay, which
# sits on the clock's mean arrival, and that of a register path from the
# launch clock's arrival.
def classify_hold_ends(hold_paths, lanes):
    for row in hold_paths:
        if row["slack_ps"] == "-":
            continue
        end = row["endpoint"]
        if row["kind"] == "port" or "/" not in row["startpoint"]:
            kind = "port budget"
            skew = float(row["capture_ps"]) - float(row["start_ps"])
        else:
            skew = float(row["capture_ps"]) - float(row["launch_ps"])
            if end.endswith("/SI"):
                kind = "scan link"
            elif end.split("/")[0] in lanes:
                kind = "lane pin"
            elif skew > 0:
                kind = "capture skew"
            else:
                kind = "short path"
        row["class"] = kind
        row["skew"] = skew
        row["bare"] = float(row["slack_ps"]) - float(row["hold_cells_ps"])


# ============================================================================
# Report
# ============================================================================
def table(title, rows, columns):
    lines = [f"# {title}", "  ".join(f"{column:>14}" if at else f"{column:<28}"
                                     for at, column in enumerate(columns))]
    for row in rows:
        lines.append("  ".join(f"{value:>14}" if at else f"{value:<28}" for at, value in enumerate(row)))
    return "\n".join(lines) + "\n"


def summary(cells):
    area = sum(cell["area"] for cell in cells)
    watts = [cell["power"] for cell in cells if cell["power"] is not None]
    missing = len(cells) - len(watts)
    power = f"{sum(watts) * 1e3:.2f}" + ("" if not missing else f" ({missing} n/a)")
    return [f"{len(cells):,}", f"{area:,.1f}", power]


def cross(title, added, key, values):
    rows = []
    for value in values:
        cells = [cell for cell in added.values() if cell[key] == value]
        if cells:
            rows.append([value] + summary(cells))
    rows.append(["all"] + summary(list(added.values())))
    return table(title, rows, [key, "cells", "area um2", "power mW"])


def write_report(path, added, removed, lanes, dbu, crosstalk, hold_paths):
    out = []
    stages = [stage for stage in STAGES if any(cell["stage"] == stage for cell in added.values())]
    out.append(f"# {len(added)} cells added by layout, {len(removed)} synthesized cells removed\n")
    out.append(cross("Cells by stage", added, "stage", stages))
    out.append(cross("Cells by step", added, "step", [step for step, _ in STEPS] + ["other"]))
    out.append(cross("Cells by reason", added, "reason", REASONS))
    out.append(cross("Cells by place", added, "place", PLACES))

    for first, second in (("step", "stage"), ("reason", "stage"), ("reason", "place"), ("step", "place")):
        columns = [value for value in (stages if second == "stage" else PLACES)
                   if any(cell[second] == value for cell in added.values())]
        counts = Counter((cell[first], cell[second]) for cell in added.values())
        keys = sorted({cell[first] for cell in added.values()})
        rows = [[key] + [f"{counts[(key, column)]:,}" for column in columns] for key in keys]
        out.append(table(f"Cells by {first} and {second}", rows, [first] + columns))

    flags = Counter(flag for cell in added.values() for flag in cell["flags"])
    out.append(table("Cells whose net has each place (not exclusive)",
                     [[flag, f"{flags[flag]:,}"] for flag in PLACES[:-1]], ["place", "cells"]))

    # Crosstalk buffers
    cells = [added[name] for name in crosstalk]
    if cells:
        rows = []
        for label, test in (("all", lambda cell: True),
                            ("over a lane, 2 um or more", lambda cell: cell["over"] >= OVER_LANE_UM),
                            ("over a lane, 20 um or more", lambda cell: cell["over"] >= 20),
                            ("own net 20 um or longer", lambda cell: cell["length"] >= 20),
                            (f"parallel run {PARALLEL_UM:.0f} um or more", lambda cell: cell["parallel"] >= PARALLEL_UM),
                            ("parallel 20 um and over 20 um", lambda cell: cell["parallel"] >= PARALLEL_UM
                             and cell["over"] >= 20),
                            ("neither over 20 um nor parallel", lambda cell: cell["parallel"] < PARALLEL_UM
                             and cell["over"] < 20)):
            chosen = [cell for cell in cells if test(cell)]
            rows.append([label] + summary(chosen))
        out.append(table("Crosstalk buffers (route stage)", rows, ["nets", "cells", "area um2", "power mW"]))
        lengths = [cell["length"] for cell in cells]
        overs = [cell["over"] for cell in cells]
        parallels = [cell["parallel"] for cell in cells]
        rows = []
        for label, values in (("own net length um", lengths), ("joined net over lanes um", overs),
                              ("longest neighbour run um", parallels)):
            ordered = sorted(values)
            rows.append([label, f"{ordered[len(ordered) // 10]:.1f}", f"{statistics.median(ordered):.1f}",
                         f"{ordered[len(ordered) * 9 // 10]:.1f}", f"{ordered[-1]:.1f}"])
        out.append(table("Crosstalk buffers, spread", rows, ["measure", "10%", "median", "90%", "max"]))
        layers = Counter()
        for cell in cells:
            layers.update(cell["layers"])
        total = sum(layers.values())
        out.append(table("Crosstalk buffers' own nets by layer",
                         [[layer, f"{layers[layer]:,.0f}", f"{100 * layers[layer] / total:.1f}%"]
                          for layer in sorted(layers)], ["layer", "um", "share"]))
        examples = sorted(crosstalk, key=lambda name: -added[name]["over"])[:3]
        rows = [[name, added[name]["place"], f"{added[name]['length']:.1f}", f"{added[name]['over']:.1f}",
                 f"{added[name]['parallel']:.1f}"] for name in examples]
        out.append(table("Crosstalk examples", rows, ["cell", "place", "own um", "over lanes um", "parallel um"]))

    # Rebuffers and other repair buffers
    for step in ("rebuffer", "load_slew", "max_length"):
        for stage in stages:
            cells = [cell for cell in added.values() if cell["step"] == step and cell["stage"] == stage]
            if len(cells) < 20:
                continue
            rows = []
            for label, values in (("own net length um", [cell["length"] for cell in cells]),
                                  ("joined net span um", [cell["span"] for cell in cells]),
                                  ("fanout", [cell["fanout"] for cell in cells])):
                ordered = sorted(values)
                rows.append([label, f"{ordered[len(ordered) // 10]:.1f}", f"{statistics.median(ordered):.1f}",
                             f"{ordered[len(ordered) * 9 // 10]:.1f}", f"{ordered[-1]:.1f}"])
            out.append(table(f"{step} cells of stage {stage} ({len(cells):,})", rows,
                             ["measure", "10%", "median", "90%", "max"]))

    # Hold endpoints
    timed = [row for row in hold_paths if row["slack_ps"] != "-"]
    if timed:
        kinds = Counter(row["class"] for row in timed)
        rows = []
        for kind, count in kinds.most_common():
            chosen = [row for row in timed if row["class"] == kind]
            cells = [cell for cell in added.values() if cell.get("hold_class") == kind]
            rows.append([kind, f"{count:,}", summary(cells)[0],
                         f"{statistics.median(row['skew'] for row in chosen):.1f}",
                         f"{statistics.median(float(row['hold_cells_ps']) for row in chosen):.1f}",
                         f"{statistics.median(float(row['slack_ps']) for row in chosen):.1f}",
                         f"{sum(row['bare'] >= ECO_HOLD_MARGIN for row in chosen):,}",
                         f"{sum(row['skew'] >= 15 for row in chosen):,}"])
        untimed = [cell for cell in added.values() if cell["step"] == "hold" and cell.get("hold_class") is None]
        rows.append(["chain ends inside logic", f"{len(hold_paths) - len(timed):,}", summary(untimed)[0],
                     "-", "-", "-", "-", "-"])
        out.append(table(f"Hold endpoints and cells at FF ({len(hold_paths):,} chain ends)", rows,
                         ["class", "endpoints", "cells", "skew ps", "hold cells ps", "slack ps",
                          f"meet {ECO_HOLD_MARGIN:.0f} ps bare", "skew 15 ps+"]))
        for kind in kinds:
            chosen = sorted((row for row in timed if row["class"] == kind),
                            key=lambda row: -float(row["hold_cells_ps"]))[:3]
            out.append(table(f"Hold examples: {kind}",
                             [[row["endpoint"][:60], row["startpoint"][:60], row["launch_ps"], row["capture_ps"],
                               row["start_ps"], row["hold_cells_ps"], row["slack_ps"]] for row in chosen],
                             ["endpoint", "startpoint", "launch ps", "capture ps", "start ps",
                              "hold cells ps", "slack ps"]))

    Path(path).write_text("\n".join(out))


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"cell_classes: {error}", file=sys.stderr)
        sys.exit(2)
