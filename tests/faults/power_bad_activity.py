#!/usr/bin/env python3
"""Broken copies of the power check's activity, which the check must reject.

truncate     the idle window's dump cut off halfway through its value
             changes, inside a line, as when the simulator is killed
loaded-idle  the idle window replaced by the full-load pass 2 window, so that
             idle carries full-load toggling
"""

import argparse
import shutil
from pathlib import Path


def truncate(power, output):
    source = power / "runs" / "idle_quiet.vcd"
    data = source.read_bytes()
    body = data.index(b"$enddefinitions")
    kept = data[:body + (len(data) - body) // 2]
    if kept.endswith(b"\n"):
        kept = kept[:-1]
    (output / "idle_quiet.vcd").write_bytes(kept)
    print(f"power_bad_activity: {output / 'idle_quiet.vcd'} keeps {len(kept)} of {len(data)} bytes, "
          f"half of the value changes")


def loaded_idle(power, output):
    shutil.copy(power / "activity" / "workload_pass2.vcd", output / "idle_quiet.vcd")
    print(f"power_bad_activity: {output / 'idle_quiet.vcd'} is a copy of the full-load pass 2 window")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("fault", choices=("truncate", "loaded-idle"))
    parser.add_argument("power", type=Path, help="the power folder of a check-power run")
    parser.add_argument("output", type=Path)
    args = parser.parse_args()
    args.output.mkdir(parents=True, exist_ok=True)
    if args.fault == "truncate":
        truncate(args.power, args.output)
    else:
        loaded_idle(args.power, args.output)


if __name__ == "__main__":
    main()
