#!/usr/bin/env python3
# SCANDEF and Liberty reader checks

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, 'scripts'))
import liberty_groups  # noqa: E402
import scandef_chains  # noqa: E402

PLATFORM = os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms/ihp-sg13g2')
SCANDEF = os.path.join(ROOT, 'tests', 'cases', 'checks', 'shift_models.scandef')

results = []


def report(name, passed, detail=''):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}", flush=True)


def scandef_error(name, edits, message):
    with open(SCANDEF, encoding='utf-8') as handle:
        text = handle.read()
    for old, new in edits:
        if text.count(old) != 1:
            report(name, False, f"edit '{old}' matches {text.count(old)} times")
            return
        text = text.replace(old, new)
    try:
        scandef_chains.join_pieces(scandef_chains.read_pieces(text))
    except scandef_chains.ScandefError as error:
        report(name, message in str(error), str(error))
        return
    report(name, False, 'no error raised')


def main():
    # Read the model case SCANDEF
    chains = scandef_chains.read_chains(SCANDEF)
    shape = [(c.name, c.scan_in, c.scan_out, len(c), [b[0] for b in c.boundaries]) for c in chains]
    report('scandef_chains', shape == [
        ('chain0', 'scan_in[0]', 'scan_out[0]', 4, ['latch']),
        ('chain1', 'scan_in[1]', 'scan_out[1]', 3, ['latch']),
        ('chain2', 'scan_in[2]', 'scan_out[2]', 3, ['direct']),
        ('chain3', 'scan_in[3]', 'scan_out[3]', 4, [])], str(shape))
    report('scandef_plain_name',
           scandef_chains.plain_name(chains[2].cells[2][0]) == 'u_core.status_q[0]$_DFF_PN0_')

    # Reject malformed files
    scandef_error('scandef_count', [('SCANCHAINS 7 ;', 'SCANCHAINS 6 ;')], 'declares 6 pieces but holds 7')
    scandef_error('scandef_no_end', [('END SCANCHAINS', 'END SCANCHAIN')], 'has no END')
    scandef_error('scandef_piece_name', [('- chain3_0', '- scan3')], "is not chainC_K")
    scandef_error('scandef_piece_gap', [('- chain1_1', '- chain1_2')], 'without gaps')
    scandef_error('scandef_bits', [('r5 ( IN SCD ) ( OUT Q )', 'r5 ( IN SCD ) ( OUT Q ) ( BITS 2 )')],
                  'BITS')
    scandef_error('scandef_twice', [('r5 ( IN SCD )', 'a1 ( IN SCD )')], "'a1' is listed in chain0 and chain3")
    scandef_error('scandef_start', [('+ START PIN scan_in[3]', '+ START r1 Q')], 'does not START at a PIN')
    scandef_error('scandef_no_pins', [('r5 ( IN SCD ) ( OUT Q )', 'r5')], 'has no IN or OUT pin')

    # Find the scan cells and latch data pins of the kit
    cells = liberty_groups.read_cells([os.path.join(PLATFORM, 'lib/sg13g2_stdcell_typ_1p20V_25C.lib')])
    scan = {name: (info.scan_in, info.scan_enable, info.scan_out)
            for name, info in liberty_groups.scan_cells(cells).items()}
    want = {name: ('SCD', 'SCE', 'Q') for name in (
        'sg13g2_sdfrbp_1', 'sg13g2_sdfrbp_2', 'sg13g2_sdfrbpq_1', 'sg13g2_sdfrbpq_2', 'sg13g2_sdfbbp_1')}
    report('liberty_scan_cells', scan == want, str(scan))
    report('liberty_latch_data', cells['sg13g2_dllrq_1'].latch_data == 'D'
           and cells['sg13g2_dlhq_1'].latch_data == 'D' and cells['sg13g2_buf_1'].latch_data is None)
    report('liberty_clock_gate', cells['sg13g2_slgcp_1'].clock_gate and not cells['sg13g2_dllrq_1'].clock_gate)

    # Read a macro file, whose attributes often lack the semicolon
    macro = liberty_groups.read_cells(
        [os.path.join(PLATFORM, 'lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib')])
    info = macro.get('RM_IHPSG13_1P_64x64_c2_bm_bist')
    report('liberty_macro', info is not None and info.outputs == ['A_DOUT'] and 'A_CLK' in info.inputs)
    try:
        liberty_groups.parse('library (x) { cell (y) { area : 1 ; }', 'unclosed.lib')
        report('liberty_unclosed', False, 'no error raised')
    except liberty_groups.LibertyError as error:
        report('liberty_unclosed', 'not closed' in str(error), str(error))

    passed = sum(results)
    print(f'check_readers: {passed} passed, {len(results) - passed} failed', flush=True)
    return 0 if passed == len(results) else 1


if __name__ == '__main__':
    sys.exit(main())
