import gzip
import re

GROUP = re.compile(r'^\s*(cell|pin|bus|ff|latch|statetable)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
CELL_ATTRIBUTES = {'clock_gating_integrated_cell'}
PIN_ATTRIBUTES = {'direction', 'function', 'state_function', 'clock_gate_clock_pin',
                  'clock_gate_enable_pin', 'clock_gate_test_pin', 'clock_gate_out_pin'}
STATE_ATTRIBUTES = {'next_state'}


class Cell:
    def __init__(self, name):
        self.name = name
        self.attributes = {}
        self.pins = {}
        self.states = []
        self.has_statetable = False

    def direction(self, pin):
        return self.pins.get(pin, {}).get('direction')

    def inputs(self):
        return [pin for pin, value in self.pins.items() if value.get('direction') == 'input']

    def outputs(self):
        return [pin for pin, value in self.pins.items() if value.get('direction') == 'output']

    def sequential(self):
        return bool(self.states) or self.has_statetable


def read(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as file:
            read_file(file, cells)
    return cells


# Only the groups that carry function are followed. Depth and strings are
# tracked across lines, because a table string may run over several lines
# and hold braces.
def read_file(file, cells):
    stack = []
    cell = None
    quoted = False
    for line in file:
        starts_quoted = quoted
        depth, quoted = braces(line, quoted)
        if not starts_quoted:
            match = GROUP.match(line)
            if match:
                cell = open_group(match, stack, cells, cell)
                depth -= 1
            elif stack and stack[-1][0] in ('cell', 'pin', 'bus', 'ff', 'latch'):
                match = ATTRIBUTE.match(line)
                if match:
                    store(stack[-1], match.group(1), match.group(2).strip())
        while depth < 0 and stack:
            kind, _ = stack.pop()
            if kind == 'cell':
                cell = None
            depth += 1
        while depth > 0:
            stack.append(('other', None))
            depth -= 1


def open_group(match, stack, cells, cell):
    kind, argument = match.group(1), match.group(2).strip().strip('"')
    if kind == 'cell':
        cell = Cell(argument)
        cells[argument] = cell
        stack.append(('cell', cell))
    elif cell is not None and kind in ('pin', 'bus') and stack[-1][0] in ('cell', 'bus'):
        stack.append((kind, cell.pins.setdefault(argument, {})))
    elif cell is not None and kind in ('ff', 'latch'):
        state = {'kind': kind, 'variables': [name.strip() for name in argument.split(',')]}
        cell.states.append(state)
        stack.append((kind, state))
    else:
        if cell is not None and kind == 'statetable':
            cell.has_statetable = True
        stack.append(('other', None))
    return cell


def store(frame, key, value):
    kind, target = frame
    if kind == 'cell' and key in CELL_ATTRIBUTES:
        target.attributes[key] = value
    elif kind in ('pin', 'bus') and key in PIN_ATTRIBUTES:
        target[key] = value
    elif kind in ('ff', 'latch') and key in STATE_ATTRIBUTES:
        target[key] = value


def braces(line, quoted):
    depth = 0
    for index, part in enumerate(line.split('"')):
        if index:
            quoted = not quoted
        if not quoted:
            depth += part.count('{') - part.count('}')
    return depth, quoted


# Liberty operators: ! and ' negate, * & and juxtaposition are AND, + | OR, ^ XOR
def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return not primary()
        if token == '(':
            value = disjunction()
            if take() != ')':
                raise ValueError(f'unbalanced expression {expression}')
        elif token in ('0', '1'):
            value = token == '1'
        elif token in values:
            value = bool(values[token])
        else:
            raise ValueError(f'no value for {token} in {expression}')
        while peek() == "'":
            take()
            value = not value
        return value

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            value = primary() and value
        return value

    def exclusive():
        value = conjunction()
        while peek() == '^':
            take()
            value = conjunction() != value
        return value

    def disjunction():
        value = exclusive()
        while peek() in ('+', '|'):
            take()
            value = exclusive() or value
        return value

    result = disjunction()
    if position != len(tokens):
        raise ValueError(f'unread text in {expression}')
    return result
