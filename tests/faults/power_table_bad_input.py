#!/usr/bin/env python3
"""Broken copies of the power table's inputs, which the table must reject.

cut-instances    the full-load pass 2 instance list cut off inside a line, as
                 when the OpenROAD session is killed while it writes
no-corner        the FF session's outputs removed, as when that session never
                 ran
no-check-report  check-power's report removed, so that the table has no best
                 and worst half load to take
"""

import argparse
import shutil
from pathlib import Path


def copy(source, output, ignore=()):
    if output.exists():
        shutil.rmtree(output)
    shutil.copytree(source, output, ignore=shutil.ignore_patterns(*ignore))


def cut_instances(table, _):
    path = table / "workload_pass2_TT.instances"
    data = path.read_bytes()
    kept = data[:len(data) // 2]
    kept = kept[:kept.rindex(b"\t") + 3]
    path.write_bytes(kept)
    print(f"power_table_bad_input: {path} keeps {len(kept)} of {len(data)} bytes, ending inside a line")
    return "unreadable line"


def no_corner(table, _):
    removed = sorted(table.glob("*_FF.*"))
    for path in removed:
        path.unlink()
    print(f"power_table_bad_input: removed {len(removed)} files of the FF session from {table}")
    return "workload_FF.session is missing"


def no_check_report(_, check):
    path = check / "power_report.txt"
    path.unlink()
    print(f"power_table_bad_input: removed {path}")
    return "power_report.txt is missing"


FAULTS = {"cut-instances": cut_instances, "no-corner": no_corner, "no-check-report": no_check_report}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("fault", choices=FAULTS)
    parser.add_argument("table", type=Path, help="the table folder of a power-table run")
    parser.add_argument("check", type=Path, help="the reports folder of the check-power run that it read")
    parser.add_argument("output", type=Path, help="folder for the broken table/ and check/ copies")
    parser.add_argument("--expected", type=Path, required=True, help="file for the failure text the table must print")
    args = parser.parse_args()
    copy(args.table, args.output / "table", ignore=("power_table.txt",))
    copy(args.check, args.output / "check", ignore=("*.log",))
    expected = FAULTS[args.fault](args.output / "table", args.output / "check")
    args.expected.write_text(expected + "\n")


if __name__ == "__main__":
    main()
