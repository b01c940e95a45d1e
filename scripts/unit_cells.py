#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

UNITS = ["u_smp_in", "u_est_in", "u_pulse_det", "u_blank_clip", "u_fft64", "u_lane_sched",
         "g_lane[0].u_bin_lane", "g_lane[1].u_bin_lane", "g_lane[2].u_bin_lane", "g_lane[3].u_bin_lane",
         "u_out_stage", "u_pim_regs"]
RAM_WRAPPERS = ["u_dly_ram", "u_sym_ram0", "u_sym_ram1", "u_sym_ram2", "u_sym_ram3",
                "u_est_ram0", "u_est_ram1", "u_est_ram2", "u_est_ram3", "u_par_ram", "u_out_ram"]
REST = "rest"

STATEMENT = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
SCAN_TWIN = re.compile(r"^(sky130_fd_sc_hd__)(e?df[a-z]+)_([0-9]+)$")


def default_lefs():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
    return [os.path.join(kit, "sky130_fd_sc_hd", "lef", "sky130_fd_sc_hd.lef")]


# LEF
def read_lefs(paths):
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
                    masters[name] = {"area": 0.0, "outputs": set()}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1].rstrip(";") == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


# NETLIST
def read_netlist(path):
    """Each instance as (name, master, {pin: [nets]}), names without their escapes."""
    instances = []
    with open(path) as stream:
        text = stream.read()
    for statement in text.split(";"):
        statement = re.sub(r"//[^\n]*|/\*.*?\*/", " ", statement, flags=re.S).strip()
        match = STATEMENT.match(statement)
        if match is None or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, nets in CONNECTION.findall(match.group(3)):
            names = [net.strip().lstrip("\\").strip() for net in nets.strip("{} ").split(",")]
            pins[pin] = [net for net in names if net and "'" not in net]
        instances.append((match.group(2).lstrip("\\"), match.group(1), pins))
    return instances


def unit_of_name(name, units):
    for unit in units:
        if name.startswith(unit + ".") or name.startswith(unit + "/"):
            return unit
    return REST


def scan_area(master, masters):
    match = SCAN_TWIN.match(master)
    if match:
        twin = f"{match.group(1)}s{match.group(2)}_{match.group(3)}"
        if twin in masters:
            return masters[twin]["area"]
    return masters[master]["area"]


def main():
    parser = argparse.ArgumentParser(description="Cell count and area of each unit of a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", help="cell LEF; replaces the kit's sky130_fd_sc_hd.lef")
    parser.add_argument("--rst", action="store_true", help="print an reStructuredText table")
    args = parser.parse_args()

    masters = read_lefs(args.lef or default_lefs())
    instances = read_netlist(args.netlist)
    if not instances:
        sys.exit(f"unit_cells: no instances in {args.netlist}")
    units = UNITS + RAM_WRAPPERS

    # CELLS AND MACROS
    # Fill, decap, tap and diode cells drive nothing and are left out, as in a placed cell count.
    cells = []
    macros = defaultdict(int)
    physical = 0
    unknown = set()
    for name, master, pins in instances:
        if master.startswith("sky130_sram_"):
            macros[master] += 1
        elif master not in masters:
            unknown.add(master)
        elif not masters[master]["outputs"]:
            physical += 1
        else:
            cells.append((name, master, pins))
    if unknown:
        sys.exit(f"unit_cells: no LEF for {', '.join(sorted(unknown))}")

    # NAMED CELLS
    # Synthesis names registers and hand-placed cells after their RTL path and numbers the rest. Cells
    # that the layout adds (buffers, clock tree, scan gates) carry flat names and count as numbered.
    unit = {}
    queue = []
    for index, (name, master, pins) in enumerate(cells):
        if "." in name or "/" in name:
            unit[index] = unit_of_name(name, units)
            queue.append(index)
    named = defaultdict(int)
    for index in queue:
        named[unit[index]] += 1

    # NUMBERED CELLS
    # A numbered cell joins the unit of the first named cell that it feeds, found by a breadth-first
    # walk back from the named cells, as the floorplan stage counts unit areas.
    driver = {}
    for index, (name, master, pins) in enumerate(cells):
        for pin, nets in pins.items():
            if pin in masters[master]["outputs"]:
                for net in nets:
                    driver[net] = index
    for index in queue:
        name, master, pins = cells[index]
        for pin, nets in pins.items():
            if pin in masters[master]["outputs"]:
                continue
            for net in nets:
                source = driver.get(net)
                if source is not None and source not in unit:
                    unit[source] = unit[index]
                    queue.append(source)
    loose = [index for index in range(len(cells)) if index not in unit]
    for index in loose:
        unit[index] = REST

    # TABLE
    count = defaultdict(int)
    area = defaultdict(float)
    scan = defaultdict(float)
    for index, (name, master, pins) in enumerate(cells):
        count[unit[index]] += 1
        area[unit[index]] += masters[master]["area"]
        scan[unit[index]] += scan_area(master, masters)
    order = [name for name in units + [REST] if count[name] or named[name]]
    total_count = sum(count.values())
    total_area = sum(area.values())
    rows = [(name, f"{named[name]:,}", f"{count[name]:,}", f"{area[name]:,.0f}", f"{scan[name]:,.0f}",
             f"{100.0 * area[name] / total_area:.1f}") for name in order]
    rows.append(("total", f"{sum(named.values()):,}", f"{total_count:,}", f"{total_area:,.0f}",
                 f"{sum(scan.values()):,.0f}", "100.0"))
    header = ("unit", "named cells", "cells", "area (um2)", "scan size (um2)", "share (%)")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]

    if args.rst:
        rule = "  ".join("=" * width for width in widths)
        print(rule)
        print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
        print(rule)
        for row in rows:
            print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        print(rule)
    else:
        for row in [header] + rows:
            print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()
    print(f"netlist {args.netlist}: {total_count:,} standard cells, {physical:,} fill, tap, decap and "
          "diode cells, " + ", ".join(f"{number} {master}" for master, number in sorted(macros.items())))
    print(f"cells reached from no named cell: {len(loose)} (counted as {REST})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
