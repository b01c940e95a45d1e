#!/usr/bin/env python3
import argparse
import bisect
import json
import os
import re
import shlex
import statistics
import subprocess
import sys

MEASURE_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'clock_parts.tcl')
POWER_HEADER = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']

# Parts by cell (the clock gates) or by instance name, in the order in which
# they are tried. Cells that the register-port clock reaches form the cfg_clk
# part whatever their name.
CONFIG_PART = 'cfg_clk chain and tree'
PARTS = [
    ('clock gates', None, re.compile(r'sky130_fd_sc_hd__sdlclkp_\d+$')),
    ('trunk buffers', re.compile(r'(clkbuf_trunk_(gate\d+|clk|west|east|root|core)(_\d+)+|clkbuf_root_free)$'), None),
    ('hubs', re.compile(r'clkbuf_hub_(gate\d+|core)_\d+$'), None),
    ('padding, hubs', re.compile(r'clkbuf_hubpad_(gate\d+|core)_\d+$'), None),
    ('padding, tree stage', re.compile(r'clkbuf_pad_(gate\d+|core|west|east)_\d+$'), None),
    ('padding, routed balance', re.compile(r'clkbuf_rpad\d*$'), None),
    ('routed slew buffers', re.compile(r'clkbuf_slew\d*$'), None),
    ('taps', re.compile(r'clkbuf_tap_(gate\d+|core|west|east)_\d+$'), None),
    ('inner buffers', re.compile(r'clkbuf_\d+_\S+$'), None),
    ('leaf buffers', re.compile(r'clkbuf_leaf_\S+$'), None),
    ('SRAM pin buffers', re.compile(r'clkbuf_sram_\d+$'), None),
    (CONFIG_PART, re.compile(r'(cfg_clk_delay\d*|clkbuf_rpad_cfg\d*)$'), None),
    ('dummy loads', re.compile(r'antload\d+$'), None),
]
PART_ORDER = [part for part, _, _ in PARTS]


class InputError(Exception):
    pass


def plain(name):
    return name.replace('\\', '')


# POWER TABLE
def read_power(path):
    power = {}
    with open(path) as stream:
        header = stream.readline().rstrip('\n').split('\t')
        if header != POWER_HEADER:
            raise InputError(f'{path}:1: expected the columns {" ".join(POWER_HEADER)}, got {" ".join(header)}')
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(POWER_HEADER):
                raise InputError(f'{path}:{number}: unparsed line: {line.strip()}')
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f'{path}:{number}: unparsed line: {line.strip()}') from None
            name = plain(fields[0])
            if name in power:
                raise InputError(f'{path}:{number}: {name} is listed twice')
            power[name] = (fields[1], *values)
    if not power:
        raise InputError(f'{path}: no instances')
    return power


# LIBERTY
LIBERTY_TOKEN = re.compile(r'''
    \s*(?:
      (?P<open>[A-Za-z_]\w*)\s*\((?P<group>[^)]*)\)\s*\{ |
      (?P<close>\}) |
      (?P<simple>[A-Za-z_]\w*)\s*:\s*(?P<value>"[^"]*"|[^;]*?)\s*; |
      (?P<complex>[A-Za-z_]\w*)\s*\((?P<arguments>[^)]*)\)\s*;
    )''', re.VERBOSE)


def numbers(text):
    return [float(value) for value in re.findall(r'[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?', text)]


def read_liberty(path):
    """Sequential cells and the internal power tables of their clock pins, and the nominal voltage."""
    with open(path) as stream:
        text = re.sub(r'/\*.*?\*/', ' ', stream.read(), flags=re.DOTALL).replace('\\\n', ' ')
    stack = []
    cells = {}
    voltage = None
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count('\n', 0, position) + 1
            raise InputError(f'{path}:{line}: unparsed Liberty text: {text[position:position + 60].strip()!r}')
        position = match.end()
        kinds = [entry[0] for entry in stack]
        if match.group('open'):
            kind = match.group('open')
            argument = match.group('group').strip().strip('"')
            stack.append([kind, argument, {}])
            if kind == 'cell' and kinds == ['library']:
                cells[argument] = {'sequential': None, 'clock_pins': {}}
            elif kind in ('ff', 'latch') and kinds == ['library', 'cell']:
                cells[stack[1][1]]['sequential'] = kind
        elif match.group('close'):
            if not stack:
                raise InputError(f'{path}: unbalanced braces')
            kind, argument, attributes = stack.pop()
            kinds = [entry[0] for entry in stack]
            if kind in ('rise_power', 'fall_power') and kinds == ['library', 'cell', 'pin', 'internal_power']:
                stack[3][2][kind] = (attributes.get('index_1', []), attributes.get('values', []))
            elif kind == 'internal_power' and kinds == ['library', 'cell', 'pin']:
                pin = stack[2]
                if 'related_pin' not in attributes and 'rise_power' in attributes and 'fall_power' in attributes:
                    pin[2].setdefault('tables', []).append((attributes['rise_power'], attributes['fall_power']))
            elif kind == 'pin' and kinds == ['library', 'cell']:
                if attributes.get('clock') == 'true' and 'tables' in attributes:
                    cells[stack[1][1]]['clock_pins'][argument] = attributes['tables']
        elif match.group('simple'):
            name = match.group('simple')
            value = match.group('value').strip('"')
            if stack:
                stack[-1][2][name] = value
            if name == 'nom_voltage' and kinds == ['library']:
                voltage = float(value)
        else:
            name = match.group('complex')
            if stack and name in ('index_1', 'values'):
                stack[-1][2][name] = numbers(match.group('arguments'))
    if stack:
        raise InputError(f'{path}: unbalanced braces at the end')
    if voltage is None:
        raise InputError(f'{path}: no nom_voltage')
    return cells, voltage


def table_value(table, slew):
    index, values = table
    if len(index) != len(values) or len(index) < 2:
        raise InputError('a clock pin power table has no index of its own or is not one-dimensional')
    position = min(max(bisect.bisect_left(index, slew), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (slew - low) / (high - low)


# CLOCK NETWORK
def measure(arguments, dump):
    environment = dict(os.environ,
                       PARTS_THREADS=str(arguments.threads),
                       PARTS_LIBS=' '.join([arguments.liberty] + arguments.macro_lib),
                       PARTS_DB=arguments.db,
                       PARTS_SDC=arguments.sdc,
                       PARTS_SPEF=arguments.spef,
                       PARTS_OUT=dump)
    if os.path.exists(dump):
        os.remove(dump)
    command = shlex.split(arguments.program) + [MEASURE_SCRIPT]
    if arguments.cpus:
        command = ['taskset', '-c', arguments.cpus] + command
    log_path = dump.replace('.txt', '.log')
    with open(log_path, 'w') as log:
        status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(dump):
        raise InputError(f'the measurement failed (exit {status}), see {log_path}')


def read_network(path):
    clocks = {}
    nets = {}
    opens = []
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            words = line.split()
            try:
                if words[0] == 'clock' and len(words) == 4:
                    clocks[words[1]] = {'period': float(words[2]), 'source': plain(words[3])}
                elif words[0] == 'net' and len(words) == 8:
                    current = {'clock': words[2], 'driver': plain(words[3]), 'driver_pin': plain(words[4]),
                               'cell': words[5], 'wire': float(words[6]), 'pins': float(words[7]), 'loads': []}
                    nets[plain(words[1])] = current
                elif words[0] == 'load' and len(words) in (5, 7) and current is not None:
                    load = {'kind': words[1], 'pin': plain(words[2]), 'cell': words[3], 'cap': float(words[4])}
                    if words[1] == 'register':
                        load['slews'] = (float(words[5]), float(words[6]))
                    elif len(words) != 5:
                        raise ValueError
                    current['loads'].append(load)
                elif words[0] == 'open' and len(words) == 2:
                    opens.append(plain(words[1]))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise InputError(f'{path}:{number}: unparsed line: {line.strip()}') from None
    if not clocks or not nets:
        raise InputError(f'{path}: no clock network')
    return clocks, nets, opens


def part_of(instance, cell, clock, config_clock):
    if clock == config_clock:
        return CONFIG_PART
    for part, name_pattern, cell_pattern in PARTS:
        if cell_pattern is not None:
            if cell_pattern.match(cell):
                return part
        elif name_pattern.match(instance):
            return part
    return None


def render(header, rows, aligns):
    widths = [max(len(str(row[column])) for row in [header] + rows if row is not None)
              for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        if row is None:
            lines.append('')
            continue
        cells = [str(value).ljust(width) if align == 'l' else str(value).rjust(width)
                 for value, width, align in zip(row, widths, aligns)]
        lines.append('  '.join(cells).rstrip())
    lines.append(rule)
    return lines


def milliwatts(watts):
    return f'{watts * 1e3:.2f}'


def main():
    parser = argparse.ArgumentParser(
        description='Clock network power of a signed-off layout by part, with the switching power of each part '
                    'split by what its nets drive.',
        epilog='Example, on run 67: python3 scripts/clock_parts.py --power SIGNOFF/power/instances.tsv '
               '--db SIGNOFF/layout/final.odb --spef SIGNOFF/parasitics/tt_025C_1v80.spef '
               '--report SIGNOFF/report.json --liberty $KIT/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib '
               '--macro-lib SRAM_TT.lib ... --sdc constraints/dme_pim_func.sdc --out build/clock_parts')
    parser.add_argument('--power', required=True, help="sign-off's per-instance power table (instances.tsv)")
    parser.add_argument('--db', required=True, help="sign-off's layout database")
    parser.add_argument('--spef', required=True, help='parasitics of the corner at which the power was found')
    parser.add_argument('--liberty', required=True, help='cell Liberty of that corner')
    parser.add_argument('--macro-lib', action='append', default=[], help='SRAM Liberty, once a file')
    parser.add_argument('--sdc', required=True)
    parser.add_argument('--report', help="sign-off's report.json, whose clock group the parts must sum to")
    parser.add_argument('--run', default='', help='name of the run, for the table title')
    parser.add_argument('--program', default='openroad -no_splash -no_init -exit',
                        help='command that runs an OpenROAD Tcl script')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--cpus', help='CPU list for taskset')
    parser.add_argument('--out', required=True, help='folder for the measurement, its log and the tables')
    arguments = parser.parse_args()

    try:
        for path in [arguments.power, arguments.db, arguments.spef, arguments.liberty, arguments.sdc,
                     *arguments.macro_lib, *([arguments.report] if arguments.report else [])]:
            if not os.path.isfile(path):
                raise InputError(f'{path} does not exist')
        os.makedirs(arguments.out, exist_ok=True)
        power = read_power(arguments.power)
        cells, voltage = read_liberty(arguments.liberty)
        dump = os.path.join(arguments.out, 'clock_network.txt')
        measure(arguments, dump)
        clocks, nets, opens = read_network(dump)
        lines, failures = tabulate(arguments, power, cells, voltage, clocks, nets, opens)
    except (InputError, OSError) as fault:
        print(f'clock parts: FAIL, {fault}')
        return 1

    lines.append('')
    lines += failures
    lines.append('clock parts: ' + (f'FAIL, {len(failures)} problems' if failures else 'PASS'))
    with open(os.path.join(arguments.out, 'clock_parts.txt'), 'w') as table:
        table.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 1 if failures else 0


def tabulate(arguments, power, cells, voltage, clocks, nets, opens):
    failures = []
    config_clock = next((name for name, clock in clocks.items() if clock['source'] == 'cfg_clk'), None)

    # CELLS OF THE NETWORK
    # A cell belongs to the network when it drives one of its nets.
    driven = {}
    for name, net in nets.items():
        if net['cell'] == '-':
            continue
        if net['driver'] in driven:
            failures.append(f'{net["driver"]} drives two clock nets')
        driven[net['driver']] = name
    input_net = {}
    for name, net in nets.items():
        for load in net['loads']:
            if load['kind'] == 'pass':
                input_net[load['pin'].rsplit('/', 1)[0]] = name

    # A cell that the clock passes through but whose output drives nothing
    # is a load like any other pin.
    for net in nets.values():
        for load in net['loads']:
            if load['kind'] == 'pass' and load['pin'].rsplit('/', 1)[0] not in driven:
                load['kind'] = 'other'

    parts = {part: {'cells': 0, 'internal': 0.0, 'switching': 0.0, 'leakage': 0.0, 'total': 0.0,
                    'wire': 0.0, 'register': 0.0, 'pass': 0.0, 'other': 0.0} for part in PART_ORDER}
    unknown = []
    missing = []
    density = {}
    # Cells that the clock enters but whose output drives nothing count with
    # the network, as in sign-off's clock group.
    members = {instance: (net_name, nets[net_name]['cell'], nets[net_name]['clock'])
               for instance, net_name in driven.items()}
    for pin in opens:
        instance = pin.rsplit('/', 1)[0]
        net_name, load = next((name, load) for name, net in nets.items() for load in net['loads']
                              if load['pin'].rsplit('/', 1)[0] == instance)
        members[instance] = (None, load['cell'], nets[net_name]['clock'])
    for instance, (net_name, cell_name, clock) in sorted(members.items()):
        part = part_of(instance, cell_name, clock, config_clock)
        if part is None:
            unknown.append(f'{instance} ({cell_name})')
            continue
        if instance not in power:
            missing.append(instance)
            continue
        _, internal, switching, leakage, total = power[instance]
        row = parts[part]
        row['cells'] += 1
        row['internal'] += internal
        row['switching'] += switching
        row['leakage'] += leakage
        row['total'] += total
        if net_name is None:
            continue

        # SWITCHING BY LOAD
        # The net's switching power is shared in proportion to capacitance,
        # since every part of one net toggles at the same rate.
        net = nets[net_name]
        loads = {'wire': net['wire'], 'register': 0.0, 'pass': 0.0, 'other': 0.0}
        for load in net['loads']:
            loads[load['kind'] if load['kind'] in ('register', 'pass') else 'other'] += load['cap']
        capacitance = sum(loads.values())
        pin_sum = capacitance - net['wire']
        if abs(pin_sum - net['pins']) > 1e-4 + 0.01 * net['pins']:
            failures.append(f'{net_name}: the loads sum to {pin_sum:.5f} pF, the timer reads {net["pins"]:.5f} pF')
        for kind, value in loads.items():
            row[kind] += switching * value / capacitance
        density[net_name] = 2.0 * switching / (capacitance * 1e-12 * voltage ** 2)

    if unknown:
        failures.append(f'{len(unknown)} unknown clock cells, in no part: ' + ', '.join(unknown))
    if missing:
        failures.append(f'{len(missing)} clock cells are not in the power table: ' + ', '.join(missing[:20]))

    # Clock cells by name that the network does not reach.
    stray = sorted(name for name in power if name not in members
                   and any(pattern.match(name) for part, pattern, cell_pattern in PARTS
                           if cell_pattern is None and part != 'dummy loads'))
    if stray:
        failures.append(f'{len(stray)} cells named as clock cells are not on the clock network: '
                        + ', '.join(stray[:20]))

    # FREE CLOCK ACTIVITY
    # Nets that no clock gate feeds toggle twice a period. Their activity,
    # worked back from sign-off's switching power and these capacitances,
    # shows how well the capacitances agree with sign-off's own.
    def gated(net_name, seen=()):
        net = nets[net_name]
        if net['cell'] == '-':
            return False
        if re.match(r'sky130_fd_sc_hd__sdlclkp_', net['cell']):
            return True
        upstream = input_net.get(net['driver'])
        if upstream is None or upstream in seen:
            return False
        return gated(upstream, seen + (net_name,))

    core_clock = next((name for name, clock in clocks.items() if clock['source'] == 'clk'), None)
    free_ratios = []
    if core_clock:
        rate = 2.0 / (clocks[core_clock]['period'] * 1e-9)
        free_ratios = [density[name] / rate for name, net in nets.items()
                       if name in density and net['clock'] == core_clock and not gated(name)]

    # REGISTER CLOCK PINS
    register_pins = {'ff': 0, 'latch': 0}
    register_cap = 0.0
    register_internal = 0.0
    flop_internal_signoff = 0.0
    counted = set()
    silent = {}
    for name, net in nets.items():
        for load in net['loads']:
            if load['kind'] != 'register':
                continue
            cell = cells.get(load['cell'])
            if cell is None or cell['sequential'] is None:
                failures.append(f'{load["pin"]}: {load["cell"]} is no register in '
                                f'{os.path.basename(arguments.liberty)}')
                continue
            register_pins[cell['sequential']] += 1
            register_cap += load['cap']
            port = load['pin'].rsplit('/', 1)[1]
            tables = cell['clock_pins'].get(port)
            if tables is None:
                failures.append(f'{load["pin"]}: no internal power table for {load["cell"]}/{port}')
                continue
            if name not in density:
                silent.setdefault(name, 0)
                silent[name] += 1
                continue
            energy = statistics.fmean(
                (table_value(rise, load['slews'][0]) + table_value(fall, load['slews'][1])) / 2.0
                for rise, fall in tables)
            register_internal += energy * 1e-12 * density[name]
            instance = load['pin'].rsplit('/', 1)[0]
            if instance in power and instance not in counted:
                counted.add(instance)
                flop_internal_signoff += power[instance][1]

    if silent:
        failures.append(f'{sum(silent.values())} register clock pins have no activity, because no part holds the '
                        'driver of their net: ' + ', '.join(sorted(silent)))

    # TABLE
    header = ('part', 'cells', 'internal mW', 'switching mW', 'total mW', 'wire mW', 'register pins mW',
              'cell inputs mW', 'other pins mW')
    rows = []
    sums = {key: 0.0 for key in ('cells', 'internal', 'switching', 'total', 'wire', 'register', 'pass', 'other')}
    for part in PART_ORDER:
        row = parts[part]
        if row['cells'] == 0:
            continue
        for key in sums:
            sums[key] += row[key]
        rows.append((part, f'{row["cells"]:,}', milliwatts(row['internal']), milliwatts(row['switching']),
                     milliwatts(row['total']), milliwatts(row['wire']), milliwatts(row['register']),
                     milliwatts(row['pass']), milliwatts(row['other'])))
    rows.append(None)
    rows.append(('clock group', f'{sums["cells"]:,.0f}', milliwatts(sums['internal']), milliwatts(sums['switching']),
                 milliwatts(sums['total']), milliwatts(sums['wire']), milliwatts(sums['register']),
                 milliwatts(sums['pass']), milliwatts(sums['other'])))
    rows.append(('register clock pins (estimate)', f'{sum(register_pins.values()):,}', milliwatts(register_internal),
                 '', '', '', '', '', ''))
    title = 'Clock network power by part' + (f', {arguments.run}' if arguments.run else '')
    names = {key: os.path.basename(getattr(arguments, key)) for key in ('power', 'db', 'spef', 'liberty')}
    lines = [f'.. Generated by scripts/clock_parts.py from {names["power"]}, {names["db"]} and {names["spef"]}.', '',
             title, '-' * len(title), '']
    lines += render(header, rows, 'lrrrrrrrr')

    other_loads = {}
    for net in nets.values():
        for load in net['loads']:
            if load['kind'] not in ('register', 'pass'):
                other_loads[load['cell']] = other_loads.get(load['cell'], 0) + 1
    lines += ['',
              f'The last four columns share each net\'s switching power by capacitance between its wire, the '
              f'register clock pins, the inputs of clock cells that pass the clock on, and other pins. '
              f'Power at the workload from sign-off\'s {names["power"]}, capacitances from {names["spef"]} and '
              f'{names["liberty"]} at {voltage:g} V. Register clock pins: {register_pins["ff"]:,} of flops and '
              f'{register_pins["latch"]:,} of latches, {register_cap:.2f} pF. Their internal power is an estimate '
              f'from the Liberty tables of their clock pin at the measured slew, with Q quiet, and is counted in '
              f'the sequential group, not the clock group (the same registers carry '
              f'{flop_internal_signoff * 1e3:.2f} mW of internal power in the power table).',
              'Other pins: ' + ', '.join(f'{count} {cell}' for cell, count in sorted(other_loads.items())) + '.']
    if opens:
        lines.append('Cells that the clock enters but whose output drives no net: '
                     + ', '.join(pin.rsplit('/', 1)[0] for pin in opens)
                     + '. Their input pins count with the other pins.')
    if free_ratios:
        lines.append(f'Free clock nets: {len(free_ratios)}, activity from the switching power and these '
                     f'capacitances at {statistics.median(free_ratios):.3f} of two edges a period in the median '
                     f'({min(free_ratios):.3f} to {max(free_ratios):.3f}).')

    # SIGN-OFF CLOCK GROUP
    if arguments.report:
        with open(arguments.report) as stream:
            report = json.load(stream)
        group = report.get('figures', {}).get('clock_power_mw')
        if group is None:
            failures.append(f'{arguments.report}: no clock_power_mw figure')
        else:
            lines.append(f'Sign-off clock group: {group:.2f} mW; the parts: {sums["total"] * 1e3:.2f} mW.')
            if abs(group - sums['total'] * 1e3) > 1e-5 * group + 1e-4:
                failures.append(f'the parts sum to {sums["total"] * 1e3:.3f} mW, sign-off\'s clock group is '
                                f'{group:.3f} mW')
    return lines, failures


if __name__ == '__main__':
    sys.exit(main())
