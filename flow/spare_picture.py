#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_picture.py   Picture of the spare groups over the floorplan
# -----------------------------------------------------------------------------
# Usage: spare_picture.py DEF MACRO_LEF PNG. Runs in KLayout's Python.

import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, lef_path, png_path = sys.argv[1:4]
text = open(def_path).read()
lef = open(lef_path).read()
macro_sizes = {name: (float(w), float(h)) for name, w, h in
               re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", lef, re.S)}
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("spares")
outline = layout.layer(1, 0)
macros = layout.layer(2, 0)
groups = layout.layer(3, 0)
flops = layout.layer(4, 0)
edge = units // 2
for box in ((die[0], die[1], die[2], die[1] + edge), (die[0], die[3] - edge, die[2], die[3]),
            (die[0], die[1], die[0] + edge, die[3]), (die[2] - edge, die[1], die[2], die[3])):
    top.shapes(outline).insert(db.Box(*box))

# The die edge, the macros, each group as a 2 um square at its cells' centre,
# and each spare flop as a 1 um square of its own colour.
centres = {}
count = 0
for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components):
    name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
    if master in macro_sizes:
        width, height = (round(v * units) for v in macro_sizes[master])
        top.shapes(macros).insert(db.Box(x, y, x + width, y + height))
        continue
    if not name.startswith("spare_"):
        continue
    count += 1
    group = "_".join(name.split("_")[:4])
    centres.setdefault(group, []).append((x, y))
    if "SDFH" in master:
        top.shapes(flops).insert(db.Box(x - units // 2, y - units // 2, x + units // 2, y + units // 2))
if count == 0:
    sys.exit(f"no spare cells in {def_path}")
for points in centres.values():
    x = sum(p[0] for p in points) // len(points)
    y = sum(p[1] for p in points) // len(points)
    top.shapes(groups).insert(db.Box(x - units, y - units, x + units, y + units))

view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for layer, colour in ((outline, 0x000000), (macros, 0x8ab4f8), (groups, 0xd93025), (flops, 0x188038)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1000, 800)
print(f"{png_path}: {len(centres)} groups, {count} spare cells")
