#!/usr/bin/env python3

import argparse
import concurrent.futures
import math
import os
import re
import shlex
import statistics
import subprocess
import sys

MEASURE_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'clock_report.tcl')
NUMBER = re.compile(r'[0-9]*\.?[0-9]+([eE][-+]?[0-9]+)?')


def name_value(text):
    name, separator, value = text.partition('=')
    if not separator or not name or not value:
        raise argparse.ArgumentTypeError(f'expected NAME=VALUE, got {text!r}')
    return name, value


AIM_GROUPS = ('core_skew', 'skewed', 'west', 'east', 'sram_lead', 'cfg_offset')


def aim(text):
    group, separator, window = text.partition('=')
    parts = window.split(':')
    if not separator or group not in AIM_GROUPS or len(parts) != 3:
        raise argparse.ArgumentTypeError(f'expected GROUP=CORNER:LOW:HIGH with GROUP in {AIM_GROUPS}, got {text!r}')
    return group, parts[0], float(parts[1]), float(parts[2])


def die_middle(def_path):
    """The x of the die's middle in microns, from the DEF's header."""
    units = None
    with open(def_path) as stream:
        for line in stream:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            if line.startswith('DIEAREA') and units:
                points = [int(value) for value in re.findall(r'-?\d+', line)]
                return (points[0] + points[2]) / 2.0 / units
            if line.startswith('COMPONENTS'):
                break
    raise ValueError(f'{def_path}: no DIEAREA ahead of the components')


def skewed_pins(def_path, prefix):
    """Register clock pins on the DEF's nets whose names start with prefix: the flow's useful-skew pads."""
    pins = set()
    if not prefix:
        return pins
    in_nets = False
    net = None
    with open(def_path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == 'NETS':
                in_nets = True
                continue
            if not in_nets:
                continue
            if words[0] == 'END' and len(words) > 1 and words[1] == 'NETS':
                break
            if words[0] == '-':
                net = words[1]
            if net and net.startswith(prefix):
                for instance, pin in re.findall(r'\(\s+(\S+)\s+(\S+)\s+\)', line):
                    if pin == 'CLK':
                        pins.add(instance.replace('\\', '') + '/CLK')
            if line.rstrip().endswith(';'):
                net = None
    return pins


def group_figures(clocks, pairs, middle_um, skewed=frozenset()):
    """Figures of the clk groups and the register-port clock, in ns, from one corner's measurement.
    Registers whose clock pins are in skewed are left out of the core spread and form a group of
    their own: their arrival after the latest of the other core registers."""
    clock = clocks.get('clk')
    if clock is None:
        raise ValueError('clk reaches no register')
    source = clock['source']
    core = [sink[1] - source for sink in clock['sinks'] if sink[2] == 'flop' and not sink[3] and sink[0] not in skewed]
    late = [sink[1] - source for sink in clock['sinks'] if sink[2] == 'flop' and not sink[3] and sink[0] in skewed]
    if len(late) != len(skewed):
        raise ValueError(f'{len(skewed)} registers on useful-skew nets, {len(late)} of them measured as core registers')
    west = [sink[1] - source for sink in clock['sinks'] if sink[2] == 'flop' and sink[3] and sink[4] < middle_um]
    east = [sink[1] - source for sink in clock['sinks'] if sink[2] == 'flop' and sink[3] and sink[4] >= middle_um]
    figures = {
        'core_skew': (max(core) - min(core), max(core) - min(core), f'{len(core)} core registers'),
        'skewed': ((min(late) - max(core), max(late) - max(core), f'{len(late)} registers with a later clock')
                   if late else (0.0, 0.0, 'no register with a later clock')),
        'west': (min(west), max(west), f'{len(west)} registers') if west else None,
        'east': (min(east), max(east), f'{len(east)} registers') if east else None,
    }
    leads = [(pin, capture - arrival, side, count) for pin, arrival, side, count, capture in pairs]
    if leads:
        figures['sram_lead'] = (min(lead for _, lead, _, _ in leads), max(lead for _, lead, _, _ in leads),
                                f'{len(leads)} macro clock pins')
    config = clocks.get('cfg_clk')
    if config is not None and config['sinks'] and core:
        offset = statistics.fmean(sink[1] - config['source'] for sink in config['sinks']) - statistics.fmean(core)
        figures['cfg_offset'] = (offset, offset, 'cfg_clk mean less core mean')
    return figures, leads


def clock_path_slew_limits(sdc_path):
    """Return the set_max_transition -clock_path limits of an SDC in ns, by clock name or '*'."""
    with open(sdc_path) as sdc:
        text = sdc.read().replace('\\\n', ' ')
    limits = {}
    for line in text.splitlines():
        command = line.split(';')[0].strip()
        words = command.split()
        if not words or words[0] != 'set_max_transition' or '-clock_path' not in words:
            continue
        values = [word for word in words[1:] if NUMBER.fullmatch(word)]
        if len(values) != 1:
            raise ValueError(f'{sdc_path}: no single numeric limit in: {command}')
        clocks = re.search(r'\[get_clocks\s+\{?([^}\]]*)\}?\s*\]', command)
        for clock in clocks.group(1).split() if clocks else ['*']:
            limits[clock] = min(limits.get(clock, math.inf), float(values[0]))
    return limits


def measure(arguments, mode, sdc, corner, liberty, out_dir):
    out_file = os.path.join(out_dir, f'{mode}_{corner}.txt')
    log_file = os.path.join(out_dir, f'{mode}_{corner}.log')
    environment = dict(os.environ,
                       CLOCK_LEFS=' '.join(arguments.lef),
                       CLOCK_LIBS=' '.join([liberty] + arguments.macro_lib),
                       CLOCK_DEF=arguments.def_file,
                       CLOCK_SDC=sdc,
                       CLOCK_SPEF=arguments.spef or '',
                       CLOCK_RC=arguments.rc or '',
                       CLOCK_OUT=out_file,
                       CLOCK_PORT_EXTRA=arguments.port_extra or '-')
    if os.path.exists(out_file):
        os.remove(out_file)
    command = shlex.split(arguments.program) + [MEASURE_SCRIPT]
    with open(log_file, 'w') as log:
        try:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            return None, f'{mode} {corner}: timed out after {arguments.timeout} s, see {log_file}'
    if status != 0 or not os.path.exists(out_file):
        return None, f'{mode} {corner}: the measurement failed (exit {status}), see {log_file}'
    return read_measurement(out_file), None


def read_measurement(path):
    clocks = {}
    pairs = []
    with open(path) as measurement:
        for line in measurement:
            words = line.split()
            if words[0] == 'clock':
                clocks[words[1]] = {'source': float(words[2]), 'tree': [], 'sinks': [], 'levels': 0}
                current = clocks[words[1]]
            elif words[0] == 'tree':
                current['tree'].append((words[1], float(words[2])))
            elif words[0] == 'levels':
                clocks[words[1]]['levels'] = int(words[2])
            elif words[0] == 'sink':
                clocks[words[1]]['sinks'].append((words[2], float(words[3]), words[4], words[5] == '1',
                                                  float(words[6])))
            elif words[0] == 'pair':
                pairs.append((words[1], float(words[2]), words[3], int(words[4]), float(words[5])))
            else:
                raise ValueError(f'{path}: unread line: {line.strip()}')
    return clocks, pairs


def summarize(clock):
    insertion = [sink[1] - clock['source'] for sink in clock['sinks']]
    at_ports = [sink[1] - clock['source'] for sink in clock['sinks'] if sink[3]]
    return {
        'sinks': len(insertion),
        'macros': sum(1 for sink in clock['sinks'] if sink[2] == 'macro'),
        'levels': clock['levels'],
        'min': min(insertion, default=math.nan),
        'mean': statistics.fmean(insertion) if insertion else math.nan,
        'max': max(insertion, default=math.nan),
        'skew': max(insertion) - min(insertion) if insertion else math.nan,
        'port_sinks': len(at_ports),
        'port_skew': max(at_ports) - min(at_ports) if at_ports else math.nan,
        'slew': max((slew for _, slew in clock['tree']), default=0.0),
    }


def main():
    parser = argparse.ArgumentParser(
        description='Clock insertion delay, skew and clock-tree slew of a layout at each corner and mode.')
    parser.add_argument('--program', required=True, help='command that runs an OpenROAD Tcl script')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--corner', action='append', type=name_value, required=True, help='NAME=LIBERTY')
    parser.add_argument('--macro-lib', action='append', default=[], help='Liberty read at every corner')
    parser.add_argument('--mode', action='append', type=name_value, required=True, help='NAME=SDC')
    parser.add_argument('--spef', help='parasitics; without it they are estimated from placement')
    parser.add_argument('--rc', help='Tcl that sets the wire RC for estimated parasitics')
    parser.add_argument('--aim', action='append', type=aim, default=[],
                        help='GROUP=CORNER:LOW:HIGH in ns; groups: core_skew, skewed, west, east, sram_lead, cfg_offset')
    parser.add_argument('--port-extra', default='',
                        help='instances counted with the port registers although no port path reaches them')
    parser.add_argument('--skewed-net', default='',
                        help='prefix of the clock nets whose registers the flow clocks later on purpose')
    parser.add_argument('--jobs', type=int, default=3)
    parser.add_argument('--timeout', type=int, default=1800, help='seconds for one corner and mode')
    parser.add_argument('--out', required=True, help='folder for the logs, measurements and table')
    arguments = parser.parse_args()

    if not arguments.spef and not arguments.rc:
        parser.error('either --spef or --rc is needed')
    for path in [arguments.def_file, *arguments.lef, *arguments.macro_lib, arguments.spef or arguments.rc,
                 *(liberty for _, liberty in arguments.corner), *(sdc for _, sdc in arguments.mode)]:
        if not os.path.isfile(path):
            print(f'clock report: FAIL, {path} does not exist')
            return 1
    os.makedirs(arguments.out, exist_ok=True)

    runs = [(mode, sdc, corner, liberty) for mode, sdc in arguments.mode for corner, liberty in arguments.corner]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda run: measure(arguments, *run, arguments.out), runs))

    # TABLE
    problems = []
    header = ('mode', 'corner', 'clock', 'sinks', 'macros', 'levels', 'min ns', 'mean ns', 'max ns', 'skew ns',
              'port sinks', 'port skew ns', 'slew ps', 'limit ps')
    rows = [header]
    over_limit = []
    middle = die_middle(arguments.def_file)
    skewed = skewed_pins(arguments.def_file, arguments.skewed_net)
    group_rows = [('mode', 'corner', 'group', 'low ns', 'high ns', 'aim ns', 'result', 'over')]
    pair_rows = [('mode', 'corner', 'macro clock pin', 'side', 'registers', 'pin ns', 'registers ns', 'lead ns')]
    aimed = {(group, corner) for group, corner, _, _ in arguments.aim}
    for (mode, sdc, corner, _), (measurement, error) in zip(runs, results):
        if error:
            problems.append(error)
            continue
        clocks, pairs = measurement
        limits = clock_path_slew_limits(sdc)
        for name, clock in sorted(clocks.items()):
            figures = summarize(clock)
            limit = limits.get(name, limits.get('*'))
            rows.append((mode, corner, name, figures['sinks'], figures['macros'], figures['levels'],
                         f'{figures["min"]:.3f}', f'{figures["mean"]:.3f}', f'{figures["max"]:.3f}',
                         f'{figures["skew"]:.3f}', figures['port_sinks'], f'{figures["port_skew"]:.3f}',
                         f'{figures["slew"] * 1000:.0f}', '-' if limit is None else f'{limit * 1000:.0f}'))
            if figures['sinks'] == 0:
                problems.append(f'{mode} {corner} {name}: no register clock pin reached')
            if limit is not None:
                over = sorted(((slew, pin) for pin, slew in clock['tree'] if slew > limit), reverse=True)
                if over:
                    problems.append(f'{mode} {corner} {name}: {len(over)} clock-tree pins over the slew limit of '
                                    f'{limit * 1000:.0f} ps')
                    over_limit += [f'{mode} {corner} {name}: {pin} {slew * 1000:.0f} ps' for slew, pin in over[:20]]

        # GROUPS AGAINST THEIR AIMS
        try:
            figures, leads = group_figures(clocks, pairs, middle, skewed)
        except ValueError as fault:
            problems.append(f'{mode} {corner}: {fault}')
            continue
        for pin, lead, side, count in leads:
            arrival = next(pair[1] for pair in pairs if pair[0] == pin) - clocks['clk']['source']
            pair_rows.append((mode, corner, pin, side, count, f'{arrival:.3f}', f'{arrival + lead:.3f}',
                              f'{lead:.3f}'))
            if count == 0:
                problems.append(f'{mode} {corner}: {pin} has no registers to pair with')
        for group, aim_corner, low, high in arguments.aim:
            if aim_corner != corner:
                continue
            figure = figures.get(group)
            if figure is None:
                problems.append(f'{mode} {corner} {group}: nothing measured')
                continue
            least, most, what = figure
            over = []
            if group == 'sram_lead':
                over = [f'{pin} {lead:.3f}' for pin, lead, _, _ in leads if not low <= lead <= high]
            elif least < low or most > high:
                over = [what]
            result = 'FAIL' if over else 'pass'
            group_rows.append((mode, corner, group, f'{least:.3f}', f'{most:.3f}', f'{low:.2f} to {high:.2f}', result,
                               ', '.join(over)))
            if over:
                problems.append(f'{mode} {corner} {group}: {least:.3f} to {most:.3f} ns is outside its aim of '
                                f'{low:.2f} to {high:.2f} ns ({", ".join(over)})')
        for group in AIM_GROUPS:
            if group in figures and (group, corner) not in aimed:
                least, most, _ = figures[group]
                group_rows.append((mode, corner, group, f'{least:.3f}', f'{most:.3f}', '-', 'shown', ''))

    widths = [max(len(str(row[column])) for row in rows) for column in range(len(header))]
    lines = ['  '.join(str(value).rjust(width) for value, width in zip(row, widths)) for row in rows]
    for table in (group_rows, pair_rows):
        lines.append('')
        widths = [max(len(str(row[column])) for row in table) for column in range(len(table[0]))]
        lines += ['  '.join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in table]
    lines.append('')
    lines.append('Insertion delay runs from the clock pin to the clock pins of flops and macros, as late arrivals '
                 'with the SDC\'s derates. Core registers are the clk flops that no port path reaches; west and east '
                 'are those that one does, by their side of the die. Core registers on useful-skew nets are left out '
                 'of the core spread, and skewed gives their arrival after the latest other core register. '
                 'An SRAM clock pin\'s lead is the mean arrival '
                 'of the registers that capture its read data (or launch its inputs) less its own.')
    lines += problems
    lines += over_limit
    lines.append('clock report: ' + (f'FAIL, {len(problems)} problems' if problems else 'PASS'))
    with open(os.path.join(arguments.out, 'clock_report.txt'), 'w') as table:
        table.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
