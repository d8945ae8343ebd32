import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import fp  # noqa: E402

COUNT = 200000
rng = np.random.default_rng(7)


def random_normals(count, low=1, high=254):
    signs = rng.integers(0, 2, count, dtype=np.uint32) << 31
    fields = rng.integers(low, high + 1, count, dtype=np.uint32) << 23
    fractions = rng.integers(0, 1 << 23, count, dtype=np.uint32)
    return signs | fields | fractions


def is_normal_or_inf(bits):
    field = (bits >> 23) & 0xFF
    return field != 0


def compare(name, operation, numpy_operation, a, b):
    with np.errstate(all="ignore"):
        expected = numpy_operation(a.view(np.float32), b.view(np.float32)).view(np.uint32)
    checked = 0
    differ = 0
    for x, y, want in zip(a.tolist(), b.tolist(), expected.tolist()):
        if not is_normal_or_inf(want):
            continue
        if want & 0x7FFFFFFF > 0x7F800000:
            want = fp.F32_QNAN
        checked += 1
        got = operation(x, y)
        if got != want:
            differ += 1
            if differ <= 5:
                print("  %s(%08x, %08x) = %08x, numpy %08x" % (name, x, y, got, want))
    print("%-8s %7d compared, %d differ" % (name, checked, differ))
    return differ


failures = 0

# Wide exponents for overflow and underflow, near exponents for cancellation
a = random_normals(COUNT)
b = random_normals(COUNT)
near = (a & 0xFF800000) ^ (rng.integers(0, 4, COUNT, dtype=np.uint32) << 23) ^ (rng.integers(0, 2, COUNT, dtype=np.uint32) << 31)
b_near = (near & 0xFF800000) | rng.integers(0, 1 << 23, COUNT, dtype=np.uint32)
b_near = np.where(((b_near >> 23) & 0xFF) == 0, b_near | (1 << 23), b_near).astype(np.uint32)
failures += compare("add", fp.f32_add, np.add, a, b)
failures += compare("add-near", fp.f32_add, np.add, a, b_near)
failures += compare("sub-near", fp.f32_sub, np.subtract, a, b_near)
failures += compare("mul", fp.f32_mul, np.multiply, a, random_normals(COUNT, 64, 190))
failures += compare("mul-wide", fp.f32_mul, np.multiply, a, b)

# BF16 product is exact in FP32 wherever numpy's result is normal
ha = random_normals(COUNT) >> 16
hb = random_normals(COUNT) >> 16
failures += compare("bf16mul", lambda x, y: fp.bf16_mul(x >> 16, y >> 16), np.multiply, ha << 16, hb << 16)

recip = random_normals(COUNT)
failures += compare("recip", lambda x, y: fp.f32_recip(x), lambda x, y: np.float32(1) / x, recip, recip)


# Table functions against float64 references, as error in units of the last place
def ulp_error(got, want):
    value = np.array([got], dtype=np.uint32).view(np.float32)[0]
    if want == 0:
        return 0.0 if value == 0 else math.inf
    exponent = math.floor(math.log2(abs(want)))
    return abs(float(value) - want) / 2.0 ** (max(exponent, -126) - 23)


def table_error(name, operation, reference, inputs):
    worst = 0.0
    for x in inputs:
        value = float(np.array([x], dtype=np.uint32).view(np.float32)[0])
        worst = max(worst, ulp_error(operation(int(x)), reference(value)))
    print("%-8s worst error %.2f ulp over %d inputs" % (name, worst, len(inputs)))


exp_inputs = np.linspace(-80.0, 80.0, 20001).astype(np.float32).view(np.uint32)
table_error("exp", fp.f32_exp, math.exp, exp_inputs)
ln_inputs = np.geomspace(1e-30, 1e30, 20001).astype(np.float32).view(np.uint32)
table_error("ln", fp.f32_ln, math.log, ln_inputs)
lnadd_inputs = np.linspace(-16.0, 16.0, 20001).astype(np.float32).view(np.uint32)


def lnadd_reference(d):
    return math.log1p(math.exp(-abs(d)))


worst = 0.0
for x in lnadd_inputs:
    value = float(np.array([x], dtype=np.uint32).view(np.float32)[0])
    got = float(np.array([fp.f32_lnadd(int(x))], dtype=np.uint32).view(np.float32)[0])
    worst = max(worst, abs(got - lnadd_reference(value)))
print("lnadd    worst absolute error %.3g over %d inputs" % (worst, len(lnadd_inputs)))

sys.exit(1 if failures else 0)
