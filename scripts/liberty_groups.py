# Liberty group reader

import re

TOKEN = re.compile(r'''
    (?P<space>\s+|\\\r?\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[{}();:,])
  | (?P<word>[^\s{}();:,"]+)
''', re.S | re.X)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def first(self, kind):
        for group in self.groups:
            if group.kind == kind:
                return group
        return None

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def attr(self, name, default=None):
        return self.attrs.get(name, default)


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def tokenize(text, path):
    tokens = []
    pos = 0
    while pos < len(text):
        match = TOKEN.match(text, pos)
        if not match:
            line = text.count('\n', 0, pos) + 1
            raise LibertyError(f"{path}:{line}: cannot read '{text[pos:pos + 20]}'")
        pos = match.end()
        if match.lastgroup in ('space', 'comment'):
            continue
        tokens.append(match.group())
    return tokens


def parse(text, path='<liberty>'):
    tokens = tokenize(text, path)
    root = Group('root', [])
    stack = [root]
    i = 0
    count = len(tokens)
    while i < count:
        token = tokens[i]
        if token == '}':
            if len(stack) == 1:
                raise LibertyError(f'{path}: unbalanced closing brace')
            stack.pop()
            i += 1
            continue
        if token == ';':
            i += 1
            continue
        name = token
        if i + 1 >= count:
            raise LibertyError(f"{path}: statement '{name}' is cut off")
        following = tokens[i + 1]

        # Simple attribute, where the semicolon is often left out
        if following == ':':
            j = i + 2
            value = []
            while j < count and tokens[j] not in (';', '}'):
                if value and j + 1 < count and tokens[j + 1] in (':', '('):
                    break
                value.append(tokens[j])
                j += 1
            stack[-1].attrs[name] = ' '.join(value)
            i = j
            continue

        # Group or complex attribute
        if following == '(':
            j = i + 2
            args = []
            while j < count and tokens[j] != ')':
                if tokens[j] != ',':
                    args.append(unquote(tokens[j]))
                j += 1
            if j >= count:
                raise LibertyError(f"{path}: '{name}' has no closing parenthesis")
            j += 1
            if j < count and tokens[j] == '{':
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                j += 1
            else:
                stack[-1].attrs.setdefault(name, args)
            i = j
            continue
        raise LibertyError(f"{path}: unexpected '{following}' after '{name}'")
    if len(stack) != 1:
        raise LibertyError(f'{path}: {len(stack) - 1} groups are not closed')
    return root


def cell_pins(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == 'pin':
            for name in group.args:
                pins[name] = group
        elif group.kind == 'bus':
            for pin in group.all('pin'):
                for name in pin.args:
                    pins[name] = pin
            pins[group.args[0]] = group
    return pins


def expression_pins(expression):
    return re.findall(r'[A-Za-z_][A-Za-z0-9_\[\]]*', unquote(expression or ''))


class CellInfo:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.scan_in = None
        self.scan_enable = None
        self.scan_out = None
        self.latch_data = None
        self.sequential = False
        self.clock_gate = False
        self.has_function = False


def read_cells(paths):
    cells = {}
    for path in paths:
        with open(path, encoding='utf-8', errors='replace') as handle:
            root = parse(handle.read(), path)
        for library in root.all('library'):
            for cell in library.all('cell'):
                info = describe(cell)
                cells.setdefault(info.name, info)
    return cells


def describe(cell):
    info = CellInfo(cell.args[0])
    for pin in cell.groups:
        if pin.kind not in ('pin', 'bus'):
            continue
        name = pin.args[0]
        direction = unquote(pin.attr('direction', ''))
        if direction == 'input':
            info.inputs.append(name)
        elif direction in ('output', 'inout'):
            info.outputs.append(name)
            if pin.attr('function') is not None:
                info.has_function = True
    info.clock_gate = cell.attr('clock_gating_integrated_cell') is not None
    info.sequential = bool(cell.all('ff') or cell.all('latch') or cell.all('statetable'))

    # Take the data pin of a latch from its data_in expression
    latch = cell.first('latch')
    if latch is not None:
        data = expression_pins(latch.attr('data_in'))
        if len(data) == 1:
            info.latch_data = data[0]

    # Read the scan pins from the test cell
    test_cell = cell.first('test_cell')
    if test_cell is not None:
        plain_outputs = []
        for name, pin in cell_pins(test_cell).items():
            kind = unquote(pin.attr('signal_type', ''))
            if kind == 'test_scan_in':
                info.scan_in = name
            elif kind == 'test_scan_enable':
                info.scan_enable = name
            elif kind == 'test_scan_out':
                info.scan_out = name
            elif unquote(pin.attr('direction', '')) == 'output' and kind == '':
                function = unquote(pin.attr('function', ''))
                if not function.startswith('!'):
                    plain_outputs.append(name)
        if info.scan_out is None and plain_outputs:
            info.scan_out = plain_outputs[0]
    return info


def scan_cells(cells):
    return {name: info for name, info in cells.items()
            if info.scan_in and info.scan_out}
