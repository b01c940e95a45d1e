#!/usr/bin/env python3
import argparse
import heapq
import os
import shlex
import statistics
import subprocess
import sys

from clock_parts import InputError, part_of, plain, render

MEASURE_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'clock_path.tcl')
TAP_HEADER = ['tap', 'sinks', 'place', 'um', 'input', 'built', 'pads', 'size', 'mean', 'ns']
# From release 1.1 the report names each tap's hub and gives its arrival before any padding ("raw")
# ahead of the one before the taps' own padding ("built").
HUB_TAP_HEADER = ['tap', 'sinks', 'place', 'um', 'hub', 'input', 'raw', 'built', 'pads', 'size', 'mean', 'ns']
DETOUR_SPAN = 20.0   # um, pins nearer than this get no detour figure
SOURCES = ['gate0', 'gate1', 'gate2', 'gate3', 'gate4', 'core', 'west', 'east']


# LATEST TAP
def measure(arguments, dump):
    environment = dict(os.environ,
                       PATH_THREADS=str(arguments.threads),
                       PATH_LIBS=' '.join([arguments.liberty] + arguments.macro_lib),
                       PATH_DB=arguments.db,
                       PATH_SDC=arguments.sdc,
                       PATH_SPEF=arguments.spef,
                       PATH_OUT=dump)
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


def read_dump(path):
    dump = {'taps': [], 'paths': [], 'segments': {}, 'vias': {}}
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            words = line.split()
            try:
                if words[0] == 'dbu' and len(words) == 2:
                    dump['dbu'] = float(words[1])
                elif words[0] == 'tap' and len(words) == 5:
                    dump['taps'].append((words[1], int(words[2]), float(words[3]), float(words[4])))
                elif words[0] == 'path' and len(words) == 4:
                    dump['paths'].append({'group': words[1], 'tap': words[2], 'mean': float(words[3]), 'pins': [],
                                          'shapes': {}})
                elif words[0] == 'pin' and len(words) == 8 and dump['paths']:
                    dump['paths'][-1]['pins'].append({
                        'net': plain(words[1]), 'role': words[2], 'pin': plain(words[3]),
                        'instance': plain(words[4]), 'cell': words[5], 'arrival': float(words[6]),
                        'slew': float(words[7])})
                elif words[0] == 'shape' and len(words) == 8 and dump['paths']:
                    box = tuple(int(value) for value in words[4:8])
                    dump['paths'][-1]['shapes'].setdefault((plain(words[1]), words[2]), []).append((words[3], box))
                elif words[0] == 'segment' and len(words) == 7:
                    dump['segments'].setdefault(plain(words[1]), []).append(
                        (words[2], int(words[3]), int(words[4]), int(words[5]), int(words[6])))
                elif words[0] == 'via' and len(words) == 6:
                    dump['vias'].setdefault(plain(words[1]), []).append(
                        (words[2], words[3], int(words[4]), int(words[5])))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise InputError(f'{path}:{number}: unparsed line: {line.strip()}') from None
    if 'dbu' not in dump or not dump['paths'] or any(not path['pins'] or len(path['pins']) % 2
                                                     for path in dump['paths']):
        raise InputError(f'{path}: no complete clock path')
    return dump


# ROUTED LENGTH
# The stored wire has no junctions, so segments are joined where an end or
# a via of one lies on another of the same layer, and a pin joins every node
# of its own layers inside its box.
def route_graph(segments, vias):
    nodes = {}
    on_layer = {}
    for layer, x1, y1, x2, y2 in segments:
        on_layer.setdefault(layer, set()).update({(x1, y1), (x2, y2)})
    for bottom, top, x, y in vias:
        on_layer.setdefault(bottom, set()).add((x, y))
        on_layer.setdefault(top, set()).add((x, y))
    edges = {}

    def node(layer, x, y):
        return nodes.setdefault((layer, x, y), len(nodes))

    def join(first, second, length):
        edges.setdefault(first, []).append((second, length))
        edges.setdefault(second, []).append((first, length))

    for layer, x1, y1, x2, y2 in segments:
        if x1 == x2:
            low, high = sorted((y1, y2))
            stops = sorted(y for x, y in on_layer[layer] if x == x1 and low <= y <= high)
            points = [(x1, y) for y in stops]
        elif y1 == y2:
            low, high = sorted((x1, x2))
            stops = sorted(x for x, y in on_layer[layer] if y == y1 and low <= x <= high)
            points = [(x, y1) for x in stops]
        else:
            points = [(x1, y1), (x2, y2)]
        for first, second in zip(points, points[1:]):
            join(node(layer, *first), node(layer, *second), abs(first[0] - second[0]) + abs(first[1] - second[1]))
    for bottom, top, x, y in vias:
        join(node(bottom, x, y), node(top, x, y), 0)
    return nodes, edges


def pin_nodes(nodes, shapes):
    found = [index for (layer, x, y), index in nodes.items()
             if any(layer == shape_layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                    for shape_layer, box in shapes)]
    return found


def shortest(edges, sources, targets):
    distance = {source: 0 for source in sources}
    queue = [(0, source) for source in sources]
    heapq.heapify(queue)
    targets = set(targets)
    while queue:
        length, current = heapq.heappop(queue)
        if current in targets:
            return length
        if length > distance.get(current, length):
            continue
        for neighbour, step in edges.get(current, []):
            if length + step < distance.get(neighbour, float('inf')):
                distance[neighbour] = length + step
                heapq.heappush(queue, (length + step, neighbour))
    return None


def centre(shapes):
    box = shapes[0][1]
    return (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0


def stage_name(instance, cell):
    if instance == '-':
        return 'clock pin'
    if cell.startswith('sky130_fd_sc_hd__sdlclkp_'):
        return 'clock gate'
    part = part_of(instance, cell, None, 'cfg_clk')
    return {'trunk buffers': 'trunk', 'padding, tree stage': 'padding, tree stage',
            'padding, routed balance': 'padding, routed', 'taps': 'tap', 'inner buffers': 'tree buffer',
            'leaf buffers': 'leaf', 'routed slew buffers': 'slew buffer', 'hubs': 'hub',
            'padding, hubs': 'padding, hub'}.get(part, 'flop' if part is None else part)


def path_table(dump, path):
    failures = []
    dbu = dump['dbu']
    rows = []
    previous_output = None
    first = path['pins'][0]
    rows.append(('clock pin', first['pin'], '(port)', '', '', '', '', '', '', f'{first["arrival"]:.3f}'))
    for driver, load in zip(path['pins'][0::2], path['pins'][1::2]):
        if driver['role'] != 'driver' or load['role'] != 'load' or driver['net'] != load['net']:
            raise InputError(f'the path is out of order at net {driver["net"]}')
        net = driver['net']
        if previous_output is not None and previous_output['instance'] != driver['instance']:
            raise InputError(f'the path breaks between {previous_output["pin"]} and {driver["pin"]}')
        segments = dump['segments'].get(net, [])
        vias = dump['vias'].get(net, [])
        nodes, edges = route_graph(segments, vias)
        driver_shapes = path['shapes'].get((net, 'driver'), [])
        load_shapes = path['shapes'].get((net, 'load'), [])
        if not driver_shapes or not load_shapes:
            raise InputError(f'net {net} has no pin shapes')
        starts = pin_nodes(nodes, driver_shapes)
        ends = pin_nodes(nodes, load_shapes)
        routed = shortest(edges, starts, ends) if starts and ends else None
        total = sum(abs(x1 - x2) + abs(y1 - y2) for _, x1, y1, x2, y2 in segments) / dbu
        (x1, y1), (x2, y2) = centre(driver_shapes), centre(load_shapes)
        manhattan = (abs(x1 - x2) + abs(y1 - y2)) / dbu
        if routed is None:
            failures.append(f'net {net}: no routed way from {driver["pin"]} to {load["pin"]}')
            routed_text = detour_text = '-'
        else:
            routed_text = f'{routed / dbu:,.0f}'
            detour_text = f'{routed / dbu / manhattan:.2f}' if manhattan >= DETOUR_SPAN else '-'
        wire_delay = load['arrival'] - driver['arrival']
        if previous_output is not None:
            row = rows.pop()
            rows.append(row[:8] + (f'{driver["arrival"] - previous_output["arrival"]:.3f}', f'{driver["arrival"]:.3f}'))
        rows.append((stage_name(load['instance'], load['cell']), load['instance'], load['cell'].replace(
            'sky130_fd_sc_hd__', ''), routed_text, f'{manhattan:,.0f}', detour_text, f'{total:,.0f}',
            f'{wire_delay:.3f}', '', f'{load["arrival"]:.3f}'))
        previous_output = load
    return rows, failures


# SPREAD BEFORE PADDING
def read_taps(path):
    taps = []
    with open(path) as stream:
        header = stream.readline().split()
        if header not in (TAP_HEADER, HUB_TAP_HEADER):
            raise InputError(f'{path}:1: expected the columns {" ".join(TAP_HEADER)} or {" ".join(HUB_TAP_HEADER)}')
        hubs = header == HUB_TAP_HEADER
        for number, line in enumerate(stream, start=2):
            words = line.split()
            if not words:
                continue
            try:
                if hubs:
                    if len(words) != 10:
                        raise ValueError
                    del words[3]
                    del words[5]
                elif len(words) != 8:
                    raise ValueError
                source = words[0].rsplit('_', 1)[0]
                int(words[1])
                [int(value) for value in words[2].split(',')]
                float(words[3])
                built = None if words[4] == '-' else float(words[4])
                int(words[5])
                float(words[7])
                taps.append((words[0], source, built))
            except ValueError:
                raise InputError(f'{path}:{number}: unparsed line: {line.strip()}') from None
    return taps, 'raw' if hubs else 'built'


def spread_rows(taps):
    rows = []
    unknown = sorted({source for _, source, _ in taps if source not in SOURCES})
    if unknown:
        raise InputError(f'taps of unknown sources: {", ".join(unknown)}')
    groups = [(source, [built for _, tap_source, built in taps if tap_source == source]) for source in SOURCES]
    groups.insert(6, ('all core taps', [built for _, source, built in taps if source not in ('west', 'east')]))
    for source, values in groups:
        arrivals = sorted(value for value in values if value is not None)
        if not arrivals:
            continue
        if len(arrivals) > 1:
            deciles = statistics.quantiles(arrivals, n=10, method='inclusive')
            low, high = deciles[0], deciles[-1]
        else:
            low = high = arrivals[0]
        rows.append((source, len(arrivals), f'{arrivals[0]:.2f}', f'{low:.2f}', f'{statistics.median(arrivals):.2f}',
                     f'{high:.2f}', f'{arrivals[-1]:.2f}', f'{arrivals[-1] - arrivals[0]:.2f}'))
    return rows, sum(1 for _, _, built in taps if built is None)


def main():
    parser = argparse.ArgumentParser(
        description="The clock path of the core tap whose flops arrive latest, stage by stage, on a signed-off "
                    "layout at the slow corner, and the spread of the taps' arrivals before padding.",
        epilog='Example, on run 67: python3 scripts/clock_path.py --db SIGNOFF/layout/final.odb '
               '--spef SIGNOFF/parasitics/ss_100C_1v60.spef '
               '--liberty $KIT/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib --macro-lib SRAM_TT.lib ... '
               '--sdc constraints/dme_pim_func.sdc --taps PNR/reports/3_cts_taps.txt --out build/clock_path')
    parser.add_argument('--db', required=True, help="sign-off's layout database")
    parser.add_argument('--spef', required=True, help='slow-corner parasitics')
    parser.add_argument('--liberty', required=True, help='slow-corner cell Liberty')
    parser.add_argument('--macro-lib', action='append', default=[], help='SRAM Liberty, once a file')
    parser.add_argument('--sdc', required=True)
    parser.add_argument('--taps', required=True, help="the tree stage's tap report")
    parser.add_argument('--run', default='', help='name of the run, for the table titles')
    parser.add_argument('--program', default='openroad -no_splash -no_init -exit',
                        help='command that runs an OpenROAD Tcl script')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--cpus', help='CPU list for taskset')
    parser.add_argument('--out', required=True, help='folder for the measurement, its log and the tables')
    arguments = parser.parse_args()

    try:
        for path in [arguments.db, arguments.spef, arguments.liberty, arguments.sdc, arguments.taps,
                     *arguments.macro_lib]:
            if not os.path.isfile(path):
                raise InputError(f'{path} does not exist')
        os.makedirs(arguments.out, exist_ok=True)
        taps, column = read_taps(arguments.taps)
        dump_path = os.path.join(arguments.out, 'clock_path_dump.txt')
        measure(arguments, dump_path)
        dump = read_dump(dump_path)
        tables = [(path, *path_table(dump, path)) for path in dump['paths']]
        spread, unbalanced = spread_rows(taps)
    except (InputError, OSError) as fault:
        print(f'clock path: FAIL, {fault}')
        return 1

    # PATH TABLES
    # The free and the gated taps each give their latest, the later of the two first.
    suffix = f', {arguments.run}' if arguments.run else ''
    tables.sort(key=lambda table: -table[0]['mean'])
    flops = {name: count for name, count, _, _ in dump['taps']}
    failures = []
    names = {key: os.path.basename(getattr(arguments, key)) for key in ('db', 'spef', 'liberty', 'taps')}
    lines = [f'.. Generated by scripts/clock_path.py from {names["db"]}, {names["spef"]} and {names["taps"]}.']
    for rank, (path, rows, path_failures) in enumerate(tables):
        failures += path_failures
        title = f'Clock path of the latest {path["group"]} tap{suffix}'
        lines += ['', title, '-' * len(title), '']
        lines += render(('stage', 'instance', 'cell', 'wire um', 'Manhattan um', 'detour', 'net wire um', 'wire ns',
                         'cell ns', 'arrival ns'), rows, 'lllrrrrrrr')
        lines += ['', f'{path["tap"]}: {flops[path["tap"]]} flops, {path["mean"]:.3f} ns on average'
                  + (', the latest of all core taps.' if rank == 0 else '.')]
    means = sorted(mean for _, _, mean, _ in dump['taps'])
    lines += ['',
              f'Late arrivals at the slow corner ({names["liberty"]}) with the SDC\'s derates, on '
              f'{names["spef"]}. Each path ends at the latest flop of its tap. Wire um is the routed length from '
              f'the driver to the load on the path, detour that length over the Manhattan distance between the two '
              f'pins (given where they are at least {DETOUR_SPAN:.0f} um apart), and net wire um the whole net. '
              f'The clock pin\'s wire delay contains the SDC\'s driving cell.',
              f'Core taps after routing, means of their flops: {len(means)} taps, {means[0]:.3f} to {means[-1]:.3f} ns '
              f'(median {statistics.median(means):.3f} ns).', '']
    title = f'Tap arrivals before padding{suffix}'
    lines += [title, '-' * len(title), '']
    lines += render(('source', 'taps', 'min ns', '10% ns', 'median ns', '90% ns', 'max ns', 'spread ns'), spread,
                    'lrrrrrrr')
    lines += ['',
              f'Mean arrival of each tap\'s registers at the slow corner on placement estimates, before any padding, '
              f'from the column "{column}" of {names["taps"]}.'
              + (f' {unbalanced} taps have no figure there and are left out.' if unbalanced else '')]
    lines.append('')
    lines += failures
    lines.append('clock path: ' + (f'FAIL, {len(failures)} problems' if failures else 'PASS'))
    with open(os.path.join(arguments.out, 'clock_path.txt'), 'w') as table:
        table.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
