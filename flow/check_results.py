#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def pending_keys(path):
    keys = set()
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith('#'):
            keys.add(line.split()[0])
    return keys


def read_results(path):
    results = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or fields[0] != 'RESULT':
            raise SystemExit('unparsed line in %s: %r' % (path, line))
        results[fields[1]] = float(fields[2])
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--results', required=True)
    parser.add_argument('--check-setup', required=True)
    parser.add_argument('--log', required=True)
    parser.add_argument('--drc', required=True)
    parser.add_argument('--pending', required=True)
    args = parser.parse_args()

    results = read_results(args.results)
    expected = ['setup_slack_slow', 'hold_slack_slow', 'setup_slack_fast', 'hold_slack_fast',
                'unplaced_instances', 'macros_outside_die', 'placement_check_failed',
                'grid_VDD_failed', 'grid_VSS_failed', 'unconnected_supply_pins', 'unrouted_nets',
                'unbounded_endpoints']
    missing = [name for name in expected if name not in results]
    if missing:
        raise SystemExit('results lack %s' % ', '.join(missing))

    # FINDINGS
    setup_text = pathlib.Path(args.check_setup).read_text()
    listed_unconstrained = sum(int(count) for count in re.findall(r'There (?:are|is) (\d+) unconstrained', setup_text))
    unconstrained = int(results['unbounded_endpoints'])
    other_setup = [line for line in setup_text.splitlines()
                   if line.startswith('Warning') and 'unconstrained' not in line]
    log_text = pathlib.Path(args.log).read_text()
    unmatched = [line for line in log_text.splitlines()
                 if re.search(r'not found|matched no|no objects? match', line, re.IGNORECASE)]
    drc_text = pathlib.Path(args.drc).read_text()
    violations = len(re.findall(r'violation type', drc_text, re.IGNORECASE))
    if drc_text.strip() and not violations:
        raise SystemExit('unparsed router DRC report %s' % args.drc)

    checks = [
        ('flow-setup', 'setup slack %.2f ps slow, %.2f ps fast' % (results['setup_slack_slow'], results['setup_slack_fast']),
         min(results['setup_slack_slow'], results['setup_slack_fast']) >= 0),
        ('flow-hold', 'hold slack %.2f ps slow, %.2f ps fast' % (results['hold_slack_slow'], results['hold_slack_fast']),
         min(results['hold_slack_slow'], results['hold_slack_fast']) >= 0),
        ('flow-unconstrained', '%d unconstrained endpoints (%d listed, the rest bounded by a maximum delay)' % (
            unconstrained, listed_unconstrained), unconstrained == 0),
        ('flow-timing-setup', '%d other timing setup warnings' % len(other_setup), not other_setup),
        ('flow-constraints', '%d constraints that match nothing' % len(unmatched), not unmatched),
        ('flow-macros', '%d macros outside the die, placement check %s' % (
            results['macros_outside_die'], 'failed' if results['placement_check_failed'] else 'clean'),
         results['macros_outside_die'] == 0 and results['placement_check_failed'] == 0 and results['unplaced_instances'] == 0),
        ('flow-supply', '%d unconnected supply pins, grid check %s' % (
            results['unconnected_supply_pins'],
            'failed' if results['grid_VDD_failed'] or results['grid_VSS_failed'] else 'clean'),
         results['unconnected_supply_pins'] == 0 and not results['grid_VDD_failed'] and not results['grid_VSS_failed']),
        ('flow-unrouted', '%d unrouted nets' % results['unrouted_nets'], results['unrouted_nets'] == 0),
        ('flow-drc', '%d router DRC violations' % violations, violations == 0),
    ]

    # VERDICT
    listed = pending_keys(args.pending)
    passed = failed = 0
    for key, figure, ok in checks:
        if ok:
            state = 'PASS'
        elif key in listed:
            state = 'PENDING'
        else:
            state = 'FAIL'
        print('%-8s %-20s %s' % (state, key, figure))
        for line in (unmatched if key == 'flow-constraints' and not ok else [])[:10]:
            print('         ' + line)
        if state == 'FAIL':
            failed += 1
        else:
            passed += 1
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
