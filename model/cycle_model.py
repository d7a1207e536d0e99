#!/usr/bin/env python3
import argparse
import sys

import numpy as np

try:
    from . import qrd_model
except ImportError:
    import qrd_model

# PHASE LENGTHS
DOT_TAIL = 5  # D, per column slot after its last row
SELECT = 31  # S
UPDATE_TAIL = 6  # U, after the last slot
REFLECTOR = 76  # last pivot element to first v element
DIVIDE = 28  # tau, needed at the end of the first D slot
TURNAROUND = 5  # last norm written to first pivot element at the reflector
NORM_DRAIN = 4  # initial-norm chains after the last data beat
NARROW_ROW = 4  # cycles a row when n is 12 or less
READY_RETURN = 1  # last result beat to the next header


def _ceil_div(a, b):
    return -(-a // b)


def _even(length):
    return length + (length & 1)


def _widest_lane(columns, lanes):
    counts = [0] * lanes
    for j in columns:
        counts[j % lanes] += 1
    return max(counts)


def load_cycles(m, n):
    beats = _ceil_div(n, 4)
    if n <= 12:
        return 1 + NARROW_ROW * (m - 1) + beats
    return 1 + m * beats


def unload_cycles(rank, m, n, nrhs):
    return qrd_model.result_beat_count(rank, m, n, nrhs)


def step_cycles(m, k, other_columns, recomputed, lanes, next_step):
    """Cycles of step k: D, S and U, with the reflector or the serial recompute path."""
    width = _widest_lane(other_columns, lanes)
    rows = m - k
    dot = width * (rows + DOT_TAIL)
    tau_wait = max(0, DIVIDE - rows - DOT_TAIL) if width else 0
    update = width * _even(rows) + UPDATE_TAIL if width else 0
    if recomputed:
        recompute = _widest_lane(recomputed, lanes) * (rows + DOT_TAIL)
        pivot = TURNAROUND + rows + REFLECTOR if next_step else 0
        return {'D': dot, 'S': SELECT, 'U': update, 'exposed': tau_wait,
                'serial': recompute + pivot}
    reflector = rows + REFLECTOR if next_step else 0
    return {'D': dot, 'S': SELECT, 'U': update,
            'exposed': tau_wait + max(0, reflector - update), 'serial': 0}


def problem_breakdown(problem, lanes, result=None):
    if result is None:
        result = qrd_model.factorize(problem)
    m, n, nrhs, p = problem.m, problem.n, problem.nrhs, problem.p
    parts = {'load': load_cycles(m, n), 'prologue': NORM_DRAIN + p, 'D': 0, 'S': 0, 'U': 0,
             'exposed': 0, 'serial': 0, 'unload': unload_cycles(result.rank, m, n, nrhs)
             + READY_RETURN}
    if result.rank:
        parts['prologue'] += TURNAROUND + m + REFLECTOR

    remaining = set(range(n))
    for step in result.steps:
        remaining.discard(step.pivot)
        cycles = step_cycles(m, step.k, sorted(remaining), step.recomputed, lanes,
                             step.k + 1 < result.rank)
        for name, value in cycles.items():
            parts[name] += value
    parts['total'] = sum(parts.values())
    return parts


def problem_cycles(problem, lanes, result=None):
    return problem_breakdown(problem, lanes, result)['total']


def random_problem(m, n, nrhs, seed):
    rng = np.random.default_rng(seed)
    data = rng.standard_normal((m, n)).astype(np.float32)
    return qrd_model.Problem(m, n, nrhs, qrd_model.POS_ZERO, data.view(np.uint32).tolist())


def main(argv=None):
    parser = argparse.ArgumentParser(description='Cycles a problem, Gaussian random data.')
    parser.add_argument('--rows', type=int, default=64)
    parser.add_argument('--columns', type=int, default=32)
    parser.add_argument('--nrhs', type=int, default=1)
    parser.add_argument('--seeds', type=int, default=200)
    parser.add_argument('--lanes', type=int, nargs='+', default=[8, 4])
    args = parser.parse_args(argv)

    names = ['load', 'prologue', 'D', 'S', 'U', 'exposed', 'serial', 'unload', 'total']
    table = {lanes: {name: [] for name in names} for lanes in args.lanes}
    serial_steps = 0
    for seed in range(args.seeds):
        problem = random_problem(args.rows, args.columns, args.nrhs, seed)
        result = qrd_model.factorize(problem)
        serial_steps += sum(1 for step in result.steps if step.recomputed)
        for lanes in args.lanes:
            parts = problem_breakdown(problem, lanes, result)
            for name in names:
                table[lanes][name].append(parts[name])

    print('%d x %d, nrhs %d, %d seeds, %d serial steps in all'
          % (args.rows, args.columns, args.nrhs, args.seeds, serial_steps))
    for lanes in args.lanes:
        totals = np.array(table[lanes]['total'])
        print('lanes %d: mean %.0f  median %.0f  p99 %.0f  max %d'
              % (lanes, totals.mean(), np.percentile(totals, 50), np.percentile(totals, 99),
                 totals.max()))
        print('  mean by part: ' + '  '.join('%s %.0f' % (name, np.mean(table[lanes][name]))
                                            for name in names[:-1]))
    return 0


if __name__ == '__main__':
    sys.exit(main())
