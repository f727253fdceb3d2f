"""Pins of every hand-off view against each other and the interface specification,
corner order of the Liberty models, and the late and early models' port timing
against the block's STA at every corner."""

import argparse
import re
import sys
import tkinter
from pathlib import Path

GROUP = re.compile(r"\s*(\w+)\s*\((.*)\)\s*\{\s*$")
COMPLEX = re.compile(r"\s*(\w+)\s*\((.*)\)\s*;\s*$")
SIMPLE = re.compile(r"\s*(\w+)\s*:\s*(.*?)\s*;?\s*$")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
DELAY_TABLES = ("cell_rise", "cell_fall")
DELAY_TYPES = ("rising_edge", "falling_edge", "combinational", "min_clock_tree_path", "max_clock_tree_path")
DIRECTIONS = {"in": "input", "out": "output", "input": "input", "output": "output"}
INTERFACES = ("weight", "hidden", "grad", "loss", "ahb")
CLOCKS = {"core": "core_clk", "fabric": "fabric_clk"}

# The model's setup, hold and clock-to-output at the SDC's load are the
# block's derated STA, written to 5 decimals, so they agree with the report
# to rounding. A model without the derates reads up to 37 ps low, and a wrong
# corner, constraint or database moves these figures by tens of ps.
TOLERANCE = {"setup_rising": 0.05, "hold_rising": 0.05, "rising_edge": 0.05}
# A chip that reads the models adds each output pin's own capacitance to the
# load, so a model's clock-to-output is read at the SDC's load plus that.
PAIR_TOLERANCE = 0.1


class ViewError(Exception):
    pass


def bits(name, width=None):
    bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if bus:
        high, low = int(bus[2]), int(bus[3])
        return [f"{bus[1]}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
    if width and width > 1:
        return [f"{name}[{index}]" for index in range(width)]
    return [name]


def read_lef(path, cell):
    """Pins with direction, use and the bounding box of their shapes, the macro's size, and its obstructions by layer."""
    pins = {}
    pin = None
    size = None
    obstructions = {}
    layer = None
    in_macro = False
    in_obstruction = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if in_obstruction:
                if words[0] == "END":
                    in_obstruction = False
                elif words[0] == "LAYER":
                    layer = words[1]
                    obstructions.setdefault(layer, [])
                elif words[0] == "RECT" and layer:
                    obstructions[layer].append(tuple(float(value) for value in words[1:5]))
                else:
                    raise ViewError(f"{path}: unexpected obstruction line {line.strip()!r}")
            elif words[0] == "MACRO":
                in_macro = words[1] == cell
            elif in_macro and words[0] == "OBS":
                in_obstruction = True
            elif in_macro and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif in_macro and words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "box": None, "rects": []}
            elif in_macro and pin and words[0] in ("DIRECTION", "USE"):
                pins[pin][words[0].lower()] = words[1]
            elif in_macro and pin and words[0] == "RECT":
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                pins[pin]["rects"].append((x0, y0, x1, y1))
                box = pins[pin]["box"] or (x0, y0, x1, y1)
                pins[pin]["box"] = (min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not pins:
        raise ViewError(f"{path}: no pins of {cell}")
    if not size:
        raise ViewError(f"{path}: no SIZE of {cell}")
    return pins, size, obstructions


def check_notch(path, pins, size, obstructions):
    """M1 to M8 and OVERLAP obstructed over the L and nowhere else, the notch free of every shape, nothing above M8."""
    faults = []
    width, height = size
    routing = [f"M{level}" for level in range(1, 9)]
    for name in routing:
        if name not in obstructions:
            faults.append(f"{path}: no obstruction on {name}")
    if faults:
        return faults, None
    rects = sorted(obstructions["M1"])
    if len(rects) != 2 or rects[0][:3] != (0.0, 0.0, width) or rects[1][0:2] != (0.0, rects[0][3]) or rects[1][3] != height \
            or not 0 < rects[1][2] < width:
        return [f"{path}: the M1 obstruction {rects} is not an L in the {width} x {height} outline"], None
    notch = (rects[1][2], rects[0][3], width, height)
    if "OVERLAP" not in obstructions:
        faults.append(f"{path}: no OVERLAP obstruction, so a chip that enables the layer sees a rectangle")
    for name, shapes in sorted(obstructions.items()):
        if name in ("M9", "Pad"):
            faults.append(f"{path}: obstruction on {name}, which the chip keeps across the block")
        elif sorted(shapes) != rects:
            faults.append(f"{path}: the obstruction on {name} is not the L of M1")
    for name, pin in sorted(pins.items()):
        if any(x0 < notch[2] and x1 > notch[0] and y0 < notch[3] and y1 > notch[1] for x0, y0, x1, y1 in pin["rects"]):
            faults.append(f"{path}: pin {name} has a shape in the notch")
    return faults, notch


def lef_edge(box, size):
    x0, y0, x1, y1 = box
    width, height = size
    edges = [name for name, touches in (("west", x0 <= 0), ("south", y0 <= 0), ("east", x1 >= width), ("north", y1 >= height))
             if touches]
    return edges[0] if len(edges) == 1 else "+".join(edges) or "inside"


def read_liberty(path, cell):
    """Pins with their direction, and each timing table by (pin, related pin, type, table) with its load index."""
    pins = {}
    tables = {}
    indexes = {}
    stack = []
    with open(path) as liberty:
        for number, line in enumerate(liberty, 1):
            where = f"{path}:{number}"
            if not line.strip():
                continue
            if line.strip() == "}":
                if not stack:
                    raise ViewError(f"{where}: unbalanced brace")
                stack.pop()
                continue
            group = GROUP.match(line)
            if group:
                stack.append({"kind": group[1], "name": group[2].strip().strip('"'), "attributes": {}})
                continue
            match = COMPLEX.match(line) or SIMPLE.match(line)
            if not match:
                raise ViewError(f"{where}: cannot parse {line.strip()!r}")
            if not stack:
                raise ViewError(f"{where}: attribute outside the library")
            name, value = match[1], match[2].strip().strip('"')
            stack[-1]["attributes"][name] = value
            kinds = [level["kind"] for level in stack]
            inside = len(stack) > 1 and stack[1]["kind"] == "cell" and stack[1]["name"] == cell
            if not inside or "pin" not in kinds:
                continue
            pin = stack[kinds.index("pin")]
            if name == "direction" and stack[-1] is pin:
                pins[pin["name"]] = {"direction": value, "arcs": 0, "capacitance": 0.0}
            if name == "capacitance" and stack[-1] is pin:
                pins[pin["name"]]["capacitance"] = float(value)
            if name == "values" and kinds[-2:-1] == ["timing"]:
                timing = stack[-2]["attributes"]
                key = (pin["name"], timing.get("related_pin", "").strip('"'), timing.get("timing_type", ""), stack[-1]["kind"])
                tables[key] = [float(value) for value in NUMBER.findall(match[2])]
                index = stack[-1]["attributes"].get("index_1")
                indexes[key] = [float(value) for value in NUMBER.findall(index)] if index else []
                pins[pin["name"]]["arcs"] += 1
    if stack:
        raise ViewError(f"{path}: {len(stack)} groups left open")
    if not pins:
        raise ViewError(f"{path}: no pins of {cell}")
    return pins, tables, indexes


def read_netlist(path, cell):
    """Ports of the top module with their directions, bus by bus."""
    declaration = re.compile(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;\s*$")
    ports = {}
    state = "before"
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            if state == "before":
                if re.match(rf"\s*module\s+{re.escape(cell)}\b", line):
                    state = "header"
            elif state == "header":
                if ");" in line:
                    state = "ports"
            elif not line.strip():
                continue
            else:
                match = declaration.match(line)
                if not match:
                    break
                name = f"{match[4]}[{match[2]}:{match[3]}]" if match[2] else match[4]
                for bit in bits(name):
                    ports[bit] = match[1]
    if not ports:
        raise ViewError(f"{path}: no port declarations of module {cell}")
    return ports


def read_spec(path):
    """Port table of the interface specification: each bit's direction, clock and edge."""
    lines = Path(path).read_text().splitlines()
    try:
        start = next(number for number, line in enumerate(lines)
                     if line == "Ports" and number + 1 < len(lines) and set(lines[number + 1]) == {"-"})
        table = next(number for number in range(start, len(lines)) if lines[number].startswith(".. list-table::"))
    except StopIteration:
        raise ViewError(f"{path}: no list-table in a section Ports")
    rows = []
    for number in range(table + 1, len(lines)):
        line = lines[number]
        where = f"{path}:{number + 1}"
        if not line.strip() or re.match(r"\s{3}:header-rows:", line):
            continue
        if not line.startswith(" "):
            break
        row = re.match(r"\s{3}\* - ?(.*)$", line)
        cell = re.match(r"\s{5}- ?(.*)$", line)
        more = re.match(r"\s{7}(\S.*)$", line)
        if row:
            rows.append([row[1]])
        elif cell and rows:
            rows[-1].append(cell[1])
        elif more and rows:
            rows[-1][-1] += " " + more[1]
        else:
            raise ViewError(f"{where}: unparsed line in the port table: {line!r}")
    header, *entries = rows
    if header != ["Port", "Dir", "Width", "Clock", "Edge", "Budget", "Meaning"]:
        raise ViewError(f"{path}: port table columns are {header}")
    ports = {}
    for entry in entries:
        if len(entry) != len(header):
            raise ViewError(f"{path}: port table row {entry[0]!r} has {len(entry)} cells")
        names = re.findall(r"``([^`]+)``", entry[0])
        directions = [DIRECTIONS.get(word.strip()) for word in entry[1].split(",")]
        if not names or None in directions or len(directions) not in (1, len(names)):
            raise ViewError(f"{path}: cannot read port table row {entry[0]!r} ({entry[1]!r})")
        width = int(entry[2]) if entry[2].strip() else None
        for position, name in enumerate(names):
            direction = directions[position if len(directions) > 1 else 0]
            for bit in bits(name, width):
                if bit in ports:
                    raise ViewError(f"{path}: {bit} is in the port table twice")
                ports[bit] = {"direction": direction, "clock": entry[3].strip(), "edge": entry[4].strip()}
    return ports


def read_sdc(path, ports):
    """Port delays, case analysis, clocks and loads of an SDC, read by Tcl with every command checked."""
    tcl = tkinter.Tcl()
    for command in ("exec", "open", "file", "cd", "socket", "load", "interp"):
        tcl.eval(f"rename {command} {{}}")
    found = {"input": {}, "output": {}, "case": set(), "clocks": {}, "loads": set(), "faults": []}
    names = sorted(ports)

    def fault(message):
        found["faults"].append(f"{path}: {message}")

    def split(value):
        return list(tcl.splitlist(value))

    def options(arguments, flags, valued):
        """Options and the positional arguments; an unknown option is a fault."""
        given, rest = {}, []
        words = list(arguments)
        while words:
            word = words.pop(0)
            if word in flags:
                given[word] = True
            elif word in valued:
                given[word] = words.pop(0)
            elif word.startswith("-") and not NUMBER.fullmatch(word):
                raise ViewError(f"{path}: option {word} is not understood")
            else:
                rest.append(word)
        return given, rest

    def objects(value, kinds):
        result = []
        for item in split(value):
            kind, _, name = item.partition(":")
            if kind not in kinds:
                fault(f"{item} where {' or '.join(kinds)} objects belong")
            result.append((kind, name))
        return result

    def get_ports(*arguments):
        matched = []
        for pattern in (word for argument in arguments for word in split(argument)):
            expression = re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern))
            hits = [name for name in names if expression.fullmatch(name)]
            if not hits:
                fault(f"get_ports {pattern} matches no pin")
            matched += hits
        return tuple(f"port:{name}" for name in matched)

    def get_clocks(*arguments):
        result = []
        for name in (word for argument in arguments for word in split(argument)):
            if name not in found["clocks"]:
                fault(f"get_clocks {name} matches no clock")
            result.append(f"clock:{name}")
        return tuple(result)

    def all_ports(direction):
        return lambda: tuple(f"port:{name}" for name in names if ports[name] == direction)

    def create_clock(*arguments):
        given, rest = options(arguments, (), ("-name", "-period", "-waveform"))
        sources = [name for _, name in objects(rest[-1], ("port",))] if rest else []
        found["clocks"][given.get("-name") or sources[0]] = (float(given["-period"]), sources)

    def port_delay(side):
        def command(*arguments):
            given, rest = options(arguments, ("-max", "-min", "-rise", "-fall", "-add_delay"),
                                  ("-clock", "-reference_pin"))
            if "-reference_pin" in given:
                fault(f"set_{side}_delay has a reference pin")
            if len(rest) != 2 or not NUMBER.fullmatch(rest[0]):
                raise ViewError(f"{path}: set_{side}_delay {' '.join(arguments)} has no plain delay")
            clock = given.get("-clock")
            if clock not in found["clocks"]:
                fault(f"set_{side}_delay against {clock}, which is no clock")
            sides = [name for name in ("max", "min") if f"-{name}" in given] or ["max", "min"]
            for _, name in objects(rest[1], ("port",)):
                if ports[name] != side:
                    fault(f"{side} delay on the {ports[name]} {name}")
                for limit in sides:
                    found[side].setdefault(name, {}).setdefault(limit, set()).add(clock)
        return command

    def case_analysis(value, targets):
        for _, name in objects(targets, ("port",)):
            found["case"].add(name)

    def set_load(*arguments):
        given, rest = options(arguments, ("-pin_load", "-wire_load"), ())
        for _, name in objects(rest[1], ("port",)):
            if ports[name] != "output":
                fault(f"set_load on the input {name}")
        found["loads"].add(float(rest[0]))

    def exception(name, values):
        def command(*arguments):
            given, rest = options(arguments, ("-setup", "-hold", "-ignore_clock_latency", "-rise", "-fall"),
                                  ("-from", "-to", "-through"))
            for option in ("-from", "-to", "-through"):
                if option in given:
                    objects(given[option], ("port", "clock"))
            if len(rest) != values:
                raise ViewError(f"{path}: {name} {' '.join(arguments)} has {len(rest)} values")
        return command

    def accept(*arguments):
        return ""

    def refuse(*arguments):
        raise ViewError(f"{path}: sources {' '.join(arguments)}")

    commands = {
        "get_ports": get_ports, "get_clocks": get_clocks, "all_clocks": lambda: tuple(f"clock:{name}" for name in found["clocks"]),
        "all_inputs": all_ports("input"), "all_outputs": all_ports("output"),
        "get_lib_cells": lambda *arguments: tuple(f"lib_cell:{name}" for name in arguments),
        "create_clock": create_clock, "set_input_delay": port_delay("input"), "set_output_delay": port_delay("output"),
        "set_case_analysis": case_analysis, "set_load": set_load,
        "set_max_delay": exception("set_max_delay", 1), "set_min_delay": exception("set_min_delay", 1),
        "set_false_path": exception("set_false_path", 0), "set_multicycle_path": exception("set_multicycle_path", 1),
        "set_clock_uncertainty": accept, "set_timing_derate": accept, "set_driving_cell": accept,
        "set_propagated_clock": accept, "source": refuse,
    }
    for name, function in commands.items():
        tcl.createcommand(name, function)
    text = Path(path).read_text()
    first = text.splitlines()[0] if text else ""
    if not first.startswith("# Generated by "):
        fault(f"the first line does not say that the file is generated: {first!r}")
    try:
        tcl.eval(text)
    except tkinter.TclError as error:
        raise ViewError(f"{path}: {error}")
    return found


def check_pins(lef_pins, views, spec):
    """Every view's signal pins and directions against the LEF's, and the LEF against the specification."""
    faults = []
    signals = {name: pin["direction"].lower() for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for label, pins in views:
        for name in sorted(set(signals) - set(pins)):
            faults.append(f"{label}: {name} is missing")
        for name in sorted(set(pins) - set(signals)):
            faults.append(f"{label}: {name} is not a signal pin of the LEF")
        for name in sorted(set(signals) & set(pins)):
            if pins[name] != signals[name]:
                faults.append(f"{label}: {name} is {pins[name]}, the LEF has {signals[name]}")
    for name in sorted(set(signals) - set(spec)):
        faults.append(f"interface specification: no port {name}")
    for name in sorted(set(spec) - set(signals)):
        faults.append(f"interface specification: {name} is no pin of the LEF")
    for name in sorted(set(signals) & set(spec)):
        if spec[name]["direction"] != signals[name]:
            faults.append(f"interface specification: {name} is {spec[name]['direction']}, the LEF has {signals[name]}")
    return faults


def check_sdc(path, found, signals, spec):
    faults = list(found["faults"])
    clock_ports = {port for _, sources in found["clocks"].values() for port in sources}
    if set(found["clocks"]) != set(CLOCKS.values()):
        faults.append(f"{path}: clocks {sorted(found['clocks'])}")
    for name, direction in sorted(signals.items()):
        if name in clock_ports:
            continue
        delays = found[direction].get(name, {})
        if name in found["case"] and direction == "input":
            continue
        for side in ("max", "min"):
            if side not in delays:
                faults.append(f"{path}: {name} has no {side} {direction} delay")
        wanted = CLOCKS.get(spec.get(name, {}).get("clock"))
        used = set().union(*delays.values()) if delays else set()
        if wanted and used and used != {wanted}:
            faults.append(f"{path}: {name} is timed against {', '.join(sorted(used))}, the interface specification "
                          f"puts it on {wanted}")
    if len(found["loads"]) != 1:
        faults.append(f"{path}: output loads {sorted(found['loads'])}, expected one")
    return faults


def check_corners(corners):
    """Same arcs at every corner, and every delay strictly longer at a slower corner."""
    faults = []
    (slow_name, slow), *others = corners
    for name, tables in others:
        if set(tables) != set(slow):
            missing = sorted(set(slow) ^ set(tables))
            faults.append(f"{name} and {slow_name} differ in {len(missing)} tables, such as {missing[:3]}")
    for (slower_name, slower), (faster_name, faster) in zip(corners, corners[1:]):
        for key in sorted(set(slower) & set(faster)):
            if key[2] not in DELAY_TYPES or key[3] not in DELAY_TABLES:
                continue
            if any(fast >= slow for slow, fast in zip(slower[key], faster[key])):
                faults.append(f"{key}: {faster_name} {faster[key][0]:.1f} ps is not below {slower_name} {slower[key][0]:.1f} ps")
    return faults


def check_early(late_path, late, early_path, early):
    """The early model is the late one but for clock-to-output, which is earlier everywhere."""
    faults = []
    if set(late) != set(early):
        different = sorted(set(late) ^ set(early))
        faults.append(f"{early_path} and {late_path} differ in {len(different)} tables, such as {different[:3]}")
    for key in sorted(set(late) & set(early)):
        if key[2] == "rising_edge" and key[3] in DELAY_TABLES:
            if any(soon >= late_value for soon, late_value in zip(early[key], late[key])):
                faults.append(f"{early_path}: {key[0]} {key[3]} is not earlier than in {late_path}")
        elif early[key] != late[key]:
            faults.append(f"{early_path}: {key[0]} {key[2]} {key[3]} differs from {late_path}")
    return faults


def output_groups(pins, late, early, indexes, load):
    """Earliest early and latest late clock-to-output at the load, by output port or bus."""
    groups = {}
    for key in late:
        pin, clock, timing_type, table = key
        if timing_type != "rising_edge" or table not in DELAY_TABLES:
            continue
        name = re.sub(r"\[\d+\]$", "", pin)
        soon = interpolate(indexes[key], early[key], load + pins[pin]["capacitance"])
        latest = interpolate(indexes[key], late[key], load + pins[pin]["capacitance"])
        entry = groups.setdefault((name, clock), [soon, latest])
        entry[0] = min(entry[0], soon)
        entry[1] = max(entry[1], latest)
    return groups


def check_pair_timing(report, pairs, entries):
    """Clock-to-output as a chip reads the pair of models against the block's STA."""
    faults = []
    measured = {(port, check): (clock, rise, fall) for kind, port, clock, check, rise, fall in entries if kind == "output"}
    found = {(port, check): (clock, rise, fall) for kind, port, clock, check, rise, fall in pairs}
    for key in sorted(set(measured) - set(found)):
        faults.append(f"{report}: no {key[1]} clock-to-output of {key[0]}")
    worst = 0.0
    for key in sorted(set(found) & set(measured)):
        (clock, rise, fall), (sta_clock, sta_rise, sta_fall) = found[key], measured[key]
        if clock != sta_clock:
            faults.append(f"{report}: {key[0]} against {clock}, the block's STA has {sta_clock}")
        for edge, value, reference in (("rise", rise, sta_rise), ("fall", fall, sta_fall)):
            worst = max(worst, abs(value - reference))
            if abs(value - reference) > PAIR_TOLERANCE:
                faults.append(f"{report}: {key[0]} {key[1]} {edge} {value:.3f} ps as the chip reads the models, "
                              f"the block's STA has {reference:.3f} ps")
    return faults, worst


def read_port_timing(path, corner):
    line_form = re.compile(r"(input|output) (\S+) (\S+) (setup|hold|max|min) rise (-?\d+\.\d+) fall (-?\d+\.\d+)$")
    entries = []
    ended = False
    seen_corner = False
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            match = line_form.match(line)
            if ended:
                raise ViewError(f"{path}:{number}: text after the end line")
            if match:
                entries.append((match[1], match[2], match[3], match[4], float(match[5]), float(match[6])))
            elif line == "end":
                ended = True
            elif line.startswith("corner "):
                if line != f"corner {corner}":
                    raise ViewError(f"{path}:{number}: {line!r}, expected the corner {corner}")
                seen_corner = True
            elif not re.match(r"sdc \S+$", line):
                raise ViewError(f"{path}:{number}: unparsed line {line!r}")
    if not ended:
        raise ViewError(f"{path}: no end line, the report is cut short")
    if not seen_corner:
        raise ViewError(f"{path}: no corner line")
    return entries


def interpolate(index, values, load):
    if len(index) != len(values) or len(index) < 2 or not index[0] <= load <= index[-1]:
        raise ViewError(f"load {load} fF is outside the table index {index}")
    for (x0, y0), (x1, y1) in zip(zip(index, values), zip(index[1:], values[1:])):
        if x0 <= load <= x1:
            return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def check_port_timing(liberty_path, pins, tables, indexes, entries, load, side):
    """A model's setup, hold and clock-to-output at chosen ports against the block's STA. The late
    model's clock-to-output is the latest arrival (side max), the early model's the earliest (min)."""
    faults = []
    rows = []
    covered = {(interface, kind): 0 for interface in INTERFACES for kind in ("input", "output")}
    for kind, port, clock, check, rise, fall in entries:
        if check in ("max", "min") and check != side:
            continue
        timing_type = {"setup": "setup_rising", "hold": "hold_rising", "max": "rising_edge", "min": "rising_edge"}[check]
        interface = port.split("_")[0]
        if (interface, kind) in covered:
            covered[interface, kind] += 1
        for edge, measured in (("rise", rise), ("fall", fall)):
            table = f"{edge}_constraint" if kind == "input" else f"cell_{edge}"
            key = (port, clock, timing_type, table)
            if key not in tables:
                faults.append(f"{liberty_path}: {port} has no {timing_type} {table} against {clock}")
                continue
            modelled = interpolate(indexes[key], tables[key], load + pins[port]["capacitance"]) if kind == "output" \
                else tables[key][0]
            difference = modelled - measured
            rows.append((Path(liberty_path).name, port, timing_type, edge, modelled, measured, difference))
            if abs(difference) > TOLERANCE[timing_type]:
                faults.append(f"{liberty_path}: {port} {timing_type} {edge} {modelled:.3f} ps, the block's STA has "
                              f"{measured:.3f} ps ({difference:+.3f}, beyond {TOLERANCE[timing_type]} ps)")
    for (interface, kind), count in covered.items():
        if not count:
            faults.append(f"port timing: no {kind} of the {interface} interface")
    return faults, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="corner names, slowest first")
    parser.add_argument("--liberty", nargs="+", required=True, help="the late models, one per corner")
    parser.add_argument("--min-liberty", nargs="+", required=True, help="the early models, one per corner")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, help="the stand-alone SDC views")
    parser.add_argument("--spec", required=True, help="the interface specification, for its port table")
    parser.add_argument("--port-timing", nargs="+", required=True, help="the block's STA of chosen ports, one per corner")
    parser.add_argument("--pair-timing", nargs="+", required=True,
                        help="clock-to-output of chosen outputs as a chip reads each corner's pair of models")
    arguments = parser.parse_args()
    corner_names = arguments.corners
    for option in ("liberty", "min_liberty", "port_timing", "pair_timing"):
        if len(getattr(arguments, option)) != len(corner_names):
            print(f"FAIL --{option.replace('_', '-')} gives {len(getattr(arguments, option))} files for "
                  f"{len(corner_names)} corners")
            return 1

    try:
        lef_pins, size, obstructions = read_lef(arguments.lef, arguments.cell)
        faults, notch = check_notch(arguments.lef, lef_pins, size, obstructions)
        signals = {name: pin["direction"].lower() for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
        supplies = sorted(set(lef_pins) - set(signals))
        spec = read_spec(arguments.spec)
        views = []
        models = {}
        for side, paths in (("max", arguments.liberty), ("min", arguments.min_liberty)):
            for corner, path in zip(corner_names, paths):
                pins, tables, indexes = read_liberty(path, arguments.cell)
                for name in supplies:
                    # OpenSTA writes supply ports as plain inputs, which is accepted as long as they carry no arc.
                    if name not in pins:
                        faults.append(f"{path}: supply pin {name} is missing")
                    elif pins[name]["arcs"]:
                        faults.append(f"{path}: supply pin {name} has timing arcs")
                views.append((path, {name: pin["direction"] for name, pin in pins.items() if name not in supplies}))
                delays = sum(1 for key in tables if key[2] in DELAY_TYPES and key[3] in DELAY_TABLES)
                if not delays:
                    faults.append(f"{path}: no delay arcs")
                models[side, corner] = (path, tables, indexes, pins)
                print(f"{path}: {len(pins)} pins, {len(tables)} tables, {delays} of them delays")
        netlist = read_netlist(arguments.netlist, arguments.cell)
        views.append((arguments.netlist, netlist))
        print(f"{arguments.netlist}: {len(netlist)} port bits")
        faults += check_pins(lef_pins, views, spec)

        # Pin edges
        for name in sorted(set(signals) & set(spec)):
            box = lef_pins[name]["box"]
            edge = lef_edge(box, size) if box else "nowhere"
            if edge != spec[name]["edge"]:
                faults.append(f"{arguments.lef}: {name} is on the {edge} edge, the interface specification has "
                              f"{spec[name]['edge'] or 'none'}")

        # SDC views
        loads = set()
        for path in arguments.sdc:
            found = read_sdc(path, signals)
            faults += check_sdc(path, found, signals, spec)
            loads |= found["loads"]
            constrained = len(set(found["input"]) | set(found["output"]))
            print(f"{path}: {len(found['clocks'])} clocks, {constrained} ports with delays, {len(found['case'])} with case analysis")
        if len(loads) != 1:
            raise ViewError(f"the SDC views give output loads {sorted(loads)}")
        load = loads.pop()

        # Corner order, and each early model against its late one
        for side in ("max", "min"):
            faults += check_corners([(models[side, corner][0], models[side, corner][1]) for corner in corner_names])
        for corner in corner_names:
            (late_path, late, *_), (early_path, early, *_) = models["max", corner], models["min", corner]
            faults += check_early(late_path, late, early_path, early)

        # Port timing at every corner
        rows = []
        groups = {}
        pair_worst = 0.0
        for corner, report, pair_report in zip(corner_names, arguments.port_timing, arguments.pair_timing):
            entries = read_port_timing(report, corner)
            pair_faults, worst = check_pair_timing(pair_report, read_port_timing(pair_report, corner), entries)
            faults += pair_faults
            pair_worst = max(pair_worst, worst)
            for side in ("max", "min"):
                path, tables, indexes, pins = models[side, corner]
                timing_faults, timing_rows = check_port_timing(path, pins, tables, indexes, entries, load, side)
                faults += timing_faults
                rows += timing_rows
            groups[corner] = output_groups(models["max", corner][3], models["max", corner][1], models["min", corner][1],
                                           models["max", corner][2], load)
    except (OSError, ValueError, ViewError) as error:
        print(f"FAIL {error}")
        return 1

    print(f"Port timing of the models against the block's STA (ps)")
    print(f"  {'model':22} {'port':18} {'arc':13} {'edge':4} {'model':>9} {'STA':>9} {'diff':>7}")
    for model, port, timing_type, edge, modelled, measured, difference in rows:
        print(f"  {model:22} {port:18} {timing_type:13} {edge:4} {modelled:9.3f} {measured:9.3f} {difference:+7.3f}")
    print(f"Clock-to-output at {load:g} fF by output, earliest early to latest late arrival (ps)")
    print(f"  {'output':14} {'clock':10} " + " ".join(f"{corner.upper():>17}" for corner in corner_names))
    for name, clock in sorted(groups[corner_names[0]]):
        spans = [groups[corner].get((name, clock)) for corner in corner_names]
        print(f"  {name:14} {clock:10} " + " ".join(f"{span[0]:7.1f} to {span[1]:6.1f}" if span else f"{'-':>17}"
                                                for span in spans))
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if faults:
        print(f"views: {len(faults)} faults")
        return 1

    (_, slow, *_), (_, fast, *_) = models["max", corner_names[0]], models["max", corner_names[-1]]
    ratios = [slow[key][0] / fast[key][0] for key in slow
              if key[2] in DELAY_TYPES and key[3] in DELAY_TABLES and fast[key][0] > 0]
    worst = {timing_type: max((abs(row[6]) for row in rows if row[2] == timing_type), default=0.0) for timing_type in TOLERANCE}
    print(f"{arguments.lef}: {size[0]} x {size[1]} um, notch from ({notch[0]}, {notch[1]}) free, "
          f"obstructions on {' '.join(obstructions)} over the L only")
    print(f"views: {len(signals)} signal pins and {len(supplies)} supply pins alike in the LEF, {len(models)} models "
          f"(late and early at {', '.join(corner_names)}), the netlist, {len(arguments.sdc)} SDC views and the interface "
          f"specification; late delays at {corner_names[0]} {min(ratios):.2f} to {max(ratios):.2f} times those at "
          f"{corner_names[-1]}; {len(rows)} port arcs within "
          + ", ".join(f"{worst[name]:.3f} ps of {TOLERANCE[name]} ({name})" for name in TOLERANCE)
          + f"; clock-to-output as a chip reads the pairs within {pair_worst:.3f} ps of {PAIR_TOLERANCE}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
