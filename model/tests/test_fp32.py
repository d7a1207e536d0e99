import math
import os
import random
import sys
from fractions import Fraction

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from model import fp32  # noqa: E402
from model.fp32 import fma, mul, add, sub, div, sqrt, neg, lt  # noqa: E402

MIN_NORMAL = Fraction(1, 2 ** 126)


def bits(sign, exp, frac):
    return (sign << 31) | (exp << 23) | frac


def value(x):
    # Exact value of a finite operand after the subnormal flush
    e = (x >> 23) & 0xFF
    assert e != 0xFF
    if e == 0:
        return Fraction(0)
    v = Fraction((x & 0x7FFFFF) | 0x800000) * Fraction(2) ** (e - 150)
    return -v if x >> 31 else v


def reference_round(exact, zero_sign):
    # Independent rounding by rational comparison
    if exact == 0:
        return zero_sign << 31
    sign = 1 if exact < 0 else 0
    mag = abs(exact)
    if mag < MIN_NORMAL:
        return sign << 31
    e = mag.numerator.bit_length() - mag.denominator.bit_length()
    while Fraction(2) ** e > mag:
        e -= 1
    while Fraction(2) ** (e + 1) <= mag:
        e += 1
    scaled = mag / Fraction(2) ** (e - 23)
    q = scaled.numerator // scaled.denominator
    rem = scaled - q
    if rem > Fraction(1, 2) or (rem == Fraction(1, 2) and q % 2 == 1):
        q += 1
    if q == 1 << 24:
        q >>= 1
        e += 1
    if e + 127 >= 255:
        return (sign << 31) | fp32.POS_INF
    return (sign << 31) | ((e + 127) << 23) | (q & 0x7FFFFF)


def reference_fma(a, b, c):
    pa, pb, pc = value(a), value(b), value(c)
    exact = pa * pb + pc
    if exact == 0:
        product_sign = ((a ^ b) >> 31) & 1
        if pa * pb == 0 and pc == 0:
            zero_sign = product_sign if product_sign == (c >> 31) else 0
        else:
            zero_sign = 0
        return reference_round(exact, zero_sign)
    return reference_round(exact, 0)


def random_normal(rng, lo=1, hi=254):
    return bits(rng.getrandbits(1), rng.randint(lo, hi), rng.getrandbits(23))


def random_finite(rng):
    r = rng.random()
    if r < 0.05:
        return bits(rng.getrandbits(1), 0, rng.choice([0, rng.getrandbits(23)]))
    if r < 0.15:
        return bits(rng.getrandbits(1), rng.randint(1, 254), rng.choice([0, 0x7FFFFF, 1]))
    return random_normal(rng)


# CONSTANTS AND HELPERS

def test_constants():
    assert fp32.ONE == 0x3F800000
    assert fp32.NEG_ONE == 0xBF800000
    assert fp32.POS_ZERO == 0
    assert fp32.NEG_ZERO == 0x80000000
    assert fp32.QNAN == 0x7FC00000


def test_helpers():
    assert neg(fp32.ONE) == fp32.NEG_ONE
    assert neg(fp32.NEG_ZERO) == fp32.POS_ZERO
    assert fp32.magnitude(fp32.NEG_ONE) == 0x3F800000
    assert fp32.magnitude(0xFFC00000) > fp32.magnitude(fp32.NEG_INF)
    assert fp32.is_nonfinite(fp32.POS_INF) and fp32.is_nonfinite(fp32.QNAN)
    assert not fp32.is_nonfinite(bits(0, 254, 0x7FFFFF))
    assert fp32.is_zero(fp32.NEG_ZERO) and fp32.is_zero(0x00000001)
    assert not fp32.is_zero(bits(0, 1, 0))


def test_conversions():
    assert fp32.from_float(1.0) == fp32.ONE
    assert fp32.from_float(-2.5) == 0xC0200000
    assert fp32.from_float(float('inf')) == fp32.POS_INF
    assert fp32.from_float(-1e39) == fp32.NEG_INF
    assert fp32.from_float(3.4028235677973366e38) == fp32.POS_INF
    assert fp32.from_float(3.4028234663852886e38) == 0x7F7FFFFF
    assert fp32.from_float(float('nan')) == fp32.QNAN
    assert fp32.from_float(1e-40) == fp32.POS_ZERO
    assert fp32.from_float(-1e-40) == fp32.NEG_ZERO
    assert fp32.from_float(-0.0) == fp32.NEG_ZERO
    assert fp32.from_float(1.0 + 2.0 ** -24) == fp32.ONE
    assert fp32.from_float(1.0 + 3 * 2.0 ** -24) == 0x3F800002
    # Rounds to the smallest normal before the flush, so it stays
    assert fp32.from_float(2.0 ** -126 * (1 - 2.0 ** -30)) == 0x00800000
    assert fp32.to_float(0x40490FDB) == float(np.float32(np.pi))
    assert math.isnan(fp32.to_float(fp32.QNAN))
    rng = random.Random(3)
    for _ in range(2000):
        x = random_normal(rng)
        assert fp32.from_float(fp32.to_float(x)) == x


# FLUSH TO ZERO

def test_flush_boundary_product():
    x = bits(0, 64, 1 << 10)
    y = bits(0, 63, 0x7FF800)
    assert value(x) * value(y) == MIN_NORMAL * (1 - Fraction(1, 2 ** 26))
    assert mul(x, y) == fp32.POS_ZERO
    assert mul(neg(x), y) == fp32.NEG_ZERO
    assert fma(x, y, fp32.POS_ZERO) == fp32.POS_ZERO
    assert fma(neg(x), neg(y), fp32.NEG_ZERO) == fp32.POS_ZERO


def test_flush_keeps_exact_sign():
    m = bits(0, 1, 0)
    tiny = bits(0, 20, 0)
    # 2^-126 minus a tiny product is below 2^-126
    assert fma(neg(tiny), tiny, m) == fp32.POS_ZERO
    assert fma(tiny, tiny, neg(m)) == fp32.NEG_ZERO
    assert fma(tiny, tiny, m) == m
    assert mul(bits(0, 64, 0), bits(0, 64, 0)) == m
    assert mul(bits(1, 63, 0), bits(0, 63, 0x7FFFFF)) == fp32.NEG_ZERO
    assert sub(bits(0, 2, 0), bits(0, 1, 1)) == fp32.POS_ZERO
    assert sub(bits(0, 1, 1), bits(0, 2, 0)) == fp32.NEG_ZERO


def test_subnormal_inputs_read_as_zero():
    sub_pos = 0x00000001
    sub_neg = 0x807FFFFF
    assert add(sub_pos, fp32.ONE) == fp32.ONE
    assert mul(sub_pos, fp32.ONE) == fp32.POS_ZERO
    assert mul(sub_neg, fp32.ONE) == fp32.NEG_ZERO
    assert add(sub_neg, fp32.NEG_ZERO) == fp32.NEG_ZERO
    assert add(sub_neg, sub_pos) == fp32.POS_ZERO
    assert fma(sub_pos, fp32.POS_INF, fp32.ONE) == fp32.QNAN
    assert div(fp32.ONE, sub_pos) == fp32.POS_INF
    assert div(sub_neg, fp32.ONE) == fp32.NEG_ZERO
    assert sqrt(sub_neg) == fp32.NEG_ZERO
    assert not lt(sub_pos, bits(0, 0, 2))


# ROUNDING

def test_round_to_nearest_even_ties():
    half_ulp = bits(0, 103, 0)
    assert add(fp32.ONE, half_ulp) == fp32.ONE
    assert add(bits(0, 127, 1), half_ulp) == bits(0, 127, 2)
    assert add(bits(0, 127, 2), half_ulp) == bits(0, 127, 2)
    assert add(fp32.ONE, neg(bits(0, 102, 0))) == fp32.ONE
    assert sub(bits(0, 127, 1), half_ulp) == bits(0, 127, 0)
    # (1 + 2^-12)^2 = 1 + 2^-11 + 2^-24 is a tie
    assert mul(bits(0, 127, 1 << 11), bits(0, 127, 1 << 11)) == bits(0, 127, 1 << 12)
    assert mul(bits(0, 127, 3 << 11), bits(0, 127, 1 << 11)) == bits(0, 127, (1 << 13) + 2)
    assert add(fp32.ONE, bits(0, 103, 1)) == bits(0, 127, 1)


def test_carry_into_exponent():
    assert add(bits(0, 127, 0x7FFFFF), bits(0, 103, 0)) == bits(0, 128, 0)
    assert mul(bits(0, 127, 0x7FFFFF), bits(0, 127, 0x7FFFFF)) == bits(0, 128, 0x7FFFFE)
    assert mul(bits(0, 127, 0x7FFFFF), bits(0, 127, 1)) == bits(0, 128, 0)
    assert fma(bits(0, 127, 0x7FFFFF), fp32.ONE, bits(0, 104, 0)) == bits(0, 128, 0)
    assert div(bits(0, 127, 0x7FFFFF), bits(0, 127, 0x7FFFFE)) == bits(0, 127, 1)


def test_overflow():
    big = bits(0, 254, 0x7FFFFF)
    assert mul(big, bits(0, 128, 0)) == fp32.POS_INF
    assert mul(big, bits(1, 128, 0)) == fp32.NEG_INF
    assert add(big, big) == fp32.POS_INF
    assert add(big, bits(0, 230, 0)) == fp32.POS_INF
    assert add(big, bits(0, 229, 0)) == big
    assert sub(neg(big), big) == fp32.NEG_INF
    assert div(big, bits(0, 126, 0)) == fp32.POS_INF
    assert div(neg(big), bits(0, 127, 0x7FFFFF)) == bits(1, 254, 0)


# ZEROS

def test_zero_signs():
    pz, nz = fp32.POS_ZERO, fp32.NEG_ZERO
    x = bits(0, 130, 0x123456)
    assert add(x, neg(x)) == pz
    assert sub(x, x) == pz
    assert sub(neg(x), neg(x)) == pz
    assert add(nz, nz) == nz
    assert add(pz, pz) == pz
    assert add(pz, nz) == pz
    assert add(nz, pz) == pz
    assert sub(nz, pz) == nz
    assert sub(pz, pz) == pz
    assert sub(pz, nz) == pz
    assert mul(nz, x) == nz
    assert mul(pz, neg(x)) == nz
    assert mul(nz, neg(x)) == pz
    assert fma(pz, x, nz) == pz
    assert fma(pz, neg(x), nz) == nz
    assert fma(nz, neg(x), pz) == pz
    assert fma(nz, x, pz) == pz
    assert fma(nz, x, nz) == nz
    assert fma(pz, x, bits(1, 1, 0)) == bits(1, 1, 0)


def test_exact_cancellation():
    rng = random.Random(11)
    for _ in range(500):
        a = random_normal(rng, 60, 190)
        b = random_normal(rng, 60, 190)
        p = mul(a, b)
        if value(a) * value(b) == value(p):
            assert fma(a, b, neg(p)) == fp32.POS_ZERO
        assert fma(a, b, neg(p)) == reference_fma(a, b, neg(p))


# INFINITY AND NAN

def test_infinity_and_nan():
    inf, ninf, nan = fp32.POS_INF, fp32.NEG_INF, fp32.QNAN
    one = fp32.ONE
    assert fma(inf, fp32.POS_ZERO, one) == nan
    assert fma(fp32.NEG_ZERO, ninf, one) == nan
    assert fma(inf, one, ninf) == nan
    assert fma(inf, fp32.NEG_ONE, inf) == nan
    assert fma(inf, one, inf) == inf
    assert fma(ninf, one, bits(0, 254, 0x7FFFFF)) == ninf
    assert fma(one, one, ninf) == ninf
    assert fma(fp32.POS_ZERO, one, inf) == inf
    assert add(inf, neg(inf)) == nan
    assert sub(inf, inf) == nan
    assert mul(inf, bits(1, 1, 0)) == ninf
    for n in (nan, 0x7F800001, 0xFFFFFFFF, 0xFFC00000):
        assert fma(n, one, one) == nan
        assert fma(one, n, inf) == nan
        assert fma(fp32.POS_ZERO, inf, n) == nan
        assert div(n, one) == nan
        assert div(one, n) == nan
        assert sqrt(n) == nan
        assert not lt(n, one) and not lt(one, n)


def test_divide_special_cases():
    one, pz, nz = fp32.ONE, fp32.POS_ZERO, fp32.NEG_ZERO
    inf, ninf, nan = fp32.POS_INF, fp32.NEG_INF, fp32.QNAN
    assert div(one, pz) == inf
    assert div(one, nz) == ninf
    assert div(fp32.NEG_ONE, pz) == ninf
    assert div(pz, pz) == nan
    assert div(nz, 0x00000001) == nan
    assert div(inf, ninf) == nan
    assert div(inf, fp32.NEG_ONE) == ninf
    assert div(inf, pz) == inf
    assert div(one, ninf) == nz
    assert div(pz, inf) == pz
    assert div(nz, one) == nz
    assert div(pz, fp32.NEG_ONE) == nz
    assert div(bits(0, 127, 0), bits(0, 128, 0x400000)) == 0x3EAAAAAB
    # Below 2^-126 before rounding, so flushed
    assert div(bits(0, 1, 0), bits(0, 127, 1)) == pz
    assert div(bits(1, 1, 0x7FFFFF), bits(0, 128, 0)) == nz
    assert div(bits(0, 2, 0), bits(0, 128, 0)) == bits(0, 1, 0)


def test_sqrt_special_cases():
    assert sqrt(fp32.NEG_ZERO) == fp32.NEG_ZERO
    assert sqrt(fp32.POS_ZERO) == fp32.POS_ZERO
    assert sqrt(fp32.NEG_ONE) == fp32.QNAN
    assert sqrt(bits(1, 1, 0)) == fp32.QNAN
    assert sqrt(fp32.NEG_INF) == fp32.QNAN
    assert sqrt(fp32.POS_INF) == fp32.POS_INF
    assert sqrt(bits(0, 129, 0)) == bits(0, 128, 0)
    assert sqrt(bits(0, 128, 0)) == 0x3FB504F3
    assert sqrt(bits(0, 1, 0)) == bits(0, 64, 0)
    assert sqrt(bits(0, 254, 0x7FFFFF)) == 0x5F7FFFFF


# COMPARISON

def test_less_than():
    one = fp32.ONE
    assert lt(fp32.NEG_ONE, one)
    assert not lt(one, fp32.NEG_ONE)
    assert not lt(fp32.NEG_ZERO, fp32.POS_ZERO)
    assert not lt(fp32.POS_ZERO, fp32.NEG_ZERO)
    assert lt(fp32.NEG_INF, fp32.NEG_ONE)
    assert lt(one, fp32.POS_INF)
    assert lt(bits(1, 130, 5), bits(1, 130, 4))
    assert not lt(one, one)
    rng = random.Random(5)
    for _ in range(2000):
        a = random_finite(rng)
        b = random_finite(rng)
        assert lt(a, b) == (value(a) < value(b))


# EXACT CROSS-CHECKS

def test_fma_against_rationals():
    rng = random.Random(7)
    for _ in range(4000):
        a = random_finite(rng)
        b = random_finite(rng)
        mode = rng.randrange(3)
        if mode == 0:
            c = random_finite(rng)
        elif mode == 1:
            ep = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
            c = bits(rng.getrandbits(1), max(1, min(254, ep + rng.randint(-30, 30))), rng.getrandbits(23))
        else:
            c = neg(mul(a, b)) ^ rng.getrandbits(rng.choice([1, 4, 12]))
            if (c >> 23) & 0xFF == 0xFF:
                c = fp32.POS_ZERO
        assert fma(a, b, c) == reference_fma(a, b, c), (hex(a), hex(b), hex(c))


def test_div_against_rationals():
    rng = random.Random(8)
    for _ in range(3000):
        a = random_finite(rng)
        b = random_finite(rng)
        if value(b) == 0:
            continue
        zero_sign = ((a ^ b) >> 31) & 1
        assert div(a, b) == reference_round(value(a) / value(b), zero_sign), (hex(a), hex(b))


def test_sqrt_brackets_exact_root():
    rng = random.Random(9)
    for _ in range(3000):
        a = random_normal(rng) & 0x7FFFFFFF
        r = sqrt(a)
        x = value(a)
        mid_below = (value(r - 1) + value(r)) / 2
        mid_above = (value(r) + value(r + 1)) / 2
        assert mid_below ** 2 < x < mid_above ** 2, hex(a)


def test_against_numpy_float32():
    # Normal operands and results, where the subnormal flush plays no part
    rng = random.Random(10)
    with np.errstate(all='ignore'):
        for _ in range(3000):
            a = random_normal(rng, 20, 234)
            b = random_normal(rng, 20, 234)
            fa = np.frombuffer(np.uint32(a).tobytes(), dtype=np.float32)[0]
            fb = np.frombuffer(np.uint32(b).tobytes(), dtype=np.float32)[0]
            checks = [
                (mul(a, b), fa * fb, value(a) * value(b)),
                (add(a, b), fa + fb, value(a) + value(b)),
                (sub(a, b), fa - fb, value(a) - value(b)),
                (div(a, b), fa / fb, value(a) / value(b)),
            ]
            if not a >> 31:
                checks.append((sqrt(a), np.sqrt(fa), None))
            for got, want, exact in checks:
                if exact is not None and (exact == 0 or abs(exact) < MIN_NORMAL):
                    continue
                want_bits = int(np.frombuffer(np.float32(want).tobytes(), dtype=np.uint32)[0])
                assert got == want_bits, (hex(a), hex(b), hex(got), hex(want_bits))


@pytest.mark.parametrize('op', ['mul', 'add', 'sub'])
def test_derived_forms(op):
    rng = random.Random(12)
    for _ in range(300):
        a = random_finite(rng)
        b = random_finite(rng)
        if op == 'mul':
            assert mul(a, b) == fma(a, b, fp32.NEG_ZERO)
        elif op == 'add':
            assert add(a, b) == fma(a, fp32.ONE, b)
        else:
            assert sub(a, b) == fma(b, fp32.NEG_ONE, a)
