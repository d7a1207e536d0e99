from dataclasses import dataclass, field

try:
    from . import fp32
except ImportError:
    import fp32

ONE = fp32.ONE
POS_ZERO = fp32.POS_ZERO

SIGNATURE = 0xA73D51
TYPE_CONFIG = 0x01
TYPE_PROBLEM = 0x02
TYPE_RESULT = 0x81

MAX_ROWS = 128
MAX_COLUMNS = 64

EXPONENT = 0x7F800000
MAGNITUDE = 0x7FFFFFFF
SIGN = 0x80000000
RECOMPUTE_SCALE = 0x39800000  # 2^-12
WORD = 0xFFFFFFFF
RESULT_RESERVED = (0x3F << 10) | (0xFF << 24) | (0xFFFFFF << 72)


@dataclass
class Problem:
    m: int
    n: int
    nrhs: int
    rho: int
    a: list  # m rows of n words

    @property
    def p(self):
        return self.n - self.nrhs


@dataclass
class Step:
    k: int
    pivot: int
    pivot_norm: int
    tau: int
    beta: int
    v: list  # rows k to m-1
    recomputed: list  # physical columns whose norm was recomputed in this step
    norms: dict  # physical column to squared norm after the downdate


@dataclass
class Result:
    rank: int
    overflow: bool
    tau: list
    beta: list
    perm: list
    r_columns: list
    qtb_columns: list
    steps: list = field(default_factory=list)
    n0: int = POS_ZERO
    threshold: int = POS_ZERO
    initial_norms: list = field(default_factory=list)


def flush_input(word):
    if word & EXPONENT == 0:
        return word & SIGN
    return word


def _ceil_div(a, b):
    return -(-a // b)


# PROBLEM CHECKS

def check_config(m, n, nrhs, rho):
    if not 1 <= m <= MAX_ROWS or not 1 <= n <= MAX_COLUMNS:
        return 'config'
    if not 0 <= nrhs <= n - 1:
        return 'config'
    if rho & SIGN or rho & EXPONENT == EXPONENT or rho & ~WORD:
        return 'config'
    return None


def check_problem(problem):
    error = check_config(problem.m, problem.n, problem.nrhs, problem.rho)
    if error:
        return error
    if len(problem.a) != problem.m:
        raise ValueError('problem has %d rows, expected %d' % (len(problem.a), problem.m))
    for row in problem.a:
        if len(row) != problem.n:
            raise ValueError('problem row has %d words, expected %d' % (len(row), problem.n))
        for word in row:
            if word & EXPONENT == EXPONENT:
                return 'nonfinite'
    return None


# TRACKED ARITHMETIC

class _Arithmetic:
    """fp32 operations that record whether any result was an infinity or a NaN."""

    def __init__(self):
        self.overflow = False

    def _note(self, result):
        if result & EXPONENT == EXPONENT:
            self.overflow = True
        return result

    def fma(self, a, b, c):
        return self._note(fp32.fma(a, b, c))

    def mul(self, a, b):
        return self._note(fp32.mul(a, b))

    def add(self, a, b):
        return self._note(fp32.add(a, b))

    def sub(self, a, b):
        return self._note(fp32.sub(a, b))

    def div(self, a, b):
        return self._note(fp32.div(a, b))

    def sqrt(self, a):
        return self._note(fp32.sqrt(a))

    def chain(self, x):
        fma = fp32.fma
        total = POS_ZERO
        nonfinite = False
        for value in x:
            total = fma(value, value, total)
            if total & EXPONENT == EXPONENT:
                nonfinite = True
        if nonfinite:
            self.overflow = True
        return total

    def sum4(self, x, y, first, last):
        fma = fp32.fma
        partial = [POS_ZERO, POS_ZERO, POS_ZERO, POS_ZERO]
        nonfinite = False
        for i in range(first, last + 1):
            q = (i - first) & 3
            result = fma(x[i], y[i], partial[q])
            partial[q] = result
            if result & EXPONENT == EXPONENT:
                nonfinite = True
        if nonfinite:
            self.overflow = True
        low = self.add(partial[0], partial[1])
        high = self.add(partial[2], partial[3])
        return self.add(low, high)

    def update(self, column, v, scale, first, last):
        fma = fp32.fma
        negated = scale ^ SIGN
        nonfinite = False
        for i in range(first, last + 1):
            result = fma(negated, v[i], column[i])
            column[i] = result
            if result & EXPONENT == EXPONENT:
                nonfinite = True
        if nonfinite:
            self.overflow = True


def sum4(x, y, first, last):
    """The fixed-order dot product of x and y over rows first to last."""
    return _Arithmetic().sum4(x, y, first, last)


# FACTORIZATION

def _select_pivot(norms, remaining):
    best = None
    best_magnitude = -1
    for j in remaining:
        magnitude = norms[j] & MAGNITUDE
        if magnitude > best_magnitude:
            best = j
            best_magnitude = magnitude
    return best


def factorize(problem):
    error = check_problem(problem)
    if error:
        raise ValueError('problem rejected: %s' % error)

    m, n, p = problem.m, problem.n, problem.p
    arith = _Arithmetic()
    columns = [[flush_input(problem.a[i][j]) for i in range(m)] for j in range(n)]
    rho = flush_input(problem.rho)

    # INITIAL NORMS
    norms = [arith.chain(columns[j]) for j in range(p)]
    initial_norms = list(norms)
    reference = list(norms)

    remaining = list(range(p))
    rhs = list(range(p, n))
    perm, taus, betas, steps = [], [], [], []
    threshold = POS_ZERO
    n0 = POS_ZERO
    rank = min(m, p)

    for k in range(min(m, p)):

        # PIVOT AND RANK CHECK
        pivot = _select_pivot(norms, remaining)
        pivot_norm = norms[pivot]
        if k == 0:
            n0 = pivot_norm
            threshold = arith.mul(arith.mul(rho, rho), pivot_norm)
        if fp32.lt(pivot_norm, threshold) or pivot_norm & MAGNITUDE == 0:
            rank = k
            break
        remaining.remove(pivot)
        perm.append(pivot)

        # REFLECTOR
        x = columns[pivot]
        alpha = x[k]
        s = arith.sum4(x, x, k, m - 1)
        v = [POS_ZERO] * m
        v[k] = ONE
        if all(x[i] & MAGNITUDE == 0 for i in range(k + 1, m)):
            tau = POS_ZERO
            beta = alpha
        else:
            root = arith.sqrt(s)
            beta = (root & MAGNITUDE) | (~alpha & SIGN)
            if fp32.is_nonfinite(root) and root & 0x007FFFFF:
                beta = fp32.QNAN
            tau = arith.div(arith.sub(beta, alpha), beta)
            rinv = arith.div(ONE, arith.sub(alpha, beta))
            for i in range(k + 1, m):
                v[i] = arith.mul(x[i], rinv)
        taus.append(tau)
        betas.append(beta)

        # UPDATE
        for j in remaining + rhs:
            column = columns[j]
            w = arith.sum4(v, column, k, m - 1)
            scale = arith.mul(tau, w)
            arith.update(column, v, scale, k, m - 1)

        # DOWNDATE
        recomputed = []
        for j in remaining:
            element = columns[j][k]
            downdated = arith.fma(element ^ SIGN, element, norms[j])
            limit = arith.mul(reference[j], RECOMPUTE_SCALE)
            if fp32.lt(downdated, limit):
                downdated = arith.sum4(columns[j], columns[j], k + 1, m - 1)
                reference[j] = downdated
                recomputed.append(j)
            norms[j] = downdated

        steps.append(Step(k, pivot, pivot_norm, tau, beta, v[k:], recomputed,
                          {j: norms[j] for j in remaining}))

    # RESULTS
    perm = perm + sorted(remaining)
    r_columns = []
    for j in range(p):
        physical = perm[j]
        words = []
        for i in range(rank):
            if i > j:
                words.append(POS_ZERO)
            elif i == j:
                words.append(betas[j])
            else:
                words.append(columns[physical][i])
        r_columns.append(words)
    qtb_columns = [list(columns[j]) for j in rhs]

    return Result(rank=rank, overflow=arith.overflow, tau=taus, beta=betas, perm=perm,
                  r_columns=r_columns, qtb_columns=qtb_columns, steps=steps, n0=n0,
                  threshold=threshold, initial_norms=initial_norms)


# PACKETS

def _header(packet_type):
    return (packet_type << 120) | (SIGNATURE << 96)


def _pack_words(words, per_beat=4, width=32):
    beats = []
    for first in range(0, len(words), per_beat):
        data = 0
        for e, word in enumerate(words[first:first + per_beat]):
            data |= (word & ((1 << width) - 1)) << (width * e)
        beats.append(data)
    return beats


def _unpack_words(beats, count, per_beat=4, width=32):
    mask = (1 << width) - 1
    words = []
    for b, data in enumerate(beats):
        for e in range(per_beat):
            word = (data >> (width * e)) & mask
            if b * per_beat + e < count:
                words.append(word)
            elif word:
                raise ValueError('non-zero padding word in beat %d' % b)
    return words


def config_beat(m, n, nrhs, rho):
    return _header(TYPE_CONFIG) | (nrhs << 48) | (n << 40) | (m << 32) | (rho & WORD)


def problem_beats(problem, padding=POS_ZERO):
    """The problem packet. Words past column n-1 in the last beat of a row carry padding."""
    beats = [(_header(TYPE_PROBLEM), False)]
    per_row = _ceil_div(problem.n, 4)
    for i, row in enumerate(problem.a):
        for b in range(per_row):
            words = [row[c] if c < problem.n else padding for c in range(4 * b, 4 * b + 4)]
            beats.append((_pack_words(words)[0], False))
    beats[-1] = (beats[-1][0], True)
    return beats


class DroppedFlag:
    """Header bit 9 through a run, with its events in the order in which they reach the engine.

    Ingress beats are taken in the order sent, and none while a problem is held, so an error
    shown before a problem's last data beat is reported before that problem's header forms.
    """

    def __init__(self):
        self.value = False

    def error(self):
        self.value = True

    def reset(self):
        self.value = False

    def header(self):
        value = self.value
        self.value = False
        return value


def result_beat_count(rank, m, n, nrhs):
    p = n - nrhs
    return (1 + _ceil_div(rank, 4) + _ceil_div(p, 16) + p * _ceil_div(rank, 4)
            + nrhs * _ceil_div(m, 4))


def result_beats(result, problem, lanes, sequence, dropped=False):
    header = (_header(TYPE_RESULT) | ((sequence & 0xFFFF) << 56) | (problem.nrhs << 48)
              | (problem.n << 40) | (problem.m << 32) | (lanes << 16)
              | (int(dropped) << 9) | (int(result.overflow) << 8) | result.rank)
    data = [header]
    data += _pack_words(result.tau)
    data += _pack_words(result.perm, per_beat=16, width=8)
    for column in result.r_columns:
        data += _pack_words(column)
    for column in result.qtb_columns:
        data += _pack_words(column)
    return [(word, index == len(data) - 1) for index, word in enumerate(data)]


def decode_result(beats):
    """Splits a result packet into its fields, and rejects any packet that breaks its format."""
    data = [beat[0] if isinstance(beat, tuple) else beat for beat in beats]
    lasts = [beat[1] for beat in beats if isinstance(beat, tuple)]
    if not data:
        raise ValueError('empty packet')
    header = data[0]
    if header >> 120 != TYPE_RESULT:
        raise ValueError('type 0x%02x is not a result' % (header >> 120))
    if (header >> 96) & 0xFFFFFF != SIGNATURE:
        raise ValueError('bad signature 0x%06x' % ((header >> 96) & 0xFFFFFF))
    if header & RESULT_RESERVED:
        raise ValueError('reserved header bits set')

    rank = header & 0xFF
    m = (header >> 32) & 0xFF
    n = (header >> 40) & 0xFF
    nrhs = (header >> 48) & 0xFF
    p = n - nrhs
    if check_config(m, n, nrhs, POS_ZERO) or rank > min(m, p):
        raise ValueError('header fields out of range: m %d n %d nrhs %d rank %d'
                         % (m, n, nrhs, rank))
    expected = result_beat_count(rank, m, n, nrhs)
    if len(data) != expected:
        raise ValueError('packet has %d beats, expected %d' % (len(data), expected))
    if lasts and lasts != [False] * (expected - 1) + [True]:
        raise ValueError('tlast is not on the last beat alone')

    position = 1

    def take(count, per_beat=4, width=32):
        nonlocal position
        length = _ceil_div(count, per_beat)
        words = _unpack_words(data[position:position + length], count, per_beat, width)
        position += length
        return words

    tau = take(rank)
    perm = take(p, per_beat=16, width=8)
    r_columns = [take(rank) for _ in range(p)]
    qtb_columns = [take(m) for _ in range(nrhs)]
    if sorted(perm) != list(range(p)):
        raise ValueError('permutation %s is not one of 0 to %d' % (perm, p - 1))
    return {
        'rank': rank,
        'overflow': bool((header >> 8) & 1),
        'dropped': bool((header >> 9) & 1),
        'lanes': (header >> 16) & 0xFF,
        'm': m,
        'n': n,
        'nrhs': nrhs,
        'sequence': (header >> 56) & 0xFFFF,
        'tau': tau,
        'perm': perm,
        'r_columns': r_columns,
        'qtb_columns': qtb_columns,
    }
