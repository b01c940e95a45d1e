#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
PIN_EDGES = {"smp_": "left", "est_": "left", "bin_": "right", "cfg_": "bottom", "scan_": "bottom",
             "clk": "bottom", "rst_n": "bottom"}
ECO_PIN_EDGES = dict(PIN_EDGES, bin_="top")
CLOCK_PINS = ("CLK", "GATE_N", "GATE")
CLOCK_THROUGH = ("CLK", "A", "A0")


def read_settings(path):
    script = (f"source {{{os.path.abspath(path)}}}\n"
              "foreach name [lsort [info vars]] {\n"
              "  if {![array exists $name] && $name ni {argv argv0 argc env tcl_interactive}} {\n"
              "    puts \"$name\\t[string map {\\n { }} [set $name]]\"\n"
              "  }\n"
              "}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"check_floorplan: cannot read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(text):
    return re.findall(r"\S+", text)


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INPUT"
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "RECT" and pin not in masters[name].setdefault("shapes", {}):
                    masters[name]["shapes"][pin] = tuple(float(value) for value in words[1:5])
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "die": None, "units": 1000}
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if not text:
                continue
            words = text.split()
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            parse_statement(design, section, statement.strip())
            statement = ""
    return design


def parse_statement(design, section, text):
    scale = design["units"]
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+)", text)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        component = {"master": match.group(2), "status": "UNPLACED"}
        if placed:
            component.update(status=placed.group(1), x=int(placed.group(2)) / scale,
                             y=int(placed.group(3)) / scale, orient=placed.group(4))
        design["components"][match.group(1)] = component
    elif section == "PINS":
        name = re.match(r"- (\S+)", text).group(1)
        net = re.search(r"\+ NET (\S+)", text)
        layer = re.search(r"\+ LAYER (\S+)", text)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
        pin = {"net": net.group(1) if net else None, "layer": layer.group(1) if layer else None,
               "special": "+ SPECIAL" in text}
        if placed:
            pin.update(x=int(placed.group(2)) / scale, y=int(placed.group(3)) / scale)
        design["pins"].setdefault(name, pin)
    elif section == "NETS":
        name = re.match(r"- (\S+)", text).group(1)
        head = text.split(" + ", 1)[0]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)", head)
    elif section == "BLOCKAGES":
        numbers = [int(value) / scale for value in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)[0]]
        design["blockages"].append({"soft": "+ SOFT" in text, "placement": text.startswith("- PLACEMENT"),
                                    "box": tuple(numbers)})


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {text}")
        if not ok:
            self.failures += 1

    def note(self, text):
        print(f"NOTE  {text}")


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_center(component, masters, pin):
    width, height = masters[component["master"]]["size"]
    x1, y1, x2, y2 = masters[component["master"]]["shapes"][pin]
    x = (x1 + x2) / 2
    y = (y1 + y2) / 2
    if component["orient"] in ("S", "FN"):
        x = width - x
    if component["orient"] in ("S", "FS"):
        y = height - y
    return component["x"] + x, component["y"] + y


def check_capture(design, masters, macros, settings, report):
    net_of = {}
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            if instance != "PIN":
                loads[net].append((instance, pin))
    limit = float(settings["capture_distance_max"])
    components = design["components"]
    pins = 0
    farthest = (0.0, "none")
    problems = []
    for name, macro in sorted(macros.items()):
        for pin in sorted(masters[macro["master"]].get("shapes", {})):
            if not pin.startswith("dout") or len(loads[net_of.get((name, pin))]) < 2:
                continue
            pins += 1
            pin_x, pin_y = pin_center(macro, masters, pin)
            # Repair may have put buffers between the pin and its register.
            frontier = [net_of[(name, pin)]]
            visited = set()
            registers = []
            while frontier:
                net = frontier.pop()
                if net in visited:
                    continue
                visited.add(net)
                for instance, load_pin in loads[net]:
                    master = masters[components[instance]["master"]]
                    if instance == name or master["pins"].get(load_pin) == "OUTPUT":
                        continue
                    if "CLK" in master["pins"]:
                        registers.append(instance)
                    elif load_pin == "A" and (instance, "X") in net_of:
                        frontier.append(net_of[(instance, "X")])
                    elif load_pin == "A" and (instance, "Y") in net_of:
                        frontier.append(net_of[(instance, "Y")])
            if not registers:
                problems.append(f"{name}/{pin} reaches no register")
            for register in registers:
                if components[register]["status"] == "UNPLACED":
                    problems.append(f"{register} is not placed")
                    continue
                box = box_of(components[register], masters)
                distance = abs((box[0] + box[2]) / 2 - pin_x) + abs((box[1] + box[3]) / 2 - pin_y)
                if distance > farthest[0]:
                    farthest = (distance, f"{register} from {name}/{pin}")
                if distance > limit:
                    problems.append(f"{register} {distance:.1f} um from {name}/{pin}")
    report.item(pins > 0 and not problems,
                f"{pins} read data pins, every capture register within {limit:g} um (farthest {farthest[0]:.1f} um, "
                f"{farthest[1]})" + (f" ({len(problems)} not: {problems[0]})" if problems else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--stage", choices=["floorplan", "placed", "routed"], default="placed")
    parser.add_argument("--revision", choices=["base", "eco"], default="base",
                        help="eco: the bin pins stand on the north edge, in the ECO zone")
    args = parser.parse_args()
    pin_edges = ECO_PIN_EDGES if args.revision == "eco" else PIN_EDGES

    settings = read_settings(args.settings)
    lefs = [settings["cell_lef"]] + tcl_list(settings["sram_lefs"])
    for path in lefs + [args.def_file]:
        if not os.path.isfile(path):
            sys.exit(f"check_floorplan: {path} not found")
    masters = read_lef_masters(lefs)
    design = read_def(args.def_file)
    report = Report()
    scale = design["units"]

    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in masters})
    if unknown:
        sys.exit(f"check_floorplan: masters missing from the LEF: {' '.join(unknown[:5])}")

    # OUTLINE
    die = tuple(value / scale for value in design["die"])
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    aspect = float(settings["die_aspect"])
    report.item(abs(die_width / die_height - aspect) <= 0.005 * aspect,
                f"die {die_width:.2f} x {die_height:.2f} um, aspect {die_width / die_height:.4f} (target {aspect})")

    macros = {name: c for name, c in design["components"].items()
              if masters[c["master"]]["class"].startswith("BLOCK")}
    # Fill and decap cells of a finished layout only take up free sites.
    cells = {name: c for name, c in design["components"].items()
             if name not in macros and not re.search(r"__(fill|decap)_\d+$", c["master"])}
    tap_master = settings["tap_master"]
    margin_x = float(settings["core_margin_x"])
    row_height = float(settings["row_height"])
    core = (die[0] + margin_x, die[1] + row_height * math.ceil(float(settings["core_margin_y"]) / row_height - 1e-6),
            die[2] - margin_x, die[3] - float(settings["core_margin_y"]))

    # UTILIZATION
    macro_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in macros.values())
    cell_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in cells.values())
    free_area = (core[2] - core[0]) * (core[3] - core[1]) - macro_area
    utilization = cell_area / free_area
    target = float(settings["std_cell_utilization"])
    if args.stage == "floorplan":
        report.item(abs(utilization - target) <= 0.01,
                    f"standard-cell utilization {100 * utilization:.2f}% (target {100 * target:.0f}% +-1)")
    else:
        ceiling = float(settings["placed_utilization_max"])
        report.item(utilization <= ceiling,
                    f"standard-cell utilization {100 * utilization:.2f}% (at most {100 * ceiling:.0f}% placed)")

    # MACROS
    row_orient = dict(zip(tcl_list(settings["row_orient"])[0::2], tcl_list(settings["row_orient"])[1::2]))
    slots = dict(zip(tcl_list(settings["macro_slots"])[0::2], tcl_list(settings["macro_slots"])[1::2]))
    owner = {}
    for name in macros:
        unit = re.split(r"[./]", name.replace("\\", ""))[0]
        owner[unit] = name
    report.item(sorted(owner) == sorted(slots) and len(owner) == len(macros),
                f"{len(macros)} macros, one in each slot of the settings")
    slot_x = defaultdict(list)
    slot_y = defaultdict(list)
    for unit, slot in slots.items():
        if unit not in owner:
            continue
        macro = macros[owner[unit]]
        wanted = ORIENT[row_orient[slot[0]]]
        report.item(macro["orient"] == wanted and macro["status"] in ("FIXED", "PLACED"),
                    f"{unit} in slot {slot} is {macro['status']} {macro['orient']} (row wants {wanted})")
        slot_x[slot[1]].append(macro["x"])
        slot_y[slot[0]].append(box_of(macro, masters)[1])
    columns_ordered = all(max(slot_x[a]) < min(slot_x[b]) for a, b in (("1", "2"), ("2", "3")))
    rows_ordered = all(max(slot_y[a]) < min(slot_y[b]) for a, b in (("D", "C"), ("C", "B"), ("B", "A")))
    report.item(columns_ordered and rows_ordered, "slots run west to east (1 to 3) and south to north (D to A)")

    # KEEP-OUTS
    halo = float(settings["macro_halo"])
    macro_boxes = {name: box_of(c, masters) for name, c in macros.items()}
    intruders = []
    for name, cell in cells.items():
        if cell["status"] == "UNPLACED":
            continue
        box = box_of(cell, masters)
        for macro_name, macro_box in macro_boxes.items():
            inner = (macro_box[0] - halo + 0.01, macro_box[1] - halo + 0.01,
                     macro_box[2] + halo - 0.01, macro_box[3] + halo - 0.01)
            if overlap(box, inner):
                intruders.append(f"{name} in {macro_name}")
    report.item(not intruders, f"no cell inside a macro or its {halo} um halo"
                + (f" ({len(intruders)}, first {intruders[0]})" if intruders else ""))

    # Soft blockages inside a macro's span keep the free row of its capture strip.
    spans = [(box[0], box[2]) for box in macro_boxes.values()]
    soft = [b for b in design["blockages"] if b["soft"]
            and not any(x1 <= b["box"][0] and b["box"][2] <= x2 for x1, x2 in spans)]
    mouths = 3 * (len(tcl_list(settings["mouth_edges"])) // 2) - 1
    report.item(len(soft) == mouths, f"{len(soft)} soft blockages at channel mouths ({mouths} expected)")

    out_ram = macro_boxes.get(owner.get("u_out_ram", ""), None)
    if out_ram is None:
        report.item(False, "ECO zone: u_out_ram not found")
    else:
        zone = (out_ram[2] + halo, out_ram[1], die[2], die[3])
        in_zone = [name for name, box in macro_boxes.items() if overlap(box, zone)]
        in_zone += [f"blockage {b['box']}" for b in design["blockages"] if overlap(b["box"], zone)]
        report.item(not in_zone, f"ECO zone x {zone[0]:.1f}..{zone[2]:.1f}, y {zone[1]:.1f}..{zone[3]:.1f} "
                    "holds no macro or blockage" + (f" ({in_zone[0]})" if in_zone else ""))

    # PINS
    layers = {settings["pin_layer_horizontal"], settings["pin_layer_vertical"]}
    wrong_edge = []
    wrong_layer = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        edge = None
        if "x" in pin:
            distances = {"left": pin["x"] - die[0], "right": die[2] - pin["x"],
                         "bottom": pin["y"] - die[1], "top": die[3] - pin["y"]}
            edge = min(distances, key=distances.get)
        wanted = next((side for prefix, side in pin_edges.items()
                       if name == prefix or (prefix.endswith("_") and name.startswith(prefix))), None)
        if wanted is None or edge != wanted:
            wrong_edge.append(f"{name} on {edge}, wants {wanted}")
        if pin["layer"] not in layers:
            wrong_layer.append(f"{name} on {pin['layer']}")
    report.item(not wrong_edge, f"every signal pin on its edge" + (f" ({wrong_edge[0]})" if wrong_edge else ""))
    report.item(not wrong_layer, f"signal pins on {' and '.join(sorted(layers))}"
                + (f" ({wrong_layer[0]})" if wrong_layer else ""))

    bin_pins = [name for name in design["pins"] if name.startswith("bin_") and "y" in design["pins"][name]]
    expected = sorted(bin_pins, key=lambda name: [int(part) if part.isdigit() else part
                                                  for part in re.split(r"(\d+)", name)])
    if args.revision == "base":
        order = sorted(bin_pins, key=lambda name: design["pins"][name]["y"])
        report.item(order == expected or order == expected[::-1],
                    f"{len(bin_pins)} bin_ pins in name order along the edge")
    else:
        # The ECO keeps the base's counter-clockwise order, south to north on the east edge, so on
        # the north edge the names run from east to west.
        order = sorted(bin_pins, key=lambda name: -design["pins"][name]["x"])
        report.item(order == expected, f"{len(bin_pins)} bin_ pins in name order from east to west")
        if out_ram is not None:
            outside = [name for name in bin_pins if not zone[0] <= design["pins"][name]["x"] <= zone[2]]
            report.item(not outside, f"bin_ pins within the ECO zone x {zone[0]:.1f}..{zone[2]:.1f}"
                        + (f" ({outside[0]} at x {design['pins'][outside[0]]['x']:.1f})" if outside else ""))

    clock = design["pins"].get("clk", {})
    middle = (die[0] + die[2]) / 2
    report.item("x" in clock and abs(clock["x"] - middle) <= 0.15 * die_width,
                f"clk at x {clock.get('x', float('nan')):.1f} um, within 15% of the die width from the middle")

    # CAPTURE REGISTERS
    check_capture(design, masters, macros, settings, report)

    # ROUTING LAYERS
    report.item(settings["signal_layers"] == "met1-met4", f"signal layers {settings['signal_layers']} (met1-met4)")
    report.item(settings["clock_layers"].split("-")[-1] in ("met3", "met4"),
                f"clock layers {settings['clock_layers']} stay at or below met4")

    # REGIONS
    if args.stage in ("placed", "routed"):
        west_edge = min(box[0] for box in macro_boxes.values()) - halo
        regions = {"west column": (core[0], core[1], west_edge, core[3]),
                   "east of the west column": (west_edge, core[1], core[2], core[3])}
        ceiling = float(settings["region_utilization_max"])
        for region, bounds in regions.items():
            area = (bounds[2] - bounds[0]) * (bounds[3] - bounds[1])
            area -= sum((min(b[2], bounds[2]) - max(b[0], bounds[0])) * (min(b[3], bounds[3]) - max(b[1], bounds[1]))
                        for b in macro_boxes.values() if overlap(b, bounds))
            used = 0.0
            for cell in cells.values():
                if cell["status"] == "UNPLACED":
                    continue
                width, height = masters[cell["master"]]["size"]
                if bounds[0] <= cell["x"] + width / 2 < bounds[2] and bounds[1] <= cell["y"] + height / 2 < bounds[3]:
                    used += width * height
            # The region limit is the placement's. A routed layout also holds the clock tree, the input
            # ports' hold delay and repair, which come after it, so there the figure is only reported.
            text = f"{region}: {100 * used / area:.1f}% of its free area (at most {100 * ceiling:.0f}% placed)"
            if args.stage == "routed":
                report.note(text)
            else:
                report.item(used / area <= ceiling, text)

    # SCAN CHAINS
    if args.stage == "floorplan":
        report.note("scan chains are stitched after the first global placement and are not judged here")
    else:
        check_chains(design, masters, settings, report)

    print(f"{'FAIL' if report.failures else 'PASS'}: {report.failures} failed")
    return 1 if report.failures else 0


def check_chains(design, masters, settings, report):
    driver = {}
    loads = defaultdict(list)
    pin_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                pin_of[pin] = net
                continue
            master = masters[design["components"][instance]["master"]]
            if master["pins"].get(pin) == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    port_of = {net: name for name, net in pin_of.items()}
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    def clock_root(instance, pin, depth=0):
        net = net_of.get((instance, pin))
        if net is None or depth > 40:
            return None
        if net in port_of:
            return port_of[net]
        source = driver.get(net)
        if source is None:
            return None
        through = next((p for p in CLOCK_THROUGH if (source[0], p) in net_of), None)
        return clock_root(source[0], through, depth + 1) if through else None

    # Spare flops stand outside the chains with their scan pins tied, so they are not counted.
    scan_flops = {name for name, c in design["components"].items()
                  if re.search(r"__se?df", c["master"]) and (name, "SCD") in net_of and not name.startswith("spare_")}
    all_scan = {name for name, c in design["components"].items()
                if re.search(r"__se?df", c["master"]) and not name.startswith("spare_")}
    first_stage = re.compile(settings["sync_first_stage"])
    lengths = []
    seen = set()
    problems = []
    chain_count = int(settings["scan_chains"])
    def single_input(master):
        # Cells with one input A drive X when they buffer and Y when they invert.
        pins = {pin for pin, direction in masters[master]["pins"].items()
                if pin not in ("VPWR", "VGND", "VPB", "VNB")}
        return {frozenset("AX"): "buffer", frozenset("AY"): "inverter"}.get(frozenset(pins))

    def next_stage(net):
        # Repair may put buffers or inverter pairs on a scan path, and a lock-up latch may sit on it.
        frontier = [(net, False, 0)]
        visited = set()
        while frontier:
            current, latched, inversions = frontier.pop(0)
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in loads.get(current, []):
                master = design["components"][instance]["master"]
                if pin == "SCD":
                    return instance, latched, inversions
                output = None
                step = (latched, inversions)
                kind = single_input(master)
                if kind == "buffer":
                    output = net_of.get((instance, "X"))
                elif kind == "inverter":
                    output = net_of.get((instance, "Y"))
                    step = (latched, inversions + 1)
                elif re.search(r"__dlx", master) and pin == "D":
                    output = net_of.get((instance, "Q"))
                    step = (True, inversions)
                if output:
                    frontier.append((output, *step))
        return None, False, 0

    def reaches(net, target):
        frontier = [net]
        visited = set()
        while frontier:
            current = frontier.pop(0)
            if current == target:
                return True
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in loads.get(current, []):
                master = design["components"][instance]["master"]
                if single_input(master) or (instance.startswith("scan_out_gate_") and pin == "A"):
                    output = net_of.get((instance, "X")) or net_of.get((instance, "Y"))
                    if output:
                        frontier.append(output)
        return False

    for index in range(chain_count):
        net = pin_of.get(f"scan_in[{index}]")
        chain = []
        previous_domain = None
        while net is not None:
            instance, latched, inversions = next_stage(net)
            if instance is None:
                break
            if inversions % 2:
                problems.append(f"chain {index} inverts ahead of {instance}")
            domain = clock_root(instance, "CLK")
            if previous_domain is not None and domain != previous_domain and not latched:
                problems.append(f"chain {index} changes clock at {instance} without a lock-up latch")
            previous_domain = domain
            if instance in seen:
                problems.append(f"chain {index} revisits {instance}")
                break
            seen.add(instance)
            chain.append(instance)
            net = net_of.get((instance, "Q"))
        end_net = pin_of.get(f"scan_out[{index}]")
        if not chain:
            problems.append(f"chain {index} has no flops")
        elif not reaches(net_of.get((chain[-1], "Q")), end_net):
            problems.append(f"chain {index} does not end on scan_out[{index}]")
        elif first_stage.search(chain[-1].replace("\\", "")):
            problems.append(f"chain {index} ends on synchronizer stage {chain[-1]}")
        lengths.append(len(chain))
    report.item(not problems, f"{chain_count} chains from scan_in to scan_out" + (f" ({problems[0]})" if problems else ""))
    if lengths and min(lengths) > 0:
        report.item(max(lengths) <= 1.10 * min(lengths), f"chain lengths {min(lengths)} to {max(lengths)}, within 10%")
    report.item(seen == all_scan, f"{len(seen)} of {len(all_scan)} scan flops on a chain")


if __name__ == "__main__":
    sys.exit(main())
