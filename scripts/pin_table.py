#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_pins

EDGES = ["west", "north", "east", "south"]
SRAM_MASTERS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
SHAPE = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def default_lefs():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
    lefs = [os.path.join(kit, "sky130_fd_sc_hd", "lef", "sky130_fd_sc_hd.lef")]
    return lefs + [os.path.join(kit, "sky130_sram_macros", "lef", master + ".lef") for master in SRAM_MASTERS]


# DEF PINS
def read_pins(path):
    """Signal pins as name: (direction, layer, x, y) in um, and supply shapes as net: [(layer, box)]."""
    dbu = 1000.0
    die = None
    pins = {}
    supplies = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "DIEAREA":
                corners = eco_pins.POINT.findall(line)
                die = tuple(int(value) / dbu for value in corners[0] + corners[1])
            elif words[0] == "PINS":
                for text in eco_pins.statements(stream):
                    name = eco_pins.plain(text.split()[1])
                    direction = re.search(r"\+ DIRECTION (\S+)", text)
                    place = PLACE.search(text)
                    shapes = SHAPE.findall(text)
                    if place is None or not shapes:
                        sys.exit(f"pin_table: pin {name} in {path} has no placed shape")
                    origin_x, origin_y = int(place.group(2)), int(place.group(3))
                    if "+ SPECIAL" in text or "+ USE POWER" in text or "+ USE GROUND" in text:
                        net = re.search(r"\+ NET (\S+)", text).group(1)
                        for layer, x1, y1, x2, y2 in shapes:
                            box = ((origin_x + int(x1)) / dbu, (origin_y + int(y1)) / dbu,
                                   (origin_x + int(x2)) / dbu, (origin_y + int(y2)) / dbu)
                            supplies.setdefault(net, []).append((layer, box))
                        continue
                    layer, x1, y1, x2, y2 = shapes[0]
                    x = (origin_x + (int(x1) + int(x2)) / 2.0) / dbu
                    y = (origin_y + (int(y1) + int(y2)) / 2.0) / dbu
                    pins[name] = (direction.group(1) if direction else "INPUT", layer, x, y)
                break
    if die is None or not pins:
        sys.exit(f"pin_table: no die area or no pins in {path}")
    return die, pins, supplies


# NORTH-EDGE SLOTS
# The ECO zone rule of the bin port: pins keep their counter-clockwise order and the base pitch,
# and the row is centred over the output registers that drive them.
def north_slots(def_path, lefs, prefix, layer):
    masters = eco_pins.read_lefs(lefs)
    design = eco_pins.read_def(def_path)
    dbu = design["dbu"]
    width, height = design["die"][2] / dbu, design["die"][3] / dbu
    base = {name: (x / dbu, y / dbu) for name, (x, y, _) in design["pins"].items() if name.startswith(prefix)}
    if not base:
        sys.exit(f"pin_table: no {prefix}* pins in {def_path}")
    ports = sorted(base, key=lambda name: eco_pins.perimeter_position(*base[name], width, height))
    positions = [eco_pins.perimeter_position(*base[name], width, height) for name in ports]
    pitch = statistics.median(b - a for a, b in zip(positions, positions[1:]))

    nets_of = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            nets_of[connection] = net
    boxes = []
    for name in ports:
        if design["pins"][name][2] != "OUTPUT":
            continue
        chain, register = eco_pins.trace_register(design, masters, name, nets_of)
        if register is None or len(chain) > 2:
            sys.exit(f"pin_table: {name} has no register within one buffer")
        boxes.append(eco_pins.component_box(design, masters, register))
    centre = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2.0

    core_x1 = min(row[0] for row in design["rows"]) / dbu
    core_x2 = max(row[2] for row in design["rows"]) / dbu
    span = (len(ports) - 1) * pitch
    start = min(centre + span / 2.0, core_x2 - pitch)
    start = max(start, core_x1 + span + pitch)
    return {name: (design["pins"][name][2], layer, start - index * pitch, height)
            for index, name in enumerate(ports)}


# TABLES
def edge_table(names, pins, edge):
    along = 2 if edge in ("north", "south") else 3
    header = ("pin", "direction", "layer", "x (um)", "y (um)")
    rows = [(f"``{name}``", pins[name][0].lower(), pins[name][1], f"{pins[name][2]:.2f}", f"{pins[name][3]:.2f}")
            for name in sorted(names, key=lambda name: pins[name][along])]
    return simple_table(header, rows)


def simple_table(header, rows):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def strap_table(supplies, die):
    header = ("net", "layer", "width (um)", "straps", "first y (um)", "last y (um)", "pitch (um)")
    rows = []
    for net in sorted(supplies):
        straps = sorted({(layer, round((box[1] + box[3]) / 2.0, 2), round(box[3] - box[1], 2))
                         for layer, box in supplies[net] if box[2] - box[0] >= 0.9 * (die[2] - die[0])})
        if not straps:
            sys.exit(f"pin_table: supply {net} has no strap across the die")
        layers = sorted({strap[0] for strap in straps})
        centres = [strap[1] for strap in straps]
        pitch = statistics.median(b - a for a, b in zip(centres, centres[1:])) if len(centres) > 1 else 0.0
        rows.append((net, ", ".join(layers), f"{straps[0][2]:.2f}", str(len(straps)),
                     f"{centres[0]:.2f}", f"{centres[-1]:.2f}", f"{pitch:.2f}"))
    return simple_table(header, rows)


def main():
    parser = argparse.ArgumentParser(description="Pin tables by die edge from a DEF, in reStructuredText.")
    parser.add_argument("def_path")
    parser.add_argument("--title", required=True, help="revision name for the section titles")
    parser.add_argument("--run", required=True, help="the run whose DEF this is, for the generated-file note")
    parser.add_argument("--north", metavar="PREFIX",
                        help="move the pins of PREFIX to the north edge by the ECO zone rule")
    parser.add_argument("--north-layer", default="met2")
    parser.add_argument("--lef", action="append", help="cell and macro LEF for --north; replaces the kit's")
    parser.add_argument("--only-moved", action="store_true", help="with --north, list only the moved pins")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    die, pins, supplies = read_pins(args.def_path)
    width, height = die[2] - die[0], die[3] - die[1]
    command = "python3 scripts/pin_table.py " + shlex.join(sys.argv[1:])
    source = f"the DEF of run {args.run}"
    if args.north:
        source += f", with the {args.north}* pins moved to the north edge by the ECO zone rule"
    note = [f".. Generated by scripts/pin_table.py from {source}; do not edit.", f"   {command}", ""]

    moved = {}
    if args.north:
        moved = north_slots(args.def_path, args.lef or default_lefs(), args.north, args.north_layer)
        pins.update(moved)

    by_edge = {edge: [] for edge in EDGES}
    for name, (direction, layer, x, y) in pins.items():
        if args.only_moved and name not in moved:
            continue
        by_edge[eco_pins.edge_of(x, y, width, height)].append(name)

    text = note
    for edge in EDGES:
        if not by_edge[edge]:
            continue
        title = f"{args.title}, {edge} edge ({len(by_edge[edge])} pins)"
        text += [title, "~" * len(title), "", edge_table(by_edge[edge], pins, edge), ""]
    if supplies and not args.only_moved:
        title = f"{args.title}, supply straps"
        text += [title, "~" * len(title), "", strap_table(supplies, die), ""]

    with open(args.output, "w") as stream:
        stream.write("\n".join(text))
    print(f"pin_table: {sum(len(names) for names in by_edge.values())} pins to {args.output}: "
          + ", ".join(f"{edge} {len(names)}" for edge, names in by_edge.items() if names))
    return 0


if __name__ == "__main__":
    sys.exit(main())
