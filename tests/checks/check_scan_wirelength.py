#!/usr/bin/env python3
# Scan wirelength checks

import hashlib
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, 'tests', 'cases', 'checks')
OUT = os.path.join(ROOT, 'build', 'checks', 'scan_wirelength')
MEASURE = os.path.join(ROOT, 'scripts', 'scan_wirelength.py')
DUMP = os.path.join(ROOT, 'tests', 'checks', 'dump_routes.py')
NETS = ['scan_in', 'q1', 'dly_out', 'q2', 'lockup_out', 'share_out', 'scan_out']

# Routed segments of the case, in database units of 1 nm
ROUTES = '''
net scan_in wire Metal3 200 5670 420 5670
net scan_in wire Metal3 420 5670 420 5760
net scan_in wire Metal3 420 5760 7980 5760
net scan_in wire Metal2 7980 5280 7980 5760
net q1 wire Metal2 23940 5530 23940 6240
net q1 wire Metal3 7560 6240 23940 6240
net q1 wire Metal2 7560 6240 7560 9600
net q1 wire Metal2 50820 5620 50820 6240
net q1 wire Metal3 23940 6240 50820 6240
net dly_out wire Metal2 57540 4800 57540 5040
net dly_out wire Metal3 53760 4800 57540 4800
net dly_out wire Metal2 53760 4800 53760 5005
net q2 wire Metal2 62410 9120 62410 9485
net q2 wire Metal2 62410 9120 62580 9120
net q2 wire Metal2 62580 6240 62580 9120
net q2 wire Metal3 62580 6240 72660 6240
net q2 wire Metal2 57120 6240 57120 9600
net q2 wire Metal3 57120 6240 62580 6240
net lockup_out wire Metal2 68670 10560 68670 12960
net lockup_out wire Metal2 68460 12960 68670 12960
net lockup_out wire Metal2 68460 12960 68460 13440
net lockup_out wire Metal3 34020 13440 68460 13440
net lockup_out wire Metal2 34020 12480 34020 13440
net share_out wire Metal3 14910 17280 25410 17280
net share_out wire Metal2 25410 17280 25410 17760
net share_out wire Metal2 10500 12480 10500 17280
net share_out wire Metal3 10500 17280 14910 17280
net scan_out wire Metal3 2100 13440 25620 13440
net scan_out wire Metal3 2100 13230 2100 13440
net scan_out wire Metal3 200 13230 2100 13230
net scan_out wire Metal2 25620 13440 25620 16320
net scan_out wire Metal2 34975 16320 34975 17155
net scan_out wire Metal3 25620 16320 34975 16320
'''

# Figures worked by hand from the segments above, in um
HAND = {
    # scan_in drives only f1/SCD, so the whole net counts
    'f1/SCD': 0.220 + 0.090 + 7.560 + 0.480,
    # q1 splits at (23.94, 6.24): the run east to u_dly/A, then all of dly_out
    'f2/SCD': (26.880 + 0.620) + (0.240 + 3.780 + 0.205),
    # q2 splits at (62.58, 6.24): the run north to u_lockup/D, then all of lockup_out
    'f3/SCD': (2.880 + 0.170 + 0.365) + (2.400 + 0.210 + 0.480 + 34.440 + 0.960),
    # share_out passes u_load3/A at (14.91, 17.28): only the run on to f4/SCD
    'f4/SCD': 4.410 + 4.800,
    # scan_out leaves f4/Q at (25.62, 13.44): the run west to the port
    'scan_out': 23.520 + 0.210 + 1.900,
}
HAND_SCAN_ONLY = (0.240 + 3.780 + 0.205) + (2.400 + 0.210 + 0.480 + 34.440 + 0.960)

results = []


def report(name, passed, detail=''):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}", flush=True)


def openroad_python(script, *arguments):
    result = subprocess.run(['openroad', '-python', '-exit', script] + list(arguments),
                            capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def build_case():
    digest = hashlib.sha256()
    for name in ('wirelength_case.v', 'wirelength_case.tcl'):
        with open(os.path.join(CASES, name), 'rb') as handle:
            digest.update(handle.read())
    version = subprocess.run(['openroad', '-version'], capture_output=True, text=True)
    digest.update(version.stdout.encode())
    folder = os.path.join(OUT, 'case_' + digest.hexdigest()[:16])
    routed = os.path.join(folder, 'wirelength_case.odb')
    if os.path.exists(routed):
        print(f'check_scan_wirelength: routed case is current in {folder}', flush=True)
        return folder
    os.makedirs(folder, exist_ok=True)
    print('check_scan_wirelength: placing and routing the case', flush=True)
    with open(os.path.join(folder, 'route.log'), 'w', encoding='utf-8') as log:
        subprocess.run(['openroad', '-exit', os.path.join(CASES, 'wirelength_case.tcl')],
                       env=dict(os.environ, CASE_OUT=folder), stdout=log, stderr=subprocess.STDOUT,
                       timeout=900)
    return folder


def measure(name, database, *arguments):
    json_path = os.path.join(OUT, name + '.json')
    if os.path.exists(json_path):
        os.remove(json_path)
    status, output = openroad_python(MEASURE, '--db', database, '--json', json_path, '--detail',
                                     '--report', os.path.join(OUT, name + '.rpt'), *arguments)
    with open(os.path.join(OUT, name + '.log'), 'w', encoding='utf-8') as handle:
        handle.write(output)
    verdicts = re.findall(r'^SCAN WIRELENGTH (PASS|FAIL.*)$', output, re.M)
    summary = None
    if os.path.exists(json_path):
        with open(json_path, encoding='utf-8') as handle:
            summary = json.load(handle)
    return status, (verdicts[-1] if verdicts else ''), summary


def compare(summary, hand, scan_only):
    problems = []
    measured = {link['endpoint']: link['routed_um'] for link in summary['links']}
    if sorted(measured) != sorted(hand):
        problems.append(f'links {sorted(measured)}')
    for endpoint, figure in hand.items():
        if abs(measured.get(endpoint, -1) - figure) > 0.0005:
            problems.append(f'{endpoint} {measured.get(endpoint)} um, by hand {figure:.3f} um')
    if abs(summary['routed_um'] - sum(hand.values())) > 0.0005:
        problems.append(f"total {summary['routed_um']} um, by hand {sum(hand.values()):.3f} um")
    if abs(summary['scan_only_um'] - scan_only) > 0.0005:
        problems.append(f"scan-only {summary['scan_only_um']} um, by hand {scan_only:.3f} um")
    return problems


def main():
    os.makedirs(OUT, exist_ok=True)
    folder = build_case()
    routed = os.path.join(folder, 'wirelength_case.odb')
    placed = os.path.join(folder, 'wirelength_case_placed.odb')
    scandef = os.path.join(CASES, 'wirelength_case.scandef')
    if not os.path.exists(routed):
        report('route_case', False, f'no routed database, see {folder}/route.log')
        print(f'check_scan_wirelength: {sum(results)} passed, {len(results) - sum(results)} failed')
        return 1

    # The hand figures hold only for the recorded route
    status, output = openroad_python(DUMP, routed, *NETS)
    found = sorted(line for line in output.splitlines() if re.match(r'net \S+ wire ', line))
    wanted = sorted(line for line in ROUTES.strip().splitlines())
    missing = [line for line in wanted if line not in found]
    extra = [line for line in found if line not in wanted]
    report('route_matches_record', status == 0 and not missing and not extra,
           f'{len(missing)} recorded segments missing, {len(extra)} new' if missing or extra else '')

    # Measure and compare with the hand figures
    status, verdict, summary = measure('case', routed, '--scandef', scandef)
    if summary is None:
        report('hand_figures', False, f'no JSON written, verdict {verdict or "missing"}')
    else:
        problems = compare(summary, HAND, HAND_SCAN_ONLY)
        if status != 0 or verdict != 'PASS':
            problems.append(f'exit {status}, verdict {verdict or "missing"}')
        report('hand_figures', not problems, '; '.join(problems) if problems else
               f"{summary['routed_um']:.3f} um routed, {summary['manhattan_um']:.3f} um Manhattan")

        # Show the comparison itself catches a wrong figure
        wrong = dict(HAND, **{'f2/SCD': HAND['f2/SCD'] - 4.225})
        report('comparison_catches_missed_net', bool(compare(summary, wrong, HAND_SCAN_ONLY)))

    # Fail on a wrong link count and on a database without routing
    status, verdict, _ = measure('wrong_count', routed, '--links', '6', '--scan-in', 'scan_in',
                                 '--scan-out', 'scan_out')
    report('wrong_link_count', status != 0 and verdict.startswith('FAIL: 5 links found, 6 expected'),
           verdict or 'no verdict')
    status, verdict, _ = measure('unrouted', placed, '--scandef', scandef)
    report('unrouted_database', status != 0 and 'has no routed wire' in verdict, verdict or 'no verdict')

    passed = sum(results)
    print(f'check_scan_wirelength: {passed} passed, {len(results) - passed} failed', flush=True)
    return 0 if passed == len(results) else 1


if __name__ == '__main__':
    sys.exit(main())
