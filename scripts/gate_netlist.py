"""Reader for flat gate-level netlists and the ASAP7 cell models."""

import gzip
import re
from dataclasses import dataclass, field
from pathlib import Path

KIT_MODEL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
)
KIT_PHYSICAL_FILE = "empty.v"
FLAVOUR_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")

TOKEN = re.compile(
    r"""(?P<escaped>\\\S+)
      | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
      | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
      | (?P<symbol>[()\[\]{}:;,.=])
      | (?P<unknown>\S)""",
    re.VERBOSE,
)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    name: str
    master: str
    pins: dict = field(default_factory=dict)
    start: int = 0
    end: int = 0


@dataclass
class Netlist:
    path: Path
    text: str
    module: str = ""
    ports: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: dict = field(default_factory=dict)
    assigns: list = field(default_factory=list)

    def port_bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def strip_comments(text):
    # Blank comments out character for character so that offsets stay valid.
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))

    return re.sub(r"//[^\n]*|/\*.*?\*/", blank, text, flags=re.DOTALL)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "unknown":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"line {line}: cannot read '{text[match.start():match.start() + 40]}'")
        if kind == "escaped":
            value = value[1:]
            if not SIMPLE_NAME.match(value):
                value = "\\" + value
            kind = "name"
        yield kind, value, match.start(), match.end()


class Parser:
    def __init__(self, netlist):
        self.netlist = netlist
        self.stream = tokens(strip_comments(netlist.text))
        self.current = None
        self.advance()

    def advance(self):
        self.current = next(self.stream, None)

    def peek(self):
        return self.current[1] if self.current else None

    def take(self, expected=None):
        if self.current is None:
            raise NetlistError("unexpected end of the netlist")
        kind, value, start, end = self.current
        if expected is not None and value != expected:
            line = self.netlist.text.count("\n", 0, start) + 1
            raise NetlistError(f"line {line}: expected '{expected}', found '{value}'")
        self.advance()
        return kind, value, start, end

    def number(self):
        kind, value, _, _ = self.take()
        if kind != "number" or "'" in value:
            raise NetlistError(f"expected an index, found '{value}'")
        return int(value)

    def parse(self):
        self.take("module")
        self.netlist.module = self.take()[1]
        self.skip_to(";")
        while self.peek() != "endmodule":
            word = self.peek()
            if word is None:
                raise NetlistError("no endmodule")
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.assignment()
            else:
                self.instance()
        self.take("endmodule")
        if self.current is not None:
            raise NetlistError("more than one module in the netlist")

    def skip_to(self, symbol):
        while self.take()[1] != symbol:
            pass

    def declaration(self):
        direction = self.take()[1]
        bounds = None
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.take()[1]
            if bounds:
                self.netlist.ranges[name] = bounds
            if direction != "wire":
                self.netlist.ports[name] = direction
            if self.take()[1] == ";":
                return

    def bits(self):
        """One connection expression as a list of bit nets, most significant first."""
        if self.peek() == "{":
            self.take("{")
            result = []
            while True:
                result.extend(self.bits())
                if self.take()[1] == "}":
                    return result
        kind, value, _, _ = self.take()
        if kind == "number":
            return [value]
        if self.peek() != "[":
            return self.netlist.port_bits(value)
        self.take("[")
        high = self.number()
        if self.peek() == ":":
            self.take(":")
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        self.take("]")
        return [f"{value}[{high}]"]

    def assignment(self):
        self.take("assign")
        target = self.bits()
        self.take("=")
        source = self.bits()
        self.take(";")
        if len(target) != len(source):
            raise NetlistError(f"assign to {target[0]} has unequal widths")
        self.netlist.assigns.extend(zip(target, source))

    def instance(self):
        _, master, start, _ = self.take()
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.bits()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        end = self.take(";")[3]
        if name in self.netlist.instances:
            raise NetlistError(f"instance {name} appears twice")
        self.netlist.instances[name] = Instance(name, master, pins, start, end)


def net_text(net):
    return f"{net} " if net.startswith("\\") else net


def instance_text(instance):
    """The statement of a standard-cell instance, one net per pin."""
    pins = []
    for pin, bits in instance.pins.items():
        if len(bits) > 1:
            raise NetlistError(f"{instance.name}: pin {pin} is a bus")
        pins.append(f".{pin}({net_text(bits[0]) if bits else ''})")
    return f"{instance.master} {net_text(instance.name)} ({', '.join(pins)});"


def replace_instances(netlist, replacements):
    """The netlist text with the statements of some instances replaced."""
    pieces = []
    position = 0
    for instance in sorted((netlist.instances[name] for name in replacements), key=lambda item: item.start):
        pieces.append(netlist.text[position:instance.start])
        pieces.append(replacements[instance.name])
        position = instance.end
    pieces.append(netlist.text[position:])
    return "".join(pieces)


def read_netlist(path):
    path = Path(path)
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        netlist = Netlist(path, handle.read())
    Parser(netlist).parse()
    return netlist


def kit_name(master):
    """The kit's RVT model name for a flavoured master, or None for another cell."""
    if not FLAVOUR_SUFFIX.search(master):
        return None
    return FLAVOUR_SUFFIX.sub("_ASAP7_75t_R", master)


MODULE = re.compile(r"^module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^endmodule", re.MULTILINE | re.DOTALL)
PORTLESS_MODULE = re.compile(r"^module\s+(\w+)\s*;", re.MULTILINE)
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive", re.MULTILINE | re.DOTALL)
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([^;]*);", re.MULTILINE)


@dataclass
class CellModel:
    name: str
    text: str
    directions: dict


class CellLibrary:
    """Cell models by name: the kit's RVT files, its physical-only cells and
    any further model files (the project's macro models)."""

    def __init__(self, kit_dir, extra_files=()):
        self.models = {}
        self.primitives = {}
        self.physical = set()
        kit_dir = Path(kit_dir)
        for name in KIT_MODEL_FILES:
            self.load(kit_dir / name)
        for match in PORTLESS_MODULE.finditer((kit_dir / KIT_PHYSICAL_FILE).read_text()):
            self.physical.add(match.group(1))
        for path in extra_files:
            self.load(Path(path))

    def load(self, path):
        if not path.is_file():
            raise NetlistError(f"no model file {path}")
        text = path.read_text()
        for match in PRIMITIVE.finditer(text):
            self.primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            directions = {}
            for declaration in PORT_DECLARATION.finditer(match.group(3)):
                for pin in declaration.group(2).split(","):
                    directions[pin.strip()] = declaration.group(1)
            self.models[match.group(1)] = CellModel(match.group(1), match.group(0), directions)

    def model(self, master):
        if master in self.models:
            return self.models[master]
        base = kit_name(master)
        if base in self.models:
            return self.models[base]
        return None

    def is_physical(self, master):
        base = kit_name(master)
        return base in self.physical if base else False

    def outputs(self, master):
        model = self.model(master)
        if model is None:
            raise NetlistError(f"no model for cell {master}")
        return {pin for pin, direction in model.directions.items() if direction == "output"}


class Connectivity:
    """Drivers and loads of every bit net, with assigns resolved to one name."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.alias = {}
        for target, source in netlist.assigns:
            self.alias[target] = source
        self.driver = {}
        self.loads = {}
        for instance in netlist.instances.values():
            if library.is_physical(instance.master) and not instance.pins:
                continue
            outputs = library.outputs(instance.master)
            for pin, bits in instance.pins.items():
                for position, bit in enumerate(bits):
                    net = self.resolve(bit)
                    terminal = (instance.name, pin, len(bits) - 1 - position)
                    if pin in outputs:
                        if net in self.driver:
                            raise NetlistError(f"net {net} has two drivers")
                        self.driver[net] = terminal
                    else:
                        self.loads.setdefault(net, []).append(terminal)
        self.port_of = {}
        for name, direction in netlist.ports.items():
            for bit in netlist.port_bits(name):
                net = self.resolve(bit)
                self.port_of.setdefault(net, []).append((bit, direction))

    def resolve(self, net):
        seen = set()
        while net in self.alias:
            if net in seen:
                raise NetlistError(f"assign loop through {net}")
            seen.add(net)
            net = self.alias[net]
        return net

    def output_ports(self, net):
        return [bit for bit, direction in self.port_of.get(net, []) if direction == "output"]

    def is_input_port(self, net):
        return any(direction == "input" for _, direction in self.port_of.get(net, []))
