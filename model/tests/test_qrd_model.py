import math
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from model import fp32, qrd_model  # noqa: E402
from model.qrd_model import Problem, factorize  # noqa: E402

TOLERANCE = 1e-5
F = fp32.from_float


def to_bits(array):
    return np.asarray(array, dtype=np.float32).view(np.uint32).tolist()


def to_floats(words):
    return np.array(words, dtype=np.uint32).reshape(-1).view(np.float32).astype(np.float64)


def random_problem(m, n, nrhs, seed, rho=qrd_model.POS_ZERO):
    rng = np.random.default_rng(seed)
    return Problem(m, n, nrhs, rho, to_bits(rng.standard_normal((m, n))))


def problem_from_columns(columns, nrhs=0, rho=qrd_model.POS_ZERO):
    data = np.array(columns, dtype=np.float32).T
    m, n = data.shape
    return Problem(m, n, nrhs, rho, to_bits(data))


# FLOAT64 REFERENCE

def reflector_product(result, m):
    q = np.eye(m)
    for step in result.steps:
        v = np.zeros(m)
        v[step.k:] = to_floats(step.v)
        tau = to_floats([step.tau])[0]
        q = q @ (np.eye(m) - tau * np.outer(v, v))
    return q


def factorization_errors(problem, result):
    m, p = problem.m, problem.p
    a = to_floats(problem.a).reshape(m, problem.n)
    q = reflector_product(result, m)
    r = np.array([to_floats(column) for column in result.r_columns]).reshape(p, result.rank).T
    scale = max(np.linalg.norm(a[:, :p]), 1e-30)
    errors = {
        'factor': np.linalg.norm(a[:, result.perm] - q[:, :result.rank] @ r) / scale,
        'orthogonal': np.linalg.norm(q.T @ q - np.eye(m)),
        'qtb': 0.0,
    }
    if problem.nrhs:
        qtb = np.array([to_floats(column) for column in result.qtb_columns]).T
        b = a[:, p:]
        errors['qtb'] = np.linalg.norm(q.T @ b - qtb) / max(np.linalg.norm(b), 1e-30)
    return errors


def assert_factorization(problem, result):
    p, rank = problem.p, result.rank
    assert rank == len(result.steps) == len(result.tau) == len(result.beta)
    assert sorted(result.perm) == list(range(p))
    assert len(result.r_columns) == p
    for j, column in enumerate(result.r_columns):
        assert len(column) == rank
        for i, word in enumerate(column):
            if i > j:
                assert word == qrd_model.POS_ZERO
            elif i == j:
                assert word == result.beta[j]
    assert [len(column) for column in result.qtb_columns] == [problem.m] * problem.nrhs
    errors = factorization_errors(problem, result)
    assert max(errors.values()) < TOLERANCE, errors


# FACTORIZATION

@pytest.mark.parametrize('m, n, nrhs, seed', [
    (16, 8, 1, 1),
    (24, 12, 2, 2),
    (64, 32, 1, 3),
    (33, 17, 3, 4),
    (7, 5, 0, 5),
    (3, 6, 1, 6),
    (1, 3, 1, 7),
    (9, 1, 0, 8),
    (12, 4, 3, 9),
])
def test_random_problem_factorizes(m, n, nrhs, seed):
    problem = random_problem(m, n, nrhs, seed)
    result = factorize(problem)
    assert result.rank == min(m, n - nrhs)
    assert not result.overflow
    assert_factorization(problem, result)


def test_factorization_check_catches_corrupt_result():
    problem = random_problem(16, 8, 1, 11)
    result = factorize(problem)
    assert max(factorization_errors(problem, result).values()) < TOLERANCE

    result.r_columns[3][1] ^= 0x00400000
    assert factorization_errors(problem, result)['factor'] > TOLERANCE


def test_pivot_norms_do_not_increase():
    for seed in range(4):
        result = factorize(random_problem(40, 20, 1, seed))
        norms = to_floats([step.pivot_norm for step in result.steps])
        betas = np.abs(to_floats(result.beta))
        assert np.all(norms[1:] <= norms[:-1] * (1 + TOLERANCE))
        assert np.all(betas[1:] <= betas[:-1] * (1 + TOLERANCE))
        assert np.allclose(norms, betas ** 2, rtol=TOLERANCE)


def test_m_less_than_p_fills_tail():
    problem = random_problem(3, 7, 1, 21)
    result = factorize(problem)
    assert result.rank == 3
    assert result.perm[3:] == sorted(set(range(6)) - set(result.perm[:3]))
    assert all(len(column) == 3 for column in result.r_columns)
    assert_factorization(problem, result)


def test_single_column():
    problem = problem_from_columns([[3.0, 4.0, 0.0, 0.0]])
    result = factorize(problem)
    assert result.rank == 1
    assert result.perm == [0]
    assert result.r_columns == [[F(-5.0)]]
    assert result.tau == [F(1.6)]
    assert result.qtb_columns == []


def test_last_row_step_has_zero_tau():
    problem = problem_from_columns([[2.0, 0.0], [1.0, 3.0], [-1.0, 5.0]], nrhs=1)
    result = factorize(problem)
    assert result.rank == 2
    last = result.steps[-1]
    assert last.k == 1
    assert last.tau == qrd_model.POS_ZERO
    assert last.v == [fp32.ONE]
    assert_factorization(problem, result)


def test_nrhs_zero_and_several():
    for nrhs in (0, 4):
        problem = random_problem(20, 10, nrhs, 31)
        result = factorize(problem)
        assert len(result.qtb_columns) == nrhs
        assert_factorization(problem, result)


# RANK

def rank_deficient_problem(m, p, rank, seed, nrhs=1):
    rng = np.random.default_rng(seed)
    left = rng.integers(-4, 5, size=(m, rank))
    right = rng.integers(-4, 5, size=(rank, p))
    data = np.hstack([left @ right, rng.integers(-4, 5, size=(m, nrhs))])
    return Problem(m, p + nrhs, nrhs, F(2.0 ** -10), to_bits(data))


def test_rank_deficient_stops_early():
    problem = rank_deficient_problem(20, 10, 4, 41)
    result = factorize(problem)
    assert result.rank == 4
    assert len(result.perm) == 10
    assert result.perm[4:] == sorted(set(range(10)) - set(result.perm[:4]))
    assert all(len(column) == 4 for column in result.r_columns)


def test_rank_found_at_last_step():
    problem = rank_deficient_problem(10, 4, 3, 42)
    result = factorize(problem)
    assert result.rank == 3 == min(problem.m, problem.p) - 1


def test_zero_matrix_has_rank_zero():
    problem = Problem(6, 4, 1, F(0.01), [[qrd_model.POS_ZERO] * 4 for _ in range(6)])
    result = factorize(problem)
    assert result.rank == 0
    assert result.perm == [0, 1, 2]
    assert result.tau == [] and result.r_columns == [[], [], []]
    assert result.qtb_columns == [[qrd_model.POS_ZERO] * 6]
    assert result.n0 == qrd_model.POS_ZERO


def test_tolerance_above_one_gives_rank_zero():
    problem = random_problem(8, 4, 1, 43, rho=F(1.5))
    result = factorize(problem)
    assert result.rank == 0
    assert result.threshold == fp32.mul(fp32.mul(F(1.5), F(1.5)), result.n0)


def test_zero_column_ends_factorization():
    problem = problem_from_columns([[1.0, 2.0, 0.0], [0.0, 0.0, 0.0], [3.0, 0.0, 1.0]])
    result = factorize(problem)
    assert result.rank == 2
    assert result.perm == [2, 0, 1]


# PIVOT TIES

def test_ties_go_to_lowest_index():
    problem = problem_from_columns([
        [0.0, 0.0, 1.0, 0.0],
        [2.0, 0.0, 0.0, 0.0],
        [0.0, 0.0, 0.0, 1.0],
        [0.0, 2.0, 0.0, 0.0],
    ])
    assert factorize(problem).perm == [1, 3, 0, 2]


def test_equal_diagonal_keeps_order():
    problem = problem_from_columns([[3.0 if i == j else 0.0 for i in range(6)] for j in range(5)])
    assert factorize(problem).perm == [0, 1, 2, 3, 4]


# NORM RECOMPUTE

def near_duplicate_problem(seed):
    rng = np.random.default_rng(seed)
    data = rng.standard_normal((16, 7))
    data[:, 1] *= 8.0
    data[:, 4] = data[:, 1] * (1 + 1e-4 * rng.standard_normal(16))
    data[:, 5] = data[:, 2] * (1 + 1e-4 * rng.standard_normal(16))
    return Problem(16, 7, 1, qrd_model.POS_ZERO, to_bits(data))


def test_recompute_at_first_and_later_step():
    problem = near_duplicate_problem(51)
    result = factorize(problem)
    assert result.steps[0].pivot in (1, 4)
    assert set(result.steps[0].recomputed) == {1, 4} - {result.steps[0].pivot}
    later = [step for step in result.steps[1:] if set(step.recomputed) & {2, 5}]
    assert later and later[0].pivot in (2, 5)
    assert_factorization(problem, result)


def test_recompute_sum_order():
    # Remaining rows 1, 2^-12, 2^-12, 0 from the first summed row. Partial sums 0 and 1
    # give 1 + 2^-24, which rounds to 1, so the norm is exactly 1. Aligning the partial
    # sums on the step row instead pairs the two small squares and gives 1 + 2^-23.
    small = 2.0 ** -12
    tail = [1.0, small, small, 0.0]
    step0 = problem_from_columns([[2.0 ** 14, 0, 0, 0, 0], [2.0 ** 13] + tail])
    step1 = problem_from_columns([
        [2.0 ** 15, 0, 0, 0, 0, 0],
        [0, 2.0 ** 14, 0, 0, 0, 0],
        [0, 2.0 ** 13] + tail,
    ])
    for problem, k, column in ((step0, 0, 1), (step1, 1, 2)):
        result = factorize(problem)
        step = result.steps[k]
        assert step.recomputed == [column]
        assert step.norms[column] == fp32.ONE
        assert result.steps[k + 1].pivot_norm == fp32.ONE

        words = [row[column] for row in problem.a]
        assert qrd_model.sum4(words, words, k + 1, problem.m - 1) == fp32.ONE
        misaligned = [qrd_model.POS_ZERO] * (k + 1) + words[k + 1:]
        assert qrd_model.sum4(misaligned, misaligned, k, problem.m - 1) == 0x3F800001


def test_recompute_uses_reference_norm():
    # Column 2 falls to 1/64 of its reference at step 0 and to 1/13,000 at step 1, so it
    # is recomputed at step 1 although neither single downdate crosses 2^-12. At step 2
    # its norm holds and the new reference keeps it from a second recompute.
    problem = problem_from_columns([
        [2.0 ** 11, 0, 0, 0, 0],
        [0, 2.0 ** 9, 0, 0, 0],
        [2.0 ** 10, 2.0 ** 7, 2.0 ** 3, 0, 2.0 ** 2],
        [0, 0, 0, 2.0 ** 5, 0],
    ])
    result = factorize(problem)
    assert [step.pivot for step in result.steps] == [0, 1, 3, 2]
    assert [step.recomputed for step in result.steps[:3]] == [[], [2], []]
    assert result.steps[1].norms[2] == F(80.0)
    assert result.steps[2].norms[2] == F(80.0)


# OVERFLOW FLAG

def test_overflow_in_initial_norm():
    problem = problem_from_columns([[2.0 ** 70, 1.0], [1.0, 1.0]])
    result = factorize(problem)
    assert result.overflow
    assert result.initial_norms[0] == fp32.POS_INF


def test_overflow_in_threshold():
    problem = random_problem(6, 3, 0, 61, rho=F(2.0 ** 70))
    result = factorize(problem)
    assert result.overflow
    assert result.threshold == fp32.POS_INF
    assert result.rank == 0


def test_overflow_in_update():
    problem = problem_from_columns([[1.0, 1.0], [3e38, 3e38]], nrhs=1)
    result = factorize(problem)
    assert result.initial_norms == [F(2.0)]
    assert result.overflow


def test_right_hand_side_norm_is_not_flagged():
    problem = problem_from_columns([[1.0], [2.0 ** 64]], nrhs=1)
    result = factorize(problem)
    assert not result.overflow
    assert result.qtb_columns == [[F(2.0 ** 64)]]


# INPUT CHECKS

@pytest.mark.parametrize('word', [0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001])
@pytest.mark.parametrize('column', [0, 3])
def test_nonfinite_input_rejected(word, column):
    problem = random_problem(5, 4, 1, 71)
    problem.a[2][column] = word
    assert qrd_model.check_problem(problem) == 'nonfinite'
    with pytest.raises(ValueError):
        factorize(problem)


@pytest.mark.parametrize('m, n, nrhs, rho', [
    (0, 4, 1, 0), (129, 4, 1, 0), (8, 0, 0, 0), (8, 65, 1, 0), (8, 4, 4, 0),
    (8, 4, 1, 0x80000000), (8, 4, 1, 0xBF800000), (8, 4, 1, 0x7F800000),
])
def test_config_out_of_range(m, n, nrhs, rho):
    problem = Problem(m, n, nrhs, rho, [[fp32.ONE] * n for _ in range(m)])
    assert qrd_model.check_problem(problem) == 'config'


def test_valid_problem_accepted():
    problem = Problem(128, 64, 63, F(1e-3), [[fp32.ONE] * 64 for _ in range(128)])
    assert qrd_model.check_problem(problem) is None


def test_subnormal_input_read_as_signed_zero():
    problem = problem_from_columns([[2.0, 0.0], [0.0, 0.0]], nrhs=1)
    problem.a[0][1] = 0x80000001
    problem.a[1][1] = 0x00400000
    assert qrd_model.check_problem(problem) is None
    result = factorize(problem)
    assert result.qtb_columns == [[fp32.NEG_ZERO, fp32.POS_ZERO]]


def test_subnormal_below_pivot_counts_as_zero():
    problem = problem_from_columns([[1.0, 0.0]])
    problem.a[1][0] = 0x00400000
    result = factorize(problem)
    assert result.tau == [fp32.POS_ZERO]
    assert result.beta == [fp32.ONE]


def test_update_applied_when_tau_is_zero():
    # tau * w is -0 for a negative w, so the update adds +0 and turns a -0 element into +0
    problem = problem_from_columns([[2.0, 0.0], [-1.0, 0.0]], nrhs=1)
    problem.a[1][1] = fp32.NEG_ZERO
    result = factorize(problem)
    assert result.tau == [fp32.POS_ZERO]
    assert result.qtb_columns == [[F(-1.0), fp32.POS_ZERO]]


# PACKETS

def expected_beats(rank, m, n, nrhs):
    p = n - nrhs
    return (1 + math.ceil(rank / 4) + math.ceil(p / 16) + p * math.ceil(rank / 4)
            + nrhs * math.ceil(m / 4))


def test_config_beat_fields():
    beat = qrd_model.config_beat(128, 64, 3, F(0.5))
    assert beat >> 120 == qrd_model.TYPE_CONFIG
    assert (beat >> 96) & 0xFFFFFF == qrd_model.SIGNATURE
    assert (beat >> 56) & ((1 << 40) - 1) == 0
    assert (beat >> 48) & 0xFF == 3
    assert (beat >> 40) & 0xFF == 64
    assert (beat >> 32) & 0xFF == 128
    assert beat & 0xFFFFFFFF == 0x3F000000


@pytest.mark.parametrize('m, n', [(5, 7), (3, 8), (2, 1), (4, 13)])
def test_problem_beats_layout(m, n):
    problem = random_problem(m, n, 0, 81)
    beats = qrd_model.problem_beats(problem, padding=0xDEADBEEF)
    per_row = math.ceil(n / 4)
    assert len(beats) == 1 + m * per_row
    assert [last for _, last in beats] == [False] * (len(beats) - 1) + [True]
    header = beats[0][0]
    assert header == (qrd_model.TYPE_PROBLEM << 120) | (qrd_model.SIGNATURE << 96)
    for i in range(m):
        for j in range(4 * per_row):
            data = beats[1 + i * per_row + j // 4][0]
            word = (data >> (32 * (j % 4))) & 0xFFFFFFFF
            assert word == (problem.a[i][j] if j < n else 0xDEADBEEF)


@pytest.mark.parametrize('m, n, nrhs, seed', [
    (64, 32, 1, 91), (3, 7, 1, 92), (9, 1, 0, 93), (20, 18, 2, 94), (5, 20, 0, 95),
])
def test_result_packet_round_trip(m, n, nrhs, seed):
    problem = random_problem(m, n, nrhs, seed)
    result = factorize(problem)
    beats = qrd_model.result_beats(result, problem, 8, 70000 + seed)
    assert len(beats) == expected_beats(result.rank, m, n, nrhs)
    decoded = qrd_model.decode_result(beats)
    assert decoded == {
        'rank': result.rank, 'overflow': False, 'dropped': False, 'lanes': 8, 'm': m, 'n': n,
        'nrhs': nrhs,
        'sequence': (70000 + seed) % 65536, 'tau': result.tau, 'perm': result.perm,
        'r_columns': result.r_columns, 'qtb_columns': result.qtb_columns,
    }


def test_result_packet_rank_zero():
    problem = Problem(6, 4, 1, F(0.01), [[qrd_model.POS_ZERO] * 4 for _ in range(6)])
    result = factorize(problem)
    beats = qrd_model.result_beats(result, problem, 4, 1)
    assert len(beats) == 1 + 1 + 2 == expected_beats(0, 6, 4, 1)
    decoded = qrd_model.decode_result(beats)
    assert decoded['rank'] == 0 and decoded['lanes'] == 4 and decoded['perm'] == [0, 1, 2]


def test_result_beat_count_throughput_case():
    assert qrd_model.result_beat_count(31, 64, 32, 1) == 275 == expected_beats(31, 64, 32, 1)
    assert qrd_model.result_beat_count(63, 128, 64, 1) == 1 + 16 + 4 + 63 * 16 + 32


def test_result_overflow_bit():
    problem = problem_from_columns([[2.0 ** 70, 1.0], [1.0, 1.0]])
    result = factorize(problem)
    header = qrd_model.result_beats(result, problem, 8, 0)[0][0]
    assert (header >> 8) & 1 == 1
    assert qrd_model.decode_result([(header, False)] + qrd_model.result_beats(
        result, problem, 8, 0)[1:])['overflow']


def test_result_dropped_bit():
    problem = random_problem(6, 4, 1, 97)
    result = factorize(problem)
    clear = qrd_model.result_beats(result, problem, 8, 0)
    flagged = qrd_model.result_beats(result, problem, 8, 0, dropped=True)
    assert flagged[0][0] == clear[0][0] | (1 << 9)
    assert flagged[1:] == clear[1:]
    assert qrd_model.decode_result(flagged)['dropped']
    assert not qrd_model.decode_result(clear)['dropped']


def test_dropped_flag_events():
    flag = qrd_model.DroppedFlag()
    assert not flag.header()

    # several errors give one flag, and the next header is clear
    flag.error()
    flag.error()
    assert flag.header()
    assert not flag.header()

    # a reset clears the flag, and an error after it sets it again
    flag.error()
    flag.reset()
    assert not flag.header()
    flag.error()
    flag.reset()
    flag.error()
    assert flag.header()


def corrupt(beats, index, data=None, last=None):
    beats = list(beats)
    old_data, old_last = beats[index]
    beats[index] = (old_data if data is None else data(old_data),
                    old_last if last is None else last)
    return beats


@pytest.mark.parametrize('change', [
    lambda beats: corrupt(beats, 0, data=lambda d: d ^ (1 << 100)),
    lambda beats: corrupt(beats, 0, data=lambda d: d ^ (1 << 127)),
    lambda beats: corrupt(beats, 0, data=lambda d: d | (1 << 12)),
    lambda beats: corrupt(beats, 0, data=lambda d: d | (1 << 10)),
    lambda beats: corrupt(beats, 1, data=lambda d: d | (0xFF << 96)),
    lambda beats: corrupt(beats, -1, last=False),
    lambda beats: corrupt(beats, 1, last=True),
    lambda beats: beats[:-1],
    lambda beats: beats + [(0, True)],
    lambda beats: corrupt(beats, 2, data=lambda d: d ^ 0x03),
])
def test_decode_rejects_bad_packet(change):
    problem = random_problem(6, 4, 1, 96)
    result = factorize(problem)
    assert result.rank == 3
    beats = qrd_model.result_beats(result, problem, 8, 0)
    qrd_model.decode_result(beats)
    with pytest.raises(ValueError):
        qrd_model.decode_result(change(beats))
