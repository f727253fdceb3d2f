"""Ports and corner order of the block's Liberty models against its LEF."""

import argparse
import re
import sys
from pathlib import Path

GROUP = re.compile(r"\s*(\w+)\s*\((.*)\)\s*\{\s*$")
COMPLEX = re.compile(r"\s*(\w+)\s*\((.*)\)\s*;\s*$")
SIMPLE = re.compile(r"\s*(\w+)\s*:\s*(.*?)\s*;?\s*$")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
DELAY_TABLES = ("cell_rise", "cell_fall")
DELAY_TYPES = ("rising_edge", "falling_edge", "combinational", "min_clock_tree_path", "max_clock_tree_path")


class ViewError(Exception):
    pass


def read_lef(path, cell):
    pins = {}
    pin = None
    in_macro = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                in_macro = words[1] == cell
            elif in_macro and words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL"}
            elif in_macro and pin and words[0] in ("DIRECTION", "USE"):
                pins[pin][words[0].lower()] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not pins:
        raise ViewError(f"{path}: no pins of {cell}")
    return pins


def read_liberty(path, cell):
    """Pins with their direction, and each timing table by (pin, related pin, type, table)."""
    pins = {}
    tables = {}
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
                pins[pin["name"]] = {"direction": value, "arcs": 0}
            if name == "values" and kinds[-2:-1] == ["timing"]:
                timing = stack[-2]["attributes"]
                key = (pin["name"], timing.get("related_pin", "").strip('"'), timing.get("timing_type", ""), stack[-1]["kind"])
                tables[key] = [float(value) for value in NUMBER.findall(match[2])]
                pins[pin["name"]]["arcs"] += 1
    if stack:
        raise ViewError(f"{path}: {len(stack)} groups left open")
    if not pins:
        raise ViewError(f"{path}: no pins of {cell}")
    return pins, tables


def check_ports(lef_pins, liberty_path, pins):
    faults = []
    for name, lef_pin in sorted(lef_pins.items()):
        if name not in pins:
            faults.append(f"{liberty_path}: {name} is missing")
        elif lef_pin["use"] in ("POWER", "GROUND"):
            # OpenSTA writes supply ports as plain inputs, which is accepted as long as they carry no arc.
            if pins[name]["arcs"]:
                faults.append(f"{liberty_path}: supply pin {name} has timing arcs")
        elif pins[name]["direction"] != lef_pin["direction"].lower():
            faults.append(f"{liberty_path}: {name} is {pins[name]['direction']}, the LEF has {lef_pin['direction']}")
    for name in sorted(set(pins) - set(lef_pins)):
        faults.append(f"{liberty_path}: {name} is not a pin of the LEF")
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="one file per corner, slowest first")
    arguments = parser.parse_args()

    try:
        lef_pins = read_lef(arguments.lef, arguments.cell)
        faults = []
        corners = []
        for path in arguments.liberty:
            pins, tables = read_liberty(path, arguments.cell)
            faults += check_ports(lef_pins, path, pins)
            delays = sum(1 for key in tables if key[2] in DELAY_TYPES and key[3] in DELAY_TABLES)
            if not delays:
                faults.append(f"{path}: no delay arcs")
            corners.append((path, tables))
            print(f"{path}: {len(pins)} pins, {len(tables)} tables, {delays} of them delays")
        faults += check_corners(corners)
    except (OSError, ValueError, ViewError) as error:
        print(f"FAIL {error}")
        return 1

    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if faults:
        print(f"views: {len(faults)} faults")
        return 1

    (slow_name, slow), *_, (fast_name, fast) = corners
    ratios = [slow[key][0] / fast[key][0] for key in slow
              if key[2] in DELAY_TYPES and key[3] in DELAY_TABLES and fast[key][0] > 0]
    print(f"views: {len(lef_pins)} LEF pins in every model, delays at {Path(slow_name).name} {min(ratios):.2f} to "
          f"{max(ratios):.2f} times those at {Path(fast_name).name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
