import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fp import (  # noqa: E402
    bf16_mul,
    bf16_to_f32,
    f32_add,
    f32_exp,
    f32_ln,
    f32_lnadd,
    f32_max,
    f32_mul,
    f32_recip,
    f32_sub,
    f32_to_bf16,
)

DIMS = 128
BLOCK_TOKENS = 16
TABLE_ENTRIES = 512
F32_RSQRT_DIMS = 0x3DB504F3
F32_NEG_INF = 0xFF800000
BF16_QNAN = 0x7FC0
ADDRESS_MASK = (1 << 48) - 1
PAGE_BYTES = 8192
V_OFFSET = 4096
BEAT_BYTES = 64


# SCORE

def score(q, k):
    products = [bf16_mul(q[i], k[i]) for i in range(DIMS)]
    pairs = [f32_add(products[2 * c], products[2 * c + 1]) for c in range(DIMS // 2)]
    even = pairs[0]
    for c in range(2, DIMS // 2, 2):
        even = f32_add(even, pairs[c])
    odd = pairs[1]
    for c in range(3, DIMS // 2, 2):
        odd = f32_add(odd, pairs[c])
    return f32_mul(f32_add(even, odd), F32_RSQRT_DIMS)


# ONE SPLIT

def split_partial(q, ks, vs):
    """Online softmax and PV over the valid tokens of one split."""
    m = F32_NEG_INF
    l = 0
    o = None
    for k, v in zip(ks, vs):
        s = score(q, k)
        m_new = f32_max(m, s)
        alpha = f32_exp(f32_sub(m, m_new))
        p = f32_exp(f32_sub(s, m_new))
        l = f32_add(f32_mul(l, alpha), p)
        m = m_new
        if o is None:
            o = [f32_mul(p, bf16_to_f32(v[d])) for d in range(DIMS)]
        else:
            o = [f32_add(f32_mul(o[d], alpha), f32_mul(p, bf16_to_f32(v[d]))) for d in range(DIMS)]
    rl = f32_recip(l)
    out = [f32_mul(o[d], rl) for d in range(DIMS)]
    return m, f32_ln(l), out


# MERGE

def merge_f32(partials):
    """Running (M, R, O) after the partials of one query in split order."""
    big_m, big_r, row = partials[0]
    row = list(row)
    for m_i, r_i, o_i in partials[1:]:
        d = f32_add(f32_sub(big_m, m_i), f32_sub(big_r, r_i))
        if d >> 31 == 0:
            new_m = big_m
            new_r = f32_add(big_r, f32_lnadd(d))
        else:
            new_m = m_i
            new_r = f32_add(r_i, f32_lnadd(d))
        scale_run = f32_exp(f32_add(f32_sub(big_m, new_m), f32_sub(big_r, new_r)))
        scale_part = f32_exp(f32_add(f32_sub(m_i, new_m), f32_sub(r_i, new_r)))
        row = [f32_add(f32_mul(row[j], scale_run), f32_mul(o_i[j], scale_part)) for j in range(DIMS)]
        big_m, big_r = new_m, new_r
    return big_m, big_r, row


def merge(partials):
    return [f32_to_bf16(x) for x in merge_f32(partials)[2]]


# BEAT PACKING

def pack_row(row):
    beats = []
    for j in range(8):
        word = 0
        for i in range(16):
            word |= (row[16 * j + i] & 0xFFFF) << (16 * i)
        beats.append(word)
    return beats


def unpack_row(beats):
    return [(beats[d // 16] >> (16 * (d % 16))) & 0xFFFF for d in range(DIMS)]


def descriptor(context, first, split):
    return (context & 0xFFFF) | ((first & 0x1FF) << 16) | ((split & 0x3FF) << 32)


def parse_descriptor(word):
    return word & 0xFFFF, (word >> 16) & 0x1FF, (word >> 32) & 0x3FF


def descriptor_ok(context, first, split):
    if context == 0 or split == 0:
        return False
    blocks = (context + BLOCK_TOKENS - 1) // BLOCK_TOKENS
    return first + blocks - 1 <= TABLE_ENTRIES - 1


# KV BLOCK FETCH

def block_addresses(kv_base, page):
    base = (kv_base + page * PAGE_BYTES) & ADDRESS_MASK
    k_beats = [(base + BEAT_BYTES * b) & ADDRESS_MASK for b in range(64)]
    v_beats = [(base + V_OFFSET + BEAT_BYTES * b) & ADDRESS_MASK for b in range(64)]
    return k_beats, v_beats


def unpack_block(beats):
    """64 beats of one K or V block into 16 token rows of 128 BF16."""
    rows = []
    for t in range(BLOCK_TOKENS):
        row = []
        for quarter in range(4):
            word = beats[4 * t + quarter]
            row.extend((word >> (16 * i)) & 0xFFFF for i in range(32))
        rows.append(row)
    return rows


def splits_of(context, split):
    """Per split: list of (block index in the query, valid tokens)."""
    blocks = (context + BLOCK_TOKENS - 1) // BLOCK_TOKENS
    last_tokens = context - BLOCK_TOKENS * (blocks - 1)
    result = []
    for start in range(0, blocks, split):
        entry = []
        for b in range(start, min(start + split, blocks)):
            entry.append((b, last_tokens if b == blocks - 1 else BLOCK_TOKENS))
        result.append(entry)
    return result


# ONE QUERY

def run_query(kv_base, table, read_beat, context, first, split, q, read_error=frozenset()):
    if not descriptor_ok(context, first, split):
        return [BF16_QNAN] * DIMS, True
    partials = []
    error = False
    for entry in splits_of(context, split):
        ks, vs = [], []
        for b, valid in entry:
            k_addresses, v_addresses = block_addresses(kv_base, table[first + b] & 0xFFFFFFFF)
            if any(a in read_error for a in k_addresses + v_addresses):
                error = True
            ks.extend(unpack_block([read_beat(a) for a in k_addresses])[:valid])
            vs.extend(unpack_block([read_beat(a) for a in v_addresses])[:valid])
        if not error:
            partials.append(split_partial(q, ks, vs))
    if error:
        return [BF16_QNAN] * DIMS, True
    return merge(partials), False


# SLICE

def run_slice(kv_base, table, read_beat, queries, read_error=frozenset()):
    results = []
    for query in queries:
        if "descriptor" in query:
            context, first, split = parse_descriptor(query["descriptor"])
            q = unpack_row(query["data"])
        else:
            context, first, split = query["context"], query["first"], query["split"]
            q = query["q"]
        row, error = run_query(kv_base, table, read_beat, context, first, split, q, read_error)
        results.append({"beats": pack_row(row), "error": error, "row": row})
    return results
