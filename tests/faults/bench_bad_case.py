#!/usr/bin/env python3
"""A scratch copy of a tile case with one expected dHidden beat changed in one bit, which the bench must reject."""

import argparse
import shutil
from pathlib import Path

CASES = Path(__file__).resolve().parent.parent / "cases"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="case folder name in tests/cases")
    parser.add_argument("root", type=Path, help="scratch folder to run the bench from")
    parser.add_argument("--token", type=int, default=4)
    parser.add_argument("--word", type=int, default=5)
    parser.add_argument("--expected", type=Path, required=True, help="file for the failure text the bench must print")
    args = parser.parse_args()

    folder = args.root / "tests" / "cases" / args.case
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(CASES / args.case, folder)

    config = [int(line, 16) for line in (folder / "config.hex").read_text().split()]
    hidden_size, vocab_count, mask = config[0], config[1], config[2]
    words = hidden_size // 8
    if not (mask >> args.token) & 1 or not 0 <= args.word < words:
        raise SystemExit(f"bench_bad_case: token {args.token} word {args.word} is not an active beat of {args.case}")
    index = vocab_count * words + args.token * words + args.word

    path = folder / "grad.hex"
    beats = path.read_text().split()
    beats[index] = f"{int(beats[index], 16) ^ 1:064x}"
    path.write_text("".join(f"{beat}\n" for beat in beats))

    expected = f"gradient beat {index} (dHidden token {args.token} word {args.word}): expected"
    args.expected.write_text(expected + "\n")
    print(f"bench_bad_case: {path} has bit 0 of beat {index} (token {args.token}, word {args.word}) inverted")


if __name__ == "__main__":
    main()
