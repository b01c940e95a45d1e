#!/usr/bin/env python3
import argparse
import re
import statistics
import sys

PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def plain(name):
    return name.replace("\\", "")


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"size": (0.0, 0.0), "block": False, "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS":
                    master["block"] = words[1] == "BLOCK"
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def is_register(master):
    pins = master["pins"]
    return "CLK" in pins and ("Q" in pins or "Q_N" in pins)


def is_buffer(name, master):
    signal = {pin for pin in master["pins"] if pin not in ("VPWR", "VGND", "VPB", "VNB")}
    return signal == {"A", "X"} and re.search(r"__(buf|clkbuf|dlygate|dlymetal)", name) is not None


# DEF
def statements(stream):
    """Yield each statement of the current section, joined, up to its END line."""
    text = []
    for line in stream:
        stripped = line.strip()
        if stripped.startswith("END "):
            return
        if not text and not stripped.startswith("-"):
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "rows": []}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                corners = POINT.findall(line)
                design["die"] = tuple(int(value) for value in corners[0] + corners[1])
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design["rows"].append((x, y, x + count * step))
            elif words[0] == "COMPONENTS":
                for text in statements(stream):
                    match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                    if match:
                        name, master, _, x, y, orient = match.groups()
                        design["components"][plain(name)] = (master, int(x), int(y), orient)
            elif words[0] == "PINS":
                for text in statements(stream):
                    match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                    direction = re.search(r"\+ DIRECTION (\S+)", text)
                    if match:
                        design["pins"][plain(text.split()[1])] = (
                            int(match.group(2)), int(match.group(3)),
                            direction.group(1) if direction else "INPUT")
            elif words[0] == "BLOCKAGES":
                for text in statements(stream):
                    kind = "placement" if text.startswith("- PLACEMENT") else "routing"
                    points = [(int(x), int(y)) for x, y in POINT.findall(text)]
                    if points:
                        xs = [point[0] for point in points]
                        ys = [point[1] for point in points]
                        design["blockages"].append((kind, text, (min(xs), min(ys), max(xs), max(ys))))
            elif words[0] == "NETS":
                for text in statements(stream):
                    head = text.split(" + ", 1)[0]
                    name = plain(head.split()[1])
                    design["nets"][name] = [(plain(inst), pin) for inst, pin in PAIR.findall(head)]
    return design


# GEOMETRY
def component_box(design, masters, name):
    master, x, y, orient = design["components"][name]
    width, height = masters[master]["size"] if master in masters else (0.0, 0.0)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    dbu = design["dbu"]
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def centre(box):
    return ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def edge_of(x, y, width, height):
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def perimeter_position(x, y, width, height):
    """Distance counter-clockwise around the die from its south-west corner."""
    edge = edge_of(x, y, width, height)
    return {
        "south": x,
        "east": width + y,
        "north": 2 * width + height - x,
        "west": 2 * width + 2 * height - y,
    }[edge]


# CONNECTIVITY
def driver_of(design, masters, net):
    for inst, pin in design["nets"].get(net, []):
        if inst == "PIN":
            continue
        master = design["components"].get(inst, (None,))[0]
        if master in masters and masters[master]["pins"].get(pin) == "OUTPUT":
            return inst, pin
    return None, None


def trace_register(design, masters, port, nets_of):
    """Follow the port's net back through buffers to the cell that drives it."""
    chain = []
    net = port
    for _ in range(4):
        inst, pin = driver_of(design, masters, net)
        if inst is None:
            return chain, None
        master = design["components"][inst][0]
        chain.append(inst)
        if is_register(masters[master]):
            return chain, inst
        if not is_buffer(master, masters[master]):
            return chain, None
        net = nets_of.get((inst, "A"))
    return chain, None


def main():
    parser = argparse.ArgumentParser(description="Check that the bin port can move to the north edge.")
    parser.add_argument("--def", dest="def_path", default="build/pnr/5_final.def")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, once each")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--arrivals", help="two columns: pin and late arrival in ns")
    parser.add_argument("--prefix", default="bin_")
    parser.add_argument("--period", type=float, default=9.259)
    parser.add_argument("--output-delay", type=float, default=4.63)
    parser.add_argument("--base-output-delay", type=float, default=3.70)
    parser.add_argument("--uncertainty", type=float, default=0.28)
    parser.add_argument("--wire-ns-per-mm", type=float, default=0.47)
    parser.add_argument("--clock-to-output", type=float, default=1.03,
                        help="ns, where the arrivals give no Q pin")
    parser.add_argument("--port-buffer", type=float, default=0.36,
                        help="ns, where the arrivals give no port buffer")
    parser.add_argument("--zone-depth", type=float, default=50.0)
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    design = read_def(args.def_path)
    dbu = design["dbu"]
    die_width = design["die"][2] / dbu
    die_height = design["die"][3] / dbu
    failures = []

    halo = 0.0
    with open(args.settings) as stream:
        match = re.search(r"^set macro_halo\s+([0-9.]+)", stream.read(), re.M)
        if match:
            halo = float(match.group(1))

    nets_of = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            nets_of[connection] = net

    # BASE PINS
    ports = sorted((name for name in design["pins"] if name.startswith(args.prefix)),
                   key=lambda name: perimeter_position(design["pins"][name][0] / dbu,
                                                       design["pins"][name][1] / dbu,
                                                       die_width, die_height))
    if not ports:
        print(f"ECO PINS FAIL: no {args.prefix}* pins in {args.def_path}")
        return 1
    base = {name: (design["pins"][name][0] / dbu, design["pins"][name][1] / dbu) for name in ports}
    edges = sorted({edge_of(x, y, die_width, die_height) for x, y in base.values()})
    positions = [perimeter_position(x, y, die_width, die_height) for x, y in base.values()]
    positions.sort()
    pitch = statistics.median(b - a for a, b in zip(positions, positions[1:])) if len(ports) > 1 else 1.0
    print(f"base pins: {len(ports)} on the {', '.join(edges)} edge, pitch {pitch:.2f} um")

    # REGISTERS
    outputs = [name for name in ports if design["pins"][name][2] == "OUTPUT"]
    inputs = [name for name in ports if design["pins"][name][2] != "OUTPUT"]
    register_of = {}
    for port in outputs:
        chain, register = trace_register(design, masters, port, nets_of)
        buffers = len(chain) - 1 if register else len(chain)
        if register is None or buffers > 1:
            failures.append(f"{port} has no register within one buffer (chain {' > '.join(chain) or 'none'})")
            continue
        register_of[port] = (register, chain[:-1])

    if register_of:
        boxes = [component_box(design, masters, register) for register, _ in register_of.values()]
        flop_box = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                    max(box[2] for box in boxes), max(box[3] for box in boxes))
        print("bin output registers: x %.1f to %.1f, y %.1f to %.1f um"
              % (flop_box[0], flop_box[2], flop_box[1], flop_box[3]))
    else:
        flop_box = (die_width / 2, die_height, die_width / 2, die_height)

    unit_boxes = [component_box(design, masters, name) for name in design["components"]
                  if name.startswith("u_out_stage.")]
    if unit_boxes:
        print("u_out_stage cells: x %.1f to %.1f, y %.1f to %.1f um" % (
            min(box[0] for box in unit_boxes), max(box[2] for box in unit_boxes),
            min(box[1] for box in unit_boxes), max(box[3] for box in unit_boxes)))

    # ECO PIN SLOTS
    # Pins keep their counter-clockwise order around the die, so the south-most pin of the east
    # edge becomes the east-most of the north edge. The row is centred over the output registers
    # rather than the whole output stage, whose queue-read cells run west over u_out_ram.
    core_x1 = min(row[0] for row in design["rows"]) / dbu
    core_x2 = max(row[2] for row in design["rows"]) / dbu
    span = (len(ports) - 1) * pitch
    start = (flop_box[0] + flop_box[2]) / 2.0 + span / 2.0
    start = min(start, core_x2 - pitch)
    start = max(start, core_x1 + span + pitch)
    eco = {name: (start - index * pitch, die_height) for index, name in enumerate(ports)}
    zone = (start - span - pitch, die_height - args.zone_depth, start + pitch, die_height)
    print("ECO zone: x %.1f to %.1f um, %.0f um deep below the north edge" % (zone[0], zone[2], args.zone_depth))

    # ZONE CONTENTS
    clear_west, clear_east = core_x1, core_x2
    for name, (master, _, _, _) in design["components"].items():
        if master not in masters or not masters[master]["block"]:
            continue
        box = component_box(design, masters, name)
        grown = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        if grown[3] > zone[1]:
            if grown[2] <= zone[0]:
                clear_west = max(clear_west, grown[2])
            elif grown[0] >= zone[2]:
                clear_east = min(clear_east, grown[0])
        if overlaps(grown, zone):
            failures.append("macro %s (with %.1f um halo) reaches into the ECO zone at x %.1f to %.1f, y %.1f"
                            % (name, halo, grown[0], grown[2], grown[1]))
    print("north edge clear of macros from x %.1f to %.1f um" % (clear_west, clear_east))
    for kind, text, box in design["blockages"]:
        box_um = tuple(value / dbu for value in box)
        if overlaps(box_um, zone):
            failures.append(f"{kind} blockage in the ECO zone: {text}")
    for name, (x, y, _) in design["pins"].items():
        if name not in base and edge_of(x / dbu, y / dbu, die_width, die_height) == "north" \
                and zone[0] <= x / dbu <= zone[2]:
            failures.append(f"pin {name} already stands in the ECO zone")

    # ARRIVALS
    arrival = {}
    if args.arrivals:
        with open(args.arrivals) as stream:
            for line in stream:
                words = line.split()
                if len(words) == 2 and not words[0].startswith("#"):
                    arrival[plain(words[0])] = float(words[1])
    else:
        failures.append("no clock arrivals read, so the ECO output budget was not checked")
    required = args.period - args.output_delay - args.uncertainty
    base_required = args.period - args.base_output_delay - args.uncertainty
    print(f"ECO required time at the pin: {args.period} - {args.output_delay} - {args.uncertainty} "
          f"= {required:.3f} ns; wire {args.wire_ns_per_mm} ns/mm")

    # TABLE
    header = ("port", "register", "register x, y (um)", "base pin (um)", "ECO pin (um)",
              "clock (ns)", "Q (ns)", "buffer (ns)", "base slack", "limit (um)", "ECO slack")
    rows = []
    misses = []
    worst = None
    for port in outputs:
        if port not in register_of:
            rows.append((port, "not found") + ("",) * 9)
            continue
        register, buffers = register_of[port]
        x, y = centre(component_box(design, masters, register))
        to_base = abs(x - base[port][0]) + abs(y - base[port][1])
        to_eco = abs(x - eco[port][0]) + abs(y - eco[port][1])
        clock = arrival.get(register + "/CLK")
        if clock is None:
            rows.append((port, register, f"{x:.1f}, {y:.1f}", f"{to_base:.1f}", f"{to_eco:.1f}", "not read")
                        + ("",) * 5)
            if args.arrivals:
                failures.append(f"{port}: no clock arrival for {register}/CLK in {args.arrivals}")
            continue
        q_pin = arrival.get(register + "/Q", arrival.get(register + "/Q_N"))
        q_time = q_pin if q_pin is not None else clock + args.clock_to_output
        buffer = args.port_buffer
        if buffers and buffers[0] + "/X" in arrival and buffers[0] + "/A" in arrival:
            buffer = arrival[buffers[0] + "/X"] - arrival[buffers[0] + "/A"]
        elif not buffers:
            buffer = 0.0
        base_slack = ""
        if port in arrival:
            base_slack = f"{base_required - arrival[port]:+.3f}"
        limit = (required - q_time - buffer) / args.wire_ns_per_mm * 1000.0
        slack = required - q_time - buffer - to_eco / 1000.0 * args.wire_ns_per_mm
        worst = slack if worst is None else min(worst, slack)
        rows.append((port, register, f"{x:.1f}, {y:.1f}", f"{to_base:.1f}", f"{to_eco:.1f}",
                     f"{clock:.3f}", f"{q_time:.3f}", f"{buffer:.3f}", base_slack, f"{limit:.0f}", f"{slack:+.3f}"))
        if to_eco > limit:
            misses.append((slack, port, to_eco, limit))
    if misses:
        slack, port, to_eco, limit = min(misses)
        failures.append(f"{len(misses)} of {len(outputs)} bin outputs are farther "
                        f"from their ECO pin than the budget allows, worst {port} at {slack:+.3f} ns "
                        f"({to_eco:.0f} um against {limit:.0f} um)")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())

    # INPUTS
    for port in inputs:
        net = port
        chain = []
        loads = [inst for inst, _ in design["nets"].get(net, []) if inst != "PIN"]
        while len(loads) == 1 and is_buffer(design["components"][loads[0]][0],
                                            masters[design["components"][loads[0]][0]]):
            chain.append(loads[0])
            net = nets_of.get((loads[0], "X"))
            loads = [inst for inst, _ in design["nets"].get(net, []) if inst != "PIN" and inst != chain[-1]]
        far_base = max((sum(abs(a - b) for a, b in zip(centre(component_box(design, masters, load)), base[port]))
                        for load in loads), default=0.0)
        far_eco = max((sum(abs(a - b) for a, b in zip(centre(component_box(design, masters, load)), eco[port]))
                       for load in loads), default=0.0)
        print(f"{port} (input) through {' > '.join(chain) or 'no buffer'} to {len(loads)} cells: "
              + ", ".join(loads[:6]) + (" ..." if len(loads) > 6 else ""))
        print(f"  farthest first cell {far_base:.1f} um from the base pin, {far_eco:.1f} um from the ECO pin")

    if failures:
        count = f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""
        for failure in failures:
            print(f"  {failure}")
        print(f"ECO PINS FAIL: {failures[0]}{count}")
        return 1
    print(f"ECO PINS PASS: worst ECO output slack {worst:+.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
