#!/usr/bin/env python3
# Scan hold change comparison checks

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, 'scripts', 'scan_hold_compare.tcl')
CASES = os.path.join(ROOT, 'tests', 'cases', 'checks')
FIRST = os.path.join(CASES, 'scan_hold_first.tsv')
SECOND = os.path.join(CASES, 'scan_hold_second.tsv')
REORDER = os.path.join(CASES, 'scan_hold_reorder.tcl')

results = []


def report(name, passed, detail=''):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}", flush=True)


def compare(*arguments):
    run = subprocess.run(['tclsh', SCRIPT, *arguments], capture_output=True, text=True, timeout=60)
    return run.returncode, run.stdout, run.stderr


def row(text, label):
    for line in text.splitlines():
        if line.startswith(label + ' '):
            return line[len(label):].split()
    return None


def edited(path, old, new, folder):
    with open(path, encoding='utf-8') as handle:
        text = handle.read()
    if text.count(old) != 1:
        raise ValueError(f"edit '{old}' matches {text.count(old)} times in {path}")
    target = os.path.join(folder, os.path.basename(path))
    with open(target, 'w', encoding='utf-8') as handle:
        handle.write(text.replace(old, new))
    return target


def refused(name, arguments, message):
    status, _, error = compare(*arguments)
    report(name, status == 1 and message in error, f'status {status}, {error.strip()}')


def main():
    # Compare the two views, with changes worked by hand
    status, text, error = compare('-corner', 'fast', FIRST, SECOND, '-margins', '0.05 0.15')
    report('compare_runs', status == 0, error.strip())
    expected = [
        ('compare_all', 'every scan endpoint', ['6', '-0.2000', '-0.2000', '-0.2000', '-0.0500']),
        ('compare_bare', 'flop and latch links, no flow hold buffer',
         ['3', '-0.0800', '-0.0800', '-0.0800', '-0.0100']),
        ('compare_port', 'port links, no flow hold buffer', ['1', '-0.2000', '-0.2000', '-0.2000', '-0.2000']),
        ('compare_held', 'flow hold buffers in both views', ['1', '-0.0500', '-0.0500', '-0.0500', '-0.0500']),
        ('compare_added', 'flow hold buffers in the second view only', ['1', '0.1500', '0.1500', '0.1500', '0.1500']),
        ('compare_kept', "the same, less the data path's change", ['1', '-0.1000', '-0.1000', '-0.1000', '-0.1000']),
        ('compare_near', 'by clock paths: 1 to 2 stages apart', ['2', '-0.0500', '-0.0500', '-0.0500', '-0.0500']),
        ('compare_far', 'by clock paths: 6 stages or more apart', ['1', '-0.1000', '-0.1000', '-0.1000', '-0.1000']),
    ]
    for name, label, values in expected:
        found = row(text, label)
        report(name, found == values, str(found))
    report('compare_margins', row(text, '   0.050') == ['0', '1'] and row(text, '   0.150') == ['2', '0'],
           f"{row(text, '   0.050')} {row(text, '   0.150')}")
    report('compare_worst_first', 'scan_out[0] (port)' in text.split('worst 20 endpoints')[1].splitlines()[2])

    # Take the reorder's own timing as the base
    status, text, error = compare('-corner', 'fast', FIRST, SECOND, '-reorder', REORDER,
                                  '-margins', '0.05 0.15', '-worst', '2')
    report('reorder_runs', status == 0, error.strip())
    report('reorder_all', row(text, 'every scan endpoint') == ['6', '-1.6000', '-1.6000', '-1.6000', '-0.0300'],
           str(row(text, 'every scan endpoint')))
    found = row(text, 'reorder to first view, flop and latch links')
    report('reorder_first', found == ['4', '-0.0200', '-0.0200', '-0.0200', '0.0000'], str(found))
    report('reorder_margins', row(text, '   0.050') == ['0', '0'] and row(text, '   0.150') == ['3', '0'],
           f"{row(text, '   0.050')} {row(text, '   0.150')}")

    # Grow the margin by clock stages, worked by hand: with 0.02 ns a stage
    # the 3-stage and 6-stage links need 0.11 and 0.17 ns and keep 0.03 and
    # 0.07 ns after their change. With 0.06 ns the latch link, 1 and 2
    # stages from the common net, counts 2 and needs 0.17 ns.
    status, text, error = compare('-corner', 'fast', FIRST, SECOND, '-margins', '0.05', '-stages', '0 0.02 0.06')
    report('stages_runs', status == 0, error.strip())
    lines = [line.split() for line in text.splitlines() if line.startswith('   0.050 ')]
    report('stages_margins', lines == [['0.050', '0.000', '0', '1'], ['0.050', '0.020', '2', '0'],
                                       ['0.050', '0.060', '3', '0']], str(lines))

    # Refuse bad inputs
    with tempfile.TemporaryDirectory() as folder:
        refused('refuse_header', ['-corner', 'fast', edited(FIRST, 'clock_apart', 'apart', folder), SECOND],
                'not a scan_hold_change listing')
    with tempfile.TemporaryDirectory() as folder:
        refused('refuse_number', ['-corner', 'fast', FIRST, edited(SECOND, '0.0200', 'x', folder)],
                'is no number')
    with tempfile.TemporaryDirectory() as folder:
        refused('refuse_fields', ['-corner', 'fast', FIRST, edited(SECOND, '\t3/3', '', folder)],
                'has 10 fields')
    with tempfile.TemporaryDirectory() as folder:
        refused('refuse_endpoints', ['-corner', 'fast', FIRST, edited(SECOND, 'escan_lockup_0/D', 'escan_lockup_1/D',
                                                                       folder)], 'hold different endpoints')
    with tempfile.TemporaryDirectory() as folder:
        refused('refuse_reorder_name', ['-corner', 'fast', FIRST, SECOND, '-reorder',
                                        edited(REORDER, 'escan_lockup_0/D', 'escan_lockup_1/D', folder)],
                "is not in the reorder's timing")
    with tempfile.TemporaryDirectory() as folder:
        refused('refuse_reorder_failed', ['-corner', 'fast', FIRST, SECOND, '-reorder',
                                          edited(REORDER, '0 {ends', '1 {ends', folder)],
                'not a finished timing result')
    refused('refuse_reorder_corner', ['-corner', 'typical', FIRST, SECOND, '-reorder', REORDER],
            'no hold timing at a corner named typical')
    refused('refuse_stage_number', ['-corner', 'fast', FIRST, SECOND, '-stages', '0 x'], 'is no number')
    refused('refuse_missing', ['-corner', 'fast', FIRST, os.path.join(CASES, 'no_such.tsv')], 'cannot be read')

    passed = sum(results)
    print(f'check_scan_hold_compare: {passed} passed, {len(results) - passed} failed', flush=True)
    return 0 if passed == len(results) else 1


if __name__ == '__main__':
    sys.exit(main())
