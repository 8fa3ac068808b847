#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_diff.py  Netlist edits of a functional ECO
# ----------------------------------------------------------------------------
"""Compare the released and the patched synthesized netlists and write the
edits that turn the released layout's netlist into the patched logic.

Registers, clock gates, tie cells, macros and ports are the boundaries of
the logic. Each net of both synthesized netlists gets a structural
signature: the boundary that drives it, or the function of its driving
cell over the signatures of that cell's inputs, with buffers passed
through. An input pin of a boundary cell, or an output port, whose
signature differs between the two netlists is a changed endpoint, and a
boundary cell that only the patched netlist holds is new.

Each changed endpoint is connected to its new fan-in cone. A net of the
cone whose signature the released netlist also has is taken from the
layout, at the pin of the cell that drives it there. The rest of the cone
is copied from the patched netlist. A new cell's input whose signature is
that of the same pin of its sibling (the cell whose name the --sibling
substitution gives) takes the sibling's net in the layout, so that new
registers share their sibling's clock, scan enable and data wiring.

The edits are written one a line:

    cell NAME MASTER            a new instance
    net NAME                    a new net
    connect INSTANCE PIN NET    a pin of a new or changed instance
    port NAME NET               an output port driven anew
    register NAME SIBLING       a new register and its sibling

Names are those of the layout's database. The run fails when an endpoint
of the released netlist has no counterpart in the layout, and when a
removed boundary cell would be left in the layout.
"""

import argparse
import gzip
import hashlib
import re
import sys

BOUNDARY = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|TIE|fake|smj_lane)")
BUFFER = re.compile(r"^(BUF|HB\d)")
DRIVE = re.compile(r"x(p)?\d+(p\d+)?f?$")


# ============================================================================
# Liberty pin directions
# ============================================================================
def read_directions(paths, functions):
    """Output pins of every cell in the Liberty files, by cell name, and
    the function of each output pin that has one."""
    outputs = {}
    cell = None
    pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    outputs.setdefault(cell, set())
                    continue
                found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if found and cell and pin and found.group(1) == "output":
                    outputs[cell].add(pin)
                    outputs[cell].add(pin.split("[")[0])
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin:
                    functions[(cell, pin)] = compile_function(found.group(1))
    if not outputs:
        sys.exit("eco_diff: no cell in the Liberty files")
    return outputs


def compile_function(text):
    """A Liberty function of sums of products as a Python expression."""
    if not re.fullmatch(r"[\sA-Za-z0-9_!*+()]*", text):
        sys.exit(f"eco_diff: function {text} is not a sum of products")
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(expression, text, "eval")


# ============================================================================
# Netlist
# ============================================================================
class Netlist:
    def __init__(self, path, outputs):
        self.path = path
        self.inputs = set()
        self.outputs_ports = set()
        self.cells = {}
        self.driver = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "wire", "inout"):
                self.declare(words[0], words[1])
                continue
            self.instance(statement, outputs)

    @staticmethod
    def statements(body):
        """Split on ';' outside escaped names."""
        current = []
        index = 0
        while index < len(body):
            char = body[index]
            if char == "\\":
                end = index
                while end < len(body) and not body[end].isspace():
                    end += 1
                current.append(body[index:end])
                index = end
                continue
            if char == ";":
                yield "".join(current).strip()
                current = []
            else:
                current.append(char)
            index += 1

    def declare(self, kind, rest):
        found = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)$", rest, re.S)
        names = found.group(3) if found else rest
        bits = None
        if found:
            high, low = int(found.group(1)), int(found.group(2))
            bits = range(min(high, low), max(high, low) + 1)
        for name in names.replace(",", " ").split():
            full = [name] if bits is None else [f"{name}[{bit}]" for bit in bits]
            if kind == "input":
                self.inputs.update(full)
            elif kind == "output":
                self.outputs_ports.update(full)

    def instance(self, statement, outputs):
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            sys.exit(f"eco_diff: unparsed statement in {self.path}: {statement[:120]}")
        master, name, pins = found.groups()
        connections = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)", pins):
            value = value.strip()
            if value.startswith("{"):
                bits = [bit.strip() for bit in value.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            elif value:
                connections[pin] = value
        if master not in outputs and not connections:
            return
        if master not in outputs:
            sys.exit(f"eco_diff: {master} of {name} is in no Liberty file")
        self.cells[name] = (master, connections)
        for pin, net in connections.items():
            if is_output(outputs, master, pin):
                self.driver[net] = (name, pin)


def is_output(outputs, master, pin):
    return pin in outputs[master] or pin.split("[")[0] in outputs[master]


def kind_of(master):
    base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
    return DRIVE.sub("", base)


# ============================================================================
# Signatures
# ============================================================================
class Signatures:
    """Structural signatures as small integers, shared by both netlists."""

    def __init__(self):
        self.table = {}

    def intern(self, key):
        if key not in self.table:
            self.table[key] = len(self.table)
        return self.table[key]

    def of_netlist(self, netlist, outputs):
        memo = {}

        def net_signature(net):
            stack = [net]
            while stack:
                top = stack[-1]
                if top in memo:
                    stack.pop()
                    continue
                if top in netlist.inputs:
                    memo[top] = self.intern(("port", top))
                    stack.pop()
                    continue
                if top not in netlist.driver:
                    memo[top] = self.intern(("open", top))
                    stack.pop()
                    continue
                name, pin = netlist.driver[top]
                master, connections = netlist.cells[name]
                if BOUNDARY.match(master):
                    if master.startswith("TIE"):
                        memo[top] = self.intern(("tie", kind_of(master)))
                    else:
                        memo[top] = self.intern(("boundary", name, pin))
                    stack.pop()
                    continue
                ins = sorted(p for p in connections if not is_output(outputs, master, p))
                pending = [connections[p] for p in ins if connections[p] not in memo]
                if pending:
                    stack.extend(pending)
                    continue
                if BUFFER.match(kind_of(master)) and len(ins) == 1:
                    memo[top] = memo[connections[ins[0]]]
                else:
                    memo[top] = self.intern((kind_of(master), pin, tuple(memo[connections[p]] for p in ins)))
                stack.pop()
            return memo[net]

        return net_signature


# ============================================================================
# Values on random patterns
# ============================================================================
# Both netlists are simulated on the same random words at their boundaries.
# Nets whose words are equal are taken as equal where the words are far
# from constant, and the proof of the final netlist settles them.
RUN = 1024
RUN_MASK = (1 << RUN) - 1
WIDTH = 3 * RUN
MASK = (1 << WIDTH) - 1
MIXED = 48


def random_word(key):
    """Three runs side by side: ones at a chance of 1/2, 7/8 and 1/8, so
    that wide AND and OR terms also see both values."""
    words = []
    for run in range(3):
        parts = []
        for draw in range(3 if run else 1):
            digest = b""
            counter = 0
            while len(digest) * 8 < RUN:
                digest += hashlib.sha256(f"{key}/{run}/{draw}/{counter}".encode()).digest()
                counter += 1
            parts.append(int.from_bytes(digest, "little") & RUN_MASK)
        if run == 0:
            word = parts[0]
        elif run == 1:
            word = parts[0] | parts[1] | parts[2]
        else:
            word = parts[0] & parts[1] & parts[2]
        words.append(word)
    return words[0] | (words[1] << RUN) | (words[2] << (2 * RUN))


def mixed(word):
    """True where one run at least sees each value often enough."""
    for run in range(3):
        ones = bin((word >> (run * RUN)) & RUN_MASK).count("1")
        if MIXED <= ones <= RUN - MIXED:
            return True
    return False


def simulate(netlist, outputs, functions):
    values = {}
    for net in netlist.inputs:
        values[net] = random_word(("port", net))
    order = []
    for net in netlist.driver:
        if net in values:
            continue
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            if top not in netlist.driver:
                values[top] = random_word(("open", top))
                stack.pop()
                continue
            name, pin = netlist.driver[top]
            master, connections = netlist.cells[name]
            if BOUNDARY.match(master):
                if master.startswith("TIEHI"):
                    values[top] = MASK
                elif master.startswith("TIELO"):
                    values[top] = 0
                else:
                    values[top] = random_word(("boundary", name, pin))
                stack.pop()
                continue
            ins = [p for p in connections if not is_output(outputs, master, p)]
            pending = [connections[p] for p in ins if connections[p] not in values]
            if pending:
                stack.extend(pending)
                continue
            if (master, pin) not in functions:
                sys.exit(f"eco_diff: {master} has no function on {pin}")
            scope = {p: values[connections[p]] for p in ins}
            values[top] = eval(functions[(master, pin)], {"__builtins__": {}}, scope) & MASK
            stack.pop()
        order.append(net)
    return values


def touched_nets(netlist, outputs, scopes):
    """Nets whose fan-in cone holds a boundary cell of a patched scope."""
    touched = {}
    for net in netlist.inputs:
        touched[net] = False
    for net in netlist.driver:
        stack = [net]
        while stack:
            top = stack[-1]
            if top in touched:
                stack.pop()
                continue
            if top not in netlist.driver:
                touched[top] = False
                stack.pop()
                continue
            name, pin = netlist.driver[top]
            master, connections = netlist.cells[name]
            if BOUNDARY.match(master):
                touched[top] = any(scope.search(name.lstrip("\\")) for scope in scopes)
                stack.pop()
                continue
            ins = [connections[p] for p in connections if not is_output(outputs, master, p)]
            pending = [other for other in ins if other not in touched]
            if pending:
                stack.extend(pending)
                continue
            touched[top] = any(touched[other] for other in ins)
            stack.pop()
    return touched


def rename_registers(released, patched, layout):
    """Give a released register the name of its patched counterpart.

    Synthesis names a register after its RTL name and the kind of its
    reset and enable, so a register whose enable moved into or out of its
    logic is renamed. A released boundary cell that the patched netlist
    lacks is matched by the name before that suffix.
    """
    def base(name):
        return name.split("$")[0]

    gone = [name for name, (master, _) in released.cells.items()
            if BOUNDARY.match(master) and name not in patched.cells]
    fresh = {}
    for name, (master, _) in patched.cells.items():
        if BOUNDARY.match(master) and name not in released.cells:
            fresh.setdefault(base(name), []).append(name)
    pairs = []
    for name in sorted(gone):
        match = fresh.get(base(name), [])
        if len(match) != 1 or name.startswith("_") or base(name) == name:
            continue
        pairs.append((name, match[0]))
    for old, new in pairs:
        for netlist in (released, layout):
            if old in netlist.cells:
                netlist.cells[new] = netlist.cells.pop(old)
                for net, (driver, pin) in list(netlist.driver.items()):
                    if driver == old:
                        netlist.driver[net] = (new, pin)
    return pairs


def layout_name(name):
    """Database name of a Verilog name."""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


# ============================================================================
# Edits
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="released synthesized netlist")
    parser.add_argument("--patched", required=True, help="patched synthesized netlist")
    parser.add_argument("--layout", required=True, help="released layout netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--scope", action="append", default=[], metavar="PATTERN",
                        help="instances that the patch changes, as a pattern of their names")
    parser.add_argument("--sibling", nargs=2, action="append", default=[], metavar=("PATTERN", "REPLACEMENT"))
    parser.add_argument("--twin", nargs=2, action="append", default=[], metavar=("PLAIN", "SCAN"),
                        help="scan twin of a register master, by kind")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    functions = {}
    outputs = read_directions(args.lib, functions)
    released = Netlist(args.released, outputs)
    patched = Netlist(args.patched, outputs)
    layout = Netlist(args.layout, outputs)
    signatures = Signatures()
    renamed = rename_registers(released, patched, layout)
    old_signature = signatures.of_netlist(released, outputs)
    new_signature = signatures.of_netlist(patched, outputs)
    old_values = simulate(released, outputs, functions)
    new_values = simulate(patched, outputs, functions)
    twins = dict(args.twin)

    # Random words can miss a change that needs a rare state, such as a
    # request of five beats. Nets that the patched scopes reach are equal
    # only in form, and words stand only for the rest.
    scopes = [re.compile(pattern) for pattern in args.scope]
    old_touched = touched_nets(released, outputs, scopes)
    new_touched = touched_nets(patched, outputs, scopes)

    def by_value(new_net):
        return mixed(new_values[new_net]) and not new_touched[new_net]

    def same(old_net, new_net):
        if old_signature(old_net) == new_signature(new_net):
            return True
        return old_values[old_net] == new_values[new_net] and by_value(new_net) and not old_touched[old_net]

    # Released nets by signature and by value, for reuse where the layout
    # has their driver
    released_by_signature = {}
    released_by_value = {}
    for net in list(released.driver) + sorted(released.inputs):
        released_by_signature.setdefault(old_signature(net), []).append(net)
        if mixed(old_values[net]) and not old_touched[net]:
            released_by_value.setdefault(old_values[net], []).append(net)

    # The layout's netlist is simulated too, since layout repair may have
    # rebuilt logic behind a released cell's name. A released net is taken
    # only where the layout's net at its driver carries the same words.
    layout_values = simulate(layout, outputs, functions)
    layout_by_value = {}
    for net in sorted(layout.driver):
        if mixed(layout_values[net]):
            layout_by_value.setdefault(layout_values[net], net)

    def layout_net(net):
        value = new_values[net]
        candidates = released_by_signature.get(new_signature(net), [])
        if by_value(net):
            candidates = candidates + released_by_value.get(value, [])
        for candidate in candidates:
            if candidate in released.inputs:
                found = candidate
            else:
                name, pin = released.driver[candidate]
                if name not in layout.cells or pin not in layout.cells[name][1]:
                    continue
                found = layout.cells[name][1][pin]
            if layout_values.get(found) == value:
                return layout_name(found)
        if by_value(net) and value in layout_by_value:
            return layout_name(layout_by_value[value])
        return None

    # Endpoints of both netlists
    def endpoints(netlist):
        result = {}
        for name, (master, connections) in netlist.cells.items():
            if not BOUNDARY.match(master) or master.startswith("TIE"):
                continue
            for pin, net in connections.items():
                if not is_output(outputs, master, pin):
                    result[(name, pin)] = net
        for port in netlist.outputs_ports:
            if port.startswith("scan_out"):
                continue
            result[("port", port)] = port
        return result

    old_endpoints = endpoints(released)
    new_endpoints = endpoints(patched)

    removed = sorted({name for name, _ in old_endpoints if name != "port" and name not in patched.cells})
    if removed:
        sys.exit(f"eco_diff: {len(removed)} boundary cells removed by the patch, first {removed[:5]}")

    new_cells = sorted({name for name, _ in new_endpoints if name != "port" and name not in released.cells})
    changed = sorted(key for key, value in new_endpoints.items()
                     if key[0] in released.cells or key[0] == "port"
                     if key not in old_endpoints or not same(old_endpoints[key], value))

    lines = [f"rename {layout_name(old)} {layout_name(new)}" for old, new in renamed]
    created = {}
    counter = [0]

    def sibling_of(name):
        for pattern, replacement in args.sibling:
            other = re.sub(pattern, replacement, name)
            if other != name and other in patched.cells and other in layout.cells:
                return other
        return None

    # New boundary cells first, so that cones can read their outputs
    for name in new_cells:
        master, connections = patched.cells[name]
        plain, flavor = re.match(r"^(.*?)(_ASAP7_75t_[A-Z]+)$", master).groups()
        master_out = twins[plain] + flavor if plain in twins else master
        lines.append(f"cell {layout_name(name)} {master_out}")
        sibling = sibling_of(name)
        lines.append(f"register {layout_name(name)} {layout_name(sibling) if sibling else '-'}")
        for pin, net in connections.items():
            if is_output(outputs, master, pin):
                net_name = f"eco_net_{counter[0]}"
                counter[0] += 1
                created[net] = net_name
                lines.append(f"net {net_name}")
                lines.append(f"connect {layout_name(name)} {pin} {net_name}")

    def build(net, sibling_net=None):
        """Layout net that carries the patched netlist's net."""
        if net in created:
            return created[net]
        if sibling_net is not None:
            return sibling_net
        found = layout_net(net)
        if found is not None:
            created[net] = found
            return found
        if net not in patched.driver:
            sys.exit(f"eco_diff: {net} of the patched netlist has no driver and no released match")
        name, pin = patched.driver[net]
        master, connections = patched.cells[name]
        if BOUNDARY.match(master) and not master.startswith("TIE"):
            sys.exit(f"eco_diff: boundary {name} has no layout net")
        cell = "eco_" + layout_name(name).lstrip("_").replace("$", "_")
        lines.append(f"cell {cell} {master}")
        for other, value in sorted(connections.items()):
            if is_output(outputs, master, other):
                net_name = f"eco_net_{counter[0]}"
                counter[0] += 1
                created[value] = net_name
                lines.append(f"net {net_name}")
                lines.append(f"connect {cell} {other} {net_name}")
        for other, value in sorted(connections.items()):
            if not is_output(outputs, master, other):
                lines.append(f"connect {cell} {other} {build(value)}")
        net_name = created[net]
        return net_name

    # Inputs of new boundary cells
    for name in new_cells:
        master, connections = patched.cells[name]
        sibling = sibling_of(name)
        for pin, net in sorted(connections.items()):
            if is_output(outputs, master, pin):
                continue
            sibling_net = None
            if sibling:
                other_net = patched.cells[sibling][1].get(pin)
                if other_net is not None and new_signature(other_net) == new_signature(net):
                    sibling_net = layout_name(layout.cells[sibling][1][pin])
            lines.append(f"connect {layout_name(name)} {pin} {build(net, sibling_net)}")

    # Changed endpoints of released cells and ports
    for name, pin in changed:
        if name == "port":
            lines.append(f"port {pin} {build(pin)}")
            continue
        if name not in layout.cells:
            sys.exit(f"eco_diff: {name} is not in the layout")
        net = patched.cells[name][1][pin]
        lines.append(f"connect {layout_name(name)} {pin} {build(net)}")

    with open(args.out, "w") as out:
        out.write(f"# Edits from {args.released} to {args.patched} on {args.layout}, by scripts/eco_diff.py\n")
        out.write("\n".join(lines) + "\n")

    copied = sum(1 for line in lines if line.startswith("cell eco_"))
    print(f"eco_diff: {len(new_cells)} new boundary cells, {len(changed)} changed endpoints, "
          f"{copied} cells copied from the patched netlist")
    by_module = {}
    for name, pin in changed:
        module = re.sub(r"\[\d+\]", "", name.split("$")[0]).rsplit(".", 1)[0] if name != "port" else "port"
        by_module[module] = by_module.get(module, 0) + 1
    for module, count in sorted(by_module.items(), key=lambda item: -item[1])[:20]:
        print(f"eco_diff: changed {count:5d}  {module}")


if __name__ == "__main__":
    main()
