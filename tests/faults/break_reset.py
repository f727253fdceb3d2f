#!/usr/bin/env python3
"""Deliberately removes the reset of the flop behind one output port, for the
four-state reset check. The flop then holds its power-up value, which is X."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import gate_netlist  # noqa: E402
import netlist_sim  # noqa: E402

BUFFER_OR_INVERTER = re.compile(r"^(BUF|HB|INV|CKINV)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit", required=True, help="the kit's stdcell Verilog folder")
    parser.add_argument("--output", required=True)
    parser.add_argument("--port", default="loss_valid")
    args = parser.parse_args()

    library = gate_netlist.CellLibrary(args.kit, netlist_sim.MACRO_MODELS)
    netlist = gate_netlist.read_netlist(args.netlist)
    connectivity = gate_netlist.Connectivity(netlist, library)

    # flop behind the port
    net = connectivity.resolve(args.port)
    while True:
        driver = connectivity.driver.get(net)
        if driver is None:
            raise SystemExit(f"{args.port}: net {net} has no driver")
        instance = netlist.instances[driver[0]]
        if not BUFFER_OR_INVERTER.match(instance.master):
            break
        net = connectivity.resolve(instance.pins["A"][0])
    if "D" not in instance.pins or driver[1] not in ("Q", "QN"):
        raise SystemExit(f"{args.port} is driven by {instance.master} {instance.name}, not by a flop")
    output_net = instance.pins[driver[1]][0]

    # D from the flop's own output, through an inverter for QN, so that it holds
    hold_net = "fault_hold_d"
    feedback = f"BUFx2_ASAP7_75t_R fault_hold (.A({gate_netlist.net_text(output_net)}), .Y({hold_net}));"
    if driver[1] == "QN":
        feedback = feedback.replace("BUFx2", "INVx1")
    instance.pins["D"] = [hold_net]
    statement = f"wire {hold_net};\n {feedback}\n {gate_netlist.instance_text(instance)}"
    text = gate_netlist.replace_instances(netlist, {instance.name: statement})
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    print(f"{args.port}: {instance.master} {instance.name} now holds its value, reset removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
