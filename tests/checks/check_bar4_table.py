#!/usr/bin/env python3
# Bar 4 table checks

import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, 'tests', 'cases', 'checks', 'bar4')
OUT = os.path.join(ROOT, 'build', 'checks', 'bar4_table')
SCRIPT = os.path.join(ROOT, 'scripts', 'bar4_table.py')

results = []


def report(name, passed, detail=''):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}", flush=True)


def variant(name, edits):
    """A copy of the run's folder with each edit applied; an edit of None for new text deletes the file"""
    folder = os.path.join(OUT, name)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(CASES, 'run'), folder)
    for path, old, new in edits:
        path = os.path.join(folder, path)
        if new is None:
            os.remove(path)
            continue
        with open(path, encoding='utf-8') as handle:
            text = handle.read()
        if text.count(old) != 1:
            raise ValueError(f"{name}: edit '{old}' matches {text.count(old)} times in {path}")
        with open(path, 'w', encoding='utf-8') as handle:
            handle.write(text.replace(old, new))
    return folder


def table(run, *extra, band=True):
    command = [sys.executable, SCRIPT, '--baseline', os.path.join(CASES, 'baseline'), '--run', run]
    if band:
        command += ['--band', os.path.join(CASES, 'seed2')]
    done = subprocess.run(command + list(extra), capture_output=True, text=True, timeout=60)
    return done.returncode, done.stdout, done.stderr


def expect(name, edits, status, texts, band=True):
    try:
        folder = variant(name, edits)
    except (OSError, ValueError) as error:
        report(name, False, str(error))
        return
    code, output, errors = table(folder, band=band)
    missing = [text for text in texts if text not in output]
    last = output.strip().splitlines()[-1] if output.strip() else errors.strip()[-200:]
    report(name, code == status and not missing,
           f"exit {code} (want {status}), {last}" + (f"; missing {missing}" if missing else ''))


def main():
    os.makedirs(OUT, exist_ok=True)

    # Pass a run within the band
    expect('met', [], 0, ['bar 4: met',
                          'setup WNS ns             fast_1p32V_m40C  1.200     0.005      1.100            info',
                          'hold WNS ns              slow_1p08V_125C  0.050     0.002      0.030            info'])
    folder = os.path.join(OUT, 'met')
    out = os.path.join(OUT, 'met.rst')
    code, output, _ = table(folder, '--out', out)
    with open(out, encoding='utf-8') as handle:
        report('met_out_file', code == 0 and handle.read() == output)

    # Fail the same run with no reruns, since the band is then zero
    expect('met_needs_band', [], 1, ['bar 4: not met: setup failing endpoints slow_1p08V_125C; '
                                     'setup TNS ns slow_1p08V_125C; setup WNS ns slow_1p08V_125C'], band=False)

    # Fail a TNS worse than the band allows
    expect('worse_tns', [
        ('slack_figures.txt', 'setup wns_ns -0.305 tns_ns -0.640', 'setup wns_ns -0.305 tns_ns -0.740'),
        ('slack_figures.txt.func.slow_1p08V_125C.setup', '-0.0350 u_fifo', '-0.1350 u_fifo')],
        1, ['setup TNS ns             slow_1p08V_125C  -0.600    0.050      -0.740           fail',
            'bar 4: not met: setup TNS ns slow_1p08V_125C'])

    # Fail more failing hold endpoints than the band allows
    expect('worse_hold_endpoints', [
        ('slack_figures.txt', 'hold wns_ns -0.015 tns_ns -0.015', 'hold wns_ns -0.015 tns_ns -0.027'),
        ('slack_figures.txt', 'scan_link endpoints 0 tns_ns 0.000\nfunc fast_1p32V_m40C hold_class port endpoints 1',
         'scan_link endpoints 2 tns_ns -0.012\nfunc fast_1p32V_m40C hold_class port endpoints 1'),
        ('slack_figures.txt.func.fast_1p32V_m40C.hold', '/D\n',
         '/D\nscan_link -0.0060 a/Q b/SCD\nscan_link -0.0060 c/Q d/SCD\n')],
        1, ['bar 4: not met: hold failing endpoints fast_1p32V_m40C'])

    # Judge the area at and beyond the limit
    expect('area_at_limit', [('report.json', '"cell_area_um2": 1015.0', '"cell_area_um2": 1020.0')], 0,
           ['1020.0 (+2.00%)  pass', 'bar 4: met'])
    expect('area_over', [('report.json', '"cell_area_um2": 1015.0', '"cell_area_um2": 1020.5')], 1,
           ['1020.5 (+2.05%)  fail', 'bar 4: not met: cell_area_um2'])

    # Stop on a missing report
    expect('missing_report', [('report.json', None, None)], 2, ['bar 4: cannot run:', 'report.json cannot be read'])
    expect('missing_listing', [('slack_figures.txt.func.fast_1p32V_m40C.hold', None, None)], 2,
           ['slack_figures.txt.func.fast_1p32V_m40C.hold cannot be read'])
    expect('missing_drc', [('drc/back.lyrdb', None, None), ('drc/extra1.lyrdb', None, None)], 2,
           ['holds no lyrdb file'])
    code, output, _ = table(os.path.join(OUT, 'met'), '--band', os.path.join(OUT, 'no_such_rerun'))
    report('missing_rerun', code == 2 and 'no_such_rerun is no folder' in output, output.strip())

    # Stop on an unparsed or inconsistent input
    expect('unparsed_line', [('slack_figures.txt', 'func slow_1p08V_125C hold wns_ns 0.030',
                              'func slow_1p08V_125C hold wns 0.030')], 2, ['cannot parse'])
    expect('second_total', [('slack_figures.txt', 'func slow_1p08V_125C hold wns_ns 0.030 tns_ns 0.000\n',
                             'func slow_1p08V_125C hold wns_ns 0.030 tns_ns 0.000\n'
                             'func slow_1p08V_125C hold wns_ns 0.040 tns_ns 0.000\n')], 2, ['a second func hold line'])
    expect('listing_off_total', [('slack_figures.txt', 'tns_ns -0.640', 'tns_ns -0.660')], 2,
           ['adds up to -0.6400 ns'])
    expect('stale_figures', [('report.json', '-0.304962', '-0.294962')], 2, ['run flow/signoff_figures.sh'])
    expect('router_count_off', [('report.json', '"router_violations": 2', '"router_violations": 3')], 2,
           ['holds 2 markers, but report.json counts 3'])
    expect('drc_count_off', [('report.json', '"rule/M2.b", "status": "fail", "text": "1 of',
                              '"rule/M2.b", "status": "fail", "text": "2 of')], 2, ['but its drc check counts'])

    # Name a DRC marker at a new place, with every count the same
    expect('new_drc_marker', [('drc/back.lyrdb', '(100.18,50.15;100.18,50.45)|(99.97,50.45;99.97,50.15)',
                               '(150.18,50.15;150.18,50.45)|(149.97,50.45;149.97,50.15)')],
           1, ['DRC M2.b count           all              1         0          1                pass',
               'DRC M2.b at (150.075, 50.300) um in bar4_block', 'bar 4: not met: DRC new markers'])

    # Match within half a track, and take the next track as another place
    expect('drc_marker_within_half_track', [('drc/back.lyrdb', '(100.18,50.15;100.18,50.45)|(99.97,50.45;99.97,50.15)',
                                             '(100.18,50.29;100.18,50.59)|(99.97,50.59;99.97,50.29)')],
           0, ['bar 4: met'])
    expect('drc_marker_past_half_track', [('drc/back.lyrdb', '(100.18,50.15;100.18,50.45)|(99.97,50.45;99.97,50.15)',
                                           '(100.18,50.33;100.18,50.63)|(99.97,50.63;99.97,50.33)')],
           1, ['DRC M2.b at (100.075, 50.480) um in bar4_block'])
    expect('drc_marker_next_track', [('drc/back.lyrdb', '(100.18,50.15;100.18,50.45)|(99.97,50.45;99.97,50.15)',
                                      '(100.18,50.52;100.18,50.82)|(99.97,50.82;99.97,50.52)')],
           1, ['DRC M2.b at (100.075, 50.670) um in bar4_block'])

    # Let one baseline marker account for one marker of the run only
    second = ("  <item>\n   <tags/>\n   <category>'M2.b'</category>\n   <cell>bar4_block</cell>\n"
              "   <visited>false</visited>\n   <multiplicity>1</multiplicity>\n   <comment/>\n   <image/>\n"
              "   <values>\n    <value>edge-pair: (100.18,50.2;100.18,50.5)|(99.97,50.5;99.97,50.2)</value>\n"
              "   </values>\n  </item>\n </items>")
    expect('drc_two_at_one_place', [
        ('drc/back.lyrdb', ' </items>', second),
        ('report.json', '"drc_violations": 2', '"drc_violations": 3'),
        ('report.json', '"rule/M2.b", "status": "fail", "text": "1 of', '"rule/M2.b", "status": "fail", "text": "2 of')],
        1, ['DRC M2.b at (100.075, 50.350) um in bar4_block', 'bar 4: not met: DRC M2.b count; DRC new markers'])

    # Name a routing marker at a new place
    expect('new_routing_marker', [('routing/violations.txt', 'at 220.400 80.700 um', 'at 20.400 80.700 um')],
           1, ['routing Short/Metal5 at (20.400, 80.700) um', 'bar 4: not met: router new markers'])

    # Fail a run that misses timing where the baseline meets it
    expect('baseline_meets', [
        ('slack_figures.txt', 'func fast_1p32V_m40C setup wns_ns 1.100 tns_ns 0.000',
         'func fast_1p32V_m40C setup wns_ns -0.004 tns_ns -0.004'),
        ('report.json', '1.100250', '-0.004210'),
        ('slack_figures.txt.func.fast_1p32V_m40C.setup', '', '-0.0042 u_port.req_q$_DFF_P_/Q link_out_valid[2]\n')],
        1, ['setup WNS ns             fast_1p32V_m40C  1.200     0.005      -0.004           fail, baseline meets'])

    passed = sum(results)
    print(f'check_bar4_table: {passed} passed, {len(results) - passed} failed', flush=True)
    return 0 if passed == len(results) else 1


if __name__ == '__main__':
    sys.exit(main())
