#!/usr/bin/env python3

import argparse
import re
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("spare_list", help="spare_cells.txt of the placement step")
parser.add_argument("png")
parser.add_argument("--lef", action="append", required=True, help="the macros' LEF views")
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--height", type=int, default=620)
args = parser.parse_args()

# MACRO SIZES
sizes = {}
for lef in args.lef:
    with open(lef) as handle:
        macro = None
        for line in handle:
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif fields[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(fields[1]), float(fields[3]))

# DEF
# Component places and the die, in database units.
die = None
units = 1000
places = {}
component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")
with open(args.def_file) as handle:
    inside = False
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = db.Box(*numbers[:4])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            found = component.match(line)
            if found:
                name, master, x, y = found.groups()
                places[name.replace("\\", "")] = (master, int(x), int(y))
if die is None:
    raise SystemExit("spare_picture: no DIEAREA in " + args.def_file)

# SPARE GROUPS
# Each group is drawn as its bounding box, widened so that it shows at this scale.
groups = defaultdict(list)
with open(args.spare_list) as handle:
    next(handle)
    for line in handle:
        unit, group, name, master, x_um, y_um = line.split()
        if name not in places:
            raise SystemExit("spare_picture: " + name + " is not in " + args.def_file)
        _, x, y = places[name]
        groups[(unit, group)].append((x, y, "sdfr" in master))

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("spares")
layers = {key: layout.layer(number, 0) for number, key in enumerate(["die", "macros", "control", "pixel"], 1)}
top.shapes(layers["die"]).insert(db.Box(die.left, die.bottom, die.right, die.top))
for name, (master, x, y) in places.items():
    if master.startswith("RM_"):
        width, height = sizes[master]
        top.shapes(layers["macros"]).insert(db.Box(x, y, x + int(width * units), y + int(height * units)))
control = {"u_frame_ctrl", "u_gain_ctrl", "u_flash_predictor", "u_reg_bridge"}
margin = 12 * units
for (unit, group), cells in groups.items():
    box = db.Box(min(c[0] for c in cells), min(c[1] for c in cells), max(c[0] for c in cells), max(c[1] for c in cells) + 4 * units)
    top.shapes(layers["control" if unit in control else "pixel"]).insert(box.enlarged(margin, margin))

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.show_layout(layout, False)
colours = {"die": 0x303030, "macros": 0x80C060, "control": 0xFF4040, "pixel": 0x40A0FF}
for key, layer in layers.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{layout.get_info(layer).layer}/0"
    props.fill_color = colours[key]
    props.frame_color = colours[key]
    props.dither_pattern = 1 if key == "die" else 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(args.png, args.width, args.height)
print(f"spare_picture: {len(groups)} groups drawn to {args.png}")
