#!/usr/bin/env python3

import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
parser.add_argument("--width", type=int, default=600)
parser.add_argument("--height", type=int, default=460)
args = parser.parse_args()

# CELL OUTLINES ONLY
# Rails and straps would cover the cells at this size, so only the outlines of the
# cells and macros are drawn, as frames.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = args.lef
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.load_layout(args.def_file, options, True)
view.max_hier()

node = view.begin_layers()
while not node.at_end():
    props = node.current()
    props.visible = "OUTLINE" in props.source_name
    if props.visible:
        props.fill_color = 0x80C060
        props.frame_color = 0xC0FF90
        props.dither_pattern = 1
    view.set_layer_properties(node, props)
    node.next()

view.zoom_fit()
view.save_image(args.png, args.width, args.height)
