#!/usr/bin/env python3

import argparse
import os
import sys

import klayout.db as db


def read_map(path):
    """Drawing and pin datatypes of each metal, from the layer map's NET and PIN rows."""
    drawing, pins = {}, {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 4 or fields[0].startswith("#"):
            continue
        name, purposes, layer, datatype = fields[0], fields[1].split(","), int(fields[2]), int(fields[3])
        if "NET" in purposes:
            drawing[name] = (layer, datatype)
        elif "PIN" in purposes:
            pins[name] = (layer, datatype)
    return {name: (drawing[name], pins[name]) for name in pins if name in drawing and drawing[name] != pins[name]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    args = parser.parse_args()

    # Every path is made absolute: the reader counts relative LEF paths from the DEF's
    # folder, and a DEF read from elsewhere would lose its vias.
    technology = db.Technology()
    technology.load(os.path.abspath(args.tech))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.abspath(args.map)
    config.read_lef_with_def = False
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(os.path.abspath(args.def_file), options)
    top = max(layout.top_cells(), key=lambda cell: cell.bbox().area())
    print(f"top cell {top.name}, {layout.cells()} cells")

    # LIBRARY CELLS
    # The cell libraries come whole: drop the cells that the design does not place.
    for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        cell.prune_cell()

    # Each placed library cell must have come from a GDS, not stayed an empty shell.
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if not cell.name.startswith("VIA_") and (cell.is_empty() or cell.is_ghost_cell()):
            empty.append(cell.name)
    if empty:
        print(f"{len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}", file=sys.stderr)
        sys.exit(1)

    # PINS
    # The block's pins lie in the top cell, and each must also be drawn metal, for DRC
    # and for extraction.
    for name, ((layer, datatype), (pin_layer, pin_datatype)) in sorted(read_map(args.map).items()):
        pin_index = layout.find_layer(pin_layer, pin_datatype)
        if pin_index is None:
            continue
        drawn_index = layout.layer(layer, datatype)
        missing = db.Region(top.shapes(pin_index)) - db.Region(top.shapes(drawn_index))
        if not missing.is_empty():
            top.shapes(drawn_index).insert(missing)
        print(f"{name}: {missing.count()} pin shapes copied from {pin_layer}/{pin_datatype} to {layer}/{datatype}")

    layout.write(args.gds_file)
    print(f"wrote {args.gds_file}")


if __name__ == "__main__":
    main()
