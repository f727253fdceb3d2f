#!/usr/bin/env python3
"""Zero-delay Verilog models, from Liberty, for the cells of a gate-level netlist."""

import argparse
import gzip
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.)", re.MULTILINE)
NETLIST_KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.MULTILINE)
CELL_START = re.compile(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{")
LIBERTY_TOKEN = re.compile(r'\s*(?:/\*.*?\*/\s*)*("(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+)', re.DOTALL)
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&|+^()])")
SUPPORTED_GATES = {"latch_posedge", "latch_posedge_precontrol"}


class ModelError(Exception):
    pass


@dataclass
class Group:
    kind: str
    args: list
    attributes: dict = field(default_factory=dict)
    groups: list = field(default_factory=list)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# Liberty groups
def parse_group(tokens, position):
    kind = tokens[position]
    if tokens[position + 1] != "(":
        raise ModelError(f"expected '(' after {kind}")
    position += 2
    args = []
    while tokens[position] != ")":
        if tokens[position] != ",":
            args.append(tokens[position].strip('"'))
        position += 1
    if tokens[position + 1] != "{":
        raise ModelError(f"expected '{{' after {kind} ({', '.join(args)})")
    group = Group(kind, args)
    position += 2
    while tokens[position] != "}":
        name = tokens[position]
        follower = tokens[position + 1]
        if follower == ":":
            group.attributes[name] = tokens[position + 2].strip('"')
            position += 3
            if tokens[position] == ";":
                position += 1
        elif follower == "(":
            close = tokens.index(")", position)
            if tokens[close + 1] == "{":
                child, position = parse_group(tokens, position)
                group.groups.append(child)
            else:
                position = close + 1
                if tokens[position] == ";":
                    position += 1
        else:
            raise ModelError(f"unexpected '{follower}' after {name} in {kind}")
    return group, position + 1


def read_liberty_cells(path, wanted):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read().replace("\\\n", " ")
    cells = {}
    for match in CELL_START.finditer(text):
        name = match.group(1)
        if name not in wanted:
            continue
        depth = 0
        for end in range(match.end() - 1, len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
        else:
            raise ModelError(f"{path}: cell {name} is not closed")
        tokens = LIBERTY_TOKEN.findall(text[match.start():end + 1])
        cells[name], _ = parse_group(tokens, 0)
    return cells


# Boolean functions
class FunctionParser:
    def __init__(self, text, names):
        self.text = text
        self.names = names
        self.tokens = FUNCTION_TOKEN.findall(text)
        if "".join(self.tokens) != re.sub(r"\s+", "", text):
            raise ModelError(f"function '{text}' has characters we cannot read")
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        expression = self.parse_or()
        if self.peek() is not None:
            raise ModelError(f"function '{self.text}': unexpected '{self.peek()}'")
        return expression

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    # Liberty has XOR bind tighter than AND, and a space between operands is AND
    def parse_and(self):
        factors = [self.parse_xor()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.parse_xor())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def parse_xor(self):
        operands = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            operands.append(self.parse_unary())
        return operands[0] if len(operands) == 1 else "(" + " ^ ".join(operands) + ")"

    def parse_unary(self):
        token = self.take()
        if token == "!":
            operand = "~" + self.parse_unary()
        elif token == "(":
            operand = self.parse_or()
            if self.take() != ")":
                raise ModelError(f"function '{self.text}': missing ')'")
        elif token in ("0", "1"):
            operand = "1'b" + token
        elif token in self.names:
            operand = token
        else:
            raise ModelError(f"function '{self.text}': unknown name '{token}'")
        while self.peek() == "'":
            self.take()
            operand = "~" + operand
        return operand


def expression(text, names):
    return FunctionParser(text, names).parse()


# Models
def pins_of(cell):
    pins = {}
    for pin in cell.children("pin"):
        direction = pin.attributes.get("direction")
        for name in pin.args:
            pins[name] = (direction, pin)
    if cell.children("bus") or cell.children("bundle"):
        raise ModelError("bus and bundle pins are not modelled")
    return pins


def clock_edge(text, names):
    match = re.fullmatch(r"\s*(!?)\s*([A-Za-z_][A-Za-z0-9_]*)\s*", text)
    if not match or match.group(2) not in names:
        raise ModelError(f"clocked_on '{text}' is not a single pin")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


def storage_lines(cell, inputs, functions):
    states = set()
    lines = []
    for storage in cell.children("ff") + cell.children("latch"):
        for key in ("clear", "preset", "clear_preset_var1", "clear_preset_var2"):
            if key in storage.attributes:
                raise ModelError(f"{storage.kind} with {key} is not modelled")
        state, complement = storage.args
        states.update((state, complement))
        lines.append(f"  reg {state};")
        if any(re.search(rf"\b{complement}\b", function) for function in functions):
            lines.append(f"  wire {complement} = ~{state};")
        if storage.kind == "ff":
            edge = clock_edge(storage.attributes["clocked_on"], inputs)
            next_state = expression(storage.attributes["next_state"], inputs)
            lines.append(f"  always @({edge})")
            lines.append(f"    {state} <= {next_state};")
        else:
            enable = expression(storage.attributes["enable"], inputs)
            data = expression(storage.attributes["data_in"], inputs)
            lines.append("  always_latch")
            lines.append(f"    if ({enable})")
            lines.append(f"      {state} = {data};")
    return states, lines


def clock_gate_lines(cell, pins):
    style = cell.attributes["clock_gating_integrated_cell"]
    if style not in SUPPORTED_GATES:
        raise ModelError(f"clock gate style {style} is not modelled")
    roles = {}
    for name, (_, pin) in pins.items():
        for role in ("clock", "enable", "test", "out"):
            if pin.attributes.get(f"clock_gate_{role}_pin") == "true":
                roles[role] = name
    if not {"clock", "enable", "out"} <= roles.keys() or ("test" in roles) != style.endswith("precontrol"):
        raise ModelError(f"clock gate pins not found: {roles}")
    enable = roles["enable"] + (f" | {roles['test']}" if "test" in roles else "")

    # The enable is latched while the clock is low, as in the cell.
    return [
        "  reg enable_latch;",
        "  always_latch",
        f"    if (!{roles['clock']})",
        f"      enable_latch = {enable};",
        f"  assign {roles['out']} = {roles['clock']} & enable_latch;",
    ]


def cell_model(name, cell):
    pins = pins_of(cell)
    inputs = {pin for pin, (direction, _) in pins.items() if direction == "input"}
    outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
    unknown = [pin for pin, (direction, _) in pins.items() if direction not in ("input", "output", "internal")]
    if unknown:
        raise ModelError(f"pins {unknown} have a direction we do not model")
    ports = sorted(inputs) + outputs
    lines = [f"module {name} ({', '.join(ports)});"]
    lines.extend(f"  input {pin};" for pin in sorted(inputs))
    lines.extend(f"  output {pin};" for pin in outputs)

    if "clock_gating_integrated_cell" in cell.attributes:
        lines.extend(clock_gate_lines(cell, pins))
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    if cell.children("statetable"):
        raise ModelError("statetable outside a clock gate is not modelled")
    functions = {}
    for pin in outputs:
        attributes = pins[pin][1].attributes
        if "three_state" in attributes:
            raise ModelError(f"three-state output {pin} is not modelled")
        if "function" not in attributes:
            raise ModelError(f"output {pin} has no function")
        functions[pin] = attributes["function"]
    states, storage = storage_lines(cell, inputs, functions.values())
    lines.extend(storage)
    for pin, function in functions.items():
        lines.append(f"  assign {pin} = {expression(function, inputs | states)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Netlist
def netlist_cells(path):
    text = Path(path).read_text()
    defined = set(MODULE.findall(text))
    cells = {}
    for match in INSTANCE.finditer(text):
        master = match.group(1)
        if master in NETLIST_KEYWORDS or master in defined:
            continue
        connected = match.group(3) != ")"
        cells[master] = cells.get(master, False) or connected
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro", nargs="*", default=[], help="Verilog files that model the macros")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    macros = set()
    for path in args.macro:
        macros.update(MODULE.findall(Path(path).read_text()))
    cells = netlist_cells(args.netlist)
    wanted = {name for name in cells if name not in macros}
    if not wanted:
        sys.exit(f"liberty_cells: no cell instances found in {args.netlist}")

    found = {}
    for path in args.liberty:
        for name, cell in read_liberty_cells(path, wanted).items():
            found.setdefault(name, cell)

    # Cells without Liberty are taken as physical only if no instance connects a pin.
    models = [f"// Zero-delay models of the cells of {Path(args.netlist).name}\n"]
    errors = []
    for name in sorted(wanted):
        if name not in found:
            if cells[name]:
                errors.append(f"{name}: no Liberty view, and an instance connects pins")
            else:
                models.append(f"module {name};\nendmodule\n")
            continue
        try:
            models.append(cell_model(name, found[name]))
        except (ModelError, KeyError, IndexError, ValueError) as problem:
            errors.append(f"{name}: {problem}")
    if errors:
        sys.exit("liberty_cells: " + "\n liberty_cells: ".join(errors))

    Path(args.output).write_text("\n".join(models))
    print(f"liberty_cells: {len(wanted)} cell types, {len(found)} from Liberty, {len(wanted) - len(found)} physical only")


if __name__ == "__main__":
    main()
