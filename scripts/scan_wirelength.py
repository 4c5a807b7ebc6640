# Routed scan wirelength

import argparse
import json
import os
import re
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_groups  # noqa: E402
import scandef_chains  # noqa: E402

import odb  # noqa: E402

DEFAULT_LIBERTY = 'platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib'


class MeasureError(Exception):
    pass


def say(message):
    print(f'scan_wirelength: {message}', flush=True)


# Pins and nets

def pin_name(term):
    if isinstance(term, odb.dbBTerm):
        return term.getName()
    return f'{term.getInst().getName()}/{term.getMTerm().getName()}'


def pin_center(term):
    box = term.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def pin_shapes(term):
    shapes = []
    if isinstance(term, odb.dbBTerm):
        for bpin in term.getBPins():
            for box in bpin.getBoxes():
                shapes.append((box.getTechLayer().getName(),
                               (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    else:
        for layer, rect in term.getGeometries():
            shapes.append((layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())))
    return shapes


def signal_terms(net):
    terms = [t for t in net.getITerms() if t.getSigType() not in ('POWER', 'GROUND')]
    return terms + list(net.getBTerms())


def is_driver(term):
    if isinstance(term, odb.dbBTerm):
        return term.getIoType() in ('INPUT', 'INOUT')
    return term.isOutputSignal()


def drivers_and_loads(net):
    drivers = []
    loads = []
    for term in signal_terms(net):
        (drivers if is_driver(term) else loads).append(term)
    return drivers, loads


# Routed wire as a graph

def decode_wire(net):
    wire = net.getWire()
    if wire is None:
        return None
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    segments = []
    vias = []
    attached = []
    junctions = {}
    layer = None
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            previous = None
        elif opcode == odb.dbWireDecoder.JUNCTION:
            layer = decoder.getLayer().getName()
            previous = junctions.get(decoder.getJunctionValue())
            if previous is not None:
                previous = (previous[0], previous[1])
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            point = (int(point[0]), int(point[1]))
            if previous is not None and point != previous:
                segments.append((layer, previous, point))
            previous = point
            junctions[decoder.getJunctionId()] = (point[0], point[1], layer)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom = via.getBottomLayer().getName()
            top = via.getTopLayer().getName()
            other = top if layer == bottom else bottom
            if previous is None:
                raise MeasureError(f'net {net.getName()}: via with no point before it')
            vias.append((previous, layer, other))
            layer = other
            junctions[decoder.getJunctionId()] = (previous[0], previous[1], layer)
        elif opcode == odb.dbWireDecoder.ITERM and previous is not None:
            attached.append((decoder.getITerm().getId(), 'i', previous, layer))
        elif opcode == odb.dbWireDecoder.BTERM and previous is not None:
            attached.append((decoder.getBTerm().getId(), 'b', previous, layer))
    return segments, vias, attached


def merge_intervals(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


class WireGraph:
    def __init__(self, net, terms):
        self.net = net
        self.edges = []
        self.terminal_nodes = {}
        decoded = decode_wire(net)
        if decoded is None:
            raise MeasureError(f'net {net.getName()} has no routed wire')
        segments, vias, attached = decoded
        shapes = {pin_name(term): pin_shapes(term) for term in terms}

        # Break every straight run at the points that touch it
        points = {}
        lines = {}
        for layer, a, b in segments:
            if a[0] != b[0] and a[1] != b[1]:
                raise MeasureError(f'net {net.getName()}: diagonal segment on {layer}')
            if a[1] == b[1]:
                key = (layer, 'h', a[1])
                lines.setdefault(key, []).append((min(a[0], b[0]), max(a[0], b[0])))
            else:
                key = (layer, 'v', a[0])
                lines.setdefault(key, []).append((min(a[1], b[1]), max(a[1], b[1])))
            points.setdefault(layer, set()).update([a, b])
        for point, below, above in vias:
            points.setdefault(below, set()).add(point)
            points.setdefault(above, set()).add(point)
        for term in terms:
            for layer, (x0, y0, x1, y1) in shapes[pin_name(term)]:
                for (line_layer, axis, fixed), intervals in lines.items():
                    if line_layer != layer:
                        continue
                    for low, high in intervals:
                        if axis == 'h' and y0 <= fixed <= y1 and low <= x1 and high >= x0:
                            points[layer].add((max(low, x0), fixed))
                        if axis == 'v' and x0 <= fixed <= x1 and low <= y1 and high >= y0:
                            points[layer].add((fixed, max(low, y0)))
        self.total = 0
        for (layer, axis, fixed), intervals in lines.items():
            for low, high in merge_intervals(intervals):
                self.total += high - low
                if axis == 'h':
                    stops = sorted({p[0] for p in points[layer] if p[1] == fixed and low <= p[0] <= high})
                    nodes = [(x, fixed, layer) for x in stops]
                else:
                    stops = sorted({p[1] for p in points[layer] if p[0] == fixed and low <= p[1] <= high})
                    nodes = [(fixed, y, layer) for y in stops]
                for a, b, c, d in zip(stops, stops[1:], nodes, nodes[1:]):
                    self.edges.append((c, d, b - a))
        for point, below, above in vias:
            self.edges.append(((point[0], point[1], below), (point[0], point[1], above), 0))

        # Join each pin to the wire nodes that lie on its shapes
        nodes = {n for edge in self.edges for n in edge[:2]}
        for layer, pts in points.items():
            nodes.update((p[0], p[1], layer) for p in pts)
        by_id = {(term.getId(), 'b' if isinstance(term, odb.dbBTerm) else 'i'): term for term in terms}
        for term in terms:
            anchor = ('pin', pin_name(term))
            self.terminal_nodes[pin_name(term)] = anchor
            for x, y, layer in nodes:
                for shape_layer, (x0, y0, x1, y1) in shapes[pin_name(term)]:
                    if shape_layer == layer and x0 <= x <= x1 and y0 <= y <= y1:
                        self.edges.append((anchor, (x, y, layer), 0))
                        break
        for term_id, kind, point, layer in attached:
            term = by_id.get((term_id, kind))
            if term is not None:
                self.edges.append((('pin', pin_name(term)), (point[0], point[1], layer), 0))
        self.tree, self.loops = spanning_tree(self.edges)

        # Every pin must reach the one routed tree
        parent = {}

        def find(node):
            while parent.setdefault(node, node) != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node
        for a, b, _ in self.tree:
            parent[find(a)] = find(b)
        anchors = [self.terminal_nodes[pin_name(term)] for term in terms]
        touched = {n for edge in self.tree for n in edge[:2]}
        for term, anchor in zip(terms, anchors):
            if anchor not in touched:
                raise MeasureError(f'net {net.getName()}: pin {pin_name(term)} is not on its routed wire')
        if len({find(anchor) for anchor in anchors}) > 1:
            raise MeasureError(f'net {net.getName()}: routed wire does not join all its pins')

    def kept_length(self, keep, removable):
        adjacency = {}
        for index, (a, b, _) in enumerate(self.tree):
            adjacency.setdefault(a, set()).add(index)
            adjacency.setdefault(b, set()).add(index)
        alive = set(range(len(self.tree)))
        queue = [n for n, edges in adjacency.items() if len(edges) == 1 and n not in keep]
        while queue:
            node = queue.pop()
            live = [e for e in adjacency[node] if e in alive]
            if len(live) != 1 or node in keep or (node[0] == 'pin' and node not in removable):
                continue
            edge = live[0]
            alive.discard(edge)
            a, b, _ = self.tree[edge]
            other = b if a == node else a
            if len([e for e in adjacency[other] if e in alive]) == 1:
                queue.append(other)
        return sum(self.tree[e][2] for e in alive)

    def branch(self, driver, scan_loads):
        keep = {self.terminal_nodes[pin_name(driver)]}
        scan = {self.terminal_nodes[pin_name(term)] for term in scan_loads}
        whole = self.kept_length(keep, set())
        without = self.kept_length(keep, scan)
        return whole - without


def spanning_tree(edges):
    parent = {}

    def find(node):
        while parent.setdefault(node, node) != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node
    tree = []
    loops = 0
    for a, b, length in sorted(edges, key=lambda e: e[2]):
        ra, rb = find(a), find(b)
        if ra == rb:
            loops += length
            continue
        parent[ra] = rb
        tree.append((a, b, length))
    return tree, loops


# Link tracing

class Tracer:
    def __init__(self, block, scan_masters, latch_data, scan_out_ports, scan_in_ports):
        self.block = block
        self.scan_masters = scan_masters
        self.latch_data = latch_data
        self.scan_out_ports = scan_out_ports
        self.scan_in_ports = scan_in_ports
        self.memo = {}

    def data_input(self, inst):
        master = inst.getMaster().getName()
        inputs = [t for t in inst.getITerms() if t.isInputSignal() and t.getNet() is not None]
        if master in self.latch_data:
            return inst.findITerm(self.latch_data[master])
        if len(inputs) == 1:
            return inputs[0]
        return None

    def single_output(self, inst):
        outputs = [t for t in inst.getITerms() if t.isOutputSignal() and t.getNet() is not None]
        return outputs[0] if len(outputs) == 1 else None

    def is_scan_cell(self, inst):
        return inst.getMaster().getName() in self.scan_masters

    def is_scan_load(self, term, depth=0):
        if isinstance(term, odb.dbBTerm):
            return term.getName() in self.scan_out_ports
        inst = term.getInst()
        master = inst.getMaster().getName()
        if master in self.scan_masters:
            return term.getMTerm().getName() == self.scan_masters[master][0]
        key = term.getId()
        if key in self.memo:
            return self.memo[key]
        self.memo[key] = False
        data = self.data_input(inst)
        output = self.single_output(inst)
        result = False
        if depth < 50 and data is not None and output is not None and data.getId() == key:
            _, loads = drivers_and_loads(output.getNet())
            result = bool(loads) and all(self.is_scan_load(load, depth + 1) for load in loads)
        self.memo[key] = result
        return result

    def trace(self, endpoint):
        net = endpoint.getNet()
        if net is None:
            return {'status': 'unconnected'}
        pin = endpoint
        scan_only = []
        for _ in range(100):
            drivers, loads = drivers_and_loads(net)
            if len(drivers) != 1:
                return {'status': f'net {net.getName()} has {len(drivers)} drivers'}
            driver = drivers[0]
            functional = [load for load in loads
                          if load.getId() != pin.getId() or type(load) is not type(pin)]
            functional = [load for load in functional if not self.is_scan_load(load)]
            stop = {'status': 'ok', 'pin': pin, 'net': net, 'driver': driver, 'scan_only': scan_only}
            if isinstance(driver, odb.dbBTerm) or self.is_scan_cell(driver.getInst()) or functional:
                return stop
            inst = driver.getInst()
            data = self.data_input(inst)
            if data is None or self.single_output(inst) is None:
                return stop
            scan_only = scan_only + [net]
            pin = data
            net = data.getNet()
        return {'status': 'trace does not end'}

    def source(self, driver):
        term = driver
        for _ in range(100):
            if isinstance(term, odb.dbBTerm):
                return term, term.getName() in self.scan_in_ports
            inst = term.getInst()
            master = inst.getMaster().getName()
            if master in self.scan_masters:
                return term, term.getMTerm().getName() == self.scan_masters[master][1]
            data = self.data_input(inst)
            if data is None or data.getNet() is None:
                return term, False
            drivers, _ = drivers_and_loads(data.getNet())
            if len(drivers) != 1:
                return term, False
            term = drivers[0]
        return term, False


# Main

def port_set(block, names):
    found = set()
    for name in names:
        matched = [b.getName() for b in block.getBTerms()
                   if b.getName() == name or re.fullmatch(re.escape(name) + r'\[\d+\]', b.getName())]
        if not matched:
            raise MeasureError(f"no port matches '{name}'")
        found.update(matched)
    return found


def parse_arguments(argv):
    parser = argparse.ArgumentParser(description='Measure routed scan wirelength on a database.')
    parser.add_argument('--db', required=True)
    parser.add_argument('--scandef', help='SCANDEF giving the expected link count and the scan ports')
    parser.add_argument('--links', type=int, help='expected number of links (scan cells plus chains)')
    parser.add_argument('--scan-in', nargs='*', default=[])
    parser.add_argument('--scan-out', nargs='*', default=[])
    parser.add_argument('--liberty', nargs='*')
    parser.add_argument('--json')
    parser.add_argument('--report', help='text summary with a line for each link')
    parser.add_argument('--detail', action='store_true', help='put every link in the JSON too')
    return parser.parse_args(argv)


def measure(args):
    liberty = args.liberty or [os.path.join(os.environ.get('FLOW_HOME', ''), DEFAULT_LIBERTY)]
    cells = liberty_groups.read_cells(liberty)
    scan_masters = {name: (info.scan_in, info.scan_out)
                    for name, info in liberty_groups.scan_cells(cells).items()}
    latch_data = {name: info.latch_data for name, info in cells.items() if info.latch_data}

    database = odb.dbDatabase.create()
    odb.read_db(database, args.db)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise MeasureError(f'{args.db} holds no design')
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()
    say(f'{args.db}: design {block.getName()}, {len(block.getInsts())} instances')

    # Expected count and scan ports
    scan_in = set(args.scan_in)
    scan_out = set(args.scan_out)
    expected = args.links
    if args.scandef:
        chains = scandef_chains.read_chains(args.scandef)
        scan_in |= {c.scan_in for c in chains}
        scan_out |= {c.scan_out for c in chains}
        if expected is None:
            expected = sum(len(c) for c in chains) + len(chains)
        say(f'{args.scandef}: {len(chains)} chains, {sum(len(c) for c in chains)} scan cells, '
            f'{expected} links expected')
    if expected is None:
        raise MeasureError('give --scandef or --links for the expected link count')
    scan_in = port_set(block, scan_in) if scan_in else set()
    scan_out = port_set(block, scan_out) if scan_out else set()
    if not scan_out:
        raise MeasureError('no scan-out port given')
    tracer = Tracer(block, scan_masters, latch_data, scan_out, scan_in)

    # Trace back from every scan-data pin and scan-out port
    endpoints = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master in scan_masters:
            endpoints.append(inst.findITerm(scan_masters[master][0]))
    for name in sorted(scan_out):
        endpoints.append(block.findBTerm(name))
    say(f'{len(endpoints)} scan endpoints to trace')

    links = []
    not_links = []
    for endpoint in endpoints:
        result = tracer.trace(endpoint)
        if result['status'] != 'ok':
            not_links.append({'endpoint': pin_name(endpoint), 'reason': result['status']})
            continue
        source, is_scan = tracer.source(result['driver'])
        if not is_scan:
            not_links.append({'endpoint': pin_name(endpoint),
                              'reason': f'driven from {pin_name(source)}, not a scan-out pin or scan-in port'})
            continue
        result['endpoint'] = endpoint
        result['source'] = source
        links.append(result)
    say(f'{len(links)} links found, {len(not_links)} scan endpoints on no link')

    # Measure the scan-only nets whole and the scan branch of each shared net
    graphs = {}
    errors = []

    def graph(net):
        if net.getName() not in graphs:
            graphs[net.getName()] = WireGraph(net, signal_terms(net))
        return graphs[net.getName()]

    scan_only_nets = {}
    shared_nets = {}
    for link in links:
        for net in link['scan_only']:
            scan_only_nets.setdefault(net.getName(), (net, []))[1].append(pin_name(link['endpoint']))
        entry = shared_nets.setdefault(link['net'].getName(), (link['net'], link['driver'], []))
        entry[2].append(link['pin'])
    scan_only_um = 0.0
    branch_um = 0.0
    for name, (net, users) in sorted(scan_only_nets.items()):
        if len(users) > 1:
            errors.append(f'scan-only net {name} serves {len(users)} links')
        try:
            scan_only_um += graph(net).total / dbu
        except MeasureError as error:
            errors.append(str(error))
    for name, (net, driver, pins) in sorted(shared_nets.items()):
        try:
            branch_um += graph(net).branch(driver, pins) / dbu
        except MeasureError as error:
            errors.append(str(error))

    # Per-link figures
    records = []
    manhattan_um = 0.0
    for link in links:
        routed = 0.0
        try:
            routed = sum(graph(net).total for net in link['scan_only']) / dbu
            routed += graph(link['net']).branch(link['driver'], [link['pin']]) / dbu
        except MeasureError:
            pass
        a = pin_center(link['source'])
        b = pin_center(link['endpoint'])
        manhattan = (abs(a[0] - b[0]) + abs(a[1] - b[1])) / dbu
        manhattan_um += manhattan
        records.append({
            'endpoint': pin_name(link['endpoint']),
            'source': pin_name(link['source']),
            'shared_net': link['net'].getName(),
            'scan_only_nets': [net.getName() for net in link['scan_only']],
            'routed_um': round(routed, 3),
            'manhattan_um': round(manhattan, 3),
        })
    loops = sum(g.loops for g in graphs.values()) / dbu

    summary = {
        'design': block.getName(),
        'database': os.path.abspath(args.db),
        'links_expected': expected,
        'links_found': len(links),
        'routed_um': round(scan_only_um + branch_um, 3),
        'scan_only_um': round(scan_only_um, 3),
        'branch_um': round(branch_um, 3),
        'manhattan_um': round(manhattan_um, 3),
        'scan_only_nets': len(scan_only_nets),
        'shared_nets': len(shared_nets),
        'loop_wire_um': round(loops, 3),
        'errors': errors,
        'not_links': not_links,
        'links': records,
    }
    if len(links) != expected:
        errors.append(f'{len(links)} links found, {expected} expected')
    return summary


def write_report(path, summary):
    lines = [
        f"Scan wirelength of {summary['design']}",
        '',
        f"database          {summary['database']}",
        f"links             {summary['links_found']} found, {summary['links_expected']} expected",
        f"routed            {summary['routed_um']:.3f} um",
        f"  scan-only nets  {summary['scan_only_um']:.3f} um on {summary['scan_only_nets']} nets",
        f"  shared branches {summary['branch_um']:.3f} um on {summary['shared_nets']} nets",
        f"pin-to-pin        {summary['manhattan_um']:.3f} um Manhattan",
        f"wire in loops     {summary['loop_wire_um']:.3f} um, left out of branches",
        '',
    ]
    if summary['errors']:
        lines.append('Errors')
        lines.extend(f'  {e}' for e in summary['errors'])
        lines.append('')
    if summary['not_links']:
        lines.append('Scan endpoints on no link')
        lines.extend(f"  {item['endpoint']}: {item['reason']}" for item in summary['not_links'])
        lines.append('')
    lines.append(f"{'endpoint':40s} {'source':40s} {'routed':>10s} {'manhattan':>10s}")
    for link in summary['links']:
        lines.append(f"{link['endpoint']:40s} {link['source']:40s} "
                     f"{link['routed_um']:10.3f} {link['manhattan_um']:10.3f}")
    with open(path, 'w', encoding='utf-8') as handle:
        handle.write('\n'.join(lines) + '\n')


def main(argv):
    args = parse_arguments(argv)
    try:
        summary = measure(args)
    except (MeasureError, scandef_chains.ScandefError, liberty_groups.LibertyError, OSError) as error:
        print(f'SCAN WIRELENGTH FAIL: {error}', flush=True)
        return 1
    except Exception:
        traceback.print_exc()
        print('SCAN WIRELENGTH FAIL: the script crashed', flush=True)
        return 1
    if args.report:
        write_report(args.report, summary)
    if args.json:
        record = dict(summary) if args.detail else {k: v for k, v in summary.items() if k != 'links'}
        with open(args.json, 'w', encoding='utf-8') as handle:
            json.dump(record, handle, indent=2)
    for error in summary['errors'][:20]:
        say(f'error: {error}')
    say(f"routed {summary['routed_um']:.3f} um (scan-only nets {summary['scan_only_um']:.3f}, "
        f"shared branches {summary['branch_um']:.3f}), Manhattan {summary['manhattan_um']:.3f} um, "
        f"{summary['links_found']} links")
    if summary['errors']:
        print(f"SCAN WIRELENGTH FAIL: {summary['errors'][0]} ({len(summary['errors'])} errors)", flush=True)
        return 1
    print('SCAN WIRELENGTH PASS', flush=True)
    return 0


if __name__ == '__main__':
    status = main(sys.argv[1:])
    sys.stdout.flush()
    os._exit(status)
