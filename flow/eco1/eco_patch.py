#!/usr/bin/env python3
"""Finds the registers that the patched netlist changes and writes the cells to copy into the start database."""

import argparse
import hashlib
import re
import sys

WIDTH = 16384                 # random patterns per signal
MASK = (1 << WIDTH) - 1
LEAST_ONES = 64               # fewer ones or zeros than this is too biased to match on
SCAN_TWIN = re.compile(r'^DFFHQNx(\d)_ASAP7_75t_')
INVERTER = 'INVx2_ASAP7_75t_R'
PREFIX = 'eco1_'


# NETLIST TABLES
class Netlist:
    def __init__(self, path):
        self.cells = {}       # name -> dict(master, kind, x, y, dont_touch, pins)
        self.ports = {}       # name -> (direction, net)
        self.functions = {}   # master -> {output pin: function}
        self.drivers = {}     # net -> (cell, pin) or ('', port)
        self.loads = {}       # net -> [(cell, pin) or ('', port)]
        with open(path) as table:
            for number, line in enumerate(table, 1):
                fields = line.rstrip('\n').split('\t')
                kind = fields[0]
                if kind == 'I' and len(fields) == 7:
                    name, master, cell_kind, x, y, dont_touch = fields[1:]
                    self.cells[name] = dict(master=master, kind=cell_kind, x=int(x), y=int(y),
                                            dont_touch=dont_touch == '1', pins={})
                elif kind == 'P' and len(fields) == 5:
                    cell, pin, direction, net = fields[1:]
                    self.cells[cell]['pins'][pin] = (direction, net)
                elif kind == 'T' and len(fields) == 4:
                    self.ports[fields[1]] = (fields[2], fields[3])
                elif kind == 'F' and len(fields) == 4:
                    self.functions.setdefault(fields[1], {})[fields[2]] = fields[3]
                else:
                    sys.exit(f'{path}:{number}: line not understood: {line.strip()}')
        for name, cell in self.cells.items():
            for pin, (direction, net) in cell['pins'].items():
                if net == '-':
                    continue
                if direction == 'OUTPUT':
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, (direction, net) in self.ports.items():
            if net == '-':
                continue
            if direction == 'INPUT':
                self.drivers[net] = ('', port)
            else:
                self.loads.setdefault(net, []).append(('', port))

    def is_sequential(self, master):
        functions = self.functions.get(master, {})
        if not functions:
            return False
        inputs = set()
        for cell in self.cells.values():
            if cell['master'] == master:
                inputs = {pin for pin, (direction, _) in cell['pins'].items() if direction != 'OUTPUT'}
                break
        for function in functions.values():
            names = set(re.findall(r'[A-Za-z_][A-Za-z0-9_]*', function))
            if not function or not names <= inputs:
                return True
        return False


# FUNCTIONS
def random_word(label):
    digest = b''
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.sha512(f'{label}:{counter}'.encode()).digest()
        counter += 1
    return int.from_bytes(digest[:WIDTH // 8], 'little')


def evaluate(function, values):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()']", function)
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
            return ~primary() & MASK
        if token == '(':
            value = disjunction()
            if take() != ')':
                raise ValueError(function)
            result = value
        elif token == '1':
            result = MASK
        elif token == '0':
            result = 0
        else:
            result = values[token]
        while peek() == "'":
            take()
            result = ~result & MASK
        return result

    def conjunction():
        value = primary()
        while peek() in ('*',) or (peek() not in (None, '+', '^', ')') and peek() != "'"):
            if peek() == '*':
                take()
            value &= primary()
        return value

    def exclusive():
        value = conjunction()
        while peek() == '^':
            take()
            value ^= conjunction()
        return value

    def disjunction():
        value = exclusive()
        while peek() == '+':
            take()
            value |= exclusive()
        return value

    value = disjunction()
    if position != len(tokens):
        raise ValueError(f'function not understood: {function}')
    return value


def signatures(netlist, label):
    """Simulates the netlist on random register, macro and port values.

    Each net also gets its support, the set of sources in its fan-in, as a
    bit set over source names that both netlists share.
    """
    values = {}
    supports = {}
    for port, (direction, net) in netlist.ports.items():
        if direction == 'INPUT' and net != '-':
            values[net] = random_word(f'port:{port}')
            supports[net] = source_bit(f'port:{port}')
    combinational = []
    for name, cell in netlist.cells.items():
        master = cell['master']
        if cell['kind'] == 'physical' or (cell['kind'] == 'cell' and master not in netlist.functions):
            continue
        if cell['kind'] == 'macro' or netlist.is_sequential(master):
            for pin, (direction, net) in cell['pins'].items():
                if direction != 'OUTPUT' or net == '-':
                    continue
                function = netlist.functions.get(master, {}).get(pin, '')
                state = random_word(f'register:{name}')
                if function == 'IQ':
                    values[net] = state
                    supports[net] = source_bit(f'register:{name}')
                elif function == 'IQN':
                    values[net] = ~state & MASK
                    supports[net] = source_bit(f'register:{name}')
                else:
                    values[net] = random_word(f'output:{name}/{pin}')
                    supports[net] = source_bit(f'output:{name}/{pin}')
            continue
        combinational.append(name)

    # Levelize by repeated passes; a cell is evaluated once all inputs are known.
    remaining = combinational
    while remaining:
        waiting = []
        for name in remaining:
            cell = netlist.cells[name]
            inputs = {}
            support = 0
            ready = True
            for pin, (direction, net) in cell['pins'].items():
                if direction == 'OUTPUT':
                    continue
                if net == '-':
                    inputs[pin] = random_word(f'{label}:open:{name}/{pin}')
                    support |= source_bit(f'{label}:open:{name}/{pin}')
                elif net in values:
                    inputs[pin] = values[net]
                    support |= supports[net]
                elif net not in netlist.drivers:
                    values[net] = random_word(f'{label}:undriven:{net}')
                    supports[net] = source_bit(f'{label}:undriven:{net}')
                    inputs[pin] = values[net]
                    support |= supports[net]
                else:
                    ready = False
                    break
            if not ready:
                waiting.append(name)
                continue
            for pin, function in netlist.functions[cell['master']].items():
                direction, net = cell['pins'].get(pin, ('OUTPUT', '-'))
                if net != '-':
                    values[net] = evaluate(function, inputs)
                    supports[net] = support
        if len(waiting) == len(remaining):
            sys.exit(f'{label}: combinational loop through {waiting[:5]}')
        remaining = waiting
    return values, supports


SOURCES = {}


def source_bit(label):
    if label not in SOURCES:
        SOURCES[label] = 1 << len(SOURCES)
    return SOURCES[label]


def biased(value):
    ones = bin(value).count('1')
    return min(ones, WIDTH - ones) < LEAST_ONES


# PATCH
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='table of the start database')
    parser.add_argument('--patched', required=True, help='table of the patched netlist')
    parser.add_argument('--tcl', required=True, help='edits for the layout step')
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    start = Netlist(arguments.start)
    patched = Netlist(arguments.patched)
    start_values, start_supports = signatures(start, 'start')
    patched_values, patched_supports = signatures(patched, 'patched')

    # Registers of the patched netlist: new ones, and those whose next state differs.
    def registers(netlist):
        return {name for name, cell in netlist.cells.items()
                if cell['kind'] == 'cell' and cell['master'] in netlist.functions
                and netlist.is_sequential(cell['master'])}

    start_registers = registers(start)
    patched_registers = registers(patched)
    new_registers = sorted(patched_registers - start_registers)
    lost_registers = sorted(start_registers - patched_registers)
    if lost_registers:
        sys.exit(f'registers of the start database missing from the patched netlist: {lost_registers[:10]}')
    changed_registers = []
    for name in sorted(patched_registers & start_registers):
        old_net = start.cells[name]['pins']['D'][1]
        new_net = patched.cells[name]['pins']['D'][1]
        if old_net not in start_values or new_net not in patched_values:
            sys.exit(f'{name}: no value on its D pin')
        if (start_values[old_net], start_supports[old_net]) != (patched_values[new_net], patched_supports[new_net]):
            changed_registers.append(name)

    # Nets of the start database by value and support. Two nets match only
    # where both agree: a value alone can hide a difference in a rare input
    # pattern, such as a reset term that a decoded condition also feeds.
    # Port nets ahead of their buffers, nets of untouchable cells and biased
    # values are never used as cut points.
    port_nets = {net for _, net in start.ports.values()}
    by_value = {}
    reference = [start.cells[name] for name in changed_registers if name in start.cells]
    reference += [cell for name, cell in start.cells.items() if name.startswith('u_strobe.')]
    centre_x = sum(cell['x'] for cell in reference) / max(len(reference), 1)
    centre_y = sum(cell['y'] for cell in reference) / max(len(reference), 1)
    for net, value in start_values.items():
        if net in port_nets or biased(value):
            continue
        driver, pin = start.drivers.get(net, ('', ''))
        if not driver or start.cells[driver]['dont_touch'] or start.cells[driver]['kind'] != 'cell':
            continue
        cell = start.cells[driver]
        distance = abs(cell['x'] - centre_x) + abs(cell['y'] - centre_y)
        key = (value, start_supports[net])
        best = by_value.get(key)
        if best is None or distance < best[0]:
            by_value[key] = (distance, net)

    # Copy the cones back from each register's D pin to the first net that
    # the start database holds with the same value.
    new_cells = []            # (name, master)
    new_nets = []
    connections = []          # (cell, pin, net)
    copied = {}               # patched cell -> new name
    mapped = {}               # patched net -> start or new net
    cut_points = []
    inverted = []

    def new_net():
        name = f'{PREFIX}net_{len(new_nets)}'
        new_nets.append(name)
        return name

    def new_cell(master):
        name = f'{PREFIX}cell_{len(new_cells)}'
        new_cells.append((name, master))
        return name

    def map_net(net):
        if net in mapped:
            return mapped[net]
        value = patched_values[net]
        driver, pin = patched.drivers.get(net, ('', ''))
        if driver in new_registers:
            mapped[net] = register_output(driver, pin)
            return mapped[net]
        support = patched_supports[net]
        if (value, support) in by_value:
            mapped[net] = by_value[(value, support)][1]
            cut_points.append((net, mapped[net]))
            return mapped[net]
        complement = (~value & MASK, support)
        if complement in by_value and not biased(value):
            source = by_value[complement][1]
            inverter = new_cell(INVERTER)
            output = new_net()
            connections.append((inverter, 'A', source))
            connections.append((inverter, 'Y', output))
            inverted.append((net, source))
            mapped[net] = output
            return output
        if not driver:
            sys.exit(f'patched net {net} has no driver and no match in the start database')
        cell = patched.cells[driver]
        if cell['kind'] != 'cell' or patched.is_sequential(cell['master']):
            sys.exit(f'patched net {net} comes from {driver}, which the start database lacks')
        if driver not in copied:
            copied[driver] = new_cell(cell['master'])
            for cell_pin, (direction, cell_net) in cell['pins'].items():
                if direction == 'OUTPUT' and cell_net != '-':
                    mapped.setdefault(cell_net, new_net())
                    connections.append((copied[driver], cell_pin, mapped[cell_net]))
            for cell_pin, (direction, cell_net) in cell['pins'].items():
                if direction != 'OUTPUT' and cell_net != '-':
                    connections.append((copied[driver], cell_pin, map_net(cell_net)))
        return mapped[net]

    register_nets = {}

    def register_output(name, pin):
        key = (name, pin)
        if key not in register_nets:
            register_nets[key] = new_net()
        return register_nets[key]

    rewired = []
    for name in changed_registers:
        rewired.append((name, 'D', map_net(patched.cells[name]['pins']['D'][1])))
    register_pins = []
    for name in new_registers:
        cell = patched.cells[name]
        match = SCAN_TWIN.match(cell['master'])
        if not match:
            sys.exit(f'{name}: {cell["master"]} has no scan twin')
        for pin, (direction, net) in cell['pins'].items():
            if pin == 'CLK' or net == '-':
                continue
            if direction == 'OUTPUT':
                register_pins.append((name, pin, register_output(name, pin)))
            else:
                register_pins.append((name, pin, map_net(net)))

    # EDITS
    def tcl_list(rows):
        return '\n'.join('  {' + ' '.join('{' + str(field) + '}' for field in row) + '}' for row in rows)

    with open(arguments.tcl, 'w') as tcl:
        tcl.write('# Generated by flow/eco1/eco_patch.py from the start database and the patched netlist.\n')
        tcl.write('set eco_cells {\n' + tcl_list(new_cells) + '\n}\n')
        tcl.write('set eco_registers {\n' + tcl_list(
            [(name, 'SDFHx' + SCAN_TWIN.match(patched.cells[name]['master']).group(1) + '_ASAP7_75t_R')
             for name in new_registers]) + '\n}\n')
        tcl.write('set eco_nets {\n' + '\n'.join('  {' + name + '}' for name in new_nets) + '\n}\n')
        tcl.write('set eco_connections {\n' + tcl_list(connections + register_pins) + '\n}\n')
        tcl.write('set eco_rewired {\n' + tcl_list(rewired) + '\n}\n')

    masters = {}
    for _, master in new_cells:
        masters[master] = masters.get(master, 0) + 1
    with open(arguments.report, 'w') as report:
        report.write(f'patterns per signal: {WIDTH}\n')
        report.write(f'new registers: {len(new_registers)}\n')
        for name in new_registers:
            report.write(f'  {name}\n')
        report.write(f'changed registers: {len(changed_registers)}\n')
        for name in changed_registers:
            report.write(f'  {name}\n')
        report.write(f'copied cells: {len(new_cells)}\n')
        for master in sorted(masters):
            report.write(f'  {master} {masters[master]}\n')
        report.write(f'cut points: {len(cut_points)}\n')
        for net, target in cut_points:
            report.write(f'  {net} -> {target}\n')
        report.write(f'inverted cut points: {len(inverted)}\n')
        for net, target in inverted:
            report.write(f'  {net} -> !{target}\n')
    print(f'eco1 patch: {len(new_registers)} new and {len(changed_registers)} changed registers, '
          f'{len(new_cells)} cells to copy, {len(cut_points) + len(inverted)} cut points')


if __name__ == '__main__':
    main()
