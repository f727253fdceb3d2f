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
MAX_RETARGETS = 16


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


def hex_text(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def write_lines(path, values, digits):
    path.write_text(hex_text(values, digits))


def write_case(name, H, V, mask, ignore_index, loss_scale, targets, hidden, weights, weights2=None, retargets=(),
               operands=None):
    W = H // 8
    if H % 64 or not 64 <= H <= MAX_H:
        raise ValueError(f"{name}: H = {H} is outside the testbench limits")
    if not 1 <= V or V * W > MAX_WEIGHT_BEATS:
        raise ValueError(f"{name}: V = {V} gives more than {MAX_WEIGHT_BEATS} weight beats")
    if len(targets) != 8 or len(hidden) != 8 or len(weights) != V:
        raise ValueError(f"{name}: wrong tile shape")
    if weights2 is not None and len(weights2) != V:
        raise ValueError(f"{name}: pass 2 has {len(weights2)} rows, not {V}")
    if len(retargets) > MAX_RETARGETS:
        raise ValueError(f"{name}: more than {MAX_RETARGETS} further target sets")
    if operands is not None and (weights2 is not None or retargets):
        raise ValueError(f"{name}: a case with shared operands has no pass 2 rows or target sets of its own")

    loss_words, grad_beats = fce.run_tile(H, V, mask, ignore_index, loss_scale, targets, hidden, weights, weights2)
    hidden_beats = fce.hidden_stream(targets, hidden)
    weight_beats = fce.weight_stream(weights)

    # Every further target set must give exactly the same results.
    for other_ignore, other_targets in retargets:
        results = fce.run_tile(H, V, mask, other_ignore, loss_scale, other_targets, hidden, weights, weights2)
        if results != (loss_words, grad_beats):
            raise ValueError(f"{name}: target set {other_ignore:08x} {other_targets} changes the results")

    config = [H, V, mask, ignore_index, loss_scale, *targets, len(hidden_beats), len(weight_beats), len(grad_beats)]
    assert len(hidden_beats) == 2 + 8 * W
    assert len(weight_beats) == V * W
    assert len(grad_beats) == V * W + 8 * W

    # Older cases keep their 16 lines.
    if weights2 is not None or retargets:
        config += [V * W if weights2 is not None else 0, len(retargets)]

    folder = CASES_DIR / name
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "config.hex", config, 8)
    if operands is None:
        write_lines(folder / "hidden.hex", hidden_beats, 32)
        write_lines(folder / "weight.hex", weight_beats, 32)
    else:
        # The testbench reads the operand folder's files, so they must be
        # exactly this tile's streams.
        for file, beats in (("hidden.hex", hidden_beats), ("weight.hex", weight_beats)):
            shared = CASES_DIR / operands / file
            if not shared.is_file() or shared.read_text() != hex_text(beats, 32):
                raise ValueError(f"{name}: {shared} is not the {file} of this tile")
            (folder / file).unlink(missing_ok=True)
        (folder / "operands.txt").write_text(f"{operands}\n")
    if weights2 is not None:
        write_lines(folder / "weight2.hex", fce.weight_stream(weights2), 32)
    if retargets:
        sets = [(other_ignore << 256) | fce.pack_word(other_targets, 32) for other_ignore, other_targets in retargets]
        write_lines(folder / "targets.hex", sets, 72)
    write_lines(folder / "loss.hex", loss_words, 16)
    write_lines(folder / "grad.hex", grad_beats, 64)

    active = sum(fce.is_active(t, mask, ignore_index, targets) for t in range(8))
    size = sum(path.stat().st_size for path in folder.iterdir())
    print(
        f"{name:12s} H={H:<5d} V={V:<2d} mask=0x{mask:02x} active={active} "
        f"scale=0x{loss_scale:08x} grad_beats={len(grad_beats):<5d} tiles={1 + len(retargets):<2d} bytes={size}"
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

    # The same tile with 4 of 8 tokens masked, for the power comparison. 0x0F
    # and its mirror 0xF0 leave a whole lane group without an active token.
    # 0x33, 0x55 and 0x99 keep two tokens of each lane group active, one, two
    # and three slots apart.
    half_cases = {"half": 0x0F, "half_55": 0x55, "half_f0": 0xF0, "half_33": 0x33, "half_99": 0x99}
    for name, mask in half_cases.items():
        size += write_case(name, H, V, mask, NO_IGNORE, WORKLOAD_SCALE, targets, hidden, weights)

    # every other mask with four active tokens, on the operands of workload
    for mask in range(256):
        if bin(mask).count("1") == 4 and mask not in half_cases.values():
            size += write_case(f"half_{mask:02x}", H, V, mask, NO_IGNORE, WORKLOAD_SCALE, targets, hidden, weights,
                               operands="workload")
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


def special_case():
    # NaN, infinities, zeros and subnormals placed so that each token meets a
    # different special path of the statistics. The special tokens hold only
    # zeros and subnormals at odd hidden indices, so their NaN gradients leave
    # the odd dWeight elements to the normal tokens.
    rng = random.Random(5000)
    H = 64
    V = 4
    hidden = mixed_rows(rng, 8, H, 1.0)
    weights = mixed_rows(rng, V, H, 0.05)
    for t in (1, 3, 5, 6, 7):
        for i in range(1, H, 2):
            hidden[t][i] = rng.choice([0x0000, 0x8000, 0x0001, 0x807F])

    # The other tokens hold zeros or subnormals at a special element.
    def place(i, row_values, token_values):
        for v, value in row_values.items():
            weights[v][i] = value
        for t in range(8):
            hidden[t][i] = token_values.get(t, rng.choice([0x0000, 0x8000, 0x0040]))

    # token 1: NaN logit at row 1, so the running sum is NaN from then on
    place(2, {1: 0xFFC1}, {1: 0x3FC0})
    # tokens 2 and 3: -inf and +inf logits at row 2 after finite rows, from
    # a product that overflows and from an infinite weight
    place(14, {2: 0xFF00}, {2: 0x4000})
    place(4, {2: 0xFF80}, {3: 0xBF00})
    # token 4: -inf logit at row 0 only, then finite rows
    place(6, {0: 0xBF80, 1: 0x0000, 2: 0x8000, 3: 0x0011}, {4: 0x7F80})
    # token 5: a NaN hidden value meets rows 0 and 3
    place(8, {0: 0x3D00, 1: 0x0000, 2: 0x0000, 3: 0xBD80}, {5: 0x7F81})
    # token 6: +inf logit at the last row, where the word sum overflows
    place(10, {0: 0x0000, 1: 0x0000, 2: 0x0000, 3: 0x3F80}, {6: 0x7F40})
    place(12, {0: 0x0000, 1: 0x0000, 2: 0x0000, 3: 0x3F80}, {6: 0x7F40})
    # token 7: -inf logits in every row
    place(20, {0: 0x3F00, 1: 0x3E80, 2: 0x4100, 3: 0x3C00}, {7: 0xFF80})

    # Token 0 meets products near 2^-126. Two of them cancel to 2^-127, which
    # flushes to zero, and -2^-67 x 2^-63 flushes in the multiplier.
    for v in range(V):
        weights[v][16:20] = [0x2080, 0x2080, 0x2000, 0x2000]
    for t in range(8):
        hidden[t][16:20] = [0x0000] * 4
    hidden[0][16:20] = [0x2040, 0xA020, 0x2000, 0x9E00]

    targets = [1, 1, 2, 2, 0, 3, 3, 0]
    return write_case("special", H, V, 0xFF, NO_IGNORE, WORKLOAD_SCALE, targets, hidden, weights)


def twopass_cases():
    # Pass 2 sends each row scaled by its own power of two, so z - lse spans
    # about -320 to +200. The gradient's exponential then takes positive
    # arguments and overflows, and a large loss scale overflows the BF16
    # rounding of finite products. The second tile takes a negative
    # subnormal loss scale, which counts as -0, so every finite gradient is a
    # signed zero and every infinite one is NaN.
    rng = random.Random(5281)
    H = 64
    V = 3
    targets = [rng.randrange(V) for _ in range(8)]
    hidden = gaussian_rows(rng, 8, H, 1.0)
    weights = gaussian_rows(rng, V, H, 0.05)
    weights2 = [[w + (steps << 7) if w & 0x7F80 else w for w in row] for row, steps in zip(weights, (3, 6, 8))]
    size = write_case("twopass", H, V, 0xFF, NO_IGNORE, 0x55A00000, targets, hidden, weights, weights2)
    size += write_case("twopass_zero", H, V, 0xEF, NO_IGNORE, 0x80400000, targets, hidden, weights, weights2)
    return size


def ignore_bits_case():
    # Eight tiles on one set of data. In every tile each token's target is out
    # of range and differs in exactly one bit either from the ignore index or
    # from a row number. Over the tiles the first kind covers bits 0 to 31 and
    # the second bits 1 to 31, and every token takes both kinds.
    rng = random.Random(5200)
    H = 64
    V = 2
    tiles = 8
    ignore_bits = list(range(32))
    row_bits = list(range(1, 32)) + [rng.randrange(20, 32)]
    rng.shuffle(ignore_bits)
    rng.shuffle(row_bits)

    sets = []
    for tile in range(tiles):
        ignore_index = rng.getrandbits(32) | 0x00010100
        targets = []
        for t in range(8):
            if (t + tile) % 2 == 0:
                targets.append(ignore_index ^ (1 << ignore_bits.pop()))
            else:
                targets.append(rng.randrange(V) ^ (1 << row_bits.pop()))
        if any(target < V or target == ignore_index for target in targets):
            raise ValueError("ignore_bits: a target is in range or ignored")
        sets.append((ignore_index, targets))

    hidden = gaussian_rows(rng, 8, H, 1.0)
    weights = gaussian_rows(rng, V, H, 0.05)
    (ignore_index, targets), retargets = sets[0], sets[1:]
    return write_case("ignore_bits", H, V, 0xFF, ignore_index, WORKLOAD_SCALE, targets, hidden, weights,
                      retargets=retargets)


# Product classes at the multiplier's overflow and flush limits, as the sum
# of the two biased exponents and whether the significand product is at
# least 2 (wide) or below 2 (narrow). At sums of 381 and 127 a wide product
# and a narrow one fall on different sides of the limit.
OVERFLOW_CLASSES = [(381, True), (381, False), (380, True), (382, False)]
FLUSH_CLASSES = [(127, True), (127, False), (126, True), (128, False)]
GRADIENT_OVERFLOW_CLASSES = [(381, True), (381, False), (380, True), (380, False)]


def boundary_operand(rng, other, exp_sum, wide, sign=0):
    """A BF16 value whose product with other has the given exponent sum and significand class."""
    other_exp = (other >> 7) & 0xFF
    other_sig = 0x80 | (other & 0x7F)
    exponent = exp_sum - other_exp
    least_wide = -(-(1 << 15) // other_sig) - 128
    low, high = (least_wide, 0x7F) if wide else (0, min(least_wide - 1, 0x7F))
    if not 1 <= exponent <= 254 or low > high:
        raise ValueError(f"no operand for {other:04x} at exponent sum {exp_sum}, wide {wide}")
    return (sign << 15) | (exponent << 7) | rng.randint(low, high)


def tile_gradients(V, loss_scale, targets, hidden, weights):
    """The BF16 gradient of every token and row, as the block forms it."""
    gradients = []
    for t in range(8):
        logits = [fce.token_logit(hidden[t], weights[v]) for v in range(V)]
        m = logits[0]
        s = fce.FP32_ONE
        for z in logits[1:]:
            m_next = z if fce.fp32_gt(z, m) else m
            rescaled = fce.fp32_mul(s, fce.fp32_exp(fce.fp32_sub(m, m_next)))
            s = fce.fp32_add(rescaled, fce.fp32_exp(fce.fp32_sub(z, m_next)))
            m = m_next
        lse = fce.fp32_add(m, fce.fp32_log(s))
        row = []
        for v in range(V):
            d = fce.fp32_exp(fce.fp32_sub(logits[v], lse))
            if v == targets[t]:
                d = fce.fp32_sub(d, fce.FP32_ONE)
            row.append(fce.fp32_mul_to_bf16(d, loss_scale))
        gradients.append(row)
    return gradients


def boundary_case():
    # Tokens 0 to 4 are exposed tokens. Row 1 holds products of about 2^128
    # and is -inf, row 2 holds products of about 2^127 that stay finite, so
    # row 0 is the largest logit, s is exactly 1 and the lse word shows row 0
    # exactly. Row 0 sums products near 2^-126 and pairs of partial sums that
    # cancel exactly. With target 2 the loss word shows row 2, and every
    # gradient is 0 or +-1.5, the loss scale. Tokens 5 to 7 have ordinary
    # logits, so their gradients take many values below 1.
    #
    # Words 0 to 3 form the logits. Each element has a weight in one row
    # only, and the row of each position rotates, so every multiplier meets
    # every row. Words 4 and 5 have zero hidden values and words 6 and 7 zero
    # weights, so each of their gradient products stands alone in one dHidden
    # or dWeight element.
    rng = random.Random(5400)
    H = 64
    V = 3
    loss_scale = 0x3FC00000
    exposed = range(5)
    ordinary = range(5, 8)
    targets = [2, 2, 1, 2, 2] + [rng.randrange(V) for _ in ordinary]
    hidden = [[0] * H for _ in range(8)]
    weights = [[0] * H for _ in range(V)]

    row_of_position = [
        [0, 0, 0, 0, 1, 1, 2, 2],
        [2, 2, 1, 1, 0, 0, 0, 0],
        [0, 0, 0, 0, 2, 2, 1, 1],
        [1, 1, 2, 2, 0, 0, 0, 0],
    ]
    rows = [[8 * word + position for word in range(4) for position in range(8)
             if row_of_position[word][position] == v] for v in range(V)]

    # row 0 weights near 2^-63, mirrored where partial sums cancel
    for i in rows[0]:
        weights[0][i] = (rng.getrandbits(1) << 15) | (64 << 7) | rng.randint(0x10, 0x7F)
        weights[1][i] = to_bf16(rng.gauss(0.0, 1.0))
        weights[2][i] = to_bf16(rng.gauss(0.0, 1.0))
    for i in (12, 16, 28):
        weights[0][i] = weights[0][0]

    for i in rows[1]:
        weights[1][i] = 0x8000 | (191 << 7) | rng.randint(0x20, 0x7F)
    for i in rows[2]:
        weights[2][i] = (rng.getrandbits(1) << 15) | (191 << 7) | rng.randint(0x20, 0x7F)

    # Row 1 of every exposed token meets each overflow class at two positions.
    for t in exposed:
        for i in rows[1]:
            exp_sum, wide = OVERFLOW_CLASSES[(t + i) % 4]
            hidden[t][i] = boundary_operand(rng, weights[1][i], exp_sum, wide)

    # Row 2 pairs products of opposite signs on one pair adder, so it can
    # stay below 2^128. We draw again until it is finite and negative.
    for t in exposed:
        for _ in range(100):
            for index, i in enumerate(rows[2]):
                exp_sum, wide = OVERFLOW_CLASSES[1 + (t + index) % 2]
                sign = (weights[2][i] >> 15) ^ (index % 2) ^ ((i >> 3) % 2)
                hidden[t][i] = boundary_operand(rng, weights[2][i], exp_sum, wide, sign)
            logit = fce.token_logit(hidden[t], weights[2])
            if logit >> 31 and logit & 0x7F800000 != 0x7F800000:
                break
        else:
            raise ValueError(f"boundary: row 2 of token {t} is not finite and negative")

    # Row 0: exact cancellations and products at the flush boundary. The
    # words of a cancelling pair hold nothing else.
    flush_words = {0: (2, 3), 1: (0, 1), 2: (0, 1, 2, 3), 3: (), 4: (1, 3)}
    cancel = {0: [(0, 0x5F31), (12, 0xDF31)],
              1: [(16, 0xDEA7), (28, 0x5EA7)],
              3: [(0, 0xDE65), (12, 0x5E65), (16, 0x5F0B), (28, 0xDF0B)],
              4: [(0, 0x5E9D), (16, 0xDE9D)]}
    for t in exposed:
        for i in rows[0]:
            if i // 8 in flush_words[t]:
                exp_sum, wide = FLUSH_CLASSES[(t + i) % 4]
                hidden[t][i] = boundary_operand(rng, weights[0][i], exp_sum, wide, weights[0][i] >> 15)
        for i, value in cancel.get(t, ()):
            hidden[t][i] = value

    for t in ordinary:
        for i in rows[0]:
            hidden[t][i] = to_bf16(rng.gauss(0.0, 8.0))

    # gradient products
    gradients = tile_gradients(V, loss_scale, targets, hidden, weights)
    small = [(t, v) for t in ordinary for v in range(V)
             if 1 <= (gradients[t][v] >> 7) & 0xFF <= 125 and gradients[t][v] & 0x7F]
    if len(small) < 3:
        raise ValueError(f"boundary: only {len(small)} small gradients")
    probes = []

    # dHidden: word 4 at the overflow boundary with the gradients of +-1.5,
    # word 5 at the flush boundary with small gradients
    for position in range(8):
        i = 32 + position
        v = 0 if position < 4 else 2
        exp_sum, wide = GRADIENT_OVERFLOW_CLASSES[(position + 2) % 4]
        weights[v][i] = boundary_operand(rng, 0x3FC0, exp_sum, wide, rng.getrandbits(1))
        probes.append(("dhidden", exposed[position % 5] if v == 0 else 0, v, i))

        i = 40 + position
        t, v = small[position % len(small)]
        exp_sum, wide = FLUSH_CLASSES[position % 4]
        weights[v][i] = boundary_operand(rng, gradients[t][v], exp_sum, wide, rng.getrandbits(1))
        probes.append(("dhidden", t, v, i))

    # dWeight: word 6 at the overflow boundary, word 7 at the flush boundary
    for position in range(8):
        i = 48 + position
        t = exposed[position % 5]
        exp_sum, wide = GRADIENT_OVERFLOW_CLASSES[(position + 1) % 4]
        hidden[t][i] = boundary_operand(rng, 0x3FC0, exp_sum, wide, rng.getrandbits(1))
        probes.append(("dweight", t, 0, i))

        i = 56 + position
        t, v = small[(position + 3) % len(small)]
        exp_sum, wide = FLUSH_CLASSES[(position + 1) % 4]
        hidden[t][i] = boundary_operand(rng, gradients[t][v], exp_sum, wide, rng.getrandbits(1))
        probes.append(("dweight", t, v, i))

    if tile_gradients(V, loss_scale, targets, hidden, weights) != gradients:
        raise ValueError("boundary: the gradient probes change the gradients")

    # Each probe product is alone in its output element, where a flushed
    # product can meet a zero of the other sign.
    _, grad_beats = fce.run_tile(H, V, 0xFF, NO_IGNORE, loss_scale, targets, hidden, weights)
    elements = [fce.unpack_word(beat, 32, 8) for beat in grad_beats]
    for kind, t, v, i in probes:
        if kind == "dhidden":
            product = fce.bf16_mul(gradients[t][v], weights[v][i])
            output = elements[V * 8 + t * 8 + i // 8][i % 8]
        else:
            product = fce.bf16_mul(gradients[t][v], hidden[t][i])
            output = elements[v * 8 + i // 8][i % 8]
        if output != product and (output | product) & 0x7FFFFFFF:
            raise ValueError(f"boundary: {kind} element {i} of token {t}, row {v} is {output:08x}, not {product:08x}")

    return write_case("boundary", H, V, 0xFF, NO_IGNORE, loss_scale, targets, hidden, weights)


def main():
    size = workload_cases()
    size += small_odd_case()
    size += random_cases()
    size += mask_cases()
    size += rewrite_case()
    size += special_case()
    size += twopass_cases()
    size += ignore_bits_case()
    size += boundary_case()
    print(f"total bytes={size}")


if __name__ == "__main__":
    main()
