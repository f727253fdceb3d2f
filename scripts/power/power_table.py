#!/usr/bin/env python3
"""Power table of the final netlist: scenarios, units, SRAMs as the requirements count them, leakage by corner."""

import argparse
import gzip
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty_cells  # noqa: E402
from power_check import HALF_LIMIT, HALF_MASKS, IDLE_LIMIT, MIN_ANNOTATED, WINDOWS  # noqa: E402
import power_netlist  # noqa: E402

SUM_TOLERANCE = 0.005
SCENARIO_NAMES = {"workload": "full load", "idle": "idle",
                  **{scenario: f"half load {mask}" for scenario, mask in HALF_MASKS.items()}}
TABLE_CORNER = "TT"
LEAKAGE_SCENARIO = "workload"
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
PARTS = ("internal", "switching", "leakage", "total")
CLOCK_PORTS = ("core_clk", "fabric_clk")
UNITS_SHOWN = 10

# Requirements' count of SRAM power while accessed, in mW
MACRO_MW = {"fakeram7_256x256": 5.0, "fakeram_256x128": 3.0}
MACRO_OUTPUTS = {"rd_out"}

BUFFER = re.compile(r"^(BUF|INV|CKINVDC|HB\d)")
CLOCK_GATE = re.compile(r"^ICG")
ANNOTATION = re.compile(r"^\s*(vcd|saif|input|unannotated)\s+(\d+)\s*$")
INSTANCE_LINE = re.compile(r"^(\S+)\t(\S+)\t(\S+) (\S+) (\S+) (\S+)$")
NOMINAL = re.compile(r"\bnom_(voltage|temperature)\s*:\s*([-0-9.]+)\s*;")


class TableError(Exception):
    pass


# Session outputs
def read_span(folder, name):
    path = folder / f"{name}.span"
    try:
        label, start, end = path.read_text().split()
        start, end = int(start), int(end)
    except (OSError, ValueError):
        raise TableError(f"{path} is missing or unreadable") from None
    if label != name or end <= start:
        raise TableError(f"{path} does not give a window {name}")
    return start, end


def read_session(folder, scenario, corner):
    path = folder / f"{scenario}_{corner}.session"
    if not path.is_file():
        raise TableError(f"{path} is missing")
    session = {}
    done = set()
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        if key == "window":
            done.add(value)
        elif key in ("corner", "stage", "clocks", "parasitics"):
            session[key] = value
        else:
            raise TableError(f"{path}: unreadable line '{line}'")
    expected = {f"{scenario}_{window}" for window in WINDOWS[scenario]}
    missing = sorted(expected - done)
    if missing or len(session) != 4:
        raise TableError(f"{path}: the OpenROAD session did not finish (windows missing: {missing})")
    if done - expected:
        raise TableError(f"{path}: the session read windows of another scenario: {sorted(done - expected)}")
    if session["corner"] != corner:
        raise TableError(f"{path}: the session ran corner {session['corner']}, not {corner}")
    if session["parasitics"] != "spef" or session["clocks"] != "propagated":
        raise TableError(f"{path}: parasitics {session['parasitics']} and clocks {session['clocks']}, "
                         f"where SPEF and a propagated tree are needed")
    return session


def read_groups(folder, name, corner):
    path = folder / f"{name}_{corner}.json"
    try:
        groups = json.loads(path.read_text())
        table = {group: {part: float(groups[group][part]) for part in PARTS} for group in GROUPS}
    except (OSError, ValueError, KeyError, TypeError) as problem:
        raise TableError(f"{path}: a power group or part is missing ({problem})") from None
    standard = {part: table["Total"][part] - table["Macro"][part] for part in PARTS}
    if not 0.0 < standard["total"] or table["Macro"]["total"] < 0.0:
        raise TableError(f"{path}: total {table['Total']['total']} W and macro {table['Macro']['total']} W "
                         f"do not make sense")
    return standard, table


def read_annotation(folder, name, corner):
    path = folder / f"{name}_{corner}.annotation"
    if not path.is_file():
        raise TableError(f"{path} is missing")
    counts = {}
    for line in path.read_text().splitlines():
        match = ANNOTATION.match(line)
        if not match:
            raise TableError(f"{path}: unreadable line '{line}'")
        counts[match.group(1)] = int(match.group(2))
    if "vcd" not in counts or "unannotated" not in counts:
        raise TableError(f"{path}: no vcd and unannotated counts")
    share = counts["vcd"] / sum(counts.values())
    if share < MIN_ANNOTATED:
        raise TableError(f"{path}: only {share:.1%} of the pins are annotated, at least {MIN_ANNOTATED:.0%} needed")
    return share


def read_instances(folder, name, corner):
    path = folder / f"{name}_{corner}.instances"
    if not path.is_file():
        raise TableError(f"{path} is missing")
    instances = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            match = INSTANCE_LINE.match(line.rstrip("\n"))
            if not match:
                raise TableError(f"{path}:{number}: unreadable line '{line.rstrip()}'")
            try:
                power = tuple(float(value) for value in match.groups()[2:])
            except ValueError:
                raise TableError(f"{path}:{number}: unreadable power '{line.rstrip()}'") from None
            instances[match.group(1)] = (match.group(2), power)
    if not instances:
        raise TableError(f"{path} lists no instance")
    return instances


# Units of the flat netlist
def pin_directions(liberty_files, masters):
    directions = {}
    for path in liberty_files:
        try:
            cells = liberty_cells.read_liberty_cells(path, masters)
        except (OSError, liberty_cells.ModelError) as problem:
            raise TableError(f"{path}: {problem}") from None
        for master, cell in cells.items():
            directions[master] = {pin: direction for pin, (direction, _) in liberty_cells.pins_of(cell).items()}
    return directions


def connectivity(netlist, refs, directions):
    try:
        _, ports, pins = power_netlist.read_netlist(netlist)
    except (power_netlist.NetlistError, OSError) as problem:
        raise TableError(f"{netlist}: {problem}") from None
    drivers = {}
    loads = defaultdict(list)
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    for net, members in pins.items():
        for member in members:
            instance, pin = member.rsplit("/", 1)
            base = pin.split("[")[0]
            master = refs.get(instance)
            if master is None:
                continue
            if master in MACRO_MW:
                direction = "output" if base in MACRO_OUTPUTS else "input"
            elif base in directions.get(master, {}):
                direction = directions[master][base]
            else:
                raise TableError(f"{netlist}: no direction for pin {pin} of {master} ({instance})")
            if direction == "output":
                drivers[net] = instance
                outputs[instance].append(net)
            else:
                loads[net].append((instance, base))
                inputs[instance].append(net)
    missing = [port for port in CLOCK_PORTS if port not in ports]
    if missing:
        raise TableError(f"{netlist}: clock ports {missing} are missing")
    return drivers, loads, inputs, outputs


def clock_tree(refs, loads, outputs):
    """Buffers, inverters and clock gates reached from the clock ports."""
    tree = set()
    nets = list(CLOCK_PORTS)
    while nets:
        net = nets.pop()
        for instance, pin in loads.get(net, ()):
            master = refs[instance]
            passes = (BUFFER.match(master) and pin == "A") or (CLOCK_GATE.match(master) and pin == "CLK")
            if passes and instance not in tree:
                tree.add(instance)
                nets.extend(outputs.get(instance, ()))
    return tree


def named_unit(instance):
    if instance.startswith("u_"):
        return instance.split(".", 1)[0]
    if "$" in instance:
        return "top level"
    return None


def assign_units(refs, drivers, loads, inputs, outputs, tree):
    """Each named instance keeps its own unit, and an unnamed cell takes the unit of the nearest named cells
    that it drives, or failing those, of the cells that drive it."""
    units = {instance: "clock tree" for instance in tree}
    frontier = []
    for instance in refs:
        if instance not in units and named_unit(instance):
            units[instance] = named_unit(instance)
            frontier.append(instance)

    # Backward from the named cells
    while frontier:
        votes = defaultdict(Counter)
        for instance in frontier:
            for net in inputs.get(instance, ()):
                driver = drivers.get(net)
                if driver is not None and driver not in units:
                    votes[driver][units[instance]] += 1
        frontier = []
        for driver, counts in votes.items():
            units[driver] = max(sorted(counts), key=counts.get)
            frontier.append(driver)

    # Forward from the drivers, for cells that reach no named cell
    changed = True
    while changed:
        changed = False
        for instance in refs:
            if instance in units:
                continue
            counts = Counter(units[drivers[net]] for net in inputs.get(instance, ())
                             if drivers.get(net) in units and units[drivers[net]] != "clock tree")
            if counts:
                units[instance] = max(sorted(counts), key=counts.get)
                changed = True
    for instance in refs:
        units.setdefault(instance, "unattributed")
    return units


# SRAM accesses
def macro_pins(header_lines, macros):
    """Identifiers of each macro's clk, ce_in and we_in in a pin-level dump."""
    wanted = {}
    scope = []
    for line in header_lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var" and scope and scope[-1] in macros and words[4] in ("clk", "ce_in", "we_in"):
            wanted.setdefault(words[3], []).append((scope[-1], words[4]))
    found = defaultdict(set)
    for members in wanted.values():
        for macro, pin in members:
            found[macro].add(pin)
    incomplete = [macro for macro in macros if found[macro] != {"clk", "ce_in", "we_in"}]
    if incomplete:
        raise TableError(f"the dump lacks clk, ce_in or we_in of {', '.join(sorted(incomplete))}")
    return wanted


def count_accesses(vcd, macros):
    """Rising edges of each macro's clock with ce_in high before the edge, those with we_in high too, and the
    dump's last time."""
    try:
        stream = open(vcd, "rb")
    except OSError as problem:
        raise TableError(f"{vcd}: {problem}") from None
    with stream:
        header = []
        for line in stream:
            header.append(line.decode())
            if line.startswith(b"$enddefinitions"):
                break
        else:
            raise TableError(f"{vcd}: the header has no $enddefinitions")
        if "$timescale 1ps $end" not in " ".join("".join(header).split()):
            raise TableError(f"{vcd}: the dump's timescale is not 1 ps")
        wanted = {key.encode(): members for key, members in macro_pins(header, macros).items()}
        value = {(macro, pin): None for members in wanted.values() for macro, pin in members}
        accesses = Counter()
        writes = Counter()
        pending = []
        started = False
        last = None
        for line in stream:
            if line.startswith(b"#"):
                last = int(line[1:])
                if started:
                    for macro, pin, new in pending:
                        if pin == "clk" and value[(macro, "clk")] == "0" and new == "1":
                            if value[(macro, "ce_in")] == "1":
                                accesses[macro] += 1
                                if value[(macro, "we_in")] == "1":
                                    writes[macro] += 1
                for macro, pin, new in pending:
                    value[(macro, pin)] = new
                pending = []
                started = True
                continue
            if line[:1] in (b"0", b"1", b"x", b"z", b"X", b"Z"):
                members = wanted.get(line[1:].rstrip())
                if members:
                    new = chr(line[0])
                    pending.extend((macro, pin, new) for macro, pin in members)
        for macro, pin, new in pending:
            if pin == "clk" and value[(macro, "clk")] == "0" and new == "1" and value[(macro, "ce_in")] == "1":
                accesses[macro] += 1
                writes[macro] += value[(macro, "we_in")] == "1"
    return accesses, writes, last


# Table
def nominal(path):
    try:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            head = stream.read(1 << 16)
    except OSError as problem:
        raise TableError(f"{path}: {problem}") from None
    found = dict(NOMINAL.findall(head))
    if set(found) != {"voltage", "temperature"}:
        raise TableError(f"{path}: no nom_voltage and nom_temperature")
    return float(found["voltage"]), float(found["temperature"])


def weighted(values, lengths):
    return sum(value * length for value, length in zip(values, lengths)) / sum(lengths)


def mw(watts):
    return f"{watts * 1000:9.3f}"


def build(args):
    reports = Path(args.reports)
    activity = Path(args.activity)
    corners = dict(item.split("=", 1) for item in args.corner_liberty)
    if TABLE_CORNER not in corners:
        raise TableError(f"no Liberty file given for the table's corner {TABLE_CORNER}")
    lines = []
    notes = []

    # Windows and sessions
    spans = {}
    sessions = {}
    for scenario, windows in WINDOWS.items():
        sessions[scenario] = read_session(reports, scenario, TABLE_CORNER)
        for window in windows:
            spans[f"{scenario}_{window}"] = read_span(activity, f"{scenario}_{window}")
    lengths = {scenario: [spans[f"{scenario}_{window}"][1] - spans[f"{scenario}_{window}"][0]
                          for window in windows] for scenario, windows in WINDOWS.items()}
    for scenario in HALF_MASKS:
        if lengths[scenario] != lengths["workload"]:
            raise TableError(f"the {scenario} windows ({lengths[scenario]} ps) differ from the full-load ones "
                             f"({lengths['workload']} ps)")

    # Standard cells by scenario
    standard = {}
    liberty_macro = {}
    annotated = []
    per_window_instances = {}
    for scenario, windows in WINDOWS.items():
        parts = []
        macro = []
        for window in windows:
            name = f"{scenario}_{window}"
            cells, table = read_groups(reports, name, TABLE_CORNER)
            annotated.append(read_annotation(reports, name, TABLE_CORNER))
            parts.append(cells)
            macro.append(table["Macro"]["total"])
            per_window_instances[name] = read_instances(reports, name, TABLE_CORNER)
        standard[scenario] = {part: weighted([cell[part] for cell in parts], lengths[scenario]) for part in PARTS}
        liberty_macro[scenario] = weighted(macro, lengths[scenario])
    idle_ratio = standard["idle"]["total"] / standard["workload"]["total"]
    half_ratios = {scenario: standard[scenario]["total"] / standard["workload"]["total"] for scenario in HALF_MASKS}
    worst = max(half_ratios, key=half_ratios.get)

    # Units
    refs = {}
    for instances in per_window_instances.values():
        for instance, (master, _) in instances.items():
            refs[instance] = master
    masters = set(refs.values()) - set(MACRO_MW)
    # A cell without Liberty (the tap cells) may stand only where it has no signal pin.
    directions = pin_directions(args.liberty, masters)
    drivers, loads, inputs, outputs = connectivity(args.netlist, refs, directions)
    tree = clock_tree(refs, loads, outputs)
    if not tree:
        raise TableError("no clock tree was traced from the clock ports")
    units = assign_units(refs, drivers, loads, inputs, outputs, tree)

    unit_power = {}
    for scenario, windows in WINDOWS.items():
        sums = []
        for window in windows:
            name = f"{scenario}_{window}"
            total = defaultdict(lambda: [0.0] * 4)
            for instance, (master, power) in per_window_instances[name].items():
                if master in MACRO_MW:
                    continue
                unit = units.get(instance)
                if unit is None:
                    raise TableError(f"{name}: instance {instance} is not in the netlist")
                for index in range(4):
                    total[unit][index] += power[index]
            listed = sum(values[3] for values in total.values())
            expected, _ = read_groups(reports, name, TABLE_CORNER)
            if abs(listed - expected["total"]) > SUM_TOLERANCE * expected["total"]:
                raise TableError(f"{name}: the instances sum to {listed * 1000:.3f} mW, the design to "
                                 f"{expected['total'] * 1000:.3f} mW")
            sums.append(total)
        unit_power[scenario] = {unit: [weighted([window_sum[unit][index] for window_sum in sums], lengths[scenario])
                                       for index in range(4)]
                                for unit in set().union(*sums)}
    clock_group = weighted([read_groups(reports, f"workload_{window}", TABLE_CORNER)[1]["Clock"]["total"]
                            for window in WINDOWS["workload"]], lengths["workload"])

    # SRAMs as the requirements count them
    macros = {instance: master for instance, master in refs.items() if master in MACRO_MW}
    if not macros:
        raise TableError("the instance lists hold no SRAM macro")
    access_rows = {}
    sram = {}
    for scenario, windows in WINDOWS.items():
        energy = 0.0
        for window in windows:
            name = f"{scenario}_{window}"
            cycles = (spans[name][1] - spans[name][0]) / args.period_ps
            accesses, writes, last = count_accesses(activity / f"{name}.vcd", macros)
            if last is None or last < spans[name][1]:
                raise TableError(f"{name}.vcd ends at {last} ps, before its window's end at {spans[name][1]} ps")
            access_rows[name] = (cycles, accesses, writes)
            energy += sum(MACRO_MW[macros[macro]] / 1000 * accesses[macro] for macro in macros) * args.period_ps
        sram[scenario] = energy / sum(lengths[scenario])

    # Leakage by corner
    leakage = {}
    for corner, path in sorted(corners.items(), key=lambda item: "SSTTFF".index(item[0])):
        if corner != TABLE_CORNER:
            read_session(reports, LEAKAGE_SCENARIO, corner)
        values = []
        for window in WINDOWS[LEAKAGE_SCENARIO]:
            cells, _ = read_groups(reports, f"{LEAKAGE_SCENARIO}_{window}", corner)
            read_annotation(reports, f"{LEAKAGE_SCENARIO}_{window}", corner)
            values.append(cells["leakage"])
        leakage[corner] = (weighted(values, lengths[LEAKAGE_SCENARIO]), *nominal(path))

    # Report
    session = sessions["workload"]
    lines.append(f"Power of issime_fce at {TABLE_CORNER}, from bench activity on the final netlist")
    lines.append(f"Generated by scripts/power/power_table.py from {reports} and {activity}")
    lines.append(f"Netlist {args.netlist}, database stage {session['stage']}, SPEF, clocks propagated, "
                 f"{min(annotated):.1%} of pins annotated at least")
    lines.append("Windows: " + ", ".join(f"{name} {start / 1000:.1f} to {end / 1000:.1f} ns"
                                         for name, (start, end) in spans.items()))
    lines.append("")
    lines.append("Standard cells (mW)     internal switching   leakage     total  of full load")
    for scenario in WINDOWS:
        values = standard[scenario]
        if scenario in HALF_MASKS:
            ratio = f"  {half_ratios[scenario]:6.1%} (limit {HALF_LIMIT:.0%})"
        elif scenario == "idle":
            ratio = f"  {idle_ratio:6.1%} (limit {IDLE_LIMIT:.0%})"
        else:
            ratio = ""
        lines.append(f"{SCENARIO_NAMES[scenario]:20}" + "".join(mw(values[part]) + " " for part in PARTS).rstrip()
                     + ratio)
    lines.append(f"The worst half load is mask {HALF_MASKS[worst]} ({worst}), at {half_ratios[worst]:.1%} "
                 f"of full load.")
    lines.append("")

    order = sorted(unit_power["workload"], key=lambda unit: -unit_power["workload"][unit][3])
    shown = [unit for unit in order if unit != "unattributed"][:UNITS_SHOWN]
    if "unattributed" in order:
        shown.append("unattributed")
    rest = [unit for unit in order if unit not in shown]
    others = [*HALF_MASKS, "idle"]
    lines.append("Units at full load (mW)  internal switching   leakage     total"
                 + "".join(f"{'half ' + HALF_MASKS[scenario]:>10}" for scenario in HALF_MASKS) + "      idle")
    for unit in shown:
        full = unit_power["workload"][unit]
        lines.append(f"{unit:20}" + "".join(mw(value) + " " for value in full)
                     + " ".join(mw(unit_power[scenario].get(unit, [0.0] * 4)[3]) for scenario in others))
    if rest:
        summed = [sum(unit_power["workload"][unit][index] for unit in rest) for index in range(4)]
        lines.append(f"{f'{len(rest)} other units':20}" + "".join(mw(value) + " " for value in summed)
                     + " ".join(mw(sum(unit_power[scenario].get(unit, [0.0] * 4)[3] for unit in rest))
                                for scenario in others))
        lines.append("  " + ", ".join(rest))
    lines.append(f"The clock tree is traced from {' and '.join(CLOCK_PORTS)} through buffers, inverters and "
                 f"clock gates ({len(tree)} cells). OpenSTA's clock group gives {clock_group * 1000:.3f} mW at full "
                 f"load.")
    lines.append("Unnamed cells take the unit of the nearest named cells that they drive.")
    lines.append("")

    lines.append("SRAM macros, counted at 5 mW (256x256) and 3 mW (256x128) in each core_clk cycle in which the "
                 "macro clock rises with ce_in high (ESTIMATE: abstract macro model)")
    header = "accesses (writes)      " + "".join(f"{name:>16}" for name in access_rows)
    lines.append(header)
    for macro in sorted(macros):
        lines.append(f"{macro:23}" + "".join(f"{f'{rows[1][macro]} ({rows[2][macro]})':>16}"
                                              for rows in access_rows.values()))
    lines.append(f"{'cycles':23}" + "".join(f"{rows[0]:>16.0f}" for rows in access_rows.values()))
    lines.append("SRAMs (mW)          " + "  ".join(f"{SCENARIO_NAMES[scenario]} {sram[scenario] * 1000:.3f}"
                                                    for scenario in WINDOWS))
    lines.append("The macros' Liberty (typical only) gives " + ", ".join(
        f"{SCENARIO_NAMES[scenario]} {liberty_macro[scenario] * 1000:.3f}" for scenario in WINDOWS)
        + " mW, which is not used here.")
    lines.append("Block (mW)          " + "  ".join(
        f"{SCENARIO_NAMES[scenario]} {(standard[scenario]['total'] + sram[scenario]) * 1000:.3f}"
        for scenario in WINDOWS) + "  (standard cells and SRAMs as counted, ESTIMATE)")
    lines.append("")

    lines.append(f"Standard-cell leakage by corner, full-load activity (mW)")
    for corner, (watts, volts, temperature) in leakage.items():
        lines.append(f"{corner}  {volts:.2f} V {temperature:5.0f} C  {mw(watts)}")
    lines.append("")
    failures = []
    if idle_ratio > IDLE_LIMIT:
        failures.append(f"idle power is {idle_ratio:.1%} of full load, above {IDLE_LIMIT:.0%}")
    for scenario, ratio in half_ratios.items():
        if ratio > HALF_LIMIT:
            failures.append(f"half-load power at mask {HALF_MASKS[scenario]} ({scenario}) is {ratio:.1%} of full "
                            f"load, above {HALF_LIMIT:.0%}")
    lines.extend(f"OVER: {failure}" for failure in failures)
    lines.append("POWER TABLE DONE")
    text = "\n".join(lines) + "\n"
    Path(args.output).write_text(text)

    short = [f"power_table: {args.output}",
             f"  standard cells at {TABLE_CORNER}: full {standard['workload']['total'] * 1000:.3f} mW, "
             f"idle {standard['idle']['total'] * 1000:.3f} mW ({idle_ratio:.1%}, limit {IDLE_LIMIT:.0%})",
             "  half load: " + ", ".join(f"mask {HALF_MASKS[scenario]} {standard[scenario]['total'] * 1000:.3f} mW "
                                         f"({ratio:.1%})" for scenario, ratio in half_ratios.items())
             + f", worst {HALF_MASKS[worst]} (limit {HALF_LIMIT:.0%})",
             "  largest units at full load: " + ", ".join(
                 f"{unit} {unit_power['workload'][unit][3] * 1000:.2f}" for unit in order[:5]) + " mW",
             "  SRAMs as counted: " + ", ".join(f"{SCENARIO_NAMES[scenario]} {sram[scenario] * 1000:.2f}"
                                                for scenario in WINDOWS) + " mW (estimate)",
             "  leakage: " + ", ".join(f"{corner} {watts * 1000:.3f} mW" for corner, (watts, _, _) in leakage.items())]
    short.extend(f"  OVER: {failure}" for failure in failures)
    short.append("POWER TABLE DONE")
    print("\n".join(short))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder of the power_table.tcl sessions")
    parser.add_argument("--activity", required=True, help="folder of the window VCDs and spans of check-power")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="standard-cell Liberty, for pin directions")
    parser.add_argument("--corner-liberty", nargs="+", required=True, metavar="CORNER=FILE",
                        help="one Liberty file of each corner, for its voltage and temperature")
    parser.add_argument("--period-ps", type=int, default=1000, help="core_clk period")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        return build(args)
    except (TableError, OSError) as problem:
        print(f"power_table: {problem}")
        print("POWER TABLE FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
