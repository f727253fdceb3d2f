#!/usr/bin/env python3
"""A scratch copy of a tile case with one fault, which the bench must reject.

Without options one expected dHidden beat is changed in one bit. --operands
rewrites operands.txt to name another folder, and --mask writes another token
mask into config.hex.
"""

import argparse
import shutil
from pathlib import Path

CASES = Path(__file__).resolve().parent.parent / "cases"


def copy_case(source, folder):
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(source, folder)


def name_mask(name):
    """The token mask that a half-load test name gives."""
    if name == "half":
        return 0x0F
    digits = name.removeprefix("half_")
    if len(name) != 7 or digits == name or any(digit not in "0123456789abcdef" for digit in digits):
        raise SystemExit(f"bench_bad_case: {name} is not a half-load test name")
    return int(digits, 16)


def break_grad(folder, token, word):
    config = [int(line, 16) for line in (folder / "config.hex").read_text().split()]
    hidden_size, vocab_count, mask = config[0], config[1], config[2]
    words = hidden_size // 8
    if not (mask >> token) & 1 or not 0 <= word < words:
        raise SystemExit(f"bench_bad_case: token {token} word {word} is not an active beat of {folder.name}")
    index = vocab_count * words + token * words + word

    path = folder / "grad.hex"
    beats = path.read_text().split()
    beats[index] = f"{int(beats[index], 16) ^ 1:064x}"
    path.write_text("".join(f"{beat}\n" for beat in beats))
    print(f"bench_bad_case: {path} has bit 0 of beat {index} (token {token}, word {word}) inverted")
    return f"gradient beat {index} (dHidden token {token} word {word}): expected"


def break_operands(folder, shared):
    path = folder / "operands.txt"
    if not path.is_file():
        raise SystemExit(f"bench_bad_case: {folder.name} has no operands.txt")
    if (folder.parent / shared).exists():
        raise SystemExit(f"bench_bad_case: {shared} exists beside {folder.name}")
    path.write_text(f"{shared}\n")
    print(f"bench_bad_case: {path} names {shared}, which does not exist")
    return f"case {folder.name}: tests/cases/{folder.name}/operands.txt names {shared}, which holds no hidden.hex"


def break_mask(folder, mask):
    path = folder / "config.hex"
    lines = path.read_text().splitlines()
    lines[2] = f"{mask:08x}"
    path.write_text("".join(f"{line}\n" for line in lines))
    print(f"bench_bad_case: {path} has mask 0x{mask:02x}")

    expected = name_mask(folder.name)
    if mask != expected:
        return f"case {folder.name}: mask 0x{mask:02x} in config.hex, but the test name gives 0x{expected:02x}"
    bits = bin(mask).count("1")
    if bits == 4:
        raise SystemExit(f"bench_bad_case: mask 0x{mask:02x} is a good mask for {folder.name}")
    return f"case {folder.name}: mask 0x{mask:02x} has {bits} bits set, not 4"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("case", help="case folder name in tests/cases")
    parser.add_argument("root", type=Path, help="scratch folder to run the bench from")
    parser.add_argument("--name", help="folder name of the copy, by default the case's")
    parser.add_argument("--token", type=int, default=4)
    parser.add_argument("--word", type=int, default=5)
    faults = parser.add_mutually_exclusive_group()
    faults.add_argument("--operands", metavar="FOLDER", help="case folder for operands.txt to name")
    faults.add_argument("--mask", type=lambda text: int(text, 0), help="token mask for config.hex")
    parser.add_argument("--expected", type=Path, required=True, help="file for the failure text the bench must print")
    args = parser.parse_args()

    cases = args.root / "tests" / "cases"
    folder = cases / (args.name or args.case)
    copy_case(CASES / args.case, folder)

    # Other faults need the shared operands, so that the bench reaches them.
    operands = folder / "operands.txt"
    if operands.is_file() and args.operands is None:
        shared = operands.read_text().split()[0]
        copy_case(CASES / shared, cases / shared)

    if args.operands is not None:
        expected = break_operands(folder, args.operands)
    elif args.mask is not None:
        expected = break_mask(folder, args.mask)
    else:
        expected = break_grad(folder, args.token, args.word)
    args.expected.write_text(expected + "\n")


if __name__ == "__main__":
    main()
