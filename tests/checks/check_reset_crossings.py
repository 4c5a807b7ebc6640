#!/usr/bin/env python3
# Reset-domain crossing check tests

import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, 'scripts', 'reset_crossings.py')
CASES = os.path.join(ROOT, 'tests', 'cases', 'reset_crossings')
CELLS = os.path.join(ROOT, 'blocks', 'router', 'tb', 'kit_cells.sv')
OUT = os.path.join(ROOT, 'build', 'checks', 'reset_crossings')
PYTHON = os.environ.get('PYTHON_EXE') or sys.executable
TIME_LIMIT = 600

SECTIONS = [
    '## resets',
    '## rule A: resets that do not assert on a clock edge',
    '## rule B: registers reached by a reset that does not clear them',
    '## not judged',
]
LINE_FORMS = {
    '## resets': re.compile(r'(\S+) clock (\S+) asserted (\S+) stages (\d+) clears (\d+)'),
    SECTIONS[1]: re.compile(r'(\S+): (.+)'),
    SECTIONS[2]: re.compile(r'(\S+) \(resets (.+)\) reached by (\S+) through (\S+)'),
    '## not judged': re.compile(
        r'data registers (\d+), clock crossings (\d+), blackbox inputs (\d+), synchronisers (\d+)'),
}
COUNT_NAMES = ['data registers', 'clock crossings', 'blackbox inputs', 'synchronisers']
VERDICT = re.compile(r'RESET CROSSINGS (?:PASS|FAIL: (\d+) rule A, (\d+) rule B)')
PASS_LINE = 'RESET CROSSINGS PASS'


# Resets line of a three-stage synchroniser
def synchroniser(source, clock, clears=1):
    return rf'{source} clock {clock} asserted 0 stages 3 clears {clears}'


# Cases: source, top, options and what the report must hold. Names are
# checked only where each register output has exactly one net name after
# flattening; the kit cells' pins give every net of the clean case aliases.
RTL_SYNCHRONISERS = ['*sync*']
CASE_TABLE = [
    # Router's reset scheme with test bypass tied off: three clear-free kit stages, open qualifies both reads across
    dict(name='clean_two_domains', source='two_domains.sv', top='two_domains', cells=True,
         ties=['test_mode=0'], synchronisers=['*sync_ff*'], status=0,
         resets=[r'\S+ clock \S+ asserted 0 stages 3 clears 1'] * 2,
         counts={'data registers': 0, 'clock crossings': 0}),
    # Same design with test_mode left free: the port reaches both clears and keeps both qualifiers open
    dict(name='clean_untied', source='two_domains.sv', top='two_domains', cells=True,
         synchronisers=['*sync_ff*'], status=1, rule_a_at_least=1, rule_a_lines=[r'test_mode: .+']),
    # Clear straight from input port arst_n beside a proper domain: only the port is a rule A source
    dict(name='port_clear', source='port_clear.sv', top='port_clear', synchronisers=RTL_SYNCHRONISERS,
         status=1, rule_a=1, rule_b=0, rule_a_lines=[r'arst_n: .+'],
         resets=[synchroniser('a_sync3', 'clk'), r'arst_n clock \S+ asserted 0 stages \d+ clears 1']),
    # Classic synchroniser whose kit stages the pin clears: the port and the cleared last stage both fail rule A
    dict(name='async_stages', source='async_stages.sv', top='async_stages', cells=True,
         synchronisers=['*sync_ff*'], status=1, rule_a=2, rule_b=0, rule_a_lines=[r'rst_n: .+'],
         resets=[r'rst_n clock \S+ asserted 0 stages \d+ clears 2', r'\S+ clock \S+ asserted 0 stages \d+ clears 1']),
    # Reset synchronised in clk_a clears a register of clk_b: a source in another domain than a cleared register
    dict(name='cross_clock_reset', source='cross_clock_reset.sv', top='cross_clock_reset',
         synchronisers=RTL_SYNCHRONISERS, status=1, rule_a=1, rule_b=0, rule_a_lines=[r'a_sync3: .+'],
         resets=[synchroniser('a_sync3', 'clk_a', clears=2)]),
    # Domain 2 reads a_q through a_open = a_sync2 & a_sync3, which is 0 while a_sync3 asserts
    dict(name='qualified_read', source='read_across.sv', top='read_across', synchronisers=RTL_SYNCHRONISERS,
         status=0, resets=[synchroniser('a_sync3', 'clk'), synchroniser('b_sync3', 'clk')],
         counts={'data registers': 0, 'clock crossings': 0}),
    # Same read with the qualifier taken out by parameter: b_q's data pin sees a_q of C(a_sync3)
    dict(name='unqualified_read', source='read_across.sv', top='read_across', params=['QUALIFIED=0'],
         synchronisers=RTL_SYNCHRONISERS, status=1, rule_a=0, rule_b=1,
         rule_b_lines=['b_q (resets b_sync3) reached by a_sync3 through a_q'],
         resets=[synchroniser('a_sync3', 'clk'), synchroniser('b_sync3', 'clk')]),
    # Domain 2's b_q reads a_q behind a kit clock gate whose GATE is a_open: GATE is 0, so b_q is not judged
    dict(name='gate_qualified', source='gate_qualified.sv', top='gate_qualified', cells=True,
         ties=['scan_en=0'], synchronisers=RTL_SYNCHRONISERS, status=0,
         resets=[synchroniser('a_sync3', 'clk'), synchroniser('b_sync3', 'clk')],
         counts={'data registers': 0, 'clock crossings': 0}),
    # GATE taken from a_q: both the gated register and the gate, whose own reset is b_sync3, are reached
    dict(name='gate_unqualified', source='gate_unqualified.sv', top='gate_unqualified', cells=True,
         ties=['scan_en=0'], synchronisers=RTL_SYNCHRONISERS, status=1, rule_a=0, rule_b=2,
         rule_b_lines=['b_q (resets b_sync3) reached by a_sync3 through a_q',
                       'u_gate (resets b_sync3) reached by a_sync3 through a_q'],
         resets=[synchroniser('a_sync3', 'clk'), synchroniser('b_sync3', 'clk')]),
    # Gate opened by its own domain's register, clocking a register that the same reset clears and a data register
    dict(name='gate_own_reset', source='gate_own_reset.sv', top='gate_own_reset', cells=True,
         ties=['scan_en=0'], synchronisers=RTL_SYNCHRONISERS, status=0,
         resets=[r'a_sync3 clock clk asserted 0 stages 3 clears 2']),
    # Active-high reset of domain 1 drives a_q's set: asserted 1, so a_open = ~a_sync2 & ~a_sync3 closes
    dict(name='active_high_qualified', source='active_high.sv', top='active_high', synchronisers=RTL_SYNCHRONISERS,
         status=0, resets=[r'a_sync3 clock clk asserted 1 stages 3 clears 1', synchroniser('b_sync3', 'clk')]),
    # Same read with the qualifier taken out by parameter
    dict(name='active_high_unqualified', source='active_high.sv', top='active_high', params=['QUALIFIED=0'],
         synchronisers=RTL_SYNCHRONISERS, status=1, rule_a=0, rule_b=1,
         rule_b_lines=['b_q (resets b_sync3) reached by a_sync3 through a_q'],
         resets=[r'a_sync3 clock clk asserted 1 stages 3 clears 1', synchroniser('b_sync3', 'clk')]),
    # FIFO word without a clear, read by clk_b, written with a_q & a_open: a sink whose data is then constant
    dict(name='fifo_word_qualified', source='fifo_word.sv', top='fifo_word', synchronisers=RTL_SYNCHRONISERS,
         status=0, resets=[synchroniser('a_sync3', 'clk_a'), synchroniser('b_sync3', 'clk_b')],
         counts={'data registers': 0}),
    # Same word written from a_q alone: a sink with no clear of its own
    dict(name='fifo_word_unqualified', source='fifo_word.sv', top='fifo_word', params=['QUALIFIED=0'],
         synchronisers=RTL_SYNCHRONISERS, status=1, rule_a=0, rule_b=1,
         rule_b_lines=['word_q (resets none) reached by a_sync3 through a_q'], counts={'data registers': 0}),
    # local_q has no clear, reads a_q and feeds only a_q in clk_a: a data register, counted and not judged
    dict(name='local_data', source='local_data.sv', top='local_data', synchronisers=RTL_SYNCHRONISERS,
         status=0, resets=[synchroniser('a_sync3', 'clk_a'), synchroniser('b_sync3', 'clk_b')],
         counts={'data registers': 1, 'clock crossings': 0}),
    # b_q of clk_b and domain 2 reads a_q of domain 1 unqualified: a clock crossing, counted and not judged
    dict(name='clock_crossing', source='clock_crossing.sv', top='clock_crossing', synchronisers=RTL_SYNCHRONISERS,
         status=0, resets=[synchroniser('a_sync3', 'clk_a'), synchroniser('b_sync3', 'clk_b')],
         counts={'data registers': 0, 'clock crossings': 1}),
    # Missing semicolon: a Yosys error
    dict(name='syntax_error', source='syntax_error.sv', top='syntax_error', status=2,
         error_text=r'syntax_error\.sv'),
    # Source file that does not exist
    dict(name='missing_source', source='no_such_source.sv', top='no_such_source', status=2,
         error_text=r'no_such_source\.sv'),
    # Combinational logic only: no register found
    dict(name='no_register', source='no_register.sv', top='no_register', status=2, error_text=r'(?i)register'),
]

results = []


def report(name, passed, detail=''):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}", flush=True)


def command(case, folder):
    arguments = [PYTHON, SCRIPT, '--top', case['top'], '--out', folder]
    for value in case.get('params', []):
        arguments += ['--param', value]
    for value in case.get('ties', []):
        arguments += ['--tie', value]
    if case.get('cells'):
        arguments += ['--cells', CELLS]
    for value in case.get('synchronisers', []):
        arguments += ['--synchronisers', value]
    return arguments + [os.path.join(CASES, case['source'])]


# Read a file the check wrote, whatever its bytes
def text(path):
    with open(path, encoding='utf-8', errors='replace') as handle:
        return handle.read()


# Split the report into its sections and list what breaks its format
def read_report(path, top):
    problems = []
    lines = [line for line in text(path).splitlines() if line.strip()]
    if not lines:
        return {}, '', ['empty report']
    if lines[0] != f'# reset crossings: {top}':
        problems.append(f'first line {lines[0]!r}')
    sections = {}
    verdicts = []
    current = None
    for line in lines[1:]:
        if line.startswith('## '):
            if line not in SECTIONS or line in sections:
                problems.append(f'unexpected heading {line!r}')
                current = None
                continue
            current = line
            sections[current] = []
        elif line.startswith('RESET CROSSINGS'):
            verdicts.append(line)
            current = None
        elif current and LINE_FORMS[current].fullmatch(line):
            sections[current].append(line)
        else:
            problems.append(f'unparsed line {line!r}')

    # Check the order and the verdict's place
    if list(sections) != SECTIONS:
        problems.append(f'sections {list(sections)}')
    if len(verdicts) != 1 or lines[-1] != verdicts[0]:
        problems.append(f'verdict lines {verdicts}, last line {lines[-1]!r}')
    elif not VERDICT.fullmatch(verdicts[0]):
        problems.append(f'verdict {verdicts[0]!r}')
    if len(sections.get('## not judged', [])) != 1:
        problems.append(f"not judged lines {sections.get('## not judged')}")
    return sections, (verdicts[0] if len(verdicts) == 1 else ''), problems


# Give each pattern a line of its own and list the patterns left without one
def matched(patterns, lines):
    free = list(lines)
    missing = []
    for pattern in patterns:
        hit = next((line for line in free if re.fullmatch(pattern, line)), None)
        if hit is None:
            missing.append(pattern)
        else:
            free.remove(hit)
    return missing


def judge_report(case, folder, status):
    path = os.path.join(folder, 'reset_crossings.txt')
    if not os.path.isfile(path):
        return ['no reset_crossings.txt']
    sections, verdict, problems = read_report(path, case['top'])
    if problems:
        return problems
    resets = sections[SECTIONS[0]]
    rule_a = sections[SECTIONS[1]]
    rule_b = sections[SECTIONS[2]]
    not_judged = LINE_FORMS['## not judged'].fullmatch(sections['## not judged'][0])
    counts = dict(zip(COUNT_NAMES, map(int, not_judged.groups())))

    # Tie the verdict to the exit code and to the lines listed
    found = VERDICT.fullmatch(verdict)
    if status == 0 and verdict != PASS_LINE:
        problems.append(f'exit 0 with {verdict!r}')
    if status == 1 and not found.group(1):
        problems.append(f'exit 1 with {verdict!r}')
    if found.group(1) and (int(found.group(1)), int(found.group(2))) != (len(rule_a), len(rule_b)):
        problems.append(f'{verdict!r} against {len(rule_a)} rule A and {len(rule_b)} rule B lines')
    if verdict == PASS_LINE and (rule_a or rule_b):
        problems.append('PASS with violation lines')
    for title, listed in ((SECTIONS[1], rule_a), (SECTIONS[2], rule_b)):
        if listed != sorted(listed) or len(set(listed)) != len(listed):
            problems.append(f'{title[3:9]} lines not sorted or repeated')

    # Compare with the case's expectations
    if 'rule_a' in case and len(rule_a) != case['rule_a']:
        problems.append(f"{len(rule_a)} rule A lines, expected {case['rule_a']}")
    if 'rule_b' in case and len(rule_b) != case['rule_b']:
        problems.append(f"{len(rule_b)} rule B lines, expected {case['rule_b']}")
    if len(rule_a) < case.get('rule_a_at_least', 0):
        problems.append(f"{len(rule_a)} rule A lines, expected at least {case['rule_a_at_least']}")
    if case['status'] == 0 and (rule_a or rule_b):
        problems.append(f'violations {rule_a + rule_b}')
    problems += [f'no rule A line {pattern!r}' for pattern in matched(case.get('rule_a_lines', []), rule_a)]
    problems += [f'no rule B line {line!r}' for line in case.get('rule_b_lines', []) if line not in rule_b]
    if 'resets' in case:
        if len(resets) != len(case['resets']):
            problems.append(f"{len(resets)} resets, expected {len(case['resets'])}")
        problems += [f'no resets line {pattern!r}' for pattern in matched(case['resets'], resets)]
    for name, value in case.get('counts', {}).items():
        if counts[name] != value:
            problems.append(f'{name} {counts[name]}, expected {value}')

    # Keep the analysed netlist
    try:
        if 'modules' not in json.loads(text(os.path.join(folder, 'netlist.json'))):
            problems.append('netlist.json has no modules')
    except OSError:
        problems.append('no netlist.json')
    except ValueError:
        problems.append('netlist.json is not JSON')
    return problems


def run_case(case):
    folder = os.path.join(OUT, case['name'])
    shutil.rmtree(folder, ignore_errors=True)
    print(f"check_reset_crossings: running {case['name']}", flush=True)
    try:
        run = subprocess.run(command(case, folder), capture_output=True, text=True, timeout=TIME_LIMIT, cwd=ROOT)
    except subprocess.TimeoutExpired:
        report(case['name'], False, f'no result within {TIME_LIMIT} s')
        return
    output = run.stdout + run.stderr
    with open(os.path.join(OUT, case['name'] + '.log'), 'w', encoding='utf-8') as handle:
        handle.write(output)

    # Judge an input the check must refuse
    problems = []
    if run.returncode != case['status']:
        problems.append(f"exit {run.returncode}, expected {case['status']}")
    if case['status'] == 2:
        report_path = os.path.join(folder, 'reset_crossings.txt')
        written = text(report_path) if os.path.isfile(report_path) else ''
        if PASS_LINE in output or PASS_LINE in written:
            problems.append('PASS line written')
        if 'usage:' in run.stderr:
            problems.append('refused by the argument parser')
        if not re.search(case['error_text'], output):
            problems.append(f"no error naming {case['error_text']!r}")
    elif run.returncode in (0, 1):
        if not run.stdout.strip():
            problems.append('no progress on standard output')
        problems += judge_report(case, folder, run.returncode)
    report(case['name'], not problems, '; '.join(problems))


def main():
    os.makedirs(OUT, exist_ok=True)

    # Fail every case when the check itself is missing
    if not os.path.isfile(SCRIPT):
        for case in CASE_TABLE:
            report(case['name'], False, f'{os.path.relpath(SCRIPT, ROOT)} is missing')
    else:
        for case in CASE_TABLE:
            run_case(case)

    passed = sum(results)
    print(f'check_reset_crossings: {passed} passed, {len(results) - passed} failed', flush=True)
    return 0 if passed == len(results) else 1


if __name__ == '__main__':
    sys.exit(main())
