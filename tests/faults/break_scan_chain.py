#!/usr/bin/env python3
"""Deliberately breaks one scan chain of a netlist for the scan shift check."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import gate_netlist  # noqa: E402
import scan_shift  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit", required=True, help="the kit's stdcell Verilog folder")
    parser.add_argument("--output", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--pin", choices=("SI", "SE"), required=True,
                        help="SI cuts the chain at the middle flop, SE makes that flop capture D in shift")
    args = parser.parse_args()

    library = gate_netlist.CellLibrary(args.kit, scan_shift.netlist_sim.MACRO_MODELS)
    netlist = gate_netlist.read_netlist(args.netlist)
    tracer = scan_shift.Tracer(netlist, gate_netlist.Connectivity(netlist, library))
    chain = tracer.chain(args.chain, {})
    stage = len(chain.flops) // 2
    flop = netlist.instances[chain.flops[stage]]

    # tie the pin low
    flop.pins[args.pin] = ["1'b0"]
    text = gate_netlist.replace_instances(netlist, {flop.name: gate_netlist.instance_text(flop)})
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    print(f"chain {args.chain}: {args.pin} of {flop.name}, flop {stage + 1} of {len(chain.flops)}, tied low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
