#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# coupling_share.py  Ground and coupling capacitance of every net
# ----------------------------------------------------------------------------
"""Split the extracted capacitance of every net of a SPEF file into its
ground and coupling parts, and list the nets where coupling weighs most."""

import argparse
import os
import re
import sys

# Nets under this total are left out of the share ranking. A net's wire
# moves its driver's delay only against the pin load, and below the pins of
# about four small gates (ASAP7 inputs are 0.4 to 0.6 fF) a high share
# comes from a short stub beside one neighbour, not from a long run.
SHARE_FLOOR_FF = 2.0
LISTED = 20

UNITS_FF = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}
BUFFERS = re.compile(r"^(BUF|HB|INV)")
HEADER = re.compile(r'^\*(SPEF|DESIGN|DATE|VENDOR|PROGRAM|VERSION|DESIGN_FLOW|DIVIDER|DELIMITER|'
                    r'BUS_DELIMITER|T_UNIT|C_UNIT|R_UNIT|L_UNIT|POWER_NETS|GROUND_NETS)\b')


def fail(message):
    sys.exit(f"coupling: {message}")


class Net:
    __slots__ = ("name", "total", "ground", "coupling", "partners", "driver", "loads")

    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.ground = 0.0
        self.coupling = 0.0
        self.partners = {}
        self.driver = None
        self.loads = []

    @property
    def share(self):
        size = self.ground + self.coupling
        return self.coupling / size if size > 0 else 0.0


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Nets by name, the design name and the count of coupling entries."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    names = {}
    nets = {}
    pins = {}
    design = None
    scale = None
    section = "header"
    net = None
    couplings = 0
    caps = 0

    def name_of(token):
        return names.get(token, token) if token.startswith("*") else token

    def unparsed():
        fail(f"unparsed line {number} of {path} in {section}: {raw.strip()[:80]}")

    with open(path, errors="replace") as file:
        for number, raw in enumerate(file, start=1):
            line = raw.split("//", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            keyword = fields[0]

            # Header and name map
            if section in ("header", "name_map", "ports") and keyword == "*NAME_MAP":
                section = "name_map"
                continue
            if section in ("header", "name_map", "ports") and keyword == "*PORTS":
                section = "ports"
                continue
            if section == "header" and HEADER.match(line):
                if keyword == "*DESIGN":
                    design = line.split(None, 1)[1].strip('"')
                if keyword == "*C_UNIT":
                    if len(fields) != 3 or fields[2].upper() not in UNITS_FF:
                        unparsed()
                    scale = float(fields[1]) * UNITS_FF[fields[2].upper()]
                continue
            if section == "name_map":
                if len(fields) == 2 and keyword.startswith("*") and keyword != "*D_NET":
                    names[keyword] = plain(fields[1])
                    continue
            if section == "ports":
                if len(fields) >= 2 and fields[1] in ("I", "O", "B"):
                    continue

            # Nets
            if keyword == "*D_NET":
                if section not in ("header", "name_map", "ports", "between"):
                    unparsed()
                if len(fields) != 3 or scale is None:
                    unparsed()
                name = name_of(fields[1])
                net = Net(name, float(fields[2]) * scale)
                if name in nets:
                    fail(f"net {name} is given twice in {path}, line {number}")
                nets[name] = net
                section = "net"
                continue
            if section == "net" and keyword == "*CONN":
                section = "conn"
                continue
            if section in ("conn", "net") and keyword == "*CAP":
                section = "cap"
                continue
            if section == "conn" and keyword in ("*RES", "*END"):
                fail(f"net {net.name} has no *CAP section, line {number} of {path}")
            if section == "cap" and keyword == "*RES":
                section = "res"
                continue
            if section in ("cap", "res") and keyword == "*END":
                size = net.ground + net.coupling
                if abs(size - net.total) > 0.01 * net.total + 1e-3:
                    fail(f"net {net.name}: *CAP adds to {size:.4f} fF against its total "
                         f"{net.total:.4f} fF, line {number} of {path}")
                section = "between"
                net = None
                continue

            if section == "conn":
                if keyword == "*P" and len(fields) >= 3:
                    port = name_of(fields[1])
                    pins[port] = net.name
                    if fields[2] == "I":
                        net.driver = ("port", port)
                    else:
                        net.loads.append(("port", port))
                    continue
                if keyword == "*I" and len(fields) >= 3 and ":" in fields[1]:
                    instance, pin = fields[1].rsplit(":", 1)
                    instance = name_of(instance)
                    pins[f"{instance}:{pin}"] = net.name
                    cell = fields[fields.index("*D") + 1] if "*D" in fields[:-1] else ""
                    if fields[2] == "O":
                        net.driver = (instance, cell)
                    else:
                        net.loads.append((instance, cell))
                    continue
                if keyword in ("*N",):
                    continue
                unparsed()
            if section == "cap":
                try:
                    if len(fields) == 3:
                        net.ground += float(fields[2]) * scale
                        caps += 1
                        continue
                    if len(fields) == 4:
                        value = float(fields[3]) * scale
                except ValueError:
                    unparsed()
                if len(fields) == 4:
                    net.coupling += value
                    partner = fields[2]
                    net.partners[partner] = net.partners.get(partner, 0.0) + value
                    couplings += 1
                    caps += 1
                    continue
                unparsed()
            if section == "res" and len(fields) == 4:
                continue
            unparsed()

    if section in ("net", "conn", "cap", "res"):
        fail(f"{path} ends inside net {net.name}")
    if not nets:
        fail(f"{path} holds no net")
    if not caps:
        fail(f"{path} holds no *CAP entry")

    # Partners by net: an internal node is NET:NUMBER, a pin INSTANCE:PIN
    for net in nets.values():
        merged = {}
        for node, value in net.partners.items():
            head, _, tail = node.rpartition(":")
            if head and tail.isdigit():
                other = name_of(head)
            else:
                key = f"{name_of(head)}:{tail}" if head else name_of(node)
                other = pins.get(key, key)
            merged[other] = merged.get(other, 0.0) + value
        net.partners = merged
    return nets, design, couplings


def group_nets(nets, groups):
    """Group of every net, by name prefix. A net that a buffer or inverter
    chain joins to a named net takes that net's group."""
    parent = {name: name for name in nets}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    outputs = {}
    for net in nets.values():
        if net.driver and BUFFERS.match(net.driver[1]):
            outputs[net.driver[0]] = net.name
    for net in nets.values():
        for instance, cell in net.loads:
            if BUFFERS.match(cell) and instance in outputs:
                parent[root(outputs[instance])] = root(net.name)

    def prefix_group(name):
        for group, prefixes in groups:
            if name.startswith(tuple(prefixes)):
                return group
        return None

    chain_group = {}
    for name in nets:
        group = prefix_group(name)
        if group:
            chain_group.setdefault(root(name), group)
    found = {}
    for name in nets:
        named = prefix_group(name)
        if named:
            found[name] = (named, True)
        elif root(name) in chain_group:
            found[name] = (chain_group[root(name)], False)
    return found


def row(net, found):
    partner, value = max(net.partners.items(), key=lambda item: item[1], default=("-", 0.0))
    group = found.get(net.name, ("-",))[0]
    if partner in found:
        partner = f"{partner} ({found[partner][0]})"
    return (f"{net.name:<40} {group:<10} {net.ground + net.coupling:8.2f} {net.ground:8.2f} "
            f"{net.coupling:8.2f} {100 * net.share:6.1f} {value:8.2f}  {partner}")


TITLE = (f"{'net':<40} {'group':<10} {'total':>8} {'ground':>8} {'coupling':>8} {'share%':>6} "
         f"{'partner':>8}  largest partner")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", nargs="+", help="SPEF files, each reported alone")
    parser.add_argument("--group", action="append", default=[], metavar="NAME=PREFIX,PREFIX",
                        help="a group of nets by name prefix, summed in the summary")
    parser.add_argument("--net", action="append", default=[], help="a net to list in full")
    parser.add_argument("--floor", type=float, default=SHARE_FLOOR_FF,
                        help="least total capacitance in fF of a net in the share ranking")
    args = parser.parse_args()

    groups = []
    for text in args.group:
        name, _, prefixes = text.partition("=")
        if not name or not prefixes:
            fail(f"--group {text} is not NAME=PREFIX,PREFIX")
        groups.append((name, [prefix for prefix in prefixes.split(",") if prefix]))

    for path in args.spef:
        nets, design, couplings = read_spef(path)
        ground = sum(net.ground for net in nets.values())
        coupling = sum(net.coupling for net in nets.values())
        print(f"# {path}, design {design}")
        print(f"# {len(nets)} nets, {couplings} coupling entries, ground {ground / 1e3:.3f} pF, "
              f"coupling {coupling / 1e3:.3f} pF, coupling share {100 * coupling / (ground + coupling):.1f}%")
        print("# capacitance in fF, each coupling entry counted on both of its nets")

        found = group_nets(nets, groups)
        ranked = [net for net in nets.values() if net.ground + net.coupling >= args.floor]
        print(f"\n# Largest coupling share, of {len(ranked)} nets of {args.floor:g} fF or more")
        print(TITLE)
        for net in sorted(ranked, key=lambda net: (-net.share, net.name))[:LISTED]:
            print(row(net, found))

        print("\n# Largest coupling")
        print(TITLE)
        for net in sorted(nets.values(), key=lambda net: (-net.coupling, net.name))[:LISTED]:
            print(row(net, found))

        if groups:
            print("\n# By group, a buffered net counted with the named net that it buffers")
            print(f"{'group':<10} {'prefixes':<28} {'named':>6} {'buffered':>8} {'ground':>9} "
                  f"{'coupling':>9} {'share%':>6} {'nets>=floor':>11} {'at 50%+':>7}  largest share")
            for group, prefixes in groups:
                members = [nets[name] for name, (owner, _) in found.items() if owner == group]
                named = sum(1 for name, (owner, direct) in found.items() if owner == group and direct)
                group_ground = sum(net.ground for net in members)
                group_coupling = sum(net.coupling for net in members)
                size = group_ground + group_coupling
                above = [net for net in members if net.ground + net.coupling >= args.floor]
                half = sum(1 for net in above if net.share >= 0.5)
                top = max(above, key=lambda net: net.share, default=None)
                print(f"{group:<10} {','.join(prefixes):<28} {named:6d} {len(members) - named:8d} "
                      f"{group_ground:9.1f} {group_coupling:9.1f} "
                      f"{100 * group_coupling / size if size else 0.0:6.1f} {len(above):11d} {half:7d}  "
                      + (f"{top.name} {100 * top.share:.1f}%" if top else "-"))

        if args.net:
            print("\n# Nets asked for")
            print(TITLE)
            for name in args.net:
                if name not in nets:
                    fail(f"net {name} is not in {path}")
                print(row(nets[name], found))
        print()


if __name__ == "__main__":
    main()
