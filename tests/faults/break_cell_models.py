#!/usr/bin/env python3
"""Deliberately removes the clock-to-output delay from generated cell models,
for the cell model check."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text, count = re.subn(r"\bbuf #[\d.]+ \(", "buf (", Path(args.models).read_text())
    if count == 0:
        raise SystemExit(f"{args.models} has no delayed output buffer")
    Path(args.output).write_text(text)
    print(f"clock-to-output delay removed from {count} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
