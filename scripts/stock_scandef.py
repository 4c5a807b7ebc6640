#!/usr/bin/env python3
# SCANDEF from the stock chain report

import argparse
import re
import sys

CHAIN = re.compile(r'^chain (\d+) (\S+) (\S+) length (\d+) through (\d+)$')
CELL = re.compile(r'^  (\S+)$')


def read_report(path):
    chains = []
    with open(path, encoding='utf-8') as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip('\n')
            match = CHAIN.match(line)
            if match:
                index, scan_in, scan_out, length, _ = match.groups()
                chains.append({'index': int(index), 'in': scan_in, 'out': scan_out,
                               'length': int(length), 'cells': []})
                continue
            match = CELL.match(line)
            if match and chains:
                chains[-1]['cells'].append(match.group(1))
                continue
            raise SystemExit(f'stock_scandef: {path}:{number}: unparsed line: {line!r}')
    if not chains:
        raise SystemExit(f'stock_scandef: {path} holds no chain')
    for chain in chains:
        if len(chain['cells']) != chain['length']:
            raise SystemExit(f"stock_scandef: chain {chain['index']} lists {len(chain['cells'])} "
                             f"cells for length {chain['length']}")
    return chains


def main(argv):
    parser = argparse.ArgumentParser(description='Write a SCANDEF for the chains of the stock stitch step.')
    parser.add_argument('--report', required=True, help='scan_chains.rpt of flow/stitch.tcl')
    parser.add_argument('--design', required=True)
    parser.add_argument('--max-length', type=int, required=True)
    parser.add_argument('--in-pin', default='SCD')
    parser.add_argument('--out-pin', default='Q')
    parser.add_argument('--out', required=True)
    args = parser.parse_args(argv)

    chains = read_report(args.report)
    print(f'stock_scandef: {len(chains)} chains, '
          f"{sum(len(chain['cells']) for chain in chains)} cells from {args.report}")

    # Write one floating piece for each chain
    lines = ['VERSION 5.8 ;', 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             f'DESIGN {args.design} ;', '', f'SCANCHAINS {len(chains)} ;']
    for chain in chains:
        lines.append(f"- chain{chain['index']}_0")
        lines.append(f"  + PARTITION stock MAXBITS {args.max_length}")
        lines.append(f"  + START PIN {chain['in']}")
        lines.append('  + FLOATING')
        for cell in chain['cells']:
            lines.append(f'     {cell} ( IN {args.in_pin} ) ( OUT {args.out_pin} )')
        lines.append(f"  + STOP PIN {chain['out']} ;")
    lines += ['END SCANCHAINS', '', 'END DESIGN', '']
    with open(args.out, 'w', encoding='utf-8') as handle:
        handle.write('\n'.join(lines))
    print(f'stock_scandef: wrote {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
