# Extracted and estimated wire capacitance by layer

import argparse
import os
import statistics
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_wirelength import MeasureError, decode_wire  # noqa: E402

import odb  # noqa: E402
import openroad  # noqa: E402

LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2']
CLASSES = ['Metal2-Metal4', 'Metal5', 'TopMetal1 over SRAM', 'TopMetal1 elsewhere']


def say(message):
    print(f'layer_capacitance: {message}', flush=True)


def parse_arguments(argv):
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description=(
        'Read a routed database, its extracted SPEF and the set_layer_rc file of the flow, and print '
        'the wire capacitance that the estimate gives for each routed net beside the extracted one, '
        'by class of layer, with a fit per layer. Writes no file.'))
    parser.add_argument('--db', required=True, help='routed database')
    parser.add_argument('--spef', required=True, help='extracted parasitics of that database')
    parser.add_argument('--layer-rc', default=os.path.join(here, '..', 'flow', 'layer_rc.tcl'),
                        help='Tcl file of set_layer_rc commands that the flow sources')
    parser.add_argument('--liberty', help='Liberty that sets the units of set_layer_rc, the slow standard cells if not given')
    parser.add_argument('--min-length', type=float, default=20.0, help='shortest net in the classes, um')
    parser.add_argument('--share', type=float, default=0.25, help='length share that puts a net in a class')
    parser.add_argument('--top', type=int, default=12, help='macro pin nets to list')
    return parser.parse_args(argv)


# Layer capacitance of the estimate

def tcl(design, command):
    # Check the status in Tcl because a failed command raises nothing in Python
    status = design.evalTclString(f'catch {{{command}}} ::layer_capacitance_result')
    result = design.evalTclString('set ::layer_capacitance_result')
    if status != '0':
        raise MeasureError(f'{command}: {result}')
    return result


def layer_capacitance(design, tech):
    # Global routing's estimate takes the technology LEF's value for a layer
    # that set_layer_rc left out (TopMetal1 and TopMetal2 here), so do the same.
    # Neither estimate gives a via any capacitance.
    per_micron = {}
    for name in LAYERS:
        if tech.findLayer(name) is None:
            raise MeasureError(f'the technology has no layer {name}')
        command = f'[[ord::get_db_tech] findLayer {name}]'
        value = float(tcl(design, f'est::layer_capacitance {command} [sta::cmd_scene]'))
        source = 'set_layer_rc'
        if value <= 0:
            value = float(tcl(design, f'lindex [est::dblayer_wire_rc {command}] 1'))
            source = 'technology LEF'
        per_micron[name] = (value * 1e9, source)
    return per_micron


# Extracted parasitics

def read_spef(path):
    names = {}
    totals = {}
    scale = None
    section = None
    with open(path, encoding='utf-8') as handle:
        for line in handle:
            if line.startswith('*C_UNIT'):
                fields = line.split()
                units = {'FF': 1e-3, 'PF': 1.0}
                if len(fields) != 3 or fields[2] not in units:
                    raise MeasureError(f'{path}: unparsed line {line.strip()}')
                scale = float(fields[1]) * units[fields[2]]
            elif line.startswith('*NAME_MAP'):
                section = 'names'
            elif line.startswith('*D_NET'):
                section = 'nets'
                fields = line.split()
                if len(fields) != 3:
                    raise MeasureError(f'{path}: unparsed line {line.strip()}')
                name = names.get(fields[1], fields[1]) if fields[1].startswith('*') else fields[1]
                totals[name.replace('\\', '')] = float(fields[2])
            elif section == 'names' and line.startswith('*') and not line.startswith('*PORTS'):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                elif fields:
                    section = None
    if scale is None:
        raise MeasureError(f'{path}: no *C_UNIT line')
    if not totals:
        raise MeasureError(f'{path}: no *D_NET')
    return {name: total * scale * 1e3 for name, total in totals.items()}, scale


# Routed length by layer

def overlap(segment, boxes):
    (x0, y0), (x1, y1) = segment
    low_x, high_x = sorted((x0, x1))
    low_y, high_y = sorted((y0, y1))
    covered = 0
    for box in boxes:
        if low_x == high_x and box.xMin() <= low_x <= box.xMax():
            covered += max(0, min(high_y, box.yMax()) - max(low_y, box.yMin()))
        elif low_y == high_y and box.yMin() <= low_y <= box.yMax():
            covered += max(0, min(high_x, box.xMax()) - max(low_x, box.xMin()))
    return covered


def route_lengths(net, boxes, dbu):
    decoded = decode_wire(net)
    if decoded is None:
        return None
    segments, vias, _ = decoded
    length = {}
    over = {}
    for layer, start, end in segments:
        if start[0] != end[0] and start[1] != end[1]:
            raise MeasureError(f'net {net.getName()}: diagonal segment on {layer}')
        span = (abs(end[0] - start[0]) + abs(end[1] - start[1])) / dbu
        length[layer] = length.get(layer, 0.0) + span
        over[layer] = over.get(layer, 0.0) + overlap((start, end), boxes) / dbu
    return length, over, len(vias)


def classify(length, over, share):
    total = sum(length.values())
    if over.get('TopMetal1', 0.0) >= share * total:
        return 'TopMetal1 over SRAM'
    if length.get('TopMetal1', 0.0) >= share * total:
        return 'TopMetal1 elsewhere'
    if length.get('Metal5', 0.0) >= share * total:
        return 'Metal5'
    return 'Metal2-Metal4'


# Least squares fit

def solve(rows, targets, columns):
    size = len(columns)
    matrix = [[sum(row[i] * row[j] for row in rows) for j in range(size)] for i in range(size)]
    vector = [sum(row[i] * target for row, target in zip(rows, targets)) for i in range(size)]
    for pivot in range(size):
        best = max(range(pivot, size), key=lambda r: abs(matrix[r][pivot]))
        if abs(matrix[best][pivot]) < 1e-9:
            return {name: None for name in columns}
        matrix[pivot], matrix[best] = matrix[best], matrix[pivot]
        vector[pivot], vector[best] = vector[best], vector[pivot]
        for row in range(size):
            if row != pivot:
                factor = matrix[row][pivot] / matrix[pivot][pivot]
                matrix[row] = [a - factor * b for a, b in zip(matrix[row], matrix[pivot])]
                vector[row] -= factor * vector[pivot]
    return {name: vector[i] / matrix[i][i] for i, name in enumerate(columns)}


def regressors(record):
    length, over, vias = record['length'], record['over'], record['vias']
    row = [length.get(name, 0.0) for name in ('Metal1', 'Metal2', 'Metal3', 'Metal4')]
    for name in ('Metal5', 'TopMetal1'):
        row += [length.get(name, 0.0) - over.get(name, 0.0), over.get(name, 0.0)]
    return row + [length.get('TopMetal2', 0.0), float(vias)]


FIT_COLUMNS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5 elsewhere', 'Metal5 over SRAM',
               'TopMetal1 elsewhere', 'TopMetal1 over SRAM', 'TopMetal2', 'via (fF each)']


# Measurement

def measure(args):
    if 'PLATFORM_DIR' not in os.environ:
        if 'FLOW_HOME' not in os.environ:
            raise MeasureError('set PLATFORM_DIR or FLOW_HOME for the platform layer values')
        os.environ['PLATFORM_DIR'] = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'ihp-sg13g2')
    liberty = args.liberty or os.path.join(os.environ['PLATFORM_DIR'], 'lib', 'sg13g2_stdcell_slow_1p08V_125C.lib')
    for path in (args.db, args.spef, args.layer_rc, liberty):
        if not os.path.isfile(path):
            raise MeasureError(f'{path} does not exist')

    extracted, scale = read_spef(args.spef)
    say(f'{args.spef}: {len(extracted)} nets, capacitance unit {scale:g} pF')

    tech = openroad.Tech()
    design = openroad.Design(tech)
    tcl(design, f'read_liberty {{{os.path.abspath(liberty)}}}')
    tcl(design, f'read_db {{{os.path.abspath(args.db)}}}')
    block = openroad.get_db_block()
    if block is None:
        raise MeasureError(f'{args.db} holds no design')
    tcl(design, f'source {{{os.path.abspath(args.layer_rc)}}}')
    per_micron = layer_capacitance(design, openroad.get_db_tech())
    dbu = block.getDbUnitsPerMicron()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    boxes = [inst.getBBox() for inst in macros]
    say(f'{args.db}: design {block.getName()}, {len(macros)} macros')
    for name in LAYERS:
        say(f'estimate {name}: {per_micron[name][0]:.4f} fF/um from {per_micron[name][1]}')

    # Pair each routed signal net with its extraction
    records = []
    missing = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ('POWER', 'GROUND'):
            continue
        lengths = route_lengths(net, boxes, dbu)
        if lengths is None:
            continue
        # Compare names without escapes, which the database and SPEF place differently
        key = net.getName().replace('\\', '')
        if key not in extracted:
            missing.append(net.getName())
            continue
        length, over, vias = lengths
        estimate = sum(length[name] * per_micron[name][0] for name in length)
        pins = [(f'{term.getInst().getName()}/{term.getMTerm().getName()}'.replace('\\', ''), term.isOutputSignal())
                for term in net.getITerms() if term.getInst().getMaster().isBlock()]
        records.append({'name': net.getName(), 'length': length, 'over': over, 'vias': vias,
                        'estimate': estimate, 'extracted': extracted[key], 'pins': pins,
                        'class': classify(length, over, args.share)})
    if missing:
        raise MeasureError(f'{len(missing)} routed nets have no parasitics in {args.spef}, first {missing[0]}')
    if not records:
        raise MeasureError(f'{args.db} has no routed signal net')
    say(f'{len(records)} routed signal nets paired with their parasitics')
    return records, per_micron, scale


# Report

def print_report(records, per_micron, scale, args):
    print(f'\nNets of at least {args.min_length:g} um, class by a length share of {args.share:.0%}, '
          f'nominal is the ratio over the capacitance unit of {scale:g} pF')
    print(f"{'class':22s} {'nets':>6s} {'length um':>11s} {'estimate fF':>12s} {'extracted fF':>13s} "
          f"{'ratio':>6s} {'nominal':>7s} {'median':>7s} {'p10':>6s} {'p90':>6s}")
    for name in CLASSES + ['all']:
        chosen = [r for r in records if sum(r['length'].values()) >= args.min_length
                  and (name == 'all' or r['class'] == name)]
        if not chosen:
            print(f'{name:22s} {0:6d}')
            continue
        ratios = sorted(r['extracted'] / r['estimate'] for r in chosen)
        estimate = sum(r['estimate'] for r in chosen)
        extracted = sum(r['extracted'] for r in chosen)
        length = sum(sum(r['length'].values()) for r in chosen)
        print(f'{name:22s} {len(chosen):6d} {length:11.0f} {estimate:12.0f} {extracted:13.0f} '
              f'{extracted / estimate:6.3f} {extracted / estimate / scale:7.3f} {statistics.median(ratios):7.3f} '
              f'{ratios[len(ratios) // 10]:6.3f} {ratios[(9 * len(ratios)) // 10]:6.3f}')

    # Fit one capacitance per layer
    rows = [regressors(r) for r in records]
    used = [index for index in range(len(FIT_COLUMNS)) if any(row[index] for row in rows)]
    fit = solve([[row[index] for index in used] for row in rows], [r['extracted'] for r in records],
                [FIT_COLUMNS[index] for index in used])
    print(f'\nFit of extracted capacitance over all {len(records)} nets, fF/um '
          f'(nominal is the fit over the capacitance unit of {scale:g} pF)')
    print(f"{'layer':22s} {'length um':>11s} {'estimate':>9s} {'fit':>8s} {'nominal':>8s}")
    for index, name in enumerate(FIT_COLUMNS):
        layer = name.split()[0]
        total = sum(row[index] for row in rows)
        estimate = f'{per_micron[layer][0]:9.4f}' if layer in per_micron else f"{'':9s}"
        value = fit.get(name)
        shown = f'{value:8.4f} {value / scale:8.4f}' if value is not None else f"{'none':>8s}"
        print(f'{name:22s} {total:11.0f} {estimate} {shown}')

    # Nets on macro pins
    for title, output in (('driven by a macro', True), ('loading a macro', False)):
        print(f'\nNets {title} with the most extracted capacitance, length um and fF')
        print(f"{'pin':60s} {'M2-M4':>6s} {'M5':>6s} {'TM1':>6s} {'SRAM':>6s} {'vias':>4s} "
              f"{'estimate':>8s} {'extracted':>9s} {'ratio':>6s}")
        chosen = [(pin, r) for r in records for pin, is_output in r['pins'] if is_output == output]
        for pin, r in sorted(chosen, key=lambda item: -item[1]['extracted'])[:args.top]:
            low = sum(r['length'].get(name, 0.0) for name in ('Metal1', 'Metal2', 'Metal3', 'Metal4'))
            print(f"{pin:60s} {low:6.0f} {r['length'].get('Metal5', 0.0):6.0f} "
                  f"{r['length'].get('TopMetal1', 0.0):6.0f} {r['over'].get('TopMetal1', 0.0):6.0f} "
                  f"{r['vias']:4d} {r['estimate']:8.2f} {r['extracted']:9.2f} {r['extracted'] / r['estimate']:6.3f}")


def main(argv):
    args = parse_arguments(argv)
    try:
        records, per_micron, scale = measure(args)
        print_report(records, per_micron, scale, args)
    except (MeasureError, OSError, ValueError) as error:
        print(f'LAYER CAPACITANCE FAIL: {error}', flush=True)
        return 1
    except Exception:
        traceback.print_exc()
        print('LAYER CAPACITANCE FAIL: the script crashed', flush=True)
        return 1
    print('LAYER CAPACITANCE DONE', flush=True)
    return 0


if __name__ == '__main__':
    status = main(sys.argv[1:])
    sys.stdout.flush()
    os._exit(status)
