"""Bit-exact reference model of the Issime-FCE arithmetic and tile."""

FP32_ZERO = 0x00000000
FP32_NEG_ZERO = 0x80000000
FP32_ONE = 0x3F800000
FP32_INF = 0x7F800000
FP32_NEG_INF = 0xFF800000
FP32_NAN = 0x7FC00000
BF16_NAN = 0x7FC0

LOG2_E = 12102203
LN2_23 = 5814540
LN2_SQUARED_HALF_23 = 2015166
LN2_30 = 744261118

# We keep both tables as literals so that the model does not depend on the
# host's libm. They were generated once with
#   T = [round(2 ** (i / 64) * 2 ** 23) for i in range(64)]
#   C = [round(math.log1p(2.0 ** -k) * 2 ** 30) for k in range(1, 25)]
# and test_fce_model.py recomputes them.
EXP_TABLE = [
    8388608, 8479954, 8572295, 8665641, 8760003, 8855394, 8951823, 9049301,
    9147842, 9247455, 9348154, 9449948, 9552851, 9656875, 9762032, 9868333,
    9975792, 10084422, 10194234, 10305242, 10417458, 10530897, 10645571,
    10761494, 10878679, 10997140, 11116891, 11237946, 11360319, 11484025,
    11609078, 11735492, 11863283, 11992466, 12123055, 12255067, 12388516,
    12523418, 12659789, 12797645, 12937002, 13077877, 13220286, 13364245,
    13509772, 13656884, 13805598, 13955931, 14107901, 14261526, 14416824,
    14573813, 14732511, 14892937, 15055111, 15219050, 15384775, 15552304,
    15721658, 15892855, 16065917, 16240863, 16417715, 16596492,
]

# C[k] sits at index k - 1
LOG_TABLE = [
    435364845, 239598564, 126468572, 65095192, 33040817, 16647494, 8356010,
    4186133, 2095107, 1048064, 524160, 262112, 131064, 65534, 32768, 16384,
    8192, 4096, 2048, 1024, 512, 256, 128, 64,
]


# Field access

def fp32_fields(bits):
    return bits >> 31, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def bf16_fields(bits):
    return bits >> 15, (bits >> 7) & 0xFF, bits & 0x7F


def fp32_is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x7FFFFF) != 0


def bf16_is_nan(bits):
    return (bits & 0x7F80) == 0x7F80 and (bits & 0x7F) != 0


# Rounding

def round_pack(sign, significand, exponent, fraction_bits):
    """Round sign * significand * 2^exponent (significand > 0) to FP32 or BF16.

    The result is rounded to nearest even as if the exponent range were
    unbounded, then a biased exponent below 1 gives a signed zero and one of
    255 or more a signed infinity.
    """
    shift = significand.bit_length() - fraction_bits - 1
    if shift > 0:
        remainder = significand & ((1 << shift) - 1)
        significand >>= shift
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
            if significand >> (fraction_bits + 1):
                significand >>= 1
                shift += 1
    else:
        significand <<= -shift

    sign_bit = sign << (fraction_bits + 8)
    biased = exponent + shift + fraction_bits + 127
    if biased < 1:
        return sign_bit
    if biased >= 255:
        return sign_bit | (0xFF << fraction_bits)
    return sign_bit | (biased << fraction_bits) | (significand - (1 << fraction_bits))


def round_to_fp32(sign, significand, exponent):
    return round_pack(sign, significand, exponent, 23)


def round_to_bf16(sign, significand, exponent):
    return round_pack(sign, significand, exponent, 7)


def fp32_to_bf16(bits):
    sign, exponent, fraction = fp32_fields(bits)
    if exponent == 255:
        return BF16_NAN if fraction else (sign << 15) | 0x7F80
    if exponent == 0:
        return sign << 15
    return round_to_bf16(sign, 0x800000 | fraction, exponent - 150)


# Basic operations

def bf16_mul(a, b):
    """Exact BF16 x BF16 product in FP32 with the zero-operand rule."""
    sign_a, exponent_a, fraction_a = bf16_fields(a)
    sign_b, exponent_b, fraction_b = bf16_fields(b)
    sign = sign_a ^ sign_b

    # A zero operand wins over an infinite or NaN one.
    if exponent_a == 0 or exponent_b == 0:
        return sign << 31

    if exponent_a == 255 or exponent_b == 255:
        if bf16_is_nan(a) or bf16_is_nan(b):
            return FP32_NAN
        return (sign << 31) | FP32_INF

    product = (0x80 | fraction_a) * (0x80 | fraction_b)
    return round_to_fp32(sign, product, exponent_a + exponent_b - 268)


def _fp32_product(a, b, fraction_bits, nan, infinity):
    sign_a, exponent_a, fraction_a = fp32_fields(a)
    sign_b, exponent_b, fraction_b = fp32_fields(b)
    sign = sign_a ^ sign_b
    sign_bit = sign << (fraction_bits + 8)

    if fp32_is_nan(a) or fp32_is_nan(b):
        return nan
    if exponent_a == 255 or exponent_b == 255:
        if exponent_a == 0 or exponent_b == 0:
            return nan
        return sign_bit | infinity
    if exponent_a == 0 or exponent_b == 0:
        return sign_bit

    product = (0x800000 | fraction_a) * (0x800000 | fraction_b)
    return round_pack(sign, product, exponent_a + exponent_b - 300, fraction_bits)


def fp32_mul(a, b):
    return _fp32_product(a, b, 23, FP32_NAN, FP32_INF)


def fp32_mul_to_bf16(a, b):
    """Exact FP32 x FP32 product rounded once to BF16."""
    return _fp32_product(a, b, 7, BF16_NAN, 0x7F80)


def fp32_add(a, b):
    sign_a, exponent_a, fraction_a = fp32_fields(a)
    sign_b, exponent_b, fraction_b = fp32_fields(b)

    if exponent_a == 255 or exponent_b == 255:
        if fp32_is_nan(a) or fp32_is_nan(b):
            return FP32_NAN
        if exponent_a == 255 and exponent_b == 255 and sign_a != sign_b:
            return FP32_NAN
        return a if exponent_a == 255 else b

    if exponent_a == 0:
        if exponent_b == 0:
            return FP32_NEG_ZERO if sign_a and sign_b else FP32_ZERO
        return b
    if exponent_b == 0:
        return a

    significand_a = 0x800000 | fraction_a
    significand_b = 0x800000 | fraction_b
    if sign_a:
        significand_a = -significand_a
    if sign_b:
        significand_b = -significand_b
    if exponent_a >= exponent_b:
        total = (significand_a << (exponent_a - exponent_b)) + significand_b
        exponent = exponent_b
    else:
        total = significand_a + (significand_b << (exponent_b - exponent_a))
        exponent = exponent_a

    if total == 0:
        return FP32_ZERO
    if total < 0:
        return round_to_fp32(1, -total, exponent - 150)
    return round_to_fp32(0, total, exponent - 150)


def fp32_sub(a, b):
    return fp32_add(a, b ^ 0x80000000)


def _order_key(bits):
    if (bits & 0x7F800000) == 0:
        return 0
    magnitude = bits & 0x7FFFFFFF
    return -magnitude if bits >> 31 else magnitude


def fp32_gt(a, b):
    if fp32_is_nan(a) or fp32_is_nan(b):
        return False
    return _order_key(a) > _order_key(b)


# Exponential and logarithm

def fp32_exp(x):
    sign, exponent, fraction = fp32_fields(x)
    if fp32_is_nan(x):
        return FP32_NAN
    if exponent == 0:
        return FP32_ONE
    if exponent >= 134:
        return FP32_ZERO if sign else FP32_INF

    # |x| * 2^16 truncated, with |x| = (2^23 + fraction) * 2^(exponent - 150)
    X = (0x800000 | fraction) >> (134 - exponent)
    if sign:
        X = -X

    Y = (X * LOG2_E) >> 23
    n = Y >> 16
    f = Y & 0xFFFF
    i = f >> 10
    u = f & 0x3FF

    P = (1 << 23) + ((u * LN2_23) >> 16) + ((u * u * LN2_SQUARED_HALF_23) >> 32)
    R = (EXP_TABLE[i] * P) >> 23
    if R >= 1 << 24:
        R >>= 1
        n += 1

    if n + 127 >= 255:
        return FP32_INF
    if n + 127 <= 0:
        return FP32_ZERO
    return ((n + 127) << 23) | (R & 0x7FFFFF)


def fp32_log(s):
    sign, exponent, fraction = fp32_fields(s)
    if fp32_is_nan(s):
        return FP32_NAN
    if exponent == 0:
        return FP32_NEG_INF
    if sign:
        return FP32_NAN
    if exponent == 255:
        return FP32_INF

    if fraction == 0:
        Lm = 0
    else:
        x = 0x800000 | fraction
        a = 0
        for k in range(1, 25):
            step = x + (x >> k)
            if step <= 1 << 24:
                x = step
                a += LOG_TABLE[k - 1]
        Lm = LN2_30 - a - (((1 << 24) - x) << 6)

    L = (exponent - 127) * LN2_30 + Lm
    if L == 0:
        return FP32_ZERO
    if L < 0:
        return round_to_fp32(1, -L, -30)
    return round_to_fp32(0, L, -30)


# Word packing

def pack_word(elements, width):
    word = 0
    for j, element in enumerate(elements):
        word |= element << (width * j)
    return word


def unpack_word(word, width, count):
    mask = (1 << width) - 1
    return [(word >> (width * j)) & mask for j in range(count)]


def hidden_stream(targets, hidden):
    """128-bit beats of the hidden stream: targets, then token-major words."""
    beats = [pack_word(targets[0:4], 32), pack_word(targets[4:8], 32)]
    for row in hidden:
        for g in range(0, len(row), 8):
            beats.append(pack_word(row[g:g + 8], 16))
    return beats


def weight_stream(weights):
    """128-bit beats of one pass of weight rows."""
    return [pack_word(row[g:g + 8], 16) for row in weights for g in range(0, len(row), 8)]


# Tile

def word_sum(products):
    p0, p1, p2, p3, p4, p5, p6, p7 = products
    low = fp32_add(fp32_add(p0, p1), fp32_add(p2, p3))
    high = fp32_add(fp32_add(p4, p5), fp32_add(p6, p7))
    return fp32_add(low, high)


def token_logit(hidden_row, weight_row):
    partials = [FP32_ZERO] * 4
    for g in range(len(hidden_row) // 8):
        products = [bf16_mul(h, w) for h, w in zip(hidden_row[8 * g:8 * g + 8], weight_row[8 * g:8 * g + 8])]
        partials[g % 4] = fp32_add(partials[g % 4], word_sum(products))
    return fp32_add(fp32_add(partials[0], partials[1]), fp32_add(partials[2], partials[3]))


def is_active(token, mask, ignore_index, targets):
    return (mask >> token) & 1 == 1 and targets[token] != ignore_index


def run_tile(H, V, mask, ignore_index, loss_scale, targets, hidden, weights, weights2=None):
    """Loss words and gradient beats of one tile.

    Returns the 8 64-bit loss words and the 256-bit gradient beats, V x W
    dWeight beats followed by 8 x W dHidden beats. The block does not know
    that pass 2 repeats the rows of pass 1, so weights2 can give other rows
    for pass 2. Their logits then meet pass 1's lse in the gradient, and they
    are the rows of dHidden. By default both passes see the same rows and we
    compute the logits once.
    """
    W = H // 8
    active = [t for t in range(8) if is_active(t, mask, ignore_index, targets)]
    logits = [{t: token_logit(hidden[t], weights[v]) for t in active} for v in range(V)]
    if weights2 is None:
        weights2 = weights
        logits2 = logits
    else:
        logits2 = [{t: token_logit(hidden[t], weights2[v]) for t in active} for v in range(V)]

    # Pass 1 statistics and losses
    loss_words = [0] * 8
    lse = {}
    for t in active:
        m = logits[0][t]
        s = FP32_ONE
        for v in range(1, V):
            z = logits[v][t]
            m_next = z if fp32_gt(z, m) else m
            s = fp32_add(fp32_mul(s, fp32_exp(fp32_sub(m, m_next))), fp32_exp(fp32_sub(z, m_next)))
            m = m_next
        lse[t] = fp32_add(m, fp32_log(s))
        target_logit = logits[targets[t]][t] if targets[t] < V else FP32_ZERO
        loss_words[t] = (lse[t] << 32) | fp32_sub(lse[t], target_logit)

    # Pass 2 gradients, dHidden and dWeight
    group_a = [t for t in active if t < 4]
    group_b = [t for t in active if t >= 4]
    dhidden = {t: [FP32_ZERO] * H for t in active}
    grad_beats = []
    for v in range(V):
        weight_row = weights2[v]
        gradient = {}
        for t in active:
            d = fp32_exp(fp32_sub(logits2[v][t], lse[t]))
            if v == targets[t]:
                d = fp32_sub(d, FP32_ONE)
            gradient[t] = fp32_mul_to_bf16(d, loss_scale)

        for t in active:
            g = gradient[t]
            if v == 0:
                dhidden[t] = [bf16_mul(g, w) for w in weight_row]
            else:
                dhidden[t] = [fp32_add(old, bf16_mul(g, w)) for old, w in zip(dhidden[t], weight_row)]

        dweight = [
            fp32_add(_group_sum(group_a, gradient, hidden, i), _group_sum(group_b, gradient, hidden, i))
            for i in range(H)
        ]
        grad_beats.extend(pack_word(dweight[8 * g:8 * g + 8], 32) for g in range(W))

    for t in range(8):
        row = dhidden.get(t, [FP32_ZERO] * H)
        grad_beats.extend(pack_word(row[8 * g:8 * g + 8], 32) for g in range(W))

    return loss_words, grad_beats


def _group_sum(tokens, gradient, hidden, index):
    if not tokens:
        return FP32_ZERO
    total = bf16_mul(gradient[tokens[0]], hidden[tokens[0]][index])
    for t in tokens[1:]:
        total = fp32_add(total, bf16_mul(gradient[t], hidden[t][index]))
    return total
