#!/usr/bin/env python3
"""Port timing of each interface against its budget, and clock insertion delay by corner."""

import argparse
import sys
import tomllib
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
INTERFACES = {"weight": "weight_*", "hidden": "hidden_*", "grad": "grad_*", "loss": "loss_*", "ahb": "ahb_*"}
CLOCKS = ("core_clk", "fabric_clk")
PIN_GROUPS = (("weight", "weight_"), ("hidden", "hidden_"), ("grad", "grad_"), ("loss", "loss_"), ("ahb", "ahb_"),
              ("clocks", "core_clk", "fabric_clk"), ("resets", "core_rst_n", "fabric_rst_n"), ("scan", "scan_"))
EDGE_TOLERANCE = 1e-3
PIN_GAP = 5.0


class TableError(Exception):
    pass


def budgets(limits):
    try:
        ports = tomllib.loads(Path(limits).read_text())["timing"]["port"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as problem:
        raise TableError(f"{limits}: no [[timing.port]] budgets ({problem})") from None
    found = {}
    for name, pattern in INTERFACES.items():
        entry = [port for port in ports if port.get("name") == pattern and "func" in port.get("modes", [])]
        if len(entry) != 1 or "input_ns" not in entry[0] or "output_ns" not in entry[0]:
            raise TableError(f"{limits}: no single func budget for {pattern}")
        found[name] = (float(entry[0]["input_ns"][1]), float(entry[0]["output_ns"][1]))
    return found


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    sides = [name for name, touches in (("west", x0 < EDGE_TOLERANCE), ("east", x1 > width - EDGE_TOLERANCE),
                                        ("south", y0 < EDGE_TOLERANCE), ("north", y1 > height - EDGE_TOLERANCE))
             if touches]
    return sides[0] if len(sides) == 1 else "inside"


def pin_map(pins, die):
    width, height = die
    rows = []
    signals = {name: boxes for name, (kind, boxes) in pins.items() if kind == "SIGNAL"}
    taken = set()
    for group, *prefixes in PIN_GROUPS:
        names = [name for name in signals if any(name == prefix or name.startswith(prefix) for prefix in prefixes)]
        if not names:
            raise TableError(f"no pin of the {group} group")
        places = {}
        for name in names:
            for layer, box in signals[name]:
                edge = edge_of(box, width, height)
                along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
                places.setdefault((edge, layer), []).append(along)
        for (edge, layer), values in sorted(places.items()):
            values.sort()
            cluster = [values[0]]
            for value in values[1:]:
                if value - cluster[-1] > PIN_GAP:
                    rows.append((group, edge, layer, len(cluster), cluster[0], cluster[-1]))
                    cluster = []
                cluster.append(value)
            rows.append((group, edge, layer, len(cluster), cluster[0], cluster[-1]))
        taken.update(names)
    left = sorted(set(signals) - taken)
    if left:
        raise TableError(f"signal pins in no group: {', '.join(left[:5])}")
    supplies = []
    for name, (kind, boxes) in sorted(pins.items()):
        if kind not in ("POWER", "GROUND"):
            continue
        for layer in sorted({layer for layer, _ in boxes}):
            shapes = [box for shape_layer, box in boxes if shape_layer == layer]
            centres = sorted({round((box[1] + box[3]) / 2, 3) for box in shapes})
            widths = sorted({round(box[3] - box[1], 3) for box in shapes})
            spans = sorted({(round(box[0], 3), round(box[2], 3)) for box in shapes})
            supplies.append((name, layer, len(shapes), centres, widths, spans))
    if not supplies:
        raise TableError("no supply pin")
    return rows, supplies


def sessions(folder):
    found = {}
    pins = {}
    die = None
    for corner in CORNERS:
        path = Path(folder) / f"ports_{corner}.tsv"
        try:
            lines = path.read_text().splitlines()
        except OSError as problem:
            raise TableError(f"{path}: {problem}") from None
        if not lines or lines[0] != f"corner\t{corner}" or lines[-1] != "done":
            raise TableError(f"{path}: the session did not finish at corner {corner}")
        for line in lines[1:-1]:
            fields = line.split("\t")
            if fields[0] == "die" and len(fields) == 3:
                die = (float(fields[1]), float(fields[2]))
                continue
            if fields[0] == "pin" and len(fields) == 8:
                try:
                    box = tuple(float(value) for value in fields[4:])
                except ValueError:
                    raise TableError(f"{path}: unreadable line '{line}'") from None
                if corner == CORNERS[0]:
                    pins.setdefault(fields[1], (fields[2], []))[1].append((fields[3], box))
                continue
            if len(fields) != 8 or fields[0] != "port" or fields[1] not in INTERFACES:
                raise TableError(f"{path}: unreadable line '{line}'")
            _, name, direction, side, count, slack, start, end = fields
            try:
                found[(corner, name, direction, side)] = (float(slack) / 1000.0, int(count), start, end)
            except ValueError:
                raise TableError(f"{path}: unreadable line '{line}'") from None
        for name in INTERFACES:
            for direction in ("input", "output"):
                for side in ("max", "min"):
                    if (corner, name, direction, side) not in found:
                        raise TableError(f"{path}: no {side} slack for {name} {direction}s")
    if die is None or not pins:
        raise TableError(f"{folder}: no die or pins in the {CORNERS[0]} session")
    return found, pins, die


def insertion(run):
    found = {}
    for corner in CORNERS:
        path = Path(run) / "timing" / "func" / corner / "sta.tsv"
        try:
            stream = open(path)
        except OSError as problem:
            raise TableError(f"{path}: {problem}") from None
        with stream:
            for line in stream:
                if not line.startswith("sink\t"):
                    continue
                fields = line.rstrip("\n").split("\t")
                try:
                    clock, latency = fields[1], float(fields[3])
                except (IndexError, ValueError):
                    raise TableError(f"{path}: unreadable line '{line.rstrip()}'") from None
                low, high, count = found.get((corner, clock), (latency, latency, 0))
                found[(corner, clock)] = (min(low, latency), max(high, latency), count + 1)
        for clock in CLOCKS:
            if (corner, clock) not in found:
                raise TableError(f"{path}: no sink of {clock}")
    return found


def build(args):
    budget = budgets(args.limits)
    slack, pins, die = sessions(args.sessions)
    latency = insertion(args.signoff)
    pin_rows, supplies = pin_map(pins, die)
    lines = [f"Port timing of issime_fce in functional mode, from {args.sessions} (OpenROAD, one corner a session)",
             f"Clock insertion from the sign-off run in {args.signoff}",
             "Generated by scripts/interface_timing.py", "",
             "Clock insertion delay at the register clock pins (ns), midway between early and late arrival",
             "Clock        " + "".join(f"{corner:>20}" for corner in CORNERS)]
    for clock in CLOCKS:
        lines.append(f"{clock:12} " + "".join(f"{f'{latency[(corner, clock)][0]:.3f} to {latency[(corner, clock)][1]:.3f}':>20}"
                                              for corner in CORNERS))
    lines.append("Registers    " + "".join(f"{' and '.join(str(latency[(corner, clock)][2]) for clock in CLOCKS):>20}"
                                            for corner in CORNERS))
    lines.append("")
    lines.append("Worst slack of the port paths (ns). Budget is the delay outside the block, from the mean clock "
                 "arrival at the block's registers.")
    lines.append("Interface  direction  ports  budget  setup SS  setup TT  setup FF  hold SS  hold TT  hold FF  "
                 "worst setup path at SS")
    for name in INTERFACES:
        for index, direction in enumerate(("input", "output")):
            setup = [slack[(corner, name, direction, "max")] for corner in CORNERS]
            hold = [slack[(corner, name, direction, "min")] for corner in CORNERS]
            lines.append(f"{name:10} {direction:10} {setup[0][1]:5}  {budget[name][index]:6.3f}  "
                         + "  ".join(f"{value[0]:8.3f}" for value in setup) + "  "
                         + "  ".join(f"{value[0]:7.3f}" for value in hold)
                         + f"  {setup[0][2]} to {setup[0][3]}")
    lines.append("")
    lines.append(f"Pins by edge and layer (die {die[0]:.3f} x {die[1]:.3f} um; position along the edge in um)")
    lines.append("Group     edge    layer  pins        from          to")
    for group, edge, layer, count, low, high in pin_rows:
        lines.append(f"{group:9} {edge:7} {layer:5} {count:5}  {low:10.3f}  {high:10.3f}")
    lines.append("Supply pins")
    for name, layer, count, centres, widths, spans in supplies:
        steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        pitch = f", pitch {steps[0]:.3f}" if len(steps) == 1 else ""
        lines.append(f"{name:4} {layer:4} {count:3} shapes, width {'/'.join(f'{w:.3f}' for w in widths)} um, "
                     f"{len(centres)} centres y = {centres[0]:.3f} to {centres[-1]:.3f}{pitch} um, x spans "
                     f"{', '.join(f'{a:.3f}-{b:.3f}' for a, b in spans)} um")
    misses = [f"{name} {direction} {side} at {corner}" for (corner, name, direction, side), value in slack.items()
              if value[0] < 0]
    lines.append("")
    lines.append("Negative port slack: " + (", ".join(misses) if misses else "none"))
    text = "\n".join(lines) + "\n"
    Path(args.output).write_text(text)
    print(text, end="")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sessions", required=True, help="folder of the interface_timing.tcl outputs")
    parser.add_argument("--signoff", required=True, help="output folder of the sign-off run")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        return build(args)
    except (TableError, OSError) as problem:
        print(f"interface_timing: {problem}")
        print("INTERFACE TIMING FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
