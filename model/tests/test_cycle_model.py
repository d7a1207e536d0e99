import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from model import cycle_model, qrd_model  # noqa: E402


def diagonal_problem():
    data = np.zeros((8, 3), dtype=np.float32)
    data[0, 0] = 3.0
    data[1, 1] = 2.0
    data[:, 2] = 1.0
    return qrd_model.Problem(8, 3, 1, qrd_model.POS_ZERO, data.view(np.uint32).tolist())


def test_load_cycles():
    assert cycle_model.load_cycles(64, 32) == 1 + 64 * 8
    assert cycle_model.load_cycles(10, 13) == 1 + 10 * 4
    assert cycle_model.load_cycles(10, 12) == 1 + 9 * 4 + 3
    assert cycle_model.load_cycles(10, 1) == 1 + 9 * 4 + 1


def test_small_problem_by_hand():
    # Pivots 0 then 1, one other column in each step at 8 lanes
    load = 1 + 7 * 4 + 1
    prologue = 4 + 2 + 5 + 8 + 76
    step0 = (8 + 5) + 31 + (8 + 6) + (8 + 76 - 14) + (28 - 13)
    step1 = (7 + 5) + 31 + (8 + 6) + (28 - 12)
    unload = 1 + 1 + 1 + 2 + 2 + 1
    problem = diagonal_problem()
    assert qrd_model.factorize(problem).perm == [0, 1]
    assert cycle_model.problem_cycles(problem, 8) == load + prologue + step0 + step1 + unload


def test_widest_lane_sets_phase_length():
    columns = [1, 2, 3, 9, 17]
    assert cycle_model._widest_lane(columns, 8) == 3
    assert cycle_model._widest_lane(columns, 4) == 3
    assert cycle_model._widest_lane([0, 1, 2, 3], 4) == 1
    step = cycle_model.step_cycles(64, 0, columns, [], 8, True)
    assert step['D'] == 3 * 69
    assert step['U'] == 3 * 64 + 6
    assert step['exposed'] == 0
    odd = cycle_model.step_cycles(64, 1, columns, [], 8, True)
    assert odd['U'] == 3 * 64 + 6


def test_recompute_takes_serial_path():
    columns = np.zeros((5, 2), dtype=np.float32)
    columns[0, 0] = 2.0 ** 14
    columns[:, 1] = [2.0 ** 13, 1.0, 2.0 ** -12, 2.0 ** -12, 0.0]
    problem = qrd_model.Problem(5, 2, 0, qrd_model.POS_ZERO, columns.view(np.uint32).tolist())
    result = qrd_model.factorize(problem)
    assert result.steps[0].recomputed == [1]
    parts = cycle_model.problem_breakdown(problem, 8, result)
    assert parts['serial'] == (5 + 5) + 5 + 5 + 76
    assert parts['exposed'] == 28 - 10


def test_throughput_case_within_goal():
    problem = cycle_model.random_problem(64, 32, 1, 0)
    result = qrd_model.factorize(problem)
    eight = cycle_model.problem_cycles(problem, 8, result)
    four = cycle_model.problem_cycles(problem, 4, result)
    assert 10000 < eight < 15000
    assert eight < four < 22000
