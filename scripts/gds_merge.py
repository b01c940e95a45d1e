#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

# Pins come out of the DEF on the pin datatype alone, which the DRC and LVS decks do not read as
# metal, so a wire that ends on a block pin would look open. Every pin shape of the top cell is
# copied to the drawing datatype of its layer.
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser(
        description="Stream a routed DEF to GDS with the layouts of its cells and macros.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file, for its layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--cells", action="append", required=True, help="GDS with the layouts of cells or macros")
    args = parser.parse_args()

    for path in [args.tech, args.def_file] + args.lef + args.cells:
        if not os.path.isfile(path):
            sys.exit(f"gds_merge: {path} not found")

    # LAYER MAP AND READER
    # LEF paths are given in full and the DEF's own folder is not searched, because the technology
    # file would take LEF paths relative to the DEF and lose the vias of a DEF read from elsewhere.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.macro_layout_files = [os.path.abspath(path) for path in args.cells]
    lefdef.macro_resolution_mode = 2
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # EMPTY MASTERS
    # A master that no GDS holds would be written as an empty cell without an error.
    empty = set()
    for index in top.each_child_cell():
        master = layout.cell(index)
        if master.bbox().empty():
            empty.add(master.name)
    if empty:
        sys.exit(f"gds_merge: no layout for {' '.join(sorted(empty))}")

    # PIN SHAPES
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        target = layout.layer(info.layer, DRAWING_DATATYPE)
        shapes = top.shapes(index)
        for shape in shapes.each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(target).insert(shape)
                copied += 1

    layout.write(args.gds_file)
    print(f"gds_merge: {args.gds_file}: top cell {top.name}, {top.child_instances()} instances, "
          f"{copied} pin shapes copied to datatype {DRAWING_DATATYPE}")


if __name__ == "__main__":
    main()
