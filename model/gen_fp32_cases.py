import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import fp32  # noqa: E402

FMA_RANDOM = 28000
DIV_RANDOM = 6000
SQRT_RANDOM = 6000
SEED = 20260112


def pack(sign, exp, frac):
    return (sign << 31) | (exp << 23) | frac


# OPERAND CLASSES

def special_operand(rng):
    choice = rng.randrange(8)
    sign = rng.getrandbits(1)
    if choice == 0:
        return pack(sign, 0, 0)
    if choice == 1:
        return pack(sign, 0, rng.getrandbits(23) | 1)
    if choice == 2:
        return pack(sign, 255, 0)
    if choice == 3:
        return pack(sign, 255, rng.getrandbits(23) | 1)
    if choice == 4:
        return pack(sign, 1, rng.choice([0, 0x7FFFFF, rng.getrandbits(23)]))
    if choice == 5:
        return pack(sign, 254, rng.choice([0, 0x7FFFFF, rng.getrandbits(23)]))
    if choice == 6:
        return pack(sign, 127, rng.choice([0, 1, 0x7FFFFF, 0x400000]))
    return pack(sign, rng.randrange(1, 255), rng.choice([0, 1, 0x7FFFFF, 0x7FFFFE, 0x400000]))


def fraction(rng):
    kind = rng.randrange(6)
    if kind == 0:
        return rng.choice([0, 1, 0x7FFFFF, 0x7FFFFE, 0x400000, 0x400001, 0x3FFFFF])
    if kind == 1:
        return rng.getrandbits(23) & ~((1 << rng.randrange(24)) - 1)
    if kind == 2:
        return rng.getrandbits(23) | ((1 << rng.randrange(24)) - 1)
    return rng.getrandbits(23)


def normal_operand(rng, exp=None):
    if exp is None:
        exp = rng.randrange(1, 255)
    return pack(rng.getrandbits(1), max(1, min(254, exp)), fraction(rng))


def any_operand(rng):
    r = rng.random()
    if r < 0.08:
        return special_operand(rng)
    if r < 0.12:
        return rng.getrandbits(32)
    return normal_operand(rng)


# FMA CASES

def fma_directed():
    one = fp32.ONE
    cases = []

    # Flush boundary: the exact product is 2^-126 * (1 - 2^-26)
    x = pack(0, 64, 1 << 10)
    y = pack(0, 63, 0x7FF800)
    cases.append((x, y, fp32.NEG_ZERO))
    cases.append((x, y, fp32.POS_ZERO))
    cases.append((x ^ fp32.SIGN, y, fp32.NEG_ZERO))
    cases.append((x, y ^ fp32.SIGN, fp32.POS_ZERO))

    # Smallest normal against a tiny product of either sign
    tiny = pack(0, 1, 0)
    cases.append((pack(0, 20, 0), pack(0, 20, 0), tiny))
    cases.append((pack(1, 20, 0), pack(0, 20, 0), tiny))
    cases.append((pack(1, 20, 0), pack(0, 20, 0), tiny | fp32.SIGN))
    cases.append((pack(1, 100, 5), pack(0, 1, 9), pack(0, 1, 1)))
    cases.append((pack(0, 63, 0), pack(0, 64, 0), fp32.NEG_ZERO))
    cases.append((pack(0, 63, 0), pack(0, 63, 0x7FFFFF), fp32.NEG_ZERO))

    # Zero sums and zero signs
    for za in (fp32.POS_ZERO, fp32.NEG_ZERO, 0x00000001, 0x80400000):
        for zc in (fp32.POS_ZERO, fp32.NEG_ZERO, 0x007FFFFF, 0x80000001):
            cases.append((za, one, zc))
            cases.append((za, fp32.NEG_ONE, zc))
            cases.append((one, za, zc))
    cases.append((one, one, fp32.NEG_ONE))
    cases.append((fp32.NEG_ONE, one, one))
    cases.append((pack(0, 200, 0x123456), pack(1, 100, 0x654321), fp32.mul(pack(0, 200, 0x123456), pack(0, 100, 0x654321))))

    # Infinity and NaN rules
    inf = fp32.POS_INF
    ninf = fp32.NEG_INF
    for p in (inf, ninf):
        cases.append((p, fp32.POS_ZERO, one))
        cases.append((fp32.NEG_ZERO, p, one))
        cases.append((p, 0x00000001, one))
        cases.append((p, one, inf))
        cases.append((p, one, ninf))
        cases.append((p, one, one))
        cases.append((one, one, p))
        cases.append((fp32.POS_ZERO, one, p))
        cases.append((p, one, fp32.QNAN))
        cases.append((p, fp32.NEG_ONE, p))
    for n in (fp32.QNAN, 0x7F800001, 0xFFFFFFFF, 0xFFC00000):
        cases.append((n, one, one))
        cases.append((one, n, one))
        cases.append((one, one, n))
        cases.append((fp32.POS_ZERO, n, inf))

    # Overflow and the largest finite value
    big = pack(0, 254, 0x7FFFFF)
    cases.append((big, pack(0, 128, 0), fp32.NEG_ZERO))
    cases.append((big, one, big))
    cases.append((big, one, pack(0, 230, 0)))
    cases.append((big, one, pack(0, 230, 0) | fp32.SIGN))
    cases.append((big, one, pack(0, 231, 0)))
    cases.append((pack(0, 254, 0x7FFFFF), pack(0, 127, 0), pack(0, 103, 0)))
    cases.append((pack(1, 254, 0x7FFFFF), pack(0, 127, 0), pack(1, 103, 0)))

    # Round to nearest even ties and carries into the exponent
    for frac in (0, 1, 2, 3, 0x7FFFFE, 0x7FFFFF):
        base = pack(0, 127, frac)
        cases.append((base, one, pack(0, 103, 0)))
        cases.append((base, one, pack(1, 103, 0)))
        cases.append((base, one, pack(0, 103, 1)))
        cases.append((base, one, pack(1, 103, 1)))
        cases.append((base, one, pack(0, 102, 0x7FFFFF)))
    cases.append((pack(0, 127, 0x7FFFFF), pack(0, 127, 0x7FFFFF), fp32.NEG_ZERO))
    cases.append((pack(0, 127, 0x000001), pack(0, 127, 0x7FFFFF), fp32.NEG_ZERO))
    cases.append((pack(0, 127, 0x400000), pack(0, 127, 0x555555), fp32.NEG_ZERO))

    # Derived forms on a few values
    values = [one, pack(0, 128, 0x400000), pack(1, 126, 0x2AAAAB), pack(0, 1, 0), pack(1, 254, 0x7FFFFF)]
    for u in values:
        for v in values:
            cases.append((u, v, fp32.NEG_ZERO))
            cases.append((u, one, v))
            cases.append((v, fp32.NEG_ONE, u))
    return cases


def carry_chain_operands(rng):
    # Significands whose product ends in a long run of ones or of zeros
    width = rng.choice([rng.randrange(8, 26), 22, 23, 24, 25])
    if rng.random() < 0.5:
        ma = rng.getrandbits(23) | (1 << 23) | 1
        mb = (-pow(ma, -1, 1 << width)) % (1 << width)
        mb |= rng.getrandbits(24) & ~((1 << width) - 1)
        mb = (mb | (1 << 23)) & 0xFFFFFF
    else:
        low = rng.randrange(0, min(width, 23) + 1)
        ma = ((rng.getrandbits(24) | (1 << 23)) >> low << low) & 0xFFFFFF
        mb = ((rng.getrandbits(24) | (1 << 23)) >> (width - low) << (width - low)) & 0xFFFFFF
        mb |= 1 << 23
    ea = rng.randrange(64, 190)
    eb = rng.randrange(64, 190)
    a = pack(rng.getrandbits(1), ea, ma & 0x7FFFFF)
    b = pack(rng.getrandbits(1), eb, mb & 0x7FFFFF)
    return a, b


def fma_random(rng, count):
    cases = []
    for _ in range(count):
        kind = rng.randrange(11)
        a = any_operand(rng)
        b = any_operand(rng)
        if kind == 10:
            # Addend at the far edges of the alignment range
            a, b = carry_chain_operands(rng)
            ep = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
            offset = rng.choice([46, 47, 48, rng.randint(44, 52), -26, -27, -28, rng.randint(-30, -24), rng.randint(20, 26)])
            c = normal_operand(rng, ep - offset)
        elif kind <= 1:
            c = any_operand(rng)
        elif kind <= 3:
            # Cancellation against the rounded product
            c = fp32.neg(fp32.mul(a, b))
            if rng.random() < 0.7:
                c ^= rng.getrandbits(rng.choice([1, 2, 4, 8, 16, 23]))
        elif kind <= 6:
            # Addend near the product exponent
            a = normal_operand(rng)
            b = normal_operand(rng)
            ep = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
            c = normal_operand(rng, ep + rng.randint(-30, 30))
        elif kind == 7:
            # Products near the flush boundary
            ea = rng.randrange(1, 127)
            a = normal_operand(rng, ea)
            b = normal_operand(rng, 127 - ea + rng.randint(-3, 2))
            c = rng.choice([fp32.POS_ZERO, fp32.NEG_ZERO, normal_operand(rng, rng.randint(1, 4))])
        elif kind == 8:
            # Products near overflow
            ea = rng.randrange(128, 255)
            a = normal_operand(rng, ea)
            b = normal_operand(rng, 381 - ea + rng.randint(-3, 1))
            c = rng.choice([fp32.NEG_ZERO, normal_operand(rng, rng.randint(200, 254))])
        else:
            # Derived forms: mul, add and sub
            form = rng.randrange(3)
            if form == 0:
                c = fp32.NEG_ZERO
            elif form == 1:
                c = normal_operand(rng, ((a >> 23) & 0xFF) + rng.randint(-26, 26))
                b = fp32.ONE
            else:
                c = a
                a = normal_operand(rng, ((c >> 23) & 0xFF) + rng.randint(-26, 26))
                b = fp32.NEG_ONE
        cases.append((a, b, c))
    return cases


def fma_chains(rng, length):
    # Four interleaved accumulation chains, P = fma(x, y, P) from +0
    rows = []
    sums = [fp32.POS_ZERO] * 4
    scale = rng.choice([1.0, 1e-18, 1e18])
    for i in range(4 * length):
        if i % 400 == 0:
            scale = rng.choice([1.0, 1e-18, 1e18, 1e-30])
        x = fp32.from_float(rng.gauss(0.0, 1.0) * scale)
        y = fp32.from_float(rng.gauss(0.0, 1.0))
        if rng.random() < 0.02:
            y = fp32.neg(y)
            x = fp32.POS_ZERO
        sums[i % 4] = fp32.fma(x, y, sums[i % 4])
        rows.append((x, y, sums[i % 4]))
    return rows


# DIVIDE AND SQUARE ROOT CASES

def div_directed():
    one = fp32.ONE
    values = [fp32.POS_ZERO, fp32.NEG_ZERO, 0x00000001, 0x807FFFFF, fp32.POS_INF, fp32.NEG_INF,
              fp32.QNAN, 0x7F800001, 0xFFFFFFFF, one, fp32.NEG_ONE, pack(0, 254, 0x7FFFFF),
              pack(0, 1, 0), pack(1, 1, 0x7FFFFF)]
    cases = [(x, y) for x in values for y in values]

    # Quotients on both sides of the flush boundary and of overflow
    cases.append((pack(0, 1, 0x7FFFFF), pack(0, 128, 0)))
    cases.append((pack(0, 1, 0), pack(0, 127, 1)))
    cases.append((pack(1, 1, 0), pack(0, 127, 0x7FFFFF)))
    cases.append((pack(0, 2, 0), pack(0, 128, 0)))
    cases.append((pack(0, 2, 0), pack(0, 128, 1)))
    cases.append((pack(0, 254, 0x7FFFFF), pack(0, 126, 0x7FFFFF)))
    cases.append((pack(0, 254, 0x7FFFFF), pack(0, 126, 0x7FFFFE)))
    cases.append((pack(0, 254, 0), pack(0, 127, 0x7FFFFF)))
    cases.append((pack(0, 200, 0), pack(0, 50, 0)))
    cases.append((pack(0, 10, 0), pack(0, 200, 0)))
    for frac in (0, 1, 0x7FFFFF, 0x555555, 0x2AAAAA):
        cases.append((one, pack(0, 127, frac)))
        cases.append((pack(0, 127, frac), pack(0, 127, 0x7FFFFF)))
    cases.append((pack(0, 128, 0x400000), pack(0, 128, 0)))
    return cases


def div_random(rng, count):
    cases = []
    for _ in range(count):
        kind = rng.randrange(6)
        if kind == 0:
            cases.append((any_operand(rng), any_operand(rng)))
        elif kind == 1:
            # Exact quotients
            b = normal_operand(rng)
            q = normal_operand(rng, 127 + rng.randint(-20, 20)) & 0xFFFFF000
            cases.append((fp32.mul(q, b), b))
        elif kind == 2:
            # Quotients near the flush boundary and overflow
            eb = rng.randrange(1, 255)
            target = rng.choice([1, 2, 0, 253, 254, 255])
            cases.append((normal_operand(rng, eb + target - 127), pack(rng.getrandbits(1), eb, fraction(rng))))
        else:
            cases.append((normal_operand(rng), normal_operand(rng)))
    return cases


def sqrt_directed():
    values = [fp32.POS_ZERO, fp32.NEG_ZERO, 0x00000001, 0x80000001, 0x807FFFFF, fp32.POS_INF,
              fp32.NEG_INF, fp32.QNAN, 0x7F800001, 0xFFFFFFFF, fp32.ONE, fp32.NEG_ONE,
              pack(0, 254, 0x7FFFFF), pack(0, 1, 0), pack(0, 1, 0x7FFFFF), pack(0, 2, 0),
              pack(0, 128, 0), pack(0, 126, 0x7FFFFF), pack(0, 127, 0x7FFFFF), pack(1, 1, 0)]
    cases = [(x, 0) for x in values]
    for root in (1, 3, 5, 7, 0x7FFFFF, 0x400001):
        r = pack(0, 127, root << 0)
        cases.append((fp32.mul(r, r), 0))
    return cases


def sqrt_random(rng, count):
    cases = []
    for _ in range(count):
        kind = rng.randrange(5)
        if kind == 0:
            cases.append((any_operand(rng), rng.getrandbits(32)))
        elif kind == 1:
            # Exact squares
            r = normal_operand(rng, rng.randrange(64, 190)) & 0x7FFFF000
            cases.append((fp32.mul(r, r), rng.getrandbits(32)))
        else:
            cases.append((normal_operand(rng) & 0x7FFFFFFF, rng.getrandbits(32)))
    return cases


# OUTPUT

def write_cases(path, rows):
    with open(path, 'w') as out:
        out.write('// Generated by model/gen_fp32_cases.py, do not edit\n')
        out.write('// First word: vector count\n')
        out.write('%x\n' % len(rows))
        for row in rows:
            out.write('_'.join('%08x' % word for word in row) + '\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', default=os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'tests', 'cases'))
    args = parser.parse_args()
    rng = random.Random(SEED)

    fma_cases = fma_directed() + fma_random(rng, FMA_RANDOM)
    fma_rows = [(a, b, c, fp32.fma(a, b, c)) for a, b, c in fma_cases]
    chain_rows = fma_chains(rng, 500)
    div_cases = div_directed() + div_random(rng, DIV_RANDOM)
    div_rows = [(a, b, fp32.div(a, b)) for a, b in div_cases]
    sqrt_cases = sqrt_directed() + sqrt_random(rng, SQRT_RANDOM)
    sqrt_rows = [(a, b, fp32.sqrt(a)) for a, b in sqrt_cases]

    os.makedirs(args.out, exist_ok=True)
    write_cases(os.path.join(args.out, 'fp32_fma.hex'), fma_rows)
    write_cases(os.path.join(args.out, 'fp32_fma_chain.hex'), chain_rows)
    write_cases(os.path.join(args.out, 'fp32_div.hex'), div_rows)
    write_cases(os.path.join(args.out, 'fp32_sqrt.hex'), sqrt_rows)
    print('fma %d, chain %d, div %d, sqrt %d vectors' % (len(fma_rows), len(chain_rows), len(div_rows), len(sqrt_rows)))


if __name__ == '__main__':
    main()
