#!/usr/bin/env python3
"""A dump of nets made readable to OpenSTA, whose read_vcd annotates pins only.

The nets of one scope are declared again on the instance pins that they
connect, under the identifiers that they already have, and the value changes
are copied as they are, up to a given time after the dump's first. The dump
must reach that time and end on a complete line.
"""

import argparse
import json
import re
import sys
from pathlib import Path

TIMESCALE = re.compile(rb"^(1|10|100)\s*(s|ms|us|ns|ps|fs)$")
UNIT_PS = {b"s": 1e12, b"ms": 1e9, b"us": 1e6, b"ns": 1e3, b"ps": 1.0, b"fs": 1e-3}
TIME = re.compile(rb"^#(\d+)\s*$", re.MULTILINE)
HEAD_BYTES = 1 << 12
TAIL_BYTES = 1 << 24


class VcdError(Exception):
    pass


def read_header(stream):
    """Return the header's preamble, its variables, the timescale in ps and the header's end."""
    preamble = []
    variables = []
    scope = []
    timescale_ps = None
    words = []
    in_scopes = False
    for line in iter(stream.readline, b""):
        words.extend(line.split())
        in_scopes = in_scopes or b"$scope" in line
        if not in_scopes:
            preamble.append(line)
        if not words or words[-1] != b"$end":
            continue
        command = words[0]
        if command == b"$timescale":
            match = TIMESCALE.match(b"".join(words[1:-1]))
            if not match:
                raise VcdError(f"timescale {b' '.join(words[1:-1])} not understood")
            timescale_ps = int(match.group(1)) * UNIT_PS[match.group(2)]
        elif command == b"$scope":
            scope.append(words[2].decode())
        elif command == b"$upscope":
            scope.pop()
        elif command == b"$var":
            if len(words) not in (6, 7):
                raise VcdError(f"$var not understood: {b' '.join(words)}")
            size = words[5].decode() if len(words) == 7 else ""
            variables.append((tuple(scope), int(words[2]), words[3].decode(), words[4].decode(), size))
        elif command == b"$enddefinitions":
            if timescale_ps is None:
                raise VcdError("no $timescale in the header")
            return b"".join(preamble).decode(), variables, timescale_ps, stream.tell()
        words = []
    raise VcdError("the header has no $enddefinitions")


def pin_header(preamble, variables, pin_map, scope):
    """Return the new header, the pins that it declares and the pins of the map."""
    nets = pin_map["nets"]
    ports = pin_map["ports"]
    port_lines = []
    instances = {}
    for path, width, identifier, name, size in variables:
        if path != scope:
            continue
        if name in ports:
            port_lines.append(" ".join(["$var wire", str(width), identifier, name] + ([size] if size else [])
                                       + ["$end"]))
        if width == 1:
            for pin in nets.get(name, ()):
                instance, port = pin.rsplit("/", 1)
                instances.setdefault(instance, []).append((port, identifier))
    if not instances:
        raise VcdError(f"no variable of scope {'.'.join(scope)} names a net of the netlist")

    lines = [preamble.rstrip("\n")]
    lines.extend(f"$scope module {name} $end" for name in scope)
    lines.extend(port_lines)
    for instance, pins in instances.items():
        lines.append(f"$scope module {instance} $end")
        lines.extend(f"$var wire 1 {identifier} {port} $end" for port, identifier in pins)
        lines.append("$upscope $end")
    lines.extend("$upscope $end" for _ in scope)
    lines.append("$enddefinitions $end")
    declared = sum(len(pins) for pins in instances.values())
    known = sum(len(pins) for pins in nets.values())
    return "\n".join(lines) + "\n", declared, known


def first_time(stream, body_start):
    stream.seek(body_start)
    first = TIME.search(stream.read(HEAD_BYTES))
    if not first:
        raise VcdError("no time at the start of the dump")
    return int(first.group(1))


def body_end(stream, body_start, size, end):
    """Return the offset just past the changes at time end, which must be in the dump."""
    stream.seek(max(body_start, size - TAIL_BYTES))
    offset = stream.tell()
    tail = stream.read()
    if not tail.endswith(b"\n"):
        raise VcdError("the dump ends inside a line")
    times = [(int(match.group(1)), match.start()) for match in TIME.finditer(tail)]
    if not times or times[-1][0] < end:
        last = times[-1][0] if times else "an unknown time"
        raise VcdError(f"the dump ends at {last}, before the window's end at {end}")
    later = [start for time, start in times if time > end]
    if end not in {time for time, _ in times} or not later:
        raise VcdError(f"the dump has no complete time step at the window's end {end}")
    return offset + later[0]


def convert(dump, output, pin_map, scope, length_ps):
    """Write the pin-level VCD of length_ps from the dump's first time; return (first, last, pins declared,
    pins of the map), times in ps."""
    size = Path(dump).stat().st_size
    with open(dump, "rb") as stream:
        preamble, variables, timescale_ps, body_start = read_header(stream)
        first = first_time(stream, body_start)
        last = first + round(length_ps / timescale_ps)
        stop = body_end(stream, body_start, size, last)
        header, declared, known = pin_header(preamble, variables, pin_map, tuple(scope.split(".")))
        with open(output, "wb") as out:
            out.write(header.encode())
            stream.seek(body_start)
            remaining = stop - body_start
            while remaining:
                chunk = stream.read(min(remaining, 1 << 24))
                if not chunk:
                    raise VcdError("the dump changed while it was read")
                out.write(chunk)
                remaining -= len(chunk)
    return first * timescale_ps, last * timescale_ps, declared, known


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("dump")
    parser.add_argument("output")
    parser.add_argument("--pins", required=True, help="JSON map of the ports and of the pins on each net")
    parser.add_argument("--scope", required=True, help="dotted scope of the nets in the dump")
    parser.add_argument("--length-ps", type=int, required=True, help="time to keep from the dump's start")
    args = parser.parse_args()
    try:
        first, last, declared, known = convert(args.dump, args.output, json.loads(Path(args.pins).read_text()),
                                               args.scope, args.length_ps)
    except (VcdError, OSError, ValueError) as problem:
        Path(args.output).unlink(missing_ok=True)
        sys.exit(f"vcd_pins: {args.dump}: {problem}")
    print(f"vcd_pins: {args.output}: {first:.0f} to {last:.0f} ps, {declared} of {known} pins declared")


if __name__ == "__main__":
    main()
