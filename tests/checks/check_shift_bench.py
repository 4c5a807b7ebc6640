#!/usr/bin/env python3
# Shift testbench generator checks

import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, 'tests', 'cases', 'checks')
OUT = os.path.join(ROOT, 'build', 'checks', 'shift_bench')
BENCH = os.path.join(ROOT, 'scripts', 'shift_bench.py')
LIBERTY = os.path.join(os.environ.get('FLOW_HOME', ''),
                       'platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib')
NETLIST = os.path.join(CASES, 'shift_models.v')
SCANDEF = os.path.join(CASES, 'shift_models.scandef')

results = []


def report(name, passed, detail=''):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}", flush=True)


def edited(source, name, edits):
    with open(source, encoding='utf-8') as handle:
        text = handle.read()
    for old, new in edits:
        if text.count(old) != 1:
            raise RuntimeError(f"edit '{old}' matches {text.count(old)} times in {source}")
        text = text.replace(old, new)
    path = os.path.join(OUT, name)
    with open(path, 'w', encoding='utf-8') as handle:
        handle.write(text)
    return path


def renamed(source, name, names):
    with open(source, encoding='utf-8') as handle:
        text = handle.read()
    for old, new in names.items():
        text, count = re.subn(r'\b' + re.escape(old) + r'\b', new, text)
        if count == 0:
            raise RuntimeError(f"'{old}' is not in {source}")
    path = os.path.join(OUT, name)
    with open(path, 'w', encoding='utf-8') as handle:
        handle.write(text)
    return path


PORTS = {'scan_in': 'scan_in', 'scan_out': 'scan_out', 'scan_en': 'scan_en',
         'test_mode': 'test_mode', 'test_clk': 'test_clk'}


def bench(name, netlist=NETLIST, scandef=SCANDEF, max_length=4, extra=(), ports=PORTS):
    command = [sys.executable, BENCH, '--scandef', scandef, '--netlist', netlist,
               '--top', 'shift_models', '--scan-in', ports['scan_in'], '--scan-out', ports['scan_out'],
               '--scan-enable', ports['scan_en'], '--test-mode', ports['test_mode'],
               '--test-clock', ports['test_clk'], '--max-length', str(max_length), '--liberty', LIBERTY,
               '--out', os.path.join(OUT, name), '--run'] + list(extra)
    print(f'check_shift_bench: running {name}', flush=True)
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    output = result.stdout + result.stderr
    with open(os.path.join(OUT, name + '.log'), 'w', encoding='utf-8') as handle:
        handle.write(output)
    verdicts = re.findall(r'^SHIFT (PASS|FAIL.*)$', output, re.M)
    return result.returncode, (verdicts[-1] if verdicts else ''), output


def lengths(output):
    found = {}
    for chain, cycles in re.findall(r'^shift_tb: (chain\d+) \(.*\): (-?\d+) shift cycles', output, re.M):
        found[chain] = int(cycles)
    return found


def expect_pass(name, want_lengths=None, want_text=(), **options):
    status, verdict, output = bench(name, **options)
    problems = []
    if status != 0 or verdict != 'PASS':
        problems.append(f'exit {status}, verdict {verdict or "missing"}')
    if want_lengths and lengths(output) != want_lengths:
        problems.append(f'lengths {lengths(output)}')
    problems += [f"no line '{text}'" for text in want_text if text not in output]
    report(name, not problems, '; '.join(problems))


def expect_fail(name, pattern, **options):
    status, verdict, output = bench(name, **options)
    problems = []
    if status == 0:
        problems.append('exit status 0')
    if not verdict.startswith('FAIL'):
        problems.append(f'verdict {verdict or "missing"}')
    if not re.search(pattern, output, re.M):
        problems.append(f"no match for '{pattern}'")
    report(name, not problems, '; '.join(problems) if problems else verdict)


def main():
    os.makedirs(OUT, exist_ok=True)
    four_chains = {'chain0': 4, 'chain1': 3, 'chain2': 3, 'chain3': 4}

    # Prove the models on the four chain shapes
    expect_pass('models', four_chains)

    # Read the same netlist as OpenROAD writes it
    rewritten = os.path.join(OUT, 'shift_models_openroad.v')
    subprocess.run(['openroad', '-exit', os.path.join(CASES, 'rewrite_netlist.tcl')],
                   env=dict(os.environ, CASE_NETLIST=NETLIST, CASE_TOP='shift_models', CASE_OUT=rewritten),
                   capture_output=True, timeout=300)
    if os.path.exists(rewritten):
        expect_pass('openroad_netlist', four_chains, netlist=rewritten)
    else:
        report('openroad_netlist', False, 'OpenROAD wrote no netlist')

    # Rename every port of the test interface
    names = {'scan_in': 'si', 'scan_out': 'so', 'scan_en': 'shift', 'test_mode': 'tm', 'test_clk': 'tck'}
    expect_pass('renamed_ports', four_chains, netlist=renamed(NETLIST, 'renamed.v', names),
                scandef=renamed(SCANDEF, 'renamed.scandef', {'scan_in': 'si', 'scan_out': 'so'}),
                ports=names)

    # Swap one link between two chains of the same length
    swapped = edited(NETLIST, 'swapped.v', [
        ('.D(b1_q),\n    .SCD(b1_q),', '.D(b1_q),\n    .SCD(g2_q),'),
        ('.D(g1_q),\n    .SCD(g2_q),', '.D(g1_q),\n    .SCD(b1_q),')])
    expect_fail('swapped_link', r'error: chain\d: \w+ at position \d holds', netlist=swapped)

    # Drop the latch of the rising to falling link, which shows f1 captures on the falling edge
    no_latch = edited(NETLIST, 'no_latch.v', [('.SCD(lockup1_q)', '.SCD(r1_q)')])
    expect_fail('missing_latch', r'chain1: shifts in 2 cycles but the SCANDEF lists 3', netlist=no_latch)

    # Use a latch model with blocking update, which loses the old value
    expect_fail('blocking_latch_model', r'chain1: shifts in 2 cycles but the SCANDEF lists 3',
                extra=['--model', os.path.join(CASES, 'blocking_latch.v')])

    # Let functional inputs reach a scan cell in test mode
    ungated = edited(NETLIST, 'ungated_reset.v', [
        ('.D(d_f1),\n    .SCD(lockup1_q),\n    .SCE(scan_en),\n    .RESET_B(rst_q),',
         '.D(d_f1),\n    .SCD(lockup1_q),\n    .SCE(scan_en),\n    .RESET_B(rst_n),')])
    expect_fail('ungated_reset', r'error: chain1: f1 at position 1 holds', netlist=ungated)
    expect_pass('ungated_reset_held', netlist=ungated,
                want_text=['rst_n held at 1: reset is checked elsewhere'],
                extra=['--hold', 'rst_n=1:reset is checked elsewhere'])
    no_test_enable = edited(NETLIST, 'no_test_enable.v', [('.SCE(test_mode),', '.SCE(en),')])
    expect_fail('gate_without_test_enable', r'error: chain3: ', netlist=no_test_enable)

    # Disagree with the SCANDEF
    short_scandef = edited(SCANDEF, 'short.scandef', [('g2 ( IN SCD ) ( OUT Q )\n    ', '')])
    expect_fail('scandef_count', r'chain3: shifts in 4 cycles but the SCANDEF lists 3', scandef=short_scandef)
    crossed = edited(SCANDEF, 'crossed.scandef', [
        ('+ STOP PIN scan_out[0] ;', '+ STOP PIN first ;'),
        ('+ STOP PIN scan_out[1] ;', '+ STOP PIN scan_out[0] ;'),
        ('+ STOP PIN first ;', '+ STOP PIN scan_out[1] ;')])
    expect_fail('crossed_ports', r'pairs with scan_out', scandef=crossed)
    unjoined = edited(SCANDEF, 'unjoined.scandef', [('+ START f3 Q', '+ START r5 Q')])
    expect_fail('unjoined_pieces', r'do not join', scandef=unjoined)
    not_scan = edited(SCANDEF, 'not_scan.scandef', [('r1 ( IN SCD ) ( OUT Q )', 'u_tie_0 ( IN SCD ) ( OUT Q )')])
    expect_fail('not_a_scan_cell', r'not a scan cell', scandef=not_scan)

    # Limit and balance, with and without exceptions
    expect_fail('over_limit', r'chain0: 4 scan cells, over the limit of 3', max_length=3)
    expect_pass('over_limit_excepted', max_length=3,
                want_text=['chain0 is excepted from the limit and balance: segment of four',
                           'chain3 is excepted from the limit and balance: gating group of four'],
                extra=['--exception', 'chain0=segment of four', '--exception', 'chain3=gating group of four'])
    short_netlist = edited(NETLIST, 'short_chain.v', [
        ('.D(r3_q),\n    .SCD(r3_q),', '.D(r3_q),\n    .SCD(f3_q),')])
    short_chain = edited(SCANDEF, 'short_chain.scandef', [
        ('+ STOP r3 SCD ;', '+ STOP u_core.status_q\\[0\\]$_DFF_PN0_ SCD ;'),
        ('+ FLOATING r3 ( IN SCD ) ( OUT Q ) u_core', '+ FLOATING u_core')])
    expect_fail('unbalanced', r'lengths differ by 2, more than one: chain0=4 chain2=2 chain3=4',
                netlist=short_netlist, scandef=short_chain)
    expect_pass('unbalanced_excepted', {'chain0': 4, 'chain1': 3, 'chain2': 2, 'chain3': 4},
                netlist=short_netlist, scandef=short_chain,
                extra=['--exception', 'chain2=segment forces two'])

    passed = sum(results)
    print(f'check_shift_bench: {passed} passed, {len(results) - passed} failed', flush=True)
    return 0 if passed == len(results) else 1


if __name__ == '__main__':
    sys.exit(main())
