#!/usr/bin/env python3
"""Write the testbench's tile cases into tests/cases from the reference model."""

import random
import struct
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import fce_model as fce  # noqa: E402

CASES_DIR = ROOT / "tests" / "cases"
MAX_H = 1024
MAX_WEIGHT_BEATS = 4096
NO_IGNORE = 0xFFFFFFFF
WORKLOAD_SCALE = 0x3EAAAAAB


def to_bf16(value):
    return fce.fp32_to_bf16(struct.unpack("<I", struct.pack("<f", value))[0])


def gaussian_rows(rng, count, H, sigma):
    return [[to_bf16(rng.gauss(0.0, sigma)) for _ in range(H)] for _ in range(count)]


def mixed_value(rng, sigma):
    # Zeros and subnormals of either sign, about 1% each
    draw = rng.random()
    sign = rng.getrandbits(1) << 15
    if draw < 0.01:
        return sign
    if draw < 0.02:
        return sign | rng.randint(1, 0x7F)
    return to_bf16(rng.gauss(0.0, sigma) * 2.0 ** rng.randint(-8, 3))


def mixed_rows(rng, count, H, sigma):
    return [[mixed_value(rng, sigma) for _ in range(H)] for _ in range(count)]


def long_scale(rng):
    return ((127 + rng.randint(-10, 4)) << 23) | rng.getrandbits(23) | 1


def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def write_case(name, H, V, mask, ignore_index, loss_scale, targets, hidden, weights):
    W = H // 8
    if H % 64 or not 64 <= H <= MAX_H:
        raise ValueError(f"{name}: H = {H} is outside the testbench limits")
    if not 1 <= V or V * W > MAX_WEIGHT_BEATS:
        raise ValueError(f"{name}: V = {V} gives more than {MAX_WEIGHT_BEATS} weight beats")
    if len(targets) != 8 or len(hidden) != 8 or len(weights) != V:
        raise ValueError(f"{name}: wrong tile shape")

    loss_words, grad_beats = fce.run_tile(H, V, mask, ignore_index, loss_scale, targets, hidden, weights)
    hidden_beats = fce.hidden_stream(targets, hidden)
    weight_beats = fce.weight_stream(weights)

    config = [H, V, mask, ignore_index, loss_scale, *targets, len(hidden_beats), len(weight_beats), len(grad_beats)]
    assert len(hidden_beats) == 2 + 8 * W
    assert len(weight_beats) == V * W
    assert len(grad_beats) == V * W + 8 * W

    folder = CASES_DIR / name
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "config.hex", config, 8)
    write_lines(folder / "hidden.hex", hidden_beats, 32)
    write_lines(folder / "weight.hex", weight_beats, 32)
    write_lines(folder / "loss.hex", loss_words, 16)
    write_lines(folder / "grad.hex", grad_beats, 64)

    active = sum(fce.is_active(t, mask, ignore_index, targets) for t in range(8))
    size = sum(path.stat().st_size for path in folder.iterdir())
    print(
        f"{name:10s} H={H:<5d} V={V:<2d} mask=0x{mask:02x} active={active} "
        f"scale=0x{loss_scale:08x} grad_beats={len(grad_beats):<5d} bytes={size}"
    )
    return size


def workload_cases():
    rng = random.Random(1001)
    H = 1024
    V = 3
    targets = [rng.randrange(V) for _ in range(8)]
    hidden = gaussian_rows(rng, 8, H, 1.0)
    weights = gaussian_rows(rng, V, H, 0.05)
    size = write_case("workload", H, V, 0xFF, NO_IGNORE, WORKLOAD_SCALE, targets, hidden, weights)

    # The same tile with 4 of 8 tokens masked, for the power comparison
    size += write_case("half", H, V, 0x0F, NO_IGNORE, WORKLOAD_SCALE, targets, hidden, weights)
    return size


def small_odd_case():
    rng = random.Random(1002)
    H = 64
    V = 3
    targets = [rng.randrange(V) for _ in range(8)]
    hidden = gaussian_rows(rng, 8, H, 1.0)
    weights = gaussian_rows(rng, V, H, 0.05)
    return write_case("small_odd", H, V, 0xFF, NO_IGNORE, WORKLOAD_SCALE, targets, hidden, weights)


def random_cases():
    # Mask, ignore index and special targets of each case. The special targets
    # go to tokens whose mask bit is set. An ignore index inside 0 to V-1 also
    # makes every token with that target inactive.
    plans = [
        (None, 0xFFFFFF9C, ["ignored"]),
        (0x00, NO_IGNORE, ["outside"]),
        ("single", NO_IGNORE, ["outside"]),
        (None, 1, ["ignored"]),
        (None, NO_IGNORE, ["outside"]),
        (None, 0xFFFFFF9C, ["ignored", "outside"]),
    ]
    size = 0
    for index, (mask, ignore_index, specials) in enumerate(plans):
        rng = random.Random(2300 + index)
        H = 64 * rng.randint(1, 8)
        V = rng.randint(1, 6)
        if mask is None:
            mask = rng.getrandbits(8)
        elif mask == "single":
            mask = 1 << rng.randrange(8)

        targets = [rng.randrange(V) for _ in range(8)]
        eligible = [t for t in range(8) if (mask >> t) & 1] or list(range(8))
        rng.shuffle(eligible)
        for token, special in zip(eligible, specials):
            targets[token] = ignore_index if special == "ignored" else V + rng.randrange(1000)

        hidden = mixed_rows(rng, 8, H, 1.0)
        weights = mixed_rows(rng, V, H, 0.05)
        size += write_case(f"random{index}", H, V, mask, ignore_index, long_scale(rng), targets, hidden, weights)
    return size


def mask_cases():
    rng = random.Random(3000)
    H = 128
    V = 3
    targets = [rng.randrange(V) for _ in range(8)]
    hidden = gaussian_rows(rng, 8, H, 1.0)
    weights = gaussian_rows(rng, V, H, 0.05)
    size = 0
    for mask in (0xFF, 0x0F, 0xF0, 0xFE, 0x00):
        size += write_case(f"mask_{mask:02x}", H, V, mask, NO_IGNORE, WORKLOAD_SCALE, targets, hidden, weights)
    return size


def rewrite_case():
    # Rows that share a weight buffer put 1.0 and 2.0 on the same elements, so
    # a memory that ORs a write into the old word reads infinities. Small
    # hidden values keep every gradient nonzero, so dHidden changes every row.
    rng = random.Random(4000)
    H = 128
    V = 4
    targets = [rng.randrange(V) for _ in range(8)]
    hidden = gaussian_rows(rng, 8, H, 0.05)
    signs = [rng.getrandbits(1) << 15 for _ in range(H)]
    weights = []
    for v in range(V):
        magnitude = 0x3F80 if v in (0, 3) else 0x4000
        weights.append([
            signs[i] | magnitude if i % 4 != 3 else to_bf16(rng.gauss(0.0, 0.05))
            for i in range(H)
        ])
    return write_case("rewrite", H, V, 0xFF, NO_IGNORE, WORKLOAD_SCALE, targets, hidden, weights)


def main():
    size = workload_cases()
    size += small_odd_case()
    size += random_cases()
    size += mask_cases()
    size += rewrite_case()
    print(f"total bytes={size}")


if __name__ == "__main__":
    main()
