#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import klayout.db as db


def layer_names(technology_file):
    """GDS layer and datatype to the kit's layer name, from the technology file's layer map."""
    text = open(technology_file).read()
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        key = (int(layer), int(datatype))
        if key not in names or name.endswith(".drawing"):
            names[key] = name
    return names


def instance_key(instance):
    return (instance.cell.name, str(instance.cplx_trans), instance.size())


def main():
    parser = argparse.ArgumentParser(
        description="List the mask layers on which two layouts differ, and fail on any that the fix may not change.")
    parser.add_argument("start", help="GDS of the layout that the fix started from")
    parser.add_argument("fixed", help="GDS of the fixed layout")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file, for layer names")
    parser.add_argument("--allow", nargs="+", required=True, help="mask layers that the fix may change (met1, via)")
    args = parser.parse_args()

    names = layer_names(args.tech)
    allowed = set(args.allow)
    layouts = []
    for path in (args.start, args.fixed):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    start, fixed = layouts
    start_top, fixed_top = start.top_cell(), fixed.top_cell()

    # CELL LIBRARY
    # A cell of the same name must hold the same shapes and children in both layouts, or every
    # place that uses it differs.
    changed_cells = []
    for cell in start.each_cell():
        other = fixed.cell(cell.name)
        if cell.cell_index() == start_top.cell_index() or other is None:
            continue
        children = collections.Counter(instance_key(item) for item in cell.each_inst())
        if children != collections.Counter(instance_key(item) for item in other.each_inst()):
            changed_cells.append(cell.name)
            continue
        for info in start.layer_infos():
            if not (db.Region(cell.shapes(start.layer(info))) ^ db.Region(other.shapes(fixed.layer(info)))).is_empty():
                changed_cells.append(cell.name)
                break

    # INSTANCES OF THE TOP CELL
    # Placed cells and the router's vias are instances; those found in one layout only count
    # with their shapes, the rest cancel.
    start_instances = collections.Counter(instance_key(item) for item in start_top.each_inst())
    fixed_instances = collections.Counter(instance_key(item) for item in fixed_top.each_inst())
    only_start = start_instances - fixed_instances
    only_fixed = fixed_instances - start_instances

    start_odd = [item for item in start_top.each_inst() if instance_key(item) in only_start]
    fixed_odd = [item for item in fixed_top.each_inst() if instance_key(item) in only_fixed]

    def odd_instance_shapes(layout, instances, info):
        region = db.Region()
        index = layout.layer(info)
        for instance in instances:
            region += db.Region(instance.cell.begin_shapes_rec(index)).transformed(instance.cplx_trans)
        return region

    # LAYERS
    infos = {(info.layer, info.datatype): info for info in start.layer_infos()}
    for info in fixed.layer_infos():
        infos.setdefault((info.layer, info.datatype), info)
    differences = {}
    for key, info in sorted(infos.items()):
        start_index = start.layer(info)
        fixed_index = fixed.layer(info)
        start_region = db.Region(start_top.shapes(start_index)) + odd_instance_shapes(start, start_odd, info)
        fixed_region = db.Region(fixed_top.shapes(fixed_index)) + odd_instance_shapes(fixed, fixed_odd, info)
        difference = start_region ^ fixed_region
        if difference.is_empty():
            continue
        # Shapes of the instances that both layouts hold cover part of the difference.
        iterator = start_top.begin_shapes_rec(start_index)
        iterator.confine_region(difference)
        difference -= db.Region(iterator)
        if not difference.is_empty():
            differences[key] = difference

    # REPORT
    failed = False
    print(f"start {args.start}")
    print(f"fixed {args.fixed}")
    print(f"instances only in the start: {sum(only_start.values())}, only in the fixed layout: {sum(only_fixed.values())}")
    if changed_cells:
        print(f"FAIL  cells drawn differently: {' '.join(sorted(changed_cells))}")
        failed = True
    print(f"{'layer':<16} {'gds':>7} {'polygons':>9} {'area um2':>11}  allowed")
    for (layer, datatype), difference in sorted(differences.items()):
        name = names.get((layer, datatype), "unnamed")
        mask = name.split(".")[0]
        permitted = mask in allowed
        failed |= not permitted
        area = difference.area() * start.dbu * start.dbu
        print(f"{name:<16} {layer:>3}/{datatype:<3} {difference.count():>9} {area:>11.3f}  {'yes' if permitted else 'NO'}")
    masks = sorted({names.get(key, "unnamed").split(".")[0] for key in differences})
    print(f"mask layers that differ: {' '.join(masks) if masks else 'none'}")
    print(f"layers that the fix may change: {' '.join(sorted(allowed))}")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
