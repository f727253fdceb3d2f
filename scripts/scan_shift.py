#!/usr/bin/env python3
"""Scan shift simulation of the issime_fce netlist."""

import argparse
import random
import re
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402
import netlist_sim  # noqa: E402

CHAIN_CLOCKS = ["core_clk"] * 8 + ["fabric_clk"]
# Every chain takes PATTERN_BITS random bits, then zeros until the last chain
# has pushed the random bits out. Only bits that leave a chain are compared,
# and zeros behind the pattern keep the datapath quiet, which halves the run
# time against random bits throughout.
PATTERN_BITS = 256
FIT_BITS = 64
TESTBENCH = netlist_sim.REPOSITORY / "tb/scan/scan_shift_tb.sv"
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class TraceError(Exception):
    pass


@dataclass
class Chain:
    index: int
    flops: list = field(default_factory=list)
    inverters: int = 0
    clocks: set = field(default_factory=set)
    problems: list = field(default_factory=list)

    @property
    def inversions(self):
        return len(self.flops) + self.inverters

    @property
    def inverting(self):
        return self.inversions % 2 == 1

    @property
    def polarity(self):
        return "inverting" if self.inverting else "non-inverting"


class Tracer:
    def __init__(self, netlist, connectivity):
        self.netlist = netlist
        self.connectivity = connectivity
        self.clock_of_net = {}

    def is_scan_flop(self, instance):
        return {"SI", "SE", "QN"} <= instance.pins.keys()

    def single_net(self, instance, pin):
        bits = instance.pins.get(pin) or []
        if len(bits) != 1:
            raise TraceError(f"{instance.name} has no net on {pin}")
        return self.connectivity.resolve(bits[0])

    def endpoints(self, net):
        """SI pins and scan outputs reached from a net through buffers and
        inverters, each with the number of inverters passed."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverters = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.connectivity.output_ports(net):
                if port.startswith("scan_out["):
                    found.append(("port", port, inverters))
            for name, pin, _ in self.connectivity.loads.get(net, []):
                instance = self.netlist.instances[name]
                if pin == "SI" and self.is_scan_flop(instance):
                    found.append(("flop", name, inverters))
                elif pin == "A" and BUFFER.match(instance.master):
                    pending.append((self.single_net(instance, "Y"), inverters))
                elif pin == "A" and INVERTER.match(instance.master):
                    pending.append((self.single_net(instance, "Y"), inverters + 1))
        return found

    def clock_source(self, net):
        start = net
        path = []
        while net not in self.clock_of_net:
            path.append(net)
            if self.connectivity.is_input_port(net):
                self.clock_of_net[net] = net
                break
            driver = self.connectivity.driver.get(net)
            if driver is None:
                raise TraceError(f"clock net {net} has no driver")
            instance = self.netlist.instances[driver[0]]
            if CLOCK_GATE.match(instance.master):
                net = self.single_net(instance, "CLK")
            elif BUFFER.match(instance.master) or INVERTER.match(instance.master):
                net = self.single_net(instance, "A")
            else:
                raise TraceError(f"clock net {start} is driven by {instance.master} {instance.name}")
            if net in path:
                raise TraceError(f"clock net {start} loops")
        source = self.clock_of_net[net]
        for visited in path:
            self.clock_of_net[visited] = source
        return source

    def chain(self, index, on_chains):
        chain = Chain(index)
        scan_in = f"scan_in[{index}]"
        scan_out = f"scan_out[{index}]"
        net = self.connectivity.resolve(scan_in)
        if not self.connectivity.is_input_port(net):
            raise TraceError(f"the netlist has no port {scan_in}")
        while True:
            found = self.endpoints(net)
            if not found:
                where = f"after {chain.flops[-1]}" if chain.flops else f"at {scan_in}"
                raise TraceError(f"breaks {where}, after {len(chain.flops)} flops: no SI pin and no scan output follows")
            if len(found) > 1:
                names = ", ".join(name for _, name, _ in found[:4])
                raise TraceError(f"forks after {len(chain.flops)} flops, to {names}")
            kind, name, inverters = found[0]
            chain.inverters += inverters
            if kind == "port":
                if name != scan_out:
                    raise TraceError(f"ends on {name}, not on {scan_out}")
                return chain
            if name in on_chains:
                raise TraceError(f"reaches {name} a second time, already on chain {on_chains[name]}")
            on_chains[name] = index
            chain.flops.append(name)
            instance = self.netlist.instances[name]
            chain.clocks.add(self.clock_source(self.single_net(instance, "CLK")))
            net = self.single_net(instance, "QN")


def read_chain_report(path):
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != ["chain", "clock", "length", "polarity"]:
        raise TraceError(f"{path} does not start with the chain table header")
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
            raise TraceError(f"{path}: cannot read '{line}'")
        rows[int(fields[0])] = (fields[1], int(fields[2]), fields[3])
    return rows


def write_patterns(path, rows):
    Path(path).write_text("".join(f"{row}\n" for row in rows))


def read_trace(path, cycles, width):
    lines = Path(path).read_text().split()
    if len(lines) != cycles or any(len(line) != width for line in lines):
        raise netlist_sim.SimulationError(f"{path} does not hold {cycles} lines of {width} bits")
    return lines


def compare(chain, pattern, observed):
    """Checks the bits that left the chain against the bits shifted in."""
    length = len(chain.flops)
    expected = [str(bit ^ chain.inverting) for bit in pattern[: len(observed) - length]]
    measured = observed[length:]
    if "".join(expected) == measured:
        return True, f"{len(measured)} bits out, all as shifted in"
    first = next(position for position, (want, got) in enumerate(zip(expected, measured)) if want != got)
    unknown = sum(bit not in "01" for bit in measured)
    message = f"bit {first} out of the chain is {measured[first]}, expected {expected[first]}, {unknown} unknown bits"
    text = {inverting: "".join(str(bit ^ inverting) for bit in pattern) for inverting in (0, 1)}
    for delay in range(1, len(observed) - FIT_BITS):
        for inverting in (0, 1):
            if observed[delay:] == text[inverting][: len(observed) - delay]:
                polarity = "inverting" if inverting else "non-inverting"
                return False, f"{message}, the output fits a chain of {delay} flops, {polarity}"
    return False, f"{message}, the output fits no chain length"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit", required=True, help="the kit's stdcell Verilog folder")
    parser.add_argument("--work", required=True, help="folder for models, patterns and logs")
    parser.add_argument("--chain-report", default="", help="the stitch stage's scan_chains.txt")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    failures = []

    # Netlist and chain trace
    try:
        netlist, library, models = netlist_sim.load(args.netlist, args.kit, work)
        connectivity = gate_netlist.Connectivity(netlist, library)
    except (OSError, gate_netlist.NetlistError, netlist_sim.SimulationError) as error:
        print(f"error: {error}")
        print("FAIL scan shift: the netlist could not be read")
        return 1
    tracer = Tracer(netlist, connectivity)
    scan_flops = {name for name, instance in netlist.instances.items() if tracer.is_scan_flop(instance)}
    on_chains = {}
    chains = []
    for index, clock in enumerate(CHAIN_CLOCKS):
        try:
            chain = tracer.chain(index, on_chains)
        except TraceError as error:
            print(f"chain {index}: trace FAIL, {error}")
            failures.append(f"chain {index} trace")
            continue
        if chain.clocks != {clock}:
            clocks = ", ".join(sorted(chain.clocks))
            chain.problems.append(f"FAIL, clocked from {clocks}, expected {clock}")
        chains.append(chain)
    off_chains = sorted(scan_flops - on_chains.keys())
    if off_chains:
        print(f"scan flops on no chain: {len(off_chains)}, for example {', '.join(off_chains[:3])}")
        failures.append("scan flops off the chains")
    print(f"traced {len(on_chains)} of {len(scan_flops)} scan flops in {time.monotonic() - started:.0f} s")

    # Stitch report
    if args.chain_report:
        try:
            report = read_chain_report(args.chain_report)
        except (OSError, TraceError) as error:
            print(f"chain report: {error}")
            report = None
            failures.append("chain report unreadable")
        if report is not None:
            if sorted(report) != list(range(len(CHAIN_CLOCKS))):
                failures.append("chain report rows")
                print(f"chain report: rows {sorted(report)}, expected 0 to {len(CHAIN_CLOCKS) - 1}")
            for chain in chains:
                traced = (CHAIN_CLOCKS[chain.index], len(chain.flops), chain.polarity)
                reported = report.get(chain.index)
                if reported != traced:
                    reported_text = " ".join(map(str, reported)) if reported else "no row"
                    chain.problems.append(f"FAIL, the chain report gives {reported_text}")
            print(f"chain report: {args.chain_report} compared")
    else:
        print("chain report: none given, lengths and polarities come from the trace alone")

    if failures or any(chain.problems for chain in chains):
        for chain in chains:
            state = "; ".join(chain.problems) or "traced"
            print(f"chain {chain.index} {CHAIN_CLOCKS[chain.index]:<10} {len(chain.flops):5d} flops "
                  f"{chain.inversions:5d} inversions {chain.polarity:<13} {state}")
        print("FAIL scan shift: structure, simulation not run")
        return 1

    # Patterns and simulation
    generator = random.Random(args.seed)
    core_cycles = max(len(chain.flops) for chain in chains[:8]) + PATTERN_BITS
    fabric_cycles = len(chains[8].flops) + PATTERN_BITS
    patterns = []
    for chain in chains:
        cycles = core_cycles if chain.index < 8 else fabric_cycles
        bits = [generator.getrandbits(1) for _ in range(PATTERN_BITS)]
        patterns.append(bits + [0] * (cycles - PATTERN_BITS))
    write_patterns(work / "core_pattern.txt",
                   ("".join(str(patterns[index][cycle]) for index in reversed(range(8)))
                    for cycle in range(core_cycles)))
    write_patterns(work / "fabric_pattern.txt", (str(bit) for bit in patterns[8]))
    plusargs = [f"+{name}={work / (name + '.txt')}"
                for name in ("core_pattern", "fabric_pattern", "core_trace", "fabric_trace")]
    for name in ("core_trace.txt", "fabric_trace.txt"):
        (work / name).unlink(missing_ok=True)
    try:
        _, compile_seconds, run_seconds = netlist_sim.run(
            args.netlist, models, TESTBENCH, "scan_shift_tb", work,
            {"CORE_CYCLES": core_cycles, "FABRIC_CYCLES": fabric_cycles}, plusargs, args.timeout)
        core_trace = read_trace(work / "core_trace.txt", core_cycles, 8)
        fabric_trace = read_trace(work / "fabric_trace.txt", fabric_cycles, 1)
    except (OSError, netlist_sim.SimulationError) as error:
        print(f"error: {error}")
        print("FAIL scan shift: the simulation did not complete")
        return 1
    print(f"simulated {core_cycles} core and {fabric_cycles} fabric shift cycles: "
          f"compile {compile_seconds:.0f} s, run {run_seconds:.0f} s")

    # Chains
    for chain in chains:
        if chain.index < 8:
            observed = "".join(line[7 - chain.index] for line in core_trace)
        else:
            observed = "".join(fabric_trace)
        passed, detail = compare(chain, patterns[chain.index], observed.lower())
        if not passed:
            failures.append(f"chain {chain.index}")
        print(f"chain {chain.index} {CHAIN_CLOCKS[chain.index]:<10} {len(chain.flops):5d} flops "
              f"{chain.inversions:5d} inversions {chain.polarity:<13} {'pass' if passed else 'FAIL'}, {detail}")

    elapsed = time.monotonic() - started
    if failures:
        print(f"FAIL scan shift: {', '.join(failures)} ({elapsed:.0f} s)")
        return 1
    print(f"PASS scan shift: {len(chains)} chains, {len(on_chains)} scan flops ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
