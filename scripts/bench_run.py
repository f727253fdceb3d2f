#!/usr/bin/env python3
"""Run the RTL bench once and judge its verdict."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

FAILURE = re.compile(r"BENCH FAIL|%Error|%Fatal|Assertion failed")
# Verilator prints these after $finish, below the bench's verdict
SIMULATOR_LINE = re.compile(r"^- (\S+:\d+: Verilog \$finish|S i m u l a t i o n   R e p o r t|Verilator: )")


def judge(args):
    binary = Path(args.binary).resolve()
    if not binary.is_file():
        return f"no bench binary {args.binary}"
    log = Path(args.log)
    log.parent.mkdir(parents=True, exist_ok=True)
    seed = [] if args.seed is None else [f"+seed={args.seed}"]
    command = [str(binary), f"+test={args.test}", *seed, f"+period_ns={args.period_ns}"]
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, cwd=args.root, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return f"no verdict within {args.timeout} s"
    except OSError as problem:
        return f"the bench did not start ({problem})"

    lines = [line for line in log.read_text(errors="replace").splitlines() if not SIMULATOR_LINE.match(line)]
    failures = [line for line in lines if FAILURE.search(line)]
    if failures:
        return failures[0].strip()
    if result.returncode != 0:
        return f"the bench exited with status {result.returncode}"
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "the last line is not BENCH PASS"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--binary", required=True)
    parser.add_argument("--test", required=True, help="value of +test")
    parser.add_argument("--seed", type=int, help="value of +seed, else the bench's default")
    parser.add_argument("--log", required=True)
    parser.add_argument("--root", default=".", help="folder the bench runs from, which holds tests/cases")
    parser.add_argument("--period-ns", default="1", help="core_clk period, as design.json gives it")
    parser.add_argument("--timeout", type=int, default=120, help="seconds")
    args = parser.parse_args()

    name = args.test if args.seed is None else f"{args.test} +seed={args.seed}"
    start = time.monotonic()
    problem = judge(args)
    seconds = time.monotonic() - start
    if problem:
        print(f"bench_run: {name} FAIL after {seconds:.1f} s: {problem} (log {args.log})")
        return 1
    print(f"bench_run: {name} BENCH PASS in {seconds:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
