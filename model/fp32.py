import math
import struct

SIGN = 0x80000000
MAGNITUDE = 0x7FFFFFFF
FRACTION = 0x007FFFFF
HIDDEN = 0x00800000

POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
ONE = 0x3F800000
NEG_ONE = 0xBF800000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
QNAN = 0x7FC00000


# FIELD ACCESS

def _exponent(x):
    return (x >> 23) & 0xFF


def _significand(x):
    # Subnormal inputs read as zero
    e = (x >> 23) & 0xFF
    if e == 0:
        return 0
    return (x & FRACTION) | HIDDEN


def is_nonfinite(a):
    return (a >> 23) & 0xFF == 0xFF


def is_nan(a):
    return (a >> 23) & 0xFF == 0xFF and (a & FRACTION) != 0


def is_inf(a):
    return (a & MAGNITUDE) == POS_INF


def is_zero(a):
    return (a >> 23) & 0xFF == 0


def magnitude(a):
    return a & MAGNITUDE


def neg(a):
    return a ^ SIGN


# ROUNDING

def _round(sign, mant, exp, sticky=False):
    # The value is (mant + f) * 2**exp with 0 <= f < 1, f > 0 exactly when
    # sticky is set.  mant must be positive, and must carry at least 25 bits
    # whenever sticky is set so that the round bit is explicit.
    n = mant.bit_length()
    top = n - 1 + exp
    if top < -126:
        return sign
    shift = n - 24
    if shift > 0:
        q = mant >> shift
        rem = mant & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rem > half or (rem == half and (sticky or (q & 1))):
            q += 1
            if q == 1 << 24:
                q >>= 1
                top += 1
    else:
        q = mant << -shift
    biased = top + 127
    if biased >= 255:
        return sign | POS_INF
    return sign | (biased << 23) | (q & FRACTION)


# PRIMITIVES

def fma(a, b, c):
    ea = (a >> 23) & 0xFF
    eb = (b >> 23) & 0xFF
    ec = (c >> 23) & 0xFF
    sp = (a ^ b) & SIGN
    sc = c & SIGN

    if ea == 0xFF or eb == 0xFF or ec == 0xFF:
        if is_nan(a) or is_nan(b) or is_nan(c):
            return QNAN
        if ea == 0xFF or eb == 0xFF:
            if ea == 0 or eb == 0:
                return QNAN
            if ec == 0xFF and sc != sp:
                return QNAN
            return sp | POS_INF
        return sc | POS_INF

    if ea == 0 or eb == 0:
        if ec == 0:
            return sp if sp == sc else POS_ZERO
        return c
    pm = ((a & FRACTION) | HIDDEN) * ((b & FRACTION) | HIDDEN)
    pe = ea + eb - 300
    if ec == 0:
        return _round(sp, pm, pe)

    cm = (c & FRACTION) | HIDDEN
    ce = ec - 150
    if pe >= ce:
        pm <<= pe - ce
        e = ce
    else:
        cm <<= ce - pe
        e = pe
    if sp == sc:
        return _round(sp, pm + cm, e)
    if pm > cm:
        return _round(sp, pm - cm, e)
    if pm < cm:
        return _round(sc, cm - pm, e)
    return POS_ZERO


def mul(a, b):
    return fma(a, b, NEG_ZERO)


def add(a, b):
    return fma(a, ONE, b)


def sub(a, b):
    return fma(b, NEG_ONE, a)


def div(a, b):
    ea = (a >> 23) & 0xFF
    eb = (b >> 23) & 0xFF
    sign = (a ^ b) & SIGN
    if is_nan(a) or is_nan(b):
        return QNAN
    if ea == 0xFF:
        return QNAN if eb == 0xFF else sign | POS_INF
    if eb == 0xFF:
        return sign
    if ea == 0:
        return QNAN if eb == 0 else sign
    if eb == 0:
        return sign | POS_INF
    ma = (a & FRACTION) | HIDDEN
    mb = (b & FRACTION) | HIDDEN
    q, r = divmod(ma << 26, mb)
    return _round(sign, q, ea - eb - 26, r != 0)


def sqrt(a):
    ea = (a >> 23) & 0xFF
    sign = a & SIGN
    if is_nan(a):
        return QNAN
    if ea == 0:
        return sign
    if sign:
        return QNAN
    if ea == 0xFF:
        return POS_INF
    m = (a & FRACTION) | HIDDEN
    e = ea - 150
    if e & 1:
        m <<= 1
        e -= 1
    radicand = m << 32
    root = math.isqrt(radicand)
    return _round(0, root, e // 2 - 16, root * root != radicand)


# COMPARISON

def _order_key(a):
    if (a >> 23) & 0xFF == 0:
        return 0
    if a & SIGN:
        return -(a & MAGNITUDE)
    return a & MAGNITUDE


def lt(a, b):
    if is_nan(a) or is_nan(b):
        return False
    return _order_key(a) < _order_key(b)


# CONVERSION

def from_float(f):
    if f != f:
        return QNAN
    try:
        bits = struct.unpack('<I', struct.pack('<f', f))[0]
    except OverflowError:
        return NEG_INF if f < 0 else POS_INF
    if (bits >> 23) & 0xFF == 0:
        return bits & SIGN
    return bits


def to_float(bits):
    return struct.unpack('<f', struct.pack('<I', bits & 0xFFFFFFFF))[0]
