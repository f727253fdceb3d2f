#!/usr/bin/env python3
"""Pre-route power gate: a candidate's estimate corrected by the released layout's offset."""

import argparse
import re
import sys

FULL = re.compile(r"^full load\s+(\d+\.\d+) mW$")
IDLE = re.compile(r"^idle\s+(\d+\.\d+) mW\s+(\d+\.\d+)% of full load")
MASK = re.compile(r"^\s+mask (0x[0-9A-F]{2})\s+(\d+\.\d+) mW\s+(\d+\.\d+)% of full load\s+\((half\w*)\)$")
MASKS = 70


class ReportError(Exception):
    pass


def read_report(path):
    full = None
    idle = None
    masks = {}
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            if match := FULL.match(line):
                full = float(match.group(1))
            elif match := IDLE.match(line):
                idle = float(match.group(1))
            elif match := MASK.match(line):
                mask = int(match.group(1), 16)
                if mask in masks:
                    raise ReportError(f"{path}: mask {match.group(1)} appears twice")
                masks[mask] = float(match.group(2))
    if full is None:
        raise ReportError(f"{path}: no full-load line")
    if idle is None:
        raise ReportError(f"{path}: no idle line")
    expected = {mask for mask in range(256) if bin(mask).count("1") == 4}
    if set(masks) != expected:
        missing = sorted(expected - set(masks))
        raise ReportError(f"{path}: {len(masks)} of {MASKS} masks, missing "
                          + " ".join(f"0x{mask:02X}" for mask in missing[:8]))
    return full, idle, masks


RECORD_FULL = re.compile(r"^Full load \(mW\): released final (\d+\.\d+), released estimate (\d+\.\d+),")
RECORD_IDLE = re.compile(r"^Idle \(% of full load\): released final (\d+\.\d), released estimate (\d+\.\d),")
RECORD_MASK = re.compile(r"^0x([0-9A-F]{2})\s+\d-\d\s+(\d+\.\d+)%\s+(\d+\.\d+)%\s+[-+]\d+\.\d+\s+\d+\.\d+%\s+\d+\.\d+%$")


def read_record(path):
    """The released layout's final and estimate figures from an earlier gate's printed output.

    Ratios are printed to 0.01 points, so each mask's power is rebuilt as its
    ratio times the full-load figure; the offsets then carry that rounding.
    """
    fulls = idles = None
    final_masks = {}
    estimate_masks = {}
    with open(path) as record:
        for number, line in enumerate(record, 1):
            line = line.rstrip("\n")
            if match := RECORD_FULL.match(line):
                fulls = float(match.group(1)), float(match.group(2))
            elif match := RECORD_IDLE.match(line):
                idles = float(match.group(1)), float(match.group(2))
            elif match := RECORD_MASK.match(line):
                mask = int(match.group(1), 16)
                if mask in final_masks:
                    raise ReportError(f"{path}: mask 0x{mask:02X} appears twice")
                final_masks[mask] = float(match.group(2))
                estimate_masks[mask] = float(match.group(3))
            elif line.startswith("0x"):
                raise ReportError(f"{path}:{number}: mask row not parsed: {line}")
    if fulls is None:
        raise ReportError(f"{path}: no full-load line")
    if idles is None:
        raise ReportError(f"{path}: no idle line")
    expected = {mask for mask in range(256) if bin(mask).count("1") == 4}
    if set(final_masks) != expected:
        missing = sorted(expected - set(final_masks))
        raise ReportError(f"{path}: {len(final_masks)} of {MASKS} masks, missing "
                          + " ".join(f"0x{mask:02X}" for mask in missing[:8]))
    reports = []
    for index, masks in enumerate((final_masks, estimate_masks)):
        full = fulls[index]
        reports.append((full, full * idles[index] / 100.0,
                        {mask: full * ratio / 100.0 for mask, ratio in masks.items()}))
    return reports


def split(mask):
    return f"{bin(mask & 0x0F).count('1')}-{bin(mask & 0xF0).count('1')}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released-final", help="check-power report of the released layout")
    parser.add_argument("--released-estimate", help="estimate of the released RTL at the stage")
    parser.add_argument("--released-record", help="an earlier gate's printed output, in place of the two "
                        "released reports: its released and estimate columns")
    parser.add_argument("--candidate-estimate", required=True, help="estimate of the candidate RTL at the stage")
    parser.add_argument("--gate", type=float, default=59.5, help="highest corrected half-load ratio, percent")
    args = parser.parse_args()

    try:
        if args.released_record:
            if args.released_final or args.released_estimate:
                raise ReportError("give either --released-record or the two released reports, not both")
            final, released = read_record(args.released_record)
        elif args.released_final and args.released_estimate:
            final = read_report(args.released_final)
            released = read_report(args.released_estimate)
        else:
            raise ReportError("the released figures are missing: give --released-record, "
                              "or --released-final and --released-estimate")
        candidate = read_report(args.candidate_estimate)
    except (OSError, ReportError) as error:
        print(f"estimate-gate: {error}")
        print("ESTIMATE GATE FAIL")
        return 1

    def ratio(report, mask):
        return 100.0 * report[2][mask] / report[0]

    print("Full load (mW): released final %.3f, released estimate %.3f, candidate estimate %.3f, "
          "candidate corrected %.3f" % (final[0], released[0], candidate[0], candidate[0] * final[0] / released[0]))
    print("Idle (%% of full load): released final %.1f, released estimate %.1f, candidate estimate %.1f"
          % (100 * final[1] / final[0], 100 * released[1] / released[0], 100 * candidate[1] / candidate[0]))
    print("Half load by mask (% of full load): the candidate's estimate plus the released layout's offset "
          "from its estimate to its final figure")
    print(f"{'mask':6} {'split':5} {'released':>9} {'estimate':>9} {'offset':>7} {'candidate':>10} {'corrected':>10}")
    rows = []
    for mask in sorted(final[2]):
        offset = ratio(final, mask) - ratio(released, mask)
        corrected = ratio(candidate, mask) + offset
        rows.append((corrected, mask, offset))
    for corrected, mask, offset in sorted(rows, reverse=True):
        print(f"0x{mask:02X}   {split(mask):5} {ratio(final, mask):8.2f}% {ratio(released, mask):8.2f}% "
              f"{offset:+6.2f}  {ratio(candidate, mask):9.2f}% {corrected:9.2f}%")
    worst, worst_mask, _ = max(rows)
    above = [mask for corrected, mask, _ in rows if corrected > args.gate]
    print(f"Worst corrected: 0x{worst_mask:02X} at {worst:.2f}%, gate {args.gate:.1f}%, "
          f"{len(above)} of {len(rows)} masks above it")
    if above:
        print("ESTIMATE GATE FAIL")
        return 1
    print("ESTIMATE GATE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
