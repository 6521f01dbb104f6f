#!/usr/bin/env python3
import argparse
import csv
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import compare_views  # noqa: E402

AXIS_NAMES = {'input_net_transition': 'slew', 'constrained_pin_transition': 'slew',
              'related_pin_transition': 'clock slew', 'total_output_net_capacitance': 'load'}
AXIS_UNITS = {'slew': 'ps', 'clock slew': 'ps', 'load': 'fF'}


class TableError(Exception):
    pass


def read_rows(path, key):
    try:
        with open(path) as stream:
            rows = list(csv.DictReader(stream, delimiter='\t'))
    except OSError as error:
        raise TableError(f'{path}: {error.strerror}')
    if not rows or key not in rows[0]:
        raise TableError(f'{path}: no rows with a {key} column')
    return {row[key]: row for row in rows}


# WORST TABLE ENTRY
# The entry of the worst pin's table where the change against the budget is
# largest, on the joined grid of both tables as the comparison reads them.
def worst_entry(budget_table, new_table, sign):
    axes = [sorted(set(a) | set(b)) for a, b in zip(budget_table.indices, new_table.indices)]
    points = [[]]
    for axis in axes:
        points = [point + [x] for point in points for x in axis]
    best = None
    for point in points:
        change = sign * (new_table.value(point) - budget_table.value(point))
        if best is None or change > best[0]:
            best = (change, point)
    change, point = best
    words = []
    for variable, value in zip(budget_table.variables, point):
        name = AXIS_NAMES.get(variable, variable)
        words.append(f'{name} {value:g} {AXIS_UNITS.get(name, "")}'.strip())
    return change, ', '.join(words) or 'scalar'


def group_rows(budget_views, new_views):
    rows = []
    for corner in ('SS', 'FF'):
        _, _, budget = compare_views.read_view(budget_views[corner])
        _, _, new = compare_views.read_view(new_views[corner])
        for rule, direction, timing_type, early, kinds, sign in compare_views.RULES[corner]:
            groups = {}
            for name in sorted(set(budget) & set(new)):
                if budget[name].direction != direction:
                    continue
                for arc in sorted(set(budget[name].arcs) & set(new[name].arcs)):
                    if arc[1] != timing_type or arc[2] != early:
                        continue
                    for kind in kinds:
                        if kind not in budget[name].arcs[arc] or kind not in new[name].arcs[arc]:
                            continue
                        change, entry = worst_entry(budget[name].arcs[arc][kind], new[name].arcs[arc][kind], sign)
                        group = compare_views.pin_group(name)
                        if group not in groups or change > groups[group][0]:
                            groups[group] = (change, name, kind, entry)
            for group, (change, pin, kind, entry) in sorted(groups.items()):
                rows.append((corner, rule, group, change, pin, kind, entry))
    return rows


# PARTS OF A PATH
# Each part's change, counted against the budget: positive where it moves
# the view the wrong way (later at SS, earlier or more hold at FF).
PARTS = (('clock', 'clock'), ('register_time', 'register'), ('port_cell', 'port cell'),
         ('cells', 'cells'), ('wire', 'wire'))


def adverse_changes(corner, direction, old, new):
    signs = {
        ('SS', 'input'): {'clock': -1, 'register_time': 1, 'port_cell': 1, 'cells': 1, 'wire': 1},
        ('FF', 'input'): {'clock': 1, 'register_time': 1, 'port_cell': -1, 'cells': -1, 'wire': -1},
        ('SS', 'output'): {'clock': 1, 'register_time': 1, 'port_cell': 1, 'cells': 1, 'wire': 1},
        ('FF', 'output'): {'clock': -1, 'register_time': -1, 'port_cell': -1, 'cells': -1, 'wire': -1},
    }[(corner, direction)]
    return {part: signs[part] * (float(new[part]) - float(old[part])) for part, _ in PARTS}


def cell_count(row):
    return len(row['path'].split()) - 1


def fmt(value):
    return f'{value:+.1f}'


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append('  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description='Port paths of two partitions against the budget, by pin group.')
    parser.add_argument('--budget', nargs=2, metavar=('SS', 'FF'), required=True, help="the budget's views")
    parser.add_argument('--views', nargs=2, metavar=('SS', 'FF'), required=True, help='the new views')
    parser.add_argument('--reference', required=True, help='folder of the reference paths and arrivals')
    parser.add_argument('--new', required=True, help='folder of the new paths and arrivals')
    parser.add_argument('--label', nargs=2, default=('reference', 'new'), metavar=('REFERENCE', 'NEW'))
    parser.add_argument('--groups', required=True, help='RST table by pin group, written')
    parser.add_argument('--registers', required=True, help='table of port-facing registers, written')
    args = parser.parse_args()

    try:
        groups = group_rows({'SS': args.budget[0], 'FF': args.budget[1]}, {'SS': args.views[0], 'FF': args.views[1]})
        paths = {(side, corner): read_rows(os.path.join(folder, f'paths_{corner}.tsv'), 'port')
                 for side, folder in (('reference', args.reference), ('new', args.new)) for corner in ('SS', 'FF')}
        arrivals = {(side, corner): read_rows(os.path.join(folder, f'arrivals_{corner}.tsv'), 'register')
                    for side, folder in (('reference', args.reference), ('new', args.new)) for corner in ('SS', 'FF')}
    except (TableError, compare_views.ViewError) as error:
        print(f'port_table: FAIL, {error}')
        return 2

    # BY PIN GROUP
    old_label, new_label = args.label
    header = ['corner', 'check', 'group', 'change', 'worst pin and table entry', 'moved against ' + old_label,
              f'clock {old_label} / {new_label}', 'register', 'port cell', 'cells', 'wire']
    rows = []
    outside = 0
    for corner, rule, group, change, pin, kind, entry in groups:
        old = paths[('reference', corner)].get(pin)
        new = paths[('new', corner)].get(pin)
        if old is None or new is None:
            print(f'port_table: FAIL, no path of {pin} at {corner}')
            return 2
        outside += change > compare_views.TOLERANCE_PS
        moved = adverse_changes(corner, old['direction'], old, new)
        named = [f'{label} {fmt(moved[part])}' for part, label in PARTS if moved[part] >= 1.0]
        if cell_count(new) != cell_count(old):
            named.append(f'{cell_count(old)} to {cell_count(new)} cells')
        check = rule.replace('output delay, ', '')
        rows.append([corner, check, group, f'{change:+.2f}', f'{pin} {kind.replace("_", " ")}, {entry}',
                     ', '.join(named) or 'none over 1 ps',
                     f'{float(old["clock"]):.1f} / {float(new["clock"]):.1f}',
                     f'{float(old["register_time"]):.1f} / {float(new["register_time"]):.1f}',
                     f'{float(old["port_cell"]):.1f} / {float(new["port_cell"]):.1f}',
                     f'{float(old["cells"]):.1f} / {float(new["cells"]):.1f}',
                     f'{float(old["wire"]):.1f} / {float(new["wire"]):.1f}'])
    lines = [f'.. Generated by scripts/port_table.py: {len(groups)} pin groups, {outside} outside the budget.', '']
    lines += rst_table(header, rows)

    # ARRIVALS BY ROLE
    summary = []
    for role in ('in', 'out', 'both'):
        for corner, column in (('SS', 'early'), ('SS', 'late'), ('FF', 'early'), ('FF', 'late')):
            values = {}
            for side in ('reference', 'new'):
                table = arrivals[(side, corner)]
                values[side] = [float(row[column]) for row in table.values() if row['role'] == role]
            if not values['reference'] or not values['new']:
                continue
            summary.append([role, corner, column, str(len(values['reference'])), str(len(values['new'])),
                            f'{min(values["reference"]):.1f} to {max(values["reference"]):.1f}',
                            f'{min(values["new"]):.1f} to {max(values["new"]):.1f}',
                            f'{statistics.mean(values["new"]) - statistics.mean(values["reference"]):+.1f}'])
    gated = sum(1 for row in arrivals[('new', 'SS')].values() if row['gate'] != '-')
    lines += ['', f'.. Port-facing registers: {len(arrivals[("new", "SS")])} in {new_label}, {gated} behind a clock gate.', '']
    lines += rst_table(['role', 'corner', 'arrival', f'{old_label} count', f'{new_label} count',
                        f'{old_label} ps', f'{new_label} ps', 'mean change'], summary)
    with open(args.groups, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')

    # EACH REGISTER
    def base(name):
        return re.sub(r'\$_[A-Z0-9_]+_$', '', name)
    reference_names = {base(name): name for name in arrivals[('reference', 'SS')]}
    with open(args.registers, 'w') as stream:
        stream.write(f'# Generated by scripts/port_table.py. Clock arrival at each port-facing register in ps, '
                     f'early and late, {old_label} then {new_label}.\n')
        stream.write('\t'.join(['register', 'role', 'gate', f'{old_label} SS early', f'{old_label} SS late',
                                f'{old_label} FF early', f'{old_label} FF late', f'{new_label} SS early',
                                f'{new_label} SS late', f'{new_label} FF early', f'{new_label} FF late']) + '\n')
        for name in sorted(arrivals[('new', 'SS')]):
            new_ss = arrivals[('new', 'SS')][name]
            new_ff = arrivals[('new', 'FF')][name]
            old_name = reference_names.get(base(name))
            if old_name:
                old_ss = arrivals[('reference', 'SS')][old_name]
                old_ff = arrivals[('reference', 'FF')][old_name]
                old = [old_ss['early'], old_ss['late'], old_ff['early'], old_ff['late']]
            else:
                old = ['-'] * 4
            stream.write('\t'.join([name, new_ss['role'], new_ss['gate'], *old, new_ss['early'], new_ss['late'],
                                    new_ff['early'], new_ff['late']]) + '\n')
    print(f'port_table: {len(groups)} pin groups, {outside} outside the budget; tables in {args.groups} '
          f'and {args.registers}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
