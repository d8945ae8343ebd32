from decimal import Decimal, getcontext

F32_QNAN = 0x7FC00000
F32_POS_INF = 0x7F800000
F32_NEG_INF = 0xFF800000
F32_SIGN = 0x80000000
BF16_QNAN = 0x7FC0

F32_RSQRT_DIMS = 0x3DB504F3
F32_LOG2E = 0x3FB8AA3B
F32_LN2 = 0x3F317218

ZERO, FINITE, INF, NAN = range(4)


# DECODE AND ROUND

def decode(x):
    """Return (class, sign, mantissa, exponent) with value mantissa * 2^exponent."""
    sign = (x >> 31) & 1
    field = (x >> 23) & 0xFF
    fraction = x & 0x7FFFFF
    if field == 0xFF:
        return (NAN if fraction else INF), sign, 0, 0
    if field == 0:
        return ZERO, sign, 0, 0
    return FINITE, sign, fraction | 0x800000, field - 150


def signed_zero(sign):
    return F32_SIGN if sign else 0


def signed_inf(sign):
    return F32_NEG_INF if sign else F32_POS_INF


def round_pack(sign, mantissa, exponent):
    """Round mantissa * 2^exponent (mantissa > 0) to FP32 with FTZ and overflow."""
    width = mantissa.bit_length()
    shift = width - 24
    if shift > 0:
        kept = mantissa >> shift
        rest = mantissa & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
            if kept >> 24:
                kept >>= 1
                shift += 1
    else:
        kept = mantissa << -shift
    unbiased = exponent + shift + 23
    if unbiased < -126:
        return signed_zero(sign)
    if unbiased > 127:
        return signed_inf(sign)
    return (sign << 31) | ((unbiased + 127) << 23) | (kept & 0x7FFFFF)


def daz(x):
    """Read a denormal as zero of the same sign."""
    if (x >> 23) & 0xFF == 0:
        return x & F32_SIGN
    return x


def is_nan(x):
    return (x & 0x7FFFFFFF) > 0x7F800000


# BASIC OPERATIONS

def bf16_to_f32(h):
    return daz((h & 0xFFFF) << 16)


def f32_add(a, b):
    class_a, sign_a, mant_a, exp_a = decode(a)
    class_b, sign_b, mant_b, exp_b = decode(b)
    if class_a == NAN or class_b == NAN:
        return F32_QNAN
    if class_a == INF and class_b == INF:
        return signed_inf(sign_a) if sign_a == sign_b else F32_QNAN
    if class_a == INF:
        return signed_inf(sign_a)
    if class_b == INF:
        return signed_inf(sign_b)

    low = min(exp_a, exp_b)
    total = 0
    if class_a == FINITE:
        total += (-mant_a if sign_a else mant_a) << (exp_a - low)
    if class_b == FINITE:
        total += (-mant_b if sign_b else mant_b) << (exp_b - low)
    if total == 0:
        return signed_zero(sign_a & sign_b)
    return round_pack(1 if total < 0 else 0, abs(total), low)


def f32_sub(a, b):
    return f32_add(a, b ^ F32_SIGN)


def f32_mul(a, b):
    class_a, sign_a, mant_a, exp_a = decode(a)
    class_b, sign_b, mant_b, exp_b = decode(b)
    sign = sign_a ^ sign_b
    if class_a == NAN or class_b == NAN:
        return F32_QNAN
    if class_a == INF or class_b == INF:
        if class_a == ZERO or class_b == ZERO:
            return F32_QNAN
        return signed_inf(sign)
    if class_a == ZERO or class_b == ZERO:
        return signed_zero(sign)
    return round_pack(sign, mant_a * mant_b, exp_a + exp_b)


def bf16_mul(a, b):
    """Product of two BF16 values as FP32; the 16-bit product needs no rounding."""
    return f32_mul(bf16_to_f32(a), bf16_to_f32(b))


def f32_max(a, b):
    if is_nan(a) or is_nan(b):
        return F32_QNAN
    a = daz(a)
    b = daz(b)

    def key(x):
        return (~x & 0xFFFFFFFF) if x & F32_SIGN else (x | F32_SIGN)

    return a if key(a) >= key(b) else b


def f32_to_bf16(x):
    if is_nan(x):
        return BF16_QNAN
    x = daz(x)
    upper = x >> 16
    round_bit = (x >> 15) & 1
    sticky = x & 0x7FFF
    if round_bit and (sticky or (upper & 1)):
        upper += 1
    return upper & 0xFFFF


# TABLES

def round_half_even(value):
    """Round a Decimal to an int, refusing values too close to a tie to judge."""
    floor = int(value.to_integral_value(rounding="ROUND_FLOOR"))
    fraction = value - floor
    if fraction == 0:
        return floor
    if abs(fraction - Decimal("0.5")) < Decimal("1e-40"):
        raise ValueError("table entry too close to a tie: %s" % value)
    return floor + 1 if fraction > Decimal("0.5") else floor


def exp_table():
    """E_TAB[k] = 2^(k/128) * 2^23 for k = 0..128."""
    getcontext().prec = 80
    table = []
    for k in range(129):
        if k % 128 == 0:
            table.append((1 << 23) << (k // 128))
        else:
            value = (Decimal(2).ln() * Decimal(k) / 128).exp() * (1 << 23)
            table.append(round_half_even(value))
    return table


def log2_table():
    """G_TAB[k] = log2(1 + k/128) * 2^23 for k = 0..128."""
    getcontext().prec = 80
    table = []
    for k in range(129):
        if k == 0:
            table.append(0)
        elif k == 128:
            table.append(1 << 23)
        else:
            value = (1 + Decimal(k) / 128).ln() / Decimal(2).ln() * (1 << 23)
            table.append(round_half_even(value))
    return table


def lnadd_table():
    """H_TAB[k] = ln(1 + exp(-k/16)) * 2^24 for k = 0..256."""
    getcontext().prec = 80
    table = []
    for k in range(257):
        value = (1 + (-Decimal(k) / 16).exp()).ln() * (1 << 24)
        table.append(round_half_even(value))
    return table


def slopes(table):
    return [table[k + 1] - table[k] for k in range(len(table) - 1)]


E_TAB = exp_table()
E_SLOPE = slopes(E_TAB)
G_TAB = log2_table()
G_SLOPE = slopes(G_TAB)
H_TAB = lnadd_table()
H_SLOPE = slopes(H_TAB)


# TABLE FUNCTIONS

def f32_exp(x):
    t = f32_mul(x, F32_LOG2E)
    kind, sign, mant, exp = decode(t)
    if kind == NAN:
        return F32_QNAN
    if kind == ZERO:
        scaled = 0
    elif kind == INF:
        return 0 if sign else F32_POS_INF
    else:
        signed_mant = -mant if sign else mant
        shift = exp + 23
        scaled = signed_mant << shift if shift >= 0 else signed_mant >> -shift
    if scaled >= 128 << 23:
        return F32_POS_INF
    if scaled < -126 << 23:
        return 0

    whole = scaled >> 23
    fraction = scaled & 0x7FFFFF
    k = fraction >> 16
    u = fraction & 0xFFFF
    mant = E_TAB[k] + ((E_SLOPE[k] * u) >> 16)
    return ((whole + 127) << 23) | (mant - (1 << 23))


def f32_ln(x):
    if is_nan(x):
        return F32_QNAN
    x = daz(x)
    if x & 0x7FFFFFFF == 0:
        return F32_NEG_INF
    if x & F32_SIGN:
        return F32_QNAN
    if x == F32_POS_INF:
        return F32_POS_INF

    exponent = ((x >> 23) & 0xFF) - 127
    fraction = x & 0x7FFFFF
    k = fraction >> 16
    u = fraction & 0xFFFF
    log2_mant = G_TAB[k] + ((G_SLOPE[k] * u) >> 16)
    total = (exponent << 23) + log2_mant
    if total == 0:
        y = 0
    else:
        y = round_pack(1 if total < 0 else 0, abs(total), -23)
    return f32_mul(y, F32_LN2)


def f32_lnadd(d):
    if is_nan(d):
        return F32_QNAN
    kind, _, mant, exp = decode(d)
    if kind == INF:
        return 0
    if kind == ZERO:
        scaled = 0
    else:
        shift = exp + 20
        scaled = mant << shift if shift >= 0 else mant >> -shift
    if scaled >= 16 << 20:
        return 0

    k = scaled >> 16
    u = scaled & 0xFFFF
    value = H_TAB[k] + ((H_SLOPE[k] * u) >> 16)
    if value == 0:
        return 0
    return round_pack(0, value, -24)


def f32_recip(x):
    kind, sign, mant, exp = decode(x)
    if kind == NAN:
        return F32_QNAN
    if kind == ZERO:
        return signed_inf(sign)
    if kind == INF:
        return signed_zero(sign)

    # 1 / (mant * 2^exp) with 27 quotient bits and a sticky bit
    quotient, remainder = divmod(1 << 50, mant)
    quotient = (quotient << 1) | (1 if remainder else 0)
    return round_pack(sign, quotient, -51 - exp)
