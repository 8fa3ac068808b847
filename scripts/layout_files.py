# ----------------------------------------------------------------------------
# layout_files.py  Readers of flow settings, LEF, DEF and Liberty
# ----------------------------------------------------------------------------

import gzip
import os
import re
import subprocess
from dataclasses import dataclass, field
from pathlib import Path


class InputError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path} is missing")
    opener = gzip.open if path.suffix == ".gz" else open
    try:
        with opener(path, "rt", errors="replace") as stream:
            return stream.read()
    except OSError as error:
        raise InputError(f"{path} cannot be read: {error}")


# ============================================================================
# Flow settings
# ============================================================================
# The settings file is sourced by tclsh itself, so that expressions and
# nested lists read exactly as the flow reads them.
DUMP_SETTINGS = """
if {[catch {source $::env(SETTINGS_FILE)} message]} {
    puts stderr $message
    exit 1
}
if {![array exists cfg]} {
    puts stderr "no cfg array"
    exit 1
}
puts [array get cfg]
exit 0
"""


def tcl_list(text):
    items = []
    position = 0
    length = len(text)
    while True:
        while position < length and text[position].isspace():
            position += 1
        if position >= length:
            return items
        if text[position] == "{":
            depth = 1
            end = position + 1
            while depth:
                if end >= length:
                    raise InputError(f"unbalanced braces in Tcl list: {text[:60]}")
                if text[end] == "\\":
                    end += 1
                elif text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                end += 1
            items.append(text[position + 1:end - 1])
        elif text[position] == '"':
            end = position + 1
            while end < length and text[end] != '"':
                end += 2 if text[end] == "\\" else 1
            items.append(text[position + 1:end])
            end += 1
        else:
            end = position
            while end < length and not text[end].isspace():
                end += 2 if text[end] == "\\" else 1
            items.append(re.sub(r"\\(.)", r"\1", text[position:end]))
        position = end


def read_settings(path, views=None):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path} is missing")
    environment = dict(os.environ, SETTINGS_FILE=str(path))
    if views is not None:
        environment["VIEWS"] = str(views)
    result = subprocess.run(["tclsh"], input=DUMP_SETTINGS, env=environment,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise InputError(f"{path} cannot be sourced: {result.stderr.strip()}")
    flat = tcl_list(result.stdout)
    return Settings(path, dict(zip(flat[0::2], flat[1::2])))


class Settings:
    def __init__(self, path, values):
        self.path = path
        self.values = values

    def text(self, key):
        if key not in self.values:
            raise InputError(f"{self.path}: cfg({key}) is not set")
        return self.values[key]

    def list(self, key):
        return tcl_list(self.text(key))

    def number(self, key):
        try:
            return float(self.text(key))
        except ValueError:
            raise InputError(f"{self.path}: cfg({key}) is not a number: {self.text(key)}")

    def numbers(self, key):
        try:
            return [float(value) for value in self.list(key)]
        except ValueError:
            raise InputError(f"{self.path}: cfg({key}) is not a list of numbers: {self.text(key)}")


# ============================================================================
# LEF
# ============================================================================
@dataclass
class LefPin:
    direction: str = ""
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)


@dataclass
class Macro:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)

    def is_block(self):
        return self.kind.startswith("BLOCK")

    def is_standard_cell(self):
        return self.kind.startswith("CORE") and self.kind not in ("CORE SPACER", "CORE WELLTAP")

    def signal_pins(self, direction):
        return [name for name, pin in self.pins.items()
                if pin.direction == direction and pin.use not in ("POWER", "GROUND")]


def lef_tokens(path):
    text = re.sub(r"#[^\n]*", " ", read_text(path))
    return text.replace(";", " ; ").split()


def find_end(tokens, position, name, path):
    while position < len(tokens) - 1:
        if tokens[position] == "END" and tokens[position + 1] == name:
            return position
        position += 1
    raise InputError(f"{path}: no END {name}")


def coordinates(tokens, position):
    values = []
    while tokens[position] != ";":
        if tokens[position] == "MASK":
            position += 1
        else:
            values.append(float(tokens[position]))
        position += 1
    return values, position


class Library:
    def __init__(self):
        self.macros = {}
        self.sites = {}
        self.routing_layers = []

    def read(self, path):
        tokens = lef_tokens(path)
        position = 0
        while position < len(tokens):
            word = tokens[position]
            if word == "MACRO":
                position = self.read_macro(tokens, position + 1, path)
            elif word in ("LAYER", "SITE"):
                name = tokens[position + 1]
                end = find_end(tokens, position + 2, name, path)
                body = tokens[position + 2:end]
                if word == "LAYER" and "TYPE" in body and body[body.index("TYPE") + 1] == "ROUTING" \
                        and name not in self.routing_layers:
                    self.routing_layers.append(name)
                if word == "SITE" and "SIZE" in body:
                    at = body.index("SIZE")
                    self.sites[name] = (float(body[at + 1]), float(body[at + 3]))
                position = end + 2
            elif word in ("VIA", "VIARULE", "NONDEFAULTRULE"):
                position = find_end(tokens, position + 2, tokens[position + 1], path) + 2
            elif word in ("UNITS", "PROPERTYDEFINITIONS"):
                position = find_end(tokens, position + 1, word, path) + 2
            else:
                position += 1

    def read_macro(self, tokens, position, path):
        macro = Macro(tokens[position])
        position += 1
        while not (tokens[position] == "END" and tokens[position + 1] == macro.name):
            word = tokens[position]
            if word == "CLASS":
                end = tokens.index(";", position)
                macro.kind = " ".join(tokens[position + 1:end])
                position = end
            elif word == "SIZE":
                macro.width = float(tokens[position + 1])
                macro.height = float(tokens[position + 3])
                position += 4
            elif word == "PIN":
                position = self.read_pin(macro, tokens, position + 1, path)
            elif word == "OBS":
                position = tokens.index("END", position)
            position += 1
            if position >= len(tokens) - 1:
                raise InputError(f"{path}: no END {macro.name}")
        self.macros[macro.name] = macro
        return position + 2

    def read_pin(self, macro, tokens, position, path):
        name = tokens[position]
        pin = LefPin()
        position += 1
        while not (tokens[position] == "END" and tokens[position + 1] == name):
            word = tokens[position]
            if word == "DIRECTION":
                pin.direction = tokens[position + 1]
            elif word == "USE":
                pin.use = tokens[position + 1]
            elif word == "PORT":
                layer = None
                position += 1
                while tokens[position] != "END":
                    if tokens[position] == "LAYER":
                        layer = tokens[position + 1]
                    elif tokens[position] in ("RECT", "POLYGON"):
                        values, position = coordinates(tokens, position + 1)
                        xs, ys = values[0::2], values[1::2]
                        pin.shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
                    position += 1
            position += 1
            if position >= len(tokens) - 1:
                raise InputError(f"{path}: no END {name} in {macro.name}")
        macro.pins[name] = pin
        return position + 1

    def macro(self, name):
        if name not in self.macros:
            raise InputError(f"master {name} is in no LEF that was read")
        return self.macros[name]

    def layer_index(self, name):
        if name not in self.routing_layers:
            raise InputError(f"{name} is not a routing layer of the technology LEF")
        return self.routing_layers.index(name)

    def layer_span(self, text):
        low, _, high = text.partition("-")
        return self.layer_index(low), self.layer_index(high or low)


def kit_library(platform, flavours=("L", "R", "SL"), extra=()):
    library = Library()
    lef_dir = Path(platform) / "lef"
    library.read(lef_dir / "asap7_tech_1x_201209.lef")
    for flavour in flavours:
        library.read(lef_dir / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
    for path in extra:
        library.read(path)
    return library


def memory_lefs(memory_list):
    words = read_text(memory_list).split()
    if not words or len(words) % 3:
        raise InputError(f"{memory_list} is not a list of name, LEF and Liberty")
    return words[1::3]


# ============================================================================
# Liberty
# ============================================================================
def kit_registers(platform):
    """Registers of the kit's sequential libraries; clock gates are left out."""
    registers = set()
    clock_gates = set()
    files = sorted((Path(platform) / "lib" / "NLDM").glob("asap7sc7p5t_SEQ_*VT_SS_nldm_*.lib*"))
    if not files:
        raise InputError(f"no sequential Liberty under {platform}/lib/NLDM")
    for path in files:
        text = read_text(path)
        starts = [(match.start(), match.group(1))
                  for match in re.finditer(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            if "clock_gating_integrated_cell" in body:
                clock_gates.add(name)
            elif re.search(r"\b(ff|latch)\s*\(", body):
                registers.add(name)
    return registers, clock_gates


# ============================================================================
# DEF
# ============================================================================
def points(words):
    """Coordinates inside the parentheses of a DEF statement."""
    xs, ys = [], []
    inside = []
    for word in words:
        if word == "(":
            inside = []
        elif word == ")":
            xs.append(int(inside[0]))
            ys.append(int(inside[1]))
        else:
            inside.append(word)
    return xs, ys


ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


def transform(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


@dataclass
class Component:
    name: str
    master: str
    status: str = "UNPLACED"
    x: int = 0
    y: int = 0
    orient: str = "N"


@dataclass
class Port:
    name: str
    net: str = ""
    direction: str = ""
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)


@dataclass
class Blockage:
    kind: str
    rects: list
    soft: bool = False
    density: float = None


@dataclass
class Row:
    site: str
    x: int
    y: int
    count_x: int
    count_y: int
    step_x: int
    step_y: int


class Design:
    def __init__(self, path, with_nets=False):
        self.path = Path(path)
        self.name = ""
        self.dbu = 0
        self.die = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.blockages = []
        self.special_layers = {}
        self.nets = {}
        self.with_nets = with_nets
        self.parse()

    def fail(self, text):
        raise InputError(f"{self.path}: {text}")

    def parse(self):
        lines = [line for line in read_text(self.path).splitlines() if not line.lstrip().startswith("#")]
        tokens = " ".join(lines).replace(";", " ; ").split()
        position = 0
        sections = {"COMPONENTS": self.read_component, "PINS": self.read_port,
                     "BLOCKAGES": self.read_blockage, "SPECIALNETS": self.read_special_net,
                     "NETS": self.read_net}
        try:
            while position < len(tokens):
                word = tokens[position]
                end = tokens.index(";", position) if word != "END" else position + 1
                if word == "DESIGN":
                    self.name = tokens[position + 1]
                elif word == "UNITS":
                    self.dbu = int(tokens[position + 3])
                elif word == "DIEAREA":
                    xs, ys = points(tokens[position + 1:end])
                    self.die = (min(xs), min(ys), max(xs), max(ys))
                elif word == "ROW":
                    self.read_row(tokens[position + 1:end])
                elif word in sections or word in ("VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS",
                                                  "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS", "STYLES"):
                    position = self.read_section(tokens, end + 1, word, sections.get(word))
                    continue
                elif word == "END" and tokens[position + 1:position + 2] == ["DESIGN"]:
                    break
                position = end + 1
        except (ValueError, IndexError) as error:
            self.fail(f"cannot be parsed near token {position} ({error})")
        if not self.dbu or not self.die:
            self.fail("has no UNITS or DIEAREA")

    def read_section(self, tokens, position, name, reader):
        if reader is None or (name == "NETS" and not self.with_nets):
            end = position
            while not (tokens[end] == "END" and tokens[end + 1] == name):
                end += 1
            return end + 2
        while tokens[position] == "-":
            end = tokens.index(";", position)
            reader(tokens[position + 1:end])
            position = end + 1
        if tokens[position:position + 2] != ["END", name]:
            self.fail(f"section {name} does not end where expected")
        return position + 2

    def read_row(self, words):
        count_x = count_y = 1
        step_x = step_y = 0
        if "DO" in words:
            at = words.index("DO")
            count_x, count_y = int(words[at + 1]), int(words[at + 3])
            if "STEP" in words:
                step_x, step_y = int(words[at + 5]), int(words[at + 6])
        self.rows.append(Row(words[1], int(words[2]), int(words[3]), count_x, count_y, step_x, step_y))

    def read_component(self, words):
        component = Component(words[0], words[1])
        for at, word in enumerate(words):
            if word == "+" and words[at + 1] in ("PLACED", "FIXED", "COVER"):
                component.status = words[at + 1]
                component.x, component.y = int(words[at + 3]), int(words[at + 4])
                component.orient = words[at + 6]
        self.components[component.name] = component

    def read_port(self, words):
        port = Port(words[0])
        local = []
        at = 1
        while at < len(words):
            word = words[at]
            following = words[at + 1] if at + 1 < len(words) else ""
            if word == "+" and following == "NET":
                port.net = words[at + 2]
            elif word == "+" and following == "DIRECTION":
                port.direction = words[at + 2]
            elif word == "+" and following == "USE":
                port.use = words[at + 2]
            elif word == "+" and following in ("LAYER", "POLYGON"):
                end = at + 3
                while end < len(words) and words[end] != "+":
                    end += 1
                xs, ys = points(words[at + 3:end])
                local.append((words[at + 2], min(xs), min(ys), max(xs), max(ys)))
                at = end
                continue
            elif word == "+" and following in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[at + 3]), int(words[at + 4]), words[at + 6]
                for layer, x0, y0, x1, y1 in local:
                    corners = [transform(orient, x0, y0), transform(orient, x1, y1)]
                    xs = [point[0] + x for point in corners]
                    ys = [point[1] + y for point in corners]
                    port.shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
                local = []
            at += 1
        self.ports[port.name] = port

    def read_blockage(self, words):
        kind = words[0] if words[0] == "PLACEMENT" else f"LAYER {words[1]}"
        blockage = Blockage(kind, [])
        for at, word in enumerate(words):
            if word == "SOFT":
                blockage.soft = True
            elif word == "PARTIAL":
                blockage.density = float(words[at + 1])
            elif word == "RECT":
                values = [int(words[at + 2]), int(words[at + 3]), int(words[at + 6]), int(words[at + 7])]
                blockage.rects.append((min(values[0], values[2]), min(values[1], values[3]),
                                       max(values[0], values[2]), max(values[1], values[3])))
        self.blockages.append(blockage)

    def read_special_net(self, words):
        layers = self.special_layers.setdefault(words[0], set())
        for at, word in enumerate(words[:-1]):
            if word == "NEW" or (word in ("ROUTED", "FIXED", "COVER", "RECT", "POLYGON") and words[at - 1] == "+"):
                layers.add(words[at + 1])

    def read_net(self, words):
        connections = []
        at = 1
        while at < len(words) and words[at] != "+":
            if words[at] == "(":
                connections.append((words[at + 1], words[at + 2]))
                at = words.index(")", at)
            at += 1
        self.nets[words[0]] = connections

    # Geometry in database units
    def box(self, component, library):
        macro = library.macro(component.master)
        width = round(macro.width * self.dbu)
        height = round(macro.height * self.dbu)
        if component.orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (component.x, component.y, component.x + width, component.y + height)

    def row_boxes(self, library):
        boxes = []
        for row in self.rows:
            if row.site not in library.sites:
                self.fail(f"row site {row.site} is in no LEF that was read")
            site_width, site_height = library.sites[row.site]
            width = round(site_width * self.dbu)
            height = round(site_height * self.dbu)
            boxes.append((row.x, row.y,
                          row.x + (row.count_x - 1) * row.step_x + width,
                          row.y + (row.count_y - 1) * row.step_y + height))
        return boxes


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def grow(box, x, y):
    return (box[0] - x, box[1] - y, box[2] + x, box[3] + y)
