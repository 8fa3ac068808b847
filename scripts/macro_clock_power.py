#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# macro_clock_power.py  Clock power of each memory pin on the workload
# ----------------------------------------------------------------------------
"""For every memory instance of a sign-off power run, list each clock pin
with the enable that belongs to it, the fraction of cycles in which that
enable is high, the fraction of cycles in which the clock pin has an edge,
the clock pin's power from the Liberty energy per edge, and what gating the
pin by its enable would leave.

Inputs are the sign-off run's own files: activity/activity.tcl (each pin's
transitions per second and duty), power/instances.tsv (each instance's
power) and the kit's memory list (macro name, LEF, Liberty). The memory
Liberty states one energy for every clock edge, with no condition, so the
pin's power is that energy times its edges per second. Any missing file,
pin or table stops the run (exit 2).
"""

import argparse
import re
import sys
from pathlib import Path

# Each clock pin of the kit's memories and the enable that gates it
ENABLE_OF = {"clk": "ce_in", "wclk": "wen_in", "rclk": "ren_in"}
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def fail(message):
    print(f"macro_clock_power: {message}", file=sys.stderr)
    sys.exit(2)


def read(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing or empty file {path}")
    return path.read_text()


def clock_energy(lib_path):
    """Energy per rising and per falling edge (pJ) of each clock pin."""
    text = read(lib_path)
    units = {
        "voltage_unit": re.search(r'voltage_unit\s*:\s*"([^"]+)"', text),
        "capacitive_load_unit": re.search(r"capacitive_load_unit\s*\(([^)]+)\)", text),
    }
    if not units["voltage_unit"] or units["voltage_unit"].group(1) != "1V":
        fail(f"{lib_path}: voltage unit is not 1V")
    if not units["capacitive_load_unit"] or units["capacitive_load_unit"].group(1).replace(" ", "") != "1,pf":
        fail(f"{lib_path}: capacitance unit is not 1 pF")
    energies = {}
    for match in re.finditer(r"\n\s*pin\s*\(\s*(\w+)\s*\)\s*\{", text):
        name = match.group(1)
        body_start = match.end()
        depth = 1
        position = body_start
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        body = text[body_start:position]
        if not re.search(r"clock\s*:\s*true", body):
            continue
        edges = {}
        for edge in ("rise_power", "fall_power"):
            table = re.search(edge + r"\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", body)
            if not table:
                fail(f"{lib_path}: clock pin {name} has no {edge} table")
            values = [float(v) for v in table.group(1).split(",")]
            if max(values) != min(values):
                fail(f"{lib_path}: clock pin {name} {edge} varies with slew; one value expected")
            edges[edge] = values[0]
        energies[name] = edges
    if not energies:
        fail(f"{lib_path}: no clock pin")
    return energies


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--run", required=True, help="sign-off output folder of one level")
    parser.add_argument("--memories", required=True, help="memory list: name, LEF and Liberty a line")
    parser.add_argument("--period-ns", type=float, required=True, help="period of the memories' clock")
    parser.add_argument("--label", default="", help="level name for the table")
    args = parser.parse_args()

    run = Path(args.run)
    activity = {}
    for line in read(run / "activity" / "activity.tcl").splitlines():
        match = ACTIVITY.match(line)
        if match:
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail("no pin activity in activity.tcl")

    libs = {}
    for line in read(args.memories).splitlines():
        words = line.split()
        if len(words) != 3:
            fail(f"memory list line not understood: {line!r}")
        libs[words[0]] = words[2]

    rows = []
    lines = read(run / "power" / "instances.tsv").splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        fail("instances.tsv has no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"instances.tsv line not understood: {line!r}")
        instance, cell = fields[0], fields[1]
        if cell not in libs:
            continue
        internal_mw = float(fields[2]) * 1e3
        for pin, edges in sorted(clock_energy(libs[cell]).items()):
            if pin not in ENABLE_OF:
                fail(f"{cell}: clock pin {pin} has no known enable")
            clock = activity.get(f"{instance}.{pin}")
            enable = activity.get(f"{instance}.{ENABLE_OF[pin]}")
            if clock is None or enable is None:
                fail(f"{instance}: no activity for {pin} or {ENABLE_OF[pin]}")
            edges_per_s = clock[0]
            cycles_per_s = 1e9 / args.period_ns
            energy_pj = (edges["rise_power"] + edges["fall_power"]) / 2
            power_mw = energy_pj * 1e-12 * edges_per_s * 1e3
            full_mw = energy_pj * 1e-12 * 2 * cycles_per_s * 1e3
            rows.append((instance, cell, pin, ENABLE_OF[pin], enable[1],
                         edges_per_s / (2 * cycles_per_s), power_mw, full_mw * enable[1], internal_mw))
    if not rows:
        fail("no memory instance in instances.tsv")

    header = ("level", "instance", "clock", "enable", "enable_duty", "clock_edge_share",
              "clock_pin_mw", "gated_mw", "instance_internal_mw")
    print("\t".join(header))
    total_now = total_gated = 0.0
    for instance, cell, pin, enable, duty, share, now, gated, internal in rows:
        print("\t".join([args.label, instance, pin, enable, f"{duty:.4f}", f"{share:.4f}",
                         f"{now:.3f}", f"{gated:.3f}", f"{internal:.3f}"]))
        total_now += now
        total_gated += gated
    print(f"# {args.label}: {len(rows)} clock pins, {total_now:.2f} mW at their pins now, "
          f"{total_gated:.2f} mW if each edge came only with its enable")


if __name__ == "__main__":
    main()
