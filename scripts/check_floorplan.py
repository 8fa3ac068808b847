#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py  Floorplan, pin, scan and layer targets of a level
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from fnmatch import fnmatchcase

import layout_files as layout
from layout_files import InputError, contains, grow, overlaps

# ============================================================================
# Targets
# ============================================================================
STARTING_UTILIZATION  = 0.54
UTILIZATION_TOLERANCE = 0.01
CHANNEL_LIMIT_UM      = 12.0
CHAIN_FLOPS           = 1200
SCAN_CHAINS           = {"lane": 9, "top": 52}
LANE_TOP_LAYER        = "M6"
LANE_SUPPLY_LAYER     = "M6"
TOP_SIGNAL_LAYER      = "M7"
POWER_LAYERS          = ("M8", "M9")
OUTLINE_TOLERANCE_UM  = 0.001
TOP_ASPECT            = (1.25, 1.35)

LANE_PIN_GROUPS = (
    ("ingest pins",    ("in_*", "cfg_*"),                                          "west"),
    ("join-side pins", ("preq_*", "pgnt_*", "old_*", "res_*", "run_*", "stat_*"),  "east"),
)

LANE_PLACES = {
    "u_lane0": ("north", "west", "R0"),
    "u_lane1": ("north", "east", "MY"),
    "u_lane2": ("south", "west", "MX"),
    "u_lane3": ("south", "east", "R180"),
}

TOP_PIN_SIDES = (
    ("north",  ("rw_*", "rr_*")),
    ("south",  ("tin_*", "pair_*", "csr_*")),
    ("west",   ("pw_*",)),
    ("east",   ("pe_*",)),
)
SETTING_EDGES = {"top": "north", "bottom": "south", "left": "west", "right": "east"}

# Instance names of the first flop of a smj_sync wrapper, as synthesis
# flattens them (u_core_reset.u_sync.stage1$_DFF_P_).
SYNCHRONIZER_FIRST_STAGE = re.compile(r"sync[^./]*\.stage1(?![0-9])")
SCAN_PORT                = re.compile(r"scan_(in|out)\[(\d+)\]$")
DETAILS                  = 8


# ============================================================================
# Report
# ============================================================================
class Report:
    def __init__(self, level, pending=None):
        self.level = level
        self.missed = 0
        self.open = 0
        self.pending = pending or {}
        self.judged = set()

    def line(self, target, verdict, figure, limit, details=()):
        print(f"{self.level:<5} {target:<18} {verdict:<5} {figure:<58} {limit}")
        details = list(details)
        for detail in details[:DETAILS]:
            print(f"{'':<31}{detail}")
        if len(details) > DETAILS:
            print(f"{'':<31}and {len(details) - DETAILS} more")
        self.missed += verdict == "FAIL"
        self.open += verdict == "OPEN"

    def judge(self, target, passed, figure, limit, details=()):
        key = f"floorplan-{self.level}-{target.replace(' ', '-')}"
        self.judged.add(key)
        if not passed and key in self.pending:
            self.line(target, "OPEN", figure, limit, list(details) + [f"pending: {self.pending[key]}"])
            return
        if passed and key in self.pending:
            self.line(target, "FAIL", figure, limit, [f"{key} passes but stands in the pending list: remove the row"])
            return
        self.line(target, "PASS" if passed else "FAIL", figure, limit, details)

    def verdict(self):
        for key in sorted(set(self.pending) - self.judged):
            if key.startswith(f"floorplan-{self.level}-"):
                self.line("pending", "FAIL", f"{key} names no target of this check", "rows name judged targets")
        pending_open = sum(1 for key in self.judged if key in self.pending)
        if self.missed:
            print(f"{self.level}: FAIL, {self.missed} targets missed" + (f", {self.open} open" if self.open else ""))
            return 1
        if self.open and self.open == pending_open:
            print(f"{self.level}: OPEN, {self.open} targets missed and listed as pending")
            return 0
        if self.missed:
            print(f"{self.level}: FAIL, {self.missed} targets missed" + (f", {self.open} open" if self.open else ""))
            return 1
        if self.open:
            print(f"{self.level}: OPEN, {self.open} targets not yet measurable")
            return 1
        print(f"{self.level}: PASS")
        return 0


def microns(value, design):
    return value / design.dbu


def matches(name, patterns):
    return any(fnmatchcase(name, pattern) for pattern in patterns)


def orientation(component):
    return layout.ORIENTATIONS.get(component.orient, component.orient)


# ============================================================================
# Utilization
# ============================================================================
# The starting utilization is the synthesized cells over the core area left
# free by the macros, taken from the floorplan before taps and scan cells.
def check_utilization(report, settings, start, library):
    cell_area = macro_area = 0.0
    for component in start.components.values():
        macro = library.macro(component.master)
        if macro.is_block():
            macro_area += macro.width * macro.height
        elif macro.is_standard_cell():
            cell_area += macro.width * macro.height
    rows = start.row_boxes(library)
    if not rows or not cell_area:
        raise InputError(f"{start.path} has no rows or no standard cells")
    core = (min(box[0] for box in rows), min(box[1] for box in rows),
            max(box[2] for box in rows), max(box[3] for box in rows))
    core_area = microns(core[2] - core[0], start) * microns(core[3] - core[1], start)

    utilization = cell_area / (core_area - macro_area)
    with_macros = (cell_area + macro_area) / core_area
    setting = settings.number("utilization")
    passed = abs(utilization - STARTING_UTILIZATION) <= UTILIZATION_TOLERANCE \
        and abs(setting - STARTING_UTILIZATION) < 1e-9
    report.judge("utilization", passed,
                 f"{utilization:.1%} of the core outside macros ({with_macros:.1%} with them)",
                 f"{STARTING_UTILIZATION:.0%} +- {UTILIZATION_TOLERANCE:.0%}, setting {setting:g}",
                 [f"cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, core {core_area:.1f} um2"]
                 if not passed else ())


# ============================================================================
# Outline
# ============================================================================
# The outline is frozen with the RTL. The top must stay a rectangle of
# about 1.3 to 1, long side east-west.
def check_outline(report, design, frozen, abstract=None, aspect=None):
    if frozen is None:
        report.line("outline", "FAIL", "not checked, no frozen outline given (--outline)",
                    "the frozen outline")
        return
    width = microns(design.die[2] - design.die[0], design)
    height = microns(design.die[3] - design.die[1], design)
    frozen_text = f"frozen {frozen[0]:.3f} x {frozen[1]:.3f} um"

    def differs(size):
        return any(abs(value - target) > OUTLINE_TOLERANCE_UM + 1e-9 for value, target in zip(size, frozen))

    figure = f"die {width:.3f} x {height:.3f} um"
    limit = f"{frozen[0]:.3f} x {frozen[1]:.3f} um +- {OUTLINE_TOLERANCE_UM:g}"
    faults = []
    if differs((width, height)):
        faults.append(f"die {width:.3f} x {height:.3f} um in {design.path}, {frozen_text}")

    if aspect is None and abstract is None:
        figure += ", abstract not compared (no --views)"
    elif aspect is None:
        figure += f", abstract {abstract.width:.3f} x {abstract.height:.3f} um"
        if differs((abstract.width, abstract.height)):
            faults.append(f"abstract {abstract.name} {abstract.width:.3f} x {abstract.height:.3f} um, {frozen_text}")
    else:
        figure += f", aspect {width / height:.3f}"
        limit += f", aspect {aspect[0]:g} to {aspect[1]:g} east-west"
        if not aspect[0] <= width / height <= aspect[1]:
            faults.append(f"aspect {width / height:.3f} lies outside {aspect[0]:g} to {aspect[1]:g}")
        if width <= height:
            faults.append(f"the long side runs north-south ({width:.3f} x {height:.3f} um)")
    report.judge("outline", not faults, figure, limit, faults)


# ============================================================================
# Keep-outs
# ============================================================================
def cell_boxes(design, library):
    boxes = []
    for component in design.components.values():
        if component.status == "UNPLACED":
            continue
        if not library.macro(component.master).is_block():
            boxes.append((component.name, component.master, design.box(component, library)))
    return boxes


def check_rows_clear(report, design, library, zones, blockages, halo_text):
    """A keep-out is present where no row reaches into it or a hard blockage covers it."""
    rows = design.row_boxes(library)
    faults = [f"a row at y {microns(row[1], design):.3f} um reaches into the keep-out of {name}"
              for name, zone in zones if not any(contains(rect, zone) for rect in blockages)
              for row in rows if overlaps(row, zone)]
    report.judge("keep-out rows", not faults,
                 f"no row within the keep-out of {len(zones)} blocks" if not faults
                 else f"{len(faults)} rows inside keep-outs",
                 f"rows cut {halo_text} around every block", faults)


def check_cells_clear(report, design, library, zones, blockages):
    faults = []
    for name, master, box in cell_boxes(design, library):
        for block, zone in zones:
            if overlaps(box, zone):
                faults.append(f"{name} ({master}) lies in the keep-out of {block}")
        for rect in blockages:
            if overlaps(box, rect):
                faults.append(f"{name} ({master}) lies in the hard blockage at "
                              f"{microns(rect[0], design):.3f} {microns(rect[1], design):.3f} um")
    report.judge("keep-out cells", not faults,
                 f"{len(faults)} cells in {len(zones)} keep-outs and {len(blockages)} hard blockages",
                 "none", faults)


def hard_blockages(design):
    return [rect for blockage in design.blockages
            if blockage.kind == "PLACEMENT" and not blockage.soft and blockage.density is None
            for rect in blockage.rects]


# ============================================================================
# Pins
# ============================================================================
def port_sides(port, die):
    sides = set()
    for layer, x0, y0, x1, y1 in port.shapes:
        if y0 <= die[1]:
            sides.add("south")
        if y1 >= die[3]:
            sides.add("north")
        if x0 <= die[0]:
            sides.add("west")
        if x1 >= die[2]:
            sides.add("east")
    return sides


def signal_ports(design):
    return [port for port in design.ports.values() if port.use not in ("POWER", "GROUND")]


def port_x(port):
    return sum((shape[1] + shape[3]) / 2 for shape in port.shapes) / len(port.shapes)


def setting_group(groups, pattern):
    for group in groups:
        if pattern in layout.tcl_list(group[0]):
            return group
    return None


def check_lane_pins(report, settings, design):
    die = design.die
    ports = signal_ports(design)
    off_edge = [f"{port.name} lies on {' '.join(sorted(port_sides(port, die))) or 'no edge'}"
                for port in ports if port_sides(port, die) != {"south"}]
    report.judge("pin edge", ports and not off_edge,
                 f"{len(ports) - len(off_edge)} of {len(ports)} signal ports on the south edge",
                 "every port on the south edge", off_edge)

    groups = settings.list("pin_groups")
    groups = list(zip(groups[0::2], groups[1::2]))
    middle = (die[0] + die[2]) / 2
    for target, patterns, side in LANE_PIN_GROUPS:
        members = [port for port in ports if matches(port.name, patterns) and port.shapes]
        wrong = [f"{port.name} at x {microns(port_x(port), design):.3f} um" for port in members
                 if (port_x(port) >= middle) == (side == "west")]
        for pattern in patterns:
            group = setting_group(groups, pattern)
            if group is None:
                wrong.append(f"{pattern} is in no pin group of the settings")
                continue
            low, high = (float(value) for value in layout.tcl_list(group[1]))
            if (high > 0.5) if side == "west" else (low < 0.5):
                wrong.append(f"setting spans {pattern} over {low:g} to {high:g} of the width")
        if not members:
            wrong.append(f"no port matches {' '.join(patterns)}")
        span = f"{min(microns(port_x(port), design) for port in members):.1f} to " \
               f"{max(microns(port_x(port), design) for port in members):.1f} um" if members else "none"
        report.judge(target, not wrong, f"{len(members)} ports at x {span}",
                     f"{side} of {microns(middle, design):.1f} um", wrong)


# ============================================================================
# Macro orientation
# ============================================================================
def check_macro_orientation(report, target, design, library, placements, skip=()):
    blocks = [component for component in design.components.values()
              if library.macro(component.master).is_block() and component.name not in skip]
    faults = []
    placed = set()
    for pattern, orient in placements:
        found = [component for component in blocks if fnmatchcase(component.name, pattern)]
        if len(found) != 1:
            faults.append(f"{pattern} matches {len(found)} macros")
            continue
        placed.add(found[0].name)
        if orientation(found[0]) != orient:
            faults.append(f"{found[0].name} is {orientation(found[0])}, set {orient}")
    faults += [f"{component.name} has no orientation in the settings"
               for component in blocks if component.name not in placed]
    report.judge(target, not faults,
                 f"{len(placed)} of {len(blocks)} macros in their set orientation",
                 "as the settings give", faults)


# ============================================================================
# Scan chains
# ============================================================================
class Netlist:
    def __init__(self, design, library, registers, clock_gates):
        self.design = design
        self.library = library
        self.registers = registers
        self.clock_gates = clock_gates
        self.pin_net = {}
        self.drivers = {}
        self.clock_cache = {}
        if not design.nets:
            raise InputError(f"{design.path} has no nets")
        for net, connections in design.nets.items():
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = net
                if self.drives(instance, pin):
                    self.drivers[net] = (instance, pin)

    def macro(self, instance):
        return self.library.macro(self.design.components[instance].master)

    def drives(self, instance, pin):
        if instance == "PIN":
            port = self.design.ports.get(pin)
            return port is not None and port.direction == "INPUT"
        if instance not in self.design.components:
            return False
        lef_pin = self.macro(instance).pins.get(pin)
        return lef_pin is not None and lef_pin.direction == "OUTPUT"

    def is_register(self, instance):
        return self.design.components[instance].master in self.registers

    def through(self, instance):
        """The single signal input of a buffer or inverter, else None."""
        inputs = self.macro(instance).signal_pins("INPUT")
        return inputs[0] if len(inputs) == 1 and not self.is_register(instance) else None

    def clock_of(self, net):
        if net not in self.clock_cache:
            self.clock_cache[net] = self.clock_root(net)
        return self.clock_cache[net]

    def clock_root(self, net):
        """The port behind a clock net, through buffers and clock gates."""
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return f"undriven net {net}"
            instance, pin = driver
            if instance == "PIN":
                return pin
            master = self.design.components[instance].master
            if master in self.clock_gates:
                follow = next((name for name, lef_pin in self.macro(instance).pins.items()
                               if lef_pin.use == "CLOCK"), None)
            else:
                follow = self.through(instance)
            if follow is None:
                return f"{instance} ({master})"
            net = self.pin_net.get((instance, follow))
        return f"loop at {net}"

    def register_clock(self, instance):
        macro = self.macro(instance)
        clocks = [name for name, pin in macro.pins.items() if pin.use == "CLOCK"]
        net = self.pin_net.get((instance, clocks[0])) if clocks else None
        return self.clock_of(net) if net else f"unclocked {instance}"

    def source_of(self, net):
        """The cell or port behind a net, through buffers and inverters."""
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "PIN" or self.through(driver[0]) is None:
                return driver[0] if driver else None
            net = self.pin_net.get((driver[0], self.through(driver[0])))
        return None

    def trace(self, port, segments):
        """Walk a chain back from its scan-out port to a scan-in port."""
        chain = {"flops": 0, "own": 0, "domains": set(), "last": None, "start": None, "fault": None,
                 "blocks": []}
        net = self.pin_net.get(("PIN", port), self.design.ports[port].net)
        seen = set()
        while True:
            driver = self.drivers.get(net)
            if driver is None:
                chain["fault"] = f"net {net} has no driver"
                return chain
            instance, pin = driver
            if instance == "PIN":
                chain["start"] = pin
                return chain
            if driver in seen:
                chain["fault"] = f"loops at {instance}/{pin}"
                return chain
            seen.add(driver)
            macro = self.macro(instance)
            if self.is_register(instance) and "SI" in macro.pins:
                chain["flops"] += 1
                chain["own"] += 1
                chain["domains"].add(self.register_clock(instance))
                chain["last"] = chain["last"] or instance
                follow = "SI"
            elif macro.is_block():
                index = SCAN_PORT.match(pin)
                segment = segments.get(index.group(2)) if index and index.group(1) == "out" else None
                if segment is None:
                    chain["fault"] = f"enters {instance}/{pin}, which has no stitched chain"
                    return chain
                chain["flops"] += segment["flops"]
                chain["domains"].add(self.clock_of(self.pin_net.get((instance, segment["clock"]))))
                chain["last"] = chain["last"] or f"{instance}/{segment['last']}"
                chain["blocks"].append(f"{instance}/{pin}")
                follow = f"scan_in[{index.group(2)}]"
            else:
                follow = self.through(instance)
                if follow is None:
                    chain["fault"] = f"passes through {instance} ({macro.name})"
                    return chain
            net = self.pin_net.get((instance, follow))
            if net is None:
                chain["fault"] = f"{instance}/{follow} is unconnected"
                return chain


def scan_ports(design, direction):
    found = {}
    for name in design.ports:
        match = SCAN_PORT.match(name)
        if match and match.group(1) == direction:
            found[match.group(2)] = name
    return found


def check_chains(report, design, netlist, expected, flop_limit, segments):
    inputs = scan_ports(design, "in")
    outputs = scan_ports(design, "out")
    report.judge("scan ports", len(inputs) == expected and len(outputs) == expected,
                 f"{len(inputs)} scan_in, {len(outputs)} scan_out", f"{expected} chains")

    registers = [name for name in design.components if netlist.is_register(name)]
    plain = [f"{name} ({design.components[name].master})" for name in registers
             if "SI" not in netlist.macro(name).pins]
    scan = [name for name in registers if "SI" in netlist.macro(name).pins]
    report.judge("scan flops", registers and not plain,
                 f"{len(scan)} of {len(registers)} registers are scan flops",
                 "every functional flop", plain)

    tied = [name for name in scan if netlist.source_of(netlist.pin_net.get((name, "SI"))) == name]
    limit = f"{expected} chains of <= {flop_limit} flops, one domain, no synchronizer at the end"
    if scan and len(tied) == len(scan):
        report.line("chains", "OPEN", f"not stitched yet: all {len(scan)} scan inputs tied to own output",
                    limit)
        return

    chains = {index: netlist.trace(port, segments) for index, port in sorted(outputs.items())}
    faults = [f"chain {index} {chain['fault']}" for index, chain in chains.items() if chain["fault"]]
    faults += [f"{name} has its scan input tied to its own output" for name in tied]
    faults += [f"chain {index} starts at {chain['start']}, not a scan input" for index, chain in chains.items()
               if chain["start"] and chain["start"] not in inputs.values()]
    faults += [f"chain {index} holds no flop" for index, chain in chains.items()
               if not chain["fault"] and not chain["flops"]]
    starts = [chain["start"] for chain in chains.values() if chain["start"]]
    faults += [f"{port} starts more than one chain" for port in set(starts) if starts.count(port) > 1]
    in_chains = sum(chain["flops"] for chain in chains.values())
    own = sum(chain["own"] for chain in chains.values())
    if own != len(scan):
        faults.append(f"{len(scan) - own} scan flops of this level are in no chain")
    used = [pin for chain in chains.values() for pin in chain["blocks"]]
    for name in design.components:
        macro = netlist.macro(name)
        if macro.is_block():
            faults += [f"{name}/{pin} is in no chain" for pin in macro.pins
                       if SCAN_PORT.match(pin) and pin.startswith("scan_out") and f"{name}/{pin}" not in used]
    report.judge("chains", chains and not faults,
                 f"{len(chains)} chains traced, {in_chains} flops in them", limit, faults)

    longest = max((chain["flops"] for chain in chains.values()), default=0)
    long = [f"chain {index} holds {chain['flops']} flops" for index, chain in chains.items()
            if chain["flops"] > flop_limit]
    report.judge("chain length", not long, f"longest {longest} flops", f"<= {flop_limit} flops", long)

    mixed = [f"chain {index} runs on {' '.join(sorted(chain['domains']))}"
             for index, chain in chains.items() if len(chain["domains"]) > 1]
    domains = sorted({domain for chain in chains.values() for domain in chain["domains"]})
    report.judge("chain domains", not mixed, f"clocks {' '.join(domains) or 'none'}",
                 "one clock domain a chain", mixed)

    ends = [f"chain {index} ends on {chain['last']}" for index, chain in chains.items()
            if chain["last"] and SYNCHRONIZER_FIRST_STAGE.search(chain["last"])]
    report.judge("chain ends", not ends, f"{len(chains) - len(ends)} chains end on a plain flop",
                 "no synchronizer first stage", ends)


def lane_segments(lane_design, library, registers, clock_gates):
    """Flop count, clock port and last flop of each stitched lane chain."""
    netlist = Netlist(lane_design, library, registers, clock_gates)
    segments = {}
    for index, port in scan_ports(lane_design, "out").items():
        chain = netlist.trace(port, {})
        if chain["fault"] is None and len(chain["domains"]) == 1:
            segments[index] = {"flops": chain["flops"], "clock": next(iter(chain["domains"])),
                               "last": chain["last"]}
    return segments


# ============================================================================
# Layers
# ============================================================================
def check_setting_layers(report, settings, library, top_layer):
    limit = library.layer_index(top_layer)
    faults = []
    for key in ("signal_layers", "clock_layers"):
        _, high = library.layer_span(settings.text(key))
        if high > limit:
            faults.append(f"cfg({key}) is {settings.text(key)}")
    pin_layers = [layer for entry in settings.list("pin_layers") for layer in layout.tcl_list(entry)]
    faults += [f"cfg(pin_layers) holds {layer}" for layer in pin_layers
               if library.layer_index(layer) > limit]
    report.judge("layer settings", not faults,
                 f"signal {settings.text('signal_layers')}, clock {settings.text('clock_layers')}, "
                 f"pins {' '.join(pin_layers)}",
                 f"{library.routing_layers[0]} to {top_layer}", faults)


def check_port_layers(report, design, library, top_layer, supply_layers):
    limit = library.layer_index(top_layer)
    faults = [f"{port.name} has a shape on {shape[0]}" for port in signal_ports(design)
              for shape in port.shapes if library.layer_index(shape[0]) > limit]
    used = sorted({shape[0] for port in signal_ports(design) for shape in port.shapes},
                  key=library.layer_index)
    supplies = [port for port in design.ports.values() if port.use in ("POWER", "GROUND")]
    for port in supplies:
        layers = {shape[0] for shape in port.shapes}
        if not layers or not layers <= set(supply_layers):
            faults.append(f"supply pin {port.name} on {' '.join(sorted(layers)) or 'no layer'}")
    if {port.use for port in supplies} != {"POWER", "GROUND"}:
        faults.append("no power or no ground pin")
    supply_text = ", ".join(f"{port.name} {' '.join(sorted({shape[0] for shape in port.shapes}))}"
                            for port in supplies)
    report.judge("port layers", not faults, f"signal {' '.join(used) or 'none'}, supply {supply_text}",
                 f"signal to {top_layer}, supply on {' '.join(supply_layers)}", faults)


# ============================================================================
# Lane
# ============================================================================
def check_lane(args, report):
    settings = layout.read_settings(args.settings)
    memories = layout.memory_lefs(args.memories) if args.memories else []
    library = layout.kit_library(args.platform, extra=memories + args.lef)
    registers, clock_gates = layout.kit_registers(args.platform)
    start = layout.Design(args.start)
    design = layout.Design(args.placed, with_nets=True)
    if start.die != design.die:
        raise InputError(f"{start.path} and {design.path} have different dies, so they come from different runs")

    abstract = None
    if args.views:
        views = layout.Library()
        views.read(f"{args.views}/smj_lane.lef")
        abstract = views.macro("smj_lane")
    check_outline(report, design, args.outline, abstract=abstract)
    check_utilization(report, settings, start, library)

    halo = round(settings.number("macro_halo") * design.dbu)
    zones = [(component.name, grow(design.box(component, library), halo, halo))
             for component in design.components.values() if library.macro(component.master).is_block()]
    if not zones:
        raise InputError(f"{design.path} has no macros")
    hard = hard_blockages(design)
    check_rows_clear(report, design, library, zones, hard, f"{settings.number('macro_halo'):g} um")
    check_cells_clear(report, design, library, zones, hard)

    check_lane_pins(report, settings, design)

    entries = settings.list("macros")
    placements = list(zip(entries[0::3], entries[1::3]))
    check_macro_orientation(report, "macro orientation", design, library, placements)

    netlist = Netlist(design, library, registers, clock_gates)
    check_chains(report, design, netlist, args.chains or SCAN_CHAINS["lane"], args.chain_flops, {})

    check_setting_layers(report, settings, library, LANE_TOP_LAYER)
    check_port_layers(report, design, library, LANE_TOP_LAYER, (LANE_SUPPLY_LAYER,))


# ============================================================================
# Top
# ============================================================================
def placed_box(component, macro, design, local):
    """A box in the macro's own frame, moved to where the instance lies."""
    width = round(macro.width * design.dbu)
    height = round(macro.height * design.dbu)
    outline = [layout.transform(component.orient, x, y) for x, y in ((0, 0), (width, height))]
    shift_x = component.x - min(point[0] for point in outline)
    shift_y = component.y - min(point[1] for point in outline)
    corners = [layout.transform(component.orient, round(x * design.dbu), round(y * design.dbu))
               for x, y in ((local[0], local[1]), (local[2], local[3]))]
    xs = [point[0] + shift_x for point in corners]
    ys = [point[1] + shift_y for point in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def check_lane_abstract(report, lane):
    faults = []
    for name, pin in lane.pins.items():
        if pin.use in ("POWER", "GROUND"):
            layers = {shape[0] for shape in pin.shapes}
            if layers != {LANE_SUPPLY_LAYER}:
                faults.append(f"supply pin {name} on {' '.join(sorted(layers)) or 'no layer'}")
        elif not pin.shapes or any(shape[2] > 1e-6 for shape in pin.shapes):
            faults.append(f"{name} is not on the south edge")
    signals = [name for name, pin in lane.pins.items() if pin.use not in ("POWER", "GROUND")]
    report.judge("lane abstract", signals and not faults,
                 f"{lane.width:.3f} x {lane.height:.3f} um, {len(signals)} signal pins on the south edge",
                 f"every port south in R0, supply on {LANE_SUPPLY_LAYER}", faults)


def check_lanes(report, settings, design, library, lane_master):
    entries = settings.list("lanes")
    lanes = {name: tuple(entries[at + 1:at + 4]) for at, name in enumerate(entries) if at % 4 == 0}
    faults = [f"settings place {name} {' '.join(lanes.get(name, ('nowhere',)))}"
              for name, place in LANE_PLACES.items() if lanes.get(name) != place]
    components = {}
    for name, (row, column, orient) in LANE_PLACES.items():
        component = design.components.get(name)
        if component is None or component.master != lane_master.name:
            faults.append(f"{name} is not an instance of {lane_master.name}")
            continue
        components[name] = component
        if component.status not in ("FIXED", "PLACED", "COVER"):
            faults.append(f"{name} is {component.status}")
        if orientation(component) != orient:
            faults.append(f"{name} is {orientation(component)}, not {orient}")
    report.judge("lane orientation", not faults,
                 " ".join(f"{name} {orientation(component)}" for name, component in components.items()),
                 " ".join(f"{name} {place[2]}" for name, place in LANE_PLACES.items()), faults)
    if len(components) != len(LANE_PLACES):
        raise InputError("the lanes are not all in the top's DEF")
    return {name: design.box(component, library) for name, component in components.items()}


def check_lane_rows(report, settings, design, library, lane_master, boxes):
    def named(row, column):
        return next(name for name, place in LANE_PLACES.items() if place[:2] == (row, column))

    faults = []
    for row in ("north", "south"):
        if boxes[named(row, "west")][1] != boxes[named(row, "east")][1]:
            faults.append(f"the {row} lanes are not on one line")
        if boxes[named(row, "west")][2] > boxes[named(row, "east")][0]:
            faults.append(f"the {row} lanes are not west and east of each other")
    band = (max(boxes[named("south", column)][3] for column in ("west", "east")),
            min(boxes[named("north", column)][1] for column in ("west", "east")))
    band_height = microns(band[1] - band[0], design)
    if band_height < settings.number("band_height") - 1e-6:
        faults.append(f"the band is {band_height:.3f} um high, set {settings.number('band_height'):g} um")

    # Each lane's pins must face the band, with the join side toward the die's centre
    centre = (design.die[0] + design.die[2]) / 2
    for name, (row, column, orient) in LANE_PLACES.items():
        component = design.components[name]
        box = boxes[name]
        facing = box[1] if row == "north" else box[3]
        spots = {}
        for pin_name, pin in lane_master.pins.items():
            if pin.use in ("POWER", "GROUND") or not pin.shapes:
                continue
            shape = placed_box(component, lane_master, design, pin.shapes[0][1:])
            if facing not in (shape[1], shape[3]):
                faults.append(f"{name}/{pin_name} does not face the band")
            for target, patterns, _ in LANE_PIN_GROUPS:
                if matches(pin_name, patterns):
                    spots.setdefault(target, []).append((shape[0] + shape[2]) / 2)
        if len(spots) == 2:
            distance = {target: abs(sum(xs) / len(xs) - centre) for target, xs in spots.items()}
            if distance["join-side pins"] >= distance["ingest pins"]:
                faults.append(f"the join-side pins of {name} face away from the die's centre")
        else:
            faults.append(f"{name} lacks ingest or join-side pins")
    report.judge("lane rows", not faults,
                 f"two rows of two, band {microns(band[0], design):.3f} to {microns(band[1], design):.3f} um",
                 f"band >= {settings.number('band_height'):g} um, pins facing it", faults)
    return band


def check_channel(report, settings, design, boxes):
    widths = {}
    for row in ("north", "south"):
        west = next(boxes[name] for name, place in LANE_PLACES.items() if place[:2] == (row, "west"))
        east = next(boxes[name] for name, place in LANE_PLACES.items() if place[:2] == (row, "east"))
        widths[row] = microns(east[0] - west[2], design)
    faults = [f"{row} channel {width:.3f} um" for row, width in widths.items()
              if width > CHANNEL_LIMIT_UM + 1e-6 or width < 0]
    for key in ("lane_channel", "channel_limit"):
        if settings.number(key) > CHANNEL_LIMIT_UM:
            faults.append(f"cfg({key}) is {settings.number(key):g} um")
    report.judge("lane channel", not faults,
                 " ".join(f"{row} {width:.3f} um" for row, width in widths.items()),
                 f"<= {CHANNEL_LIMIT_UM:g} um", faults)


def check_top_keepouts(report, settings, design, library, lane_boxes, band):
    halo_x, halo_y = (round(value * design.dbu) for value in settings.numbers("macro_halo"))
    row_halo = round(settings.number("row_halo") * design.dbu)
    hard = hard_blockages(design)

    memories = [component for component in design.components.values()
                if library.macro(component.master).is_block() and component.name not in lane_boxes]
    memory_zones = [(component.name, grow(design.box(component, library), halo_x, halo_y))
                    for component in memories]
    outside = [f"{name} with its halo reaches {microns(zone[1], design):.3f} to "
               f"{microns(zone[3], design):.3f} um" for name, zone in memory_zones
               if zone[1] < band[0] or zone[3] > band[1]]
    report.judge("band macros", memories and not outside,
                 f"{len(memories) - len(outside)} of {len(memories)} memories and halos in the band",
                 "all in the band", outside)

    if "corridor_density" in settings.values:
        density = settings.number("corridor_density")
        corridor = [blockage for blockage in design.blockages
                    if blockage.kind == "PLACEMENT" and blockage.density is not None
                    and abs(blockage.density - density) < 1e-6]
        report.judge("corridor blockage", corridor, f"{len(corridor)} partial blockages at {density:g}%",
                     "one over the corridor")

    zones = [(name, grow(box, row_halo, row_halo)) for name, box in lane_boxes.items()] + memory_zones
    check_rows_clear(report, design, library, zones, hard,
                     f"{settings.number('row_halo'):g} um, memories {' '.join(settings.list('macro_halo'))} um")
    check_cells_clear(report, design, library, zones, hard)


def check_top_pins(report, settings, design):
    groups = settings.list("pin_groups")
    groups = [(entry[0], entry[1]) for entry in zip(groups[0::3], groups[1::3])]
    ports = signal_ports(design)
    for side, patterns in TOP_PIN_SIDES:
        members = [port for port in ports if matches(port.name, patterns)]
        faults = [f"{port.name} lies on {' '.join(sorted(port_sides(port, design.die))) or 'no edge'}"
                  for port in members if port_sides(port, design.die) != {side}]
        placed = len(members) - len(faults)
        for pattern in patterns:
            group = setting_group(groups, pattern)
            if group is None or SETTING_EDGES.get(group[1]) != side:
                faults.append(f"settings put {pattern} on {group[1] if group else 'no edge'}")
        if not members:
            faults.append(f"no port matches {' '.join(patterns)}")
        report.judge(f"{side} pins", not faults,
                     f"{placed} of {len(members)} ports on the {side} edge",
                     " ".join(patterns), faults)
    inside = [port.name for port in ports if not port_sides(port, design.die)]
    report.judge("pin edge", not inside, f"{len(ports) - len(inside)} of {len(ports)} on an edge",
                 "every port on an edge", inside)


def check_power_layers(report, design):
    faults = []
    for net in ("VDD", "VSS"):
        missing = [layer for layer in POWER_LAYERS if layer not in design.special_layers.get(net, set())]
        if missing:
            faults.append(f"{net} has no straps on {' '.join(missing)}")
    report.judge("power layers", not faults,
                 "VDD and VSS straps on " + " ".join(POWER_LAYERS) if not faults else "straps missing",
                 f"{' '.join(POWER_LAYERS)} for power only", faults)


def check_top(args, report):
    settings = layout.read_settings(args.settings, views=args.views)
    block_lefs = settings.list("block_lefs")
    memories = layout.memory_lefs(args.memories) if args.memories else []
    library = layout.kit_library(args.platform, extra=memories + block_lefs + args.lef)
    registers, clock_gates = layout.kit_registers(args.platform)
    design = layout.Design(args.placed, with_nets=True)

    lane_masters = {design.components[name].master for name in LANE_PLACES if name in design.components}
    if len(lane_masters) != 1:
        raise InputError(f"{design.path} does not hold the four lanes of one master")
    lane_master = library.macro(lane_masters.pop())

    check_outline(report, design, args.outline, aspect=TOP_ASPECT)
    check_lane_abstract(report, lane_master)
    lane_boxes = check_lanes(report, settings, design, library, lane_master)
    band = check_lane_rows(report, settings, design, library, lane_master, lane_boxes)
    check_channel(report, settings, design, lane_boxes)

    placements = list(zip(settings.list("band_macros")[0::2], settings.list("band_macros")[1::2]))
    check_macro_orientation(report, "memory orientation", design, library, placements, skip=lane_boxes)
    check_top_keepouts(report, settings, design, library, lane_boxes, band)

    check_top_pins(report, settings, design)

    if not args.lane_placed:
        raise InputError("no lane DEF given for the lanes' chains (--lane-placed)")
    lane_design = layout.Design(args.lane_placed, with_nets=True)
    segments = lane_segments(lane_design, library, registers, clock_gates)
    netlist = Netlist(design, library, registers, clock_gates)
    check_chains(report, design, netlist, args.chains or SCAN_CHAINS["top"], args.chain_flops, segments)

    check_setting_layers(report, settings, library, TOP_SIGNAL_LAYER)
    check_port_layers(report, design, library, TOP_SIGNAL_LAYER, POWER_LAYERS)
    check_power_layers(report, design)


# ============================================================================
# Pending list
# ============================================================================
# Rows of the project's own checks have keys without a colon, for example
# "floorplan-lane-chain-length  reason".
def read_pending(path):
    rows = {}
    if not path:
        return rows
    with open(path) as handle:
        for text in handle:
            text = text.rstrip("\n")
            fields = text.split(None, 1)
            if not fields or fields[0].startswith("#") or ":" in fields[0]:
                continue
            key, reason = fields[0], fields[1] if len(fields) > 1 else ""
            if key.startswith("floorplan-"):
                rows[key] = reason.strip()
    return rows


# ============================================================================
# Command line
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of the lane or the top")
    parser.add_argument("level", choices=("lane", "top"))
    parser.add_argument("--settings", required=True, help="the level's cfg.tcl")
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--start", help="floorplan DEF with the synthesized cells (lane)")
    parser.add_argument("--lane-placed", help="the lane's placed DEF, for its chains (top)")
    parser.add_argument("--views", help="folder of the lane's abstract (top, and lane for its outline)")
    parser.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="frozen die in um")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--memories", help="memory list: name, LEF and Liberty a line")
    parser.add_argument("--lef", action="append", default=[], help="a further LEF")
    # Reduced test designs carry fewer and shorter chains.
    parser.add_argument("--chains", type=int)
    parser.add_argument("--chain-flops", type=int, default=CHAIN_FLOPS)
    parser.add_argument("--pending", help="pending list: a miss listed there is reported as open")
    args = parser.parse_args()

    report = Report(args.level, read_pending(args.pending))
    try:
        if args.level == "lane":
            if not args.start:
                raise InputError("no floorplan DEF given (--start)")
            check_lane(args, report)
        else:
            if not args.views:
                raise InputError("no lane views folder given (--views)")
            check_top(args, report)
    except InputError as error:
        report.line("input", "FAIL", str(error), "every input present and readable")
        print(f"{args.level}: FAIL, input missing or unreadable")
        return 2
    return report.verdict()


if __name__ == "__main__":
    sys.exit(main())
