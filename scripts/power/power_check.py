#!/usr/bin/env python3
"""Power windows from the bench runs, and the idle and half-load ratios of standard-cell power.

Half load is judged at every token mask with four active tokens, each from a
case of its own, and the worst of them must stay within the limit.
"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import vcd_pins  # noqa: E402

IDLE_LIMIT = 0.15
HALF_LIMIT = 0.60
MIN_ANNOTATED = 0.90
TOKENS = 8
HALF_TOKENS = 4
FULL_WINDOWS = ("pass1", "pass2")
IDLE_WINDOWS = ("quiet",)

# Half-load cases
# A case half_XX runs mask 0xXX. The first one, half, predates these names
# and runs mask 0x0F.
HALF_CASE = re.compile(r"^half(?:_([0-9a-f]{2}))?$")
UNSUFFIXED_MASK = 0x0F
MASK_LINE = 2
SCENARIO_LINE = re.compile(r"^(half(?:_[0-9a-f]{2})?) 0x([0-9A-F]{2})$")

ROW = re.compile(r"^POWER (weight_row|dweight_row) (\d+) (\d+)$", re.MULTILINE)
WINDOW_EDGE = re.compile(r"^POWER window (\w+) (opens|closes) at the edge at (\d+) ps$", re.MULTILINE)
IDLE_END = re.compile(r"^FIGURE idle_end_ns (\d+)$", re.MULTILINE)
CASE_MASK = re.compile(r"^[\d.]+ ns: case (\w+): H \d+, V \d+, mask 0x([0-9a-f]{2}),", re.MULTILINE)
ANNOTATION = re.compile(r"^\s*(vcd|saif|input|unannotated)\s+(\d+)\s*$")


class CheckError(Exception):
    pass


def mask_text(mask):
    return f"0x{mask:02X}"


def half_masks():
    return [mask for mask in range(1 << TOKENS) if bin(mask).count("1") == HALF_TOKENS]


def windows_of(scenario):
    return IDLE_WINDOWS if scenario == "idle" else FULL_WINDOWS


def name_mask(name):
    suffix = HALF_CASE.match(name).group(1)
    return int(suffix, 16) if suffix else UNSUFFIXED_MASK


def config_mask(folder):
    path = folder / "config.hex"
    try:
        return int(path.read_text().split("\n")[MASK_LINE], 16)
    except (OSError, IndexError, ValueError):
        raise CheckError(f"{path} gives no mask on line {MASK_LINE + 1}") from None


def scan_cases(cases):
    """Return the cases named half or half_XX that run four tokens, as {name: mask}, and the problems of the
    case folders. A case of another token count is not a half-load scenario."""
    if not cases.is_dir():
        raise CheckError(f"case folder {cases} is missing")
    found = {}
    wrong = []
    for folder in sorted(cases.iterdir()):
        if not folder.is_dir() or not HALF_CASE.match(folder.name):
            continue
        try:
            mask = config_mask(folder)
        except CheckError as problem:
            wrong.append(str(problem))
            continue
        if mask != name_mask(folder.name):
            wrong.append(f"{folder} holds mask {mask_text(mask)} in config.hex, but its name gives "
                         f"{mask_text(name_mask(folder.name))}")
        elif bin(mask).count("1") == HALF_TOKENS:
            found[folder.name] = mask
    owners = defaultdict(list)
    for name, mask in found.items():
        owners[mask].append(name)
    wrong.extend(f"mask {mask_text(mask)} has more than one case: {', '.join(names)}"
                 for mask, names in sorted(owners.items()) if len(names) > 1)
    return found, wrong


def read_scenarios(path):
    scenarios = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError:
        raise CheckError(f"{path} is missing") from None
    for line in lines:
        match = SCENARIO_LINE.match(line)
        if not match or match.group(1) in scenarios:
            raise CheckError(f"{path}: unreadable line '{line}'")
        scenarios[match.group(1)] = int(match.group(2), 16)
    return scenarios


def list_scenarios(args):
    found, wrong = scan_cases(Path(args.cases))
    chosen = list(dict.fromkeys(args.only)) if args.only else sorted(found, key=found.get)
    unknown = [name for name in chosen if name not in found]
    if unknown:
        raise CheckError(f"{', '.join(unknown)}: no half-load case of that name with four active tokens in "
                         f"{args.cases}")
    Path(args.output).write_text("".join(f"{name} {mask_text(found[name])}\n" for name in chosen))
    missing = len(set(half_masks()) - {found[name] for name in chosen})
    print(f"power_check: {len(chosen)} half-load scenarios" + (" (POWER_HALF_CASES)" if args.only else "")
          + (f", {missing} of the {len(half_masks())} masks have none, so the check will fail" if missing else ""))
    for problem in wrong:
        print(f"power_check: {problem}, so the check will fail")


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
    if args.scenario not in ("workload", "idle"):
        mask = read_scenarios(args.scenarios).get(args.scenario)
        if mask is None:
            raise CheckError(f"{args.scenario} is not a scenario of {args.scenarios}")
        loaded = [int(value, 16) for case, value in CASE_MASK.findall(verdict) if case == args.scenario]
        if loaded != [mask]:
            raise CheckError(f"{args.scenario}: the bench ran masks {[mask_text(value) for value in loaded]}, "
                             f"not {mask_text(mask)}")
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
    expected = {f"{scenario}_{window}" for window in windows_of(scenario)}
    missing = sorted(expected - done)
    if missing or not {"session", "stage", "clocks", "parasitics"} <= session.keys():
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


def coverage(scenarios, cases):
    """Failures of the scenario list against the 70 masks and the case folders."""
    failures = []
    found, wrong = scan_cases(cases)
    for name, mask in scenarios.items():
        if found.get(name) != mask:
            failures.append(f"{name} ran mask {mask_text(mask)}, but {cases / name} no longer gives it")
    failures.extend(wrong)
    missing = [mask for mask in half_masks() if mask not in scenarios.values()]
    if missing:
        failures.append(f"{len(missing)} of the {len(half_masks())} masks with four active tokens have no "
                        f"half-load scenario: {', '.join(mask_text(mask) for mask in missing)}")
    return failures


def report(args):
    folder = Path(args.dir)
    halves = read_scenarios(folder / "half_scenarios")
    if not halves:
        raise CheckError(f"{folder / 'half_scenarios'} lists no half-load scenario")
    lines = []
    failures = []
    powers = {}
    lengths = {}
    parasitics = set()
    for scenario in ["workload", *halves, "idle"]:
        session = read_session(folder, scenario)
        parasitics.add(session["parasitics"])
        lines.append(f"  {scenario}: session {session['session']}, database stage {session['stage']}, "
                     f"clocks {session['clocks']}, parasitics {session['parasitics']}")
        energy = 0.0
        duration = 0
        lengths[scenario] = []
        for window in windows_of(scenario):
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

    for scenario in halves:
        if lengths[scenario] != lengths["workload"]:
            failures.append(f"the {scenario} windows ({lengths[scenario]} ps) differ from the full-load ones "
                            f"({lengths['workload']} ps)")
    idle_ratio = powers["idle"] / powers["workload"]
    half_ratios = {scenario: powers[scenario] / powers["workload"] for scenario in halves}
    ranked = sorted(halves, key=lambda scenario: (-half_ratios[scenario], halves[scenario]))
    worst, best = ranked[0], ranked[-1]
    if idle_ratio > IDLE_LIMIT:
        failures.append(f"idle power is {idle_ratio:.1%} of full load, above the limit of {IDLE_LIMIT:.0%}")
    for scenario in ranked:
        if half_ratios[scenario] > HALF_LIMIT:
            failures.append(f"half-load power at mask {mask_text(halves[scenario])} ({scenario}) is "
                            f"{half_ratios[scenario]:.1%} of full load, above the limit of {HALF_LIMIT:.0%}")
    failures.extend(coverage(halves, Path(args.cases)))

    estimate = parasitics != {"spef"}
    out = ["Standard-cell power at TT without the SRAM macros, from bench activity on the netlist",
           "Parasitics: " + ("ESTIMATES from placement, not sign-off figures" if estimate else "SPEF"),
           "Windows:"]
    out.extend(lines)
    out.append(f"full load             {powers['workload'] * 1000:8.3f} mW")
    out.append(f"half load at {len(halves)} token masks, highest first:")
    for scenario in ranked:
        out.append(f"  mask {mask_text(halves[scenario])}         {powers[scenario] * 1000:8.3f} mW  "
                   f"{half_ratios[scenario]:6.1%} of full load  ({scenario})")
    for label, scenario in (("worst", worst), ("best", best)):
        out.append(f"{label} half load {'':{10 - len(label)}}{powers[scenario] * 1000:8.3f} mW  "
                   f"{half_ratios[scenario]:6.1%} of full load (limit {HALF_LIMIT:.0%}) at mask "
                   f"{mask_text(halves[scenario])} ({scenario})")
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
    listing = commands.add_parser("scenarios", help="list the half-load scenarios of the case folders")
    listing.add_argument("--cases", required=True, help="folder of the bench cases")
    listing.add_argument("--only", nargs="*", default=[], help="run these cases alone")
    listing.add_argument("--output", required=True)
    window = commands.add_parser("window", help="turn one window's dump into a VCD of pins")
    window.add_argument("scenario")
    window.add_argument("window")
    window.add_argument("--scenarios", required=True, help="half-load scenarios and their masks")
    window.add_argument("--verdict", required=True, help="log of the scenario's run to the bench's verdict")
    window.add_argument("--dump-log", required=True, help="log of the window's run")
    window.add_argument("--dump", required=True, help="VCD of the window's run")
    window.add_argument("--pins", required=True, help="pin map from power_netlist.py")
    window.add_argument("--scope", default="fce_power_top.dut", help="dotted scope of the netlist in the VCD")
    window.add_argument("--period-ps", type=int, default=1000, help="core_clk period")
    window.add_argument("--output", required=True)
    check = commands.add_parser("report", help="check the ratios from the OpenROAD reports")
    check.add_argument("dir")
    check.add_argument("--cases", required=True, help="folder of the bench cases")
    args = parser.parse_args()

    try:
        if args.command == "scenarios":
            list_scenarios(args)
            return 0
        if args.command == "window":
            if args.scenario not in ("workload", "idle") and not HALF_CASE.match(args.scenario):
                raise CheckError(f"{args.scenario} is not a power scenario")
            if args.window not in windows_of(args.scenario):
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
