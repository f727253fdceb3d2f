"""Tests of the Issime-FCE reference model."""

import math
import random
import struct
import sys
from decimal import Decimal, ROUND_HALF_EVEN, localcontext
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import fce_model as fce  # noqa: E402


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def to_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bf16_value(bits):
    return to_float(bits << 16)


def random_fp32(rng, low=87, high=167):
    return (rng.getrandbits(1) << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)


def random_bf16(rng, low=117, high=137):
    return (rng.getrandbits(1) << 15) | (rng.randint(low, high) << 7) | rng.getrandbits(7)


def exact_value(bits):
    sign, exponent, fraction = fce.fp32_fields(bits)
    value = Fraction(0x800000 | fraction, 1 << 23) * Fraction(2) ** (exponent - 127)
    return -value if sign else value


def reference_bf16(value):
    """Round a nonzero Fraction in the normal range to BF16, nearest even."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = 0
    while magnitude >= 2:
        magnitude /= 2
        exponent += 1
    while magnitude < 1:
        magnitude *= 2
        exponent -= 1
    scaled = magnitude * 128
    significand = math.floor(scaled)
    remainder = scaled - significand
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and significand & 1):
        significand += 1
    if significand == 256:
        significand = 128
        exponent += 1
    return (sign << 15) | ((exponent + 127) << 7) | (significand - 128)


# Gradient rounding

def test_gradient_rounding_example():
    assert fce.fp32_mul_to_bf16(0x3EAE6000, 0x3EAAAAAB) == 0x3DE9
    assert fce.fp32_mul(0x3EAE6000, 0x3EAAAAAB) == 0x3DE88000
    assert fce.fp32_to_bf16(0x3DE88000) == 0x3DE8


def test_mul_to_bf16_matches_exact_rounding():
    rng = random.Random(11)
    for _ in range(5000):
        a = random_fp32(rng)
        b = random_fp32(rng)
        assert fce.fp32_mul_to_bf16(a, b) == reference_bf16(exact_value(a) * exact_value(b))


# Add and multiply against IEEE

def test_add_matches_ieee_on_normal_operands():
    rng = random.Random(1)
    for _ in range(20000):
        a = random_fp32(rng)
        exponent_b = ((a >> 23) & 0xFF) + rng.randint(-30, 30)
        b = (rng.getrandbits(1) << 31) | (exponent_b << 23) | rng.getrandbits(23)
        expected = to_bits(to_float(a) + to_float(b))
        assert fce.fp32_add(a, b) == expected, (hex(a), hex(b))
        assert fce.fp32_add(b, a) == expected, (hex(a), hex(b))


def test_add_cancellation_gives_positive_zero():
    rng = random.Random(2)
    for _ in range(1000):
        a = random_fp32(rng)
        assert fce.fp32_add(a, a ^ 0x80000000) == fce.FP32_ZERO
        assert fce.fp32_sub(a, a) == fce.FP32_ZERO


def test_mul_matches_ieee_on_normal_operands():
    rng = random.Random(3)
    for _ in range(20000):
        a = random_fp32(rng)
        b = random_fp32(rng)
        expected = to_bits(to_float(a) * to_float(b))
        assert fce.fp32_mul(a, b) == expected, (hex(a), hex(b))


def test_bf16_mul_is_exact():
    rng = random.Random(4)
    for _ in range(20000):
        a = random_bf16(rng)
        b = random_bf16(rng)
        assert fce.bf16_mul(a, b) == to_bits(bf16_value(a) * bf16_value(b)), (hex(a), hex(b))


# Flushing and signed zeros

def test_subnormal_inputs_are_signed_zeros():
    assert fce.fp32_add(0x00000001, 0x3F800000) == 0x3F800000
    assert fce.fp32_add(0x00400000, 0x00400000) == fce.FP32_ZERO
    assert fce.fp32_add(0x80400000, 0x80000001) == fce.FP32_NEG_ZERO
    assert fce.fp32_mul(0x007FFFFF, 0x7F000000) == fce.FP32_ZERO
    assert fce.fp32_mul(0x807FFFFF, 0x7F000000) == fce.FP32_NEG_ZERO
    assert fce.bf16_mul(0x0001, 0x3F80) == fce.FP32_ZERO
    assert fce.bf16_mul(0x0001, 0xBF80) == fce.FP32_NEG_ZERO
    assert fce.fp32_to_bf16(0x807FFFFF) == 0x8000


def test_zero_sums():
    assert fce.fp32_add(fce.FP32_NEG_ZERO, fce.FP32_NEG_ZERO) == fce.FP32_NEG_ZERO
    assert fce.fp32_add(fce.FP32_ZERO, fce.FP32_NEG_ZERO) == fce.FP32_ZERO
    assert fce.fp32_add(fce.FP32_NEG_ZERO, fce.FP32_ZERO) == fce.FP32_ZERO
    assert fce.fp32_add(fce.FP32_NEG_ZERO, 0xC0000000) == 0xC0000000
    assert fce.fp32_sub(fce.FP32_NEG_ZERO, fce.FP32_ZERO) == fce.FP32_NEG_ZERO


def test_results_below_normal_range_flush():
    assert fce.fp32_add(0x00C00000, 0x80800000) == fce.FP32_ZERO
    assert fce.fp32_add(0x80C00000, 0x00800000) == fce.FP32_NEG_ZERO
    assert fce.fp32_mul(0x00800000, 0x3F000000) == fce.FP32_ZERO
    assert fce.fp32_mul(0x80800000, 0x3F000000) == fce.FP32_NEG_ZERO
    assert fce.fp32_mul(0x3F7FFFFF, 0x00800000) == fce.FP32_ZERO
    assert fce.bf16_mul(0x0080, 0x3F00) == fce.FP32_ZERO
    assert fce.fp32_mul_to_bf16(0x80800000, 0x3F000000) == 0x8000


def test_rounding_happens_before_the_flush():
    # (1 - 2^-23) x (1 + 2^-23) x 2^-126 lies just below 2^-126 and rounds up to it.
    assert fce.fp32_mul(0x3F7FFFFE, 0x00800001) == 0x00800000
    assert fce.fp32_mul(0xBF7FFFFE, 0x00800001) == 0x80800000
    assert fce.fp32_mul_to_bf16(0x3F7FFFFF, 0x00800000) == 0x0080


def test_overflow_gives_infinity():
    assert fce.fp32_mul(0x7F000000, 0x40000000) == fce.FP32_INF
    assert fce.fp32_mul(0xFF000000, 0x40000000) == fce.FP32_NEG_INF
    assert fce.fp32_add(0x7F7FFFFF, 0x73800000) == fce.FP32_INF
    assert fce.bf16_mul(0x7F00, 0x4000) == fce.FP32_INF
    assert fce.fp32_mul_to_bf16(0x7F7FFFFF, 0x3F800000) == 0x7F80
    assert fce.fp32_mul_to_bf16(0xFF7FFFFF, 0x3F800000) == 0xFF80


# NaN and infinity

def test_nan_and_infinity_in_add():
    assert fce.fp32_add(fce.FP32_INF, fce.FP32_NEG_INF) == fce.FP32_NAN
    assert fce.fp32_sub(fce.FP32_INF, fce.FP32_INF) == fce.FP32_NAN
    assert fce.fp32_add(fce.FP32_INF, 0xC2000000) == fce.FP32_INF
    assert fce.fp32_add(0x42000000, fce.FP32_NEG_INF) == fce.FP32_NEG_INF
    assert fce.fp32_add(fce.FP32_INF, fce.FP32_INF) == fce.FP32_INF
    assert fce.fp32_add(0x7F800001, 0x3F800000) == fce.FP32_NAN
    assert fce.fp32_add(0xFFC00000, fce.FP32_INF) == fce.FP32_NAN


def test_nan_and_infinity_in_products():
    assert fce.fp32_mul(fce.FP32_INF, fce.FP32_ZERO) == fce.FP32_NAN
    assert fce.fp32_mul(fce.FP32_NEG_INF, 0x00000001) == fce.FP32_NAN
    assert fce.fp32_mul(fce.FP32_INF, 0xBF800000) == fce.FP32_NEG_INF
    assert fce.fp32_mul(0xFFFFFFFF, 0x3F800000) == fce.FP32_NAN
    assert fce.fp32_mul_to_bf16(fce.FP32_NAN, 0x3F800000) == fce.BF16_NAN
    assert fce.fp32_mul_to_bf16(fce.FP32_INF, fce.FP32_ZERO) == fce.BF16_NAN
    assert fce.fp32_mul_to_bf16(fce.FP32_NEG_INF, 0x3F800000) == 0xFF80
    assert fce.bf16_mul(0x7FC1, 0x3F80) == fce.FP32_NAN
    assert fce.bf16_mul(0xFF80, 0xBF80) == fce.FP32_INF
    assert fce.bf16_mul(0x7F80, 0x7F80) == fce.FP32_INF


def test_bf16_zero_operand_rule():
    assert fce.bf16_mul(0x0000, 0x7F80) == fce.FP32_ZERO
    assert fce.bf16_mul(0x0000, 0xFF80) == fce.FP32_NEG_ZERO
    assert fce.bf16_mul(0x8000, 0x7FC1) == fce.FP32_NEG_ZERO
    assert fce.bf16_mul(0xFFC0, 0x0001) == fce.FP32_NEG_ZERO
    assert fce.bf16_mul(0x8000, 0x8000) == fce.FP32_ZERO


def test_compare():
    assert fce.fp32_gt(0x3F800001, 0x3F800000)
    assert fce.fp32_gt(0xBF800000, 0xBF800001)
    assert fce.fp32_gt(fce.FP32_ZERO, 0xBF800000)
    assert fce.fp32_gt(fce.FP32_INF, 0x7F7FFFFF)
    assert not fce.fp32_gt(fce.FP32_ZERO, fce.FP32_NEG_ZERO)
    assert not fce.fp32_gt(fce.FP32_NEG_ZERO, fce.FP32_ZERO)
    assert not fce.fp32_gt(fce.FP32_NAN, fce.FP32_ZERO)
    assert not fce.fp32_gt(fce.FP32_ZERO, fce.FP32_NAN)
    assert not fce.fp32_gt(fce.FP32_INF, fce.FP32_NAN)


# Exponential and logarithm

def test_exp_special_values():
    assert fce.fp32_exp(fce.FP32_ZERO) == fce.FP32_ONE
    assert fce.fp32_exp(fce.FP32_NEG_ZERO) == fce.FP32_ONE
    assert fce.fp32_exp(0x807FFFFF) == fce.FP32_ONE
    assert fce.fp32_exp(fce.FP32_NAN) == fce.FP32_NAN
    assert fce.fp32_exp(fce.FP32_INF) == fce.FP32_INF
    assert fce.fp32_exp(fce.FP32_NEG_INF) == fce.FP32_ZERO
    assert fce.fp32_exp(0x43000000) == fce.FP32_INF
    assert fce.fp32_exp(0xC3000000) == fce.FP32_ZERO
    assert fce.fp32_exp(0x42FE0000) == fce.FP32_INF
    assert fce.fp32_exp(0xC2FE0000) == fce.FP32_ZERO


def test_exp_accuracy():
    # X and Y both truncate to 2^-16, which bounds the error near 1.7 x 2^-16.
    rng = random.Random(5)
    worst = 0.0
    for _ in range(50000):
        x = random_fp32(rng, 100, 133)
        if not -87.0 < to_float(x) < 88.0:
            continue
        expected = math.exp(to_float(x))
        worst = max(worst, abs(to_float(fce.fp32_exp(x)) - expected) / expected)
    assert worst < 2.0 ** -15


def test_log_special_values():
    assert fce.fp32_log(fce.FP32_NAN) == fce.FP32_NAN
    assert fce.fp32_log(0xBF800000) == fce.FP32_NAN
    assert fce.fp32_log(fce.FP32_NEG_INF) == fce.FP32_NAN
    assert fce.fp32_log(fce.FP32_ZERO) == fce.FP32_NEG_INF
    assert fce.fp32_log(fce.FP32_NEG_ZERO) == fce.FP32_NEG_INF
    assert fce.fp32_log(0x00000001) == fce.FP32_NEG_INF
    assert fce.fp32_log(fce.FP32_INF) == fce.FP32_INF
    assert fce.fp32_log(fce.FP32_ONE) == fce.FP32_ZERO
    assert fce.fp32_log(0x40000000) == 0x3F317218
    assert fce.fp32_log(0x3F000000) == 0xBF317218


def test_log_accuracy():
    # The truncating recurrence errs low by up to about 1,040 units of 2^-30,
    # so we bound the absolute error and add half an ulp of the result.
    rng = random.Random(6)
    for _ in range(30000):
        s = rng.randint(1, 254) << 23 | rng.getrandbits(23)
        result = fce.fp32_log(s)
        expected = math.log(to_float(s))
        half_ulp = 2.0 ** (((result >> 23) & 0xFF) - 151) if result & 0x7F800000 else 0.0
        assert abs(to_float(result) - expected) <= 1100 * 2.0 ** -30 + half_ulp, hex(s)


def test_log_relative_accuracy_away_from_one():
    rng = random.Random(7)
    for _ in range(30000):
        s = rng.randint(128, 254) << 23 | rng.getrandbits(23)
        expected = math.log(to_float(s))
        assert abs(to_float(fce.fp32_log(s)) - expected) <= 2.0 ** -19 * expected, hex(s)


def test_tables_recomputed():
    assert fce.EXP_TABLE == [round(2 ** (i / 64) * 2 ** 23) for i in range(64)]
    assert fce.LOG_TABLE == [round(math.log1p(2.0 ** -k) * 2 ** 30) for k in range(1, 25)]

    with localcontext() as context:
        context.prec = 50
        exact_exp = [
            (Decimal(2) ** (Decimal(i) / 64) * 2 ** 23).quantize(Decimal(1), ROUND_HALF_EVEN)
            for i in range(64)
        ]
        exact_log = [
            ((Decimal(1) + Decimal(2) ** -k).ln() * 2 ** 30).quantize(Decimal(1), ROUND_HALF_EVEN)
            for k in range(1, 25)
        ]
    assert fce.EXP_TABLE == [int(value) for value in exact_exp]
    assert fce.LOG_TABLE == [int(value) for value in exact_log]


def test_worked_examples():
    # Each value was traced once through the numbered steps, outside the model.
    assert fce.fp32_exp(0x3F800000) == 0x402DF81B
    assert fce.fp32_exp(0xBF800000) == 0x3EBC5A68
    assert fce.fp32_log(0x40490FDB) == 0x3F92867F


# Tiny tiles

def float_logit(hidden_row, weight_row):
    def add(a, b):
        return to_float(to_bits(a + b))

    partials = [0.0] * 4
    for g in range(len(hidden_row) // 8):
        p = [bf16_value(h) * bf16_value(w) for h, w in zip(hidden_row[8 * g:8 * g + 8], weight_row[8 * g:8 * g + 8])]
        word = add(add(add(p[0], p[1]), add(p[2], p[3])), add(add(p[4], p[5]), add(p[6], p[7])))
        partials[g % 4] = add(partials[g % 4], word)
    return to_bits(add(add(partials[0], partials[1]), add(partials[2], partials[3])))


def float_sum(values):
    total = values[0]
    for value in values[1:]:
        total = to_float(to_bits(total + value))
    return total


def make_rows(rng, count, H, scale, spread=0):
    return [
        [fce.fp32_to_bf16(to_bits(rng.gauss(0.0, scale) * 2.0 ** rng.randint(-spread, spread))) for _ in range(H)]
        for _ in range(count)
    ]


def double_rounding_scale(d):
    """A loss scale for which rounding d x scale through FP32 gives a different BF16."""
    tie = (fce.fp32_to_bf16(to_bits(to_float(d) / 3)) << 16) | 0x8000
    for step in range(64):
        guess = to_bits(to_float(tie + (step << 16)) / to_float(d))
        for scale in range(guess - 8, guess + 9):
            if fce.fp32_mul_to_bf16(d, scale) != fce.fp32_to_bf16(fce.fp32_mul(d, scale)):
                return scale
    raise AssertionError("no double-rounding scale found")


def expected_grad_beats(H, V, hidden, weights, gradient):
    """Gradient beats summed in the documented orders with Python floats."""
    W = H // 8
    rows = []
    for v in range(V):
        row = []
        for i in range(H):
            groups = [[bf16_value(gradient[t][v]) * bf16_value(hidden[t][i]) for t in gradient if t // 4 == group]
                      for group in (0, 1)]
            group_a, group_b = (float_sum(terms) if terms else 0.0 for terms in groups)
            row.append(to_bits(group_a + group_b))
        rows.append(row)
    for t in range(8):
        if t in gradient:
            rows.append([
                to_bits(float_sum([bf16_value(gradient[t][v]) * bf16_value(weights[v][i]) for v in range(V)]))
                for i in range(H)
            ])
        else:
            rows.append([0] * H)
    return [fce.pack_word(row[8 * g:8 * g + 8], 32) for row in rows for g in range(W)]


def tile_gradients(V, targets, loss_scale, logit, lse):
    gradient = {}
    for t in logit:
        gradient[t] = []
        for v in range(V):
            d = fce.fp32_exp(fce.fp32_sub(logit[t][v], lse[t]))
            if v == targets[t]:
                d = fce.fp32_sub(d, fce.FP32_ONE)
            gradient[t].append(fce.fp32_mul_to_bf16(d, loss_scale))
    return gradient


def test_tiny_tile_with_equal_rows():
    rng = random.Random(8)
    H = 64
    V = 2
    mask = 0xEF
    ignore_index = 7
    loss_scale = 0x3EAAAAAB
    targets = [0, 1, 1, 0, 0, 9, 7, 1]
    active = [0, 1, 2, 3, 5, 7]
    hidden = make_rows(rng, 8, H, 1.0, spread=8)
    weights = make_rows(rng, 1, H, 0.1) * 2

    # Every active product is -0 at index 5 of row 0 and index 6 of row 1, so
    # both dWeight groups must load their first term there.
    for t in active:
        hidden[t][5] = 0x0000 if targets[t] == 0 else 0x8000
        hidden[t][6] = 0x0000 if targets[t] == 1 else 0x8000

    logit = {t: [float_logit(hidden[t], weights[0])] * V for t in active}
    for t in active:
        assert fce.token_logit(hidden[t], weights[0]) == logit[t][0]

    loss_words, grad_beats = fce.run_tile(H, V, mask, ignore_index, loss_scale, targets, hidden, weights)

    # Two equal logits give s = 2.0, so lse = z + ln 2.
    lse = {t: to_bits(to_float(logit[t][0]) + to_float(0x3F317218)) for t in active}
    for t in range(8):
        if t not in active:
            assert loss_words[t] == 0
            continue
        target_logit = to_float(logit[t][0]) if targets[t] < V else 0.0
        assert loss_words[t] == (lse[t] << 32) | to_bits(to_float(lse[t]) - target_logit)

    gradient = tile_gradients(V, targets, loss_scale, logit, lse)
    assert grad_beats == expected_grad_beats(H, V, hidden, weights, gradient)
    assert fce.unpack_word(grad_beats[0], 32, 8)[5] == fce.FP32_NEG_ZERO
    assert fce.unpack_word(grad_beats[8], 32, 8)[6] == fce.FP32_NEG_ZERO


def documented_lse(logits):
    m = logits[0]
    s = fce.FP32_ONE
    for z in logits[1:]:
        m_next = z if fce.fp32_gt(z, m) else m
        s = fce.fp32_add(fce.fp32_mul(s, fce.fp32_exp(fce.fp32_sub(m, m_next))), fce.fp32_exp(fce.fp32_sub(z, m_next)))
        m = m_next
    return fce.fp32_add(m, fce.fp32_log(s))


def test_tiny_tile_gradient_rounds_once():
    rng = random.Random(10)
    H = 64
    V = 3
    mask = 0x7D
    targets = [2, 0, 1, 1, 5, 0, 2, 1]
    active = [0, 2, 3, 4, 5, 6]
    hidden = make_rows(rng, 8, H, 1.0, spread=4)
    weights = make_rows(rng, V, H, 0.1)

    logit = {t: [float_logit(hidden[t], weights[v]) for v in range(V)] for t in active}
    first_words, _ = fce.run_tile(H, V, mask, 0xFFFFFFFF, fce.FP32_ONE, targets, hidden, weights)
    lse = {t: first_words[t] >> 32 for t in active}
    for t in active:
        assert lse[t] == documented_lse(logit[t])
        expected = math.log(sum(math.exp(to_float(z)) for z in logit[t]))
        assert abs(to_float(lse[t]) - expected) <= 2.0 ** -14 * max(1.0, abs(expected))
        target_logit = to_float(logit[t][targets[t]]) if targets[t] < V else 0.0
        assert first_words[t] & 0xFFFFFFFF == to_bits(to_float(lse[t]) - target_logit)

    # Choose the loss scale so that rounding token 0's row 1 gradient through
    # FP32 would give a different BF16.
    loss_scale = double_rounding_scale(fce.fp32_exp(fce.fp32_sub(logit[0][1], lse[0])))
    loss_words, grad_beats = fce.run_tile(H, V, mask, 0xFFFFFFFF, loss_scale, targets, hidden, weights)
    assert loss_words == first_words
    gradient = tile_gradients(V, targets, loss_scale, logit, lse)
    assert grad_beats == expected_grad_beats(H, V, hidden, weights, gradient)


def test_single_row_tile_keeps_product_zero_signs():
    rng = random.Random(9)
    H = 64
    W = H // 8
    hidden = [[abs(h) & 0x7FFF for h in row] for row in make_rows(rng, 8, H, 1.0)]
    weights = make_rows(rng, 1, H, 0.1)
    targets = [0] * 8

    loss_words, grad_beats = fce.run_tile(H, 1, 0xFF, 0xFFFFFFFF, 0x3F800000, targets, hidden, weights)

    # With one row the loss is zero and so is every gradient, and the first
    # dHidden product is loaded, so its sign follows the weight's.
    for t in range(8):
        assert loss_words[t] == fce.token_logit(hidden[t], weights[0]) << 32
    assert grad_beats[:W] == [0] * W
    expected_row = [(w & 0x8000) << 16 for w in weights[0]]
    expected = [fce.pack_word(expected_row[8 * g:8 * g + 8], 32) for g in range(W)]
    for t in range(8):
        assert grad_beats[W + t * W:W + (t + 1) * W] == expected


def scaled_rows(rows, steps):
    """BF16 rows times 2^steps, exact while the exponents stay in range."""
    return [[w + (steps << 7) if w & 0x7F80 else w for w in row] for row in rows]


def test_pass2_rows_default_to_pass1_rows():
    rng = random.Random(12)
    H = 64
    V = 3
    targets = [0, 1, 2, 5, 1, 0, 2, 1]
    hidden = make_rows(rng, 8, H, 1.0, spread=4)
    weights = make_rows(rng, V, H, 0.1)
    default = fce.run_tile(H, V, 0xDF, 0xFFFFFFFF, 0x3EAAAAAB, targets, hidden, weights)
    explicit = fce.run_tile(H, V, 0xDF, 0xFFFFFFFF, 0x3EAAAAAB, targets, hidden, weights,
                            [list(row) for row in weights])
    assert default == explicit


def test_pass2_rows_of_their_own():
    rng = random.Random(13)
    H = 64
    V = 3
    mask = 0xBF
    loss_scale = 0x3EAAAAAB
    targets = [1, 0, 2, 7, 1, 2, 0, 0]
    active = [0, 1, 2, 3, 4, 5, 7]
    hidden = make_rows(rng, 8, H, 1.0, spread=2)
    weights = make_rows(rng, V, H, 0.1)
    weights2 = scaled_rows(weights, 3)

    # Scaling every weight by 8 scales each product and each sum exactly.
    logit = {t: [float_logit(hidden[t], weights[v]) for v in range(V)] for t in active}
    logit2 = {t: [float_logit(hidden[t], weights2[v]) for v in range(V)] for t in active}
    for t in active:
        for v in range(V):
            assert to_float(logit2[t][v]) == 8.0 * to_float(logit[t][v])

    first_words, _ = fce.run_tile(H, V, mask, 0xFFFFFFFF, loss_scale, targets, hidden, weights)
    loss_words, grad_beats = fce.run_tile(H, V, mask, 0xFFFFFFFF, loss_scale, targets, hidden, weights, weights2)

    # The losses come from pass 1 alone, and the gradients meet pass 1's lse.
    assert loss_words == first_words
    lse = {t: loss_words[t] >> 32 for t in active}
    assert any(to_float(logit2[t][v]) - to_float(lse[t]) > 1.0 for t in active for v in range(V))
    gradient = tile_gradients(V, targets, loss_scale, logit2, lse)
    assert grad_beats == expected_grad_beats(H, V, hidden, weights2, gradient)


def test_pass2_gradient_overflow():
    rng = random.Random(14)
    H = 64
    W = H // 8
    V = 2
    loss_scale = 0x49800000
    targets = [0] * 8
    hidden = make_rows(rng, 8, H, 1.0)
    weights = make_rows(rng, V, H, 0.05)
    for i in range(0, H, 2):
        hidden[0][i] = 0x3F80
        weights[1][i] = 0x3C00
    hidden[0][1::2] = [0x0000] * (W * 4)

    # Pass 2 gives row 1 a logit of 32 x 2.5 = 80.
    weights2 = [weights[0], [0x4020 if i % 2 == 0 else w for i, w in enumerate(weights[1])]]

    loss_words, grad_beats = fce.run_tile(H, V, 0x01, 0xFFFFFFFF, loss_scale, targets, hidden, weights, weights2)
    lse = loss_words[0] >> 32
    z2 = fce.token_logit(hidden[0], weights2[1])
    d = fce.fp32_exp(fce.fp32_sub(z2, lse))

    # Row 1's exponential is finite, and its product with the loss scale
    # overflows in the BF16 rounding.
    assert 64.0 < to_float(z2) - to_float(lse) < 88.0
    assert d & 0x7F800000 != 0x7F800000
    g = fce.fp32_mul_to_bf16(d, loss_scale)
    assert g == 0x7F80
    row = [fce.fp32_add(fce.bf16_mul(g, h), fce.FP32_ZERO) for h in hidden[0]]
    assert grad_beats[W:2 * W] == [fce.pack_word(row[8 * j:8 * j + 8], 32) for j in range(W)]
    assert fce.unpack_word(grad_beats[W], 32, 8)[:2] == [fce.FP32_INF, fce.FP32_ZERO]


def test_stream_packing():
    targets = [0x10 + t for t in range(8)]
    hidden = [[(t << 8) | i for i in range(64)] for t in range(8)]
    beats = fce.hidden_stream(targets, hidden)
    assert len(beats) == 2 + 8 * 8
    assert beats[0] == 0x00000013_00000012_00000011_00000010
    assert beats[1] == 0x00000017_00000016_00000015_00000014
    assert beats[2 + 3 * 8 + 1] == 0x030F_030E_030D_030C_030B_030A_0309_0308
    assert fce.weight_stream([hidden[1]])[7] == 0x013F_013E_013D_013C_013B_013A_0139_0138
    assert fce.unpack_word(beats[3], 16, 8) == list(range(8, 16))
