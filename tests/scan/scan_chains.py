#!/usr/bin/env python3

import argparse
import re
import sys


# LIBERTY

def read_liberty(paths):
    """Return each cell's pins as {pin: (direction, function)}, its scan pins and its kind."""
    cells = {}
    group_pattern = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
    attribute_pattern = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        stack = []
        cell = None
        pin = None
        with open(path) as liberty:
            for line in liberty:
                group = group_pattern.match(line)
                if group:
                    kind = group.group(1)
                    name = group.group(2).split(',')[0].strip().strip('"')
                    stack.append(kind)
                    if kind == 'cell' and len(stack) == 2:
                        cell = {'pins': {}, 'scan': {}, 'kind': 'logic'}
                        cells[name] = cell
                    elif kind in ('pin', 'bus') and cell is not None:
                        pin = name
                        if 'test_cell' not in stack:
                            cell['pins'].setdefault(pin, ['input', ''])
                    elif kind in ('ff', 'ff_bank') and 'test_cell' not in stack:
                        cell['kind'] = 'flop'
                    elif kind in ('latch', 'latch_bank') and 'test_cell' not in stack:
                        cell['kind'] = 'latch'
                    elif kind == 'memory':
                        cell['kind'] = 'macro'
                else:
                    attribute = attribute_pattern.match(line)
                    if attribute and cell is not None and stack and stack[-1] in ('pin', 'bus'):
                        key, value = attribute.groups()
                        if 'test_cell' in stack:
                            if key == 'signal_type':
                                cell['scan'][value] = pin
                        elif key == 'direction':
                            cell['pins'][pin][0] = value
                        elif key == 'function':
                            cell['pins'][pin][1] = value.replace(' ', '')
                    elif attribute and cell is not None and attribute.group(1) == 'clock_gating_integrated_cell':
                        cell['kind'] = 'clock_gate'
                line_without_strings = re.sub(r'"[^"]*"', '', line)
                opened = line_without_strings.count('{') - (1 if group else 0)
                stack.extend(['group'] * opened)
                for _ in range(line_without_strings.count('}')):
                    kind = stack.pop()
                    if kind == 'cell' and len(stack) == 1:
                        cell = None
    return cells


# NETLIST

TOKEN = re.compile(r"""
      (?P<comment>//[^\n]*|/\*.*?\*/)
    | (?P<escaped>\\\S+)
    | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<symbol>[()\[\]{}:;,.=#])
    | (?P<space>\s+)
    | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


def tokens_of(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ('comment', 'space'):
            continue
        if kind == 'other':
            raise ValueError(f'unexpected character {match.group()!r}')
        yield match.group()


class Netlist:
    """One flat module: its ports, its instances' pin connections and its assigns."""

    def __init__(self, path, top):
        with open(path) as source:
            tokens = list(tokens_of(source.read()))
        self.position = 0
        self.tokens = tokens
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.assigns = {}
        self.read_module(top)

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, token):
        found = self.next()
        if found != token:
            raise ValueError(f'expected {token!r}, found {found!r} at token {self.position}')

    def skip_to(self, token):
        while self.next() != token:
            pass

    def read_module(self, top):
        while self.position < len(self.tokens):
            if self.next() == 'module' and self.next() == top:
                break
        else:
            raise ValueError(f'module {top} not found')
        self.skip_to(';')
        while True:
            token = self.next()
            if token == 'endmodule':
                return
            if token in ('input', 'output', 'inout', 'wire'):
                self.read_declaration(token)
            elif token == 'assign':
                target = self.read_expression()
                self.expect('=')
                source = self.read_expression()
                self.expect(';')
                for target_bit, source_bit in zip(target, source):
                    self.assigns[target_bit] = source_bit
            else:
                self.read_instance(token)

    def read_range(self):
        self.expect('[')
        high = int(self.next())
        self.expect(':')
        low = int(self.next())
        self.expect(']')
        return high, low

    def read_declaration(self, kind):
        bits = None
        if self.peek() == '[':
            high, low = self.read_range()
            bits = range(high, low - 1, -1) if high >= low else range(high, low + 1)
        while True:
            name = self.next()
            names = [f'{name}[{bit}]' for bit in bits] if bits is not None else [name]
            if kind == 'input':
                self.inputs.update(names)
            elif kind == 'output':
                self.outputs.update(names)
            token = self.next()
            if token == ';':
                return

    def read_expression(self):
        """Return the bits of an expression, most significant first."""
        token = self.next()
        if token == '{':
            bits = []
            while True:
                bits.extend(self.read_expression())
                token = self.next()
                if token == '}':
                    return bits
        if token[0].isdigit():
            return [token]
        if self.peek() == '[':
            self.next()
            high = self.next()
            if self.peek() == ':':
                self.next()
                low = self.next()
                self.expect(']')
                step = -1 if int(high) >= int(low) else 1
                return [f'{token}[{bit}]' for bit in range(int(high), int(low) + step, step)]
            self.expect(']')
            return [f'{token}[{high}]']
        return [token]

    def read_instance(self, cell):
        if self.peek() == '#':
            raise ValueError(f'parameterized instance of {cell} in a flat netlist')
        name = self.next()
        connections = {}
        self.expect('(')
        while self.peek() != ')':
            self.expect('.')
            pin = self.next()
            self.expect('(')
            connections[pin] = self.read_expression() if self.peek() != ')' else []
            self.expect(')')
            if self.peek() == ',':
                self.next()
        self.expect(')')
        self.expect(';')
        self.instances[name] = (cell, connections)


# TRACING

def driver_map(netlist, cells):
    drivers = {}
    for name, (cell, connections) in netlist.instances.items():
        pins = cells.get(cell, {}).get('pins', {})
        for pin, bits in connections.items():
            if len(bits) == 1 and pins.get(pin, ('input',))[0] == 'output':
                drivers[bits[0]] = (name, pin)
    return drivers


def resolve(netlist, net):
    seen = set()
    while net in netlist.assigns and net not in seen:
        seen.add(net)
        net = netlist.assigns[net]
    return net


# Ports that the shift bench holds high.
SHIFT_PORTS = ('scan_en', 'scan_mode')


def shift_value(netlist, cells, drivers, net):
    """Return the constant that a net holds during shift, or None."""
    inverted = 0
    seen = set()
    while True:
        net = resolve(netlist, net)
        if net[0].isdigit():
            return int(net[-1]) ^ inverted if net[-1] in '01' else None
        if net in SHIFT_PORTS:
            return 1 ^ inverted
        if net in seen or net not in drivers:
            return None
        seen.add(net)
        instance, pin = drivers[net]
        cell_name, connections = netlist.instances[instance]
        cell = cells[cell_name]
        inputs = [name for name, (direction, _) in cell['pins'].items() if direction == 'input']
        function = cell['pins'][pin][1].strip('()')
        if not inputs and function in ('0', '1'):
            return int(function) ^ inverted
        if len(inputs) != 1 or function not in (inputs[0], f'!{inputs[0]}'):
            return None
        if function.startswith('!'):
            inverted ^= 1
        bits = connections.get(inputs[0], [])
        if len(bits) != 1:
            return None
        net = bits[0]


def evaluate(function, values):
    """Evaluate a Liberty function of 0 and 1 values."""
    expression = re.sub(r'!([A-Za-z_]\w*)', r'(1-\1)', function).replace('!(', '1-(')
    return eval(expression, {'__builtins__': {}}, dict(values)) & 1


def shift_input(netlist, cells, drivers, instance, pin):
    """The one input through which a gate passes the chain while shifting, and its inversion."""
    cell_name, connections = netlist.instances[instance]
    cell = cells[cell_name]
    inputs = [name for name, (direction, _) in cell['pins'].items() if direction == 'input']
    fixed = {}
    free = []
    for name in inputs:
        bits = connections.get(name, [])
        value = shift_value(netlist, cells, drivers, bits[0]) if len(bits) == 1 else None
        if value is None:
            free.append(name)
        else:
            fixed[name] = value
    if len(free) == 1:
        function = cell['pins'][pin][1]
        low = evaluate(function, {**fixed, free[0]: 0})
        high = evaluate(function, {**fixed, free[0]: 1})
        if low != high:
            return free[0], bool(low)
    raise ValueError(f'passes through {instance} ({cell_name}, pin {pin})')


def trace_chain(netlist, cells, drivers, chain, scan_in, scan_out):
    """Walk from scan_out back to scan_in; return the flops, the inversion and the latches."""
    flops = []
    latches = []
    inverted = False
    net = resolve(netlist, f'{scan_out}[{chain}]')
    visited = set()
    while True:
        if net in netlist.inputs:
            if net != f'{scan_in}[{chain}]':
                raise ValueError(f'chain {chain} starts at input {net}')
            break
        if net in visited:
            raise ValueError(f'chain {chain} loops at net {net}')
        visited.add(net)
        if net not in drivers:
            raise ValueError(f'chain {chain}: net {net} has no driver ({len(flops)} flops traced)')
        instance, pin = drivers[net]
        cell_name, connections = netlist.instances[instance]
        cell = cells[cell_name]
        inputs = [name for name, (direction, _) in cell['pins'].items() if direction == 'input']
        function = cell['pins'][pin][1]
        if cell['kind'] == 'flop':
            scan_data = cell['scan'].get('test_scan_in')
            if scan_data is None:
                raise ValueError(f'chain {chain} reaches {instance}, a {cell_name} without scan input')
            if function.endswith('_N') or cell['scan'].get('test_scan_out_inverted') == pin:
                inverted = not inverted
            flops.append(instance)
            next_pin = scan_data
        elif cell['kind'] == 'latch' and 'D' in inputs:
            latches.append(instance)
            next_pin = 'D'
        elif cell['kind'] == 'logic' and instance.startswith('scan_out_gate_') and function in ('(A&B)', 'A&B'):
            # The scan output's AND gate with scan_mode, which the shift bench holds at 1.
            next_pin = 'A'
        elif cell['kind'] == 'logic' and len(inputs) == 1 and function in (inputs[0], f'({inputs[0]})'):
            next_pin = inputs[0]
        elif cell['kind'] == 'logic' and len(inputs) == 1 and function in (f'!{inputs[0]}', f'(!{inputs[0]})'):
            inverted = not inverted
            next_pin = inputs[0]
        elif cell['kind'] == 'logic':
            # A gate whose other inputs hold constants while shifting, such as a spare mux on
            # scan_en in a metal-only fix, passes its one free input.
            try:
                next_pin, flips = shift_input(netlist, cells, drivers, instance, pin)
            except ValueError as error:
                raise ValueError(f'chain {chain} {error}') from None
            inverted ^= flips
        else:
            raise ValueError(f'chain {chain} passes through {instance} ({cell_name}, pin {pin})')
        bits = connections.get(next_pin, [])
        if len(bits) != 1 or bits[0][0].isdigit():
            raise ValueError(f'chain {chain}: {instance}.{next_pin} is not driven by a net')
        net = resolve(netlist, bits[0])
    flops.reverse()
    latches.reverse()
    return flops, inverted, latches


def main():
    parser = argparse.ArgumentParser(
        description='Trace every scan chain of a netlist from its scan_out pin back to scan_in.')
    parser.add_argument('netlist')
    parser.add_argument('--top', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--chains', type=int, required=True)
    parser.add_argument('--scan-in', default='scan_in')
    parser.add_argument('--scan-out', default='scan_out')
    parser.add_argument('--plusargs', help='write the lengths and inversions as simulator plusargs')
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    netlist = Netlist(arguments.netlist, arguments.top)
    drivers = driver_map(netlist, cells)

    plusargs = [f'+chains={arguments.chains}']
    failed = False
    print(f'{"chain":>5} {"flops":>6} {"inverted":>8} {"latches":>7}  first and last flop')
    for chain in range(arguments.chains):
        try:
            flops, inverted, latches = trace_chain(netlist, cells, drivers, chain,
                                                   arguments.scan_in, arguments.scan_out)
        except (ValueError, KeyError) as error:
            print(f'{chain:>5} traced no chain: {error}')
            failed = True
            continue
        first, last = (flops[0], flops[-1]) if flops else ('-', '-')
        print(f'{chain:>5} {len(flops):>6} {"yes" if inverted else "no":>8} {len(latches):>7}  {first} ... {last}')
        plusargs += [f'+length{chain}={len(flops)}', f'+inverted{chain}={int(inverted)}']
        if not flops:
            failed = True

    if failed:
        print('scan chains: FAIL, a chain could not be traced')
        return 1
    if arguments.plusargs:
        with open(arguments.plusargs, 'w') as output:
            output.write('\n'.join(plusargs) + '\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
