#!/usr/bin/env python3
"""Simulation models for the cells of a netlist, renamed from the kit's RVT models."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402

# The kit's models have zero delay. In a zero-delay simulation a flop whose
# clock passes fewer buffers or clock gates than its neighbour's changes its
# output before the neighbour samples, and a chain shifts two stages at once.
# We therefore give the output of every flip-flop and latch a clock-to-output
# delay, shorter than any half period we simulate. Clock gates keep zero
# delay, since a delay there would skew the gated clocks instead.
CLOCK_TO_OUTPUT = "0.01"
# The timing section of a kit model holds the specify block and the gates that
# form its conditions. We simulate without timing checks, and these gates
# outnumber the function gates of the flops, so we drop the section. Without
# $setuphold the delayed copies of the inputs are the inputs themselves.
TIMING_START = re.compile(r"^\s*// Timing\s*$", re.MULTILINE)
TIMING_LINE = re.compile(
    r"^\s*(//.*|wire\s[^;]*;|(not|and|or|buf)\s*\((\w+)\s*,[^;]*;)?\s*$")
DELAYED = re.compile(r"\bdelayed_(\w+)")
WIRE_DECLARATION = re.compile(r"^(\s*)wire\s+([^;]*);[ \t]*\n", re.MULTILINE)
STORAGE_PRIMITIVE = re.compile(r"^\s*altos_(dff|latch)\w*\s*\(", re.MULTILINE)
OUTPUT_BUFFER = re.compile(r"^(\s*)buf\s*\((Q|QN)\s*,", re.MULTILINE)


def without_timing(name, text):
    split = TIMING_START.search(text)
    if split is None:
        return text
    function = text[: split.start()]
    timing = text[split.start():]
    specify = timing.find("specify")
    closing = timing.find("endspecify")
    if specify < 0 or closing < 0 or timing[closing + len("endspecify"):].strip() != "endmodule":
        raise gate_netlist.NetlistError(f"{name}: unexpected timing section")
    for line in timing[:specify].splitlines():
        match = TIMING_LINE.match(line)
        if match is None:
            raise gate_netlist.NetlistError(f"{name}: unexpected line in the timing section: {line.strip()}")
        if match.group(3) and re.search(rf"\b{match.group(3)}\b", function):
            raise gate_netlist.NetlistError(f"{name}: timing gate output {match.group(3)} feeds the function")
    function = DELAYED.sub(r"\1", function)
    ports = set()
    for declaration in gate_netlist.PORT_DECLARATION.finditer(function):
        ports.update(pin.strip() for pin in declaration.group(2).split(","))

    def internal_wires(match):
        names = [name.strip() for name in match.group(2).split(",") if name.strip() not in ports]
        return f"{match.group(1)}wire {', '.join(names)};\n" if names else ""

    return WIRE_DECLARATION.sub(internal_wires, function) + "endmodule"


def renamed(model, master):
    text = model.text.replace(f"module {model.name}", f"module {master}", 1)
    text = without_timing(master, text)
    if STORAGE_PRIMITIVE.search(text) and not master.startswith("ICG"):
        text, count = OUTPUT_BUFFER.subn(rf"\1buf #{CLOCK_TO_OUTPUT} (\2,", text)
        if count != 1:
            raise gate_netlist.NetlistError(f"{master}: expected one output buffer, found {count}")
    return f"`timescale 1ns/10ps\n`celldefine\n{text}\n`endcelldefine\n"


def write_models(library, masters, macro_files, output):
    """Writes a model for every master that is not a macro, and returns their number."""
    macros = set()
    for path in macro_files:
        macros.update(match.group(1) for match in gate_netlist.MODULE.finditer(Path(path).read_text()))

    sections = ["// Generated from the ASAP7 RVT models, renamed for every flavour used\n"]
    sections.extend(f"{text}\n" for text in library.primitives.values())
    missing = []
    for master in sorted(set(masters) - macros):
        if library.is_physical(master):
            sections.append(f"module {master};\nendmodule\n")
            continue
        model = library.model(master)
        if model is None:
            missing.append(master)
            continue
        sections.append(renamed(model, master))
    if missing:
        raise gate_netlist.NetlistError(f"no model for {', '.join(missing)}")

    output = Path(output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(sections))
    return len(set(masters) - macros)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="write a model for every cell of this netlist")
    parser.add_argument("--cell", action="append", default=[], help="write a model for this cell")
    parser.add_argument("--kit", required=True, help="the kit's stdcell Verilog folder")
    parser.add_argument("--macro", action="append", default=[], help="macro model file")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    masters = set(args.cell)
    try:
        library = gate_netlist.CellLibrary(args.kit, args.macro)
        if args.netlist:
            netlist = gate_netlist.read_netlist(args.netlist)
            masters.update(instance.master for instance in netlist.instances.values())
        if not masters:
            raise gate_netlist.NetlistError("no cells asked for")
        count = write_models(library, masters, args.macro, args.output)
    except (OSError, gate_netlist.NetlistError) as error:
        print(f"cell_models: {error}", file=sys.stderr)
        return 1
    print(f"cell_models: {count} cell models written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
