#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import read_def, read_lef_masters, read_settings, tcl_list

SPARE = re.compile(r"^spare_(\d+)_(.+)_(\d+)$")
REGISTER = re.compile(r"__(s|se|e)?df")
TIE = "conb_1"


def unit_of(name):
    path = re.split(r"[./]", name.replace("\\", ""))
    return path[0] if len(path) > 1 else "top"


def main():
    parser = argparse.ArgumentParser(
        description="Distance from every register to the nearest complete cluster of spare cells.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--near", action="append", default=[], metavar="REGEX",
                        help="also print the nearest complete cluster of the registers whose names match")
    parser.add_argument("--map", metavar="RST", help="write the clusters' places as a table for the integration notes")
    parser.add_argument("--run", default="", help="the run whose DEF this is, named in the map's first line")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    needed = ("cell_lef", "spare_cluster", "spare_ties", "spare_reach", "max_fanout")
    missing = [name for name in needed if not settings.get(name)]
    if missing:
        sys.exit(f"spare_reach: {args.settings} sets no {' '.join(missing)}")
    for path in (settings["cell_lef"], args.def_file):
        if not os.path.isfile(path):
            sys.exit(f"spare_reach: {path} not found")
    words = tcl_list(settings["spare_cluster"])
    content = Counter({f"sky130_fd_sc_hd__{kind}": int(count) for kind, count in zip(words[0::2], words[1::2])})
    content[f"sky130_fd_sc_hd__{TIE}"] = int(settings["spare_ties"])
    reach = float(settings["spare_reach"])
    fanout = int(settings["max_fanout"])

    masters = read_lef_masters([settings["cell_lef"]])
    design = read_def(args.def_file)
    components = design["components"]
    if not components or not design["nets"]:
        sys.exit(f"spare_reach: {args.def_file} has no components or no nets")

    def centre(name):
        component = components[name]
        width, height = masters[component["master"]]["size"]
        return component["x"] + width / 2, component["y"] + height / 2

    # CLUSTERS
    problems = []
    clusters = defaultdict(list)
    for name, component in components.items():
        match = SPARE.match(name)
        if match:
            clusters[int(match.group(1))].append(name)
    if not clusters:
        sys.exit(f"spare_reach: {args.def_file} holds no spare cells")
    complete = {}
    for cluster, names in sorted(clusters.items()):
        held = Counter(components[name]["master"] for name in names)
        short = content - held
        unfixed = [name for name in names if components[name]["status"] != "FIXED"]
        if short:
            problems.append(f"cluster {cluster} lacks {' '.join(f'{m}x{n}' for m, n in sorted(short.items()))}")
        elif unfixed:
            problems.append(f"cluster {cluster} has {len(unfixed)} cells not FIXED ({unfixed[0]})")
        else:
            complete[cluster] = [centre(name) for name in names]

    # TIES
    spare_names = {name for names in clusters.values() for name in names}
    for net, pins in design["nets"].items():
        pins = [(instance, pin) for instance, pin in pins if instance in components]
        spares = [(instance, pin) for instance, pin in pins if instance in spare_names]
        if not spares:
            continue
        drivers = [instance for instance, _ in pins if components[instance]["master"].endswith(TIE)]
        others = [instance for instance, _ in pins if instance not in spare_names]
        outputs = [f"{instance}/{pin}" for instance, pin in spares if instance not in drivers
                   and masters[components[instance]["master"]]["pins"].get(pin) != "INPUT"]
        owner = re.match(r"spare_(\d+)_tie_(lo|hi)(_\d+)?$", net)
        if outputs:
            problems.append(f"net {net} is driven by spare output {outputs[0]}")
        elif not owner or len(drivers) != 1 or others \
                or any(SPARE.match(instance).group(1) != owner.group(1) for instance, _ in spares):
            problems.append(f"net {net} ties spare pins but is not a spare tie net of their own cluster")
        elif len(pins) - 1 > fanout:
            problems.append(f"tie net {net} has {len(pins) - 1} loads, over {fanout}")

    # REACH
    registers = [name for name, component in components.items()
                 if REGISTER.search(component["master"]) and name not in spare_names
                 and component["status"] != "UNPLACED"]
    # The largest Manhattan distance to any cell of a cluster comes from the extremes of x + y and x - y.
    extremes = {cluster: (min(cx + cy for cx, cy in cells), max(cx + cy for cx, cy in cells),
                          min(cx - cy for cx, cy in cells), max(cx - cy for cx, cy in cells))
                for cluster, cells in complete.items()}
    worst = (0.0, None, None)
    nearest_of = {}
    serving = defaultdict(set)
    served = defaultdict(Counter)
    unit_worst = defaultdict(float)
    far = 0
    for name in registers:
        x, y = centre(name)
        best = (float("inf"), None)
        for cluster, (low_sum, high_sum, low_difference, high_difference) in extremes.items():
            distance = max(x + y - low_sum, high_sum - x - y, x - y - low_difference, high_difference - x + y)
            if distance < best[0]:
                best = (distance, cluster)
        nearest_of[name] = best
        unit = unit_of(name)
        serving[unit].add(best[1])
        served[best[1]][unit] += 1
        unit_worst[unit] = max(unit_worst[unit], best[0])
        if best[0] > reach:
            far += 1
        if best[0] > worst[0]:
            worst = (best[0], name, best[1])
    if far:
        problems.append(f"{far} registers beyond {reach:g} um of a complete cluster, farthest {worst[1]}")

    spare_area = sum(masters[components[name]["master"]]["size"][0] * masters[components[name]["master"]]["size"][1]
                     for name in spare_names)
    cell_area = sum(masters[component["master"]]["size"][0] * masters[component["master"]]["size"][1]
                    for component in components.values()
                    if component["master"] in masters and not masters[component["master"]]["class"].startswith("BLOCK")
                    and not re.search(r"__(fill|decap|tapvpwrvgnd)_\d+$", component["master"]))

    print(f"spare cells: {len(spare_names)} in {len(clusters)} clusters, {len(complete)} complete")
    print(f"spare area: {spare_area:.0f} um2, {100 * spare_area / cell_area:.2f}% of {cell_area:.0f} um2 of cells")
    print(f"registers: {len(registers)}, worst {worst[0]:.1f} um to every cell of cluster {worst[2]} "
          f"({worst[1]}), reach {reach:g} um")
    # A cluster counts for the unit with the most registers to which it is the nearest.
    owned = Counter(units.most_common(1)[0][0] for units in served.values())
    print(f"{'unit':<22} {'clusters':>8} {'nearest to':>10} {'worst um':>8}")
    for unit in sorted(serving):
        print(f"{unit:<22} {owned[unit]:>8} {len(serving[unit]):>10} {unit_worst[unit]:>8.1f}")
    for pattern in args.near:
        matched = [name for name in registers if re.search(pattern, name.replace("\\", ""))]
        if not matched:
            problems.append(f"no register matches {pattern}")
            continue
        clusters_near = Counter(nearest_of[name][1] for name in matched)
        farthest = max(nearest_of[name][0] for name in matched)
        print(f"near {pattern}: {len(matched)} registers, nearest clusters "
              + ", ".join(f"{cluster} ({count})" for cluster, count in sorted(clusters_near.items()))
              + f", farthest {farthest:.1f} um")
    if args.map:
        write_map(args, clusters, components, centre, served)
    for problem in problems:
        print(f"FAIL  {problem}")
    print("spare reach: " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


def write_map(args, clusters, components, centre, served):
    rows = []
    for cluster, names in sorted(clusters.items()):
        cells = [centre(name) for name in names]
        xs = [x for x, _ in cells]
        ys = [y for _, y in cells]
        units = served.get(cluster, Counter())
        unit = units.most_common(1)[0][0] if units else "none"
        rows.append((str(cluster), f"{sum(xs) / len(xs):.1f}", f"{sum(ys) / len(ys):.1f}",
                     f"{max(xs) - min(xs):.1f} x {max(ys) - min(ys):.1f}", unit, str(sum(units.values()))))
    header = ("cluster", "x (um)", "y (um)", "spread (um)", "unit served", "registers nearest")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    command = f"python3 scripts/spare_reach.py {args.def_file} --map {args.map}" + (f" --run {args.run}" if args.run else "")
    lines = [f".. Generated by scripts/spare_reach.py from the DEF of run {args.run or '(unnamed)'}; do not edit.",
             f"   {command}", "",
             "Spare-cell clusters, by the centre of their cells. Every cluster holds the same cells.", "",
             rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    with open(args.map, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
