# SCANDEF chain reader

import re

TOKEN = re.compile(r'[()]|;|[^\s();]+')
PIECE = re.compile(r'^chain(\d+)_(\d+)$')


class ScandefError(Exception):
    pass


class Piece:
    def __init__(self, name):
        self.name = name
        self.partition = None
        self.max_bits = None
        self.start = None
        self.stop = None
        self.ordered = False
        self.cells = []


class Chain:
    def __init__(self, index):
        self.index = index
        self.name = f'chain{index}'
        self.pieces = []
        self.cells = []
        self.scan_in = None
        self.scan_out = None
        self.boundaries = []

    def __len__(self):
        return len(self.cells)


def plain_name(name):
    return re.sub(r'\\(.)', r'\1', name)


def tokenize(text):
    text = re.sub(r'#[^\n]*', '', text)
    return TOKEN.findall(text)


def read_elements(tokens, i, end, piece, ordered):
    while i < end and tokens[i] != '+':
        name = tokens[i]
        i += 1
        pins = {'IN': None, 'OUT': None}
        while i < end and tokens[i] == '(':
            if i + 3 >= end or tokens[i + 3] != ')':
                raise ScandefError(f"piece {piece.name}: bad pin group after '{name}'")
            kind = tokens[i + 1].upper()
            if kind == 'BITS':
                raise ScandefError(f"piece {piece.name}: BITS on '{name}' is not supported")
            if kind not in pins:
                raise ScandefError(f"piece {piece.name}: unknown pin group '{kind}' on '{name}'")
            pins[kind] = tokens[i + 2]
            i += 4
        piece.cells.append((name, pins['IN'], pins['OUT']))
    if ordered:
        piece.ordered = True
    return i


def read_pieces(text):
    tokens = tokenize(text)
    try:
        begin = tokens.index('SCANCHAINS')
    except ValueError:
        raise ScandefError('no SCANCHAINS section')
    try:
        finish = next(k for k in range(begin, len(tokens) - 1)
                      if tokens[k] == 'END' and tokens[k + 1] == 'SCANCHAINS')
    except StopIteration:
        raise ScandefError('SCANCHAINS section has no END')
    if begin + 2 >= finish or tokens[begin + 2] != ';':
        raise ScandefError('SCANCHAINS has no count')
    declared = int(tokens[begin + 1])

    pieces = []
    i = begin + 3
    while i < finish:
        if tokens[i] != '-':
            raise ScandefError(f"expected '-' before a chain, found '{tokens[i]}'")
        piece = Piece(tokens[i + 1])
        end = tokens.index(';', i)
        i += 2
        common = {'IN': None, 'OUT': None}
        while i < end:
            if tokens[i] != '+':
                raise ScandefError(f"piece {piece.name}: expected '+', found '{tokens[i]}'")
            keyword = tokens[i + 1].upper()
            i += 2
            if keyword == 'PARTITION':
                piece.partition = tokens[i]
                i += 1
                if i < end and tokens[i] == 'MAXBITS':
                    piece.max_bits = int(tokens[i + 1])
                    i += 2
            elif keyword in ('START', 'STOP'):
                element = tokens[i]
                pin = None
                i += 1
                if i < end and tokens[i] != '+':
                    pin = tokens[i]
                    i += 1
                if element == 'PIN':
                    value = ('PIN', pin)
                else:
                    value = (element, pin)
                setattr(piece, keyword.lower(), value)
            elif keyword in ('FLOATING', 'ORDERED'):
                i = read_elements(tokens, i, end, piece, keyword == 'ORDERED')
            elif keyword == 'COMMONSCANPINS':
                while i < end and tokens[i] == '(':
                    common[tokens[i + 1].upper()] = tokens[i + 2]
                    i += 4
            else:
                raise ScandefError(f"piece {piece.name}: unsupported keyword '{keyword}'")
        piece.cells = [(name, pin_in or common['IN'], pin_out or common['OUT'])
                       for name, pin_in, pin_out in piece.cells]
        for name, pin_in, pin_out in piece.cells:
            if not pin_in or not pin_out:
                raise ScandefError(f"piece {piece.name}: '{name}' has no IN or OUT pin")
        if piece.start is None or piece.stop is None:
            raise ScandefError(f'piece {piece.name}: START or STOP is missing')
        pieces.append(piece)
        i = end + 1
    if len(pieces) != declared:
        raise ScandefError(f'SCANCHAINS declares {declared} pieces but holds {len(pieces)}')
    return pieces


def join_pieces(pieces):
    grouped = {}
    for piece in pieces:
        match = PIECE.match(piece.name)
        if not match:
            raise ScandefError(f"piece name '{piece.name}' is not chainC_K")
        grouped.setdefault(int(match.group(1)), {})[int(match.group(2))] = piece

    chains = []
    for index in sorted(grouped):
        parts = grouped[index]
        if sorted(parts) != list(range(len(parts))):
            raise ScandefError(f'chain{index}: pieces {sorted(parts)} are not numbered from 0 without gaps')
        chain = Chain(index)
        chain.pieces = [parts[k] for k in range(len(parts))]
        first = chain.pieces[0]
        last = chain.pieces[-1]
        if first.start[0] != 'PIN':
            raise ScandefError(f'chain{index}: first piece does not START at a PIN')
        if last.stop[0] != 'PIN':
            raise ScandefError(f'chain{index}: last piece does not STOP at a PIN')
        chain.scan_in = first.start[1]
        chain.scan_out = last.stop[1]

        # Check each boundary, a shared latch or the two cells on either side
        for before, after in zip(chain.pieces, chain.pieces[1:]):
            if not before.cells or not after.cells:
                raise ScandefError(f'chain{index}: empty piece at {before.name} / {after.name}')
            stop, start = before.stop, after.start
            if stop[0] == 'PIN' or start[0] == 'PIN':
                raise ScandefError(f'chain{index}: PIN inside the chain between {before.name} and {after.name}')
            last_cell = before.cells[-1]
            first_cell = after.cells[0]
            if stop[0] == start[0] and stop[0] not in (last_cell[0], first_cell[0]):
                chain.boundaries.append(('latch', stop[0]))
            elif stop[0] == first_cell[0] and start[0] == last_cell[0]:
                chain.boundaries.append(('direct', None))
            else:
                raise ScandefError(
                    f'chain{index}: {before.name} STOP {stop[0]} and {after.name} START {start[0]} do not join')

        for piece in chain.pieces:
            chain.cells.extend(piece.cells)
        chains.append(chain)

    seen = {}
    for chain in chains:
        for name, _, _ in chain.cells:
            if name in seen:
                raise ScandefError(f"'{name}' is listed in {seen[name]} and {chain.name}")
            seen[name] = chain.name
    return chains


def read_chains(path):
    with open(path, encoding='utf-8') as handle:
        text = handle.read()
    return join_pieces(read_pieces(text))
