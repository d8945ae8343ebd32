import math
import os
import random
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import attn_model as model  # noqa: E402
import fp  # noqa: E402

MASK32 = 0xFFFFFFFF
CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

FAULT_SLVERR = 0
FAULT_DECERR = 1
FAULT_RID = 2
FAULT_RLAST = 3

BF16_ONE = 0x3F80
BF16_MINUS_ONE = 0xBF80
BF16_2048 = 0x4500
BF16_2P26 = 0x4C80
BF16_POS_INF = 0x7F80
BF16_NEG_INF = 0xFF80


# MEMORY CONTENTS

def fmix32(x):
    x ^= x >> 16
    x = (x * 0x85EBCA6B) & MASK32
    x ^= x >> 13
    x = (x * 0xC2B2AE35) & MASK32
    x ^= x >> 16
    return x


def shape_bf16(r):
    # Random sign and mantissa, exponent 121..128, so scores stay finite.
    return ((r >> 15) & 1) << 15 | (121 + ((r >> 8) & 7)) << 7 | (r & 0x7F)


def random_beat(seed, address):
    salt = fmix32((seed ^ (address >> 38)) & MASK32)
    beat = 0
    for w in range(16):
        h = fmix32(((((address >> 6) << 4) + w) & MASK32) ^ salt)
        pair = shape_bf16(h & 0xFFFF) | shape_bf16(h >> 16) << 16
        beat |= pair << (32 * w)
    return beat


class Memory:
    def __init__(self, kv_base, seed):
        self.kv_base = kv_base
        self.seed = seed
        self.const_pages = {}
        self.overrides = []
        self.override_lanes = {}

    def set_const(self, page, k_value, v0_value, v_value, delay=False):
        self.const_pages[page] = (k_value, v0_value, v_value, delay)

    def override(self, address, lane, count, value):
        """Set lanes lane .. lane + count - 1 of one beat, on top of the fill."""
        self.overrides.append((address, lane, count, value))
        self.override_lanes.setdefault(address, []).append((lane, count, value))

    def fill_beat(self, address):
        offset = (address - self.kv_base) & model.ADDRESS_MASK
        page = offset >> 13
        if page not in self.const_pages:
            return random_beat(self.seed, address)
        k_value, v0_value, v_value, _ = self.const_pages[page]
        beat_index = (offset >> 6) & 63
        if offset & model.V_OFFSET == 0:
            values = [k_value] * 32
        else:
            values = [v_value] * 32
            if beat_index % 4 == 0:
                values[0] = v0_value
        return sum(v << (16 * i) for i, v in enumerate(values))

    def read_beat(self, address):
        beat = self.fill_beat(address)
        for lane, count, value in self.override_lanes.get(address, ()):
            for i in range(lane, lane + count):
                beat = beat & ~(0xFFFF << (16 * i)) | value << (16 * i)
        return beat


# CASE FILE

class Case:
    def __init__(self, name, kv_base, seed):
        self.name = name
        self.memory = Memory(kv_base, seed)
        self.rng = random.Random(seed)
        self.table = [0] * model.TABLE_ENTRIES
        self.table_writes = []
        self.faults = []
        self.queries = []

    def write_table(self, index, page, late=False):
        self.table[index] = page
        self.table_writes.append((index, page, late))

    def fault(self, address, kind):
        self.faults.append((address, kind))

    def element_address(self, first, position, dim, value=False):
        """Beat address and lane of one K or V element of a query's token."""
        page = self.table[first + position // model.BLOCK_TOKENS]
        beat = 4 * (position % model.BLOCK_TOKENS) + dim // 32
        base = self.memory.kv_base + page * model.PAGE_BYTES + (model.V_OFFSET if value else 0)
        return (base + model.BEAT_BYTES * beat) & model.ADDRESS_MASK, dim % 32

    def element(self, first, position, dim, bf16, value=False):
        address, lane = self.element_address(first, position, dim, value)
        self.memory.override(address, lane, 1, bf16)

    def token_row(self, first, position, bf16, value=False):
        for quarter in range(4):
            address, _ = self.element_address(first, position, 32 * quarter, value)
            self.memory.override(address, 0, 32, bf16)

    def random_q(self):
        return [shape_bf16(self.rng.getrandbits(16)) for _ in range(model.DIMS)]

    def query(self, context, first, split, q=None):
        q = q if q is not None else self.random_q()
        self.queries.append((context, first, split, q))

    def words(self):
        memory = self.memory
        read_error = frozenset(a for a, _ in self.faults)
        words = []
        header = len(self.queries)
        header |= len(self.table_writes) << 16
        header |= len(memory.const_pages) << 32
        header |= len(self.faults) << 48
        header |= memory.kv_base << 64
        header |= memory.seed << 112
        header |= len(memory.overrides) << 144
        words.append(header)
        for index, page, late in self.table_writes:
            words.append(index | page << 32 | int(late) << 64)
        for page, (k_value, v0_value, v_value, delay) in memory.const_pages.items():
            words.append(page | k_value << 32 | v0_value << 48 | v_value << 64 | int(delay) << 80)
        for address, kind in self.faults:
            words.append(address | kind << 48)
        for address, lane, count, value in memory.overrides:
            words.append(address | lane << 48 | count << 56 | value << 64)
        for context, first, split, q in self.queries:
            row, error = model.run_query(memory.kv_base, self.table, memory.read_beat,
                                         context, first, split, q, read_error)
            bad = not model.descriptor_ok(context, first, split)
            info = int(error) | int(bad) << 1 | int(error and not bad) << 2 | (context & 0xFFFF) << 16
            words.append(info)
            words.append(model.descriptor(context, first, split))
            words.extend(model.pack_row(q))
            words.extend(model.pack_row(row))
        return words

    def save(self):
        words = self.words()
        path = os.path.join(CASES, self.name + ".hex")
        with open(path, "w") as f:
            f.write("// Generated by model/gen_cases.py, do not edit.\n")
            for w in words:
                f.write("%064x\n" % w)
        print("%-12s %3d queries %5d words" % (self.name, len(self.queries), len(words)))
        return words


def random_pages(case, count, start=0):
    pages = []
    for index in range(start, start + count):
        page = case.rng.getrandbits(32)
        case.write_table(index, page)
        pages.append(page)
    return pages


# RUNS

def workload():
    case = Case("workload", 0x2F_5A30_0040, 11)
    random_pages(case, 40)
    for _ in range(6):
        blocks = case.rng.randint(16, 24)
        context = 16 * blocks - case.rng.randint(0, 15)
        case.query(context, case.rng.randint(0, 40 - blocks), 1)
    case.save()


def workload_draws():
    # Further draws of the throughput run: six queries of 241 to 292 tokens, five of them
    # ending in a partial block. These seeds give few tokens in the partial blocks.
    for number, seed in enumerate((309, 324, 329), 1):
        case = Case("workload_draw%d" % number, 0x2F_5A30_0040, seed)
        random_pages(case, 40)
        full = case.rng.randrange(6)
        for n in range(6):
            if n == full:
                context = case.rng.choice([256, 272, 288])
            else:
                context = case.rng.choice([c for c in range(241, 293) if c % 16])
            case.query(context, case.rng.randint(0, 40 - (context + 15) // 16), 1)
        case.save()


def shortctx():
    case = Case("shortctx", 0x00_0100_0000, 12)
    random_pages(case, 12)
    for n in range(12):
        case.query(16, n, 1)
    case.save()


def stream():
    # Forty queries for each split length of 1, 2 and 4 blocks, in that order.
    case = Case("stream", 0x07_2000_0000, 17)
    random_pages(case, 64)
    for split in (1, 2, 4):
        for _ in range(40):
            case.query(128, case.rng.randint(0, 56), split)
    case.save()


def edges():
    case = Case("edges", 0xFF_FFFF_E000, 13)
    random_pages(case, 64)
    case.write_table(511, case.rng.getrandbits(32))
    case.write_table(510, case.rng.getrandbits(32))
    case.query(1, 3, 1)
    case.query(15, 4, 1)
    case.query(17, 5, 1)
    case.query(1000, 0, 8)
    case.query(17, 7, 2)
    case.query(16, 511, 1)
    case.query(32, 510, 1023)
    special_values(case, 64)
    rounding_values(case, 120)
    for index in range(200, 206):
        case.write_table(index, case.rng.getrandbits(32), late=True)
    case.query(90, 200, 3)
    case.save()


def f32_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def f32_value(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def bf16_near(value):
    return model.f32_to_bf16(f32_bits(value))


def bf16_value(bf16):
    return f32_value(model.bf16_to_f32(bf16))


def exact_bf16_terms(raw):
    """Three BF16 values whose sum is the FP32 value raw without rounding."""
    sign = -1.0 if raw >> 31 else 1.0
    mantissa = raw & 0x7FFFFF | 0x800000
    exponent = ((raw >> 23) & 0xFF) - 150
    terms = []
    for shift in (16, 8, 0):
        chunk = (mantissa >> shift) & 0xFF
        terms.append(bf16_near(sign * math.ldexp(chunk, exponent + shift)) if chunk else 0)
    return terms


def raw_for_exp_argument(t):
    """A score total whose score s has f32_mul(s, LOG2E) == t."""
    guess = f32_bits(f32_value(t) * math.log(2))
    for score in sorted(range(guess - 400, guess + 400), key=lambda x: abs(x - guess)):
        if model.f32_mul(score, fp.F32_LOG2E) != t:
            continue
        raw_guess = f32_bits(f32_value(score) * math.sqrt(model.DIMS))
        for raw in range(raw_guess - 400, raw_guess + 400):
            if model.f32_mul(raw, model.F32_RSQRT_DIMS) == score:
                return raw
    raise ValueError("no score total for exp argument %08x" % t)


def large_dims(q, start=0):
    """Dimensions whose query element has a magnitude of at least 0.5, from start on."""
    order = [(start + n) % model.DIMS for n in range(model.DIMS)]
    return [dim for dim in order if (q[dim] >> 7) & 0xFF >= 126]


def special_values(case, start):
    """Queries with NaN, Inf, huge and denormal values, spread over splits on all partitions."""
    index = start

    def pages(count):
        nonlocal index
        random_pages(case, count, index)
        index += count
        return index - count

    def inf_with_sign(q, dim, positive):
        return BF16_POS_INF if (q[dim] >> 15 == 0) == positive else BF16_NEG_INF

    def key_for_product(q, dim, product):
        return bf16_near(product / bf16_value(q[dim]))

    # NaN keys in the second and fourth split
    first = pages(4)
    case.element(first, 16 + 5, 10, 0x7FC1)
    case.element(first, 48, 100, 0xFF81)
    case.query(64, first, 1)

    # infinite keys that give a score of +Inf
    first = pages(4)
    q = case.random_q()
    case.element(first, 32 + 9, 20, inf_with_sign(q, 20, True))
    case.element(first, 12, 33, inf_with_sign(q, 33, True))
    case.query(64, first, 1, q)

    # scores of -Inf after the first token, and specials in tokens past the context
    first = pages(4)
    q = case.random_q()
    for block, token in enumerate((3, 8, 15, 11)):
        case.element(first, 16 * block + token, 7 * block + 2, inf_with_sign(q, 7 * block + 2, False))
    case.element(first, 16 + 8, 90, inf_with_sign(q, 90, False))
    case.element(first, 48 + 14, 5, 0x7FC0)
    case.element(first, 48 + 13, 6, BF16_POS_INF, value=True)
    case.query(60, first, 1, q)

    # a score of -Inf as the first token of a split
    first = pages(3)
    q = case.random_q()
    case.element(first, 16, 64, inf_with_sign(q, 64, False))
    case.query(48, first, 1, q)

    # finite products near 2^125 whose totals overflow, to -Inf and to +Inf
    first = pages(4)
    q = case.random_q()
    for position in (4, 37):
        for dim in large_dims(q)[:32]:
            case.element(first, position, dim, key_for_product(q, dim, -math.ldexp(1.0, 125)))
    case.query(64, first, 2, q)
    first = pages(3)
    q = case.random_q()
    for dim in large_dims(q)[:32]:
        case.element(first, 20, dim, key_for_product(q, dim, math.ldexp(1.0, 125)))
    case.query(48, first, 1, q)

    # denormal query elements, with keys that would make them count
    first = pages(3)
    q = case.random_q()
    for dim in range(32):
        q[dim] = (0x8000 if dim % 3 == 0 else 0) | (1 + 5 * dim) % 0x80
    for position in (2, 17, 33, 46):
        for dim in range(0, 32, 4):
            case.element(first, position, dim, 0x7E00 if dim % 8 else 0xFE00)
        case.element(first, position, 40, 0x0055)
        case.element(first, position, 41, 0x8003, value=True)
    case.query(48, first, 1, q)

    # infinite values, one of them weighted by p = 0
    first = pages(4)
    q = case.random_q()
    case.element(first, 4, 9, BF16_POS_INF, value=True)
    case.element(first, 20, 50, BF16_NEG_INF, value=True)
    case.element(first, 40, 77, BF16_POS_INF, value=True)
    case.element(first, 40, 30, inf_with_sign(q, 30, False))
    case.element(first, 53, 9, BF16_POS_INF, value=True)
    case.query(64, first, 1, q)

    # finite scores near -1.3e36 in every split, and one near +1.3e36
    first = pages(8)
    q = case.random_q()
    for block, token in enumerate((0, 5, 9, 15, 3, 12, 7, 1)):
        dim = large_dims(q, 17 * block)[0]
        case.element(first, 16 * block + token, dim, key_for_product(q, dim, -1.5e37))
    case.query(128, first, 1, q)
    first = pages(4)
    q = case.random_q()
    for position, product in ((22, 1.5e37), (50, -1.5e37)):
        dim = large_dims(q, position)[0]
        case.element(first, position, dim, key_for_product(q, dim, product))
    case.query(64, first, 1, q)

    # exp arguments just below zero whose fixed-point value is an exact integer
    # The token below zero has V = +1 and one token at zero has V = -1, so o is
    # exp(s) - 1 without rounding and a one-ulp error in exp shows in the result.
    first = pages(8)
    q = case.random_q()
    q[0:3] = [BF16_ONE] * 3
    for block in range(8):
        case.memory.set_const(case.table[first + block], 0, 0, 0)
        t = (0xB4000000, 0xB5200000, 0xB5600000)[block % 3]
        low, high = sorted(((3 * block + 1) % 16, (5 * block + 8) % 16))
        below, level = (low, high) if block % 2 else (high, low)
        for dim, term in enumerate(exact_bf16_terms(raw_for_exp_argument(t))):
            case.element(first, 16 * block + below, dim, term)
        case.token_row(first, 16 * block + below, BF16_ONE, value=True)
        case.token_row(first, 16 * block + level, BF16_MINUS_ONE, value=True)
    case.query(128, first, 1, q)


def score_total(score):
    """A score total whose score is exactly score, near score * sqrt(DIMS)."""
    guess = f32_bits(f32_value(score) * math.sqrt(model.DIMS))
    for raw in sorted(range(guess - 400, guess + 400), key=lambda x: abs(x - guess)):
        if model.f32_mul(raw, model.F32_RSQRT_DIMS) == score:
            return raw
    raise ValueError("no score total for score %08x" % score)


def max_key(x):
    return (~x & MASK32) if x >> 31 else x | 0x80000000


def close_scores(magnitude):
    """Scores a < b at least 89 apart whose ordered keys differ only below bit 5."""
    raw_guess = f32_bits(magnitude * math.sqrt(model.DIMS))
    for raw_a in range(raw_guess, raw_guess + 400):
        a = model.f32_mul(raw_a, model.F32_RSQRT_DIMS)
        if a & 0x1F:
            continue
        for raw_b in range(raw_a + 1, raw_a + 400):
            b = model.f32_mul(raw_b, model.F32_RSQRT_DIMS)
            if max_key(a) < max_key(b) <= max_key(a) | 0x1F and model.f32_exp(model.f32_sub(b, a)) == fp.F32_POS_INF:
                return raw_a, raw_b
    raise ValueError("no close scores near %g" % magnitude)


def ln_scale_ties(l):
    """True when ln(l) rounds an exact tie to even in its final multiply by ln(2)."""
    exponent = ((l >> 23) & 0xFF) - 127
    fraction = l & 0x7FFFFF
    k = fraction >> 16
    total = (exponent << 23) + fp.G_TAB[k] + ((fp.G_SLOPE[k] * (fraction & 0xFFFF)) >> 16)
    log2_l = fp.round_pack(0, total, -23)
    product = (log2_l & 0x7FFFFF | 0x800000) * (fp.F32_LN2 & 0x7FFFFF | 0x800000)
    shift = product.bit_length() - 24
    return product & ((1 << shift) - 1) == 1 << (shift - 1) and not (product >> shift) & 1


def rounding_values(case, start):
    """Queries where one FP32 rounding or compare step alone decides the result."""
    rng = random.Random(17)
    ones = [BF16_ONE] * model.DIMS
    index = start

    def pages(count):
        nonlocal index
        for _ in range(count):
            case.write_table(index, rng.getrandbits(32))
            index += 1
        return index - count

    def score_row(first, position, raw):
        case.token_row(first, position, 0)
        for dim, term in enumerate(exact_bf16_terms(raw)):
            case.element(first, position, dim, term)

    # Two scores near 1.3e8 whose max keys differ only in bits 4 to 0. The max
    # must pick the later one, else its weight exp(b - a) overflows.
    first = pages(1)
    case.memory.set_const(case.table[first], 0, 0, 0)
    raw_a, raw_b = close_scores(1.3e8)
    score_row(first, 3, raw_a)
    score_row(first, 10, raw_b)
    case.token_row(first, 3, BF16_MINUS_ONE, value=True)
    case.token_row(first, 10, BF16_ONE, value=True)
    case.query(16, first, 1, ones)

    # A split whose sum l = 1 + p has ln(l) on an exact tie in the scale by ln(2),
    # merged with a one-token split. Its other 14 tokens score about -1131 and
    # weigh nothing. Values are picked where the tie's rounding shows in BF16.
    first = pages(2)
    tie_sum = 0x3FF5258E
    assert ln_scale_ties(tie_sum), "ln(l) is not a tie"
    case.memory.set_const(case.table[first], 0xC2C8, 0, 0)
    case.memory.set_const(case.table[first + 1], 0, 0, 0)
    target = f32_bits(math.log(f32_value(tie_sum) - 1.0))
    for score in sorted(range(target - 4000, target + 4000), key=lambda x: abs(x - target)):
        if model.f32_add(0x3F800000, model.f32_exp(score)) == tie_sum:
            break
    else:
        raise ValueError("no score gives the tie sum")
    case.token_row(first, 0, 0)
    score_row(first, 1, score_total(score))

    recip = model.f32_recip(tie_sum)
    r_tie = model.f32_ln(tie_sum)
    r_last = model.f32_ln(0x3F800000)
    chosen = []
    small = [v | sign for v in range(0x3B00, 0x3D00) for sign in (0, 0x8000)]
    for v_last in range(0x3F00, 0x4000):
        for offset in range(0, len(small), model.DIMS):
            batch = small[offset:offset + model.DIMS]
            row = [model.f32_mul(model.bf16_to_f32(v), recip) for v in batch]
            last = [model.bf16_to_f32(v_last)] * len(batch)
            even = model.merge([(0, r_tie, row), (0, r_last, last)])
            up = model.merge([(0, r_tie + 1, row), (0, r_last, last)])
            chosen.extend((v, v_last) for v, x, y in zip(batch, even, up) if x != y)
        if len(chosen) >= 16:
            break
    assert len(chosen) >= 4, "too few values show the tie"
    for dim in range(model.DIMS):
        v_first, v_last = chosen[dim % len(chosen)]
        case.element(first, 0, dim, v_first, value=True)
        case.element(first, 16, dim, v_last, value=True)
    case.query(17, first, 1, ones)

    # The case itself must hold the tie and show its rounding.
    parts = query_partials(case, 17, first, 1, ones)
    assert parts[0][1] == r_tie, "the first split's sum is not the tie"
    rounded_up = [(parts[0][0], parts[0][1] + 1, parts[0][2])] + parts[1:]
    assert model.merge(parts) != model.merge(rounded_up), "the tie's rounding does not show"

    # Four splits with l = 1 + k ulp, merged with a one-token split of l = 1. Each
    # log2(l) x 2^23 is below 128 with its leading one in bit 5 or 6, which ln
    # normalizes by its leading zero count. V is +1 in a split's own 32 dimensions
    # and -1 in the last split, so those results are the small difference of two
    # weights and show an error in ln(l). The four splits are dealt in a row, so in
    # the bench's runs each partition normalizes one of them.
    sum_ulps = (23, 45, 67, 89)
    first = pages(len(sum_ulps) + 1)
    for block, ulps in enumerate(sum_ulps):
        case.memory.set_const(case.table[first + block], 0xC2C8, 0, 0)
        target = f32_bits(math.log(ulps * 2.0 ** -23) * math.sqrt(model.DIMS))
        for raw in sorted(range(target - 4000, target + 4000), key=lambda x: abs(x - target)):
            weight = model.f32_exp(model.f32_mul(raw, model.F32_RSQRT_DIMS))
            if model.f32_add(0x3F800000, weight) == 0x3F800000 + ulps:
                break
        else:
            raise ValueError("no score total gives the sum 1 + %d ulp" % ulps)
        case.token_row(first, 16 * block, 0)
        score_row(first, 16 * block + 1, raw)
        for position in (16 * block, 16 * block + 1):
            address, _ = case.element_address(first, position, 32 * block, value=True)
            case.memory.override(address, 0, 32, BF16_ONE)
    last = 16 * len(sum_ulps)
    case.memory.set_const(case.table[first + len(sum_ulps)], 0, 0, 0)
    case.token_row(first, last, BF16_MINUS_ONE, value=True)
    case.query(last + 1, first, 1, ones)

    parts = query_partials(case, last + 1, first, 1, ones)
    for block, ulps in enumerate(sum_ulps):
        assert 32 <= (fp.G_SLOPE[0] * ulps) >> 16 < 128, "the leading one of log2(l) is not in bit 5 or 6"
        without = list(parts)
        without[block] = (parts[block][0], 0, parts[block][2])
        assert model.merge(parts) != model.merge(without), "the row does not show ln(l)"


def query_partials(case, context, first, split, q):
    memory = case.memory
    parts = []
    for entry in model.splits_of(context, split):
        ks, vs = [], []
        for b, valid in entry:
            k_addresses, v_addresses = model.block_addresses(memory.kv_base, case.table[first + b])
            ks.extend(model.unpack_block([memory.read_beat(a) for a in k_addresses])[:valid])
            vs.extend(model.unpack_block([memory.read_beat(a) for a in v_addresses])[:valid])
        parts.append(model.split_partial(q, ks, vs))
    return parts


def errors():
    case = Case("errors", 0x12_3456_7800, 14)
    pages = random_pages(case, 32)
    base = case.memory.kv_base

    def address(index, beat, value=False):
        return (base + pages[index] * 8192 + (4096 if value else 0) + 64 * beat) & model.ADDRESS_MASK

    case.query(48, 0, 1)
    case.query(48, 3, 1)
    case.fault(address(4, 17), FAULT_SLVERR)
    case.query(0, 0, 1)
    case.query(32, 6, 0)
    case.query(200, 500, 2)
    case.query(33, 8, 1)
    case.query(32, 11, 1)
    case.fault(address(12, 63, True), FAULT_RID)
    case.query(32, 13, 2)
    case.fault(address(13, 2), FAULT_RLAST)
    case.query(17, 15, 1)
    case.fault(address(16, 40, True), FAULT_SLVERR)
    case.query(40, 18, 1)
    case.fault(address(18, 0), FAULT_DECERR)
    case.query(64, 21, 4)
    case.save()


def merge_order():
    case = Case("merge_order", 0x00_4000_0000, 15)
    equal = [case.rng.getrandbits(32) for _ in range(2)]
    for n, page in enumerate(equal):
        case.write_table(n, page)
        case.memory.set_const(page, BF16_2048, BF16_ONE, BF16_ONE)
    order = [case.rng.getrandbits(32) for _ in range(3)]
    for n, (page, v0_value) in enumerate(zip(order, (BF16_2P26, BF16_2P26 | 0x8000, BF16_ONE))):
        case.write_table(2 + n, page)
        case.memory.set_const(page, 0, v0_value, BF16_ONE, delay=(n == 1))
    q_2048 = [BF16_2048] * model.DIMS
    case.query(32, 0, 1, q_2048)
    case.query(32, 0, 2, q_2048)
    case.query(48, 2, 1, q_2048)
    case.query(33, 2, 1, q_2048)
    words = case.save()

    # Both halves of the first check must give exactly 1.0, and the later ones must depend on order.
    for n in (0, 1):
        row = model.unpack_row(words[1 + len(case.table_writes) + 5 + 18 * n + 10:][:8])
        assert row == [BF16_ONE] * model.DIMS, "merge of equal partials is not 1.0"
    table = case.table
    memory = case.memory
    for context in (48, 33):
        parts = []
        for entry in model.splits_of(context, 1):
            ks, vs = [], []
            for b, valid in entry:
                k_addresses, v_addresses = model.block_addresses(memory.kv_base, table[2 + b])
                ks.extend(model.unpack_block([memory.read_beat(a) for a in k_addresses])[:valid])
                vs.extend(model.unpack_block([memory.read_beat(a) for a in v_addresses])[:valid])
            parts.append(model.split_partial(q_2048, ks, vs))
        in_order = model.merge(parts)
        swapped = model.merge([parts[0], parts[2], parts[1]])
        assert in_order[0] != swapped[0], "merge order makes no difference"


def resets():
    # kv_base is 0, its reset value, because queries follow each core reset at once.
    case = Case("resets", 0, 16)
    random_pages(case, 18)
    for n in range(8):
        case.query(32 + 16 * (n % 3), 2 * n, 1 + n % 2)
    case.query(0, 0, 1)
    case.save()


def held_beats():
    # Query 1 spans 25 blocks in splits of 8, 8, 8 and 1 block, so partition 3 finishes
    # first; query 2 (4 blocks in splits of 2) follows on other entries, and the bench holds
    # its data beats after the first until query 1's result has left.
    case = Case("held_beats", 0x03_4560_0000, 19)
    random_pages(case, 29)
    case.query(400, 0, 8)
    case.query(64, 25, 2)
    case.save()


def bist_query():
    # The entries hold the pattern that memory BIST leaves in the block table (checkerboard,
    # even addresses 0xAAAAAAAA), so a row is the same before and after a BIST run.
    case = Case("bist_query", 0x06_1230_0000, 18)
    for index in range(8):
        case.write_table(index, 0xAAAAAAAA if index % 2 == 0 else 0x55555555)
    case.query(40, 0, 1)
    case.query(9, 4, 1)
    case.save()


if __name__ == "__main__":
    os.makedirs(CASES, exist_ok=True)
    for run in (workload, workload_draws, shortctx, stream, edges, errors, merge_order, held_beats, resets, bist_query):
        run()
