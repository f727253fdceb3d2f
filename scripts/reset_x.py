#!/usr/bin/env python3
"""Four-state reset simulation of the issime_fce netlist."""

import argparse
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402
import netlist_sim  # noqa: E402

TESTBENCH = Path(__file__).resolve().parent / "reset_x.sv"

# The reset synchronizer passes a release through two flops and the reset
# register, so the logic of a domain leaves reset after the third edge that
# sees the port released. Outputs are checked from that edge on.
RELEASE_EDGES = 3

# Control outputs and their value with no tile and no transfer. These are the
# stream handshakes and the AHB-Lite response, which a partner samples in every
# cycle. The block has no interrupt or status port.
CONTROL = {
    "weight_tready": "0",
    "hidden_tready": "0",
    "grad_tvalid": "0",
    "loss_valid": "0",
    "ahb_hreadyout": "1",
    "ahb_hresp": "0",
}

# Outputs that are only read together with a control output, so they may be
# unknown here: the gradient beat and its sidebands (qualified by grad_tvalid),
# the loss word (loss_valid), the read data (a read's data phase) and the
# scan outputs (scan_en).
QUALIFIED = {
    "grad_tdata": "grad_tvalid",
    "grad_tlast": "grad_tvalid",
    "grad_tuser": "grad_tvalid",
    "loss_data": "loss_valid",
    "ahb_hrdata": "a read's data phase",
    "scan_out": "scan_en",
}


def domain_of(port):
    return "fabric" if port.startswith("ahb_") else "core"


def read_samples(path):
    """Samples per domain, each a pair of edge number and a map from port to value."""
    names = {}
    samples = {"core": [], "fabric": []}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) < 2 or fields[0] not in samples:
            raise netlist_sim.SimulationError(f"{path}: cannot read '{line[:60]}'")
        domain = fields[0]
        if fields[1] == "edge":
            names[domain] = fields[2:]
            continue
        if domain not in names or len(fields) != len(names[domain]) + 2:
            raise netlist_sim.SimulationError(f"{path}: cannot read '{line[:60]}'")
        samples[domain].append((int(fields[1]), dict(zip(names[domain], fields[2:]))))
    for port in {**CONTROL, **QUALIFIED}:
        domain = domain_of(port)
        if port not in names.get(domain, []) or not samples[domain]:
            raise netlist_sim.SimulationError(f"{path} has no samples of {port}")
    return samples


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit", required=True, help="the kit's stdcell Verilog folder")
    parser.add_argument("--work", required=True, help="folder for models, trace and logs")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    trace = work / "reset_trace.txt"

    # Netlist and models
    try:
        netlist, _, models = netlist_sim.load(args.netlist, args.kit, work)
    except (OSError, gate_netlist.NetlistError, netlist_sim.SimulationError) as error:
        print(f"error: {error}")
        print("FAIL reset X: the netlist could not be read")
        return 1
    missing = [name for name in {**CONTROL, **QUALIFIED} if netlist.ports.get(name) != "output"]
    if missing:
        print(f"error: the netlist has no output {', '.join(missing)}")
        print("FAIL reset X: ports missing")
        return 1

    # Simulation
    try:
        trace.unlink(missing_ok=True)
        output, compile_seconds, run_seconds = netlist_sim.run(
            args.netlist, models, TESTBENCH, "reset_x", work, plusargs=[f"+trace={trace}"],
            timeout=args.timeout)
        samples = read_samples(trace)
    except (OSError, netlist_sim.SimulationError) as error:
        print(f"error: {error}")
        print("FAIL reset X: the simulation did not complete")
        return 1
    end = next(line for line in output.splitlines() if line.startswith("END"))
    print(f"simulated {end[4:]}: compile {compile_seconds:.0f} s, run {run_seconds:.0f} s")

    # Control outputs
    failures = []
    for port, idle in CONTROL.items():
        domain = domain_of(port)
        history = [(edge, values[port]) for edge, values in samples[domain]]
        checked = [(edge, value) for edge, value in history if edge >= RELEASE_EDGES]
        unknown = [edge for edge, value in checked if value.lower() not in ("0", "1")]
        wrong = [edge for edge, value in checked if value.lower() in ("0", "1") and value != idle]
        known_since = next((edge for edge, value in reversed(history) if value.lower() not in ("0", "1")), None)
        since = "known at every sample" if known_since is None else f"last unknown after edge {known_since}"
        if not checked:
            verdict = "FAIL, no sample after reset"
        elif unknown:
            verdict = f"FAIL, {len(unknown)} of {len(checked)} samples unknown, first after edge {unknown[0]}"
        elif wrong:
            verdict = f"FAIL, {len(wrong)} of {len(checked)} samples not {idle}, first after edge {wrong[0]}"
        else:
            verdict = f"pass, {idle} at all {len(checked)} samples"
        if not checked or unknown or wrong:
            failures.append(port)
        print(f"control {port:<14} {domain:<6} {verdict} ({since})")

    # Qualified outputs, for information
    for port, qualifier in QUALIFIED.items():
        domain = domain_of(port)
        value = samples[domain][-1][1][port]
        unknown = sum(bit not in "01" for bit in value.lower())
        print(f"data    {port:<14} {domain:<6} {unknown} of {len(value)} bits unknown at the end, "
              f"qualified by {qualifier}")

    elapsed = time.monotonic() - started
    if failures:
        print(f"FAIL reset X: {', '.join(failures)} ({elapsed:.0f} s)")
        return 1
    print(f"PASS reset X: {len(CONTROL)} control outputs known and idle after reset ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
