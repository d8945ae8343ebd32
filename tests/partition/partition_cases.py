import os
import random
import struct
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from attn_model import score, split_partial  # noqa: E402

SPECIAL_VALUES = [0x0000, 0x8000, 0x0001, 0x8040, 0x007F, 0x3F80, 0xBF80, 0x4780, 0x0080]

# Each split is (query slot, valid tokens of each block, partial tag).
CASES = {
    "one": [(0, [16], 3)],
    "two": [(1, [16, 5], 7)],
    "back": [(0, [16, 16], 0), (2, [5], 11), (1, [1], 4), (2, [16, 9], 5)],
    "queue": [(0, [16], 1), (1, [1], 2), (2, [2], 3), (3, [16, 1], 4), (0, [1], 5)],
    "special": [(3, [16, 16, 3], 9)],
    "inf": [(0, [16, 4], 2), (1, [16], 3), (2, [7], 6)],
    "long": [(0, [16] * 6, 1), (1, [16] * 5 + [2], 2)],
}
ERROR_BLOCKS = {"back": {3}}


def to_bf16(value):
    return (struct.unpack("<I", struct.pack("<f", value))[0] >> 16) & 0xFFFF


def random_row(rng, scale, special):
    row = [to_bf16(rng.gauss(0, scale)) for _ in range(128)]
    if special:
        for d in rng.sample(range(128), 12):
            row[d] = rng.choice(SPECIAL_VALUES)
    return row


def block_words(kblock, vblock):
    words = []
    for kind, rows in ((0, kblock), (1, vblock)):
        for token in range(16):
            for word in range(16):
                value = 0
                for i in range(8):
                    value |= rows[token][8 * word + i] << (16 * i)
                words.append(((kind << 8) | (token * 16 + word), value))
    return words


def build(name, directory, seed):
    rng = random.Random(seed)
    special = name == "special"
    scale = 4.0 if special else 1.0
    queries = [random_row(rng, scale, special) for _ in range(4)]

    # Inf and NaN in q, K and V, and a NaN key past the valid count
    if name == "inf":
        queries[1][5] = 0x7F80
        queries[2][9] = 0x7F7F

    kv_words, kv_addresses, beats, scores, split_lines = [], [], [], [], []
    block_index = 0
    for slot, tokens, tag in CASES[name]:
        keys, values = [], []
        error = False
        for valid in tokens:
            kblock = [random_row(rng, scale, special) for _ in range(16)]
            vblock = [random_row(rng, scale, special) for _ in range(16)]
            if name == "inf" and block_index == 0:
                vblock[3][17] = 0x7FC1
                vblock[9][40] = 0xFF80
                kblock[12][0] = 0x7F80
            if name == "inf" and block_index == 1:
                kblock[6][7] = 0x7FC0
            keys += kblock[:valid]
            values += vblock[:valid]

            # A fill sends its K words before its V words, each half in any order.
            words = block_words(kblock, vblock)
            key_words, value_words = words[:256], words[256:]
            rng.shuffle(key_words)
            rng.shuffle(value_words)
            words = key_words + value_words
            bad_word = -1
            if block_index in ERROR_BLOCKS.get(name, set()):
                bad_word = rng.randrange(512)
                error = True
            for j, (address, value) in enumerate(words):
                kv_addresses.append(address | ((1 << 9) if j == bad_word else 0))
                kv_words.append(value)
            block_index += 1

        m, r, out = split_partial(queries[slot], keys, values)
        scores += [score(queries[slot], key) for key in keys]
        beats.append((r << 32) | m)
        beats += [(out[2 * i + 1] << 32) | out[2 * i] for i in range(64)]
        split_lines.append((int(error) << 21) | (tag << 17) | (tokens[-1] << 12) | (len(tokens) << 2) | slot)

    os.makedirs(directory, exist_ok=True)
    rows = []
    for slot in range(4):
        for word in range(32):
            rows.append(sum(queries[slot][4 * word + i] << (16 * i) for i in range(4)))
    files = {
        "query.hex": ("%016x", rows),
        "splits.hex": ("%08x", split_lines),
        "kv.hex": ("%032x", kv_words),
        "kvaddr.hex": ("%03x", kv_addresses),
        "expect.hex": ("%016x", beats),
        "scores.hex": ("%08x", scores),
    }
    for file_name, (form, values) in files.items():
        with open(os.path.join(directory, file_name), "w") as handle:
            handle.writelines((form % value) + "\n" for value in values)
    with open(os.path.join(directory, "args"), "w") as handle:
        handle.write("+splits=%d +blocks=%d\n" % (len(CASES[name]), block_index))


if __name__ == "__main__":
    build(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 1)
