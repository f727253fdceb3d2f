#!/usr/bin/env python3
"""A scratch copy of the RTL folder with one fault in the loss queue's abort,
which the top-level testbench's fabric_reset run must reject.

read_pointer: an abort sets the queue's read pointer to 1 instead of 0, so
  words that later queue are read one entry ahead of where they were written.
drop_offer: an abort also drops the loss word on offer.
keep_ring: an abort leaves the queue's word count as it was.
"""

import argparse
import shutil
import sys
from pathlib import Path

MODULE = "fce_loss_out.sv"
FAULTS = {
    "read_pointer": ("      read_pointer_next = 3'd0;", "      read_pointer_next = 3'd1;"),
    "drop_offer": ("    valid_next = (loss_valid && !loss_ready) || (!aborting && !ring_empty) || push;",
                   "    valid_next = (!aborting && loss_valid && !loss_ready) || (!aborting && !ring_empty) || push;"),
    "keep_ring": ("      ring_count_next = 3'd0;", "      ring_count_next = ring_count;"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--rtl", default="rtl", help="the RTL folder to copy")
    parser.add_argument("--output", required=True, help="the scratch folder to write, emptied first")
    parser.add_argument("--fault", required=True, choices=sorted(FAULTS))
    args = parser.parse_args()

    source = Path(args.rtl)
    output = Path(args.output)
    if not (source / MODULE).is_file():
        raise SystemExit(f"break_loss_queue: no {MODULE} in {source}")
    if output.exists():
        shutil.rmtree(output)
    shutil.copytree(source, output)

    old, new = FAULTS[args.fault]
    path = output / MODULE
    lines = path.read_text().split("\n")
    places = [number for number, line in enumerate(lines) if line == old]
    if len(places) != 1:
        raise SystemExit(f"break_loss_queue: {len(places)} lines of {MODULE} read '{old.strip()}', expected one")
    lines[places[0]] = new
    path.write_text("\n".join(lines))
    print(f"break_loss_queue: {args.fault}: {MODULE} line {places[0] + 1} now reads '{new.strip()}'")
    return 0


if __name__ == "__main__":
    sys.exit(main())
