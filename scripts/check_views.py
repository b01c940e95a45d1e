#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout", "FEEDTHRU": "inout"}
SUPPLY_USES = ("POWER", "GROUND")

SETUP_TYPES = ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling")
HOLD_TYPES = ("hold_rising", "hold_falling", "removal_rising", "removal_falling")
CLOCK_ARC_TYPES = ("rising_edge", "falling_edge")
CLOCK_TREE_TYPES = ("max_clock_tree_path", "min_clock_tree_path")


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.net = name
        self.shapes = set()                 # (layer, x1, y1, x2, y2) in DEF units, die coordinates


# DEF PINS

def def_tokens(path):
    with open(path) as stream:
        for line in stream:
            yield from line.replace(";", " ; ").replace("(", " ( ").replace(")", " ) ").split()


def orient_point(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orient]


def place_shapes(port_shapes, placement):
    placed = set()
    x0, y0, orient = placement
    for layer, x1, y1, x2, y2 in port_shapes:
        ax, ay = orient_point(x1, y1, orient)
        bx, by = orient_point(x2, y2, orient)
        placed.add((layer, x0 + min(ax, bx), y0 + min(ay, by), x0 + max(ax, bx), y0 + max(ay, by)))
    return placed


def read_def(path):
    tokens = def_tokens(path)
    design = None
    units = None
    die = None
    pins = {}
    for token in tokens:
        if token == "DESIGN" and design is None:
            design = next(tokens)
        elif token == "UNITS" and units is None:
            words = [next(tokens) for _ in range(3)]
            units = int(words[2])
        elif token == "DIEAREA":
            numbers = [int(word) for word in (next(tokens) for _ in range(8)) if word not in ("(", ")")]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif token == "PINS":
            next(tokens)
            next(tokens)
            read_def_pins(tokens, pins)
            break
    if design is None or units is None or die is None:
        sys.exit(f"check_views: {path}: no DESIGN, UNITS or DIEAREA before the PINS section")
    return design, units, die, pins


def read_def_pins(tokens, pins):
    pin = None
    port_shapes = []
    for token in tokens:
        if token == "END":
            next(tokens)
            return
        if token == "-":
            pin = Pin(next(tokens))
            pins[pin.name] = pin
            port_shapes = []
        elif token == "DIRECTION":
            pin.direction = DIRECTIONS[next(tokens)]
        elif token == "USE":
            pin.use = next(tokens)
        elif token == "NET":
            pin.net = next(tokens)
        elif token == "PORT":
            port_shapes = []
        elif token == "LAYER":
            layer = next(tokens)
            word = next(tokens)
            while word != "(":
                word = next(tokens)
            numbers = []
            while len(numbers) < 4:
                word = next(tokens)
                if word not in ("(", ")"):
                    numbers.append(int(word))
            next(tokens)
            port_shapes.append((layer, *numbers))
        elif token in ("POLYGON", "VIA"):
            sys.exit(f"check_views: pin {pin.name} has a {token.lower()} in the DEF, which this check does not read")
        elif token in ("PLACED", "FIXED", "COVER"):
            next(tokens)
            x, y = int(next(tokens)), int(next(tokens))
            next(tokens)
            pin.shapes |= place_shapes(port_shapes, (x, y, next(tokens)))
    raise SystemExit("check_views: the DEF ends inside its PINS section")


# Nets of the pins that reach no cell, from the DEF's NETS section. Only each net's list of
# connections is read, and its routing is skipped.
def unconnected_pins(path, pins):
    wanted = {pin.net: name for name, pin in pins.items() if pin.use not in SUPPLY_USES}
    connections = {}
    net = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                break
        for line in stream:
            if line.startswith("END NETS"):
                break
            words = line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
            if words and words[0] == "-":
                net = words[1] if words[1] in wanted else None
                if net is not None:
                    connections[net] = []
                words = words[2:]
            if net is None:
                continue
            for word_index, word in enumerate(words):
                if word in ("+", ";"):
                    net = None
                    break
                if word == "(":
                    connections[net].append(words[word_index + 1])
        else:
            sys.exit(f"check_views: {path}: no END NETS")
    missing = sorted(set(wanted) - set(connections))
    if missing:
        sys.exit(f"check_views: {path}: pin nets missing from NETS: {' '.join(missing)}")
    return {wanted[net] for net, ends in connections.items() if all(end == "PIN" for end in ends)}


# LEF ABSTRACT

def read_lef(path, units):
    with open(path) as stream:
        words = stream.read().replace(";", " ; ").split()
    macro = None
    size = None
    origin = (0.0, 0.0)
    pins = {}
    pin = None
    layer = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "MACRO" and macro is None:
            macro = words[index + 1]
        elif word == "SIZE" and pin is None:
            size = (float(words[index + 1]), float(words[index + 3]))
        elif word == "ORIGIN" and pin is None:
            origin = (float(words[index + 1]), float(words[index + 2]))
        elif word == "PIN":
            pin = Pin(words[index + 1])
            pins[pin.name] = pin
            index += 1
        elif word == "OBS":
            while words[index] != "END":
                index += 1
        elif pin is not None and word == "END" and words[index + 1] == pin.name:
            pin = None
            index += 1
        elif pin is not None and word == "DIRECTION":
            pin.direction = DIRECTIONS[words[index + 1]]
        elif pin is not None and word == "USE":
            pin.use = words[index + 1]
        elif pin is not None and word == "LAYER":
            layer = words[index + 1]
        elif pin is not None and word == "RECT":
            if words[index + 1] == "MASK":
                index += 2
            x1, y1, x2, y2 = (float(value) for value in words[index + 1:index + 5])
            pin.shapes.add((layer, round((x1 + origin[0]) * units), round((y1 + origin[1]) * units),
                            round((x2 + origin[0]) * units), round((y2 + origin[1]) * units)))
            index += 4
        elif pin is not None and word == "POLYGON":
            sys.exit(f"check_views: {path}: pin {pin.name} has a polygon, which this check does not read")
        index += 1
    if macro is None or size is None:
        sys.exit(f"check_views: {path}: no MACRO or SIZE")
    return macro, size, pins


def edges(shapes, die):
    found = set()
    x_low, y_low, x_high, y_high = die
    for _, x1, y1, x2, y2 in shapes:
        if x1 <= x_low:
            found.add("west")
        if x2 >= x_high:
            found.add("east")
        if y1 <= y_low:
            found.add("south")
        if y2 >= y_high:
            found.add("north")
    return found


def compare_lef(lef_path, def_path, problems):
    design, units, die, def_pins = read_def(def_path)
    macro, size, lef_pins = read_lef(lef_path, units)
    # LEF coordinates start at the die's lower left corner.
    offset_die = (0, 0, die[2] - die[0], die[3] - die[1])
    def_pins = {name: shifted(pin, die) for name, pin in def_pins.items()}

    if macro != design:
        problems.append(f"{lef_path}: macro {macro}, the DEF's design is {design}")
    if (round(size[0] * units), round(size[1] * units)) != offset_die[2:]:
        problems.append(f"{lef_path}: size {size[0]} by {size[1]}, the DEF's die is "
                        f"{offset_die[2] / units} by {offset_die[3] / units}")
    for name in sorted(set(def_pins) - set(lef_pins)):
        problems.append(f"{lef_path}: {name}: missing")
    for name in sorted(set(lef_pins) - set(def_pins)):
        problems.append(f"{lef_path}: {name}: not a pin of the DEF")
    for name in sorted(set(def_pins) & set(lef_pins)):
        expected = def_pins[name]
        found = lef_pins[name]
        if found.direction != expected.direction:
            problems.append(f"{lef_path}: {name}: direction {found.direction}, DEF {expected.direction}")
        if found.use != expected.use:
            problems.append(f"{lef_path}: {name}: use {found.use}, DEF {expected.use}")
        found_layers = sorted({shape[0] for shape in found.shapes})
        expected_layers = sorted({shape[0] for shape in expected.shapes})
        if found_layers != expected_layers:
            problems.append(f"{lef_path}: {name}: layer {' '.join(found_layers)}, DEF {' '.join(expected_layers)}")
        found_edges = sorted(edges(found.shapes, offset_die)) or ["none"]
        expected_edges = sorted(edges(expected.shapes, offset_die)) or ["none"]
        if found_edges != expected_edges:
            problems.append(f"{lef_path}: {name}: edge {' '.join(found_edges)}, DEF {' '.join(expected_edges)}")
        elif found.shapes != expected.shapes:
            problems.append(f"{lef_path}: {name}: {len(found.shapes)} shapes differ from the DEF's "
                            f"{len(expected.shapes)}")
    return design, def_pins


def shifted(pin, die):
    moved = Pin(pin.name)
    moved.direction = pin.direction
    moved.use = pin.use
    moved.net = pin.net
    moved.shapes = {(layer, x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1])
                    for layer, x1, y1, x2, y2 in pin.shapes}
    return moved


# LIBERTY

LIBERTY_TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[^\s(){};:,"]+|[(){};:,]', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []


def liberty_tokens(path):
    with open(path) as stream:
        text = stream.read()
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if match is None:
            sys.exit(f"check_views: {path}: unreadable text at character {position}")
        token = match.group()
        position = match.end()
        if token[0].isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append(token[1:-1] if token.startswith('"') else token)
    return tokens


def parse_liberty(path):
    tokens = liberty_tokens(path)
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if index + 1 >= len(tokens):
            sys.exit(f"check_views: {path}: the file ends after {token}")
        following = tokens[index + 1]
        if following == ":":
            end = tokens.index(";", index)
            stack[-1].attributes[token] = " ".join(tokens[index + 2:end])
            index = end + 1
        elif following == "(":
            end = tokens.index(")", index)
            arguments = [word for word in tokens[index + 2:end] if word != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, arguments)
                stack[-1].children.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes[token] = arguments
                index = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ";" else end + 1
        else:
            sys.exit(f"check_views: {path}: unexpected {token} {following}")
    if len(stack) != 1:
        sys.exit(f"check_views: {path}: {len(stack) - 1} groups left open")
    return root


def bit_names(name):
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if match is None:
        return [name]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{base}[{bit}]" for bit in range(first, last + step, step)]


def largest_value(timing):
    numbers = [float(number) for table in timing.children
               for row in table.attributes.get("values", []) for number in row.split(",") if number.strip()]
    return max(numbers) if numbers else None


class Port:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.clock = False
        self.arcs = []                      # (timing type, related pins, largest table value)


def liberty_ports(cell):
    ports = {}
    supplies = set()

    def collect(group, inherited_direction, inherited_arcs):
        direction = group.attributes.get("direction", inherited_direction)
        arcs = inherited_arcs + [
            (timing.attributes.get("timing_type", "combinational"),
             timing.attributes.get("related_pin", "").split(),
             largest_value(timing))
            for timing in group.children if timing.kind == "timing"]
        return direction, arcs

    for group in cell.children:
        if group.kind == "pg_pin":
            supplies.update(group.arguments)
        elif group.kind == "pin":
            direction, arcs = collect(group, None, [])
            for name in group.arguments:
                for bit in bit_names(name):
                    port = ports.setdefault(bit, Port(bit))
                    port.direction = direction
                    port.clock = group.attributes.get("clock") == "true"
                    port.arcs += arcs
        elif group.kind == "bus":
            bus_direction, bus_arcs = collect(group, None, [])
            for member in group.children:
                if member.kind != "pin":
                    continue
                direction, arcs = collect(member, bus_direction, bus_arcs)
                for name in member.arguments:
                    for bit in bit_names(name):
                        port = ports.setdefault(bit, Port(bit))
                        port.direction = direction
                        port.clock = member.attributes.get("clock") == "true"
                        port.arcs += arcs
    return ports, supplies


def check_liberty(path, design, def_pins, unconnected, clocks, untimed, no_hold, problems):
    root = parse_liberty(path)
    libraries = [group for group in root.children if group.kind == "library"]
    cells = [cell for library in libraries for cell in library.children if cell.kind == "cell"]
    if len(cells) != 1:
        problems.append(f"{path}: {len(cells)} cells, one expected")
        return None
    cell = cells[0]
    if cell.arguments != [design]:
        problems.append(f"{path}: cell {' '.join(cell.arguments)}, the DEF's design is {design}")
    ports, supplies = liberty_ports(cell)

    signal_pins = {name: pin for name, pin in def_pins.items() if pin.use not in SUPPLY_USES}
    supply_pins = {name for name, pin in def_pins.items() if pin.use in SUPPLY_USES}
    for name in sorted(set(signal_pins) - set(ports)):
        problems.append(f"{path}: {name}: missing")
    for name in sorted(set(ports) - set(signal_pins)):
        problems.append(f"{path}: {name}: not a pin of the DEF")
    for name in sorted(supply_pins - supplies):
        problems.append(f"{path}: {name}: no pg_pin for this supply")

    counts = {"clock": 0, "input": 0, "no hold": 0, "output": 0, "untimed": 0, "unconnected": 0}
    for name in sorted(set(signal_pins) & set(ports)):
        port = ports[name]
        if port.direction != signal_pins[name].direction:
            problems.append(f"{path}: {name}: direction {port.direction}, DEF {signal_pins[name].direction}")
        types = {arc_type for arc_type, related, _ in port.arcs if set(related) & set(clocks)}
        if name in clocks:
            if not port.clock:
                problems.append(f"{path}: {name}: not marked as a clock")
            for missing in sorted(set(CLOCK_TREE_TYPES) - {arc_type for arc_type, _, _ in port.arcs}):
                problems.append(f"{path}: {name}: no {missing} arc")
            counts["clock"] += 1
            continue
        if port.clock:
            problems.append(f"{path}: {name}: marked as a clock, which is none of the block's clocks")
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in untimed):
            counts["untimed"] += 1
            continue
        if name in unconnected:
            counts["unconnected"] += 1
            continue
        if port.direction == "input":
            if not types & set(SETUP_TYPES):
                problems.append(f"{path}: {name}: no setup check against a clock")
            if name in no_hold:
                counts["no hold"] += 1
            elif not types & set(HOLD_TYPES):
                problems.append(f"{path}: {name}: no hold check against a clock")
            counts["input"] += 1
        else:
            if not types & set(CLOCK_ARC_TYPES):
                problems.append(f"{path}: {name}: no arc from a clock edge")
            counts["output"] += 1

    for clock in clocks:
        if clock not in ports:
            problems.append(f"{path}: clock {clock}: no such pin")
    for pattern in untimed:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in signal_pins):
            problems.append(f"{path}: untimed pattern {pattern} matches no pin")
    for name in no_hold:
        if name not in signal_pins:
            problems.append(f"{path}: {name}, listed without a hold check, is no pin")
    return counts, len(supplies), ports


# A model written with a slower corner also loaded takes that corner's clock-to-output delays. Each
# output's largest delay must therefore fall from one model to the next, the models being given from
# the slowest corner on. Setup and hold checks are left out, since they subtract the clock's
# latency and need not fall with it.
def check_corner_order(models, clocks, problems):
    def largest(port):
        values = [value for arc_type, related, value in port.arcs
                  if arc_type in CLOCK_ARC_TYPES and set(related) & set(clocks) and value is not None]
        return max(values) if values else None

    compared = 0
    for (slower_path, slower), (faster_path, faster) in zip(models, models[1:]):
        for name in sorted(set(slower) & set(faster)):
            slow_value = largest(slower[name])
            fast_value = largest(faster[name])
            if slow_value is None or fast_value is None:
                continue
            compared += 1
            if fast_value >= slow_value:
                problems.append(f"{faster_path}: {name}: clock-to-output up to {fast_value:.3f} ns, "
                                f"not below the {slow_value:.3f} ns of {slower_path}")
    return compared


def main():
    parser = argparse.ArgumentParser(
        description="Check a block's LEF abstract against its DEF, and its Liberty models against its ports.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", default=[], help="a model, from the slowest corner on")
    parser.add_argument("--clock", action="append", default=[], help="a clock pin of the block")
    parser.add_argument("--untimed", action="append", default=[],
                        help="a pin pattern that the models' mode leaves without arcs")
    parser.add_argument("--no-hold", action="append", default=[],
                        help="an input whose hold check the SDC removes")
    args = parser.parse_args()

    problems = []
    design, def_pins = compare_lef(args.lef, args.def_file, problems)
    signals = sum(1 for pin in def_pins.values() if pin.use not in SUPPLY_USES)
    print(f"check_views: {args.lef}: {len(def_pins)} pins of {args.def_file} compared "
          f"(direction, use, layer, edge, shapes)")
    unconnected = unconnected_pins(args.def_file, def_pins)
    if unconnected:
        print(f"check_views: {args.def_file}: pins that reach no cell, which need no arcs: "
              f"{' '.join(sorted(unconnected))}")
    models = []
    for path in args.liberty:
        result = check_liberty(path, design, def_pins, unconnected, args.clock, args.untimed, args.no_hold,
                               problems)
        if result is not None:
            counts, supplies, ports = result
            models.append((path, ports))
            print(f"check_views: {path}: cell {design}, {signals} ports and {supplies} supplies: "
                  f"{counts['clock']} clocks, {counts['input']} inputs with setup checks, all but "
                  f"{counts['no hold']} with hold checks, {counts['output']} outputs with clock arcs, "
                  f"{counts['untimed']} without arcs in this mode, {counts['unconnected']} unconnected")

    if len(models) > 1:
        compared = check_corner_order(models, args.clock, problems)
        print(f"check_views: {compared} clock-to-output delays compared between neighbouring corners")

    for problem in problems:
        print(f"check_views: {problem}")
    if problems:
        print(f"check_views: FAIL, {len(problems)} problems")
        return 1
    print("check_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
