#!/usr/bin/env python3
"""Power table of the final netlist: half load by token mask, units, clock gates, SRAMs as the requirements count
them, and leakage by corner."""

import argparse
import gzip
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty_cells  # noqa: E402
import power_check  # noqa: E402
from power_check import CheckError, HALF_LIMIT, IDLE_LIMIT, MIN_ANNOTATED, mask_text, windows_of  # noqa: E402
import power_netlist  # noqa: E402

SUM_TOLERANCE = 0.005
CHECK_TOLERANCE = 1e-4
TABLE_CORNER = "TT"
LEAKAGE_SCENARIO = "workload"
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
PARTS = ("internal", "switching", "leakage", "total")
CLOCK_PORTS = ("core_clk", "fabric_clk")
LANE_GROUP_TOKENS = 4
BUFFER_TOKENS = 2
MASKS_PER_LINE = 6

# Requirements' count of SRAM power while accessed, in mW
MACRO_MW = {"fakeram7_256x256": 5.0, "fakeram_256x128": 3.0}
MACRO_OUTPUTS = {"rd_out"}
MACRO_CLOCK = "clk"

BUFFER = re.compile(r"^(BUF|INV|CKINVDC|HB\d)")
CLOCK_GATE = re.compile(r"^ICG")
ANNOTATION = re.compile(r"^\s*(vcd|saif|input|unannotated)\s+(\d+)\s*$")
INSTANCE_LINE = re.compile(r"^(\S+)\t(\S+)\t(\S+) (\S+) (\S+) (\S+)$")
NOMINAL = re.compile(r"\bnom_(voltage|temperature)\s*:\s*([-0-9.]+)\s*;")
EXTREME = re.compile(r"^(worst|best) half load\s+[0-9.]+ mW\s+([0-9.]+%) of full load \(limit \d+%\) at mask "
                     r"(0x[0-9A-F]{2}) \((half(?:_[0-9a-f]{2})?)\)$", re.MULTILINE)
VERDICT = re.compile(r"^POWER CHECK (PASS|FAIL)$", re.MULTILINE)
ARRAY_INDEX = re.compile(r"\[\d+\]")

# Rows of the unit breakdown
UNIT_ROWS = (
    ("dot-product array (u_dot)", re.compile(r"^u_dot$")),
    ("statistics (u_stats)", re.compile(r"^u_stats$")),
    ("gradient (u_grad)", re.compile(r"^u_grad$")),
    ("lane group A (u_lane_group_a)", re.compile(r"^u_lane_group_a$")),
    ("lane group B (u_lane_group_b)", re.compile(r"^u_lane_group_b$")),
    ("output stage (u_grad_out)", re.compile(r"^u_grad_out$")),
    ("sequencer (u_seq)", re.compile(r"^u_seq$")),
    ("top-level pipeline registers", re.compile(r"^top level$")),
    ("top-level clock gate enables", re.compile(r"^u_\w+_gate$")),
    ("staging and stream logic", re.compile(r"^u_(hidden_in|weight_in|loss_out|cdc|regs|core_reset_sync|"
                                            r"fabric_reset_sync|hidden_buf\d|weight_buf\d|dhidden_buf\d)$")),
    ("clock tree", re.compile(r"^clock tree$")),
    ("unattributed", re.compile(r"^unattributed$")),
)
STAGING_PART = ("  of which dHidden wrappers", re.compile(r"^u_dhidden_buf\d$"))


# Parasitics that a session must have read
PARASITICS = "spef"

class TableError(Exception):
    pass


# Check-power results
def read_check_report(folder):
    path = folder / "power_report.txt"
    try:
        text = path.read_text()
    except OSError:
        raise TableError(f"{path} is missing") from None
    if not VERDICT.search(text):
        raise TableError(f"{path} has no verdict, so check-power did not finish")
    extremes = {}
    for label, ratio, mask, scenario in EXTREME.findall(text):
        extremes[label] = (scenario, int(mask, 16), ratio)
    if set(extremes) != {"worst", "best"}:
        raise TableError(f"{path} does not name the worst and the best half load")
    return extremes


def check_results(folder):
    """Standard-cell power of every check-power scenario, from its reports, with best and worst as its report
    names them."""
    halves = power_check.read_scenarios(folder / "half_scenarios")
    extremes = read_check_report(folder)
    power = {}
    for scenario in ["workload", *halves, "idle"]:
        power_check.read_session(folder, scenario)
        energy = 0.0
        duration = 0
        for window in windows_of(scenario):
            start, end = power_check.read_span(folder, f"{scenario}_{window}")
            standard, _ = power_check.read_power(folder, f"{scenario}_{window}")
            energy += standard * (end - start)
            duration += end - start
        power[scenario] = energy / duration
    ratios = {scenario: power[scenario] / power["workload"] for scenario in halves}
    for label, pick in (("worst", max), ("best", min)):
        scenario, mask, ratio = extremes[label]
        if (scenario not in halves or halves[scenario] != mask or f"{ratios[scenario]:.1%}" != ratio
                or f"{ratios[pick(ratios, key=ratios.get)]:.1%}" != ratio):
            raise TableError(f"{folder / 'power_report.txt'} gives the {label} half load as {ratio} at "
                             f"{mask_text(mask)} ({scenario}), which its reports do not")
    return halves, power, ratios, extremes["best"][0], extremes["worst"][0]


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
    expected = {f"{scenario}_{window}" for window in windows_of(scenario)}
    missing = sorted(expected - done)
    if missing or len(session) != 4:
        raise TableError(f"{path}: the OpenROAD session did not finish (windows missing: {missing})")
    if done - expected:
        raise TableError(f"{path}: the session read windows of another scenario: {sorted(done - expected)}")
    if session["corner"] != corner:
        raise TableError(f"{path}: the session ran corner {session['corner']}, not {corner}")
    if session["parasitics"] != PARASITICS or session["clocks"] != "propagated":
        raise TableError(f"{path}: parasitics {session['parasitics']} and clocks {session['clocks']}, "
                         f"where {PARASITICS} parasitics and a propagated tree are needed")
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
def cell_pins(liberty_files, masters):
    """Pin directions of each master, its clock pins, the masters that store state, and the clock gates'
    outputs."""
    directions = {}
    clocks = {}
    registers = set()
    gate_outputs = {}
    for path in liberty_files:
        try:
            cells = liberty_cells.read_liberty_cells(path, masters)
        except (OSError, liberty_cells.ModelError) as problem:
            raise TableError(f"{path}: {problem}") from None
        for master, cell in cells.items():
            pins = liberty_cells.pins_of(cell)
            directions[master] = {pin: direction for pin, (direction, _) in pins.items()}
            clocks[master] = {pin for pin, (_, group) in pins.items() if group.attributes.get("clock") == "true"}
            if cell.children("ff") or cell.children("latch"):
                registers.add(master)
            outputs = [pin for pin, (_, group) in pins.items() if group.attributes.get("clock_gate_out_pin") == "true"]
            if outputs:
                gate_outputs[master] = outputs[0]
    return directions, clocks, registers, gate_outputs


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
                outputs[instance].append((net, base))
            else:
                loads[net].append((instance, base))
                inputs[instance].append(net)
    missing = [port for port in CLOCK_PORTS if port not in ports]
    if missing:
        raise TableError(f"{netlist}: clock ports {missing} are missing")
    return drivers, loads, inputs, outputs


def clock_tree(refs, loads, outputs):
    """Buffers, inverters and clock gates reached from the clock ports, each with the net at its clock input."""
    tree = {}
    nets = list(CLOCK_PORTS)
    while nets:
        net = nets.pop()
        for instance, pin in loads.get(net, ()):
            master = refs[instance]
            passes = (BUFFER.match(master) and pin == "A") or (CLOCK_GATE.match(master) and pin == "CLK")
            if passes and instance not in tree:
                tree[instance] = net
                nets.extend(output for output, _ in outputs.get(instance, ()))
    return tree


def named_unit(instance):
    if instance.startswith("u_"):
        return instance.split(".", 1)[0]
    if "$" in instance:
        return "top level"
    return None


# Gates of the top level and the units that their clocks serve
REGION_GATES = {"u_dot_gate": "u_dot", "u_lane_a_gate": "u_lane_group_a", "u_lane_b_gate": "u_lane_group_b",
                "u_output_gate": "u_grad_out", "u_stats_gate": "u_stats", "u_grad_gate": "u_grad"}


def gate_unit(gate):
    head = gate.split(".", 1)[0]
    if head in REGION_GATES:
        return REGION_GATES[head]
    if head.endswith("_gate"):
        raise TableError(f"the top-level clock gate {gate} serves no known unit")
    return head


def register_clocks(refs, loads, outputs, tree, owners, clocks, registers):
    """The gate or root trunk above each register's clock pin."""
    found = {}
    nets = [(port, port) for port in CLOCK_PORTS]
    nets.extend((net, owners[instance]) for instance in tree for net, _ in outputs.get(instance, ()))
    for net, owner in nets:
        for instance, pin in loads.get(net, ()):
            master = refs[instance]
            if instance not in tree and master in registers and pin in clocks.get(master, ()):
                found[instance] = owner
    return found


def assign_units(refs, drivers, inputs, tree, clocked_by):
    """Each named instance keeps its own unit, and an unnamed cell takes the unit of the nearest named cells
    that it drives, or failing those, of the cells that drive it.

    Flattening names a register after the top-level net that it drives when its output is a port of its
    unit, so such a register takes the unit of the clock gate that clocks it. Only those on an ungated
    root clock stay at the top level."""
    units = {instance: "clock tree" for instance in tree}
    frontier = []
    for instance in refs:
        if instance not in units and named_unit(instance):
            unit = named_unit(instance)
            owner = clocked_by.get(instance)
            if unit == "top level" and owner is not None and owner not in CLOCK_PORTS:
                unit = gate_unit(owner)
            units[instance] = unit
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


# Clock gates
def gate_name(instance):
    return instance[:-len(".u_icg")] if instance.endswith(".u_icg") else instance


def clock_owners(refs, drivers, tree):
    """The clock gate or root trunk that each tree cell belongs to: the nearest gate above it, itself included,
    or the root port when no gate lies above."""
    owners = {}
    for instance in tree:
        path = []
        current = instance
        while current not in owners:
            if CLOCK_GATE.match(refs[current]):
                owners[current] = current
                break
            path.append(current)
            net = tree[current]
            if net in CLOCK_PORTS:
                owners[current] = net
                break
            current = drivers[net]
        for member in path:
            owners[member] = owners[current]
    return owners


def clock_sinks(refs, loads, outputs, tree, owners, clocks, registers):
    """Register and macro clock pins below each gate and trunk, and any other load on a clock net."""
    sinks = defaultdict(Counter)
    nets = [(port, port) for port in CLOCK_PORTS]
    nets.extend((net, owners[instance]) for instance in tree for net, _ in outputs.get(instance, ()))
    for net, owner in nets:
        for instance, pin in loads.get(net, ()):
            if instance in tree:
                continue
            master = refs[instance]
            if master in MACRO_MW and pin == MACRO_CLOCK:
                sinks[owner]["macros"] += 1
            elif master in registers and pin in clocks.get(master, ()):
                sinks[owner]["registers"] += 1
            else:
                sinks[owner]["other"] += 1
    return sinks


# Dumps
def dump_pins(header_lines, macros, gates, instances):
    """Identifiers of each macro's clk, ce_in and we_in, each gate's output and the clock ports in a pin-level
    dump."""
    wanted = defaultdict(list)
    scope = []
    for line in header_lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var" and scope:
            owner, pin = scope[-1], words[4]
            if owner in macros and pin in (MACRO_CLOCK, "ce_in", "we_in"):
                wanted[words[3]].append((owner, pin))
            elif owner in gates and pin == gates[owner]:
                wanted[words[3]].append((owner, pin))
            elif owner not in instances and pin in CLOCK_PORTS:
                wanted[words[3]].append((None, pin))
    found = {member for members in wanted.values() for member in members}
    lacking = [f"{macro}/{pin}" for macro in macros for pin in (MACRO_CLOCK, "ce_in", "we_in")
               if (macro, pin) not in found]
    lacking += [f"{gate}/{pin}" for gate, pin in gates.items() if (gate, pin) not in found]
    lacking += [port for port in CLOCK_PORTS if (None, port) not in found]
    if lacking:
        raise TableError(f"the dump lacks {', '.join(sorted(lacking)[:5])}" + (" and more" if len(lacking) > 5 else ""))
    return wanted


def scan_dump(vcd, macros, gates, instances):
    """Rising edges of the clock ports and of each gate's output, accesses of each macro (its clock rising with
    ce_in high before the edge) and writes among them, and the dump's last time."""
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
        wanted = {key.encode(): members for key, members in dump_pins(header, macros, gates, instances).items()}
        value = {member: None for members in wanted.values() for member in members}
        rises = Counter()
        accesses = Counter()
        writes = Counter()
        pending = []
        last = None

        def settle():
            for member, new in pending:
                if new == "1" and value[member] == "0":
                    rises[member] += 1
                    owner, pin = member
                    if pin == MACRO_CLOCK and value[(owner, "ce_in")] == "1":
                        accesses[owner] += 1
                        writes[owner] += value[(owner, "we_in")] == "1"
            for member, new in pending:
                value[member] = new
            pending.clear()

        for line in stream:
            if line.startswith(b"#"):
                last = int(line[1:])
                settle()
                continue
            if line[:1] in (b"0", b"1", b"x", b"z", b"X", b"Z"):
                members = wanted.get(line[1:].rstrip())
                if members:
                    new = chr(line[0])
                    pending.extend((member, new) for member in members)
        settle()
    return rises, accesses, writes, last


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


def token_class(mask):
    tokens = [token for token in range(2 * LANE_GROUP_TOKENS) if mask >> token & 1]
    group_a = sum(token < LANE_GROUP_TOKENS for token in tokens)
    buffers = sorted({token // BUFFER_TOKENS for token in tokens})
    return f"{group_a}-{len(tokens) - group_a}", ",".join(str(buffer) for buffer in buffers)


def pair_count(mask):
    """Token pairs t and t+4 with an active token. Each such pair has its weight words read and its dHidden
    period issued, whichever of the two tokens is active."""
    return len({token % LANE_GROUP_TOKENS for token in range(2 * LANE_GROUP_TOKENS) if mask >> token & 1})


def token_share(label, mask):
    """The part of a row's full-load power that the mask's active tokens account for."""
    if label.startswith("lane group A"):
        return bin(mask & 0x0F).count("1") / LANE_GROUP_TOKENS
    if label.startswith("lane group B"):
        return bin(mask >> LANE_GROUP_TOKENS).count("1") / LANE_GROUP_TOKENS
    return bin(mask).count("1") / (2 * LANE_GROUP_TOKENS)


def duty_text(values):
    low, high = min(values), max(values)
    return f"{low:.2%}" if low == high else f"{low:.2%}-{high:.2%}"


def extremes(args):
    found = read_check_report(Path(args.check))
    print(found["best"][0], found["worst"][0])
    return 0


def build(args):
    reports = Path(args.reports)
    check = Path(args.check)
    activity = Path(args.activity)
    corners = dict(item.split("=", 1) for item in args.corner_liberty)
    if TABLE_CORNER not in corners:
        raise TableError(f"no Liberty file given for the table's corner {TABLE_CORNER}")
    lines = []

    # Every mask from check-power
    halves, check_power, half_ratios, best, worst = check_results(check)
    idle_ratio = check_power["idle"] / check_power["workload"]
    compared = list(dict.fromkeys(["workload", best, worst]))
    shown = compared + ["idle"]
    names = {"workload": "full load", "idle": "idle", best: f"best {mask_text(halves[best])}",
             worst: f"worst {mask_text(halves[worst])}"}

    # Windows and sessions of the table
    spans = {}
    sessions = {}
    for scenario in shown:
        sessions[scenario] = read_session(reports, scenario, TABLE_CORNER)
        for window in windows_of(scenario):
            spans[f"{scenario}_{window}"] = read_span(activity, f"{scenario}_{window}")
    lengths = {scenario: [spans[f"{scenario}_{window}"][1] - spans[f"{scenario}_{window}"][0]
                          for window in windows_of(scenario)] for scenario in shown}
    for scenario in compared:
        if lengths[scenario] != lengths["workload"]:
            raise TableError(f"the {scenario} windows ({lengths[scenario]} ps) differ from the full-load ones "
                             f"({lengths['workload']} ps)")

    # Standard cells by scenario
    standard = {}
    liberty_macro = {}
    annotated = []
    per_window_instances = {}
    for scenario in shown:
        parts = []
        macro = []
        for window in windows_of(scenario):
            name = f"{scenario}_{window}"
            cells, table = read_groups(reports, name, TABLE_CORNER)
            annotated.append(read_annotation(reports, name, TABLE_CORNER))
            parts.append(cells)
            macro.append(table["Macro"]["total"])
            per_window_instances[name] = read_instances(reports, name, TABLE_CORNER)
        standard[scenario] = {part: weighted([cell[part] for cell in parts], lengths[scenario]) for part in PARTS}
        liberty_macro[scenario] = weighted(macro, lengths[scenario])
        if abs(standard[scenario]["total"] - check_power[scenario]) > CHECK_TOLERANCE * check_power[scenario]:
            raise TableError(f"{scenario}: the table's sessions give {standard[scenario]['total'] * 1000:.3f} mW, "
                             f"check-power's {check_power[scenario] * 1000:.3f} mW")

    # Units
    refs = {}
    for instances in per_window_instances.values():
        for instance, (master, _) in instances.items():
            refs[instance] = master
    masters = set(refs.values()) - set(MACRO_MW)
    # A cell without Liberty (the tap cells) may stand only where it has no signal pin.
    directions, clocks, registers, gate_outputs = cell_pins(args.liberty, masters)
    drivers, loads, inputs, outputs = connectivity(args.netlist, refs, directions)
    tree = clock_tree(refs, loads, outputs)
    if not tree:
        raise TableError("no clock tree was traced from the clock ports")
    owners = clock_owners(refs, drivers, tree)
    units = assign_units(refs, drivers, inputs, tree,
                         register_clocks(refs, loads, outputs, tree, owners, clocks, registers))

    def instance_power(scenario, chosen):
        """Power of each chosen instance over the scenario's windows, as [internal, switching, leakage, total]."""
        sums = []
        for window in windows_of(scenario):
            name = f"{scenario}_{window}"
            total = defaultdict(lambda: [0.0] * 4)
            for instance, (master, power) in per_window_instances[name].items():
                if master in MACRO_MW:
                    continue
                key = chosen(instance)
                if key is None:
                    raise TableError(f"{name}: instance {instance} is not in the netlist")
                for index in range(4):
                    total[key][index] += power[index]
            sums.append(total)
        return {key: [weighted([window_sum[key][index] for window_sum in sums], lengths[scenario])
                      for index in range(4)]
                for key in set().union(*sums)}

    # Rows of units
    row_of = {}
    for unit in set(units.values()):
        rows = [label for label, pattern in UNIT_ROWS if pattern.match(unit)]
        if len(rows) != 1:
            raise TableError(f"unit {unit} falls in {len(rows)} rows of the breakdown, not one")
        row_of[unit] = rows[0]
    unit_power = {scenario: instance_power(scenario, units.get) for scenario in shown}
    row_power = {}
    for scenario in shown:
        rows = defaultdict(lambda: [0.0] * 4)
        for unit, values in unit_power[scenario].items():
            for index in range(4):
                rows[row_of[unit]][index] += values[index]
                if STAGING_PART[1].match(unit):
                    rows[STAGING_PART[0]][index] += values[index]
        listed = sum(values[3] for label, values in rows.items() if label != STAGING_PART[0])
        if abs(listed - standard[scenario]["total"]) > SUM_TOLERANCE * standard[scenario]["total"]:
            raise TableError(f"{scenario}: the rows sum to {listed * 1000:.3f} mW, the design to "
                             f"{standard[scenario]['total'] * 1000:.3f} mW")
        row_power[scenario] = rows
    clock_group = weighted([read_groups(reports, f"workload_{window}", TABLE_CORNER)[1]["Clock"]["total"]
                            for window in windows_of("workload")], lengths["workload"])

    # Clock tree by gate
    sinks = clock_sinks(refs, loads, outputs, tree, owners, clocks, registers)
    gates = sorted(instance for instance in tree if CLOCK_GATE.match(refs[instance]))
    if not gates:
        raise TableError("the clock tree holds no clock gate")
    missing = [gate for gate in gates if refs[gate] not in gate_outputs]
    if missing:
        raise TableError(f"no clock gate output pin in Liberty for {', '.join(sorted({refs[g] for g in missing}))}")
    gate_pins = {gate: gate_outputs[refs[gate]] for gate in gates}
    roots = {}
    for gate in gates:
        current = gate
        while tree[current] not in CLOCK_PORTS:
            current = drivers[tree[current]]
        roots[gate] = tree[current]
    gate_power = {scenario: instance_power(scenario, lambda instance: owners.get(instance, "outside"))
                  for scenario in compared}

    # Dumps: SRAM accesses and gated clock edges
    macros = {instance: master for instance, master in refs.items() if master in MACRO_MW}
    if not macros:
        raise TableError("the instance lists hold no SRAM macro")
    access_rows = {}
    edges = {}
    sram = {}
    for scenario in shown:
        energy = 0.0
        for window in windows_of(scenario):
            name = f"{scenario}_{window}"
            cycles = (spans[name][1] - spans[name][0]) / args.period_ps
            rises, accesses, writes, last = scan_dump(activity / f"{name}.vcd", macros, gate_pins, refs)
            if last is None or last < spans[name][1]:
                raise TableError(f"{name}.vcd ends at {last} ps, before its window's end at {spans[name][1]} ps")
            if rises[(None, "core_clk")] != round(cycles):
                raise TableError(f"{name}.vcd holds {rises[(None, 'core_clk')]} rising edges of core_clk in a "
                                 f"window of {cycles:.0f} cycles")
            access_rows[name] = (cycles, accesses, writes)
            edges[name] = rises
            energy += sum(MACRO_MW[macros[macro]] / 1000 * accesses[macro] for macro in macros) * args.period_ps
        sram[scenario] = energy / sum(lengths[scenario])

    # Leakage by corner
    leakage = {}
    for corner, path in sorted(corners.items(), key=lambda item: "SSTTFF".index(item[0])):
        if corner != TABLE_CORNER:
            read_session(reports, LEAKAGE_SCENARIO, corner)
        values = []
        for window in windows_of(LEAKAGE_SCENARIO):
            cells, _ = read_groups(reports, f"{LEAKAGE_SCENARIO}_{window}", corner)
            read_annotation(reports, f"{LEAKAGE_SCENARIO}_{window}", corner)
            values.append(cells["leakage"])
        leakage[corner] = (weighted(values, lengths[LEAKAGE_SCENARIO]), *nominal(path))

    # Report
    session = sessions["workload"]
    lines.append(f"Power of issime_fce at {TABLE_CORNER}, from bench activity on the final netlist")
    lines.append(f"Generated by scripts/power/power_table.py from {reports}, {check} and {activity}")
    lines.append(f"Netlist {args.netlist}, database stage {session['stage']}, SPEF, clocks propagated, "
                 f"{min(annotated):.1%} of pins annotated at least")
    lines.append("Windows: " + ", ".join(f"{name} {start / 1000:.1f} to {end / 1000:.1f} ns"
                                         for name, (start, end) in spans.items()))
    lines.append("")
    lines.append("Standard cells (mW)     internal switching   leakage     total  of full load")
    for scenario in shown:
        values = standard[scenario]
        if scenario in halves:
            ratio = f"  {half_ratios[scenario]:6.1%} (limit {HALF_LIMIT:.0%})"
        elif scenario == "idle":
            ratio = f"  {idle_ratio:6.1%} (limit {IDLE_LIMIT:.0%})"
        else:
            ratio = ""
        lines.append(f"{names[scenario]:20}" + "".join(mw(values[part]) + " " for part in PARTS).rstrip() + ratio)
    lines.append(f"Half load ran at {len(halves)} of the {len(power_check.half_masks())} token masks with four "
                 f"active tokens. The worst is {mask_text(halves[worst])} ({worst}) at {half_ratios[worst]:.1%} "
                 f"and the best {mask_text(halves[best])} ({best}) at {half_ratios[best]:.1%}, as check-power "
                 f"reports.")
    lines.append("")

    # Half load by class
    classes = defaultdict(list)
    for scenario, mask in halves.items():
        classes[token_class(mask)].append(scenario)
    splits = [f"{group_a}-{LANE_GROUP_TOKENS - group_a}" for group_a in range(LANE_GROUP_TOKENS, -1, -1)]
    order = sorted(classes, key=lambda key: (splits.index(key[0]), len(key[1]), key[1]))
    lines.append("Half load by class: active tokens in lane groups A (tokens 0 to 3) and B (4 to 7), and the "
                 "dHidden buffers touched (buffer k serves tokens 2k and 2k+1)")
    lines.append("Lanes  Buffers  Masks      min      max  Masks and their share of full load, highest first")
    for key in order:
        members = sorted(classes[key], key=lambda scenario: (-half_ratios[scenario], halves[scenario]))
        ratios = [half_ratios[scenario] for scenario in members]
        listed = [f"{mask_text(halves[scenario])} {half_ratios[scenario]:.1%}" for scenario in members]
        chunks = [", ".join(listed[start:start + MASKS_PER_LINE]) for start in range(0, len(listed), MASKS_PER_LINE)]
        lines.append(f"{key[0]:6} {key[1]:8} {len(members):5} {min(ratios):8.1%} {max(ratios):8.1%}  {chunks[0]}")
        lines.extend(f"{'':39}  {chunk}" for chunk in chunks[1:])
    lines.append("Lanes  Masks      min      max")
    for split in splits:
        members = [scenario for key, scenarios in classes.items() if key[0] == split for scenario in scenarios]
        if members:
            ratios = [half_ratios[scenario] for scenario in members]
            lines.append(f"{split:6} {len(members):5} {min(ratios):8.1%} {max(ratios):8.1%}")
    lines.append("Lanes  Pairs  Masks      min      max  (pairs: token pairs t and t+4 with an active token)")
    for split in splits:
        for pairs in range(1, LANE_GROUP_TOKENS + 1):
            members = [scenario for scenario, mask in halves.items()
                       if token_class(mask)[0] == split and pair_count(mask) == pairs]
            if members:
                ratios = [half_ratios[scenario] for scenario in members]
                lines.append(f"{split:6} {pairs:5} {len(members):6} {min(ratios):8.1%} {max(ratios):8.1%}")
    absent = [mask for mask in power_check.half_masks() if mask not in set(halves.values())]
    if absent:
        lines.append(f"No scenario ran at {len(absent)} masks: " + ", ".join(mask_text(mask) for mask in absent))
    lines.append("")

    # Units
    columns = shown[1:]
    lines.append(f"{'Units (mW)':42}  internal switching   leakage  full load"
                 + "".join(f"{names[scenario]:>12}" for scenario in columns) + "  over share: best    worst")
    labels = [label for label, _ in UNIT_ROWS]
    labels.insert(labels.index("staging and stream logic") + 1, STAGING_PART[0])
    for label in labels:
        full = row_power["workload"].get(label, [0.0] * 4)
        over = [row_power[scenario].get(label, [0.0] * 4)[3] - full[3] * token_share(label, halves[scenario])
                for scenario in (best, worst)]
        lines.append(f"{label:42}" + " ".join(mw(value) for value in full) + " "
                     + "".join(f"{mw(row_power[scenario].get(label, [0.0] * 4)[3]):>12}" for scenario in columns)
                     + f"{mw(over[0]):>18}{mw(over[1]):>10}")
    row_sums = [sum(values[3] for label, values in row_power[scenario].items() if label != STAGING_PART[0])
                for scenario in shown]
    design = [standard[scenario]["total"] for scenario in shown]
    for caption, values in (("sum of rows", row_sums), ("design total", design)):
        lines.append(f"{caption:42}{'':30}{mw(values[0])} " + "".join(f"{mw(value):>12}" for value in values[1:]))
    lines.append("Internal, switching and leakage power are at full load. Over share is a row's power at the mask "
                 "less its full-load power times the share of active tokens (4 of 8, or k of 4 for a lane group "
                 "with k), the part that does not fall with the number of active tokens.")
    members = defaultdict(list)
    for unit, label in row_of.items():
        members[label].append(unit)
    lines.append("Staging and stream logic holds " + ", ".join(sorted(members["staging and stream logic"]))
                 + ". Top-level clock gate enables are the registered enables of "
                 + ", ".join(sorted(members["top-level clock gate enables"])) + ".")
    lines.append(f"The clock tree is traced from {' and '.join(CLOCK_PORTS)} through buffers, inverters and "
                 f"clock gates ({len(tree)} cells). OpenSTA's clock group gives {clock_group * 1000:.3f} mW at full "
                 f"load. Unnamed cells take the unit of the nearest named cells that they drive.")
    lines.append("A register named after a top-level net takes the unit of the clock gate that clocks it, so the "
                 "top-level row holds only such registers on the ungated root clocks and the logic that feeds them.")
    lines.append("")

    # Clock gates
    windows = [(scenario, window) for scenario in compared for window in windows_of(scenario)]
    groups = defaultdict(list)
    for gate in gates:
        groups[ARRAY_INDEX.sub("[*]", gate_name(gate))].append(gate)
    lines.append("Clock tree by clock gate: each gate with the tree cells below it down to the next gate, and each "
                 "root's ungated trunk. Duty is the rising edges of the gate's output over those of its root clock "
                 "in the window.")
    lines.append(f"{'Gate':55} {'root':10} {'registers':>9} {'SRAMs':>5}"
                 + "".join(f"{names[scenario] + ' mW':>14}" for scenario in compared) + "  "
                 + " ".join(f"{names[scenario] + ' ' + window:>17}" for scenario, window in windows))
    summed = defaultdict(float)

    def gate_row(caption, root, members, duties):
        power = [sum(gate_power[scenario].get(member, [0.0] * 4)[3] for member in members) for scenario in compared]
        for scenario, value in zip(compared, power):
            summed[scenario] += value
        lines.append(f"{caption:55} {root:10} {sum(sinks[member]['registers'] for member in members):9} "
                     f"{sum(sinks[member]['macros'] for member in members):5}"
                     + "".join(f"{mw(value):>14}" for value in power) + "  "
                     + " ".join(f"{duty:>17}" for duty in duties))

    for port in CLOCK_PORTS:
        gate_row(f"{port} trunk", port, [port], ["ungated"] * len(windows))
    for label in sorted(groups):
        members = groups[label]
        root = {roots[gate] for gate in members}
        if len(root) != 1:
            raise TableError(f"the gates {label} hang from more than one root")
        root = root.pop()
        duties = []
        for scenario, window in windows:
            name = f"{scenario}_{window}"
            base = edges[name][(None, root)]
            if not base:
                raise TableError(f"{name}.vcd holds no rising edge of {root}")
            duties.append(duty_text([edges[name][(gate, gate_pins[gate])] / base for gate in members]))
        gate_row(label if len(members) == 1 else f"{label} ({len(members)})", root, members, duties)
    for scenario in compared:
        tree_row = row_power[scenario]["clock tree"][3]
        if abs(summed[scenario] - tree_row) > SUM_TOLERANCE * tree_row:
            raise TableError(f"{scenario}: the gates and trunks sum to {summed[scenario] * 1000:.3f} mW, the clock "
                             f"tree to {tree_row * 1000:.3f} mW")
    lines.append(f"{'sum of gates and trunks':55} {'':10} {'':9} {'':5}"
                 + "".join(f"{mw(summed[scenario]):>14}" for scenario in compared))
    other_loads = sum(counts["other"] for counts in sinks.values())
    cycles = [round(access_rows[f"workload_{window}"][0]) for window in windows_of("workload")]
    lines.append(f"{len(gates)} clock gates, arrays summed in one row with the range of their duties. core_clk "
                 f"rises {' and '.join(map(str, cycles))} times in the {' and '.join(windows_of('workload'))} "
                 f"windows.")
    if other_loads:
        lines.append(f"{other_loads} loads on clock nets are neither a register nor an SRAM clock.")
    lines.append("")

    # SRAMs
    lines.append("SRAM macros, counted at 5 mW (256x256) and 3 mW (256x128) in each core_clk cycle in which the "
                 "macro clock rises with ce_in high (ESTIMATE: abstract macro model)")
    header = "accesses (writes)      " + "".join(f"{name:>16}" for name in access_rows)
    lines.append(header)
    for macro in sorted(macros):
        lines.append(f"{macro:23}" + "".join(f"{f'{rows[1][macro]} ({rows[2][macro]})':>16}"
                                              for rows in access_rows.values()))
    lines.append(f"{'cycles':23}" + "".join(f"{rows[0]:>16.0f}" for rows in access_rows.values()))
    lines.append("SRAMs (mW)          " + "  ".join(f"{names[scenario]} {sram[scenario] * 1000:.3f}"
                                                    for scenario in shown))
    lines.append("The macros' Liberty (typical only) gives " + ", ".join(
        f"{names[scenario]} {liberty_macro[scenario] * 1000:.3f}" for scenario in shown)
        + " mW, which is not used here.")
    lines.append("Block (mW)          " + "  ".join(
        f"{names[scenario]} {(standard[scenario]['total'] + sram[scenario]) * 1000:.3f}"
        for scenario in shown) + "  (standard cells and SRAMs as counted, ESTIMATE)")
    lines.append("")

    lines.append("Standard-cell leakage by corner, full-load activity (mW)")
    for corner, (watts, volts, temperature) in leakage.items():
        lines.append(f"{corner}  {volts:.2f} V {temperature:5.0f} C  {mw(watts)}")
    lines.append("")
    failures = []
    if idle_ratio > IDLE_LIMIT:
        failures.append(f"idle power is {idle_ratio:.1%} of full load, above {IDLE_LIMIT:.0%}")
    over = sorted((scenario for scenario in halves if half_ratios[scenario] > HALF_LIMIT),
                  key=lambda scenario: -half_ratios[scenario])
    if over:
        failures.append(f"half-load power is above {HALF_LIMIT:.0%} of full load at {len(over)} of {len(halves)} "
                        f"masks, the worst {mask_text(halves[over[0]])} at {half_ratios[over[0]]:.1%}")
    if absent:
        failures.append(f"{len(absent)} of the {len(power_check.half_masks())} masks were not run")
    lines.extend(f"OVER: {failure}" for failure in failures)
    if PARASITICS != "spef":
        lines.append("ESTIMATE: the parasitics are estimated from placement, and no figure here is a sign-off figure")
    lines.append("POWER TABLE DONE")
    text = "\n".join(lines) + "\n"
    Path(args.output).write_text(text)

    short = [f"power_table: {args.output}",
             f"  standard cells at {TABLE_CORNER}: full {standard['workload']['total'] * 1000:.3f} mW, "
             f"idle {standard['idle']['total'] * 1000:.3f} mW ({idle_ratio:.1%}, limit {IDLE_LIMIT:.0%})",
             f"  half load at {len(halves)} masks: worst {mask_text(halves[worst])} {half_ratios[worst]:.1%}, "
             f"best {mask_text(halves[best])} {half_ratios[best]:.1%} (limit {HALF_LIMIT:.0%})",
             "  largest rows at full load: " + ", ".join(
                 f"{label.split(' (')[0]} {values[3] * 1000:.2f}" for label, values in sorted(
                     ((label, values) for label, values in row_power["workload"].items()
                      if label != STAGING_PART[0]), key=lambda item: -item[1][3])[:5]) + " mW",
             "  SRAMs as counted: " + ", ".join(f"{names[scenario]} {sram[scenario] * 1000:.2f}"
                                                for scenario in shown) + " mW (estimate)",
             "  leakage: " + ", ".join(f"{corner} {watts * 1000:.3f} mW" for corner, (watts, _, _) in leakage.items())]
    short.extend(f"  OVER: {failure}" for failure in failures)
    short.append("POWER TABLE DONE")
    print("\n".join(short))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    pick = commands.add_parser("extremes", help="print the best and the worst half-load scenario of check-power")
    pick.add_argument("--check", required=True, help="folder of the check-power reports")
    table = commands.add_parser("table", help="write the table")
    table.add_argument("--reports", required=True, help="folder of the power_table.tcl sessions")
    table.add_argument("--check", required=True, help="folder of the check-power reports")
    table.add_argument("--activity", required=True, help="folder of the window VCDs and spans of check-power")
    table.add_argument("--netlist", required=True)
    table.add_argument("--liberty", nargs="+", required=True, help="standard-cell Liberty, for pin directions")
    table.add_argument("--corner-liberty", nargs="+", required=True, metavar="CORNER=FILE",
                       help="one Liberty file of each corner, for its voltage and temperature")
    table.add_argument("--period-ps", type=int, default=1000, help="core_clk period")
    table.add_argument("--output", required=True)
    table.add_argument("--estimate", action="store_true",
                       help="take sessions on estimated parasitics, for the pre-route estimate")
    args = parser.parse_args()
    global PARASITICS
    if getattr(args, "estimate", False):
        PARASITICS = "estimate"
    try:
        return extremes(args) if args.command == "extremes" else build(args)
    except (TableError, CheckError, OSError) as problem:
        print(f"power_table: {problem}")
        print("POWER TABLE FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
