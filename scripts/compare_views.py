#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

# A change within this much of the budget, in ps, is rounding in the view.
TOLERANCE_PS = 1e-6


class ViewError(Exception):
    pass


# LIBERTY READER
TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokenize(text, path):
    text = re.sub(r"\\\r?\n", "\n", text)
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ViewError(f'{path}:{line}: cannot read {text[position:position + 20]!r}')
        token = match.group(0)
        if not (token.isspace() or token.startswith('/*') or token.startswith('//')):
            tokens.append((token, line))
        line += token.count('\n')
        position = match.end()
    return tokens


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = []  # (name, value or list of values, line)
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ''


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def fail(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][1] if self.tokens else 0
        raise ViewError(f'{self.path}:{line}: {message}')

    def peek(self):
        return self.tokens[self.index][0] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail('unexpected end of file')
        token = self.tokens[self.index][0]
        if expected is not None and token != expected:
            self.fail(f'expected {expected!r}, found {token!r}')
        self.index += 1
        return token

    def word(self):
        token = self.take()
        if token in '(){}:;,':
            self.fail(f'expected a value, found {token!r}')
        return unquote(token)

    def statement(self, parent):
        line = self.tokens[self.index][1]
        name = self.word()
        if self.peek() == ':':
            self.take(':')
            value = self.word()
            self.take(';')
            parent.attributes.append((name, value, line))
            return
        self.take('(')
        arguments = []
        while self.peek() != ')':
            arguments.append(self.word())
            if self.peek() == ',':
                self.take(',')
            elif self.peek() != ')':
                self.fail(f'expected "," or ")" in {name}')
        self.take(')')
        if self.peek() == ';':
            self.take(';')
            parent.attributes.append((name, arguments, line))
            return
        self.take('{')
        group = Group(name, arguments, line)
        while self.peek() != '}':
            if self.peek() is None:
                self.fail(f'group {name} is not closed')
            self.statement(group)
        self.take('}')
        parent.groups.append(group)

    def library(self):
        root = Group('file', [], 0)
        self.statement(root)
        if self.peek() is not None:
            self.fail('text after the library group')
        if len(root.groups) != 1 or root.groups[0].kind != 'library':
            self.fail('the file holds no single library group')
        return root.groups[0]


# TABLES
def numbers(text, where):
    try:
        return [float(value) for value in text.split(',') if value.strip() != '']
    except ValueError:
        raise ViewError(f'{where}: not a list of numbers: {text!r}')


class Table:
    """A lookup table as the timer reads it: linear between entries, and
    extrapolated linearly beyond the first and last index."""

    def __init__(self, variables, indices, rows, where):
        self.variables = variables
        self.indices = indices
        self.rows = rows
        for index in indices:
            if not index or any(b <= a for a, b in zip(index, index[1:])):
                raise ViewError(f'{where}: index is empty or not rising')
        shape = [len(index) for index in indices]
        if len(indices) == 0:
            good = len(rows) == 1 and len(rows[0]) == 1
        elif len(indices) == 1:
            good = len(rows) == 1 and len(rows[0]) == shape[0]
        else:
            good = len(rows) == shape[0] and all(len(row) == shape[1] for row in rows)
        if not good:
            raise ViewError(f'{where}: values do not fit the index')

    def value(self, point):
        if not self.indices:
            return self.rows[0][0]
        if len(self.indices) == 1:
            return interpolate(self.indices[0], self.rows[0], point[0])
        column = [interpolate(self.indices[1], row, point[1]) for row in self.rows]
        return interpolate(self.indices[0], column, point[0])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    position = bisect.bisect_right(index, x) - 1
    position = max(0, min(position, len(index) - 2))
    x0, x1 = index[position], index[position + 1]
    y0, y1 = values[position], values[position + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def read_table(group, templates, where):
    template = group.name()
    if template == 'scalar':
        variables, indices = [], []
    elif template in templates:
        variables, indices = templates[template]
        indices = list(indices)
    else:
        raise ViewError(f'{where}: unknown template {template!r}')
    rows = None
    for name, value, line in group.attributes:
        if name in ('index_1', 'index_2', 'index_3') and isinstance(value, list) and len(value) == 1:
            axis = int(name[-1]) - 1
            if axis >= len(indices):
                raise ViewError(f'{where}: {name} beyond the template')
            indices[axis] = numbers(value[0], where)
        elif name == 'values' and isinstance(value, list) and rows is None:
            rows = [numbers(row, where) for row in value]
        else:
            raise ViewError(f'{where}: attribute {name} of a table is not read here')
    if group.groups or rows is None:
        raise ViewError(f'{where}: table without values or with groups inside')
    return Table(variables, indices, rows, where)


# VIEW CONTENT
# The attributes below are read and set aside, since no rule of the
# comparison depends on them. Anything else stops the comparison.
SET_ASIDE_PIN = {'direction', 'capacitance', 'rise_capacitance', 'fall_capacitance', 'rise_capacitance_range',
                 'fall_capacitance_range', 'max_transition', 'max_capacitance', 'clock', 'same_signal'}
SET_ASIDE_BUS = {'bus_type', 'direction', 'capacitance'}
SET_ASIDE_CELL = {'area', 'is_macro_cell', 'timing_model_type', 'dont_use', 'dont_touch', 'interface_timing'}
TABLE_KINDS = {'cell_rise', 'cell_fall', 'rise_transition', 'fall_transition', 'rise_constraint', 'fall_constraint'}
TIMING_TYPES = {'rising_edge', 'setup_rising', 'hold_rising', 'min_pulse_width', 'minimum_period',
                'min_clock_tree_path', 'max_clock_tree_path'}


class Pin:
    def __init__(self, name, direction, capacitance):
        self.name = name
        self.direction = direction
        self.capacitance = capacitance
        self.arcs = {}  # (related pin, timing type, early) -> {table kind: Table}


def read_view(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise ViewError(f'{path}: {error.strerror}')
    library = Parser(tokenize(text, path), path).library()
    settings = {name: value for name, value, line in library.attributes if name != 'comment'}

    templates = {}
    for group in library.groups:
        if group.kind != 'lu_table_template':
            continue
        variables = {}
        indices = {}
        for name, value, line in group.attributes:
            if name.startswith('variable_'):
                variables[int(name[-1])] = value
            elif name.startswith('index_') and isinstance(value, list) and len(value) == 1:
                indices[int(name[-1])] = numbers(value[0], f'{path}:{line}')
            else:
                raise ViewError(f'{path}:{line}: attribute {name} of a template is not read here')
        axes = sorted(variables)
        if axes != list(range(1, len(axes) + 1)) or sorted(indices) != axes:
            raise ViewError(f'{path}:{group.line}: template {group.name()} has unmatched variables and indices')
        templates[group.name()] = ([variables[axis] for axis in axes], [indices[axis] for axis in axes])

    cells = [group for group in library.groups if group.kind == 'cell']
    if len(cells) != 1:
        raise ViewError(f'{path}: {len(cells)} cells, expected one')
    cell = cells[0]
    for name, value, line in cell.attributes:
        if name not in SET_ASIDE_CELL:
            raise ViewError(f'{path}:{line}: cell attribute {name} is not read here')

    pins = {}
    for group in cell.groups:
        if group.kind == 'pg_pin':
            continue
        if group.kind == 'pin':
            read_pin(group, templates, pins, path)
        elif group.kind == 'bus':
            for name, value, line in group.attributes:
                if name not in SET_ASIDE_BUS:
                    raise ViewError(f'{path}:{line}: bus attribute {name} is not read here')
            for member in group.groups:
                if member.kind != 'pin':
                    raise ViewError(f'{path}:{member.line}: {member.kind} inside bus {group.name()} is not read here')
                if not member.name().startswith(group.name() + '['):
                    raise ViewError(f'{path}:{member.line}: pin {member.name()} inside bus {group.name()}')
                read_pin(member, templates, pins, path)
        else:
            raise ViewError(f'{path}:{group.line}: {group.kind} group in the cell is not read here')
    return settings, cell.name(), pins


def read_pin(group, templates, pins, path):
    name = group.name()
    if name in pins:
        raise ViewError(f'{path}:{group.line}: pin {name} given twice')
    direction = None
    capacitance = None
    for attribute, value, line in group.attributes:
        if attribute not in SET_ASIDE_PIN:
            raise ViewError(f'{path}:{line}: pin attribute {attribute} is not read here')
        if attribute == 'direction':
            direction = value
        if attribute == 'capacitance':
            capacitance = float(value)
    if direction not in ('input', 'output'):
        raise ViewError(f'{path}:{group.line}: pin {name} has direction {direction}')
    pin = Pin(name, direction, capacitance)
    for timing in group.groups:
        where = f'{path}:{timing.line}'
        if timing.kind != 'timing':
            raise ViewError(f'{where}: {timing.kind} group in pin {name} is not read here')
        related = ''
        timing_type = None
        early = False
        for attribute, value, line in timing.attributes:
            if attribute == 'related_pin':
                related = value
            elif attribute == 'timing_type':
                timing_type = value
            elif attribute == 'sdf_cond':
                # The view writer keeps the early times in the groups that
                # carry an sdf_cond.
                early = True
            elif attribute != 'timing_sense':
                raise ViewError(f'{where}: timing attribute {attribute} is not read here')
        if timing_type not in TIMING_TYPES:
            raise ViewError(f'{where}: timing type {timing_type} of pin {name} is not read here')
        key = (related, timing_type, early)
        if key in pin.arcs:
            raise ViewError(f'{where}: pin {name} has two {describe(key)} arcs')
        tables = {}
        for table in timing.groups:
            if table.kind not in TABLE_KINDS or table.kind in tables:
                raise ViewError(f'{path}:{table.line}: {table.kind} table in pin {name} is not read here')
            tables[table.kind] = read_table(table, templates, f'{path}:{table.line}')
        pin.arcs[key] = tables
    # An early arc later than its late arc means the groups were read the
    # wrong way round.
    for related in {key[0] for key in pin.arcs}:
        early = pin.arcs.get((related, 'rising_edge', True))
        late = pin.arcs.get((related, 'rising_edge', False))
        if early is None or late is None:
            continue
        for kind in set(early) & set(late) & {'cell_rise', 'cell_fall'}:
            if worst_change(late[kind], early[kind], 1, f'{path}: pin {name}') > TOLERANCE_PS:
                raise ViewError(f'{path}:{group.line}: pin {name} has an early {kind} later than its late one')
    pins[name] = pin


def describe(key):
    related, timing_type, early = key
    text = timing_type + (' early' if early else ' late' if timing_type == 'rising_edge' else '')
    return f'{text} from {related}' if related else text


# COMPARISON
# Each table of the new view is compared with the budget's at every index
# entry of either table. Both are piecewise bilinear over the grid that joins
# their indices, so the difference is bilinear in each cell of that grid and
# its extremes lie at the grid's points: the comparison holds over the whole
# range that either table covers.
def worst_change(budget, new, sign, where):
    if budget.variables != new.variables:
        raise ViewError(f'{where}: tables have axes {budget.variables} and {new.variables}')
    axes = [sorted(set(a) | set(b)) for a, b in zip(budget.indices, new.indices)]
    points = [[]]
    for axis in axes:
        points = [point + [x] for point in points for x in axis]
    worst = None
    for point in points:
        change = sign * (new.value(point) - budget.value(point))
        worst = change if worst is None else max(worst, change)
    return worst


# Rules by corner: (name, direction, timing type, early, tables, sign). A sign
# of +1 is against the budget when the new value is larger.
RULES = {
    'SS': [('output delay, late', 'output', 'rising_edge', False, ('cell_rise', 'cell_fall'), 1),
           ('setup', 'input', 'setup_rising', False, ('rise_constraint', 'fall_constraint'), 1)],
    'FF': [('output delay, early', 'output', 'rising_edge', True, ('cell_rise', 'cell_fall'), -1),
           ('hold', 'input', 'hold_rising', False, ('rise_constraint', 'fall_constraint'), 1)],
}


def pin_group(name):
    return name.split('[')[0]


# Worst change of each pin group under one rule, with the pin and table
# where it lies and the number of tables compared.
def changes(budget, new, new_path, direction, timing_type, early, kinds, sign):
    groups = {}
    for name in sorted(set(budget) & set(new)):
        if budget[name].direction != direction:
            continue
        for key in sorted(set(budget[name].arcs) & set(new[name].arcs)):
            if key[1] != timing_type or key[2] != early:
                continue
            for kind in kinds:
                if kind not in budget[name].arcs[key] or kind not in new[name].arcs[key]:
                    continue
                where = f'{new_path}: pin {name}, {describe(key)}, {kind}'
                change = worst_change(budget[name].arcs[key][kind], new[name].arcs[key][kind], sign, where)
                group = groups.setdefault(pin_group(name), [None, '', 0])
                group[2] += 1
                if group[0] is None or change > group[0]:
                    group[0], group[1] = change, f'{name} {kind}'
    return groups


def compare_corner(corner, budget_path, new_path, failures):
    budget_settings, budget_cell, budget = read_view(budget_path)
    new_settings, new_cell, new = read_view(new_path)
    if budget_cell != new_cell:
        failures.append(f'{corner}: cell {new_cell} in the new view, {budget_cell} in the budget')

    # Units, thresholds and operating point must match, which also keeps one
    # corner from being compared with another.
    if budget_settings.get('time_unit') != '1ps':
        raise ViewError(f'{budget_path}: time unit {budget_settings.get("time_unit")}, expected 1ps')
    for name in sorted(set(budget_settings) | set(new_settings)):
        if budget_settings.get(name) != new_settings.get(name):
            failures.append(f'{corner}: library attribute {name} is {new_settings.get(name)} in the new view, '
                            f'{budget_settings.get(name)} in the budget')

    # Pins and arcs must match exactly, in both directions.
    for name in sorted(set(budget) - set(new)):
        failures.append(f'{corner}: pin {name} of the budget is missing from the new view')
    for name in sorted(set(new) - set(budget)):
        failures.append(f'{corner}: pin {name} of the new view is not in the budget')
    for name in sorted(set(budget) & set(new)):
        if budget[name].direction != new[name].direction:
            failures.append(f'{corner}: pin {name} is {new[name].direction}, {budget[name].direction} in the budget')
        for key in sorted(set(budget[name].arcs) - set(new[name].arcs)):
            failures.append(f'{corner}: pin {name} has no {describe(key)} arc in the new view')
        for key in sorted(set(new[name].arcs) - set(budget[name].arcs)):
            failures.append(f'{corner}: pin {name} has a {describe(key)} arc that the budget lacks')
        for key in sorted(set(budget[name].arcs) & set(new[name].arcs)):
            missing = set(budget[name].arcs[key]) - set(new[name].arcs[key])
            extra = set(new[name].arcs[key]) - set(budget[name].arcs[key])
            for kind in sorted(missing):
                failures.append(f'{corner}: pin {name}, {describe(key)}: no {kind} table in the new view')
            for kind in sorted(extra):
                failures.append(f'{corner}: pin {name}, {describe(key)}: {kind} table that the budget lacks')

    # Worst change per pin group and rule.
    rows = []
    for rule, direction, timing_type, early, kinds, sign in RULES[corner]:
        groups = changes(budget, new, new_path, direction, timing_type, early, kinds, sign)
        for name, (change, worst_pin, tables) in sorted(groups.items()):
            verdict = 'pass' if change <= TOLERANCE_PS else 'FAIL'
            rows.append((corner, rule, name, tables, change, worst_pin, verdict))
            if verdict == 'FAIL':
                failures.append(f'{corner}: {rule} of {worst_pin} is {change:.2f} ps outside the budget')
    if not rows:
        failures.append(f'{corner}: no arc of the budget was compared')

    # The other corner's rules, the clock pin and the input load, shown but
    # not judged.
    notes = []
    for rule, direction, timing_type, early, kinds, sign in RULES['FF' if corner == 'SS' else 'SS']:
        groups = changes(budget, new, new_path, direction, timing_type, early, kinds, sign)
        if groups:
            change, worst_pin, tables = max(groups.values(), key=lambda group: group[0])
            notes.append(f'{corner}: {rule}, worst change {change:+.2f} ps at {worst_pin}')
    for name in sorted(set(budget) & set(new)):
        for key in sorted(set(budget[name].arcs) & set(new[name].arcs)):
            if key[1] in ('min_clock_tree_path', 'max_clock_tree_path', 'minimum_period', 'min_pulse_width'):
                for kind in sorted(set(budget[name].arcs[key]) & set(new[name].arcs[key])):
                    budget_table = budget[name].arcs[key][kind]
                    new_table = new[name].arcs[key][kind]
                    larger = worst_change(budget_table, new_table, 1, f'{new_path}: pin {name}')
                    smaller = -worst_change(budget_table, new_table, -1, f'{new_path}: pin {name}')
                    notes.append(f'{corner}: {name} {describe(key)} {kind}: change {smaller:+.2f} to {larger:+.2f} ps')
    inputs = [name for name in sorted(set(budget) & set(new)) if budget[name].direction == 'input'
              and budget[name].capacitance is not None and new[name].capacitance is not None]
    if inputs:
        name = max(inputs, key=lambda pin: new[pin].capacitance - budget[pin].capacitance)
        notes.append(f'{corner}: largest rise of input capacitance {new[name].capacitance - budget[name].capacitance:+.4f} fF '
                     f'at {name}')
    return rows, notes


def main():
    parser = argparse.ArgumentParser(
        description='Compare the partition timing views with the budget at every pin.',
        epilog='Exit 0 when every pin is inside the budget, 1 when one is outside or missing, '
               'and 2 when a view cannot be read.')
    parser.add_argument('--slow', nargs=2, metavar=('BUDGET', 'NEW'), required=True, help='SS views')
    parser.add_argument('--fast', nargs=2, metavar=('BUDGET', 'NEW'), required=True, help='FF views')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    failures = []
    rows = []
    notes = []
    try:
        for corner, (budget_path, new_path) in (('SS', args.slow), ('FF', args.fast)):
            corner_rows, corner_notes = compare_corner(corner, budget_path, new_path, failures)
            rows += corner_rows
            notes += corner_notes
    except ViewError as error:
        print(f'compare_views: FAIL, {error}')
        with open(args.report, 'w') as report:
            report.write(f'view comparison: FAIL, {error}\n')
        return 2

    lines = [f'budget SS {args.slow[0]}', f'new    SS {args.slow[1]}',
             f'budget FF {args.fast[0]}', f'new    FF {args.fast[1]}', '',
             'Change is in ps, positive against the budget (later at SS, earlier or',
             'more hold at FF), worst over every table entry of the pin group.', '',
             f'{"corner":6} {"check":20} {"pin group":11} {"tables":>6} {"change":>8}  {"verdict":7} worst pin']
    for corner, rule, name, tables, change, worst_pin, verdict in rows:
        lines.append(f'{corner:6} {rule:20} {name:11} {tables:6d} {change:+8.2f}  {verdict:7} {worst_pin}')
    lines += ['', 'Not judged:'] + ['  ' + note for note in notes]
    if failures:
        lines += ['', 'Failures:'] + ['  ' + failure for failure in failures]
    lines += ['', f'view comparison: {"FAIL" if failures else "PASS"}']
    with open(args.report, 'w') as report:
        report.write('\n'.join(lines) + '\n')
    for failure in failures:
        print(f'compare_views: {failure}')
    print(f'compare_views: {"FAIL" if failures else "PASS"}, table in {args.report}')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
