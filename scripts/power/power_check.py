#!/usr/bin/env python3
"""Power windows from the bench runs, and the idle and half-load ratios of standard-cell power.

Half load is judged at every mask pattern that the bench runs, and the worst
of them must stay within the limit.
"""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import vcd_pins  # noqa: E402

IDLE_LIMIT = 0.15
HALF_LIMIT = 0.60
MIN_ANNOTATED = 0.90
WINDOWS = {
    "workload": ("pass1", "pass2"),
    "half": ("pass1", "pass2"),
    "half_55": ("pass1", "pass2"),
    "half_f0": ("pass1", "pass2"),
    "half_33": ("pass1", "pass2"),
    "half_99": ("pass1", "pass2"),
    "idle": ("quiet",),
}
# Half-load scenarios and the token masks of their tiles
HALF_MASKS = {"half": "0x0F", "half_55": "0x55", "half_f0": "0xF0", "half_33": "0x33", "half_99": "0x99"}

ROW = re.compile(r"^POWER (weight_row|dweight_row) (\d+) (\d+)$", re.MULTILINE)
WINDOW_EDGE = re.compile(r"^POWER window (\w+) (opens|closes) at the edge at (\d+) ps$", re.MULTILINE)
IDLE_END = re.compile(r"^FIGURE idle_end_ns (\d+)$", re.MULTILINE)
ANNOTATION = re.compile(r"^\s*(vcd|saif|input|unannotated)\s+(\d+)\s*$")


class CheckError(Exception):
    pass


# Windows
def window_edges(name, log):
    if "POWER ERROR" in log:
        raise CheckError(re.search(r"POWER ERROR.*", log).group(0))
    edges = {kind: int(time) for window, kind, time in WINDOW_EDGE.findall(log) if window == name}
    if set(edges) != {"opens", "closes"}:
        raise CheckError(f"window {name} did not open and close in its run")
    return edges["opens"], edges["closes"]


def rows(log):
    found = {}
    for kind, index, time in ROW.findall(log):
        found[(kind, int(index))] = int(time)
    return found


def make_window(args):
    verdict = Path(args.verdict).read_text()
    dump_log = Path(args.dump_log).read_text()
    name = f"{args.scenario}_{args.window}"
    if "BENCH PASS" not in verdict:
        raise CheckError(f"{args.scenario}: the bench did not pass on the netlist")
    opens, closes = window_edges(args.window, dump_log)

    # The window's run must follow the verdict run edge for edge, and an idle
    # window must end before the bench ends its idle stretch.
    shared = set(rows(verdict)) & set(rows(dump_log))
    if any(rows(verdict)[key] != rows(dump_log)[key] for key in shared):
        raise CheckError(f"{name}: the window's run and the verdict run differ in their row times")
    if args.window == "quiet":
        ends = IDLE_END.findall(verdict)
        if len(ends) != 1 or closes > int(ends[0]) * 1000:
            raise CheckError(f"{name}: the window does not lie in the bench's idle stretch")

    output = Path(args.output) / f"{name}.vcd"
    try:
        first, last, declared, known = vcd_pins.convert(args.dump, output, json.loads(Path(args.pins).read_text()),
                                                        args.scope, closes - opens)
    except (vcd_pins.VcdError, OSError, ValueError) as problem:
        output.unlink(missing_ok=True)
        raise CheckError(f"{name}: {args.dump}: {problem}") from None
    if not 0 < first - opens < args.period_ps:
        output.unlink(missing_ok=True)
        raise CheckError(f"{name}: the dump starts at {first:.0f} ps, not within a period after the edge at "
                         f"{opens} ps that opens the window")
    (Path(args.output) / f"{name}.span").write_text(f"{name} {first:.0f} {last:.0f}\n")
    print(f"power_check: {name} from {first:.0f} to {last:.0f} ps, {declared} of {known} netlist pins "
          f"on dumped nets")


# Reports
def read_span(folder, name):
    path = folder / f"{name}.span"
    try:
        label, start, end = path.read_text().split()
        start, end = int(start), int(end)
    except (OSError, ValueError):
        raise CheckError(f"{path} is missing or unreadable") from None
    if label != name or end <= start:
        raise CheckError(f"{path} does not give a window {name}")
    return start, end


def read_session(folder, scenario):
    path = folder / f"{scenario}.session"
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    session = {}
    done = set()
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        if key == "window":
            done.add(value)
        else:
            session[key] = value
    expected = {f"{scenario}_{window}" for window in WINDOWS[scenario]}
    missing = sorted(expected - done)
    if missing or not {"stage", "clocks", "parasitics"} <= session.keys():
        raise CheckError(f"{path}: the OpenROAD session did not finish (windows missing: {missing})")
    if done - expected:
        raise CheckError(f"{path}: the session read windows of another scenario: {sorted(done - expected)}")
    return session


def read_power(folder, name):
    path = folder / f"{name}.json"
    try:
        groups = json.loads(path.read_text())
        total = float(groups["Total"]["total"])
        macro = float(groups["Macro"]["total"])
    except (OSError, ValueError, KeyError, TypeError) as problem:
        raise CheckError(f"{path}: no total and macro power ({problem})") from None
    if not 0.0 < macro < total:
        raise CheckError(f"{path}: total {total} W and macro {macro} W do not make sense")
    return total - macro, macro


def read_annotation(folder, name):
    path = folder / f"{name}.annotation"
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    counts = {}
    for line in path.read_text().splitlines():
        match = ANNOTATION.match(line)
        if not match:
            raise CheckError(f"{path}: unreadable line '{line}'")
        counts[match.group(1)] = int(match.group(2))
    if "vcd" not in counts or "unannotated" not in counts:
        raise CheckError(f"{path}: no vcd and unannotated counts")
    return counts["vcd"], sum(counts.values())


def report(args):
    folder = Path(args.dir)
    lines = []
    failures = []
    powers = {}
    lengths = {}
    parasitics = set()
    for scenario, windows in WINDOWS.items():
        session = read_session(folder, scenario)
        parasitics.add(session["parasitics"])
        lines.append(f"  {scenario}: database stage {session['stage']}, clocks {session['clocks']}, "
                     f"parasitics {session['parasitics']}")
        energy = 0.0
        duration = 0
        lengths[scenario] = []
        for window in windows:
            name = f"{scenario}_{window}"
            start, end = read_span(folder, name)
            standard, macro = read_power(folder, name)
            annotated, pins = read_annotation(folder, name)
            share = annotated / pins
            lines.append(f"    {name:15} {start / 1000:9.1f} to {end / 1000:9.1f} ns  {standard * 1000:8.3f} mW"
                         f"  (macros {macro * 1000:.3f} mW)  annotated {annotated} of {pins} pins ({share:.1%})")
            if share < MIN_ANNOTATED:
                failures.append(f"{name}: only {share:.1%} of the pins are annotated from the VCD, "
                                f"at least {MIN_ANNOTATED:.0%} needed")
            energy += standard * (end - start)
            duration += end - start
            lengths[scenario].append(end - start)
        powers[scenario] = energy / duration

    for scenario in HALF_MASKS:
        if lengths[scenario] != lengths["workload"]:
            failures.append(f"the {scenario} windows ({lengths[scenario]} ps) differ from the full-load ones "
                            f"({lengths['workload']} ps)")
    idle_ratio = powers["idle"] / powers["workload"]
    half_ratios = {scenario: powers[scenario] / powers["workload"] for scenario in HALF_MASKS}
    worst = max(half_ratios, key=half_ratios.get)
    if idle_ratio > IDLE_LIMIT:
        failures.append(f"idle power is {idle_ratio:.1%} of full load, above the limit of {IDLE_LIMIT:.0%}")
    for scenario, ratio in half_ratios.items():
        if ratio > HALF_LIMIT:
            failures.append(f"half-load power at mask {HALF_MASKS[scenario]} ({scenario}) is {ratio:.1%} of full "
                            f"load, above the limit of {HALF_LIMIT:.0%}")

    estimate = parasitics != {"spef"}
    out = ["Standard-cell power at TT without the SRAM macros, from bench activity on the netlist",
           "Parasitics: " + ("ESTIMATES from placement, not sign-off figures" if estimate else "SPEF"),
           "Windows:"]
    out.extend(lines)
    out.append(f"full load             {powers['workload'] * 1000:8.3f} mW")
    for scenario, ratio in half_ratios.items():
        out.append(f"half load, mask {HALF_MASKS[scenario]}  {powers[scenario] * 1000:8.3f} mW  {ratio:6.1%} "
                   f"of full load  ({scenario})")
    out.append(f"worst half load       {powers[worst] * 1000:8.3f} mW  {half_ratios[worst]:6.1%} of full load "
               f"(limit {HALF_LIMIT:.0%}) at mask {HALF_MASKS[worst]} ({worst})")
    out.append(f"idle                  {powers['idle'] * 1000:8.3f} mW  {idle_ratio:6.1%} of full load "
               f"(limit {IDLE_LIMIT:.0%})")
    if estimate:
        out.append("NOTE: these figures are estimates, since the parasitics come from placement and not from SPEF.")
    out.extend(f"FAIL: {failure}" for failure in failures)
    out.append("POWER CHECK FAIL" if failures else "POWER CHECK PASS")
    text = "\n".join(out) + "\n"
    (folder / "power_report.txt").write_text(text)
    print(text, end="")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    window = commands.add_parser("window", help="turn one window's dump into a VCD of pins")
    window.add_argument("scenario", choices=WINDOWS)
    window.add_argument("window")
    window.add_argument("--verdict", required=True, help="log of the scenario's run to the bench's verdict")
    window.add_argument("--dump-log", required=True, help="log of the window's run")
    window.add_argument("--dump", required=True, help="VCD of the window's run")
    window.add_argument("--pins", required=True, help="pin map from power_netlist.py")
    window.add_argument("--scope", default="fce_power_top.dut", help="dotted scope of the netlist in the VCD")
    window.add_argument("--period-ps", type=int, default=1000, help="core_clk period")
    window.add_argument("--output", required=True)
    check = commands.add_parser("report", help="check the ratios from the OpenROAD reports")
    check.add_argument("dir")
    args = parser.parse_args()

    try:
        if args.command == "window":
            if args.window not in WINDOWS[args.scenario]:
                raise CheckError(f"{args.scenario} has no window {args.window}")
            make_window(args)
            return 0
        return report(args)
    except (CheckError, OSError) as problem:
        print(f"power_check: {problem}")
        print("POWER CHECK FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
